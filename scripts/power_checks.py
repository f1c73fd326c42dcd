# -----------------------------------------------------------------------------
# power_checks.py : clock gating, threshold mix and workload power
# -----------------------------------------------------------------------------
# Usage: python3 scripts/power_checks.py --out DIR --top-netlist V --tile-netlist V
#            [--top-spef DIR --tile-spef DIR | --no-parasitics]
import argparse
import csv
import os
import re
import struct
import subprocess
import sys
import zlib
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
IR_DROP_MAX = 3.0
IR_SCALE = 1.25
IR_SHARES = {"top": 1.8, "tile": 0.6}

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

# Clock tree of each level: every leaf cell that drives a clock, as in the
# Clock group of report_power, summed for the top and for each tile
set scene [sta::cmd_scene]
set clock_watts(top) 0.0
foreach tile {{{tiles}}} {{
  set clock_watts($tile) 0.0
}}
foreach pin [get_pins -hierarchical -filter "direction==output"] {{
  if {{![sta::is_clock $pin]}} {{
    continue
  }}
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {{[info exists seen($name)] || [get_property $cell is_hierarchical]}} {{
    continue
  }}
  set seen($name) 1
  set level top
  regexp {{^(u_tile_[0-9]+)/}} $name -> level
  set clock_watts($level) [expr {{$clock_watts($level) + [lindex [sta::instance_power $cell $scene] 3]}}]
}}
foreach level [array names clock_watts] {{
  puts "CLOCK $level $clock_watts($level)"
}}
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
# A virtual clock, because a clock on the port takes its own waveform's
# activity wherever the simulation holds the gated tile clock still.
create_clock -name core_clk -period 831.6
read_vcd -scope reset_xsim_tb/dut/{tile} {vcd}
report_power -digits 6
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
report_power -digits 6
{powers}
report_design_area
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 2
foreach net {{VDD VSS}} {{
  analyze_power_grid -net $net -source_type BUMPS -voltage_file {maps}/top_{workload}_$net.csv
}}
"""

# The power behind each map must agree with the flat report's figure for the
# same cells, so that a wire or activity left out of the database session
# fails the map.
IR_POWER_AGREEMENT = 0.02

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


# Nets that clock tree synthesis named after a gated clock net below the top
# module (clknet_0_u_halo/own_row_clk) hold a slash in their flat names, and
# the SPEF reader of a database session drops them without their parasitics.
# Every net with a slash therefore takes its extracted total capacitance as a
# lumped wire load, which the power calculation uses only on a net that has
# no parasitic network.
LUMPED_LOADS = r"""
set lumped 0
foreach net [get_nets *] {
  set key [string map {\\ {}} [get_full_name $net]]
  if {[info exists lumped_wire($key)]} {
    set_load $lumped_wire($key) $net
    incr lumped
  }
}
puts "LUMPED $lumped of [array size lumped_wire] nets with a slash in the SPEF"
"""


def lumped_loads(args, level, spef):
    """Tcl that sets the SPEF's total capacitance, in fF, on nets with a slash in their flat name."""
    text = open(spef).read()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)", text, re.M)
    names = re.search(r"^\*NAME_MAP\n(.*?)^\*(?:PORTS|D_NET)", text, re.M | re.S)
    if not unit or not names:
        raise CheckError(f"no capacitance unit or name map in {spef}")
    scale = float(unit.group(1)) * {"PF": 1000.0, "FF": 1.0}[unit.group(2)]
    index = dict(re.findall(r"^\*(\d+)\s+(\S+)$", names.group(1), re.M))
    path = os.path.abspath(os.path.join(args.out, f"lumped_{level}_{os.path.basename(spef)}.tcl"))
    with open(path, "w") as out:
        out.write("array set lumped_wire {\n")
        for net, total in re.findall(r"^\*D_NET\s+\*(\d+)\s+(\S+)", text, re.M):
            name = index.get(net, "").replace("\\", "")
            if "/" in name:
                out.write(f"  {{{name}}} {float(total) * scale:.6g}\n")
        out.write("}\n")
    return f"read_spef {spef}\nsource {path}" + LUMPED_LOADS


