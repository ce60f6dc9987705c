#!/usr/bin/env python3
"""Checks the hand-off views against the routed design."""

import argparse
import hashlib
import json
import os
import re
import sys

from check_common import CheckError, Results, read_scan_report

TOP = "pipal_tja"

# Figures are read off the tables at this clock and data slew and output load.
SLEW_PS = 20.0
LOAD_FF = 4.0

SIGNAL_PIN_LAYERS = {"M5", "M6", "M7"}
BLOCKED_LAYERS = ["M%d" % number for number in range(1, 8)]
SUPPLY_LAYER = "M9"

OUTPUT_PINS = ["out_tdata[0]", "out_tvalid", "out_tlast", "in_tready", "ring_out_valid", "ring_in_ready"]
CLOCKS = ["core_clk", "ring_clk"]
INPUT_PINS = ["in_tdata[0]", "in_tvalid", "out_tready", "ring_in_valid", "ring_out_ready", "core_rst_n"]

VIEWS = ["pipal_tja.gds", "pipal_tja.lef", "pipal_tja_ss.lib", "pipal_tja_ff.lib", "pipal_tja.v", "pipal_tja.spef",
         "pipal_tja_func.sdc", "pipal_tja_shift.sdc", "pipal_tja_scan.json"]
MANIFEST = "MANIFEST.txt"
MANIFEST_COLUMNS = ["file", "bytes", "sha256", "corner", "parasitics", "mode"]
CORNERS = {"SS", "FF", "all", "none"}

SCAN_CHAINS = 16
SCAN_FLOP = re.compile(r"^\s*(SDFH\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
REGISTER_COLUMNS = ["position", "instance", "cell", "buffers", "inverters", "load", "unload"]


# Netlist ports
def read_ports(path):
    with open(path) as source:
        text = source.read()
    module = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % TOP, text, re.M | re.S)
    if not module:
        raise CheckError("%s: no module %s" % (path, TOP))
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    for match in declaration.finditer(module.group(1)):
        direction, high, low, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                first, last = sorted((int(high), int(low)))
                for bit in range(first, last + 1):
                    ports["%s[%d]" % (name, bit)] = direction
    if not ports:
        raise CheckError("%s: %s declares no ports" % (path, TOP))
    return ports


# Die of the final DEF
def read_die(path):
    units = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    raise CheckError("%s: DIEAREA before UNITS, or without two points" % path)
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            if line.lstrip().startswith("COMPONENTS"):
                break
    raise CheckError("%s: no DIEAREA" % path)


# Abstract
class Abstract:
    def __init__(self, path):
        self.size = None
        self.pins = {}
        self.obstructions = set()
        with open(path) as source:
            lines = source.read().splitlines()
        macro = None
        pin = None
        in_obstructions = False
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif macro != TOP:
                continue
            elif keyword == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                self.pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
            elif keyword == "OBS":
                in_obstructions = True
            elif keyword == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
            elif keyword == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif keyword == "DIRECTION" and pin:
                self.pins[pin]["direction"] = words[1].lower()
            elif keyword == "USE" and pin:
                self.pins[pin]["use"] = words[1]
            elif keyword == "LAYER" and pin:
                self.pins[pin]["layers"].add(words[1])
            elif keyword == "LAYER" and in_obstructions:
                self.obstructions.add(words[1])
        if self.size is None:
            raise CheckError("%s: no macro %s with a SIZE" % (path, TOP))


# Liberty
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token[1:-1] if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        mark = tokens[position + 1]
        if mark == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif mark == "(":
            end = tokens.index(")", position + 2)
            args = [arg for arg in tokens[position + 2:end] if arg != ","]
            following = tokens[end + 1] if end + 1 < len(tokens) else ";"
            if following == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = end + 1 if following != ";" else end + 2
        else:
            raise CheckError("%s: unread text near '%s'" % (path, name))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError("%s: %d library groups" % (path, len(libraries)))
    return libraries[0]


def unit_scale(library, path):
    """Library units in one ps and in one fF."""
    time = {"1ps": 1.0, "1ns": 1e-3}.get(library.attributes.get("time_unit", "").replace(" ", ""))
    load_unit = library.attributes.get("capacitive_load_unit", [])
    femtofarads = {"ff": 1.0, "pf": 1e3}.get(load_unit[1].lower()) if len(load_unit) == 2 else None
    if time is None or femtofarads is None:
        raise CheckError("%s: time or load unit not read" % path)
    return time, 1.0 / (float(load_unit[0]) * femtofarads)


