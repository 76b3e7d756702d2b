#!/usr/bin/env python3
# Chip timing models against sign-off, port group by port group at each corner
import argparse
import fnmatch
import os
import pathlib
import re
import subprocess
import sys
import tempfile

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHIP_SDC = ["constraints/almere_dei.sdc", "constraints/almere_dei_func_scan.sdc"]
BOARD_EXCEPTIONS = "flow/handoff/board_exceptions.sdc"
GROUPS = {"inputs": ("pa_d[", "pb_d["), "video": ("vout_",), "spi": ("spi_",)}

# Largest difference allowed between model and sign-off in each group (ns). The input checks carry the
# derates and read sign-off's slack. At the outputs the board has no reconvergence credit for the vin_clk
# pad and mux that the launch shares with vout_clk, and each clock-to-output arc holds the max analysis'
# delay, which the board's early derate then scales for hold (0.13 ns over sign-off's at vout_p0[7], slow).
TOLERANCE = {"inputs": 0.01, "video": 0.15, "spi": 0.05}


def fail(message):
    print(f"model-correlation: {message}")
    sys.exit(1)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


# Signal pins of the model's cell, with their direction and bus range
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


def port_bits(ports):
    return [f"{name}[{bit}]" if bits else name
            for name, _, bits in ports for bit in (range(min(bits), max(bits) + 1) if bits else [None])]


# Board netlist: the model's cell with each pin on a port of the same name
def board_netlist(ports):
    lines = [f"module board ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        lines.append(f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{name};")
    lines.append(f"  almere_dei chip ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Board constraints: the chip's functional SDC without the lines that name its inner pins or cells, and
# those exceptions in terms of the model's pins
def board_sdc(root):
    kept = []
    for name in CHIP_SDC + [BOARD_EXCEPTIONS]:
        for line in need(root / name).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#") and not re.search(r"get_(pins|cells)", line):
                kept.append(line)
    return "\n".join(kept) + "\n"


# Worst slack of each port and check on the board, from flow/handoff/model_slack.tcl
def model_slack(root, lib, work):
    ports = model_ports(lib.read_text())
    (work / "board.v").write_text(board_netlist(ports))
    (work / "board.sdc").write_text(board_sdc(root))
    env = {**os.environ, "HANDOFF_LIB": str(lib), "HANDOFF_BOARD_V": str(work / "board.v"),
           "HANDOFF_BOARD_SDC": str(work / "board.sdc")}
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(root / "flow/handoff/model_slack.tcl")],
                         env=env, capture_output=True, text=True, timeout=600)
    slack = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] != ["SLACK"]:
            continue
        if len(fields) != 8:
            fail(f"unread line from timing {lib}: {line}")
        key = (fields[1], "setup" if fields[2] == "max" else "hold")
        slack[key] = min(slack.get(key, float(fields[5])), float(fields[5]))
    if run.returncode != 0 or not slack or re.search(r"^Error", run.stdout + run.stderr, re.M):
        fail(f"timing {lib} failed:\n{run.stdout[-3000:]}{run.stderr[-2000:]}")
    return port_bits(ports), slack


# Inner pins that the chip's exceptions name as endpoints (the scan links' bound, the SPI frame's
# multicycle). Sign-off's paths to them have no counterpart in a Liberty arc, so they are left out.
def excepted_pins(root):
    patterns = []
    for name in CHIP_SDC:
        for line in (root / name).read_text().splitlines():
            if re.match(r"\s*set_(max_delay|multicycle_path)\b", line):
                for found in re.findall(r"-to \[get_pins \{?([^\]}]*)\}?\]", line):
                    patterns += found.split()
    if not patterns:
        fail(f"no excepted pins found in {' '.join(CHIP_SDC)}")
    return patterns


# Sign-off's worst slack of each port and check, over the paths that start or end at the port
def signoff_slack(tsv, excepted):
    slack = {}
    rows = 0
    with open(tsv) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"unread line in {tsv}: {line.strip()}")
            rows += 1
            side, value, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
            if any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in excepted):
                continue
            for port in (startpoint, endpoint):
                if "/" not in port:
                    key = (port, "setup" if side == "max" else "hold")
                    slack[key] = min(slack.get(key, value), value)
    if not rows:
        fail(f"{tsv} holds no slack")
    return slack


def clock_ports(root):
    clocks = set()
    for name in CHIP_SDC:
        for line in (root / name).read_text().splitlines():
            if re.match(r"\s*create_(generated_)?clock\b", line):
                clocks.update(re.findall(r"\[get_ports (\w+)\]\s*$", line))
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--tolerance", type=float, help="one tolerance (ns) for every group")
    parser.add_argument("levels", nargs="*", default=["almere_dei", "almere_dei_eco"])
    args = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    excepted = excepted_pins(root)
    clocks = clock_ports(root)

    failed = []
    print(f"{'level':15} {'corner':6} {'group':7} {'check':6} {'ports':>5} {'model':>8} {'sign-off':>9} "
          f"{'largest':>8}  port")
    with tempfile.TemporaryDirectory() as temporary:
        work = pathlib.Path(temporary)
        for level in args.levels:
            for corner, signoff_corner in CORNERS.items():
                bits, model = model_slack(root, need(pathlib.Path(args.handoff) / level / f"almere_dei_{corner}.lib"),
                                          work)
                reference = signoff_slack(need(pathlib.Path(args.signoff) / level / "timing/func" / signoff_corner /
                                               "sta.tsv"), excepted)
                for group, prefixes in GROUPS.items():
                    ports = [bit for bit in bits if bit not in clocks and bit.startswith(prefixes)]
                    pairs = {}
                    for port in ports:
                        for check in ("setup", "hold"):
                            ours, theirs = model.get((port, check)), reference.get((port, check))
                            if (ours is None) != (theirs is None):
                                failed.append(f"{level} {corner} {group}: {port} {check} has "
                                              f"{'no model' if ours is None else 'no sign-off'} slack")
                            elif ours is not None:
                                pairs.setdefault(check, []).append((port, ours, theirs))
                    if not pairs:
                        failed.append(f"{level} {corner} {group}: no port with both slacks")
                    largest = 0.0
                    for check, rows in sorted(pairs.items(), key=lambda item: item[0] != "setup"):
                        port, ours, theirs = max(rows, key=lambda row: abs(row[1] - row[2]))
                        largest = max(largest, abs(ours - theirs))
                        print(f"{level:15} {corner:6} {group:7} {check:6} {len(rows):5} "
                              f"{min(row[1] for row in rows):8.3f} {min(row[2] for row in rows):9.3f} "
                              f"{ours - theirs:+8.3f}  {port}")
                    tolerance = TOLERANCE[group] if args.tolerance is None else args.tolerance
                    if largest > tolerance:
                        failed.append(f"{level} {corner} {group}: model and sign-off differ by {largest:.3f} ns, "
                                      f"over the tolerance of {tolerance:.3f} ns")
    print("(ns; model and sign-off: the group's worst slack; largest: model minus sign-off at the port that differs most)")
    for message in failed:
        print(f"FAIL {message}")
    if failed:
        sys.exit(1)
    print("every group within its tolerance")


if __name__ == "__main__":
    main()
