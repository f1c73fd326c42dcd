# -----------------------------------------------------------------------------
# power_checks.py : clock gating, threshold mix and workload power
# -----------------------------------------------------------------------------
# Usage: python3 scripts/power_checks.py --out DIR --top-netlist V --tile-netlist V
#            [--top-spef DIR --tile-spef DIR | --no-parasitics]
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reset_xsim
from flat_timing import MACRO_LIBERTY, TILES, spef_file
from netlist_sim import (MACRO_MODELS, PLATFORM, CheckError, cell_models, liberty_files, modules,
                         physical_stubs, ports)

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------
GATED_SHARE_MIN = 92.0
SLVT_SHARE_MAX = 35.0
IDLE_RATIO_MAX = 15.0
PARTIAL_RATIO_MAX = 40.0

WORKLOADS = {
    "full": "tests/cases/workload.lanes.hex",
    "partial": "tests/cases/partial.lanes.hex",
    "idle": "tests/cases/idle.lanes.hex",
}
POWER_CORNER = "TT"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

LOAD = """\
foreach path {{{libraries}}} {{
  read_liberty $path
}}
read_verilog {tile_netlist}
read_verilog {top_netlist}
link_design emtf_top
{parasitics}
set clock_tree_built 1
source constraints/emtf_top/func.sdc
set_propagated_clock [all_clocks]
"""

# Flops behind gates, root gates and threshold mix. The clock of each flop
# is traced back through buffers and inverters to a port, and every clock
# gate on the way is counted. Results are kept per net, since the leaves of
# the tree share few nets.
STRUCTURE = """\
proc gates_before {pin} {
  global gates_of_net
  set gates {}
  set seen {}
  for {set step 0} {$step < 200} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set name [get_full_name $net]
    if {[info exists gates_of_net($name)]} {
      set gates [concat $gates $gates_of_net($name)]
      break
    }
    lappend seen $name $gates
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1 || [[lindex $drivers 0] is_top_level_port]} {
      break
    }
    set cell   [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend gates [get_full_name $cell]
      set pin [get_pins [get_full_name $cell]/CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set pin [get_pins -of_objects $cell -filter "direction==input"]
    } else {
      break
    }
  }
  foreach {name before} $seen {
    set gates_of_net($name) [lrange $gates [llength $before] end]
  }
  return $gates
}

set flops 0
set gated 0
set unit_gated 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    continue
  }
  incr flops
  set gates [gates_before $pin]
  if {[llength $gates]} {
    incr gated
  }
  if {[llength $gates] > 1} {
    incr unit_gated
  }
}
puts "STRUCTURE flops $flops gated $gated below_root $unit_gated"

foreach tile {{{tiles}}} {
  puts "STRUCTURE root $tile [join [gates_before [get_pins $tile/core_clk]] ,]"
}

set cells 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![string match *ASAP7* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts "STRUCTURE cells $cells slvt $slvt"
"""

POWER = """\
read_vcd -scope reset_xsim_tb/dut {vcd}
report_activity_annotation
report_power -digits 6
report_power -instances [get_cells {{{tiles}}}] -digits 6
"""


# Static IR maps per rail, one level at a time. The tile takes its busiest
# instance's activity. The top takes its own cells' activity, each tile's
# power from the flat report and each SRAM's figure scaled by its share of
# enabled cycles, and is fed from bumps at 50 um pitch with the rails
# alternating.
IR_TILE = """\
read_db {odb}
foreach path {{{libraries}}} {{
  read_liberty $path
}}
{parasitics}
set clock_tree_built 1
source constraints/emtf_tile/func.sdc
set_propagated_clock [all_clocks]
read_vcd -scope reset_xsim_tb/dut/{tile} {vcd}
report_design_area
foreach net {{VDD VSS}} {{
  analyze_power_grid -net $net -voltage_file {maps}/tile_{workload}_$net.csv
}}
"""

IR_TOP = """\
read_db {odb}
foreach path {{{libraries}}} {{
  read_liberty $path
}}
{parasitics}
set clock_tree_built 1
source constraints/emtf_top/func.sdc
set_propagated_clock [all_clocks]
read_vcd -scope reset_xsim_tb/dut {vcd}
{powers}
report_design_area
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 2
foreach net {{VDD VSS}} {{
  analyze_power_grid -net $net -source_type BUMPS -voltage_file {maps}/top_{workload}_$net.csv
}}
"""