def tile_parasitics(args, corner):
    if args.no_parasitics:
        return "# no parasitics: development run before layout"
    return lumped_loads(args, "tile", spef_file(args.tile_spef, corner))


def top_parasitics(args, corner):
    if args.no_parasitics:
        return "# no parasitics: development run before layout"
    return lumped_loads(args, "top", spef_file(args.top_spef, corner))


def power_agreement(what, session, flat, log):
    """Whether a database session's power matches the flat report's, and the line that says so."""
    error = abs(session - flat) / flat if flat > 0 else float("inf")
    return error <= IR_POWER_AGREEMENT, (
        f"{what} draws {session * 1e3:.3f} mW against {flat * 1e3:.3f} mW in the flat report "
        f"({100 * error:.1f}%, at most {100 * IR_POWER_AGREEMENT:.0f}%), see {log}")


def session_power(text, log):
    """Standard-cell power of a database session's report_power, in watts."""
    found = {}
    for group in ("Macro", "Total"):
        match = re.search(rf"^{group}\s+(?:\S+\s+){{3}}(\S+)", text, re.M)
        if not match:
            raise CheckError(f"no {group} row of report_power in {log}")
        found[group] = float(match.group(1))
    return found["Total"] - found["Macro"]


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
             "    end",
             *[f"    if ({signal} === 1) begin\n"
               f"      enabled_pin[{index}] = enabled_pin[{index}] + 1;\n"
               f"      $display(\"ENABLED AT %0d PIN {index}\", window_cycles);\n"
               "    end"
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
    labels = [label for _, label in watched if "/" in label]
    by_cycle = {}
    for cycle, index in re.findall(r"^ENABLED AT (\d+) PIN (\d+)", output, re.M):
        by_cycle.setdefault(int(cycle), []).append(labels[int(index)])
    if sum(len(pins) for pins in by_cycle.values()) != sum(per_pin.values()):
        raise CheckError(f"workload {name}: enables by cycle and by pin disagree, see {folder}/run.log")
    if by_cycle:
        first = sorted(by_cycle)[:8]
        print(f"figure: {name} load SRAM enabled in window cycles {', '.join(map(str, first))}"
              + (" and later" if len(by_cycle) > len(first) else ""))
    return vcd, int(enabled.group(1)), cycles, shares, by_cycle


def power_groups(text, log):
    """Total and macro power in watts from report_power."""
    found = {}
    for group in ("Clock", "Macro", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"no {group} row in {log}")
        found[group] = float(match.group(4))
    return found


def clock_powers(text, log):
    """Clock-tree power of the top and of each tile, in watts."""
    found = {level: float(watts) for level, watts in re.findall(r"^CLOCK (\S+) (\S+)", text, re.M)}
    if set(found) != {"top", *TILES}:
        raise CheckError(f"no clock-tree power of every level in {log}")
    return found


def level_rows(name, groups, tiles, clocks, sram_spec, log):
    """(workload, level, standard cells, clock tree, SRAMs, SRAMs by Liberty) in watts."""
    if abs(sum(clocks.values()) - groups["Clock"]) > 0.01 * groups["Clock"]:
        raise CheckError(f"clock-tree cells of the levels give {sum(clocks.values()):.6g} W against the "
                         f"Clock group's {groups['Clock']:.6g} W in {log}")
    tile_clock = sum(clocks[tile] for tile in TILES)
    tile_cells = sum(tiles.values()) - tile_clock
    top_cells = groups["Total"] - groups["Macro"] - groups["Clock"] - tile_cells
    return [(name, "eight tiles", tile_cells, tile_clock, 0.0, 0.0),
            (name, "top's own", top_cells, clocks["top"], sram_spec, groups["Macro"]),
            (name, "whole", top_cells + tile_cells, groups["Clock"], sram_spec, groups["Macro"])]


# -----------------------------------------------------------------------------
# IR maps
# -----------------------------------------------------------------------------
# Worst drop in each square of about 1/150 of the width, drawn three pixels a
# square from white through yellow to red at 3% of the supply, and black above.
MAP_SQUARES = 150
MAP_ZOOM = 3


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for colour in row for value in colour) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def shade(share):
    if share is None:
        return (235, 235, 235)
    if share > 1.0:
        return (0, 0, 0)
    if share < 0.5:
        return (255, 255, round(255 * (1 - 2 * share)))
    return (255, round(255 * (2 - 2 * share)), 0)


