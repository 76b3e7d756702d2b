#!/usr/bin/env python3
# Hand-off views against sign-off: each corner's SPEF against sign-off's parasitics, and the chip
# models' worst slack at the ports against sign-off's flat timing in functional mode.
import argparse
import fnmatch
import itertools
import os
import pathlib
import re
import subprocess
import sys
import tempfile

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LEVEL_CORNERS = {"dei_edi": ["slow", "typ", "fast"], "almere_dei": ["slow", "fast"], "almere_dei_eco": ["slow", "fast"]}
CHIP_SDC = ["constraints/almere_dei.sdc", "constraints/almere_dei_func_scan.sdc"]


def fail(message):
    print(f"handoff-compare: {message}")
    sys.exit(1)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


# SPEF against sign-off's
# Sign-off writes its parasitics from a copy of the database whose names carry no escaped slash, with
# '|' as the divider, so both sides are compared without the header's date and divider and with '\/'
# read as '/'.
def spef_lines(path):
    with open(path) as file:
        for line in file:
            if not line.startswith(("*DATE", "*DIVIDER")):
                yield line.rstrip("\n").replace("\\/", "/")


def compare_spef(ours, theirs):
    differ = 0
    first = None
    lines = 0
    for number, (mine, other) in enumerate(itertools.zip_longest(spef_lines(ours), spef_lines(theirs)), 1):
        lines = number
        if mine != other:
            differ += 1
            if first is None:
                first = (number, mine, other)
    return lines, differ, first


# Signal and supply pins of the model's cell, with their direction and bus range
def model_ports(lib_text):
    ranges = dict((name, (int(high), int(low))) for name, high, low in
                  re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', lib_text))
    ports = []
    for kind, name, direction in re.findall(r'\n    (pin|bus)\("([^"\[]+)"\) \{\n(?:      bus_type : \w+;\n)?'
                                            r'      direction : (\w+);', lib_text):
        ports.append((name, direction, ranges[name] if kind == "bus" else None))
    if not ports:
        fail("no pins found in the model")
    return ports


def model_outputs(lib):
    return {f"{name}[{bit}]" if bits else name
            for name, direction, bits in model_ports(lib.read_text()) if direction == "output"
            for bit in (range(min(bits), max(bits) + 1) if bits else [None])}


# Board netlist: the model's cell with each pin on a port of the same name
def board_netlist(lib_text, cell):
    ports = model_ports(lib_text)
    lines = [f"module board ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        lines.append(f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{name};")
    lines.append(f"  {cell} chip ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Board constraints: the chip's functional SDC without the lines that name its inner pins or cells
def board_sdc(root):
    kept = []
    for name in CHIP_SDC:
        for line in (root / name).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#") and not re.search(r"get_(pins|cells)", line):
                kept.append(line)
    return "\n".join(kept) + "\n"


def model_slack(root, lib, work):
    (work / "board.v").write_text(board_netlist(lib.read_text(), "almere_dei"))
    (work / "board.sdc").write_text(board_sdc(root))
    env = {**os.environ, "HANDOFF_LIB": str(lib), "HANDOFF_BOARD_V": str(work / "board.v"),
           "HANDOFF_BOARD_SDC": str(work / "board.sdc")}
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(root / "flow/handoff/model_slack.tcl")],
                         env=env, capture_output=True, text=True)
    slack = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["SLACK"]:
            key = tuple(fields[1:5])
            slack[key] = min(slack.get(key, float(fields[5])), float(fields[5]))
    if run.returncode != 0 or not slack or "Error" in run.stdout:
        fail(f"timing {lib} failed:\n{run.stdout[-3000:]}{run.stderr[-2000:]}")
    return slack


