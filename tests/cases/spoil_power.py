# -----------------------------------------------------------------------------
# spoil_power.py : netlist with every cell in its SLVT flavour
# -----------------------------------------------------------------------------
# Usage: python3 tests/cases/spoil_power.py NETLIST OUT_NETLIST
import re
import sys

netlist, out = sys.argv[1:3]
text = open(netlist).read()
spoiled, count = re.subn(r"^(\s*\w+_ASAP7_75t_)(L|R)(\s)", r"\g<1>SL\g<3>", text, flags=re.M)
if count == 0:
    sys.exit(f"no LVT or RVT cell in {netlist}")
open(out, "w").write(spoiled)
print(f"spoil_power: {count} cells moved to SLVT")
