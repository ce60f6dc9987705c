#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one design, for an ECO on the routed older one.

Every register, clock gate and macro input and every output port is a root. Each root's
combinational fan-in is simulated on random words from the leaves (register and macro outputs,
input ports), which carry the same values in both netlists because registers keep their names.
A root whose word differs, or that only the new netlist has, is changed, and its cone is copied
from the new netlist. The layout stage connects the copy to the routed database by query and
sweeps what the old cones leave without loads.
"""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

WORD_BITS = 512


# Liberty
# Only what the patch needs: each cell's pins with direction and function, and
# whether the cell holds state (flop, latch, clock gate) or is a macro.
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        stateful = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
            "clock_gating_integrated_cell" in body or "memory" in body
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            depth = 1
            pin_index = pin_start
            while depth and pin_index < len(body):
                if body[pin_index] == "{":
                    depth += 1
                elif body[pin_index] == "}":
                    depth -= 1
                pin_index += 1
            pin_body = body[pin_start:pin_index]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[name] = {"stateful": stateful, "pins": pins}


class Expression:
    """A Liberty function, evaluated on words: ! and ' invert, ^ is xor, & * and space are and, | + are or."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^&*|+()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("cannot read function '%s'" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("|", "+"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
                node = ("and", node, self.parse_xor())
            elif token is not None and (token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)):
                node = ("and", node, self.parse_xor())
            else:
                return node

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError("unexpected token %r" % token)
        return ("pin", token)

    def smt(self, names):
        def walk(node):
            kind = node[0]
            if kind == "pin":
                return names[node[1]]
            if kind == "const":
                return "true" if node[1] else "false"
            if kind == "not":
                return "(not %s)" % walk(node[1])
            return "(%s %s %s)" % (kind, walk(node[1]), walk(node[2]))
        return walk(self.tree)

    def evaluate(self, values, mask):
        def walk(node):
            kind = node[0]
            if kind == "pin":
                return values[node[1]]
            if kind == "const":
                return mask if node[1] else 0
            if kind == "not":
                return ~walk(node[1]) & mask
            left, right = walk(node[1]), walk(node[2])
            if kind == "and":
                return left & right
            if kind == "or":
                return left | right
            return left ^ right
        return walk(self.tree)


# Netlist
class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        with open(path) as source:
            text = source.read()
        body = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if not body:
            raise ValueError("%s: no module" % path)
        self.top = body.group(1)
        statements = body.group(3)
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", statements, re.M):
            direction, high, low, name = match.groups()
            bits = [name] if high is None else ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        if re.search(r"^\s*assign\b", statements, re.M):
            raise ValueError("%s: assign statements are not handled" % path)
        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for match in pattern.finditer(statements):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "module"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", connections):
                pin_name, net = pin.groups()
                if net.startswith("{"):
                    nets = [part.strip().lstrip("\\") for part in net[1:-1].split(",")]
                    for offset, bit_net in enumerate(nets):
                        pins["%s[%d]" % (pin_name, len(nets) - 1 - offset)] = bit_net
                elif net:
                    pins[pin_name] = net.lstrip("\\")
            self.instances[name] = (master, pins)


def base_name(name):
    return name.split("$", 1)[0]


