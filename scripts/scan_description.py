#!/usr/bin/env python3
"""Writes the scan chain description for the tester from the routed netlist and the scan report."""

import argparse
import functools
import hashlib
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, Netlist, cell_outputs, read_scan_report

FORMAT_VERSION = 1
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_")
OUTPUT_GATE = re.compile(r"^AND2x\w*_ASAP7_75t_")
CONSTANT = re.compile(r"^\d+'[bBhHdDoO]")

# The SDFH cells shift with SE high and capture on the rising edge of CLK.
SE_ACTIVE = 1

REGISTER_COLUMNS = ["position", "instance", "cell", "buffers", "inverters", "load", "unload"]

FORMAT = {
    "version": FORMAT_VERSION,
    "register_columns": REGISTER_COLUMNS,
    "meaning": {
        "modes": "value of scan_en and scan_mode in each mode, as set in the mode's constraints",
        "chain": "chain number k, shifted in at scan_in[k] and out at scan_out[k]",
        "clock": "clock port that shifts the chain",
        "capture_edge": "edge of that port on which every register of the chain shifts",
        "scan_enable": "port that selects the shift path of every register of the chain",
        "scan_enable_active": "value of scan_enable while shifting",
        "scan_mode": "port that opens the gate in front of scan_out",
        "scan_mode_active": "value of scan_mode while shifting",
        "length": "number of registers, which is also the number of shift cycles to load or unload the chain",
        "scan_out_path": "buffers, inverters and the gate between the last register and scan_out",
        "inversions": "number of inversions from scan_in to scan_out, one at every register (QN output) and one at every inverter",
        "inverted": "true when scan_out gives the complement of what was shifted in at scan_in",
        "registers": "one row per register from scan_in (position 0) to scan_out, with the columns of register_columns",
        "position": "stage number, counted from 0 at scan_in. When unloading, the last position reaches scan_out first",
        "instance": "instance name in the routed netlist",
        "cell": "library cell of the instance",
        "buffers": "buffers on the link into the register's SI pin",
        "inverters": "inverters on the link into the register's SI pin",
        "load": "'same' when the register captures the bit applied at scan_in, 'inverted' when it captures its complement",
        "unload": "'same' when the register's value reaches scan_out as it is, 'inverted' when it arrives complemented",
    },
}


def polarity(inversions):
    return "inverted" if inversions % 2 else "same"


def case_values(path):
    """Port values of the set_case_analysis lines of an SDC file."""
    values = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\s*\]", line)
            if match:
                values[match.group(2)] = int(match.group(1))
    return values


class Link:
    """Where a net comes from, with the buffers, inverters and clock gates passed on the way."""

    def __init__(self, kind, name, buffers=0, inverters=0, gates=0, master=None, pin=None):
        self.kind = kind
        self.name = name
        self.buffers = buffers
        self.inverters = inverters
        self.gates = gates
        self.master = master
        self.pin = pin

    def __str__(self):
        if self.kind == "cell":
            return "%s %s/%s" % (self.master, self.name, self.pin)
        return "%s %s" % (self.kind, self.name)


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.drivers = netlist.drivers(cell_outputs(netlist.masters()))

    @functools.lru_cache(maxsize=None)
    def follow(self, net, through_clock_gates=False):
        """Follows a net back through buffers and inverters (and clock gates, when asked) to a scan
        flop's QN, an input port or the first other cell."""
        buffers = inverters = gates = 0
        seen = set()
        while True:
            if not isinstance(net, str) or CONSTANT.match(net):
                return Link("constant", str(net), buffers, inverters, gates)
            if net in seen:
                return Link("loop", net, buffers, inverters, gates)
            seen.add(net)
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if self.netlist.ports.get(net) == "input":
                return Link("port", net, buffers, inverters, gates)
            driver = self.drivers.get(net)
            if driver is None:
                return Link("undriven", net, buffers, inverters, gates)
            instance, pin = driver
            if SCAN_FLOP.match(instance.master) and pin == "QN":
                return Link("flop", instance.name, buffers, inverters, gates, instance.master, pin)
            if BUFFER.match(instance.master):
                buffers += 1
                net = instance.pins.get("A")
            elif INVERTER.match(instance.master):
                inverters += 1
                net = instance.pins.get("A")
            elif through_clock_gates and CLOCK_GATE.match(instance.master) and pin == "GCLK":
                gates += 1
                net = instance.pins.get("CLK")
            else:
                return Link("cell", instance.name, buffers, inverters, gates, instance.master, pin)


