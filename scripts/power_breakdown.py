#!/usr/bin/env python3
"""Breakdown of the standard cells' power over the workload window.

Reads the power report's instance table (each cell with its part), and writes the power by part,
by unit and part, and the activity and power of each register group: how many of its flops are
clocked in an average cycle of the window, and how many of those load a new value. A cell's unit
is the first level of its name where it has one (u_grid, u_fifo0, ...); a cell that synthesis or
the layout named is given the unit of the registers that its output reaches first, and clock tree
cells that of the registers below them. With --signoff, the power of each cell is taken from a
sign-off power table of the same layout, and the parts from the report.
"""

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, Netlist, cell_outputs

PARTS = ["clock_buffer", "clock_gate", "flop", "logic", "hold_buffer", "spare"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--instances", required=True, help="instance table of the power report")
parser.add_argument("--netlist", required=True, help="the netlist of the same layout")
parser.add_argument("--vcd", help="the window's dump, for the register activity")
parser.add_argument("--from-ns", type=float, default=2000.0)
parser.add_argument("--to-ns", type=float, default=7000.0)
parser.add_argument("--period-ns", type=float, default=0.833333)
parser.add_argument("--signoff", help="sign-off's instance table, whose power replaces the report's")
parser.add_argument("--out", required=True, help="text report")
parser.add_argument("--csv", help="register groups as CSV")
arguments = parser.parse_args()


def fail(message):
    print("FAIL power_breakdown: %s" % message)
    sys.exit(1)


def read_table(path, with_part):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        need = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"] + (["part"] if with_part else [])
        if any(name not in header for name in need):
            fail("%s: header %s lacks %s" % (path, header, need))
        index = {name: header.index(name) for name in header}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s line %d: %d fields, not %d" % (path, number, len(fields), len(header)))
            try:
                values = [float(fields[index[name]]) for name in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except ValueError:
                fail("%s line %d: unread figure" % (path, number))
            rows[fields[index["instance"]]] = {"cell": fields[index["cell"]], "values": values,
                                              "part": fields[index["part"]] if with_part else None}
    return rows


report = read_table(arguments.instances, True)
if not report:
    fail("%s holds no cell" % arguments.instances)
if arguments.signoff:
    signoff = read_table(arguments.signoff, False)
    missing = [name for name in report if name not in signoff]
    if missing:
        fail("%d cells of the report are not in %s, such as %s" % (len(missing), arguments.signoff, missing[0]))
    for name, row in report.items():
        row["values"] = signoff[name]["values"]
for row in report.values():
    if row["part"] not in PARTS:
        fail("unknown part %s" % row["part"])

# Units
try:
    netlist = Netlist(arguments.netlist)
    outputs = cell_outputs(netlist.masters())
except (CheckError, OSError) as error:
    fail(str(error))
missing = [name for name in report if name not in netlist.instances]
if missing:
    fail("%d cells of the table are not in %s, such as %s" % (len(missing), arguments.netlist, missing[0]))

loads = collections.defaultdict(list)
for instance in netlist.instances.values():
    outs = outputs.get(instance.master, ())
    for pin, net in instance.pins.items():
        if isinstance(net, str) and pin not in outs:
            loads[net].append(instance.name)


def own_unit(name):
    match = re.match(r"(u_[A-Za-z_]+\d*)[.\[]", name)
    return match.group(1) if match else None


unit_cache = {}


def unit_of(name):
    """The unit of a cell: its own name's, else the most frequent among the first named cells
    that its outputs reach."""
    if name in unit_cache:
        return unit_cache[name]
    unit = own_unit(name)
    if unit is None:
        seen = {name}
        level = [name]
        found = collections.Counter()
        for _ in range(12):
            next_level = []
            for current in level:
                instance = netlist.instances.get(current)
                if instance is None:
                    continue
                for pin in outputs.get(instance.master, ()):
                    net = instance.pins.get(pin)
                    if not isinstance(net, str):
                        continue
                    for load in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        load_unit = own_unit(load)
                        if load_unit:
                            found[load_unit] += 1
                        else:
                            next_level.append(load)
            if found:
                break
            level = next_level
        if found:
            unit = found.most_common(1)[0][0]
        else:
            # A cell that reaches only ports or nothing named
            unit = "ports" if any(net in netlist.ports for net in
                                  [netlist.instances[name].pins.get(pin) for pin in
                                   outputs.get(netlist.instances[name].master, ())]) else "unnamed"
    unit_cache[name] = unit
    return unit


by_part = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
for name, row in report.items():
    entry = by_part[row["part"]]
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += row["values"][index]
    unit = "spare cells" if row["part"] == "spare" else unit_of(name)
    by_unit[unit][row["part"]] += row["values"][3]

# Register activity from the window's dump
groups = collections.defaultdict(lambda: {"flops": 0, "clocked": 0, "loads": 0, "power": 0.0})
cycles = (arguments.to_ns - arguments.from_ns) / arguments.period_ns
if arguments.vcd:
    clock_net = {}
    data_net = {}
    for name, row in report.items():
        if row["part"] != "flop":
            continue
        instance = netlist.instances[name]
        clock = instance.pins.get("CLK")
        data = instance.pins.get("QN", instance.pins.get("Q"))
        if not isinstance(clock, str) or not isinstance(data, str):
            fail("flop %s has no named CLK and Q or QN net" % name)
        clock_net[name] = clock
        data_net[name] = data
    wanted = set(clock_net.values()) | set(data_net.values())
    codes = collections.defaultdict(list)
    rises = collections.Counter()
    changes = collections.Counter()
    value = {}
    first = int(round(arguments.from_ns * 1000))
    last = int(round(arguments.to_ns * 1000))
    now = None
    scope = []
    try:
        with open(arguments.vcd) as dump:
            for line in dump:
                if line.startswith("$scope"):
                    scope.append(line.split()[2])
                elif line.startswith("$upscope"):
                    scope.pop()
                elif line.startswith("$var"):
                    fields = line.split()
                    signal = fields[4]
                    if len(fields) > 6 and fields[5].startswith("["):
                        signal += fields[5]
                    if signal.startswith("\\"):
                        signal = signal[1:]
                    if len(scope) == 2 and signal in wanted:
                        codes[fields[3]].append(signal)
                elif line.startswith("$enddefinitions"):
                    break
            if not codes:
                fail("no flop net of the netlist found in %s" % arguments.vcd)
            for line in dump:
                if line.startswith("#"):
                    now = int(line[1:])
                    continue
                if now is None or now > last or not line[:1] in "01xz" or len(line) < 2:
                    continue
                code = line[1:].strip()
                if code not in codes:
                    continue
                bit = line[0]
                old = value.get(code)
                value[code] = bit
                if now <= first:
                    continue
                if old is not None and old != bit:
                    changes[code] += 1
                    if old == "0" and bit == "1":
                        rises[code] += 1
    except OSError as error:
        fail(str(error))
    net_rises = {}
    net_changes = {}
    for code, nets in codes.items():
        for net in nets:
            net_rises[net] = rises[code]
            net_changes[net] = changes[code]
    absent = [net for net in wanted if net not in net_rises]
    if absent:
        fail("%d flop nets are not in the dump, such as %s" % (len(absent), absent[0]))
    for name in clock_net:
        group = re.sub(r"\[\d+\]", "[*]", name)
        group = re.sub(r"\$_[A-Z_]+_$", "", group)
        group = re.sub(r"(\[\*\])+$", "", group)
        entry = groups[group]
        entry["flops"] += 1
        entry["clocked"] += net_rises[clock_net[name]]
        entry["loads"] += net_changes[data_net[name]]
        entry["power"] += report[name]["values"][3]

total = sum(entry[4] for entry in by_part.values())
lines = ["Standard cells' power over %.0f to %.0f ns (%.0f core cycles)" % (arguments.from_ns, arguments.to_ns, cycles),
         "table %s%s" % (arguments.instances, ", power from " + arguments.signoff if arguments.signoff else ""),
         "", "%-14s %7s %10s %10s %10s %10s" % ("part", "cells", "internal", "switching", "leakage", "total mW")]
for part in PARTS:
    entry = by_part.get(part, [0, 0.0, 0.0, 0.0, 0.0])
    lines.append("%-14s %7d %10.3f %10.3f %10.3f %10.3f" % (part, entry[0], entry[1] * 1e3, entry[2] * 1e3,
                                                           entry[3] * 1e3, entry[4] * 1e3))
lines.append("%-14s %7d %43.3f" % ("all", sum(entry[0] for entry in by_part.values()), total * 1e3))
lines += ["", "By unit, mW", "%-14s " % "unit" + " ".join("%12s" % part for part in PARTS) + " %9s" % "total"]
for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
    lines.append("%-14s " % unit + " ".join("%12.3f" % (by_unit[unit][part] * 1e3) for part in PARTS)
                 + " %9.3f" % (sum(by_unit[unit].values()) * 1e3))
if groups:
    lines += ["", "Register groups: flops clocked and loading a new value in an average cycle",
              "%-64s %6s %9s %9s %8s" % ("group", "flops", "clocked", "loading", "mW")]
    for group, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        lines.append("%-64s %6d %9.1f %9.1f %8.3f" % (group, entry["flops"], entry["clocked"] / cycles,
                                                     entry["loads"] / cycles, entry["power"] * 1e3))
    clocked = sum(entry["clocked"] for entry in groups.values()) / cycles
    loading = sum(entry["loads"] for entry in groups.values()) / cycles
    lines.append("%-64s %6d %9.1f %9.1f %8.3f" % ("all", sum(entry["flops"] for entry in groups.values()),
                                                 clocked, loading, sum(entry["power"] for entry in groups.values()) * 1e3))
with open(arguments.out, "w") as text:
    text.write("\n".join(lines) + "\n")
if arguments.csv and groups:
    with open(arguments.csv, "w") as table:
        table.write("group,flops,clocked_per_cycle,loading_per_cycle,power_mw\n")
        for group, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
            table.write("%s,%d,%.2f,%.2f,%.4f\n" % (group, entry["flops"], entry["clocked"] / cycles,
                                                 entry["loads"] / cycles, entry["power"] * 1e3))
print("PASS power_breakdown: %.3f mW in %d cells, report %s" % (total * 1e3, len(report), arguments.out))