class Design:
    """Nets, drivers and loads of one netlist, with a word for every net."""

    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.instances.items():
            cell = self.cell(master)
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == "output":
                    if net in self.driver:
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.words = {}
        self.shapes = {}

    def cell(self, master):
        if master in self.macros:
            return None
        if master not in self.cells:
            raise ValueError("no Liberty cell %s" % master)
        return self.cells[master]

    def pin_direction(self, master, pin):
        if master in self.macros:
            return "output" if re.match(self.macros[master], pin) else "input"
        direction, _ = self.cells[master]["pins"].get(pin, (None, None))
        if direction is None:
            raise ValueError("%s has no pin %s" % (master, pin))
        return direction

    def is_boundary(self, name):
        master = self.netlist.instances[name][0]
        return master in self.macros or self.cells[master]["stateful"]

    def leaf_identity(self, net):
        """Name of the value on a net that no combinational cell drives, the same in both netlists."""
        driver = self.driver.get(net)
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        if self.is_boundary(name):
            return ("boundary", base_name(name), pin)
        return None

    def word(self, net, mask):
        """Word on a net, from leaf words that depend only on the leaf's identity."""
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            identity = self.leaf_identity(current)
            if identity is not None:
                if identity[0] == "const":
                    self.words[current] = mask if identity[1] == "1'b1" else 0
                else:
                    seed = hashlib.sha256(repr(identity).encode()).digest()
                    self.words[current] = random.Random(seed).getrandbits(WORD_BITS)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            direction, function = self.cells[master]["pins"][pin]
            if function is None:
                raise ValueError("%s/%s has no function" % (name, pin))
            expression = expressions(function)
            needed = [pins[input_pin] for input_pin in set(re.findall(r"[A-Za-z_][\w\[\]]*", function))
                      if input_pin in pins]
            missing = [input_net for input_net in needed if input_net not in self.words]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise ValueError("combinational loop through %s" % name)
                continue
            values = {input_pin: self.words[pins[input_pin]]
                      for input_pin in set(re.findall(r"[A-Za-z_][\w\[\]]*", function))}
            self.words[current] = expression.evaluate(values, mask)
            stack.pop()
        return self.words[net]

    def shape(self, net):
        """Hash of a net's cone by cell function and connection, blind to sizes and names."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            identity = self.leaf_identity(current)
            if identity is not None:
                self.shapes[current] = hash(identity)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = [(input_pin, pins[input_pin]) for input_pin in sorted(pins)
                      if self.pin_direction(master, input_pin) != "output"]
            missing = [input_net for _, input_net in inputs if input_net not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[master]["pins"][pin][1]
            self.shapes[current] = hash((function, tuple((input_pin, self.shapes[input_net])
                                                         for input_pin, input_net in inputs)))
            stack.pop()
        return self.shapes[net]

    def smt(self, net, prefix, leaves, lines):
        """SMT-LIB definitions of a net's cone, with leaves shared through the leaves table."""
        defined = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            identity = self.leaf_identity(current)
            if identity is not None:
                if identity[0] == "const":
                    lines.append("(define-fun %s () Bool %s)" % (smt_name(prefix, current),
                                                                   "true" if identity[1] == "1'b1" else "false"))
                else:
                    if identity not in leaves:
                        leaves[identity] = "leaf%d" % len(leaves)
                        lines.append("(declare-const %s Bool)" % leaves[identity])
                    lines.append("(define-fun %s () Bool %s)" % (smt_name(prefix, current), leaves[identity]))
                defined.add(current)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            function = self.cells[master]["pins"][pin][1]
            used = [pins[input_pin] for input_pin in set(re.findall(r"[A-Za-z_][\w\[\]]*", function))]
            missing = [input_net for input_net in used if input_net not in defined]
            if missing:
                stack.extend(missing)
                continue
            names = {input_pin: smt_name(prefix, pins[input_pin])
                     for input_pin in set(re.findall(r"[A-Za-z_][\w\[\]]*", function))}
            lines.append("(define-fun %s () Bool %s)" % (smt_name(prefix, current),
                                                           expressions(function).smt(names)))
            defined.add(current)
            stack.pop()

    def roots(self):
        """Inputs of registers, clock gates and macros, by instance and pin, and output ports."""
        for name, (master, pins) in self.netlist.instances.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if self.pin_direction(master, pin) != "output":
                    yield ("pin", base_name(name), pin), net
        for port in self.netlist.outputs:
            yield ("port", port), port

    def cone(self, net, reusable):
        """Combinational cells behind a net, up to the leaves and the nets that reusable() takes."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.leaf_identity(current) is not None:
                continue
            if current != net and reusable(current):
                continue
            seen.add(current)
            _, name, _ = self.driver[current]
            if name in cells:
                continue
            cells.append(name)
            for pin, input_net in self.netlist.instances[name][1].items():
                if self.pin_direction(self.netlist.instances[name][0], pin) != "output":
                    stack.append(input_net)
        return cells


_expressions = {}


def smt_name(prefix, net):
    return "|%s:%s|" % (prefix, net.replace("|", "_").replace("\\", "_"))


def expressions(function):
    if function not in _expressions:
        _expressions[function] = Expression(function)
    return _expressions[function]


# Solver
def prove_equal(old, new, queries, solver, timeout_s, jobs):
    """Solver's verdict for each pair of cones: unsat means equal for every input."""
    if not queries:
        return []
    chunks = [queries[index::jobs] for index in range(jobs)]
    processes = []
    for chunk in chunks:
        lines = ["(set-option :print-success false)", "(set-logic QF_UF)",
                 "(set-option :timeout %d)" % (timeout_s * 1000)]
        for identity, new_net, old_net in chunk:
            leaves = {}
            lines.append("(push 1)")
            old.smt(old_net, "old", leaves, lines)
            new.smt(new_net, "new", leaves, lines)
            lines.append("(assert (xor %s %s))" % (smt_name("old", old_net), smt_name("new", new_net)))
            lines.append("(check-sat)")
            lines.append("(pop 1)")
        query_file = tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False)
        query_file.write("\n".join(lines) + "\n")
        query_file.close()
        process = subprocess.Popen([solver, query_file.name], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        processes.append((process, query_file.name))
    results = []
    for process, path in processes:
        results.append((process.stdout.read(), process.wait()))
        os.unlink(path)
    verdicts = [None] * len(queries)
    for index, (chunk, (output, status)) in enumerate(zip(chunks, results)):
        answers = [line.strip() for line in output.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(chunk) or status != 0:
            raise RuntimeError("solver gave %d verdicts for %d queries (exit %d): %s"
                               % (len(answers), len(chunk), status, output[-800:]))
        for position, answer in enumerate(answers):
            verdicts[index + position * jobs] = answer
    return verdicts


# Patch
def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and re.fullmatch(r"[\w.:/\-]+", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL, same synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed database, for the cells it still has")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files of the cells")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER=OUTPUT_REGEX",
                        help="a macro and the pattern of its output pins")
    parser.add_argument("--prefix", default="eco_", help="prefix of the names of copied cells and nets")
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB 2 on its input")
    parser.add_argument("--solver-timeout", type=int, default=120, help="seconds a query")
    parser.add_argument("--jobs", type=int, default=8, help="solver processes side by side")
    parser.add_argument("--out", required=True, help="Tcl file with the patch")
    parser.add_argument("--report", required=True, help="readable summary")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    macros = dict(entry.split("=", 1) for entry in arguments.macro)

    old = Design(Netlist(arguments.old), cells, macros)
    new = Design(Netlist(arguments.new), cells, macros)
    mask = (1 << WORD_BITS) - 1

    # Registers by name
    old_boundary = {base_name(name): name for name in old.netlist.instances if old.is_boundary(name)}
    new_boundary = {base_name(name): name for name in new.netlist.instances if new.is_boundary(name)}
    added = sorted(set(new_boundary) - set(old_boundary))
    removed = sorted(set(old_boundary) - set(new_boundary))
    renamed = sorted(name for name in set(new_boundary) & set(old_boundary)
                     if new_boundary[name] != old_boundary[name])
    if renamed:
        sys.exit("eco cones: registers renamed: %s" % ", ".join(renamed)[:2000])

    # Synthesis may size a register otherwise in the new netlist. The routed
    # database keeps its own sizes, so only a change of function counts.
    resized = sorted(name for name in set(new_boundary) & set(old_boundary)
                     if new.netlist.instances[new_boundary[name]][0] != old.netlist.instances[old_boundary[name]][0])

    # Roots
    # Equal cone shapes are equal functions. Otherwise unequal words show a
    # change, and equal words are only a hint, so the solver is asked for an
    # input on which the two cones differ. A root that it does not prove
    # equal counts as changed, since copying a cone is always correct.
    old_roots = {identity: net for identity, net in old.roots()}
    changed = []
    queries = []
    equal_shapes = 0
    unequal_words = 0
    new_roots = 0
    for identity, net in new.roots():
        if identity not in old_roots:
            changed.append((identity, net))
            new_roots += 1
            continue
        old_net = old_roots[identity]
        if new.shape(net) == old.shape(old_net):
            equal_shapes += 1
            continue
        if new.word(net, mask) != old.word(old_net, mask):
            changed.append((identity, net))
            unequal_words += 1
        else:
            queries.append((identity, net, old_net))
    verdicts = prove_equal(old, new, queries, arguments.solver, arguments.solver_timeout, arguments.jobs)
    proved = 0
    for (identity, net, _), verdict in zip(queries, verdicts):
        if verdict == "unsat":
            proved += 1
        else:
            changed.append((identity, net))
    changed.sort()

    # Cones
    # A net inside a new cone that carries the same function as a net of the
    # routed database is taken from there, so that shared logic such as the
    # reset's inverters is not built twice. Equal words on random inputs make
    # a candidate, and the solver must prove it equal before the copy stops
    # there. The routed netlist is the one to match, because the layout's
    # repair moves inverters and buffers and can leave a net of the synthesis
    # netlist with another function under the same name.
    routed = Design(Netlist(arguments.routed), cells, macros)
    by_word = {}
    for net, driver in routed.driver.items():
        if driver[0] == "cell" and not routed.is_boundary(driver[1]) and routed.leaf_identity(net) is None:
            by_word.setdefault(routed.word(net, mask), net)
    proved_cuts = {}
    refused_cuts = set()
    while True:
        candidates = {}

        def cut(net):
            if net in proved_cuts:
                return True
            if net in refused_cuts:
                return False
            routed_net = by_word.get(new.word(net, mask))
            if routed_net is not None:
                candidates[net] = routed_net
            return False

        copied = []
        for identity, net in changed:
            for name in new.cone(net, cut):
                if name not in copied:
                    copied.append(name)
        if not candidates:
            break
        pairs = [(net, net, routed_net) for net, routed_net in sorted(candidates.items())]
        verdicts = prove_equal(routed, new, pairs, arguments.solver, arguments.solver_timeout, arguments.jobs)
        for (net, _, routed_net), verdict in zip(pairs, verdicts):
            if verdict == "unsat":
                proved_cuts[net] = routed_net
            else:
                refused_cuts.add(net)
    copied.sort()
    copied_set = set(copied)

    # The routed cells behind the changed roots, which bound what the layout
    # stage can sweep once the roots leave their old cones
    routed_roots = dict(routed.roots())
    old_cone_cells = set()
    for identity, net in changed:
        if identity in routed_roots:
            old_cone_cells.update(routed.cone(routed_roots[identity], lambda current: False))

    # Nets inside the copy get new names; nets at its edge are leaves,
    # found in the routed database by their driver.
    reused = set()

    def reference(net):
        identity = new.leaf_identity(net)
        if identity is None:
            if new.driver[net][1] not in copied_set and net in proved_cuts:
                reused.add(net)
                return ["driver"] + list(routed.driver[proved_cuts[net]][1:])
            return ["net", arguments.prefix + net]
        if identity[0] == "boundary":
            return ["pin", old_boundary.get(identity[1], new_boundary[identity[1]]), identity[2]]
        if identity[0] == "port":
            return ["port", identity[1]]
        if identity[0] == "const":
            return ["const", 1 if identity[1] == "1'b1" else 0]
        raise ValueError("undriven net %s in a changed cone" % net)

    gate_lines = []
    for name in copied:
        master, pins = new.netlist.instances[name]
        connections = []
        for pin in sorted(pins):
            connections.append([pin, reference(pins[pin])])
        gate_lines.append([arguments.prefix + name, master, connections])

    root_lines = []
    for identity, net in changed:
        if identity[0] == "port":
            root_lines.append(["port", identity[1], "-", reference(net)])
        else:
            root_lines.append(["pin", new_boundary[identity[1]], identity[2], reference(net)])

    flop_lines = []
    for name in added:
        full = new_boundary[name]
        master, pins = new.netlist.instances[full]
        # The neighbour is a register that the new one feeds or is fed by, on the same clock
        clock_net = pins.get("CLK")
        neighbour = None
        for other in sorted(new_boundary):
            if other in added or other not in old_boundary:
                continue
            other_master, other_pins = new.netlist.instances[new_boundary[other]]
            if other_pins.get("CLK") == clock_net and other_master == master:
                score = len(set(re.findall(r"\[(\d+)\]", other)) ^ set(re.findall(r"\[(\d+)\]", name)))
                same_bus = re.sub(r"\[\d+\]", "", other) == re.sub(r"\[\d+\]", "", name)
                key = (0 if same_bus else 1, score, other)
                if neighbour is None or key < neighbour[0]:
                    neighbour = (key, old_boundary[other])
        if neighbour is None:
            sys.exit("eco cones: no register on the clock of %s" % full)
        outputs = [[pin, arguments.prefix + net] for pin, net in sorted(pins.items())
                   if new.pin_direction(master, pin) == "output"]
        flop_lines.append([full, master, neighbour[1], outputs])

    # New registers' outputs are nets of the copy
    with open(arguments.out, "w") as output:
        output.write("# Generated by scripts/eco_cones.py from %s and %s; do not edit\n" % (arguments.old, arguments.new))
        output.write("set eco_prefix %s\n" % tcl_word(arguments.prefix))
        output.write("set eco_removed_registers %s\n" % tcl_list([old_boundary[name] for name in removed]))
        output.write("set eco_new_registers {\n")
        for line in flop_lines:
            output.write("  %s\n" % tcl_list(line))
        output.write("}\n")
        output.write("set eco_gates {\n")
        for line in gate_lines:
            output.write("  %s\n" % tcl_list(line))
        output.write("}\n")
        output.write("set eco_roots {\n")
        for line in root_lines:
            output.write("  %s\n" % tcl_list(line))
        output.write("}\n")

    # Summary
    masters = defaultdict(int)
    for name in copied:
        masters[new.netlist.instances[name][0]] += 1
    with open(arguments.report, "w") as report:
        report.write("old netlist %s: %d cells\n" % (arguments.old, len(old.netlist.instances)))
        report.write("new netlist %s: %d cells\n" % (arguments.new, len(new.netlist.instances)))
        report.write("roots %d: %d with equal cone shapes, %d new\n" % (len(old_roots), equal_shapes, new_roots))
        report.write("roots of other shape: %d unequal on %d random inputs, %d proved equal by the solver, %d not proved\n"
                     % (unequal_words, WORD_BITS, proved, len(queries) - proved))
        report.write("registers added %d, removed %d, sized otherwise by synthesis %d (kept as routed)\n"
                     % (len(added), len(removed), len(resized)))
        for name in added:
            report.write("  added   %s\n" % new_boundary[name])
        for name in removed:
            report.write("  removed %s\n" % old_boundary[name])
        report.write("changed roots %d\n" % len(changed))
        for identity, net in changed:
            report.write("  %s\n" % "/".join(str(part) for part in identity[1:]))
        report.write("routed nets taken into the copy %d (candidates the solver refused: %d)\n"
                     % (len(reused), len(refused_cuts)))
        report.write("routed cells behind the changed roots, the most that can be swept: %d\n" % len(old_cone_cells))
        report.write("cells copied %d\n" % len(copied))
        for master in sorted(masters):
            report.write("  %-28s %4d\n" % (master, masters[master]))
    print("eco cones: %d changed roots, %d registers added, %d removed, %d cells copied"
          % (len(changed), len(added), len(removed), len(copied)))


if __name__ == "__main__":
    main()