def trace_chain(tracer, index):
    """Registers of one chain from scan_in to scan_out, found by walking back from scan_out."""
    netlist = tracer.netlist
    scan_in = "scan_in[%d]" % index
    scan_out = "scan_out[%d]" % index

    # Gate on scan_out
    link = tracer.follow(scan_out)
    if link.kind != "cell" or not OUTPUT_GATE.match(link.master):
        raise CheckError("%s comes from %s, not from an AND gate" % (scan_out, link))
    gate = netlist.instances[link.name]
    sources = {pin: tracer.follow(gate.pins.get(pin)) for pin in ("A", "B")}
    mode_pins = [pin for pin, source in sources.items() if source.kind == "port" and source.name == "scan_mode"]
    if len(mode_pins) != 1:
        raise CheckError("gate %s on %s has %d inputs from scan_mode" % (gate.name, scan_out, len(mode_pins)))
    mode = sources[mode_pins[0]]
    last = sources["B" if mode_pins == ["A"] else "A"]
    tail = {"gate": gate.name, "buffers": link.buffers + last.buffers, "inverters": link.inverters + last.inverters}

    # Links back to scan_in
    stages = []
    seen = set()
    current = last
    while current.kind == "flop":
        if current.name in seen:
            raise CheckError("chain %d comes back to %s" % (index, current.name))
        seen.add(current.name)
        flop = netlist.instances[current.name]
        incoming = tracer.follow(flop.pins.get("SI"))
        stages.append((flop, incoming.buffers, incoming.inverters))
        current = incoming
    if current.kind != "port" or current.name != scan_in:
        place = stages[-1][0].name + " SI" if stages else scan_out
        raise CheckError("chain %d: %s comes from %s, not from %s" % (index, place, current, scan_in))
    stages.reverse()
    return stages, tail, mode


def describe_chain(tracer, index, stages, tail, mode, problems):
    clocks = set()
    enables = set()
    for flop, _, _ in stages:
        clock = tracer.follow(flop.pins.get("CLK"), True)
        enable = tracer.follow(flop.pins.get("SE"))
        if clock.kind != "port":
            problems.append("chain %d: CLK of %s comes from %s" % (index, flop.name, clock))
        if enable.kind != "port":
            problems.append("chain %d: SE of %s comes from %s" % (index, flop.name, enable))
        clocks.add((clock.name, clock.inverters % 2))
        enables.add((enable.name, enable.inverters % 2))
    if len(clocks) != 1 or len(enables) != 1:
        problems.append("chain %d: registers on %d clocks and %d scan enables" % (index, len(clocks), len(enables)))
    clock, clock_parity = sorted(clocks)[0]
    enable, enable_parity = sorted(enables)[0]

    registers = []
    inversions = 0
    for position, (flop, buffers, inverters) in enumerate(stages):
        inversions += inverters
        registers.append([position, flop.name, flop.master, buffers, inverters, inversions])
        inversions += 1
    inversions += tail["inverters"]
    for row in registers:
        row[5:] = [polarity(row[5]), polarity(inversions - row[5])]

    return {
        "chain": index,
        "clock": clock,
        "capture_edge": "falling" if clock_parity else "rising",
        "scan_in": "scan_in[%d]" % index,
        "scan_out": "scan_out[%d]" % index,
        "scan_enable": enable,
        "scan_enable_active": SE_ACTIVE ^ enable_parity,
        "scan_mode": mode.name,
        "scan_mode_active": 1 ^ (mode.inverters % 2),
        "length": len(registers),
        "scan_out_path": tail,
        "inversions": inversions,
        "inverted": bool(inversions % 2),
        "registers": registers,
    }


