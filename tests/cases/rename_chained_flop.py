#!/usr/bin/env python3
# deliberate test bug: the first scan flop of a placed DEF takes a spare's name, so the floorplan check must find a spare flop on a chain
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^\s*-\s+(\S+)\s+SDFHx\d_ASAP7_75t_S?L\b", text, re.M)
if not match or match.group(1).startswith("spare_g"):
    raise SystemExit("rename_chained_flop: no scan flop found to rename")
name = match.group(1)
renamed = "spare_g99_SDFHx1_9"
count = len(re.findall(r"(?<=[\s(])" + re.escape(name) + r"(?=\s)", text))
text = re.sub(r"(?<=[\s(])" + re.escape(name) + r"(?=\s)", renamed, text)
open(target, "w").write(text)
print(f"rename_chained_flop: {name} renamed {renamed} in {count} places")
