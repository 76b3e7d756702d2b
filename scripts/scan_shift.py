"""Cell models, chain trace and verdict of the scan shift simulation, run by scripts/scan_shift.sh

  scan_shift.py models LIBERTY LIBERTY_VERILOG OUT
  scan_shift.py trace CHIP_NETLIST EDI_NETLIST OUT_JSON
  scan_shift.py check TRACE_JSON SIMULATION_LOG
"""

import json
import re
import sys

CHAINS = 8
SPREAD_PCT = 10.0
LATCH_DELAY_NS = 0.1
UNMODELLED = {"sg13g2_lgcp_1", "sg13g2_slgcp_1"}


class NetlistError(Exception):
    pass


# cell models

def models(liberty, source, target):
    """Give every latch's outputs a delay. The cells are otherwise zero-delay, and at the falling edge a
    lockup latch opens in the same instant as the falling-edge register behind it samples, which then
    took the latch's new value and lost a bit. Registers need no delay, since Verilator settles the
    clock tree ahead of them."""
    text = open(source).read()
    blocks = re.split(r"(?m)^(?=module )", text)
    out = [blocks[0]]
    names = set()
    latches = 0
    for block in blocks[1:]:
        name = re.match(r"module (\w+)", block).group(1)
        names.add(name)
        if re.search(r"^\s*reg IQ;", block, re.M) and "always @(posedge" not in block:
            outputs = re.findall(r"^\s*output (\w+);", block, re.M)
            pattern = r"^(\s*)assign (%s) = " % "|".join(outputs)
            block, count = re.subn(pattern, r"\1assign #%g \2 = " % LATCH_DELAY_NS, block, flags=re.M)
            if count != len(outputs):
                raise NetlistError(f"{name}: {count} of {len(outputs)} outputs given a delay")
            latches += 1
        out.append(block)
    if latches == 0:
        raise NetlistError(f"{source}: no latches found")
    cells = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", open(liberty).read(), re.M))
    if cells - names != UNMODELLED:
        raise NetlistError(f"{liberty}: cells without a model: {' '.join(sorted(cells - names)) or 'none'}, "
                           f"expected {' '.join(sorted(UNMODELLED))}")
    open(target, "w").write("".join(out))
    print(f"scan_shift: {len(names)} cell models from Liberty, {latches} latches delayed by {LATCH_DELAY_NS} ns")


# netlist reader

ESCAPED, NAME, CONSTANT, NUMBER, SYMBOL = range(1, 6)
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.;:=#])", re.S)