def compare_with_report(report, chains, scan_flops, problems):
    if len(report.chains) != len(chains):
        problems.append("report lists %d chains, the netlist has %d" % (len(report.chains), len(chains)))
    if report.scan_flops != len(scan_flops):
        problems.append("report counts %d scan flops, the netlist has %d" % (report.scan_flops, len(scan_flops)))
    on_chains = [row[1] for chain in chains for row in chain["registers"]]
    off_chains = set(scan_flops) - set(on_chains)
    if off_chains:
        problems.append("%d scan flops on no chain (%s)" % (len(off_chains), ", ".join(sorted(off_chains)[:4])))
    for chain in chains:
        index = chain["chain"]
        if index not in report.chains:
            problems.append("chain %d is not in the report" % index)
            continue
        clock, members = report.chains[index]
        traced = [row[1] for row in chain["registers"]]
        table = report.table.get(index)
        if clock != chain["clock"]:
            problems.append("chain %d: report says %s, the registers run on %s" % (index, clock, chain["clock"]))
        if table is None or table[1:] != (len(traced), traced[0], traced[-1]):
            problems.append("chain %d: report table %s, netlist %d registers from %s to %s" %
                            (index, table, len(traced), traced[0], traced[-1]))
        if members != traced:
            stage = next((number for number, pair in enumerate(zip(members, traced)) if pair[0] != pair[1]),
                         min(len(members), len(traced)))
            problems.append("chain %d: report lists %d stages, netlist %d, first difference at stage %d" %
                            (index, len(members), len(traced), stage))


def compare_with_constraints(chains, shift, func, problems):
    for chain in chains:
        for port, active in ((chain["scan_enable"], chain["scan_enable_active"]),
                             (chain["scan_mode"], chain["scan_mode_active"])):
            if shift.get(port) != active or func.get(port) != 1 - active:
                problems.append("chain %d: %s shifts at %d, constraints set it to %s in shift and %s in func" %
                                (chain["chain"], port, active, shift.get(port), func.get(port)))


def render(header, chains):
    """JSON text with one line per register, so that the file reads and diffs line by line."""
    lines = ["{"]
    for key, value in header.items():
        lines.append("  %s: %s," % (json.dumps(key), json.dumps(value, indent=2).replace("\n", "\n  ")))
    lines.append('  "chains": [')
    for number, chain in enumerate(chains):
        lines.append("    {")
        for key, value in chain.items():
            if key != "registers":
                lines.append("      %s: %s," % (json.dumps(key), json.dumps(value)))
        lines.append('      "registers": [')
        lines.append(",\n".join("        " + json.dumps(row) for row in chain["registers"]))
        lines.append("      ]")
        lines.append("    }" + ("," if number < len(chains) - 1 else ""))
    lines.append("  ]")
    lines.append("}")
    text = "\n".join(lines) + "\n"
    json.loads(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--scan-report", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc")
    parser.add_argument("--func-sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/views/pipal_tja_scan.json")
    args = parser.parse_args()

    problems = []
    try:
        report = read_scan_report(args.scan_report)
        netlist = Netlist(args.netlist)
        tracer = Tracer(netlist)
        shift, func = case_values(args.shift_sdc), case_values(args.func_sdc)
        count = len([port for port in netlist.ports if re.match(r"^scan_in\[\d+\]$", port)])
        chains = []
        for index in range(count):
            stages, tail, mode = trace_chain(tracer, index)
            chains.append(describe_chain(tracer, index, stages, tail, mode, problems))
    except (CheckError, OSError, KeyError) as error:
        print("scan description: %s" % error, file=sys.stderr)
        return 1

    # Cross-checks
    scan_flops = [name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.master)]
    compare_with_report(report, chains, scan_flops, problems)
    compare_with_constraints(chains, shift, func, problems)
    if problems:
        for problem in problems:
            print("scan description: %s" % problem, file=sys.stderr)
        print("scan description: %s not written" % args.out, file=sys.stderr)
        return 1

    # Description
    with open(args.netlist, "rb") as source:
        netlist_digest = hashlib.sha256(source.read()).hexdigest()
    first = chains[0]
    header = {
        "format": FORMAT,
        "design": netlist.module,
        "netlist_sha256": netlist_digest,
        "scan_flops": len(scan_flops),
        "modes": {
            "shift": {first["scan_enable"]: first["scan_enable_active"], first["scan_mode"]: first["scan_mode_active"]},
            "func": {first["scan_enable"]: 1 - first["scan_enable_active"],
                     first["scan_mode"]: 1 - first["scan_mode_active"]},
        },
    }
    text = render(header, chains)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    current = None
    if os.path.isfile(args.out):
        with open(args.out) as existing:
            current = existing.read()
    if current != text:
        with open(args.out + ".new", "w") as output:
            output.write(text)
        os.replace(args.out + ".new", args.out)
    inverted = [str(chain["chain"]) for chain in chains if chain["inverted"]]
    print("scan description: %d chains, %d registers, inverted chains %s, %s" %
          (len(chains), len(scan_flops), " ".join(inverted) or "none", args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
