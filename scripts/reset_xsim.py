# -----------------------------------------------------------------------------
# reset_xsim.py : four-state reset simulation of a netlist in Icarus
# -----------------------------------------------------------------------------
# Usage: python3 scripts/reset_xsim.py --top NAME --out DIR NETLIST...
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import (MACRO_MODELS, CheckError, cell_models, instances, modules,
                         physical_stubs, ports)

BENCH = "tb/emtf_top_tb.sv"
CORE_HALF_NS = 0.4158
LINK_HALF_NS = 0.83165
TILE_CORE_CYCLES = 300
DRAIN_LINK_CYCLES = 120

# Control pins of the SRAM macros, which must be known once reset has acted
MACRO_CONTROLS = {
    "fakeregfile_64x64": ["wen_in", "ren_in"],
    "fakeram7_256x32": ["ce_in", "we_in"],
}


def bench_constant(name):
    match = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", open(BENCH).read())
    if not match:
        raise CheckError(f"no {name} in {BENCH}")
    return int(match.group(1))


def reference(path):
    """Hierarchical reference with escaped names closed by a space."""
    return ".".join(part + " " if part.startswith("\\") else part for part in path)


def macro_pins(all_modules, top):
    found = []

    def walk(name, path):
        for master, instance in instances(all_modules[name]):
            if master in MACRO_CONTROLS:
                for pin in MACRO_CONTROLS[master]:
                    found.append((reference(["dut", *path, instance]) + "." + pin,
                                  "/".join(path + [instance, pin])))
            elif master in all_modules:
                walk(master, path + [instance])

    walk(top, [])
    return found


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
# Clocks run from time zero with both resets low, and each reset is held for
# the bench's minimum length. Traffic then starts, so that state which reset
# leaves unknown reaches the outputs. The top replays a case file's lanes
# from the first link cycle after the link reset. The tile gets a clear token,
# one hit per station and a full sweep every 60 cycles.
def stimulus_top(lines_file, lines):
    return ["  reg [259:0] stimulus [0:MAX_LINES];",
            "  integer line = 1;",
            "  integer line_count;",
            f"  initial $readmemh(\"{lines_file}\", stimulus);",
            "  always @(negedge link_clk) if (link_run) begin",
            "    line_count = stimulus[0];",
            f"    if (line_count > {lines}) line_count = {lines};",
            "    if (line <= line_count) begin",
            "      link_frame = stimulus[line][256];",
            "      lane[0] = stimulus[line][63:0];",
            "      lane[1] = stimulus[line][127:64];",
            "      lane[2] = stimulus[line][191:128];",
            "      lane[3] = stimulus[line][255:192];",
            "      line = line + 1;",
            "    end else begin",
            "      link_frame = 0;",
            "      lane[0] = 0; lane[1] = 0; lane[2] = 0; lane[3] = 0;",
            "    end",
            "  end"]


def stimulus_tile():
    return ["  integer step = 0;",
            "  integer sweep = 0;",
            "  always @(negedge core_clk) if (core_run) begin",
            "    hit_valid = 0; swp_clear = 0; swp_valid = 0; swp_enable = 0;",
            "    swp_start = 0; swp_zone_end = 0;",
            "    if (step == 0) begin",
            "      swp_clear = 1;",
            "      hit_bank = sweep % 2;",
            "    end else if (step == 1) begin",
            "      hit_valid = 4'hf;",
            "      hit_row = {4{5'd3}};",
            "      hit_tile = 0;",
            "      hit_col = {4{6'd20}};",
            "    end else if (step >= 2 && step < 30) begin",
            "      swp_valid = 1;",
            "      swp_enable = 1;",
            "      swp_row = step - 2;",
            "      swp_bank = sweep % 2;",
            "      swp_start = (step == 2);",
            "      swp_zone_end = ((step - 2) % 7 == 6);",
            "    end",
            "    step = (step + 1) % 60;",
            "    if (step == 0) sweep = sweep + 1;",
            "  end"]


