"""Shared parts of the netlist checks."""

import glob
import os
import re
import shlex
import subprocess
import sys


class CheckError(Exception):
    pass


class Results:
    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        self.lines = []
        self.failures = 0
        os.makedirs(folder, exist_ok=True)

    def item(self, passed, label, detail):
        line = "%s %-24s %s" % ("PASS" if passed else "FAIL", label, detail)
        if not passed:
            self.failures += 1
        self.lines.append(line)
        print(line, flush=True)

    def note(self, text):
        self.lines.append(text)
        print(text, flush=True)

    def finish(self, details=()):
        path = os.path.join(self.folder, "report.txt")
        with open(path, "w") as report:
            report.write("\n".join(self.lines) + "\n")
            if details:
                report.write("\n" + "\n".join(details) + "\n")
        verdict = "FAIL" if self.failures else "PASS"
        print("%s %s: %d failed, report %s" % (verdict, self.name, self.failures, path), flush=True)
        return 1 if self.failures else 0


# Kit cell models
# The kit ships RVT models only. The LVT and SLVT cells behave the same, so each model is
# copied under the other flavours' names. Every kit file repeats the same primitives, and
# only the first copy of each is kept.
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_kit_models():
    modules = {}
    primitives = {}
    paths = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
    if not paths:
        raise CheckError("no cell models in %s" % KIT_MODELS)
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1\b", text, re.M | re.S):
            kind, name = match.group(1), match.group(2)
            (modules if kind == "module" else primitives).setdefault(name, match.group(0))
    return modules, primitives


def write_cell_models(masters, path):
    """Writes models for every standard cell in masters; returns the output pins of each."""
    modules, primitives = read_kit_models()
    outputs = {}
    missing = []
    parts = ["`timescale 1ns/1ps"] + list(primitives.values())
    for master in sorted(masters):
        if not FLAVOUR.search(master) or PHYSICAL.match(master):
            continue
        rvt_name = FLAVOUR.sub("_ASAP7_75t_R", master)
        if rvt_name not in modules:
            missing.append(master)
            continue
        text = modules[rvt_name].replace(rvt_name, master, 1)
        outputs[master] = set(re.findall(r"^\s*output\s+(\w+)", text, re.M))
        parts.append("`celldefine\n" + text + "\n`endcelldefine")
    if missing:
        raise CheckError("no kit model for %s" % ", ".join(missing))
    with open(path, "w") as models:
        models.write("\n".join(parts) + "\n")
    return outputs


def cell_outputs(masters):
    """Output pins of every standard cell in masters, from the kit models."""
    modules, _ = read_kit_models()
    outputs = {}
    missing = []
    for master in masters:
        if not FLAVOUR.search(master) or PHYSICAL.match(master):
            continue
        text = modules.get(FLAVOUR.sub("_ASAP7_75t_R", master))
        if text is None:
            missing.append(master)
            continue
        outputs[master] = set(re.findall(r"^\s*output\s+(\w+)", text, re.M))
    if missing:
        raise CheckError("no kit model for %s" % ", ".join(sorted(missing)))
    return outputs


# Netlist reading
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
COMMENT = re.compile(r"/\*.*?\*/|^\s*//.*?$", re.S | re.M)


class Instance:
    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}
        self.raw = {}


