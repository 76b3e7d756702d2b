#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the patched netlist that differ from the frozen one.

usage: eco_cones.py FROZEN_SYNTH.v PATCHED_SYNTH.v FINAL.v LEF... -o PATCH.json

Both synthesized netlists are flattened with the names that OpenROAD gives. Every input pin of a register,
clock gate, latch, macro or pad is an endpoint. An endpoint whose cone (the logic back to register outputs
and ports) has another structure in the patched netlist gets that cone copied in. Where a net of the new
cone has the same structure as a net of the frozen netlist whose driver still stands in the routed netlist
(FINAL.v), that net is used instead of a copy.
"""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

BOUNDARY = re.compile(r"^(sg13g2_(s?df|dl|slgcp|lgcp|IOPad|Corner|Filler|sighold)|RM_IHPSG13_|dei_edi$|bondpad)")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE_N"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[{}\[\]:,.;()=#]|\S")


def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = []


def parse_range(toks, i):
    if toks[i] == "[":
        msb, lsb = int(toks[i + 1]), int(toks[i + 3])
        return (msb, lsb), i + 5
    return None, i


def parse_verilog(path):
    toks = tokens(open(path).read())
    modules = {}
    i = 0
    while i < len(toks):
        if toks[i] != "module":
            i += 1
            continue
        module = Module(toks[i + 1])
        modules[module.name] = module
        i += 2
        if toks[i] == "(":
            while toks[i] != ")":
                i += 1
        i += 2
        while toks[i] != "endmodule":
            word = toks[i]
            if word in ("input", "output", "inout", "wire"):
                span, i = parse_range(toks, i + 1)
                while True:
                    name = toks[i]
                    module.width[name] = span
                    if word != "wire":
                        module.direction[name] = word
                        module.ports.append(name)
                    i += 1
                    if toks[i] == ",":
                        i += 1
                        continue
                    break
                i += 1
            elif word == "assign":
                sys.exit("error: assign statements are not handled (%s in %s)" % (toks[i + 1], module.name))
            else:
                master, name = toks[i], toks[i + 1]
                i += 2
                if toks[i] == "#":
                    sys.exit("error: parameters on %s %s" % (master, name))
                i += 1
                pins = {}
                while toks[i] != ")":
                    if toks[i] == ",":
                        i += 1
                        continue
                    pin = toks[i + 1]
                    i += 3
                    depth, start = 0, i
                    while depth or toks[i] != ")":
                        depth += {"(": 1, ")": -1}.get(toks[i], 0)
                        i += 1
                    pins[pin] = toks[start:i]
                    i += 1
                i += 2
                module.cells.append((master, name, pins))
        i += 1
    return modules


def bits(expr, module):
    """Bit names of a connection, most significant first."""
    if not expr:
        return []
    if expr[0] == "{":
        parts, depth, current = [], 0, []
        for tok in expr[1:-1]:
            if tok == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += {"{": 1, "}": -1}.get(tok, 0)
            current.append(tok)
        parts.append(current)
        return [bit for part in parts for bit in bits(part, module)]
    if re.match(r"^\d+'[bh]", expr[0]):
        size, value = expr[0].split("'")
        base = 2 if value[0] == "b" else 16
        number = int(value[1:].replace("_", ""), base)
        return ["const%d" % ((number >> k) & 1) for k in reversed(range(int(size)))]
    name = expr[0]
    if len(expr) == 1:
        span = module.width.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, k) for k in range(msb, lsb + step, step)]
    if expr[1] == "[" and expr[3] == "]":
        return ["%s[%s]" % (name, expr[2])]
    if expr[1] == "[" and expr[3] == ":":
        msb, lsb = int(expr[2]), int(expr[4])
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, k) for k in range(msb, lsb + step, step)]
    sys.exit("error: connection not understood: %s" % " ".join(expr))


AUTO_NAME = re.compile(r"(^|/)_\d+_$")


class Netlist:
    """Flat netlist: cells {name: (master, {pin: net})}, nets named as OpenROAD names them. Nets on the
    ports of the RTL's modules keep the RTL's names, so cones stop there."""

    def __init__(self, path, directions):
        self.modules = parse_verilog(path)
        used = {master for module in self.modules.values() for master, _, _ in module.cells}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            sys.exit("error: %s has tops %s" % (path, tops))
        self.directions = directions
        self.cells = {}
        self.port_nets = set()
        self.top = self.modules[tops[0]]
        self.ports = {}
        binding = {}
        for port in self.top.ports:
            for bit in bits([port], self.top):
                binding[bit] = bit
                self.ports[bit] = self.top.direction[port]
        self.flatten(self.top, "", binding)
        self.connect()

    def connect(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def rename(self, names):
        self.cells = {names.get(name, name): cell for name, cell in self.cells.items()}
        self.connect()

    def pin_direction(self, master, pin):
        if master not in self.directions:
            sys.exit("error: no LEF for %s" % master)
        return self.directions[master].get(pin, "INPUT")

    def flatten(self, module, prefix, binding):
        def net_of(bit):
            if bit in binding:
                return binding[bit]
            if bit.startswith("const"):
                return bit
            return prefix + bit

        for master, name, pins in module.cells:
            if master in self.modules:
                child = self.modules[master]
                child_binding = {}
                for port, expr in pins.items():
                    outer = bits(expr, module)
                    inner = bits([port], child)
                    if len(outer) != len(inner):
                        sys.exit("error: width of %s.%s" % (name, port))
                    for inner_bit, outer_bit in zip(inner, outer):
                        child_binding[inner_bit] = net_of(outer_bit)
                        if not AUTO_NAME.search(child_binding[inner_bit]):
                            self.port_nets.add(child_binding[inner_bit])
                self.flatten(child, prefix + name + "/", child_binding)
            else:
                connections = {}
                for pin, expr in pins.items():
                    pin_bits = bits(expr, module)
                    if len(pin_bits) == 1:
                        connections[pin] = net_of(pin_bits[0])
                        continue
                    # a macro's bus, numbered from 0 as in its LEF
                    for index, bit in zip(reversed(range(len(pin_bits))), pin_bits):
                        bit_pin = "%s[%d]" % (pin, index)
                        if bit_pin not in self.directions.get(master, {}):
                            sys.exit("error: %s has no pin %s" % (master, bit_pin))
                        connections[bit_pin] = net_of(bit)
                self.cells[prefix + name] = (master, connections)

    def is_boundary(self, cell):
        return bool(BOUNDARY.match(self.cells[cell][0]))

    def output_nets(self, cell):
        master, pins = self.cells[cell]
        return [net for pin, net in pins.items() if self.pin_direction(master, pin) == "OUTPUT"]

    def signature(self, net, memo, as_leaf=True):
        key = (net, as_leaf)
        if key in memo:
            return memo[key]
        memo[key] = "loop"
        if as_leaf and net in self.port_nets and net not in self.ports:
            text = "N:%s" % net
        elif net in self.drivers:
            cell, pin = self.drivers[net]
            master, pins = self.cells[cell]
            if self.is_boundary(cell):
                text = "L:%s:%s" % (cell, pin)
            else:
                inputs = sorted((p, self.signature(n, memo)) for p, n in pins.items()
                                if self.pin_direction(master, p) != "OUTPUT")
                text = "C:%s:%s:%s" % (re.sub(r"_\d+$", "", master), pin, inputs)
        elif net in self.ports:
            text = "P:%s" % net
        elif net.startswith("const"):
            text = net
        else:
            text = "U"
        memo[key] = hashlib.sha1(text.encode()).hexdigest()
        return memo[key]

    def endpoints(self):
        """Input pins of boundary cells, chip outputs, and module port nets that logic drives"""
        for cell, (master, pins) in self.cells.items():
            if not self.is_boundary(cell):
                continue
            for pin, net in pins.items():
                if self.pin_direction(master, pin) != "OUTPUT" and pin not in CLOCK_PINS:
                    yield cell, pin, net
        for port, direction in self.ports.items():
            if direction == "output":
                yield "", port, port
        for net in sorted(self.port_nets):
            driver = self.drivers.get(net)
            if driver is not None and not self.is_boundary(driver[0]) and net not in self.ports:
                yield "#net", net, net


def match_auto_names(frozen, patched):
    """Registers keep the RTL's names, but clock gates and other boundary cells that synthesis names
    itself are paired by the registers that they drive."""
    loads_of = {}
    for name in frozen.cells:
        if frozen.is_boundary(name) and AUTO_NAME.search(name):
            loads = {cell for net in frozen.output_nets(name) for cell, _ in frozen.loads[net]}
            loads_of[name] = (frozen.cells[name][0], loads)
    names = {}
    taken = set()
    for name in patched.cells:
        if not (patched.is_boundary(name) and AUTO_NAME.search(name)):
            continue
        loads = {cell for net in patched.output_nets(name) for cell, _ in patched.loads[net]}
        best = None
        for frozen_name, (master, frozen_loads) in loads_of.items():
            if master != patched.cells[name][0] or frozen_name in taken:
                continue
            shared = len(loads & frozen_loads)
            if shared and (best is None or shared > best[0]):
                best = (shared, frozen_name)
        if best is not None:
            names[name] = best[1]
            taken.add(best[1])
        elif name in frozen.cells:
            names[name] = name + "_eco"
    targets = set(names.values())
    for name in patched.cells:
        if name in targets and name not in names:
            names[name] = name + "_eco"
    patched.rename(names)
    return len(names)
def read_functions(path):
    """Pin functions of the combinational cells of a Liberty file"""
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def function_to_smt(text, terms):
    """Liberty function (! * + ^, parentheses, 0 and 1) as an SMT-LIB term over the pins' terms"""
    items = re.findall(r"\w+|[!*+^()']", text.replace(" ", ""))
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == "!":
            return "(not %s)" % primary()
        if item == "(":
            value = expression()
            take()
        elif item == "0":
            value = "false"
        elif item == "1":
            value = "true"
        else:
            value = terms[item]
        while peek() == "'":
            take()
            value = "(not %s)" % value
        return value

    def conjunction():
        values = [primary()]
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            values.append(primary())
        return values[0] if len(values) == 1 else "(and %s)" % " ".join(values)

    def exclusive():
        values = [conjunction()]
        while peek() == "^":
            take()
            values.append(conjunction())
        value = values[0]
        for other in values[1:]:
            value = "(xor %s %s)" % (value, other)
        return value

    def expression():
        values = [exclusive()]
        while peek() == "+":
            take()
            values.append(exclusive())
        return values[0] if len(values) == 1 else "(or %s)" % " ".join(values)

    return expression()


