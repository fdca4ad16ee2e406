#!/usr/bin/env python3
# ======================================================================
# flat_tracks_crowded.py  Deliberate test bug: spine crowded past 60%
# ======================================================================
# Writes a routed top-level DEF with the six partitions in place and 520
# tower-bus wires on M4 and M6 across the full spine, 63% of the usable
# tracks at every cut. The track count of the bus plan must then fail.

import sys

if len(sys.argv) != 2:
    sys.exit("usage: python3 tests/faults/flat_tracks_crowded.py OUT.def")

dbu = 1000
partitions = [(4320, 125280, "N"), (193968, 125280, "N"), (383616, 125280, "N"),
              (4320, 4050, "FS"), (193968, 4050, "FS"), (383616, 4050, "FS")]
wires = 520

lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN sdf_top ;",
         f"UNITS DISTANCE MICRONS {dbu} ;", "DIEAREA ( 0 0 ) ( 565920 221130 ) ;"]

lines.append(f"COMPONENTS {len(partitions) + 2 * wires} ;")
for index, (x, y, orient) in enumerate(partitions):
    lines.append(f"    - u_part\\[{index}\\] sdf_part + FIXED ( {x} {y} ) {orient} ;")
for bit in range(wires):
    y = 96000 + bit * 54
    lines.append(f"    - u_tower_west.tower_out\\[{bit}\\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 {y} ) N ;")
    lines.append(f"    - u_tower_east.tower_out\\[{bit}\\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 562000 {y} ) N ;")
lines.append("END COMPONENTS")

lines.append(f"NETS {wires} ;")
for bit in range(wires):
    y = 96000 + bit * 54
    layer = "M4" if bit % 2 else "M6"
    lines.append(f"    - tower_mid\\[{bit}\\] ( u_tower_west.tower_out\\[{bit}\\]$_SDFF_PN0_ QN )"
                 f" ( u_tower_east.tower_out\\[{bit}\\]$_SDFF_PN0_ D ) + USE SIGNAL")
    lines.append(f"      + ROUTED {layer} ( 2000 {y} ) ( 562000 * ) ;")
lines.append("END NETS")
lines.append("END DESIGN")

with open(sys.argv[1], "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"flat_tracks_crowded: {sys.argv[1]} holds {wires} spine wires at every cut")
