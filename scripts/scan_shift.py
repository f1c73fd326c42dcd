# -----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# -----------------------------------------------------------------------------
# Usage: python3 scripts/scan_shift.py --top NAME --out DIR NETLIST...
import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import (MACRO_MODELS, CheckError, cell_models, count_cells, modules,
                         physical_stubs, ports)

MARGIN = 128
THREADS = int(os.environ.get("CHECK_THREADS", "4"))


def is_scan_flop(master):
    return master.startswith("SDF")


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
# Both clock ports take the test clock, the link clock 1 unit after the core
# clock. A chain that mixed the domains would then skip a stage and come out
# short.
def testbench(top, top_ports, chains, cycles, seed):
    lines = ["module scan_shift_tb;",
             "  reg core_clk = 0;",
             "  reg link_clk = 0;",
             f"  reg [{chains - 1}:0] chain_in = 0;",
             f"  wire [{chains - 1}:0] chain_out;",
             "  integer cycle;",
             f"  integer seed = {seed};",
             f"  {top} dut ("]
    connections = []
    for direction, name, width in top_ports:
        if name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif name in ("core_clk", "link_clk"):
            value = name
        elif name == "scan_en" or name.endswith("rst_n"):
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );",
              "  initial begin",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      chain_in = $random(seed);",
              "      #5 core_clk = 1;",
              "      #1 link_clk = 1;",
              "      #2 $display(\"SHIFT %b %b\", chain_in, chain_out);",
              "      #1 link_clk = 0;",
              "      #1 core_clk = 0;",
              "    end",
              "    $display(\"SHIFT END\");",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Chain length from the recorded bits
# -----------------------------------------------------------------------------
# After the edge of cycle t the last flop of a chain of length L holds the bit
# shifted in at cycle t - L + 1, inverted or not.
def chain_length(bits_in, bits_out, limit):
    cycles = len(bits_in)
    for length in range(1, limit + 1):
        polarity = bits_out[length - 1] ^ bits_in[0]
        if all(bits_out[t] ^ polarity == bits_in[t - length + 1] for t in range(length - 1, cycles)):
            return length, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", default="emtf_tile", help="hardened block inside the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    all_modules = modules(args.netlists)
    if args.top not in all_modules:
        raise CheckError(f"module {args.top} is not in {args.netlists}")
    top_ports = ports(all_modules[args.top])
    widths = {name: width for _, name, width in top_ports}
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in widths:
            raise CheckError(f"{args.top} has no port {name}")
    chains = widths["scan_in"]

    # Scan flops below the top, and the longest chain they allow
    total = count_cells(all_modules, args.top, is_scan_flop)
    longest = total
    if args.tile in all_modules and args.tile != args.top:
        tile_flops = count_cells(all_modules, args.tile, is_scan_flop)
        tiles = sum(1 for master, _ in re.findall(rf"^\s*({args.tile})\s+(\S+)\s*\(",
                                                  open(args.netlists[0]).read(), re.M))
        longest = max(tile_flops, total - tiles * tile_flops)
    if total == 0:
        raise CheckError(f"no scan flop in {args.top}")
    cycles = longest + MARGIN
    print(f"scan_shift: {args.top}, {chains} chains, {total} scan flops, {cycles} shift cycles")

    # Build and run
    models = cell_models(os.path.join(os.path.dirname(args.out.rstrip("/")), "cells"))
    models.append(physical_stubs(all_modules, models + MACRO_MODELS, os.path.join(args.out, "stubs.v")))
    bench = os.path.join(args.out, "scan_shift_tb.v")
    with open(bench, "w") as out:
        out.write(testbench(args.top, top_ports, chains, cycles, args.seed))
    build = os.path.join(args.out, "obj_dir")
    command = ["verilator", "--binary", "-j", str(THREADS), "--timing", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift",
               *models, *MACRO_MODELS, *args.netlists, bench]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise CheckError(f"Verilator build failed, see {args.out}/build.log")
    run = subprocess.run([os.path.join(build, "scan_shift"), f"+verilator+seed+{args.seed}",
                          "+verilator+rand+reset+2"], capture_output=True, text=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    records = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
    if run.returncode or not records or records[-1] != ["END"]:
        raise CheckError(f"simulation did not finish, see {args.out}/run.log")
    records = records[:-1]
    if len(records) != cycles:
        raise CheckError(f"{len(records)} of {cycles} cycles recorded")

    # Judge each chain
    failed = 0
    lengths = []
    for chain in range(chains):
        position = chains - 1 - chain
        bits_in = [int(record[0][position]) for record in records]
        bits_out = [int(record[1][position]) for record in records]
        length, polarity = chain_length(bits_in, bits_out, cycles - MARGIN)
        if length is None:
            failed += 1
            print(f"FAIL: chain {chain} shows no fixed delay from scan_in to scan_out")
        else:
            lengths.append(length)
            kind = "inverted" if polarity else "true"
            print(f"pass: chain {chain} shifts through {length} flops, {kind}")
    shifted = sum(lengths)
    if shifted == total and not failed:
        print(f"pass: the chains shift through all {total} scan flops")
    else:
        failed += 1
        print(f"FAIL: the chains shift through {shifted} of {total} scan flops")
    passed = chains + 1 - failed
    print(f"scan_shift: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.CalledProcessError) as error:
        print(f"FAIL: {error}")
        print("scan_shift: 0 passed, 1 failed")
        sys.exit(1)