def liberty_pins(cell):
    pins = {}
    for group in cell.find("pin"):
        pins[group.args[0]] = group
    for bus in cell.find("bus"):
        for group in bus.find("pin"):
            if "direction" not in group.attributes and "direction" in bus.attributes:
                group.attributes["direction"] = bus.attributes["direction"]
            pins[group.args[0]] = group
    return pins


def numbers(text):
    return [float(value) for value in " ".join(text if isinstance(text, list) else [text]).replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


class Model:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        self.time_scale, self.load_scale = unit_scale(self.library, path)
        self.templates = {group.args[0]: group for group in self.library.find("lu_table_template")}
        cells = [cell for cell in self.library.find("cell") if cell.args[0] == TOP]
        if len(cells) != 1:
            raise CheckError("%s: no cell %s" % (path, TOP))
        self.pins = liberty_pins(cells[0])

    def lookup(self, table):
        """Value of a table at SLEW_PS and LOAD_FF, in ps."""
        template = self.templates.get(table.args[0]) if table.args else None
        axes = []
        for number in (1, 2):
            key = "index_%d" % number
            if key in table.attributes:
                index = table.attributes[key]
            elif template is not None and key in template.attributes:
                index = template.attributes[key]
            else:
                break
            variable = template.attributes.get("variable_%d" % number, "") if template is not None else ""
            point = LOAD_FF * self.load_scale if "capacitance" in variable else SLEW_PS * self.time_scale
            axes.append((numbers(index), point))
        rows = [numbers(row) for row in table.attributes["values"]]
        if len(axes) == 2:
            row_values = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
            value = interpolate(axes[0][0], row_values, axes[0][1])
        elif len(axes) == 1:
            flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            value = interpolate(axes[0][0], flat, axes[0][1])
        else:
            value = rows[0][0]
        return value / self.time_scale

    def arcs(self, pin, types, tables):
        """(related clock, values) of the pin's arcs of the given types."""
        found = {}
        group = self.pins.get(pin)
        if group is None:
            return found
        for timing in group.find("timing"):
            if timing.attributes.get("timing_type") not in types:
                continue
            clock = timing.attributes.get("related_pin", "")
            for table in timing.groups:
                if table.kind in tables:
                    found.setdefault(clock, []).append(self.lookup(table))
        return found

    def clock_to_output(self, pin):
        """(clock, earliest, latest) of the rising-edge arcs of an output, or None."""
        arcs = self.arcs(pin, {"rising_edge"}, {"cell_rise", "cell_fall"})
        if len(arcs) != 1:
            return None
        clock, values = next(iter(arcs.items()))
        return clock, min(values), max(values)

    def minimum_period(self, pin):
        periods = self.arcs(pin, {"minimum_period"}, {"rise_constraint", "fall_constraint"})
        return max(periods[pin]) if pin in periods else None

    def constraint(self, pin, kind):
        arcs = self.arcs(pin, {kind}, {"rise_constraint", "fall_constraint"})
        if len(arcs) != 1:
            return None
        clock, values = next(iter(arcs.items()))
        return clock, max(values)


def check_pins(results, label, ports, pins, direction_of):
    missing = sorted(name for name in ports if name not in pins)
    extra = sorted(name for name in pins if name not in ports)
    wrong = sorted(name for name in ports if name in pins and direction_of(pins[name]) != ports[name])
    problems = []
    if missing:
        problems.append("%d missing (%s)" % (len(missing), ", ".join(missing[:8])))
    if extra:
        problems.append("%d not ports (%s)" % (len(extra), ", ".join(extra[:8])))
    if wrong:
        problems.append("%d with another direction (%s)" % (len(wrong), ", ".join(wrong[:8])))
    results.item(not problems, label, "; ".join(problems) if problems else "%d pins, directions as the netlist" % len(ports))


# Scan description
def read_scan_flops(path):
    """Scan flops of the netlist by instance name, with their cells."""
    with open(path) as source:
        text = source.read()
    return {name.lstrip("\\"): cell for cell, name in SCAN_FLOP.findall(text)}


def case_values(path):
    values = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\s*\]", line)
            if match:
                values[match.group(2)] = int(match.group(1))
    return values


def polarity(inversions):
    return "inverted" if inversions % 2 else "same"


def arc_clocks(model, pin):
    group = model.pins.get(pin)
    if group is None:
        return set()
    return {timing.attributes.get("related_pin") for timing in group.find("timing")
            if timing.attributes.get("timing_type") in ("setup_rising", "hold_rising")}