def testbench(top, top_ports, watched, core_cycles, link_cycles, lines_file, lines):
    names = {name for _, name, _ in top_ports}
    driven = {"core_clk", "link_clk", "core_rst_n", "link_rst_n", "link_frame"}
    if "swp_valid" in names:
        driven |= {"hit_valid", "hit_row", "hit_tile", "hit_col", "hit_bank", "swp_valid", "swp_row",
                   "swp_bank", "swp_enable", "swp_zone_end", "swp_start", "swp_clear"}
    lines_out = ["`timescale 1ns/1ps",
                 "module reset_xsim_tb;",
                 "  localparam MAX_LINES = 65536;",
                 "  reg core_clk = 0;",
                 "  reg link_clk = 0;",
                 "  reg core_rst_n = 0;",
                 "  reg link_rst_n = 0;",
                 "  reg link_frame = 0;",
                 "  reg [63:0] lane [0:3];",
                 "  reg core_run = 0;",
                 "  reg link_run = 0;",
                 "  integer unknown = 0;",
                 f"  always #{CORE_HALF_NS} core_clk = ~core_clk;",
                 f"  always #{LINK_HALF_NS} link_clk = ~link_clk;"]
    for direction, name, width in top_ports:
        if direction == "output":
            lines_out.append(f"  wire [{width - 1}:0] {name};")
        elif name in driven and name not in ("core_clk", "link_clk", "core_rst_n", "link_rst_n",
                                             "link_frame"):
            lines_out.append(f"  reg [{width - 1}:0] {name} = 0;")
    lines_out.append(f"  {top} dut (")
    connections = []
    for direction, name, width in top_ports:
        if direction == "output" or name in driven:
            value = name
        elif re.fullmatch(r"link_lane\d", name):
            value = f"lane[{name[-1]}]"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name} ({value})")
    lines_out.append(",\n".join(connections))
    lines_out.append("  );")

    # Resets
    lines_out += ["  initial begin",
                  "    lane[0] = 0; lane[1] = 0; lane[2] = 0; lane[3] = 0;",
                  f"    repeat ({core_cycles}) @(posedge core_clk);",
                  "    @(negedge core_clk) core_rst_n = 1;",
                  "    core_run = 1;",
                  "  end"]
    if "link_rst_n" in names:
        lines_out += ["  initial begin",
                      f"    repeat ({link_cycles}) @(posedge link_clk);",
                      "    @(negedge link_clk) link_rst_n = 1;",
                      "    link_run = 1;",
                      "  end"]
        lines_out += stimulus_top(lines_file, lines)
        run_cycles = 2 * (lines + DRAIN_LINK_CYCLES)
    else:
        lines_out.append("  initial link_run = 1;")
        lines_out += stimulus_tile()
        run_cycles = TILE_CORE_CYCLES

    # Checks, half a cycle after each edge once both resets have ended
    lines_out.append("  always @(negedge core_clk) if (core_run && link_run) begin")
    for signal, label in watched:
        lines_out += [f"    if (^({signal}) === 1'bx) begin",
                      "      unknown = unknown + 1;",
                      f"      if (unknown <= 20) $display(\"UNKNOWN %0t {label} %b\", $time, {signal});",
                      "    end"]
    lines_out.append("  end")
    lines_out += ["  initial begin",
                  "    wait (core_run && link_run);",
                  f"    repeat ({run_cycles}) @(posedge core_clk);",
                  "    $display(\"XSIM END %0d\", unknown);",
                  "    $finish;",
                  "  end",
                  "endmodule"]
    return "\n".join(lines_out) + "\n", run_cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", default="tests/cases/workload.lanes.hex")
    parser.add_argument("--lines", type=int, default=200, help="link cycles of the case to replay")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    all_modules = modules(args.netlists)
    if args.top not in all_modules:
        raise CheckError(f"module {args.top} is not in {args.netlists}")
    top_ports = ports(all_modules[args.top])

    # Control outputs: valid bits, the track word and every SRAM enable
    watched = [(name, name) for direction, name, _ in top_ports
               if direction == "output" and (name.endswith("valid") or name == "trk_data")]
    watched += macro_pins(all_modules, args.top)
    if not watched:
        raise CheckError(f"no control output found on {args.top}")

    core_cycles = bench_constant("CORE_RESET_CYCLES")
    link_cycles = bench_constant("LINK_RESET_CYCLES")
    bench = os.path.join(args.out, "reset_xsim_tb.v")
    text, run_cycles = testbench(args.top, top_ports, watched, core_cycles, link_cycles,
                                 args.lanes, args.lines)
    with open(bench, "w") as out:
        out.write(text)

    models = cell_models(os.path.join(os.path.dirname(args.out.rstrip("/")), "cells"))
    models.append(physical_stubs(all_modules, models + MACRO_MODELS, os.path.join(args.out, "stubs.v")))
    program = os.path.join(args.out, "reset_xsim.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "reset_xsim_tb",
                            *models, *MACRO_MODELS, *args.netlists, bench],
                           capture_output=True, text=True)
    with open(os.path.join(args.out, "build.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode:
        raise CheckError(f"Icarus build failed, see {args.out}/build.log")
    run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    end = re.search(r"^XSIM END (\d+)", run.stdout, re.M)
    if run.returncode or not end:
        raise CheckError(f"simulation did not finish, see {args.out}/run.log")

    print(f"reset_xsim: {args.top}, {len(watched)} control signals, reset {core_cycles} core "
          f"and {link_cycles} link cycles, then {run_cycles} core cycles")
    for line in run.stdout.splitlines():
        if line.startswith("UNKNOWN"):
            print(f"  {line}")
    unknown = int(end.group(1))
    if unknown:
        print(f"FAIL: {unknown} unknown values on control outputs after reset")
        print("reset_xsim: 0 passed, 1 failed")
        return 1
    print(f"pass: every control output is known after reset ({len(watched)} signals)")
    print("reset_xsim: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        print("reset_xsim: 0 passed, 1 failed")
        sys.exit(1)
