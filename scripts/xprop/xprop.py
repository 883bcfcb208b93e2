#!/usr/bin/env python3
"""Four-state reset check of one level in Icarus, on its RTL or a gate netlist."""
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
MACRO_MODEL = ROOT / "tb/models/fakeregfile_128x64.sv"


def fail(message):
    print(f"XPROP FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    return result.returncode


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["smu_bank", "kaolin_smu"])
parser.add_argument("--netlist", help="gate netlist to check instead of the RTL")
parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

out = ROOT / arguments.out
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)

# Sources
if arguments.netlist:
    netlist = ROOT / arguments.netlist
    if not netlist.is_file():
        fail(f"{arguments.level}: no netlist {arguments.netlist}")

    # The platform ships its cell models for the RVT library only. The three
    # Vt flavours share their function, so the netlist's cells are renamed.
    cell_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    cell_models = sorted(cell_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not cell_models:
        fail(f"{arguments.level}: no ASAP7 cell models in {cell_dir}")
    renamed = out / netlist.name
    renamed.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist.read_text()))
    sources = [str(renamed), str(MACRO_MODEL)]
    libraries = [argument for model in cell_models for argument in ("-l", str(model))]
else:
    design = json.loads((ROOT / f"designs/{arguments.level}.json").read_text())
    files = design["files"]
    if arguments.patch:
        copy = out / "rtl_copy"
        for name in files:
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, copy / name)
        patch = ROOT / arguments.patch
        if run(["patch", "-p1", "-d", str(copy), "-i", str(patch)], out / "patch.log", 60):
            fail(f"{arguments.level}: {arguments.patch} does not apply")
        files = [str(copy / name) for name in files]
    sources = files + [str(MACRO_MODEL), str(HERE / "icg_model.v")]
    libraries = []

# Compile and run
bench = f"{arguments.level}_xprop"
image = out / f"{bench}.vvp"
compile_command = ["iverilog", "-g2012", "-s", bench, "-o", str(image)] + sources + [str(HERE / f"{bench}.v")] + libraries
if run(compile_command, out / "compile.log", 600):
    fail(f"{arguments.level}: iverilog failed, see {out / 'compile.log'}")

simulation_log = out / "simulation.log"
status = run(["vvp", "-n", str(image)], simulation_log, 300)

# Verdict
lines = simulation_log.read_text().splitlines()
for line in lines:
    if not line.startswith("XPROP ") and "$finish called" not in line:
        print(line)
verdicts = [line for line in lines if line.startswith("XPROP ")]
source = arguments.netlist or ("RTL with " + arguments.patch if arguments.patch else "RTL")
if status != 0 or len(verdicts) != 1:
    fail(f"{arguments.level} {source}: vvp ended without a verdict, see {simulation_log}")
print(f"{verdicts[0]} ({source})")
sys.exit(0 if verdicts[0].startswith("XPROP PASS") else 1)
