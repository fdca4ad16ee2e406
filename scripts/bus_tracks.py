#!/usr/bin/env python3
# ======================================================================
# bus_tracks.py  Top-level wires crossing each cut of the bus plan
# ======================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# Share of the usable tracks that a cut may use. The usable tracks are
# derived from the DEF and the technology LEF, as in the bus plan.
CUT_LIMIT = 0.60

# M1 to M3 are left to the pin access and local nets of the top's own
# cells, so no long wire is counted on them.
LOCAL_LAYERS = ("M1", "M2", "M3")

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")

BUSES = ["tower", "candidates", "sorter_lists", "configuration", "records",
         "status", "streams", "reset", "clock", "other"]


def fail(message):
    print(f"bus_tracks: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def die_size(config):
    text = read_text(config)
    match = re.search(r"^export\s+DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
    if not match:
        fail(f"no DIE_AREA in {config}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


def routing_layers(config, order):
    text = read_text(config)
    bounds = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        match = re.search(rf"^export\s+{key}\s*\??=\s*(\S+)", text, re.M)
        if not match or match.group(1) not in order:
            fail(f"no {key} of a known layer in {config}")
        bounds.append(order.index(match.group(1)))
    return order[bounds[0]:bounds[1] + 1]


# ----------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------
class Layer:
    def __init__(self, direction, width, spacings):
        self.direction = direction
        self.width = width
        self.spacings = spacings

    def spacing(self, width):
        """Spacing to a shape of this width at the longest parallel run."""
        return max(spacing for above, spacing in self.spacings if width > above or above == 0)


def read_tech_lef(path):
    """Routing layers in stack order, with direction, width and spacing in um."""
    text = read_text(path)
    layers = {}
    order = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        body = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", body)
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacings = [(0.0, float(value)) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*?((?:WIDTH[\s\d.]+)+);", body)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.\s]+?)(?=WIDTH|$)", table.group(1)):
                values = [float(value) for value in row.split()]
                spacings.append((values[0], values[-1]))
        if not (direction and width and spacings):
            fail(f"routing layer {name} of {path} lacks DIRECTION, WIDTH or a spacing rule")
        layers[name] = Layer(direction.group(1), float(width.group(1)), spacings)
        order.append(name)
    if not order:
        fail(f"{path} has no routing layer")
    return order, layers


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
    return dbu, partitions, masters, nets.group(1), text


def read_tracks(text, dbu):
    """Track positions in um for each layer and axis, X for vertical wires."""
    tracks = defaultdict(set)
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(.*?);", text, re.M):
        axis, start, count, step, rest = match.groups()
        for layer in re.findall(r"LAYER\s+((?:\S+\s*)+)", rest):
            for name in layer.split():
                tracks[(name, axis)].update((int(start) + i * int(step)) / dbu for i in range(int(count)))
    return tracks


def read_vias(text, dbu):
    """Metal rectangles of every via of the VIAS section, relative to its origin."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        rectangles = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            rectangles.append((layer, int(x0), int(y0), int(x1), int(y1)))
        if "+ VIARULE" in statement:
            def numbers(key, count):
                found = re.search(rf"\+ {key}((?: -?\d+){{{count}}})", statement)
                return [int(value) for value in found.group(1).split()] if found else None
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            cut = numbers("CUTSIZE", 2)
            cut_spacing = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            if not (layers and cut and cut_spacing and enclosure):
                fail(f"cannot read the generated via {name}")
            rows, columns = numbers("ROWCOL", 2) or [1, 1]
            origin = numbers("ORIGIN", 2) or [0, 0]
            offset = numbers("OFFSET", 4) or [0, 0, 0, 0]
            half_width = (columns * cut[0] + (columns - 1) * cut_spacing[0]) / 2
            half_height = (rows * cut[1] + (rows - 1) * cut_spacing[1]) / 2
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (layers.group(1), enclosure[0:2], offset[0:2]), (layers.group(3), enclosure[2:4], offset[2:4])):
                centre_x = origin[0] + shift_x
                centre_y = origin[1] + shift_y
                rectangles.append((layer, centre_x - half_width - enclose_x, centre_y - half_height - enclose_y,
                                   centre_x + half_width + enclose_x, centre_y + half_height + enclose_y))
        vias[name] = [(layer, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu) for layer, x0, y0, x1, y1 in rectangles]
    return vias


def read_tech_vias(path):
    """Rectangles of every fixed via of the technology LEF, relative to its
    origin, in um. The power grid's single-cut stacks name these (VIA45 and
    the like) rather than a via of the DEF's VIAS section."""
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", read_text(path), re.M | re.S):
        name, body = match.groups()
        if re.search(r"^\s*VIARULE\b", body, re.M):
            continue
        rectangles = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
            if found:
                if layer is None:
                    fail(f"via {name} of {path} has a RECT before any LAYER")
                rectangles.append((layer, *(float(value) for value in found.groups())))
            elif line.strip().startswith("RECT"):
                fail(f"cannot read a RECT of the via {name} in {path}: {line.strip()}")
        if rectangles:
            vias[name] = rectangles
    return vias


def via_metals(vias, order):
    """The two routing layers of every via that a net's path may name, from
    the technology LEF's fixed vias and the DEF's VIAS section."""
    metals = {}
    for name, rectangles in vias.items():
        layers = {layer for layer, *_ in rectangles if layer in order}
        if len(layers) == 2:
            metals[name] = tuple(sorted(layers, key=order.index))
    return metals


def power_shapes(text, dbu, vias):
    """Every wire, via and rectangle of the special nets, as (layer, x0, y0, x1, y1) in um."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail("the DEF has no SPECIALNETS section, so the power grid is unknown")
    shapes = []
    wiring = re.compile(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW) (\S+) (\d+)((?: \+ \w+(?: \w+)?)*)"
                        r"((?: \( [-\d* ]+\))+)(?: (?!NEW\b)([A-Za-z]\S*))?")
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.append((layer, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
        for layer, points in re.findall(r"\+ POLYGON (\S+)((?: \( -?\d+ -?\d+ \))+)", statement):
            values = [int(value) / dbu for value in re.findall(r"-?\d+", points)]
            shapes.append((layer, min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
        for match in wiring.finditer(statement):
            layer, width, attributes, points, via = match.groups()
            half = int(width) / dbu / 2
            # Special wiring ends flush with its points unless a point
            # gives an extension of its own (DEF: "( x y ext )"). The
            # grid's M6 patches between the rails' V5 and V6 pads are such
            # paths: with the one-cut stacks they run 54 nm upright, and
            # read with half-width extensions they stood 108 nm high and
            # took every M6 track of the spine.
            coordinates = []
            for point in re.findall(r"\( ([-\d* ]+)\)", points):
                values = point.split()
                if len(values) not in (2, 3):
                    fail(f"cannot read the special wiring point ( {point}) on {layer}")
                x = coordinates[-1][0] if values[0] == "*" else int(values[0]) / dbu
                y = coordinates[-1][1] if values[1] == "*" else int(values[1]) / dbu
                extension = int(values[2]) / dbu if len(values) == 3 else 0.0
                coordinates.append((x, y, extension))
            if len(coordinates) == 1 and via is None:
                fail(f"special wiring on {layer} has one point and no via")
            for (xa, ya, ea), (xb, yb, eb) in zip(coordinates, coordinates[1:]):
                if ya == yb:
                    low, high = (ea, eb) if xa <= xb else (eb, ea)
                    shapes.append((layer, min(xa, xb) - low, ya - half, max(xa, xb) + high, ya + half))
                elif xa == xb:
                    low, high = (ea, eb) if ya <= yb else (eb, ea)
                    shapes.append((layer, xa - half, min(ya, yb) - low, xa + half, max(ya, yb) + high))
                else:
                    fail(f"special wiring on {layer} runs diagonally from ({xa}, {ya}) to ({xb}, {yb})")
            if via is not None:
                if via not in vias:
                    fail(f"special wiring uses the via {via}, which neither the VIAS section nor the "
                         f"technology LEF defines")
                if re.match(r" (?:N|S|E|W|FN|FS|FE|FW|DO)\b", statement[match.end():]):
                    fail(f"special wiring places the via {via} rotated or in an array, which is not read here")
                x, y, _ = coordinates[-1]
                for via_layer, vx0, vy0, vx1, vy1 in vias[via]:
                    shapes.append((via_layer, x + vx0, y + vy0, x + vx1, y + vy1))
    if not shapes:
        fail("the special nets hold no shape")
    return shapes


def usable_tracks(positions, low, high, margin, keepouts):
    """Tracks from low + margin to high - margin, and how many of them lie
    strictly inside a keep-out span."""
    inside = sorted(t for t in positions if low + margin <= t <= high - margin)
    spans = []
    for span in sorted(keepouts):
        if spans and span[0] <= spans[-1][1]:
            spans[-1] = (spans[-1][0], max(spans[-1][1], span[1]))
        else:
            spans.append(span)
    taken = 0
    index = 0
    for track in inside:
        while index < len(spans) and spans[index][1] <= track:
            index += 1
        if index < len(spans) and spans[index][0] < track:
            taken += 1
    return len(inside), taken


def parse_nets(body, dbu, metals):
    """Yield (name, connections, segments) with segments as (layer, x0, y0, x1, y1) in um.
    A via at a path's point moves the path to the via's other layer."""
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
                # "*" repeats the coordinate of the path's last point, a
                # via's point included.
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
                if token not in metals:
                    fail(f"net {name} names {token} in its path, which is no via of the technology LEF "
                         f"or the VIAS section")
                lower, upper = metals[token]
                if layer not in (lower, upper):
                    fail(f"net {name} has the via {token} ({lower} to {upper}) on {layer}")
                layer = upper if layer == lower else lower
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
    parser.add_argument("--top-config", default="flow/sdf_top/config.mk")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--output", help="file for key value lines")
    options = parser.parse_args()

    width, height = die_size(options.part_config)
    order, technology = read_tech_lef(options.tech_lef)
    top_layers = routing_layers(options.top_config, order)
    part_layers = routing_layers(options.part_config, order)
    dbu, partitions, masters, body, def_text = read_def(options.def_file)
    if sorted(partitions) != list(range(6)):
        fail(f"expected sdf_part instances 0 to 5, found {sorted(partitions)}")

    north = [partitions[index] for index in (0, 1, 2)]
    south = [partitions[index] for index in (3, 4, 5)]
    spine_bottom = max(y for x, y, orient in south) + height
    spine_top = min(y for x, y, orient in north)
    north_top = spine_top + height
    if spine_top <= spine_bottom:
        fail(f"no spine between the partition rows ({spine_bottom:.3f} to {spine_top:.3f} um)")

    columns = sorted((x, x + width) for x, y, orient in north)

    # Usable tracks
    # Long wires cross the spine on the top's horizontal layers above the
    # local ones, and the north row on its vertical layers above the
    # partition's own. A track is taken when a wire on it would come
    # within spacing of a power-grid shape on the same layer anywhere in
    # the band, because the tower bus and the streams run its full length.
    tracks = read_tracks(def_text, dbu)
    vias = {**read_tech_vias(options.tech_lef), **read_vias(def_text, dbu)}
    shapes = power_shapes(def_text, dbu, vias)
    spine_layers_used = [layer for layer in top_layers
                         if layer not in LOCAL_LAYERS and technology[layer].direction == "HORIZONTAL"]
    north_layers_used = [layer for layer in top_layers
                         if layer not in part_layers and technology[layer].direction == "VERTICAL"]
    if not spine_layers_used or not north_layers_used:
        fail(f"the top's routing layers {top_layers[0]} to {top_layers[-1]} leave no layer for the spine "
             f"or over the partitions")

    capacity = []
    spine_usable = 0
    layer_usable = {}
    def layer_tracks(layer, axis, low, high, margin, band_low, band_high):
        """Tracks of a layer between low and high, and those that the power
        shapes inside the band from band_low to band_high take."""
        rules = technology[layer]
        if not tracks[(layer, axis)]:
            direction = "horizontal" if axis == "Y" else "vertical"
            fail(f"the DEF has no {direction} tracks on {layer}")
        keepouts = []
        for name, x0, y0, x1, y1 in shapes:
            if name != layer or y1 <= band_low or y0 >= band_high:
                continue
            reach = rules.width / 2 + rules.spacing(min(x1 - x0, y1 - y0))
            start, end = (y0, y1) if axis == "Y" else (x0, x1)
            keepouts.append((start - reach, end + reach))
        return usable_tracks(tracks[(layer, axis)], low, high, margin, keepouts)

    for layer in spine_layers_used:
        rules = technology[layer]
        margin = rules.width / 2 + rules.spacing(float("inf"))
        inside, taken = layer_tracks(layer, "Y", spine_bottom, spine_top, margin, spine_bottom, spine_top)
        spine_usable += inside - taken
        layer_usable[layer] = inside - taken
        capacity.append(f"spine.{layer}.tracks {inside}")
        capacity.append(f"spine.{layer}.power_grid {taken}")
        capacity.append(f"spine.{layer}.usable {inside - taken}")
    if spine_usable == 0:
        fail("no usable track across the spine")
    capacity.append(f"spine.usable_tracks {spine_usable}")
    capacity.append(f"spine.limit_tracks {int(CUT_LIMIT * spine_usable)}")

    north_usable = {}
    for column, (left, right) in enumerate(columns):
        north_usable[column] = 0
        for layer in north_layers_used:
            inside, taken = layer_tracks(layer, "X", left, right, 0, spine_top, north_top)
            north_usable[column] += inside - taken
            capacity.append(f"north_row.column{column}.{layer}.tracks {inside}")
            capacity.append(f"north_row.column{column}.{layer}.power_grid {taken}")
            capacity.append(f"north_row.column{column}.{layer}.usable {inside - taken}")
        if north_usable[column] == 0:
            fail(f"no usable track over column {column} of the north row")

    cuts = []
    for column, (x0, x1) in enumerate(columns):
        cuts.append((f"partition {column} west edge", x0))
        cuts.append((f"partition {column} east edge", x1))
        if column < 2:
            cuts.append((f"channel {column}-{column + 1} centre", (x1 + columns[column + 1][0]) / 2))
    cuts.sort(key=lambda cut: cut[1])

    spine = defaultdict(int)
    spine_layers = defaultdict(int)
    spine_local_bus = defaultdict(int)
    over_north = defaultdict(int)
    routed_nets = 0
    nets = list(parse_nets(body, dbu, via_metals(vias, order)))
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
                        if layer in LOCAL_LAYERS and bus != "other":
                            spine_local_bus[label] += 1
            if x0 == x1 and min(y0, y1) < (spine_top + north_top) / 2 < max(y0, y1):
                for column, (left, right) in enumerate(columns):
                    if left <= x0 <= right:
                        over_north[(column, layer, bus)] += 1
    if routed_nets == 0:
        fail(f"{options.def_file} has no routed nets")

    lines = []
    lines.append(f"spine {spine_bottom:.3f} to {spine_top:.3f} um, north row {spine_top:.3f} to {north_top:.3f} um")
    lines.append(f"routed_nets {routed_nets}")
    lines.extend(capacity)
    over_limit = 0
    for label, x in cuts:
        key = label.replace(" ", "_").replace("-", "_")
        # A bus wire that crosses on M2 or M3 still needs a long-wire
        # track, so it counts against the usable tracks too. Local nets of
        # the spine's own cells on those layers do not.
        total = sum(spine[(label, bus)] for bus in BUSES)
        counted = sum(spine_layers[(label, layer)] for layer in spine_layers_used) + spine_local_bus[label]
        share = counted / spine_usable
        for bus in BUSES:
            lines.append(f"spine.{key}.{bus} {spine[(label, bus)]}")
        for layer in sorted({layer for (cut, layer) in spine_layers if cut == label}):
            lines.append(f"spine.{key}.{layer} {spine_layers[(label, layer)]}")
        for layer in spine_layers_used:
            lines.append(f"spine.{key}.{layer}.share_pct "
                         f"{100 * spine_layers[(label, layer)] / layer_usable[layer]:.1f}")
        lines.append(f"spine.{key}.local_layer_bus {spine_local_bus[label]}")
        lines.append(f"spine.{key}.x_um {x:.3f}")
        lines.append(f"spine.{key}.total {total}")
        lines.append(f"spine.{key}.counted {counted}")
        lines.append(f"spine.{key}.share_pct {100 * share:.1f}")
        if share > CUT_LIMIT:
            over_limit += 1
    for column in range(3):
        for layer in sorted({layer for (index, layer, bus) in over_north if index == column}):
            for bus in BUSES:
                count = over_north[(column, layer, bus)]
                if count:
                    lines.append(f"north_row.column{column}.{layer}.{bus} {count}")
        crossing = sum(count for (index, layer, bus), count in over_north.items()
                       if index == column and layer in north_layers_used)
        share = crossing / north_usable[column]
        lines.append(f"north_row.column{column}.usable_tracks {north_usable[column]}")
        lines.append(f"north_row.column{column}.total {crossing}")
        lines.append(f"north_row.column{column}.share_pct {100 * share:.1f}")
        if share > CUT_LIMIT:
            over_limit += 1
    lines.append(f"cuts_over_limit {over_limit}")
    lines.append(f"result {'PASS' if over_limit == 0 else 'FAIL'}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.output:
        os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
        with open(options.output, "w") as file:
            file.write(text)
    sys.exit(0 if over_limit == 0 else 1)


if __name__ == "__main__":
    main()