def chain_problems(chain, report, models):
    """Disagreements of one chain with the scan report, with the timing models and with itself."""
    index = chain.get("chain")
    rows = chain.get("registers", [])
    names = [row[1] for row in rows]
    problems = []
    if index not in report.chains:
        return ["not in the scan report"]
    clock, members = report.chains[index]
    _, table_length, first, last = report.table[index]
    if chain.get("clock") != clock:
        problems.append("clock %s, report %s" % (chain.get("clock"), clock))
    if not chain.get("length") == len(rows) == len(members) == table_length:
        problems.append("length %s, %d registers listed, report %d" % (chain.get("length"), len(rows), table_length))
    if not names or (names[0], names[-1]) != (first, last):
        problems.append("ends %s, report %s to %s" % ("%s to %s" % (names[0], names[-1]) if names else "none", first, last))
    if names != members:
        stage = next((number for number, pair in enumerate(zip(names, members)) if pair[0] != pair[1]),
                     min(len(names), len(members)))
        problems.append("order differs from the report at stage %d" % stage)
    if [row[0] for row in rows] != list(range(len(rows))):
        problems.append("positions are not 0 to %d" % (len(rows) - 1))

    # Polarity
    # Every register inverts once at its QN, and every inverter on a link once more.
    loads = []
    inversions = 0
    for row in rows:
        inversions += row[4]
        loads.append(inversions)
        inversions += 1
    inversions += chain.get("scan_out_path", {}).get("inverters", 0)
    for row, load in zip(rows, loads):
        expected = (polarity(load), polarity(inversions - load))
        if tuple(row[5:7]) != expected:
            problems.append("stage %d loads %s and unloads %s, counted %s and %s" % (row[0], row[5], row[6], *expected))
            break
    if chain.get("inversions") != inversions or chain.get("inverted") != bool(inversions % 2):
        problems.append("inversions %s (inverted %s), counted %d" %
                        (chain.get("inversions"), chain.get("inverted"), inversions))

    # Timing models
    for corner, model in models.items():
        clocks = arc_clocks(model, chain.get("scan_in"))
        if clocks != {chain.get("clock")}:
            problems.append("%s model times %s on %s" % (corner.upper(), chain.get("scan_in"), ", ".join(sorted(clocks)) or "no clock"))
    return problems


