# -----------------------------------------------------------------------------
# flat_timing.py : timing across both levels in one sta session
# -----------------------------------------------------------------------------
# Usage: python3 scripts/flat_timing.py --out DIR --top-netlist V --tile-netlist V
#            --top-spef DIR --tile-spef DIR [--no-parasitics] [--classes-only]
# --classes-only reads the clock arrival of the top's sink classes at SS and
# judges gated against ungated core_clk flops; --tile-only the tile's insertion delay.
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
{classes}
"""

# Clock arrival at each register clock pin of the top, by sink class: flops
# behind a unit clock gate (the first cell other than a buffer or inverter
# on the way back to the clock port is a clock gate), ungated flops, and SRAM
# clock pins. Tile flops are counted as one class of their own. Read with the
# mode's derates, then again without them.
CLASSES = """\
proc emtf_sink_class {pin} {
  set name [get_full_name $pin]
  if {[string match "u_tile_*" $name]} { return tile }
  if {[string match "fake*" [get_property [get_cells -of_objects $pin] ref_name]]} { return sram }
  set net [get_nets -of_objects $pin]
  for {set hop 0} {$hop < 64} {incr hop} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} { return ungated }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set ref [get_property $cell ref_name]
    if {[string match "ICG*" $ref]} { return "gated [get_full_name $cell]" }
    if {![regexp {^(BUF|INV|HB|CKINV)} $ref]} { return "other $ref" }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
  }
  return "other deep"
}
proc emtf_classes {tag} {
  foreach clock {core_clk link_clk} {
    set arrivals [dict create]
    set gates [dict create]
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
      set class [emtf_sink_class $pin]
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value]} { set class unread }
      dict lappend arrivals [lindex $class 0] $value
      if {[lindex $class 0] eq "gated"} { dict lappend gates [lindex $class 1] $value }
    }
    dict for {class values} $arrivals {
      if {$class eq "unread"} {
        puts "CLASS $tag $clock unread [llength $values] - - -"
        continue
      }
      set sorted [lsort -real $values]
      set count [llength $sorted]
      puts [format "CLASS %s %s %s %d %.1f %.1f %.1f" $tag $clock $class $count \
        [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 2}]]]
    }
    set latest {}
    dict for {gate values} $gates {
      set sorted [lsort -real $values]
      lappend latest [list $gate [llength $sorted] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 2 $latest] 0 4] {
      puts [format "LATEGATE %s %s %s %d %.1f %.1f" $tag $clock {*}$entry]
    }
  }
}
emtf_classes derated
unset_timing_derate
emtf_classes nominal
"""

# Goal of the clock-tree design: at SS, no flop behind a unit gate of
# core_clk is clocked more than 50 ps before or after an ungated one.
CLASS_GOAL = 50.0


# The tile's insertion delay in its own session, as its timing model was
# written: slow corner, no driving cell on the clock port, no source latency
# and no derate, which write_timing_model leaves out
INSERTION = """\
foreach path {{{libraries}}} {{
  read_liberty $path
}}
read_verilog {tile_netlist}
link_design emtf_tile
{parasitics}
set clock_tree_built 1
set emtf_views 1
source constraints/emtf_tile/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_latency -clock core_clk -digits 1
"""

# The top's tree aligns the tiles' flops with its own through the model's
# figure, so a model further off than the OCV derate that both levels carry
# moves the tile's flops outside the margins the budgets were made with.
INSERTION_TOLERANCE = 0.05

CLOCKS = {"func": ["core_clk", "link_clk"], "shift": ["core_clk", "link_clk"]}


def spef_file(folder, corner):
    found = [path for path in sorted(os.listdir(folder)) if path.endswith(".spef")
             and re.search(rf"(^|[^A-Za-z]){corner}([^A-Za-z]|$)", path, re.I)]
    if len(found) != 1:
        raise CheckError(f"expected one {corner} SPEF in {folder}, found {found}")
    return os.path.join(folder, found[0])


def run(args, corner, mode, classes=False):
    name = f"{mode}_{corner}" + ("_classes" if classes else "")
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
        script_text = SCRIPT.format(libraries=" ".join(libraries), tile_netlist=args.tile_netlist,
                                    top_netlist=args.top_netlist, parasitics=parasitics, mode=mode,
                                    extra=extra, classes="{classes}")
        if classes:
            # The sink classes alone: no path report
            script_text = re.sub(r"^foreach delay .*?^}\n", "", script_text, flags=re.M | re.S)
        out.write(script_text.replace("{classes}", CLASSES if classes else ""))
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


def judge_classes(log):
    """Skew between gated and ungated core_clk flops, from a classes run."""
    text = open(log).read()
    found = {}
    for tag, clock, kind, count, low, high, middle in re.findall(
            r"^CLASS (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$", text, re.M):
        found[(tag, clock, kind)] = (int(count), low, high, middle)
    lines = []
    for key, (count, low, high, middle) in sorted(found.items()):
        lines.append(f"figure: {key[1]} func SS {key[0]} {key[2]} sinks: {count}, "
                     f"{low} to {high} ps, median {middle} ps")
    for tag, clock, gate, count, high, middle in re.findall(
            r"^LATEGATE (\S+) (\S+) (\S+) (\d+) (\S+) (\S+)$", text, re.M):
        if clock == "core_clk":
            lines.append(f"figure: core_clk func SS {tag} late gate {gate}: {count} flops, "
                         f"latest {high} ps, median {middle} ps")
    for (tag, clock, kind), (count, *_rest) in found.items():
        if kind in ("unread", "other"):
            return False, lines, f"{count} {clock} clock pins of class {kind} ({tag}), see {log}"
    skews = {}
    for tag in ("derated", "nominal"):
        gated = found.get((tag, "core_clk", "gated"))
        ungated = found.get((tag, "core_clk", "ungated"))
        if not gated or not ungated:
            return False, lines, f"no gated or no ungated core_clk flops read ({tag}), see {log}"
        try:
            g_low, g_high = float(gated[1]), float(gated[2])
            u_low, u_high = float(ungated[1]), float(ungated[2])
        except ValueError:
            return False, lines, f"unparsed arrival of core_clk flops ({tag}), see {log}"
        skews[tag] = max(g_high - u_low, u_high - g_low)
    text = (f"gated and ungated core_clk flops up to {skews['derated']:.1f} ps apart at SS "
            f"with the mode's derates ({skews['nominal']:.1f} ps without), goal {CLASS_GOAL:.0f} ps")
    return skews["derated"] <= CLASS_GOAL, lines, text


def model_insertion(view):
    text = open(view).read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    found = re.search(r"timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([0-9.]+)\"",
                      text)
    if not unit or not found:
        raise CheckError(f"no time unit or max_clock_tree_path in {view}")
    return float(found.group(1)) * {"ps": 1.0, "ns": 1000.0}[unit.group(1)]


def tile_insertion(args):
    """Judge the tile's insertion delay against its slow timing model."""
    libraries = liberty_files("SS") + [f"{PLATFORM}/lib/NLDM/{path}" for path in MACRO_LIBERTY]
    if args.no_parasitics:
        parasitics = "# no parasitics: development run on netlists before layout"
    else:
        parasitics = f"read_spef {spef_file(args.tile_spef, 'SS')}"
    script = os.path.join(args.out, "tile_insertion.tcl")
    with open(script, "w") as out:
        out.write(INSERTION.format(libraries=" ".join(libraries), tile_netlist=args.tile_netlist,
                                   parasitics=parasitics))
    log = os.path.join(args.out, "tile_insertion.log")
    with open(log, "w") as output:
        subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=output,
                       stderr=subprocess.STDOUT)
    found = re.search(r"^Clock core_clk\nrise -> rise\n.*?^\s*(\S+)\s+(\S+) latency\n\s*(\S+) skew",
                      open(log).read(), re.M | re.S)
    if not found:
        raise CheckError(f"no clock latency of core_clk in {log}")
    earliest, latest, skew = map(float, found.groups())
    model = model_insertion(args.tile_view)
    print(f"figure: tile core_clk func SS insertion delay {earliest:.1f} to {latest:.1f} ps, "
          f"skew {skew:.1f} ps; model {model:.1f} ps")
    error = abs(latest - model) / model if model > 0 else float("inf")
    text = (f"tile insertion delay {latest:.1f} ps against {model:.1f} ps in its timing model "
            f"({100 * error:.1f}%, at most {100 * INSERTION_TOLERANCE:.0f}%)")
    return error <= INSERTION_TOLERANCE, text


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
    parser.add_argument("--tile-view", help="the tile's slow timing model, for its insertion delay")
    parser.add_argument("--tile-only", action="store_true", help="the tile's insertion delay alone")
    parser.add_argument("--classes-only", action="store_true",
                        help="the clock arrivals of the top's sink classes alone")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in (args.tile_netlist,) if args.tile_only else (args.top_netlist, args.tile_netlist):
        if not os.path.exists(path):
            raise CheckError(f"missing netlist {path}")
    if not args.no_parasitics:
        for path in (args.tile_spef,) if args.tile_only else (args.top_spef, args.tile_spef):
            if not path or not os.path.isdir(path):
                raise CheckError(f"missing SPEF folder {path}")

    passed = failed = 0
    if args.tile_view:
        if not os.path.exists(args.tile_view):
            raise CheckError(f"missing timing model {args.tile_view}")
        good, text = tile_insertion(args)
        passed += good
        failed += not good
        print(f"{'pass' if good else 'FAIL'}: {text}")
    elif args.tile_only:
        raise CheckError("--tile-only needs --tile-view")
    runs = [] if args.tile_only or args.classes_only else [(corner, mode) for corner in CHECKS for mode in MODES]
    sessions = [(corner, mode, False) for corner, mode in runs]
    if args.classes_only:
        sessions.append(("SS", "func", True))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run(args, *item), sessions))
    if args.classes_only:
        good, lines, text = judge_classes(results.pop()[3])
        print("\n".join(lines))
        passed += good
        failed += not good
        print(f"{'pass' if good else 'FAIL'}: {text}")

    if args.no_parasitics:
        print("note: no parasitics were read, so the slacks are for development only")
    for (corner, mode), (name, slacks, clocks, log) in zip(runs, results):
        unit = next(iter(slacks.values()), (None, "ps"))[1]
        for clock, earliest, latest, skew in clocks:
            print(f"figure: {clock} {mode} {corner} insertion delay {earliest} to {latest} {unit}, "
                  f"skew {skew} {unit}")
        missing = set(CLOCKS[mode]) - {clock for clock, *_ in clocks}
        if missing:
            failed += 1
            print(f"FAIL: no insertion delay or skew of {', '.join(sorted(missing))} in {mode} {corner}, see {log}")
        else:
            passed += 1
            print(f"pass: insertion delay and skew of every clock read in {mode} {corner}")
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
