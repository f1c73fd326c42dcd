# -----------------------------------------------------------------------------
# spoil_spef.py : SPEF without the clock tree's nets
# -----------------------------------------------------------------------------
# Usage: python3 tests/cases/spoil_spef.py SPEF OUT_SPEF
import re
import sys

spef, out = sys.argv[1:3]
text = open(spef).read()
names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text.split("*PORTS")[0], re.M))

# Every net that clock tree synthesis made is left out with its parasitics.
removed = 0


def drop(found):
    global removed
    if names.get(found.group(1), "").startswith("clknet_"):
        removed += 1
        return ""
    return found.group(0)


spoiled = re.sub(r"^\*D_NET \*(\d+) .*?^\*END\n", drop, text, flags=re.M | re.S)
if removed == 0:
    sys.exit(f"no clock tree net in {spef}")
open(out, "w").write(spoiled)
print(f"spoil_spef: {removed} clock tree nets removed")