def draw_maps(maps, stem, log, scale=1.0):
    """PNG map of each rail's drop; the worst drop per rail in percent of the supply."""
    supply = re.search(r"^Net\s*:\s*VDD\n(?:.*\n)*?Supply voltage\s*:\s*(\S+) V", open(log).read(), re.M)
    if not supply:
        raise CheckError(f"no supply voltage of VDD in {log}")
    supply = float(supply.group(1))
    worst = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(maps, f"{stem}_{net}.csv")
        if not os.path.exists(path):
            raise CheckError(f"missing voltage file {path}")
        points = []
        with open(path) as handle:
            for row in csv.DictReader(handle):
                voltage = float(row["Voltage"])
                drop = supply - voltage if net == "VDD" else voltage
                points.append((float(row["X location"]), float(row["Y location"]), 100.0 * scale * drop / supply))
        if not points:
            raise CheckError(f"no nodes in {path}")
        left, right = min(x for x, _, _ in points), max(x for x, _, _ in points)
        bottom, top = min(y for _, y, _ in points), max(y for _, y, _ in points)
        square = max((right - left) / MAP_SQUARES, 1e-3)
        columns = int((right - left) / square) + 1
        rows = int((top - bottom) / square) + 1
        grid = [[None] * columns for _ in range(rows)]
        for x, y, drop in points:
            row, column = rows - 1 - int((y - bottom) / square), int((x - left) / square)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        pixels = [[shade(None if value is None else value / IR_DROP_MAX) for value in line
                   for _ in range(MAP_ZOOM)] for line in grid for _ in range(MAP_ZOOM)]
        suffix = "" if scale == 1.0 else f"_x{scale:g}".replace(".", "p")
        write_png(os.path.join(maps, f"{stem}{suffix}_{net}.png"), pixels)
        worst[net] = max(drop for _, _, drop in points)
    return worst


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
    # Icarus takes about 4.6 GB to build the top's final netlist, so the
    # simulations run one at a time unless more are asked for.
    parser.add_argument("--jobs", type=int, default=1, help="simulations at once")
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

    def agree(*item):
        judge(*power_agreement(*item))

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
        rows = []
        full_drops = {}
        # The three simulations are independent, so they can run side by side.
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            simulations = dict(zip(WORKLOADS, pool.map(
                lambda item: simulate(args, *item, top_ports, watched, models), WORKLOADS.items())))
        for name, lanes in WORKLOADS.items():
            vcd, enabled, cycles, shares, by_cycle = simulations[name]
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

            # Split by level into standard cells, clock tree and SRAMs
            tiles = tile_powers(text, log)
            sram_spec = sum(SRAM_WATTS[sram_master(instance, watched)] * share for instance, share in shares.items())
            rows += level_rows(name, groups, tiles, clock_powers(text, log), sram_spec, log)
            if name == "idle":
                listing = os.path.join(args.out, "idle_sram_enables.txt")
                with open(listing, "w") as out:
                    out.write("".join(f"{cycle} {' '.join(pins)}\n" for cycle, pins in sorted(by_cycle.items())))
                busy = "; ".join(f"cycle {cycle}: {', '.join(pins)}" for cycle, pins in sorted(by_cycle.items())[:16])
                judge(enabled == 0, f"no SRAM enabled in the idle workload ({enabled} of {cycles} cycles"
                      + (f", {busy}{' and later' if len(by_cycle) > 16 else ''}, all in {listing})"
                         if busy else ")"))

            # IR maps of both levels
            if args.skip_ir:
                judge(False, f"{name} load IR maps not run (--skip-ir)")
                continue
            busiest = max(tiles, key=tiles.get)
            tile_drops, ir_log = openroad(args, f"ir_tile_{name}", IR_TILE.format(
                odb=args.tile_odb, libraries=" ".join(liberty_files(POWER_CORNER)),
                parasitics=tile_parasitics(args, POWER_CORNER), tile=busiest, vcd=vcd, maps=maps,
                workload=name))
            judge(tile_drops is not None, f"{name} load IR maps of {busiest}: " + (
                f"VDD {tile_drops['VDD']:.2f}%, VSS {tile_drops['VSS']:.2f}% (share {IR_SHARES['tile']}% at full "
                f"load) in {maps}" if tile_drops else f"none, see {ir_log}"))
            tile_maps = draw_maps(maps, f"tile_{name}", ir_log) if tile_drops else {}
            if tile_drops:
                agree(f"{name} load IR map of {busiest}", session_power(open(ir_log).read(), ir_log),
                      tiles[busiest], ir_log)
            powers = [f"set_pdnsim_inst_power -inst {tile} -power {watts:.6g}" for tile, watts in tiles.items()]
            powers += [f"set_pdnsim_inst_power -inst {instance} -power "
                       f"{SRAM_WATTS[sram_master(instance, watched)] * share:.6g}"
                       for instance, share in sorted(shares.items())]
            drops, ir_log = openroad(args, f"ir_top_{name}", IR_TOP.format(
                odb=args.top_odb, libraries=" ".join(libraries(POWER_CORNER)),
                parasitics=top_parasitics(args, POWER_CORNER), vcd=vcd, powers="\n".join(powers),
                maps=maps, workload=name))
            judge(drops is not None, f"{name} load IR maps of the top, tiles in place (estimate): " + (
                f"VDD {drops['VDD']:.2f}%, VSS {drops['VSS']:.2f}% (share {IR_SHARES['top']}% at full load) "
                f"in {maps}" if drops else f"none, see {ir_log}"))
            top_maps = draw_maps(maps, f"top_{name}", ir_log) if drops else {}
            if drops:
                agree(f"{name} load IR map of the top's own cells", session_power(open(ir_log).read(), ir_log),
                      groups["Total"] - groups["Macro"] - sum(tiles.values()), ir_log)
            if name == "full" and drops and tile_drops:
                full_drops = {"top": top_maps, "tile": tile_maps}
                draw_maps(maps, "top_full", ir_log, IR_SCALE)
                draw_maps(maps, "tile_full", os.path.join(args.out, "ir_tile_full.log"), IR_SCALE)

        # Static drop at 1.25 times full-load power. The grid is linear and
        # each instance draws its power over the nominal supply, so every
        # node's drop scales with the load.
        if not args.skip_ir:
            if not full_drops:
                raise CheckError("no full-load IR maps, so the drop at 1.25 times full load cannot be computed")
            for net in ("VDD", "VSS"):
                top_drop = IR_SCALE * full_drops["top"][net]
                tile_drop = IR_SCALE * full_drops["tile"][net]
                judge(top_drop + tile_drop <= IR_DROP_MAX,
                      f"{net} drop at {IR_SCALE} times full load {top_drop + tile_drop:.2f}% (top {top_drop:.2f}%, "
                      f"tile {tile_drop:.2f}%), at most {IR_DROP_MAX:.0f}% (estimate: the top's map takes "
                      f"the tiles' power at their abstracts)")

        table = os.path.join(args.out, "power_levels.csv")
        with open(table, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["workload", "level", "standard_cells_mw", "clock_tree_mw", "sram_mw",
                             "sram_liberty_mw"])
            writer.writerows([row[0], row[1], *(f"{value * 1e3:.3f}" for value in row[2:])] for row in rows)
        for workload, level, cells, clock, sram, sram_liberty in rows:
            print(f"figure: {workload} load {level}: standard cells {cells * 1e3:.3f} mW, clock tree "
                  f"{clock * 1e3:.3f} mW, SRAMs {sram * 1e3:.3f} mW (estimate from the specification's "
                  f"figures; {sram_liberty * 1e3:.3f} mW by the typical-only Liberty)")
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
