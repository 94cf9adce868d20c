#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
SIMULATION_TIMEOUT = 1200   # seconds

# Yosys builds cell models from the Liberty functions but skips the clock
# gates, whose function is a state table. This model keeps that function.
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout=None, env=None):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=ROOT)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s ({log})")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with code {result.returncode} ({log})")
    return time.time() - start


# Netlist, stubs and chains of one database, in a folder of its own
def trace(database, out, blocks=None):
    if not os.path.isfile(database):
        fail(f"no database {database}")
    os.makedirs(out, exist_ok=True)
    for name in ("netlist.v", "stubs.v", "chains.txt"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    env = dict(os.environ, FLUSH_DB=os.path.abspath(database), FLUSH_OUT=os.path.abspath(out),
               FLUSH_BLOCKS=os.path.abspath(blocks) if blocks else "")
    seconds = run(["openroad", "-exit", "-no_splash", "-threads", "2", os.path.join(ROOT, "scripts/scan_flush.tcl")],
                  os.path.join(out, "trace.log"), timeout=600, env=env)
    if not os.path.exists(os.path.join(out, "chains.txt")):
        fail(f"{database}: the trace wrote no chains ({out}/trace.log)")
    chains = {}
    counted = False
    with open(os.path.join(out, "chains.txt")) as handle:
        for line in handle:
            bit, _, rest = line.strip().partition(" ")
            if bit == "flops":
                flops, on_chains = map(int, rest.split())
                if flops != on_chains:
                    fail(f"{database}: {flops} scan flops, {on_chains} on the traced chains")
                counted = True
                continue
            if rest.startswith("error "):
                fail(f"{database}: scan_out[{bit}]: {rest[6:]}")
            length, inversions, origin = rest.split()
            chains[int(bit)] = (int(length), int(inversions), origin)
    if not counted:
        fail(f"{database}: the trace stopped early ({out}/trace.log)")
    if not chains:
        fail(f"{database} has no scan_out port")
    if len(chains) > 24:
        fail(f"{database} has {len(chains)} chains, and the bench takes at most 24")
    for bit, (length, inversions, origin) in sorted(chains.items()):
        if origin != f"scan_in[{bit}]":
            fail(f"{database}: scan_out[{bit}] comes from {origin}, not scan_in[{bit}]")
        if length == 0:
            fail(f"{database}: scan_out[{bit}] passes no scan flop")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{database}: scan_out bits {sorted(chains)} are not contiguous from 0")
    return chains, seconds


def input_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    if not re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M):
        fail(f"{netlist} has no module {module}")
    return set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a database")
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=DB",
                        help="database of a hardened partition that the level instantiates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    netlists = []

    # PARTITIONS
    blocks = None
    if args.partition:
        blocks = os.path.join(args.out, "partition_chains.txt")
        with open(blocks, "w") as handle:
            for entry in args.partition:
                master, _, database = entry.partition("=")
                folder = os.path.join(args.out, master)
                chains, seconds = trace(database, folder)
                print(f"{master}: traced {len(chains)} chains in {seconds:.1f} s")
                for bit, (length, inversions, origin) in sorted(chains.items()):
                    handle.write(f"{master} scan_out[{bit}] {length} {inversions} {origin}\n")
                netlists.append(os.path.join(folder, "netlist.v"))

    # LEVEL
    folder = os.path.join(args.out, args.level)
    chains, seconds = trace(args.db, folder, blocks)
    print(f"{args.level}: traced {len(chains)} chains in {seconds:.1f} s")
    netlists.append(os.path.join(folder, "netlist.v"))

    # BLACK BOXES
    # A macro used at several levels is written once.
    stubs = {}
    for netlist in netlists:
        with open(os.path.join(os.path.dirname(netlist), "stubs.v")) as handle:
            for module in re.findall(r"^module .*?^endmodule\n", handle.read(), re.S | re.M):
                stubs.setdefault(module.split()[1], module)
    with open(os.path.join(args.out, "stubs.v"), "w") as handle:
        handle.write("\n".join(stubs.values()))

    # CELL MODELS
    libraries = sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*")))
    if not libraries:
        fail(f"no TT Liberty in {LIBERTY}")
    cells = os.path.join(args.out, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], os.path.join(args.out, "cells.log"))
    masters = set()
    for netlist in netlists:
        with open(netlist) as handle:
            masters |= set(re.findall(r"^\s*(ICG\w+)\s", handle.read(), re.M))
    with open(os.path.join(args.out, "icg.v"), "w") as handle:
        for name in sorted(masters):
            handle.write(ICG_MODEL.format(name=name))

    # TOP OF THE BENCH
    # Resets stay inactive and every other functional input floats, since
    # shift mode must not depend on them.
    inputs = input_ports(os.path.join(folder, "netlist.v"), args.level)
    connections = [".core_clk(core_clk)", ".scan_en(scan_en)", ".test_mode(test_mode)",
                   f".scan_in(scan_in[{len(chains) - 1}:0])", f".scan_out(scan_out[{len(chains) - 1}:0])"]
    connections += [f".{name}(1'b1)" for name in sorted(inputs) if name.endswith("rst_n")]
    with open(os.path.join(args.out, "scan_flush_dut.v"), "w") as handle:
        handle.write("module scan_flush_dut (input core_clk, input scan_en, input test_mode,\n"
                     "  input [23:0] scan_in, output [23:0] scan_out);\n"
                     f"  {args.level} u_level (\n    " + ",\n    ".join(connections) + ");\n"
                     "endmodule\n")

    # SIMULATION
    image = os.path.join(args.out, "flush.vvp")
    sources = [os.path.join(ROOT, "tb/scan_flush_tb.sv"), os.path.join(args.out, "scan_flush_dut.v"),
               cells, os.path.join(args.out, "icg.v"), os.path.join(args.out, "stubs.v")] + netlists
    compile_seconds = run(["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb"] + sources,
                          os.path.join(args.out, "compile.log"))
    plusargs = [f"+chains={len(chains)}"]
    for bit, (length, inversions, _) in sorted(chains.items()):
        plusargs += [f"+length{bit}={length}", f"+inverted{bit}={inversions % 2}"]
    log = os.path.join(args.out, "flush.log")
    simulation_seconds = run(["vvp", "-n", image] + plusargs, log, timeout=SIMULATION_TIMEOUT)

    # VERDICT
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if line.startswith("CHAIN ")]
    for line in results:
        print(line)
    print(f"compile {compile_seconds:.1f} s, simulation {simulation_seconds:.1f} s")
    if not lines or lines[-1] != "BENCH PASS":
        fail(f"{args.level}: the bench did not pass ({log})")
    if len(results) != len(chains):
        fail(f"{args.level}: {len(results)} chain results for {len(chains)} chains ({log})")
    print(f"SCAN FLUSH PASS: {args.level}, {len(chains)} chains")


if __name__ == "__main__":
    main()
