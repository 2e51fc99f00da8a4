#!/usr/bin/env python3
"""Scan shift simulation of a stitched level."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

PARTITION_CHAINS = 4
TOP_FIRST_CHAIN = 32
TOP_OWN_CHAINS = 8
WINDOW = 64

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
    "-Wno-PINMISSING", "-j", "3", "--build-jobs", "3", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
]


def say(text):
    print(f"scan shift: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} passed its {timeout} s limit, log in {log}")
    if status != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} ended with exit {status}, log in {log}")


def pick_layout(layout):
    """Return the newest checkpoint DEF of a level and the netlist beside it, if any."""
    candidates = [path for path in glob.glob(os.path.join(layout, "*.def"))
                  if re.match(r"(\d+_\w+|final)\.def$", os.path.basename(path))]
    if not candidates:
        fail(f"no layout checkpoint in {layout}")
    newest = max(candidates, key=os.path.getmtime)
    netlist = os.path.splitext(newest)[0] + ".v"
    if os.path.exists(netlist) and os.path.getmtime(netlist) >= os.path.getmtime(newest):
        return newest, netlist
    return newest, None


def write_netlist(level, definition, lefs, target, platform):
    say(f"writing the {level} netlist from {os.path.basename(definition)}")
    environment = dict(os.environ, DESIGN=level, PLATFORM_DIR=platform, NETLIST_DEF=definition,
                       NETLIST_LEFS=" ".join(lefs), NETLIST_FILE=target)
    run(["openroad", "-exit", "-no_init", "scripts/write_netlist.tcl"], target + ".log", 600, environment)


def write_cell_models(platform, target):
    """Write behavioural models of the standard cells from the typical Liberty functions."""
    if os.path.exists(target):
        return
    reads = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            files = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not files:
                fail(f"no typical Liberty for {group} {vt} in {platform}")
            reads.append(f"read_liberty -ignore_miss_func {files[0]}")
    say(f"writing cell models from {len(reads)} Liberty files")
    script = "; ".join(reads + [f"write_verilog -noattr {target}.new"])
    run(["yosys", "-q", "-p", script], target + ".log", 600)
    os.rename(target + ".new", target)


def count_scan_flops(netlist, module):
    """Count the scan flops instantiated in one module of a netlist."""
    count = 0
    inside = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
            elif inside and re.match(r"\s*SDF\w+\s", line):
                count += 1
    return count


def read_record(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    with open(path) as record:
        for number, line in enumerate(record, 1):
            fields = line.split()
            if len(fields) != 2 or re.search(r"[^0-9a-fA-F]", fields[0] + fields[1]):
                fail(f"unreadable line {number} in {path}: {line.strip()}")
            scan_in = int(fields[0], 16)
            scan_out = int(fields[1], 16)
            for chain in range(chains):
                inputs[chain].append((scan_in >> chain) & 1)
                outputs[chain].append((scan_out >> chain) & 1)
    return inputs, outputs


def measure_chain(inputs, outputs):
    """Find the delay and polarity with which a chain's output repeats its input."""
    cycles = len(inputs)
    if cycles < 2 * WINDOW:
        return None
    windows = {}
    for start in range(cycles - WINDOW + 1):
        windows.setdefault(tuple(inputs[start:start + WINDOW]), start)
    tail = outputs[cycles - WINDOW:]
    for polarity in (0, 1):
        start = windows.get(tuple(bit ^ polarity for bit in tail))
        if start is None:
            continue
        length = cycles - WINDOW - start
        if all(outputs[cycle] == inputs[cycle - length] ^ polarity for cycle in range(length, cycles)):
            return length, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("mxs_port", "erinome_mxs"))
    parser.add_argument("--layout", required=True, help="the level's layout folder")
    parser.add_argument("--partition-layout", help="the partition's layout folder, for the top")
    parser.add_argument("--partition-result", help="chains.json of the partition's run, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="script that spoils a copy of the netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    top = arguments.level == "erinome_mxs"

    # Find or write the netlists
    sources = []
    if top:
        if not arguments.partition_layout or not arguments.partition_result:
            fail("the top needs --partition-layout and --partition-result")
        if not os.path.exists(arguments.partition_result):
            fail(f"no partition result in {arguments.partition_result}; run the partition first")
        with open(arguments.partition_result) as result:
            partition = json.load(result)
        if not partition.get("passed"):
            fail(f"the partition's own run in {arguments.partition_result} failed")
        if not os.path.exists(partition["netlist"]):
            fail(f"the partition's netlist {partition['netlist']} is gone")
        sources.append(partition["netlist"])
    definition, netlist = pick_layout(arguments.layout)
    say(f"{arguments.level} from {definition}")
    if netlist is None:
        lefs = []
        if top:
            lefs.append(os.path.join(arguments.partition_layout, "views", "mxs_port.lef"))
            if not os.path.exists(lefs[0]):
                fail(f"no partition abstract at {lefs[0]}")
        netlist = os.path.join(arguments.out, f"{arguments.level}.v")
        write_netlist(arguments.level, definition, lefs, netlist, arguments.platform)
    if arguments.case:
        spoiled = os.path.join(arguments.out, f"{arguments.level}.case.v")
        say(f"applying {os.path.basename(arguments.case)} to a copy of the netlist")
        run([sys.executable, arguments.case, netlist, spoiled], spoiled + ".log", 300)
        with open(spoiled + ".log") as log:
            print(log.read(), end="")
        netlist = spoiled
    sources.append(netlist)

    # Count the scan flops that the chains must hold
    flops = count_scan_flops(netlist, arguments.level)
    if flops == 0:
        fail(f"no scan flops in {netlist}")
    chains = 40 if top else PARTITION_CHAINS
    own_chains = list(range(TOP_FIRST_CHAIN, TOP_FIRST_CHAIN + TOP_OWN_CHAINS)) if top else list(range(chains))
    say(f"{flops} scan flops in {arguments.level}, {len(own_chains)} chains of its own")

    # Build the simulation
    models = os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "asap7_cells.v")
    write_cell_models(arguments.platform, models)
    # The register-file models read their planned soft errors from the
    # testbench's package, which plans none here.
    cells = [models, "tb/mxs_soft_error_pkg.sv"] + sorted(glob.glob("tb/cells/*.sv")) + \
        sorted(glob.glob("rtl/models/*.v"))
    objects = os.path.join(arguments.out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    simulator = os.path.join(arguments.out, "scan_shift")
    say(f"building the simulation, log in {arguments.out}/build.log")
    command = ["verilator"] + VERILATOR_FLAGS + (["-DSCAN_TOP"] if top else []) + [
        "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", os.path.abspath(simulator)]
    run(command + cells + sources + ["tb/scan/scan_shift_tb.sv"], os.path.join(arguments.out, "build.log"),
        arguments.timeout)

    # Shift long enough for a chain twice its share
    cycles = 2 * -(-flops // len(own_chains)) + 1024
    record = os.path.join(arguments.out, "record.txt")
    if os.path.exists(record):
        os.remove(record)
    say(f"shifting {cycles} cycles at 100 MHz with scan_en high")
    run([simulator, f"+cycles={cycles}", f"+record={record}", "+verilator+seed+1", "+verilator+rand+reset+2"],
        os.path.join(arguments.out, "run.log"), arguments.timeout)
    if not os.path.exists(record):
        fail(f"the simulation wrote no record, log in {arguments.out}/run.log")
    inputs, outputs = read_record(record, chains)
    if len(inputs[0]) != cycles:
        fail(f"the record holds {len(inputs[0])} of {cycles} cycles")

    # Compare each chain's output with its input
    failures = 0
    lengths = {}
    for chain in range(chains):
        found = measure_chain(inputs[chain], outputs[chain])
        if found is None:
            say(f"chain {chain}: FAIL, scan_out[{chain}] does not repeat scan_in[{chain}] within {cycles} cycles")
            failures += 1
            continue
        length, polarity = found
        lengths[chain] = length
        detail = f"{length} flops, output {'inverted' if polarity else 'true'}"
        problems = []
        if length == 0:
            problems.append("no flops")
        if polarity != length % 2:
            problems.append(f"expected {'inverted' if length % 2 else 'true'} after {length} SDFH stages")
        if top and chain < TOP_FIRST_CHAIN:
            expected = partition["lengths"][str(chain % PARTITION_CHAINS)]
            if length != expected:
                problems.append(f"u_port{chain // PARTITION_CHAINS} chain {chain % PARTITION_CHAINS} "
                                f"holds {expected}")
        if problems:
            say(f"chain {chain}: FAIL, {detail}, {'; '.join(problems)}")
            failures += 1
        else:
            say(f"chain {chain}: {detail}")

    # Check that the own chains hold every scan flop
    shifted = sum(lengths.get(chain, 0) for chain in own_chains)
    if shifted != flops:
        say(f"FAIL, the {len(own_chains)} own chains hold {shifted} flops, the netlist has {flops}")
        failures += 1
    with open(os.path.join(arguments.out, "chains.json"), "w") as result:
        json.dump({"netlist": os.path.abspath(netlist), "flops": flops, "cycles": cycles, "passed": failures == 0,
                   "lengths": {str(chain): length for chain, length in lengths.items()}}, result, indent=1)

    elapsed = time.time() - started
    if failures:
        say(f"{arguments.level} FAIL, {failures} {'fault' if failures == 1 else 'faults'} in {chains} chains, "
            f"{elapsed:.0f} s")
        sys.exit(1)
    say(f"{arguments.level} PASS, {chains} chains, {shifted} of {flops} own scan flops shifted through, "
        f"{elapsed:.0f} s")


if __name__ == "__main__":
    main()