def tokens(path):
    text = open(path).read()
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        if match.lastindex:
            value = match.group(match.lastindex)
            if match.lastindex == ESCAPED:
                value = value[1:]
            result.append((match.lastindex, value, match.start()))
    return text, result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Reader:
    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokens(path)
        self.index = 0
        self.modules = {}
        while self.index < len(self.tokens):
            self.module()

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def name(self):
        kind, value, _ = self.tokens[self.index]
        if kind not in (ESCAPED, NAME):
            self.fail(f"expected a name, found '{value}'")
        self.index += 1
        return value

    def number(self):
        kind, value, _ = self.tokens[self.index]
        if kind != NUMBER:
            self.fail(f"expected a number, found '{value}'")
        self.index += 1
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.modules[module.name] = module
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = self.range()
                names = [self.name()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.name())
                self.take(";")
                for net in names:
                    if bits:
                        module.ranges[net] = bits
                    if word != "wire":
                        module.ports[net] = word
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment widths differ")
                module.aliases.extend(zip(left, right))
            else:
                self.index -= 1
                self.instance(module)

    def instance(self, module):
        master = self.name()
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            pins[pin] = nets
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        """A net expression as a list of bit names, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value, _ = self.tokens[self.index]
        if kind == CONSTANT:
            self.index += 1
            digits = value.split("'")[1][1:].replace("_", "")
            if value.split("'")[1][0] not in "bB":
                self.fail(f"constant {value}: only binary constants are read")
            width = int(value.split("'")[0])
            return ["1'b" + bit for bit in digits.rjust(width, "0")[-width:]]
        net = self.name()
        bits = self.range() if self.peek() == "[" and self.tokens[self.index + 2][1] == ":" else None
        if bits is None and self.peek() == "[":
            self.take("[")
            index = self.number()
            self.take("]")
            return [f"{net}[{index}]"]
        if bits is None:
            bits = module.ranges.get(net)
        if bits is None:
            return [net]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{net}[{index}]" for index in range(high, low + step, step)]


# chain trace

def kind_of(master):
    if master.startswith("sg13g2_sdf"):
        return "flop"
    if master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate"):
        return "latch"
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffer"
    if master.startswith("sg13g2_inv_"):
        return "inverter"
    if master.startswith("sg13g2_IOPadOut"):
        return "output_pad"
    return "other"


SCAN_OUTPUTS = {f"vout_p0[{index}]" for index in range(CHAINS)}


def is_output(master, pin):
    if master.startswith("sg13g2_IOPad"):
        return pin == "p2c" or (pin == "pad" and "Out" in master)
    if master.startswith("RM_IHPSG13"):
        return "DOUT" in pin
    return pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")


class Level:
    """One netlist's connectivity: the loads and the driver of every net."""

    def __init__(self, module, blocks):
        self.module = module
        self.loads = {}
        self.driver = {}
        alias = {}
        for left, right in module.aliases:
            alias[left] = right
        self.alias = alias
        for master, name, pins in module.instances:
            block = blocks.get(master)
            for pin, nets in pins.items():
                if block is not None:
                    width = len(nets)
                    direction = block.ports.get(pin)
                    if direction is None:
                        raise NetlistError(f"{module.name}: {name} connects {pin}, which {master} lacks")
                    high, low = block.ranges.get(pin, (0, 0))
                    names = [f"{pin}[{index}]" for index in range(high, low - 1, -1)] if pin in block.ranges else [pin]
                    if len(names) != width:
                        raise NetlistError(f"{module.name}: {name}.{pin} has {width} bits for {len(names)}")
                else:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                    direction = "output" if is_output(master, pin) else "input"
                for bit, net in zip(names, nets):
                    net = self.resolve(net)
                    if direction == "output":
                        self.driver[net] = (master, name, bit)
                    else:
                        self.loads.setdefault(net, []).append((master, name, bit))
        for net, source in alias.items():
            self.loads.setdefault(self.resolve(source), []).append(("assign", net, "A"))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