def check_scan(results, description, report, scan_flops, ports, abstract, models, shift, func):
    chains = description.get("chains", [])
    description_format = description.get("format", {})

    # Chains
    numbers = [chain.get("chain") for chain in chains]
    problems = []
    if description_format.get("register_columns") != REGISTER_COLUMNS:
        problems.append("register columns %s" % description_format.get("register_columns"))
    if numbers != list(range(SCAN_CHAINS)):
        problems.append("chains numbered %s" % numbers)
    if len(report.chains) != SCAN_CHAINS:
        problems.append("%d chains in the scan report" % len(report.chains))
    for chain in chains:
        if (chain.get("scan_in"), chain.get("scan_out")) != ("scan_in[%s]" % chain.get("chain"), "scan_out[%s]" % chain.get("chain")):
            problems.append("chain %s runs from %s to %s" % (chain.get("chain"), chain.get("scan_in"), chain.get("scan_out")))
    results.item(not problems, "scan chains", "; ".join(problems) if problems else "%d chains, %d in the scan report" %
                 (len(chains), len(report.chains)))

    for chain in chains:
        problems = chain_problems(chain, report, models)
        results.item(not problems, "scan chain %s" % chain.get("chain"), "; ".join(problems[:4]) if problems else
                     "%s, %d registers, %s to %s, %s" % (chain["clock"], chain["length"], chain["registers"][0][1],
                                                         chain["registers"][-1][1],
                                                         "inverted" if chain["inverted"] else "same polarity"))

    # Registers
    lengths = sum(chain.get("length", 0) for chain in chains)
    rows = [row for chain in chains for row in chain.get("registers", [])]
    results.item(lengths == len(rows) == report.scan_flops == description.get("scan_flops"), "scan flops",
                 "lengths add up to %d, %d registers listed, %s in the description, %d in the scan report" %
                 (lengths, len(rows), description.get("scan_flops"), report.scan_flops))
    absent = [row[1] for row in rows if row[1] not in scan_flops]
    wrong_cell = [row[1] for row in rows if row[1] in scan_flops and scan_flops[row[1]] != row[2]]
    twice = len(rows) - len({row[1] for row in rows})
    unlisted = len(set(scan_flops) - {row[1] for row in rows})
    problems = []
    if absent:
        problems.append("%d not scan flops of the netlist (%s)" % (len(absent), ", ".join(absent[:4])))
    if wrong_cell:
        problems.append("%d with another cell (%s)" % (len(wrong_cell), ", ".join(wrong_cell[:4])))
    if twice:
        problems.append("%d listed twice" % twice)
    if unlisted:
        problems.append("%d scan flops of the netlist on no chain" % unlisted)
    results.item(not problems, "scan registers", "; ".join(problems) if problems else
                 "all %d are scan flops of the netlist, each once" % len(rows))

    # Pins and modes
    expected = {}
    for chain in chains:
        expected[chain.get("scan_in")] = "input"
        expected[chain.get("scan_out")] = "output"
        expected[chain.get("scan_enable")] = "input"
        expected[chain.get("scan_mode")] = "input"
    problems = []
    for name, direction in sorted(expected.items(), key=lambda item: str(item[0])):
        found = {"netlist": ports.get(name), "LEF": (abstract.pins.get(name) or {}).get("direction")}
        for corner, model in models.items():
            found[corner.upper()] = model.pins[name].attributes.get("direction") if name in model.pins else None
        wrong = ["%s %s" % (view, value) for view, value in found.items() if value != direction]
        if wrong:
            problems.append("%s %s in %s" % (name, direction, ", ".join(wrong)))
    results.item(not problems, "scan pins", "; ".join(problems[:6]) if problems else
                 "%d pins with the same direction in the netlist, the LEF and both models" % len(expected))

    problems = []
    modes = description.get("modes", {})
    for chain in chains:
        for port, active in ((chain.get("scan_enable"), chain.get("scan_enable_active")),
                             (chain.get("scan_mode"), chain.get("scan_mode_active"))):
            inactive = 1 - active if active in (0, 1) else None
            if (shift.get(port), func.get(port)) != (active, inactive):
                problems.append("chain %s: %s active at %s, shift SDC %s, func SDC %s" %
                                (chain.get("chain"), port, active, shift.get(port), func.get(port)))
            elif (modes.get("shift", {}).get(port), modes.get("func", {}).get(port)) != (active, inactive):
                problems.append("chain %s: %s active at %s, modes %s" % (chain.get("chain"), port, active, modes))
    results.item(not problems, "scan modes", "; ".join(problems[:4]) if problems else
                 "shift %s, func %s, as in both SDC files" %
                 (" ".join("%s=%s" % item for item in sorted(modes.get("shift", {}).items())),
                  " ".join("%s=%s" % item for item in sorted(modes.get("func", {}).items()))))


