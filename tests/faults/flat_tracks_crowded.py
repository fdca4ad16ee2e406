#!/usr/bin/env python3
# ======================================================================
# flat_tracks_crowded.py  Deliberate test bug: spine crowded past 60%
# ======================================================================
# Adds 520 routed tower-bus wires on M4 and M6 along the whole spine of
# the top's routed DEF, in place. Against the spine's 803 usable tracks
# that is 65% of every spine cut before the design's own wires, so the track count
# of the bus plan must fail. The spine lies between the two partition
# rows, as the track count finds it.

import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: python3 tests/faults/flat_tracks_crowded.py DEF [PART_CONFIG]")
path = sys.argv[1]
config = sys.argv[2] if len(sys.argv) == 3 else "flow/sdf_part/config.mk"
wires = 520

# Partition height
with open(config) as file:
    area = re.search(r"^export\s+DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", file.read(), re.M)
if not area:
    sys.exit(f"flat_tracks_crowded: no DIE_AREA in {config}")
height = float(area.group(4)) - float(area.group(2))

# Die and partition rows
with open(path) as file:
    text = file.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
count = re.search(r"^NETS (\d+) ;", text, re.M)
if not (units and die and count) or "\nEND NETS" not in text:
    sys.exit(f"flat_tracks_crowded: {path} lacks UNITS, DIEAREA or NETS")
dbu = int(units.group(1))
rows = sorted(int(y) for y in re.findall(r"-\s+\S+\s+sdf_part\s+\+\s+\w+\s+\(\s*-?\d+\s+(-?\d+)\s*\)", text))
if len(rows) != 6:
    sys.exit(f"flat_tracks_crowded: {path} places {len(rows)} partitions, not 6")
spine_bottom = rows[2] + round(height * dbu)
spine_top = rows[3]
if spine_top <= spine_bottom:
    sys.exit(f"flat_tracks_crowded: no spine between the rows of {path}")

# Crowding wires, spread evenly across the spine
west = int(die.group(1))
east = int(die.group(3))
pitch = (spine_top - spine_bottom) / (wires + 1)
nets = []
for bit in range(wires):
    y = spine_bottom + round((bit + 1) * pitch)
    layer = "M4" if bit % 2 else "M6"
    nets.append(f"    - u_tower_west.crowded\\[{bit}\\] + USE SIGNAL\n"
                f"      + ROUTED {layer} ( {west} {y} ) ( {east} * ) ;\n")

text = text[:count.start()] + f"NETS {int(count.group(1)) + wires} ;" + text[count.end():]
end = text.index("\nEND NETS") + 1
text = text[:end] + "".join(nets) + text[end:]
with open(path, "w") as file:
    file.write(text)
print(f"flat_tracks_crowded: {wires} tower wires added across the spine of {path}, "
      f"{spine_bottom / dbu:.3f} to {spine_top / dbu:.3f} um")
