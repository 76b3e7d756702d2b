#!/usr/bin/env python3
"""Writes design.json and designs/dei_edi.json from the RTL folders (make design-json), or the chip's alone
for a patched copy of them (make eco-rtl)."""
import argparse
import glob
import json
import os

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)

parser = argparse.ArgumentParser()
parser.add_argument("--source", default="", help="folder holding rtl/ and tb/, relative to the root")
parser.add_argument("--out", default="design.json", help="chip JSON to write")
args = parser.parse_args()
source = os.path.join(args.source, "")

chip_files = sorted(glob.glob(source + "rtl/*.sv"))
edi_files = sorted(glob.glob(source + "rtl/edi/*.sv"))
bench_files = sorted(glob.glob(source + "tb/*.sv"))
if not chip_files or not bench_files:
    raise SystemExit("no RTL or bench under %s" % (args.source or "the root"))
bench_top = "almere_dei_tb"
plusargs = [
    "+test=workload",
    "+test=edges",
    "+test=fields",
    "+test=spi",
    "+test=reset_core",
    "+test=reset_video",
    "+test=reset_chip",
    "+test=history",
    "+test=realign",
    "+test=random +seed=1",
]
if os.path.exists(source + "tb/runs.txt"):
    plusargs = [line.strip() for line in open(source + "tb/runs.txt") if line.strip() and not line.startswith("#")]

chip = {
    "top": "almere_dei",
    "files": edi_files + chip_files,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 11.4286, "target_ns": 11.4286},
        {"port": "vin_clk", "period_ns": 13.468, "target_ns": 13.468},
        {"port": "spi_sclk", "period_ns": 80.0, "target_ns": 80.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "bench": {
        "top": bench_top,
        "files": bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": plusargs,
    },
    "spec": "doc/spec.rst",
    "model": "model/dei_model.py",
    "macros": [
        "RM_IHPSG13_1P_1024x64_c2_bm_bist",
        "RM_IHPSG13_1P_2048x64_c2_bm_bist",
        "RM_IHPSG13_2P_1024x32_c2_bm_bist",
        "dei_edi",
    ],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/almere_dei/config.mk", "sdc": ["constraints/almere_dei.sdc"]},
    "goal": {"figure": "bench_line_cycles", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

# The partition is tested inside the chip bench, whose other macros and pads take the kit's models here,
# because the partition's configuration names only its own SRAM.
kit_models = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v",
]

edi = {
    "top": "dei_edi",
    "files": edi_files,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 11.4286, "target_ns": 11.4286}],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "bench": {
        "top": bench_top,
        "files": kit_models + chip_files + bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "instance": "dut.u_edi",
        "plusargs": plusargs,
    },
    "spec": "doc/spec.rst",
    "model": "model/dei_model.py",
    "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/dei_edi/config.mk", "sdc": ["constraints/dei_edi.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

with open(args.out, "w") as out:
    json.dump(chip, out, indent=2)
    out.write("\n")
if args.source:
    raise SystemExit(0)
os.makedirs("designs", exist_ok=True)
with open("designs/dei_edi.json", "w") as out:
    json.dump(edi, out, indent=2)
    out.write("\n")