class Tracer:
    def __init__(self, chip_path, edi_path):
        chip = Reader(chip_path).modules
        edi = Reader(edi_path).modules
        if "almere_dei" not in chip:
            raise NetlistError(f"{chip_path}: no module almere_dei")
        if "dei_edi" not in edi:
            raise NetlistError(f"{edi_path}: no module dei_edi")
        self.edi_module = edi["dei_edi"]
        self.chip = Level(chip["almere_dei"], {"dei_edi": self.edi_module})
        self.edi = Level(self.edi_module, {})
        self.pins = {}
        self.masters = {}
        for level in (self.chip, self.edi):
            self.pins[level] = {name: pins for master, name, pins in level.module.instances}
            self.masters[level] = {name: master for master, name, pins in level.module.instances}

    def output_net(self, level, name, pin):
        nets = self.pins[level][name].get(pin)
        if not nets:
            return None
        return level.resolve(nets[0])

    def reaches_pad(self, level, net, depth=0):
        """The output port a net reaches through buffers and an output pad, if any."""
        for master, name, pin in level.loads.get(net, []):
            kind = kind_of(master)
            if kind == "output_pad" and pin == "c2p" and self.output_net(level, name, "pad") in SCAN_OUTPUTS:
                return self.output_net(level, name, "pad")
            if kind == "buffer" and depth < 20:
                port = self.reaches_pad(level, self.output_net(level, name, "X"), depth + 1)
                if port:
                    return port
        return None

    def successors(self, level, net, inverted, depth=0):
        """Chain elements fed by a net, through buffers and inverters."""
        found = []
        if level is self.edi and re.fullmatch(r"scan_out\[\d\]", net):
            found.append(("port", net, net, inverted))
        for master, name, pin in level.loads.get(net, []):
            kind = kind_of(master)
            if master == "assign":
                found += self.successors(level, level.resolve(name), inverted, depth + 1)
            elif kind == "flop" and pin == "SCD":
                found.append(("flop", name, None, inverted))
            elif kind == "latch" and pin == "D":
                found.append(("latch", name, None, inverted))
            elif level is self.chip and master.startswith("sg13g2_mux2") and pin == "A1" \
                    and self.selects_in_shift(level, name) and depth < 20:
                found += self.successors(level, self.output_net(level, name, "X"), inverted, depth + 1)
            elif level is self.chip and master == "dei_edi" and pin.startswith("scan_in["):
                found.append(("partition", name, pin, inverted))
            elif kind in ("buffer", "inverter") and depth < 20:
                output = self.output_net(level, name, "X" if kind == "buffer" else "Y")
                if output:
                    found += self.successors(level, output, inverted ^ (kind == "inverter"), depth + 1)
            elif kind == "output_pad" and pin == "c2p" and self.output_net(level, name, "pad") in SCAN_OUTPUTS:
                found.append(("pad", name, self.output_net(level, name, "pad"), inverted))
            elif kind == "other" and level is self.chip:
                for output in ("X", "Y"):
                    out_net = self.output_net(level, name, output)
                    if out_net and self.reaches_pad(level, out_net):
                        found.append(("select", name, out_net, inverted))
        return found

    def selects_in_shift(self, level, name):
        """A multiplexer whose select is a branch of the scan enable, so that shift takes its A1."""
        select = self.output_net(level, name, "S")
        return any(kind_of(master) == "flop" and pin == "SCE" for master, _, pin in level.loads.get(select, []))

    def follow(self, level, net, label):
        """Walk a chain from a net to its end at a pad or a partition port."""
        steps = []
        visited = set()
        following = self.successors(level, net, False)
        while True:
            if len(following) != 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in following) or "nothing"
                where = f"{steps[-1][1]}, element {len(steps)}," if steps else f"net {net}"
                raise NetlistError(f"{label}: {where} feeds {names}")
            kind, name, extra, inverted = following[0]
            if (kind, name) in visited:
                raise NetlistError(f"{label}: closes a loop at {name}")
            visited.add((kind, name))
            if kind in ("flop", "latch"):
                steps.append((kind, name, self.masters[level][name]))
                following = []
                for pin in ("Q", "Q_N"):
                    output = self.output_net(level, name, pin)
                    if output:
                        following += self.successors(level, output, inverted ^ (pin == "Q_N"))
            elif kind == "select":
                net = extra
                following = self.successors(level, net, inverted)
            elif kind == "partition":
                index = int(re.search(r"\[(\d+)\]", extra).group(1))
                inner, end, inner_inverted = self.follow(self.edi, self.edi.resolve(f"scan_in[{index}]"),
                                                         f"{label}, partition scan_in[{index}]")
                if end != f"scan_out[{index}]":
                    raise NetlistError(f"{label}: partition scan_in[{index}] comes out at {end}")
                steps.append(("partition", name, inner))
                nets = self.pins[level][name].get("scan_out")
                net = level.resolve(nets[len(nets) - 1 - index])
                following = self.successors(level, net, inverted ^ inner_inverted)
            else:
                return steps, extra, inverted

    def chain(self, index):
        label = f"chain {index}"
        start = f"pa_d[{index}]"
        pads = [(master, name) for master, name, pin in self.chip.loads.get(start, []) if master.startswith("sg13g2_IOPadIn")]
        if len(pads) != 1:
            raise NetlistError(f"{label}: port {start} reaches {len(pads)} input pads")
        net = self.output_net(self.chip, pads[0][1], "p2c")
        steps, end, inverted = self.follow(self.chip, net, label)
        if end != f"vout_p0[{index}]":
            raise NetlistError(f"{label}: starts at {start}, ends at {end}")
        if inverted:
            raise NetlistError(f"{label}: inverts between {start} and {end}")
        partitions = [step for step in steps if step[0] == "partition"]
        if len(partitions) != 1:
            raise NetlistError(f"{label}: passes {len(partitions)} times through the partition")
        inner = partitions[0][2]
        position = steps.index(partitions[0])
        before = [step for step in steps[:position] if step[0] == "flop"]
        after = [step for step in steps[position + 1:] if step[0] == "flop"]
        edi_flops = [step for step in inner if step[0] == "flop"]
        latches = [step for step in steps + inner if step[0] == "latch"]
        return {
            "chain": index,
            "start": start,
            "end": end,
            "flops": len(before) + len(edi_flops) + len(after),
            "chip_flops": len(before) + len(after),
            "edi_flops": len(edi_flops),
            "lockup_latches": len(latches),
            "first": (before or edi_flops or after)[0][1],
            "last": (after or edi_flops or before)[-1][1],
        }


