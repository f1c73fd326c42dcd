# -----------------------------------------------------------------------------
# compare_views.py : tile timing model and abstract against its layout
# -----------------------------------------------------------------------------
# Usage: python3 scripts/compare_views.py --out DIR --views DIR
#            [--lib CORNER=PATH] [--lef PATH]
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import model_insertion
from netlist_sim import CheckError, liberty_files, modules, ports

DESIGN = "emtf_tile"
CORNERS = {"slow": "SS", "fast": "FF"}
PERIOD_PS = 831.6
KEEPOUT_UM = 12.0

# An arc agrees when it is within the larger of these of the layout's figure.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.05

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------
INPUT_GROUPS = {
    "hit_ strobes": "hit_valid* hit_tile*",
    "hit_ payload": "hit_row* hit_col* hit_bank",
    "swp_ strobes": "swp_valid swp_zone_end swp_start swp_clear",
    "swp_ payload": "swp_row* swp_bank swp_enable",
    "cfg_valid": "cfg_valid",
    "cfg_ payload": "cfg_addr* cfg_data*",
    "halo_lo_in": "halo_lo_in*",
    "halo_hi_in": "halo_hi_in*",
    "tile_id": "tile_id*",
    "core_rst_n": "core_rst_n",
}
OUTPUT_GROUPS = {
    "cand_": "cand_*",
    "halo_lo_out": "halo_lo_out*",
    "halo_hi_out": "halo_hi_out*",
    "scan_out": "scan_out*",
}

# The model is written in func, where scan_en holds the chain inputs off, so
# scan_in has no arc to compare.

# Both sessions time the ports from an ideal clock edge at the clock port,
# without driving cells, derates or uncertainty, so that the layout's figures
# are those that the model's tables hold. Loads are the sign-off's 10 fF.
CONSTRAINTS = """\
create_clock -name core_clk -period {period} [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set data_inputs {{}}
foreach port [all_inputs] {{
  if {{[get_name $port] ni {{core_clk scan_en}}}} {{
    lappend data_inputs $port
  }}
}}
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_propagated_clock [all_clocks]
"""

# Worst arc of each group: the setup and hold requirement of an input and the
# latest and earliest clock-to-output of an output
REPORT = """\
proc worst {{direction patterns delay}} {{
  set found [get_ports -quiet $patterns]
  if {{![llength $found]}} {{
    return NONE
  }}
  set ends [find_timing_paths -$direction $found -path_delay $delay -group_path_count 1]
  if {{![llength $ends]}} {{
    return NONE
  }}
  return [get_property [lindex $ends 0] slack]
}}
puts "UNIT [sta::unit_scale_abbrev_suffix time]"
{lines}
"""

FLAT = """\
foreach path {{{libraries}}} {{
  read_liberty $path
}}
read_verilog {netlist}
link_design {design}
read_spef {spef}
"""

MODEL = """\
foreach path {{{libraries}}} {{
  read_liberty $path
}}
read_liberty {model}
read_verilog {wrapper}
link_design {design}_model
"""


def report_lines():
    lines = []
    for name, patterns in INPUT_GROUPS.items():
        for delay in ("max", "min"):
            lines.append(f'puts "ARC input {delay} {{{name}}} [worst from {{{patterns}}} {delay}]"')
    for name, patterns in OUTPUT_GROUPS.items():
        for delay in ("max", "min"):
            lines.append(f'puts "ARC output {delay} {{{name}}} [worst to {{{patterns}}} {delay}]"')
    return "\n".join(lines)