def smt_symbol(text):
    return "|%s|" % text.replace("|", "!").replace("\\", "/")


class Smt:
    """SMT-LIB definitions of nets of one netlist, down to the leaves that both netlists share"""

    def __init__(self, netlist, functions, tag, leaves):
        self.netlist = netlist
        self.functions = functions
        self.tag = tag
        self.leaves = leaves
        self.lines = []
        self.terms = {}

    def leaf(self, name):
        self.leaves.add(name)
        return smt_symbol(name)

    def term(self, net, as_leaf=True):
        key = (net, as_leaf)
        if key in self.terms:
            return self.terms[key]
        netlist = self.netlist
        if as_leaf and net in netlist.port_nets and net not in netlist.ports:
            value = self.leaf("N:" + net)
        elif net.startswith("const"):
            value = "true" if net == "const1" else "false"
        elif net in netlist.drivers:
            cell, pin = netlist.drivers[net]
            master, pins = netlist.cells[cell]
            if netlist.is_boundary(cell):
                value = self.leaf("L:%s:%s" % (cell, pin))
            else:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    sys.exit("error: no function for %s/%s" % (master, pin))
                inputs = {p: self.term(n) for p, n in pins.items() if netlist.pin_direction(master, p) != "OUTPUT"}
                name = smt_symbol("%s:%s:%d" % (self.tag, net, as_leaf))
                self.lines.append("(define-fun %s () Bool %s)" % (name, function_to_smt(function, inputs)))
                value = name
        elif net in netlist.ports:
            value = self.leaf("P:" + net)
        else:
            value = self.leaf("U:%s:%s" % (self.tag, net))
        self.terms[key] = value
        return value


