# -----------------------------------------------------------------------------
# netlist_sim.py : cell models and netlist parsing for simulations
# -----------------------------------------------------------------------------
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
                  "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MACRO_MODELS = ["macros/fakeregfile_64x64.sv", "macros/fakeram7_256x32.sv"]


class CheckError(Exception):
    """A check that cannot run, which counts as a failure."""


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
def liberty_files(corner="SS"):
    files = []
    for group, release in LIBERTY_GROUPS.items():
        for threshold in THRESHOLDS:
            path = f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{release}"
            if not os.path.exists(path):
                raise CheckError(f"missing Liberty file {path}")
            files.append(path)
    return files


# Clock gate model, which read_liberty leaves out because the cell is a
# statetable. The latch is transparent while CLK is low.
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    open_q;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""


def cell_models(folder, corner="SS"):
    """Write Verilog models of every kit cell and return their files."""
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(folder, "cells.v")
    gates = os.path.join(folder, "icg.v")
    libraries = liberty_files(corner)
    # Checks may share the folder and run at once, so each writes its own
    # copy and renames it into place.
    scratch = f".{os.getpid()}"
    if not os.path.exists(cells):
        script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
        subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}{scratch}"],
                       check=True)
        os.replace(cells + scratch, cells)
    names = set()
    for path in libraries:
        opener = __import__("gzip").open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", text.read(), re.M))
    if not names:
        raise CheckError("no clock gate cell in the Liberty files")
    with open(gates + scratch, "w") as out:
        for name in sorted(names):
            out.write(ICG_MODEL.format(name=name))
    os.replace(gates + scratch, gates)
    return [cells, gates]


# -----------------------------------------------------------------------------
# Netlist parsing
# -----------------------------------------------------------------------------
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}


def modules(paths):
    """Map each module name in the netlists to its text."""
    found = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing netlist {path}")
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            found[match.group(1)] = match.group(0)
    return found


def ports(text):
    """Ports of one module as (direction, name, width)."""
    found = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;",
                             text, re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        found.append((direction, name, width))
    if not found:
        raise CheckError("no port declarations found")
    return found


def instances(text):
    """Masters and names of the instances in one module."""
    found = []
    for match in re.finditer(r"^\s*(\\\S+|\w+)\s+(\\\S+ |\w+)\s*\(", text, re.M):
        master, name = match.group(1), match.group(2).strip()
        if master not in KEYWORDS:
            found.append((master, name))
    return found


def count_cells(all_modules, top, predicate):
    """Number of leaf instances below a module whose master satisfies predicate."""
    cache = {}

    def walk(name):
        if name in cache:
            return cache[name]
        total = 0
        for master, _ in instances(all_modules[name]):
            if master in all_modules:
                total += walk(master)
            elif predicate(master):
                total += 1
        cache[name] = total
        return total

    return walk(top)


def physical_stubs(all_modules, model_files, path):
    """Empty modules for cells without pins, such as taps; any other cell
    without a model is an error."""
    known = set(all_modules)
    for model in model_files:
        known.update(re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M))
    stubs = set()
    for text in all_modules.values():
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((\s*\))?", text, re.M):
            master, empty = match.group(1), match.group(3)
            if master in known or master in KEYWORDS:
                continue
            if not empty:
                raise CheckError(f"no model for cell {master}")
            stubs.add(master)
    with open(path, "w") as out:
        for master in sorted(stubs):
            out.write(f"module {master} ();\nendmodule\n")
    return path