# SRAM power when accessed every cycle, in watts
SRAM_WATTS = {"fakeregfile_64x64": 2.5e-3, "fakeram7_256x32": 2.0e-3}


def openroad(args, name, script_text):
    script = os.path.join(args.out, f"{name}.tcl")
    with open(script, "w") as out:
        out.write(script_text)
    log = os.path.join(args.out, f"{name}.log")
    with open(log, "w") as output:
        subprocess.run(["openroad", "-no_init", "-exit", script], stdout=output,
                       stderr=subprocess.STDOUT)
    text = open(log).read()
    area = re.search(r"^Design area (\S+) um\^2 (\S+)% utilization", text, re.M)
    if area and name.endswith("_full"):
        print(f"figure: {name.split('_')[1]} design area {area.group(1)} um2, utilization {area.group(2)}%")
    drops = dict(re.findall(r"^Net\s*:\s*(\S+)\n(?:.*\n)*?Percentage drop\s*:\s*(\S+) %", text, re.M))
    if set(drops) != {"VDD", "VSS"}:
        return None, log
    return {net: float(value) for net, value in drops.items()}, log


def sram_master(instance, watched):
    pins = {label.rsplit("/", 1)[1] for _, label in watched
            if "/" in label and label.rsplit("/", 1)[0].lstrip("\\") == instance}
    return "fakeram7_256x32" if "ce_in" in pins else "fakeregfile_64x64"


def tile_powers(text, log):
    """Total power of each tile instance from report_power -instances."""
    found = {}
    for tile in TILES:
        match = re.search(rf"^\s*(?:\S+\s+){{3}}(\S+)\s+{tile}\s*$", text, re.M)
        if not match:
            raise CheckError(f"no power of {tile} in {log}")
        found[tile] = float(match.group(1))
    return found


def libraries(corner):
    return liberty_files(corner) + [f"{PLATFORM}/lib/NLDM/{path}" for path in MACRO_LIBERTY]


def tile_parasitics(args, corner):
    if args.no_parasitics:
        return "# no parasitics: development run before layout"
    return f"read_spef {spef_file(args.tile_spef, corner)}"


def top_parasitics(args, corner):
    if args.no_parasitics:
        return "# no parasitics: development run before layout"
    return f"read_spef {spef_file(args.top_spef, corner)}"


def parasitics(args, corner):
    if args.no_parasitics:
        return "# no parasitics: development run on netlists before layout"
    lines = [f"read_spef -path {tile} {spef_file(args.tile_spef, corner)}" for tile in TILES]
    if args.top_spef:
        lines.append(f"read_spef {spef_file(args.top_spef, corner)}")
    else:
        lines.append("# no parasitics of the top: development run before its layout")
    return "\n".join(lines)


def sta(args, name, body, corner):
    script = os.path.join(args.out, f"{name}.tcl")
    with open(script, "w") as out:
        out.write(LOAD.format(libraries=" ".join(libraries(corner)), tile_netlist=args.tile_netlist,
                              top_netlist=args.top_netlist, parasitics=parasitics(args, corner)))
        out.write(body)
    log = os.path.join(args.out, f"{name}.log")
    with open(log, "w") as output:
        subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=output,
                       stderr=subprocess.STDOUT)
    return open(log).read(), log


# -----------------------------------------------------------------------------
# Workload simulation
# -----------------------------------------------------------------------------
# The measured window runs from the first frame after the configuration
# preamble has taken effect to the line before the first status request after
# it, or to the last stimulus line. A word takes effect within
# CONFIG_SETTLE_LINK_CYCLES of the link cycle that presents it, when no
# weight write waits ahead of it (interface specification, section 3.2). The
# testbench opens its window at the first frame after the last word instead,
# which in the idle case leaves the last two weight writes of the preamble
# inside the window, against the idle workload's definition (specification,
# section 10.4).
CONFIG_SETTLE_LINK_CYCLES = 8