# Manifest
def read_manifest(path):
    """Header fields and rows by file name."""
    with open(path) as source:
        lines = source.read().splitlines()
    header = {}
    position = 0
    while position < len(lines) and lines[position].strip():
        key, _, value = lines[position].partition(" ")
        header[key] = value.strip()
        position += 1
    while position < len(lines) and not lines[position].strip():
        position += 1
    if position >= len(lines) or lines[position].split() != MANIFEST_COLUMNS:
        raise CheckError("%s: no column line %s" % (path, " ".join(MANIFEST_COLUMNS)))
    rows = {}
    for number, line in enumerate(lines[position + 1:], position + 2):
        words = line.split()
        if not words:
            continue
        if len(words) != len(MANIFEST_COLUMNS) or words[0] in rows:
            raise CheckError("%s:%d: %d columns or a file listed twice" % (path, number, len(words)))
        rows[words[0]] = dict(zip(MANIFEST_COLUMNS, words))
    return header, rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(results, header, rows, folder, release):
    named = header.get("release", "")
    if not named:
        results.item(False, "manifest release", "none named")
    elif release and named != release:
        results.item(False, "manifest release", "%s named, %s asked" % (named, release))
    else:
        results.item(True, "manifest release", named)

    commit = header.get("commit", "")
    results.item(re.match(r"^[0-9a-f]{40}(-dirty)?$", commit) is not None, "manifest commit", commit or "none named")

    present = sorted(name for name in os.listdir(folder)
                     if os.path.isfile(os.path.join(folder, name)) and name != MANIFEST and not name.endswith(".new"))
    unlisted = sorted(set(VIEWS + present) - set(rows))
    extra = sorted(set(rows) - set(present))
    problems = []
    if unlisted:
        problems.append("not listed: %s" % ", ".join(unlisted))
    if extra:
        problems.append("listed but not in %s: %s" % (folder, ", ".join(extra)))
    results.item(not problems, "manifest files", "; ".join(problems) if problems else
                 "%d views listed, all present" % len(rows))

    for name in sorted(set(rows) & set(present)):
        row = rows[name]
        path = os.path.join(folder, name)
        size, digest = os.path.getsize(path), sha256(path)
        problems = []
        if row["bytes"] != str(size):
            problems.append("%s bytes listed, file has %d" % (row["bytes"], size))
        if row["sha256"] != digest:
            problems.append("sha256 %s listed, file has %s" % (row["sha256"], digest))
        if row["corner"] not in CORNERS:
            problems.append("corner %s" % row["corner"])
        results.item(not problems, "manifest %s" % name, "; ".join(problems) if problems else
                     "%d bytes, sha256 %s..., corner %s, parasitics %s, mode %s" %
                     (size, digest[:16], row["corner"], row["parasitics"], row["mode"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--release")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--lef")
    parser.add_argument("--netlist")
    parser.add_argument("--ss")
    parser.add_argument("--ff")
    parser.add_argument("--scan")
    parser.add_argument("--manifest")
    parser.add_argument("--scan-report", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--same-lef", metavar="FILE",
                        help="an earlier release's abstract that this release's must equal line for line")
    parser.add_argument("--out", default="build/views/run/check")
    args = parser.parse_args()

    paths = {
        "netlist": args.netlist or os.path.join(args.views, TOP + ".v"),
        "def": args.def_file,
        "lef": args.lef or os.path.join(args.views, TOP + ".lef"),
        "ss": args.ss or os.path.join(args.views, TOP + "_ss.lib"),
        "ff": args.ff or os.path.join(args.views, TOP + "_ff.lib"),
        "scan": args.scan or os.path.join(args.views, TOP + "_scan.json"),
        "manifest": args.manifest or os.path.join(args.views, MANIFEST),
        "report": args.scan_report,
        "shift": os.path.join(args.views, TOP + "_shift.sdc"),
        "func": os.path.join(args.views, TOP + "_func.sdc"),
    }
    results = Results("check_views", args.out)

    # Inputs
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    results.item(not missing, "files", "missing %s" % ", ".join(missing) if missing else "all present")
    if missing:
        return results.finish()
    try:
        ports = read_ports(paths["netlist"])
        width, height = read_die(paths["def"])
        abstract = Abstract(paths["lef"])
        models = {corner: Model(paths[corner]) for corner in ("ss", "ff")}
        with open(paths["scan"]) as source:
            description = json.load(source)
        report = read_scan_report(paths["report"])
        scan_flops = read_scan_flops(paths["netlist"])
        shift, func = case_values(paths["shift"]), case_values(paths["func"])
        manifest_header, manifest_rows = read_manifest(paths["manifest"])
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        results.item(False, "reading", str(error))
        return results.finish()
    results.note("INFO  netlist %s: %d ports" % (paths["netlist"], len(ports)))

    # Outline
    size = abstract.size
    same = abs(size[0] - width) < 0.0015 and abs(size[1] - height) < 0.0015
    results.item(same, "outline", "LEF %.3f x %.3f um, die %.3f x %.3f um" % (size[0], size[1], width, height))

    # Pins
    signal_pins = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check_pins(results, "LEF pins", ports, signal_pins, lambda pin: pin["direction"])
    for corner, model in models.items():
        check_pins(results, "Liberty pins %s" % corner.upper(), ports, model.pins,
                   lambda group: group.attributes.get("direction"))

    # Layers
    problems = []
    off_layers = sorted(name for name, pin in signal_pins.items() if not pin["layers"] <= SIGNAL_PIN_LAYERS)
    if off_layers:
        problems.append("signal pins off M5 to M7 (%s)" % ", ".join(off_layers[:8]))
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        pin = abstract.pins.get(net)
        if pin is None or pin["use"] != use or pin["layers"] != {SUPPLY_LAYER}:
            problems.append("%s is not a %s pin on %s alone" % (net, use.lower(), SUPPLY_LAYER))
    open_layers = [layer for layer in BLOCKED_LAYERS if layer not in abstract.obstructions]
    if open_layers:
        problems.append("no obstruction on %s" % ", ".join(open_layers))
    if SUPPLY_LAYER in abstract.obstructions:
        problems.append("an obstruction on %s covers the supply pins" % SUPPLY_LAYER)
    results.item(not problems, "LEF layers", "; ".join(problems) if problems else
                 "signal pins on M5 to M7, M1 to M7 blocked, VDD and VSS on %s" % SUPPLY_LAYER)

    # Corners
    # A model written with the slow corner loaded beside the fast one can carry slow figures, so
    # every egress output and each clock's minimum period must be faster in the FF model.
    egress = sorted(name for name, direction in ports.items() if name.startswith("out_") and direction == "output")
    problems = []
    closest = None
    for name in egress:
        slow = models["ss"].clock_to_output(name)
        fast = models["ff"].clock_to_output(name)
        if slow is None or fast is None:
            problems.append("%s has no single clock-to-output arc" % name)
        elif slow[2] <= fast[2]:
            problems.append("%s SS %.1f ps, FF %.1f ps" % (name, slow[2], fast[2]))
        elif closest is None or slow[2] - fast[2] < closest[1] - closest[2]:
            closest = (name, slow[2], fast[2])
    if not egress:
        problems.append("no egress outputs in the netlist")
    if problems:
        results.item(False, "egress SS over FF", "%d of %d outputs: %s" % (len(problems), len(egress), "; ".join(problems[:6])))
    else:
        results.item(True, "egress SS over FF", "%d outputs, closest %s at SS %.1f ps and FF %.1f ps" % (len(egress), *closest))

    problems = []
    periods = []
    for clock in CLOCKS:
        slow, fast = models["ss"].minimum_period(clock), models["ff"].minimum_period(clock)
        if slow is None or fast is None:
            problems.append("%s has no minimum period" % clock)
        elif slow <= fast:
            problems.append("%s SS %.1f ps, FF %.1f ps" % (clock, slow, fast))
        else:
            periods.append("%s %.1f and %.1f ps" % (clock, slow, fast))
    results.item(not problems, "periods SS over FF", "; ".join(problems) if problems else ", ".join(periods))

    try:
        check_scan(results, description, report, scan_flops, ports, abstract, models, shift, func)
    except (AttributeError, IndexError, KeyError, TypeError) as error:
        results.item(False, "scan description", "%s is not laid out as its format says (%s)" % (paths["scan"], error))
    check_manifest(results, manifest_header, manifest_rows, args.views, args.release)

    # A metal-only release keeps the abstract of the release it revises
    if args.same_lef:
        try:
            with open(args.same_lef) as source:
                earlier = source.read().splitlines()
            with open(paths["lef"]) as source:
                current = source.read().splitlines()
        except OSError as error:
            results.item(False, "LEF against earlier", "not read: %s" % error)
        else:
            differ = [number for number, (a, b) in enumerate(zip(earlier, current), 1) if a != b]
            if len(earlier) != len(current):
                differ.append(min(len(earlier), len(current)) + 1)
            if differ:
                line = differ[0]
                shown = current[line - 1] if line <= len(current) else "(end of file)"
                results.item(False, "LEF against earlier", "%d lines differ from %s, the first at line %d: %s"
                             % (len(differ), args.same_lef, line, shown.strip()))
            else:
                results.item(True, "LEF against earlier", "%d lines equal to %s" % (len(current), args.same_lef))

    # Figures
    figures = ["", "Figures at %.0f ps slew and %.0f fF load, in ps" % (SLEW_PS, LOAD_FF),
               "%-16s %-9s %-18s %8s %8s" % ("pin", "clock", "figure", "SS", "FF")]
    for name in OUTPUT_PINS:
        slow, fast = models["ss"].clock_to_output(name), models["ff"].clock_to_output(name)
        if slow and fast:
            figures.append("%-16s %-9s %-18s %8.1f %8.1f" % (name, slow[0], "clock-to-out early", slow[1], fast[1]))
            figures.append("%-16s %-9s %-18s %8.1f %8.1f" % (name, slow[0], "clock-to-out late", slow[2], fast[2]))
    for name in INPUT_PINS:
        for kind, label in (("setup_rising", "setup"), ("hold_rising", "hold")):
            slow, fast = models["ss"].constraint(name, kind), models["ff"].constraint(name, kind)
            if slow and fast:
                figures.append("%-16s %-9s %-18s %8.1f %8.1f" % (name, slow[0], label, slow[1], fast[1]))
    for line in figures:
        print(line)
    return results.finish(figures)


if __name__ == "__main__":
    sys.exit(main())