def trace(chip_path, edi_path, target):
    """Trace every chain. A broken chain is recorded, and the simulation still runs, so that its
    response shows where the shift stops."""
    tracer = Tracer(chip_path, edi_path)
    chains = []
    errors = []
    for index in range(CHAINS):
        try:
            chain = tracer.chain(index)
            print("scan_shift: traced chain {chain}: {flops} flops ({chip_flops} chip, {edi_flops} partition), "
                  "{lockup_latches} lockup latches, {start} to {end}".format(**chain))
        except NetlistError as error:
            chain = {"chain": index, "error": str(error)}
            print(f"scan_shift: FAIL, {error}")
        chains.append(chain)

    # no register outside scan
    for level, label in ((tracer.chip, "chip"), (tracer.edi, "partition")):
        plain = sorted(name for master, name, pins in level.module.instances if master.startswith("sg13g2_df"))
        if plain:
            errors.append(f"{label}: {len(plain)} registers without scan, {plain[0]} the first")
            print(f"scan_shift: FAIL, {errors[-1]}")

    # every scan flop of both netlists on a chain
    if not any("error" in chain for chain in chains):
        for level, key, label in ((tracer.chip, "chip_flops", "chip"), (tracer.edi, "edi_flops", "partition")):
            flops = sum(kind_of(master) == "flop" for master, name, pins in level.module.instances)
            counted = sum(chain[key] for chain in chains)
            if counted != flops:
                errors.append(f"{label}: {flops} scan flops, {counted} on the chains")
                print(f"scan_shift: FAIL, {errors[-1]}")
    json.dump({"chip": chip_path, "edi": edi_path, "chains": chains, "errors": errors}, open(target, "w"), indent=1)


# verdict

def check(trace_path, log_path):
    traced = json.load(open(trace_path))
    results = {}
    done = False
    for line in open(log_path):
        match = re.match(r"SHIFT chain (\d+) length (-?\d+) bits (\d+) mismatches (\d+) "
                         r"random (\d+) zeros (\d+) ones (\d+) reset (\d+)$", line.strip())
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(("length", "bits", "mismatches", "random", "zeros", "ones", "reset"),
                                          values[1:]))
        elif line.startswith("SHIFT done"):
            done = True
        elif line.startswith("SHIFT"):
            raise NetlistError(f"{log_path}: unread line '{line.strip()}'")
    if not done or sorted(results) != list(range(CHAINS)):
        raise NetlistError(f"{log_path}: {len(results)} of {CHAINS} chain results, end {'seen' if done else 'missing'}")

    failures = len(traced["errors"])
    lengths = []
    for chain in traced["chains"]:
        result = results[chain["chain"]]
        shift = ("shift_length {length} bits {bits} mismatches {mismatches} (random {random}, zeros {zeros}, "
                 "ones {ones}, after reset {reset})").format(**result)
        if "error" in chain:
            passed = False
            print(f"FIGURE scan_chain_{chain['chain']} flops not traced, {shift} FAIL")
        else:
            passed = result["length"] == chain["flops"] and result["mismatches"] == 0 and result["bits"] > 0
            lengths.append(chain["flops"])
            print("FIGURE scan_chain_{chain} flops {flops} chip {chip_flops} partition {edi_flops} "
                  "lockups {lockup_latches} {shift} {verdict}".format(**chain, shift=shift,
                                                                      verdict="PASS" if passed else "FAIL"))
        failures += not passed

    if len(lengths) == CHAINS:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        balanced = spread <= SPREAD_PCT
        print(f"FIGURE scan_balance {min(lengths)} to {max(lengths)} flops, spread {spread:.1f}% "
              f"(limit {SPREAD_PCT:.0f}%) {'PASS' if balanced else 'FAIL'}")
    else:
        balanced = False
        print(f"FIGURE scan_balance not measured, {CHAINS - len(lengths)} chains not traced FAIL")
    failures += not balanced
    print(f"scan_shift: {'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


def main(arguments):
    try:
        if arguments[:1] == ["models"] and len(arguments) == 4:
            models(*arguments[1:])
            return 0
        if arguments[:1] == ["trace"] and len(arguments) == 4:
            trace(*arguments[1:])
            return 0
        if arguments[:1] == ["check"] and len(arguments) == 3:
            return 0 if check(*arguments[1:]) else 1
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
