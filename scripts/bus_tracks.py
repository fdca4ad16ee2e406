#!/usr/bin/env python3
# ======================================================================
# bus_tracks.py  Top-level wires crossing each cut of the bus plan
# ======================================================================

import argparse
import re
import sys
from collections import defaultdict

# Tracks across the spine and over one partition column, as derived in
# the bus plan, and the share a cut may use.
SPINE_USABLE_TRACKS = 820
NORTH_M7_USABLE_TRACKS = 2450
CUT_LIMIT = 0.60

BUSES = ["tower", "candidates", "sorter_lists", "configuration", "records",
         "status", "streams", "reset", "clock", "other"]


def fail(message):
    print(f"bus_tracks: {message}", file=sys.stderr)
    sys.exit(2)


def die_size(config):
    try:
        with open(config) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {config}: {error.strerror}")
    match = re.search(r"^export\s+DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
    if not match:
        fail(f"no DIE_AREA in {config}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


# ----------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------
def read_def(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = int(units.group(1))

    partitions = {}
    masters = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{path} has no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        masters[match.group(1)] = match.group(2)
    for match in re.finditer(r"-\s+(\S+)\s+sdf_part\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components.group(1)):
        name, x, y, orient = match.groups()
        index = re.search(r"\[(\d)\\?\]", name)
        if not index:
            fail(f"partition {name} has no index")
        partitions[int(index.group(1))] = (int(x) / dbu, int(y) / dbu, orient)

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail(f"{path} has no NETS section")
    return dbu, partitions, masters, nets.group(1)


def parse_nets(body, dbu):
    """Yield (name, connections, segments) with segments as (layer, x0, y0, x1, y1) in um."""
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        tokens = statement.split()
        name = tokens[1]
        connections = []
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            connections.append((tokens[position + 1], tokens[position + 2]))
            position += 4
        segments = []
        layer = None
        previous = None
        index = position
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = tokens[index + 1]
                previous = None
                index += 2
                if index < len(tokens) and tokens[index] != "(":
                    index += 1
                continue
            if token == "(" and layer is not None:
                x = tokens[index + 1]
                y = tokens[index + 2]
                close = tokens.index(")", index)
                if previous is None:
                    point = (int(x) / dbu, int(y) / dbu)
                else:
                    point = (previous[0] if x == "*" else int(x) / dbu,
                             previous[1] if y == "*" else int(y) / dbu)
                if previous is not None and point != previous:
                    segments.append((layer, previous[0], previous[1], point[0], point[1]))
                previous = point
                index = close + 1
                continue
            if token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
                continue
            if token == "MASK":
                index += 2
                continue
            if token == "+":
                layer = None
            elif layer is not None:
                # A via changes the layer, which the DEF does not name here,
                # so the path is not followed past it.
                previous = None
            index += 1
        yield name, connections, segments


# ----------------------------------------------------------------------
# Bus of a net, from the names along its buffered chain
# ----------------------------------------------------------------------
# Repair splits a long net with buffers and inverters, so the nets on
# either side of one are joined before the bus is named.
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")


def chains(nets, masters):
    parent = {}

    def find(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    by_repeater = defaultdict(list)
    for name, connections, segments in nets:
        find(name)
        for component, pin in connections:
            if REPEATER.match(masters.get(component, "")):
                by_repeater[component].append(name)
    for component, names in by_repeater.items():
        for other in names[1:]:
            parent[find(other)] = find(names[0])

    text = defaultdict(list)
    for name, connections, segments in nets:
        words = [name.replace("\\", "")]
        for component, pin in connections:
            if component == "PIN" or not REPEATER.match(masters.get(component, "")):
                words.append(f"{component.replace(chr(92), '')}/{pin}")
        text[find(name)].extend(words)
    return {name: bus_of(" ".join(text[find(name)])) for name, connections, segments in nets}


def bus_of(text):

    def touches(pattern):
        return re.search(pattern, text) is not None

    if touches(r"/(CLK|clk)(\s|$)|clknet|(^|\s)h?clk(\s|$)"):
        return "clock"
    if touches(r"u_tower_(west|east)|PIN/tower_"):
        return "tower"
    if touches(r"PIN/cand_"):
        return "candidates"
    if touches(r"u_part\[\d\]/res_|u_result_station\[\d\][./]res_"):
        return "records"
    if touches(r"u_sorter\[\d\][./]list_"):
        return "sorter_lists"
    if touches(r"u_part\[\d\]/cfg_|u_cfg_receiver[./]cfg_"):
        return "configuration"
    if touches(r"u_part\[\d\]/sts_|u_result_station|u_counters|u_order_queue"):
        return "status"
    if touches(r"u_cs_(port|station)|u_part\[\d\]/cs_|PIN/cs\d_"):
        return "streams"
    if touches(r"u_reset_ctrl|u_part\[\d\]/rst_n"):
        return "reset"
    return "other"


# ----------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count top-level wires across the cuts of the bus plan.")
    parser.add_argument("def_file", help="routed DEF of sdf_top (6_final.def)")
    parser.add_argument("--part-config", default="flow/sdf_part/config.mk")
    parser.add_argument("--output", help="file for key value lines")
    options = parser.parse_args()

    width, height = die_size(options.part_config)
    dbu, partitions, masters, body = read_def(options.def_file)
    if sorted(partitions) != list(range(6)):
        fail(f"expected sdf_part instances 0 to 5, found {sorted(partitions)}")

    north = [partitions[index] for index in (0, 1, 2)]
    south = [partitions[index] for index in (3, 4, 5)]
    spine_bottom = max(y for x, y, orient in south) + height
    spine_top = min(y for x, y, orient in north)
    north_top = spine_top + height

    columns = sorted((x, x + width) for x, y, orient in north)
    cuts = []
    for column, (x0, x1) in enumerate(columns):
        cuts.append((f"partition {column} west edge", x0))
        cuts.append((f"partition {column} east edge", x1))
        if column < 2:
            cuts.append((f"channel {column}-{column + 1} centre", (x1 + columns[column + 1][0]) / 2))
    cuts.sort(key=lambda cut: cut[1])

    spine = defaultdict(int)
    spine_layers = defaultdict(int)
    over_north = defaultdict(int)
    routed_nets = 0
    nets = list(parse_nets(body, dbu))
    buses = chains(nets, masters)
    for name, connections, segments in nets:
        if not segments:
            continue
        routed_nets += 1
        bus = buses[name]
        for layer, x0, y0, x1, y1 in segments:
            if y0 == y1 and spine_bottom < y0 < spine_top:
                for label, x in cuts:
                    if min(x0, x1) < x < max(x0, x1):
                        spine[(label, bus)] += 1
                        spine_layers[(label, layer)] += 1
            if x0 == x1 and min(y0, y1) < (spine_top + north_top) / 2 < max(y0, y1):
                for column, (left, right) in enumerate(columns):
                    if left <= x0 <= right:
                        over_north[(column, layer, bus)] += 1
    if routed_nets == 0:
        fail(f"{options.def_file} has no routed nets")

    lines = []
    lines.append(f"spine {spine_bottom:.3f} to {spine_top:.3f} um, north row {spine_top:.3f} to {north_top:.3f} um")
    lines.append(f"routed_nets {routed_nets}")
    over_limit = 0
    for label, x in cuts:
        key = label.replace(" ", "_").replace("-", "_")
        total = sum(spine[(label, bus)] for bus in BUSES)
        share = total / SPINE_USABLE_TRACKS
        for bus in BUSES:
            lines.append(f"spine.{key}.{bus} {spine[(label, bus)]}")
        for layer in sorted({layer for (cut, layer) in spine_layers if cut == label}):
            lines.append(f"spine.{key}.{layer} {spine_layers[(label, layer)]}")
        lines.append(f"spine.{key}.x_um {x:.3f}")
        lines.append(f"spine.{key}.total {total}")
        lines.append(f"spine.{key}.share_pct {100 * share:.1f}")
        if share > CUT_LIMIT:
            over_limit += 1
    for column in range(3):
        for layer in sorted({layer for (index, layer, bus) in over_north if index == column}):
            for bus in BUSES:
                count = over_north[(column, layer, bus)]
                if count:
                    lines.append(f"north_row.column{column}.{layer}.{bus} {count}")
        m7 = sum(count for (index, layer, bus), count in over_north.items() if index == column and layer == "M7")
        lines.append(f"north_row.column{column}.M7.total {m7}")
        lines.append(f"north_row.column{column}.M7.share_pct {100 * m7 / NORTH_M7_USABLE_TRACKS:.1f}")
        if m7 / NORTH_M7_USABLE_TRACKS > CUT_LIMIT:
            over_limit += 1
    lines.append(f"cuts_over_limit {over_limit}")
    lines.append(f"result {'PASS' if over_limit == 0 else 'FAIL'}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.output:
        with open(options.output, "w") as file:
            file.write(text)
    sys.exit(0 if over_limit == 0 else 1)


if __name__ == "__main__":
    main()