def window(lanes):
    words = []
    for line in open(lanes).read().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    count, stimulus = words[0], words[1:]

    def requests(index):
        """Configuration words on the line, as (status request, lane)."""
        found = []
        for lane in range(4):
            word = (stimulus[index] >> (64 * lane)) & ((1 << 64) - 1)
            if (word >> 62) & 3 == 2:
                found.append(((word >> 48) & 0xFFF) == 0xFFF)
        return found

    last_config = -1
    for index in range(count):
        if any(not status for status in requests(index)):
            last_config = index
    settled = last_config + CONFIG_SETTLE_LINK_CYCLES
    first = settled
    while first < count and not (stimulus[first] >> 256) & 1:
        first += 1
    if first >= count:
        first = settled
    if first >= count:
        raise CheckError(f"no stimulus after the configuration preamble in {lanes}")
    last = count - 1
    for index in range(first + 1, count):
        if any(requests(index)):
            last = index - 1
            break
    return first, last


# Dump and enable counting added to the reset bench. Line L of the bench
# presents stimulus index L - 1, and its counter has moved on by then.
def workload_bench(top_ports, watched, lanes, first, last, vcd, enables):
    core_cycles = reset_xsim.bench_constant("CORE_RESET_CYCLES")
    link_cycles = reset_xsim.bench_constant("LINK_RESET_CYCLES")
    text, _ = reset_xsim.testbench("emtf_top", top_ports, watched, core_cycles, link_cycles,
                                   lanes, last + 1)
    lines = ["  integer enabled = 0;",
             f"  integer enabled_pin [0:{len(enables) - 1}];",
             "  integer window_cycles = 0;",
             "  reg in_window = 0;",
             "  initial begin",
             f"    wait (line == {first + 2});",
             f"    $dumpfile(\"{vcd}\");",
             "    $dumpvars(0, dut);",
             "    in_window = 1;",
             "    $display(\"WINDOW START %0t\", $realtime);",
             f"    wait (line == {last + 2});",
             "    @(negedge link_clk);",
             "    $display(\"WINDOW END %0t\", $realtime);",
             "    $display(\"ENABLED %0d OF %0d\", enabled, window_cycles);",
             *[f"    $display(\"ENABLED PIN {index} %0d\", enabled_pin[{index}]);"
               for index in range(len(enables))],
             "    $finish;",
             "  end",
             "  always @(posedge core_clk) if (in_window) begin",
             "    window_cycles = window_cycles + 1;",
             f"    if ({' | '.join(f'({signal} === 1)' for signal in enables)}) begin",
             "      enabled = enabled + 1;",
             "      if (enabled <= 8) $display(\"ENABLED AT %0d\", window_cycles);",
             "    end",
             *[f"    if ({signal} === 1) enabled_pin[{index}] = enabled_pin[{index}] + 1;"
               for index, signal in enumerate(enables)],
             "  end",
             "  initial begin",
             *[f"    enabled_pin[{index}] = 0;" for index in range(len(enables))],
             "  end"]
    return text.replace("endmodule\n", "\n".join(lines) + "\nendmodule\n")