def wrapper(netlist, path):
    """A module with the tile's ports around one instance of its model."""
    declared = ports(modules([netlist])[DESIGN])
    lines = [f"module {DESIGN}_model ({', '.join(name for _, name, _ in declared)});"]
    for direction, name, width in declared:
        bits = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {bits}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in declared)
    lines.append(f"  {DESIGN} u_model (\n    {connections});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def sta(out, name, text):
    script = os.path.join(out, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write(text)
    log = os.path.join(out, f"{name}.log")
    with open(log, "w") as output:
        subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=output,
                       stderr=subprocess.STDOUT)
    return open(log).read(), log


def arcs(text, log):
    """{(direction, delay, group): ps} of the arcs that the model holds."""
    unit = re.search(r"^UNIT (\S+)", text, re.M)
    if not unit or unit.group(1) not in ("ps", "ns"):
        raise CheckError(f"no time unit in {log}")
    scale = {"ps": 1.0, "ns": 1000.0}[unit.group(1)]
    found = {}
    expected = 2 * (len(INPUT_GROUPS) + len(OUTPUT_GROUPS))
    for direction, delay, group, values in re.findall(r"^ARC (input|output) (max|min) \{([^}]*)\} (.*)$",
                                                       text, re.M):
        if values.strip() == "NONE":
            raise CheckError(f"no {delay} path {'from' if direction == 'input' else 'to'} {group} in {log}")
        slack = float(values) * scale
        # Ports are timed against an ideal edge with zero delay outside, so the
        # setup arc is the period less the slack, the hold arc the negative
        # hold slack, and the clock-to-output the period less the setup slack
        # or the hold slack itself.
        if delay == "max":
            value = PERIOD_PS - slack
        else:
            value = -slack if direction == "input" else slack
        found[(direction, delay, group)] = value
    if len(found) != expected:
        raise CheckError(f"{len(found)} of {expected} arcs read in {log}")
    return found


def layout_insertion(text, log):
    found = re.search(r"^Clock core_clk\nrise -> rise\n.*?^\s*(\S+)\s+(\S+) latency\n\s*(\S+) skew",
                      text, re.M | re.S)
    if not found:
        raise CheckError(f"no clock latency of core_clk in {log}")
    return float(found.group(2))


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
def check_abstract(lef, netlist):
    text = open(lef).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise CheckError(f"no SIZE in {lef}")
    width, height = map(float, size.groups())
    problems = []

    # Pins against the netlist's ports
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        layers = set(re.findall(r"LAYER (\S+) ;", match.group(2)))
        pins[match.group(1)] = layers
    expected = set()
    for _, name, width_bits in ports(modules([netlist])[DESIGN]):
        expected |= {name} if width_bits == 1 else {f"{name}[{bit}]" for bit in range(width_bits)}
    signal = set(pins) - {"VDD", "VSS"}
    if signal != expected:
        problems.append(f"{len(expected - signal)} ports without a pin, {len(signal - expected)} pins without a port")
    for supply in ("VDD", "VSS"):
        if pins.get(supply) != {"M6"}:
            problems.append(f"{supply} is not on M6 alone ({sorted(pins.get(supply, []))})")

    # Keep-out in the north-east corner
    box = (width - KEEPOUT_UM, height - KEEPOUT_UM, width, height)
    placement = re.search(r'PROPERTY EMTF_KEEPOUT_PLACEMENT "([^"]+)"', text)
    if not placement or any(abs(a - b) > 1e-3 for a, b in zip(map(float, placement.group(1).split()), box)):
        problems.append("no keep-out placement blockage at the north-east corner")
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    rectangles = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", obstruction.group(1)) \
        if obstruction else []
    for layer in ("M1", "M2", "M3", "M4"):
        if not any(found == layer and all(abs(float(a) - b) < 1e-3 for a, b in zip(corners, box))
                   for found, *corners in rectangles):
            problems.append(f"no keep-out obstruction on {layer}")
    summary = (f"{len(signal)} signal pins, VDD and VSS on M6, keep-out "
               f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um")
    return problems, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--views", required=True, help="folder of the tile's hand-off views")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=PATH in place of the view")
    parser.add_argument("--lef", help="abstract in place of the view")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    netlist = os.path.join(args.views, f"{DESIGN}.v")
    lef = args.lef or os.path.join(args.views, f"{DESIGN}.lef")
    models = {corner: os.path.join(args.views, f"{DESIGN}_{corner}.lib") for corner in CORNERS}
    for item in args.lib:
        corner, path = item.split("=", 1)
        models[corner] = path
    for path in [netlist, lef, *models.values(),
                 *(os.path.join(args.views, f"{DESIGN}_{corner}.spef") for corner in CORNERS)]:
        if not os.path.exists(path):
            raise CheckError(f"missing view {path}")
    model_netlist = os.path.join(args.out, "model_wrapper.v")
    wrapper(netlist, model_netlist)

    passed = failed = 0

    def judge(condition, text):
        nonlocal passed, failed
        passed += bool(condition)
        failed += not condition
        print(f"{'pass' if condition else 'FAIL'}: {text}")

    problems, summary = check_abstract(lef, netlist)
    judge(not problems, f"abstract {lef}: " + ("; ".join(problems) if problems else summary))

    print(f"{'corner':8} {'arc':40} {'layout':>9} {'model':>9} {'diff':>8}")
    for corner, liberty in CORNERS.items():
        libraries = " ".join(liberty_files(liberty))
        spef = os.path.join(args.views, f"{DESIGN}_{corner}.spef")
        constraints = CONSTRAINTS.format(period=PERIOD_PS)
        report = REPORT.format(lines=report_lines())
        flat_text, flat_log = sta(args.out, f"layout_{corner}", FLAT.format(
            libraries=libraries, netlist=netlist, design=DESIGN, spef=spef) + constraints
            + "report_clock_latency -clock core_clk -digits 1\n" + report)
        model_text, model_log = sta(args.out, f"model_{corner}", MODEL.format(
            libraries=libraries, model=models[corner], wrapper=model_netlist, design=DESIGN)
            + constraints + report)

        latency = layout_insertion(flat_text, flat_log)
        insertion = model_insertion(models[corner])
        rows = [("insertion delay", latency, insertion)]
        layout_arcs = arcs(flat_text, flat_log)
        model_arcs = arcs(model_text, model_log)
        names = {("input", "max"): "setup", ("input", "min"): "hold",
                 ("output", "max"): "clock to output, latest", ("output", "min"): "clock to output, earliest"}
        for key, value in layout_arcs.items():
            direction, delay, group = key
            rows.append((f"{group} {names[(direction, delay)]}", value, model_arcs[key]))
        worst = None
        for name, layout, model in rows:
            difference = model - layout
            print(f"{corner:8} {name:40} {layout:9.1f} {model:9.1f} {difference:+8.1f}")
            allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(layout))
            excess = abs(difference) - allowed
            if worst is None or excess > worst[0]:
                worst = (excess, name, difference, allowed)
        excess, name, difference, allowed = worst
        judge(excess <= 0, f"{corner} model within {TOLERANCE_PS:.0f} ps or {100 * TOLERANCE_SHARE:.0f}% "
              f"of the layout on every arc; largest difference {difference:+.1f} ps on {name} "
              f"(allowed {allowed:.1f} ps)")

    print(f"compare_views: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        print("compare_views: 0 passed, 1 failed")
        sys.exit(1)
