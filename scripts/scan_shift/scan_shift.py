#!/usr/bin/env python3
"""Scan shift simulation of the stitched bank or top netlist in Icarus."""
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
design = "smu_bank"


def fail(message):
    print(f"SCAN FAIL {design}: {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    return result.returncode


def read_chains(name, expected):
    """Clock and length of each chain in a stitch's chains.txt."""
    chain_file = ROOT / name
    if not chain_file.is_file():
        fail(f"no chain list {name}")
    rows = chain_file.read_text().split("\n")
    if rows[0].split() != ["chain", "clock", "position", "instance"]:
        fail(f"{name} does not start with its header")
    positions = {}
    clocks = {}
    for row in rows[1:]:
        if row.strip():
            chain, clock, position, _instance = row.split()
            positions.setdefault(int(chain), []).append(int(position))
            clocks.setdefault(int(chain), set()).add(clock)
    if sorted(positions) != list(expected):
        fail(f"{name} lists chains {sorted(positions)}, {len(expected)} expected")
    for chain, listed in positions.items():
        if listed != list(range(len(listed))):
            fail(f"chain {chain} positions are not 0 to {len(listed) - 1} in order")
        if len(clocks[chain]) != 1:
            fail(f"chain {chain} mixes the clocks {sorted(clocks[chain])}")
    return {chain: (clocks[chain].pop(), len(positions[chain])) for chain in positions}


def write_netlist(database, netlist, log, threads):
    environment = dict(os.environ, SCAN_DATABASE=str(database), SCAN_NETLIST=str(netlist))
    command = ["openroad", "-threads", str(threads), "-no_init", "-exit", str(HERE / "write_netlist.tcl")]
    if run(command, log, 600, environment) or not netlist.is_file():
        fail(f"openroad could not write the netlist, see {log}")


def scan_flop_count(text):
    return len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", text, re.MULTILINE))


# The platform ships its cell models for the RVT library only. The three
# Vt flavours share their function, so the netlist's cells are renamed.
def cell_models():
    cell_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    models = sorted(cell_dir.glob("asap7sc7p5t_*_RVT_*.v")) + sorted(cell_dir.glob("empty.v"))
    if len(models) < 2:
        fail(f"no ASAP7 cell models in {cell_dir}")
    return models


def to_rvt(text):
    return re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def simulate(bench, sources, models, out, plusargs, parameters, timeout, inputs):
    image = out / f"{bench}.vvp"
    command = ["iverilog", "-g2012", "-s", bench, "-o", str(image)]
    command += [f"-P{bench}.{name}={value}" for name, value in parameters]
    command += [str(source) for source in sources]
    command += [argument for model in models for argument in ("-l", str(model))]
    if run(command, out / "compile.log", 600):
        fail(f"iverilog failed, see {out / 'compile.log'}")

    simulation_log = out / "simulation.log"
    status = run(["vvp", "-n", str(image)] + plusargs, simulation_log, timeout)

    # Verdict
    lines = simulation_log.read_text().splitlines()
    for line in lines:
        if not line.startswith("SCAN ") and "$finish called" not in line:
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    if status != 0 or len(verdicts) != 1:
        fail(f"vvp ended without a verdict, see {simulation_log}")
    print(f"{verdicts[0]} ({inputs})")
    sys.exit(0 if verdicts[0].startswith("SCAN PASS") else 1)


def check_bank(arguments, out):
    database_name = arguments.database or "build/bank/place/smu_bank.odb"
    chains = read_chains(arguments.chains or "build/bank/scan/chains.txt", range(CHAINS))
    lengths = [chains[chain][1] for chain in range(CHAINS)]
    length_file = out / "chain_lengths.hex"
    length_file.write_text("".join(f"{length:x}\n" for length in lengths))

    # Stitched netlist
    if arguments.netlist:
        netlist = ROOT / arguments.netlist
    else:
        database = ROOT / database_name
        if not database.is_file():
            fail(f"no database {database_name}")
        netlist = out / "smu_bank_stitched.v"
        write_netlist(database, netlist, out / "write_netlist.log", 2)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    text = netlist.read_text()

    # A flop left out of chains.txt would not be shifted at all.
    scan_flops = scan_flop_count(text)
    if scan_flops != sum(lengths):
        fail(f"the netlist has {scan_flops} scan flops, the chains {sum(lengths)}")

    models = cell_models()
    renamed = out / "smu_bank_rvt.v"
    renamed.write_text(to_rvt(text))

    simulate("smu_bank_shift", [renamed, ROOT / "tb/models/fakeregfile_128x64.sv", HERE / "smu_bank_shift.v"],
             models, out, [f"+lengths={length_file}"], [], 300, shown(netlist))


def package_constant(name):
    text = (ROOT / "rtl/smu_pkg.sv").read_text()
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        fail(f"rtl/smu_pkg.sv gives no {name}")
    return int(found.group(1))


def netlist_of(netlist_name, database_name, out, module):
    """The given netlist, or one written from a copy of the given database."""
    if netlist_name:
        netlist = ROOT / netlist_name
        if not netlist.is_file():
            fail(f"no netlist {netlist_name}")
        return netlist, netlist_name
    database = ROOT / database_name
    if not database.is_file():
        fail(f"no database {database_name}")
    # The flow may rewrite the database while we read it, so a copy is read.
    copy = out / f"{module}.odb"
    shutil.copyfile(database, copy)
    netlist = out / f"{module}_stitched.v"
    write_netlist(copy, netlist, out / f"write_{module}.log", 1)
    return netlist, database_name


def check_top(arguments, out):
    banks = package_constant("BANKS")
    bank_chains = package_constant("BANK_SCAN_CHAINS")
    bank_bits = banks * bank_chains

    # Netlists
    top_netlist, top_input = netlist_of(arguments.netlist, arguments.database, out, "kaolin_smu")
    bank_netlist, bank_input = netlist_of(arguments.bank_netlist, arguments.bank_database, out, "smu_bank")
    top_text = top_netlist.read_text()
    bank_text = bank_netlist.read_text()
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", top_text, re.MULTILINE)
    if not width:
        fail(f"{top_input} has no scan_in bus")
    total = int(width.group(1)) + 1
    instances = sorted(set(re.findall(r"^\s*smu_bank\s+(\S+)\s*\(", top_text, re.MULTILINE)))
    if instances != [f"u_bank{bank}" for bank in range(banks)]:
        fail(f"{top_input} holds the banks {instances}, u_bank0 to u_bank{banks - 1} expected")

    # Chain table
    # Bank k's chain c leaves the top on scan_in and scan_out bit
    # k * BANK_SCAN_CHAINS + c. The top's own chains hold the bits above.
    bank_table = read_chains(arguments.bank_chains, range(bank_chains))
    top_table = read_chains(arguments.chains, range(bank_bits, total))
    table = {bank * bank_chains + chain: bank_table[chain] for bank in range(banks) for chain in range(bank_chains)}
    table.update(top_table)
    clock_codes = {"clk_core": 0, "pclk": 1}
    for bit, (clock, _length) in sorted(table.items()):
        if clock not in clock_codes:
            fail(f"chain {bit} is on the clock {clock}, which the bench does not drive")
    (out / "chain_lengths.hex").write_text("".join(f"{table[bit][1]:x}\n" for bit in range(total)))
    (out / "chain_clocks.hex").write_text("".join(f"{clock_codes[table[bit][0]]:x}\n" for bit in range(total)))

    # A flop left out of chains.txt would not be shifted at all.
    top_flops = scan_flop_count(top_text)
    top_listed = sum(length for _clock, length in top_table.values())
    if top_flops != top_listed:
        fail(f"{top_input} has {top_flops} scan flops, its chains {top_listed}")
    bank_flops = scan_flop_count(bank_text)
    bank_listed = sum(length for _clock, length in bank_table.values())
    if bank_flops != bank_listed:
        fail(f"{bank_input} has {bank_flops} scan flops, its chains {bank_listed}")

    models = cell_models()
    top_renamed = out / "kaolin_smu_rvt.v"
    top_renamed.write_text(to_rvt(top_text))
    bank_renamed = out / "smu_bank_rvt.v"
    bank_renamed.write_text(to_rvt(bank_text))

    plusargs = [f"+lengths={out / 'chain_lengths.hex'}", f"+clocks={out / 'chain_clocks.hex'}",
                f"+report={out / 'chains.rpt'}"]
    sources = [top_renamed, bank_renamed, ROOT / "tb/models/fakeregfile_128x64.sv", HERE / "kaolin_smu_shift.v"]
    simulate("kaolin_smu_shift", sources, models, out, plusargs, [("CHAINS", total)], arguments.timeout,
             f"{top_input}, banks {bank_input}")


parser = argparse.ArgumentParser()
parser.add_argument("--design", choices=["smu_bank", "kaolin_smu"], default="smu_bank")
parser.add_argument("--database", help="stitched database, placed or routed")
parser.add_argument("--chains", help="chains.txt of the stitch")
parser.add_argument("--netlist", help="stitched netlist to simulate instead of the database's")
parser.add_argument("--bank-netlist", help="top only: the bank's netlist")
parser.add_argument("--bank-database", default="build/bank/place/smu_bank.odb",
                    help="top only: the bank's database, when no bank netlist is given")
parser.add_argument("--bank-chains", default="build/bank/scan/chains.txt", help="top only")
parser.add_argument("--timeout", type=int, default=1500, help="top only: seconds of simulation")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
design = arguments.design

out = ROOT / arguments.out
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)

if design == "smu_bank":
    check_bank(arguments, out)
else:
    if not arguments.chains or not (arguments.netlist or arguments.database):
        fail("--chains and --netlist or --database are needed")
    check_top(arguments, out)