def cone_leaves(netlist, net):
    leaves, seen, work = set(), set(), [net]
    first = True
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if not first and net in netlist.port_nets and net not in netlist.ports:
            leaves.add("N:" + net)
            continue
        first = False
        driver = netlist.drivers.get(net)
        if driver is None:
            leaves.add("P:" + net)
            continue
        cell, pin = driver
        master, pins = netlist.cells[cell]
        if netlist.is_boundary(cell):
            leaves.add("L:%s:%s" % (cell, pin))
            continue
        work.extend(n for p, n in pins.items() if netlist.pin_direction(master, p) != "OUTPUT")
    return leaves


def functionally_changed(frozen, patched, candidates, functions, workdir):
    """Candidates whose next state or value differs, proved by z3 one endpoint at a time"""
    leaves = set()
    gold = Smt(frozen, functions, "f", leaves)
    gate = Smt(patched, functions, "p", leaves)
    checks = []
    for frozen_net, patched_net in candidates:
        checks.append((gold.term(frozen_net, False), gate.term(patched_net, False)))
    lines = ["(declare-const %s Bool)" % smt_symbol(name) for name in sorted(leaves)] + gold.lines + gate.lines
    for gold_term, gate_term in checks:
        lines.append("(push)")
        lines.append("(assert (not (= %s %s)))" % (gold_term, gate_term))
        lines.append("(check-sat)")
        lines.append("(pop)")
    path = os.path.join(workdir, "eco_equivalence.smt2")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if len(answers) != len(checks) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        sys.exit("error: z3 gave %d answers for %d checks: %s" % (len(answers), len(checks), result.stderr[-400:]))
    return [answer != "unsat" for answer in answers]


