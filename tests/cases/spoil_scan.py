# -----------------------------------------------------------------------------
# spoil_scan.py : netlist whose scan chain skips one flop
# -----------------------------------------------------------------------------
# Usage: python3 tests/cases/spoil_scan.py NETLIST OUT_NETLIST
import re
import sys

netlist, out = sys.argv[1:3]
text = open(netlist).read()

flops = []
for match in re.finditer(r"^\s*SDF\w+\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", match.group(2)))
    flops.append((match, pins))
by_scan_input = {pins.get("SI"): (match, pins) for match, pins in flops}

# The flop after the middle one takes its scan input from the middle flop's
# scan input, so the middle flop drops out of its chain.
for match, pins in flops[len(flops) // 2:]:
    if pins.get("QN") in by_scan_input:
        follower, _ = by_scan_input[pins["QN"]]
        block = follower.group(0)
        spoiled = re.sub(r"(\.SI\s*\()\s*" + re.escape(pins["QN"]) + r"\s*\)",
                         lambda found: found.group(1) + pins["SI"] + " )", block)
        text = text[:follower.start()] + spoiled + text[follower.end():]
        print(f"spoil_scan: {match.group(1).strip()} bypassed")
        break
else:
    sys.exit(f"no chained scan flop in {netlist}")
open(out, "w").write(text)