def simulate(args, name, lanes, top_ports, watched, models):
    first, last = window(lanes)
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    vcd = os.path.abspath(os.path.join(folder, f"{name}.vcd"))
    enables = [signal for signal, label in watched if "/" in label]
    bench = os.path.join(folder, "workload_tb.v")
    with open(bench, "w") as out:
        out.write(workload_bench(top_ports, watched, lanes, first, last, vcd, enables))
    program = os.path.join(folder, "workload.vvp")
    run_log = os.path.join(folder, "run.log")
    if args.reuse and os.path.exists(vcd) and os.path.exists(run_log):
        return workload_result(name, folder, open(run_log).read(), vcd, watched)
    build = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "reset_xsim_tb", *models,
                            *MACRO_MODELS, args.top_netlist, args.tile_netlist, bench],
                           capture_output=True, text=True)
    if build.returncode:
        with open(os.path.join(folder, "build.log"), "w") as log:
            log.write(build.stdout + build.stderr)
        raise CheckError(f"Icarus build failed, see {folder}/build.log")
    run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True)
    with open(run_log, "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode:
        raise CheckError(f"workload {name} did not finish, see {run_log}")
    return workload_result(name, folder, run.stdout, vcd, watched)


def workload_result(name, folder, output, vcd, watched):
    enabled = re.search(r"^ENABLED (\d+) OF (\d+)", output, re.M)
    if not enabled or not os.path.exists(vcd):
        raise CheckError(f"workload {name} did not finish, see {folder}/run.log")
    cycles = int(enabled.group(2))
    per_pin = {int(index): int(count) for index, count in re.findall(r"^ENABLED PIN (\d+) (\d+)", output, re.M)}
    shares = {}
    for index, (signal, label) in enumerate((item for item in watched if "/" in item[1])):
        instance, pin = label.rsplit("/", 1)
        share = per_pin.get(index, 0) / cycles if cycles else 0.0
        shares[instance.lstrip("\\")] = max(shares.get(instance.lstrip("\\"), 0.0), share)
    at = re.findall(r"^ENABLED AT (\d+)", output, re.M)
    if at:
        print(f"figure: {name} load SRAM enabled in window cycles {', '.join(at)}"
              + (" and later" if int(enabled.group(1)) > len(at) else ""))
    return vcd, int(enabled.group(1)), cycles, shares


def power_groups(text, log):
    """Total and macro power in watts from report_power."""
    found = {}
    for group in ("Macro", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"no {group} row in {log}")
        found[group] = float(match.group(4))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--tile-spef")
    parser.add_argument("--no-parasitics", action="store_true")
    parser.add_argument("--tile-odb", help="tile layout for the IR maps")
    parser.add_argument("--top-odb", help="top layout for the IR maps")
    parser.add_argument("--skip-power", action="store_true", help="structure only, for development")
    parser.add_argument("--skip-ir", action="store_true", help="no IR maps, for development; fails")
    parser.add_argument("--reuse", action="store_true", help="keep finished workload simulations")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at once")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in (args.top_netlist, args.tile_netlist):
        if not os.path.exists(path):
            raise CheckError(f"missing netlist {path}")

    passed = failed = 0

    def judge(condition, text):
        nonlocal passed, failed
        if condition:
            passed += 1
            print(f"pass: {text}")
        else:
            failed += 1
            print(f"FAIL: {text}")

    # Structure
    text, log = sta(args, "structure", STRUCTURE.replace("{{{tiles}}}", "{" + " ".join(TILES) + "}"),
                    "SS")
    counts = re.search(r"^STRUCTURE flops (\d+) gated (\d+) below_root (\d+)", text, re.M)
    cells = re.search(r"^STRUCTURE cells (\d+) slvt (\d+)", text, re.M)
    roots = dict(re.findall(r"^STRUCTURE root (\S+) ?(\S*)", text, re.M))
    if not counts or not cells or len(roots) != len(TILES):
        raise CheckError(f"structure report incomplete, see {log}")
    flops, gated, below_root = map(int, counts.groups())
    share = 100.0 * gated / flops
    judge(share >= GATED_SHARE_MIN,
          f"flops behind clock gates {share:.1f}% ({gated} of {flops}), at least {GATED_SHARE_MIN:.0f}%")
    print(f"figure: flops behind two gates or more {100.0 * below_root / flops:.1f}%")
    gates = {tile: [gate for gate in found.split(",") if gate] for tile, found in roots.items()}
    single = all(len(found) == 1 for found in gates.values())
    distinct = len({found[0] for found in gates.values() if found}) == len(TILES)
    judge(single and distinct,
          "one root gate per tile, each tile's own: "
          + ", ".join(f"{tile} {'+'.join(found) or 'none'}" for tile, found in gates.items()))
    total_cells, slvt = map(int, cells.groups())
    slvt_share = 100.0 * slvt / total_cells
    judge(slvt_share <= SLVT_SHARE_MAX,
          f"SLVT cells {slvt_share:.1f}% ({slvt} of {total_cells}), at most {SLVT_SHARE_MAX:.0f}%")

    if args.skip_power:
        print("note: workload power was not run (--skip-power)")
    else:
        all_modules = modules([args.top_netlist, args.tile_netlist])
        top_ports = ports(all_modules["emtf_top"])
        watched = [(name, name) for direction, name, _ in top_ports
                   if direction == "output" and (name.endswith("valid") or name == "trk_data")]
        watched += reset_xsim.macro_pins(all_modules, "emtf_top")
        models = cell_models(os.path.join(os.path.dirname(args.out.rstrip("/")), "cells"))
        models.append(physical_stubs(all_modules, models + MACRO_MODELS,
                                     os.path.join(args.out, "stubs.v")))
        for path in (args.tile_odb, args.top_odb):
            if not args.skip_ir and (not path or not os.path.exists(path)):
                raise CheckError(f"missing layout {path} for the IR maps")
        maps = os.path.abspath(os.path.join(args.out, "ir"))
        os.makedirs(maps, exist_ok=True)
        standard = {}
        # The three simulations are independent, so they run side by side.
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            simulations = dict(zip(WORKLOADS, pool.map(
                lambda item: simulate(args, *item, top_ports, watched, models), WORKLOADS.items())))
        for name, lanes in WORKLOADS.items():
            vcd, enabled, cycles, shares = simulations[name]
            text, log = sta(args, f"power_{name}", POWER.format(vcd=vcd, tiles=" ".join(TILES)),
                            POWER_CORNER)
            annotated = re.search(r"^vcd\s+(\d+)\nunannotated\s+(\d+)", text, re.M)
            if not annotated:
                raise CheckError(f"no activity annotation report in {log}")
            from_vcd, left = map(int, annotated.groups())
            judge(from_vcd >= 0.95 * (from_vcd + left),
                  f"{name} load activity from the simulation on {from_vcd} of {from_vcd + left} pins")
            groups = power_groups(text, log)
            standard[name] = groups["Total"] - groups["Macro"]
            print(f"figure: {name} load standard-cell power {standard[name] * 1e3:.3f} mW, "
                  f"SRAMs enabled in {enabled} of {cycles} core cycles")
            if name == "idle":
                busy = ", ".join(f"{instance} {share * cycles:.0f}" for instance, share in sorted(shares.items())
                                 if share > 0)
                judge(enabled == 0, f"no SRAM enabled in the idle workload ({enabled} of {cycles} cycles"
                      + (f": {busy})" if busy else ")"))

            # IR maps of both levels
            tiles = tile_powers(text, log)
            if args.skip_ir:
                judge(False, f"{name} load IR maps not run (--skip-ir)")
                continue
            busiest = max(tiles, key=tiles.get)
            drops, ir_log = openroad(args, f"ir_tile_{name}", IR_TILE.format(
                odb=args.tile_odb, libraries=" ".join(liberty_files(POWER_CORNER)),
                parasitics=tile_parasitics(args, POWER_CORNER), tile=busiest, vcd=vcd, maps=maps,
                workload=name))
            judge(drops is not None, f"{name} load IR maps of {busiest}: " + (
                f"VDD {drops['VDD']:.2f}%, VSS {drops['VSS']:.2f}% in {maps}" if drops else f"none, see {ir_log}"))
            powers = [f"set_pdnsim_inst_power -inst {tile} -power {watts:.6g}" for tile, watts in tiles.items()]
            powers += [f"set_pdnsim_inst_power -inst {instance} -power "
                       f"{SRAM_WATTS[sram_master(instance, watched)] * share:.6g}"
                       for instance, share in sorted(shares.items())]
            drops, ir_log = openroad(args, f"ir_top_{name}", IR_TOP.format(
                odb=args.top_odb, libraries=" ".join(libraries(POWER_CORNER)),
                parasitics=top_parasitics(args, POWER_CORNER), vcd=vcd, powers="\n".join(powers),
                maps=maps, workload=name))
            judge(drops is not None, f"{name} load IR maps of the top: " + (
                f"VDD {drops['VDD']:.2f}%, VSS {drops['VSS']:.2f}% in {maps}" if drops else f"none, see {ir_log}"))
        for name, limit in (("idle", IDLE_RATIO_MAX), ("partial", PARTIAL_RATIO_MAX)):
            ratio = 100.0 * standard[name] / standard["full"]
            judge(ratio <= limit, f"{name} standard-cell power {ratio:.1f}% of full load, at most {limit:.0f}%")
        if args.no_parasitics or not args.top_spef:
            print("note: parasitics were not read for every level, so the power figures are for development only")

    print(f"power_checks: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        print("power_checks: 0 passed, 1 failed")
        sys.exit(1)
