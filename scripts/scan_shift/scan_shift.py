#!/usr/bin/env python3
"""Scan shift simulation of the stitched bank netlist in Icarus."""
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
CHAINS = 12


def fail(message):
    print(f"SCAN FAIL smu_bank: {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    return result.returncode


parser = argparse.ArgumentParser()
parser.add_argument("--database", default="build/bank/place/smu_bank.odb")
parser.add_argument("--chains", default="build/bank/scan/chains.txt")
parser.add_argument("--netlist", help="stitched netlist to simulate instead of the database's")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

out = ROOT / arguments.out
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)

# Chain lengths
chain_file = ROOT / arguments.chains
if not chain_file.is_file():
    fail(f"no chain list {arguments.chains}")
rows = chain_file.read_text().split("\n")
if rows[0].split() != ["chain", "clock", "position", "instance"]:
    fail(f"{arguments.chains} does not start with its header")
positions = {}
for row in rows[1:]:
    if row.strip():
        chain, _clock, position, _instance = row.split()
        positions.setdefault(int(chain), []).append(int(position))
if sorted(positions) != list(range(CHAINS)):
    fail(f"{arguments.chains} lists chains {sorted(positions)}, {CHAINS} expected")
for chain, listed in positions.items():
    if listed != list(range(len(listed))):
        fail(f"chain {chain} positions are not 0 to {len(listed) - 1} in order")
lengths = [len(positions[chain]) for chain in range(CHAINS)]
length_file = out / "chain_lengths.hex"
length_file.write_text("".join(f"{length:x}\n" for length in lengths))

# Stitched netlist
if arguments.netlist:
    netlist = ROOT / arguments.netlist
else:
    database = ROOT / arguments.database
    if not database.is_file():
        fail(f"no database {arguments.database}")
    netlist = out / "smu_bank_stitched.v"
    environment = dict(os.environ, SCAN_DATABASE=str(database), SCAN_NETLIST=str(netlist))
    command = ["openroad", "-threads", "2", "-no_init", "-exit", str(HERE / "write_netlist.tcl")]
    if run(command, out / "write_netlist.log", 600, environment) or not netlist.is_file():
        fail(f"openroad could not write the netlist, see {out / 'write_netlist.log'}")
if not netlist.is_file():
    fail(f"no netlist {netlist}")
text = netlist.read_text()

# A flop left out of chains.txt would not be shifted at all.
scan_flops = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", text, re.MULTILINE))
if scan_flops != sum(lengths):
    fail(f"the netlist has {scan_flops} scan flops, the chains {sum(lengths)}")

# The platform ships its cell models for the RVT library only. The three
# Vt flavours share their function, so the netlist's cells are renamed.
cell_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
cell_models = sorted(cell_dir.glob("asap7sc7p5t_*_RVT_*.v")) + sorted(cell_dir.glob("empty.v"))
if len(cell_models) < 2:
    fail(f"no ASAP7 cell models in {cell_dir}")
renamed = out / "smu_bank_rvt.v"
renamed.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))

# Compile and run
image = out / "smu_bank_shift.vvp"
command = ["iverilog", "-g2012", "-s", "smu_bank_shift", "-o", str(image), str(renamed),
           str(ROOT / "tb/models/fakeregfile_128x64.sv"), str(HERE / "smu_bank_shift.v")]
command += [argument for model in cell_models for argument in ("-l", str(model))]
if run(command, out / "compile.log", 600):
    fail(f"iverilog failed, see {out / 'compile.log'}")

simulation_log = out / "simulation.log"
status = run(["vvp", "-n", str(image), f"+lengths={length_file}"], simulation_log, 300)

# Verdict
lines = simulation_log.read_text().splitlines()
for line in lines:
    if not line.startswith("SCAN ") and "$finish called" not in line:
        print(line)
verdicts = [line for line in lines if line.startswith("SCAN ")]
if status != 0 or len(verdicts) != 1:
    fail(f"vvp ended without a verdict, see {simulation_log}")
print(f"{verdicts[0]} ({netlist.relative_to(ROOT) if netlist.is_relative_to(ROOT) else netlist})")
sys.exit(0 if verdicts[0].startswith("SCAN PASS") else 1)
