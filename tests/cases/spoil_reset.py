# -----------------------------------------------------------------------------
# spoil_reset.py : netlist whose cells never see the reset port
# -----------------------------------------------------------------------------
# Usage: python3 tests/cases/spoil_reset.py NETLIST RESET_PORT OUT_NETLIST
import re
import sys

netlist, port, out = sys.argv[1:4]
text = open(netlist).read()

# Every cell pin on the reset port's net is tied inactive instead.
spoiled, count = re.subn(rf"(\.\w+\s*\(\s*){port}(\s*\))", r"\g<1>1'b1\g<2>", text)
if count == 0:
    sys.exit(f"no cell pin on {port} in {netlist}")
open(out, "w").write(spoiled)
print(f"spoil_reset: {count} pins on {port} tied high")