class Netlist:
    """A flat structural netlist: one module of cell instances and assigns."""

    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = COMMENT.sub("", source.read())
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self._parse()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            escaped, word, number, mark = match.groups()
            if escaped is not None:
                yield ("name", escaped, match.start(), match.end())
            elif word is not None:
                yield ("name", word, match.start(), match.end())
            elif number is not None:
                yield ("number", number, match.start(), match.end())
            else:
                yield ("mark", mark, match.start(), match.end())

    def _parse(self):
        tokens = list(self._tokens())
        position = 0
        count = len(tokens)

        def expect(value):
            nonlocal position
            if position >= count or tokens[position][1] != value:
                found = tokens[position][1] if position < count else "end of file"
                raise CheckError("%s: expected '%s', found '%s'" % (self.path, value, found))
            position += 1

        def skip_statement():
            nonlocal position
            while position < count and tokens[position][1] != ";":
                position += 1
            position += 1

        def net_expression():
            nonlocal position
            kind, value = tokens[position][0], tokens[position][1]
            if value == "{":
                position += 1
                parts = []
                while tokens[position][1] != "}":
                    parts.append(net_expression())
                    if tokens[position][1] == ",":
                        position += 1
                position += 1
                return tuple(parts)
            position += 1
            if kind == "name" and position < count and tokens[position][1] == "[":
                index = tokens[position + 1][1]
                if tokens[position + 2][1] == "]":
                    position += 3
                    return "%s[%s]" % (value, index)
                raise CheckError("%s: part select on %s is not read" % (self.path, value))
            return value

        while position < count:
            kind, value, start, _ = tokens[position]
            if value == "module":
                self.module = tokens[position + 1][1]
                skip_statement()
            elif value in ("input", "output", "inout"):
                position += 1
                width = 1
                low = 0
                if tokens[position][1] == "[":
                    high, low = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                    width = high - low + 1
                    position += 5
                while tokens[position][1] != ";":
                    if tokens[position][0] == "name":
                        name = tokens[position][1]
                        if width == 1 and low == 0:
                            self.ports[name] = value
                        for bit in range(low, low + width):
                            self.ports["%s[%d]" % (name, bit)] = value
                    position += 1
                position += 1
            elif value in ("wire", "reg", "supply0", "supply1"):
                skip_statement()
            elif value == "assign":
                position += 1
                left = net_expression()
                expect("=")
                right = net_expression()
                expect(";")
                self.assigns[left] = right
            elif value == "endmodule":
                position += 1
            elif kind == "name":
                master = value
                position += 1
                if tokens[position][1] == "#":
                    raise CheckError("%s: parameters on %s are not read" % (self.path, master))
                name = tokens[position][1]
                position += 1
                instance = Instance(master, name, start)
                expect("(")
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    raw_start = tokens[position][2]
                    if tokens[position][1] == ")":
                        net = None
                    else:
                        net = net_expression()
                    raw_end = tokens[position][2]
                    expect(")")
                    instance.pins[pin] = net
                    instance.raw[pin] = self.text[raw_start:raw_end].strip()
                    if tokens[position][1] == ",":
                        position += 1
                expect(")")
                instance.end = tokens[position][3]
                expect(";")
                self.instances[name] = instance
            else:
                raise CheckError("%s: unread text '%s' at offset %d" % (self.path, value, start))
        if self.module is None:
            raise CheckError("%s: no module" % self.path)

    def masters(self):
        return {instance.master for instance in self.instances.values()}

    def drivers(self, outputs):
        """Maps each net to the (instance, pin) that drives it."""
        driven = {}
        for instance in self.instances.values():
            for pin in outputs.get(instance.master, ()):
                net = instance.pins.get(pin)
                if isinstance(net, str):
                    driven[net] = (instance, pin)
        return driven

    def with_pin(self, instance_name, pin, raw_net):
        """Text of the netlist with one pin of one instance tied to another net."""
        instance = self.instances[instance_name]
        statement = self.text[instance.start:instance.end]
        changed, count = re.subn(r"\.%s\s*\((?:[^()]*)\)" % re.escape(pin), ".%s(%s)" % (pin, raw_net), statement)
        if count != 1:
            raise CheckError("pin %s of %s not found" % (pin, instance_name))
        return self.text[:instance.start] + changed + self.text[instance.end:]


# Clock gate test enables
# The placer's repair puts inverter pairs as well as buffers on the scan_en tree, so a trace passes
# both and the caller checks the inverter count.
CLOCK_GATE = re.compile(r"^ICG")
ENABLE_BUFFER = re.compile(r"^BUF\w*_ASAP7_75t_")
ENABLE_INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")