def final_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|dei_edi)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    return cells


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("final")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty, for their functions")
    parser.add_argument("--via-edit", action="append", default=[], metavar="REGEX",
                        help="module port nets whose change a via edit makes, left out of the patch")
    args = parser.parse_args()
    via_edit = [re.compile(pattern) for pattern in args.via_edit]

    directions = read_lef_pins(args.lef)
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)
    paired = match_auto_names(frozen, patched)
    routed = final_cells(args.final)

    frozen_memo, patched_memo = {}, {}
    frozen_endpoints = {(cell, pin): net for cell, pin, net in frozen.endpoints()}
    changed = []
    candidates = []
    via_nets = []
    for cell, pin, net in patched.endpoints():
        if cell == "#net" and any(pattern.fullmatch(net) for pattern in via_edit):
            if (cell, pin) not in frozen_endpoints:
                sys.exit("error: via-edit net %s is not in the frozen netlist" % net)
            if frozen.signature(frozen_endpoints[(cell, pin)], frozen_memo, False) != \
                    patched.signature(net, patched_memo, False):
                via_nets.append(net)
            continue
        if (cell, pin) not in frozen_endpoints:
            changed.append((cell, pin, net))
        elif frozen.signature(frozen_endpoints[(cell, pin)], frozen_memo, False) != \
                patched.signature(net, patched_memo, False):
            candidates.append((cell, pin, net))

    # Cones of another structure are compared by function, since synthesis restructures modules that the
    # change did not touch
    verdicts = functionally_changed(frozen, patched, [(frozen_endpoints[(c, p)], n) for c, p, n in candidates],
                                    read_functions(args.liberty), os.path.dirname(os.path.abspath(args.output)))
    # Synthesis may also name the bits of an unchanged register array in another order. An endpoint of
    # another function is taken as changed where its cone reads a new register or port, or reads exactly
    # the registers that it read before; else it is listed as renamed and left alone.
    new_leaves = {"L:%s:%s" % (cell, pin) for cell in patched.cells if patched.is_boundary(cell)
                  and cell not in frozen.cells for pin in patched.cells[cell][1]}
    new_leaves |= {"N:" + net for net in patched.port_nets - frozen.port_nets}
    renamed = []
    for candidate, differs in zip(candidates, verdicts):
        if not differs:
            continue
        cell, pin, net = candidate
        patched_leaves = cone_leaves(patched, net)
        if patched_leaves & new_leaves or patched_leaves == cone_leaves(frozen, frozen_endpoints[(cell, pin)]):
            changed.append(candidate)
        else:
            renamed.append(candidate)
    print("eco cones: %d endpoints of another structure, %d of them of another function, %d of those only "
          "through registers named in another order" % (len(candidates), sum(verdicts), len(renamed)))
    changed_nets = {pin for cell, pin, _ in changed if cell == "#net"}

    # Frozen nets by structure, where their driver still stands in the routed netlist with the same function
    def stands(cell, master):
        return cell in routed and re.sub(r"_\d+$", "", routed[cell]) == re.sub(r"_\d+$", "", master)

    reusable = {}
    for net, (cell, pin) in frozen.drivers.items():
        if stands(cell, frozen.cells[cell][0]):
            reusable.setdefault(frozen.signature(net, frozen_memo, False), (cell, pin))

    new_boundary = [cell for cell in patched.cells if patched.is_boundary(cell) and cell not in frozen.cells]
    removed_boundary = [cell for cell in frozen.cells if frozen.is_boundary(cell) and cell not in patched.cells]

    # Copy the changed cones, leaves and reusable nets taken from the routed database
    new_cells = {}
    net_refs = {}
    cuts = []

    def frozen_net(net):
        driver = frozen.drivers.get(net)
        if driver is not None and stands(driver[0], frozen.cells[driver[0]][0]):
            return {"pin": list(driver)}
        return {"net": net}

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        if net.startswith("const"):
            sys.exit("error: constant %s left in the patched netlist" % net)
        driver = patched.drivers.get(net)
        if net in patched.port_nets and net not in changed_nets and net in frozen.port_nets:
            ref = frozen_net(net)
        elif driver is None:
            if net not in patched.ports:
                sys.exit("error: net %s has no driver" % net)
            ref = {"port": net}
        elif patched.is_boundary(driver[0]) and driver[0] not in new_boundary:
            ref = {"pin": list(driver)}
        elif net not in changed_nets and not patched.is_boundary(driver[0]) and \
                patched.signature(net, patched_memo, False) in reusable:
            ref = {"pin": list(reusable[patched.signature(net, patched_memo, False)])}
        else:
            if net in changed_nets and net in frozen.port_nets:
                # the module port's routed net gets the new driver, and its old driver lets go
                ref = frozen_net(net)
                if "pin" in ref:
                    cuts.append(ref["pin"])
            else:
                ref = {"new": net}
            net_refs[net] = ref
            cell = driver[0]
            if cell not in new_cells:
                master, pins = patched.cells[cell]
                new_cells[cell] = {"master": master, "pins": {}}
                for pin, pin_net in pins.items():
                    if patched.is_boundary(cell) and pin in CLOCK_PINS:
                        new_cells[cell]["pins"][pin] = clock_reference(pin_net)
                    else:
                        new_cells[cell]["pins"][pin] = reference(pin_net)
        net_refs[net] = ref
        return ref

    def clock_reference(net):
        driver = patched.drivers.get(net)
        if driver is None:
            return {"clock_port": net}
        if driver[0] in frozen.cells and patched.is_boundary(driver[0]):
            return {"clock": list(driver)}
        if net in frozen.drivers and frozen.drivers[net][0] in routed:
            return {"clock": list(frozen.drivers[net])}
        return reference(net)

    for cell in new_boundary:
        for net in patched.output_nets(cell):
            reference(net)
    endpoints = []
    for cell, pin, net in changed:
        if cell == "#net":
            reference(net)
        elif cell not in new_boundary:
            endpoints.append({"cell": cell, "pin": pin, "net": reference(net)})

    patch = {
        "changed_endpoints": len(changed),
        "endpoints": endpoints,
        "cuts": cuts,
        "new_cells": new_cells,
        "new_registers": sorted(new_boundary),
        "removed_registers": sorted(removed_boundary),
    }
    with open(args.output, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    print("eco cones: %d boundary cells paired by their loads, %d changed endpoints, %d new cells "
          "(%d registers, clock gates or macros), %d module port nets with a new driver, %d registers removed" % (
              paired, len(changed), len(new_cells), len(new_boundary), len(cuts), len(removed_boundary)))
    for cell, pin, _ in changed:
        print("  changed endpoint %s%s%s" % (cell, "/" if cell else "", pin))
    for cell in sorted(new_boundary):
        print("  new %s %s" % (patched.cells[cell][0], cell))
    print("eco cones: %d nets left to the via edit: %s" % (len(via_nets), " ".join(sorted(via_nets))))


if __name__ == "__main__":
    main()
