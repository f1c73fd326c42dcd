# -----------------------------------------------------------------------------
# flat_timing.py : timing across both levels in one sta session
# -----------------------------------------------------------------------------
# Usage: python3 scripts/flat_timing.py --out DIR --top-netlist V --tile-netlist V
#            --top-spef DIR --tile-spef DIR [--no-parasitics]
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import PLATFORM, CheckError, liberty_files

TILES = [f"u_tile_{index}" for index in range(8)]
MACRO_LIBERTY = ["fakeregfile_64x64.lib", "fakeram7_256x32.lib"]
MODES = ["func", "shift"]

# Setup is judged at the slow corner and hold at both.
CHECKS = {"SS": ["max", "min"], "FF": ["min"]}

SCRIPT = """\
foreach path {{{libraries}}} {{
  read_liberty $path
}}
read_verilog {tile_netlist}
read_verilog {top_netlist}
link_design emtf_top

{parasitics}

set clock_tree_built 1
source constraints/emtf_top/{mode}.sdc
{extra}
set_propagated_clock [all_clocks]

foreach delay {{max min}} {{
  puts "FLAT $delay [sta::format_time [sta::worst_slack_cmd $delay] 4] [sta::unit_scale_abbrev_suffix time]"
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 1
}}
report_clock_latency -digits 1
"""


def spef_file(folder, corner):
    found = [path for path in sorted(os.listdir(folder)) if path.endswith(".spef")
             and re.search(rf"(^|[^A-Za-z]){corner}([^A-Za-z]|$)", path, re.I)]
    if len(found) != 1:
        raise CheckError(f"expected one {corner} SPEF in {folder}, found {found}")
    return os.path.join(folder, found[0])


def run(args, corner, mode):
    name = f"{mode}_{corner}"
    libraries = liberty_files(corner) + [f"{PLATFORM}/lib/NLDM/{path}" for path in MACRO_LIBERTY]
    if args.no_parasitics:
        parasitics = "# no parasitics: development run on netlists before layout"
    else:
        lines = [f"read_spef -path {tile} {spef_file(args.tile_spef, corner)}" for tile in TILES]
        lines.append(f"read_spef {spef_file(args.top_spef, corner)}")
        parasitics = "\n".join(lines)
    script = os.path.join(args.out, f"{name}.tcl")
    with open(script, "w") as out:
        extra = f"source {args.extra_sdc}" if args.extra_sdc else ""
        out.write(SCRIPT.format(libraries=" ".join(libraries), tile_netlist=args.tile_netlist,
                                top_netlist=args.top_netlist, parasitics=parasitics, mode=mode,
                                extra=extra))
    log = os.path.join(args.out, f"{name}.log")
    with open(log, "w") as output:
        subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=output,
                       stderr=subprocess.STDOUT)
    text = open(log).read()
    slacks = {delay: (value, unit) for delay, value, unit in
              re.findall(r"^FLAT (max|min) (\S+) (\S+)", text, re.M)}
    clocks = re.findall(r"^Clock (\S+)\nrise -> rise\n.*?^\s*(\S+)\s+(\S+) latency\n\s*(\S+) skew",
                        text, re.M | re.S)
    return name, slacks, clocks, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", help="folder of the top's SPEF files")
    parser.add_argument("--tile-spef", help="folder of the tile's SPEF files")
    parser.add_argument("--no-parasitics", action="store_true")
    parser.add_argument("--extra-sdc", help="constraints read after the mode's own")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in (args.top_netlist, args.tile_netlist):
        if not os.path.exists(path):
            raise CheckError(f"missing netlist {path}")
    if not args.no_parasitics:
        for path in (args.top_spef, args.tile_spef):
            if not path or not os.path.isdir(path):
                raise CheckError(f"missing SPEF folder {path}")

    runs = [(corner, mode) for corner in CHECKS for mode in MODES]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run(args, *item), runs))

    passed = failed = 0
    if args.no_parasitics:
        print("note: no parasitics were read, so the slacks are for development only")
    for (corner, mode), (name, slacks, clocks, log) in zip(runs, results):
        unit = next(iter(slacks.values()), (None, "ps"))[1]
        for clock, earliest, latest, skew in clocks:
            print(f"figure: {clock} {mode} {corner} insertion delay {earliest} to {latest} {unit}, "
                  f"skew {skew} {unit}")
        for delay in CHECKS[corner]:
            kind = "setup" if delay == "max" else "hold"
            value, unit = slacks.get(delay, (None, None))
            try:
                slack = float(value) * {"ps": 1e-3, "ns": 1.0}[unit]
            except (TypeError, ValueError, KeyError):
                failed += 1
                print(f"FAIL: {kind} {mode} {corner}: no slack read, see {log}")
                continue
            if slack >= 0:
                passed += 1
                print(f"pass: {kind} {mode} {corner}: worst slack {slack:.3f} ns")
            else:
                failed += 1
                print(f"FAIL: {kind} {mode} {corner}: worst slack {slack:.3f} ns, see {log}")
    print(f"flat_timing: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        print("flat_timing: 0 passed, 1 failed")
        sys.exit(1)