# Inner pins that the chip's exceptions name as endpoints (the scan links' bound in functional mode,
# the SPI frame's multicycle). The board cannot name them, so sign-off's paths to them are left out.
def excepted_pins(root):
    patterns = []
    for name in CHIP_SDC:
        for line in (root / name).read_text().splitlines():
            if re.match(r"\s*set_(max_delay|multicycle_path)\b", line):
                for found in re.findall(r"-to \[get_pins \{?([^\]}]*)\}?\]", line):
                    patterns += found.split()
    return patterns


# Sign-off's slack at the ports, for each clock of the register at the path's other end
def signoff_slack(tsv, excepted):
    clocks = {}
    rows = []
    with open(tsv) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clocks.setdefault(fields[2].rsplit("/", 1)[0], set()).add(fields[1])
            elif fields[0] == "slack":
                rows.append((fields[1], float(fields[4]), fields[5], fields[6]))
    if not rows or not clocks:
        fail(f"{tsv} holds no slack or no clock sinks")
    slack = {}
    for side, value, endpoint, startpoint in rows:
        if any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in excepted):
            continue
        for port, register in ((startpoint, endpoint), (endpoint, startpoint)):
            if "/" in port:
                continue
            for clock in clocks.get(register.rsplit("/", 1)[0], {"-"}):
                key = (port, side, clock)
                slack[key] = min(slack.get(key, value), value)
    return slack


def group(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("levels", nargs="*", default=["dei_edi", "almere_dei", "almere_dei_eco"])
    args = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    handoff = pathlib.Path(args.handoff)
    signoff = pathlib.Path(args.signoff)

    excepted = excepted_pins(root)
    if not excepted:
        fail(f"no excepted pins found in {' '.join(CHIP_SDC)}")
    mismatched = 0
    for level in args.levels:
        for corner in LEVEL_CORNERS[level]:
            view = handoff / level / f"{'dei_edi' if level == 'dei_edi' else 'almere_dei'}_{corner}.spef"
            theirs = signoff / level / "parasitics" / f"{CORNERS[corner]}.spef"
            lines, differ, first = compare_spef(need(view), need(theirs))
            print(f"SPEF {level} {corner}: {lines} lines, {differ} differ from sign-off's {CORNERS[corner]}.spef")
            if first:
                print(f"  first at line {first[0]}: {first[1]!r} against {first[2]!r}")
                mismatched += 1

    print()
    print(f"{'level':15} {'corner':6} {'check':6} {'ports':9} {'clocks':19} {'model':>8} {'sign-off':>9} {'worst':>8}")
    with tempfile.TemporaryDirectory() as temporary:
        work = pathlib.Path(temporary)
        for level in (level for level in args.levels if level != "dei_edi"):
            for corner in LEVEL_CORNERS[level]:
                model = model_slack(root, need(handoff / level / f"almere_dei_{corner}.lib"), work)
                reference = signoff_slack(need(signoff / level / "timing/func" / CORNERS[corner] / "sta.tsv"), excepted)
                rows = {}
                outputs = model_outputs(handoff / level / f"almere_dei_{corner}.lib")
                for (port, side, launch, capture), value in model.items():
                    far = launch if port in outputs else capture
                    rows.setdefault((side, group(port), launch, capture), []).append(
                        (value, reference.get((port, side, far))))
                for (side, name, launch, capture), pairs in sorted(rows.items()):
                    known = [pair for pair in pairs if pair[1] is not None]
                    signed = f"{min(pair[1] for pair in known):9.3f}" if known else f"{'-':>9}"
                    worst = max((pair[0] - pair[1] for pair in known), key=abs, default=None)
                    print(f"{level:15} {corner:6} {side:6} {name:9} {launch + '>' + capture:19} "
                          f"{min(pair[0] for pair in pairs):8.3f} {signed} "
                          f"{'-' if worst is None else format(worst, '+.3f'):>8}")
    print("(ns; worst: the largest difference, model minus sign-off, over the ports of the row)")
    if mismatched:
        fail(f"{mismatched} SPEF differ from sign-off's")


if __name__ == "__main__":
    main()