def buffer_tree_source(netlist, drivers, net):
    """Follows a net back through assigns, BUF and INV cells (A to Y). Returns its source, as
    ("port", name), ("constant", value), ("open", None), ("undriven", net), ("cell", "master
    name/pin"), ("concatenation", text) or ("loop", net), and the buffers and inverters passed."""
    buffers = []
    inverters = []
    seen = set()
    while True:
        if net is None:
            return ("open", None), buffers, inverters
        if not isinstance(net, str):
            return ("concatenation", "{%s}" % ", ".join(map(str, net))), buffers, inverters
        if net in seen:
            return ("loop", net), buffers, inverters
        seen.add(net)
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if re.match(r"\d+('|$)", net):
            return ("constant", net), buffers, inverters
        if netlist.ports.get(net) == "input":
            return ("port", net), buffers, inverters
        driver = drivers.get(net)
        if driver is None:
            return ("undriven", net), buffers, inverters
        instance, pin = driver
        if ENABLE_BUFFER.match(instance.master) and pin == "Y":
            buffers.append(instance.name)
        elif ENABLE_INVERTER.match(instance.master) and pin == "Y":
            inverters.append(instance.name)
        else:
            return ("cell", "%s %s/%s" % (instance.master, instance.name, pin)), buffers, inverters
        net = instance.pins.get("A")


# Scan report of the stitching step
class ScanReport:
    def __init__(self, scan_flops, table, chains):
        self.scan_flops = scan_flops
        self.table = table
        self.chains = chains


def read_scan_report(path):
    """Reads the flow's scan report. The table gives (clock, length, first, last) and the
    listings (clock, members) of each chain, both by chain number."""
    with open(path) as report:
        lines = report.read().splitlines()
    header = re.match(r"(\d+) chains, (\d+) scan flops", lines[0] if lines else "")
    if not header:
        raise CheckError("%s: unread first line" % path)
    table = {}
    chains = {}
    current = None
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or re.match(r"^chain\s+clock\s+length", line):
            continue
        row = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$", line)
        title = re.match(r"^chain (\d+) \((\S+)\): scan_in\[(\d+)\] to scan_out\[(\d+)\]", line)
        member = re.match(r"^\s+(\d+) (\S+)$", line)
        if title:
            current = int(title.group(1))
            if int(title.group(3)) != current or int(title.group(4)) != current or current in chains:
                raise CheckError("%s:%d: chain %d listed twice or with other port numbers" % (path, number, current))
            chains[current] = (title.group(2), [])
        elif row and current is None:
            table[int(row.group(1))] = (row.group(2), int(row.group(3)), row.group(4), row.group(5))
        elif member and current is not None:
            members = chains[current][1]
            if int(member.group(1)) != len(members):
                raise CheckError("%s:%d: stage %s out of order" % (path, number, member.group(1)))
            members.append(member.group(2))
        else:
            raise CheckError("%s:%d: unread line" % (path, number))
    if int(header.group(1)) != len(chains) or sorted(table) != sorted(chains):
        raise CheckError("%s: %s chains named, %d in the table, %d listed" %
                         (path, header.group(1), len(table), len(chains)))
    return ScanReport(int(header.group(2)), table, chains)


# Simulator runs
def simulate(files, top, folder, timeout_s, plusargs=()):
    """Runs the simulator hook on a file list; returns (exit code or None on time-out, output)."""
    command = os.environ.get("SIMULATOR", "").strip()
    if not command:
        raise CheckError("no simulator: SIMULATOR is not set")
    for path in files:
        if not os.path.isfile(path):
            raise CheckError("missing file %s" % path)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    log_path = os.path.join(folder, "simulation.log")
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(shlex.split(command) + [file_list, top] + list(plusargs), stdout=log,
                                 stderr=subprocess.STDOUT, timeout=timeout_s)
            status = run.returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            raise CheckError("simulator did not start: %s" % error)
    with open(log_path) as log:
        return status, log.read()


def default_netlist():
    for path in ("build/flow/final.v", "build/flow/3_place.v"):
        if os.path.isfile(path):
            return path
    return "build/flow/final.v"


def fail_and_exit(results, label, message):
    results.item(False, label, message)
    sys.exit(results.finish())
