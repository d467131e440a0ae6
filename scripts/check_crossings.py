#!/usr/bin/env python3
"""Planned M7 crossings over the slice rows"""

import os
import re
import statistics
import sys
from collections import defaultdict

SLICE_MASTER = "tsc_slice"
RUN_LAYER = "M7"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# net attributes that carry one value, and those that carry none
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET", "ESTCAP", "PATTERN",
                  "ORIGINAL", "XTALK", "FREQUENCY"}
NET_FLAGS = {"FIXEDBUMP"}

failures = 0


def fail(message):
    global failures
    print(f"check: FAIL {message}", flush=True)
    failures += 1


def passed(message):
    print(f"check: ok   {message}", flush=True)


def info(message):
    print(f"check:      {message}", flush=True)


def abort(message):
    print(f"check: FAIL {message}", flush=True)
    print("check: cannot run", flush=True)
    sys.exit(1)


def setting(name, required=True):
    value = os.environ.get(name, "").strip()
    if required and not value:
        abort(f"{name} is not set")
    return value


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        abort(f"{path} is missing or empty")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def stem_of(port):
    return re.sub(r"[\[\]]", "_", port)


def um(value, unit):
    return value / unit


class DefError(Exception):
    pass


class Layout:
    """Slices, ports, landing buffers and net wiring of one DEF."""

    def __init__(self):
        self.unit = None
        self.die = None
        self.track_step = {}
        self.gcell_step = None
        self.slices = []
        self.ports = set()
        self.landing = set()
        self.via_layers = {}
        self.net_use = {}
        self.instance_nets = defaultdict(set)
        self.net_pins = {}
        self.run_segments = defaultdict(list)
        self.channel_nets = defaultdict(set)
        self.channels = []
        self.channel_rows = []
        self.rows = {}
        self.net_count = None


def tokens_of(lines):
    """Yield each statement of a section as a token list."""
    statement = []
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not statement:
            return
        statement.extend(words)
        if statement[-1] == ";":
            yield number, statement
            statement = []
    raise DefError("the file ends inside a section")


def via_layer_guess(name):
    match = re.match(r"(?i)^via(\d)_?(\d)(_|$)", name)
    if match:
        return (f"M{match.group(1)}", f"M{match.group(2)}")
    return None


def read_vias(layout, statements):
    for number, words in statements:
        if words[0] != "-":
            raise DefError(f"line {number}: via statement without a name")
        metals = []
        if "LAYERS" in words:
            position = words.index("LAYERS")
            metals = [words[position + 1], words[position + 3]]
        else:
            for position, word in enumerate(words):
                if word == "RECT" and re.match(r"^M\d+$", words[position + 1]):
                    if words[position + 1] not in metals:
                        metals.append(words[position + 1])
        if len(metals) != 2:
            raise DefError(f"line {number}: the layers of via {words[1]} cannot be read")
        layout.via_layers[words[1]] = tuple(metals)


def read_components(layout, statements):
    for number, words in statements:
        if words[0] != "-" or len(words) < 4:
            raise DefError(f"line {number}: component statement cannot be read")
        name = unescape(words[1])
        if name.startswith("landing_"):
            layout.landing.add(name)
        if words[2] != SLICE_MASTER:
            continue
        place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not place or words[place[0] + 1] != "(":
            raise DefError(f"line {number}: slice {name} is not placed")
        position = place[0]
        x, y, orient = int(words[position + 2]), int(words[position + 3]), words[position + 5]
        if orient not in ORIENTS:
            raise DefError(f"line {number}: slice {name} has orientation {orient}")
        layout.slices.append({"name": name, "x": x, "y": y, "orient": orient})


def read_pins(layout, statements):
    for number, words in statements:
        if words[0] != "-":
            raise DefError(f"line {number}: pin statement cannot be read")
        layout.ports.add(unescape(words[1]))


def point_of(words, position, previous, number):
    """Return the point at words[position] == '(' and the index after it."""
    end = words.index(")", position)
    values = words[position + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"line {number}: point ( {' '.join(values)} ) cannot be read")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError(f"line {number}: a '*' point has no point before it")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    return tuple(coordinates), end + 1


class NetReader:
    """Parse the NETS statements, keeping the run layer's wire and the channel wire."""

    def __init__(self, layout, keep_wire):
        self.layout = layout
        self.keep_wire = keep_wire

    def segment(self, net, layer, start, end, number):
        if start == end:
            return
        if start[0] != end[0] and start[1] != end[1]:
            raise DefError(f"line {number}: net {net} has a diagonal segment")
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        if layer == RUN_LAYER:
            self.layout.run_segments[net].append((x0, x1, y0, y1))
        self.channel_touch(net, x0, x1, y0, y1)

    def channel_touch(self, net, x0, x1, y0, y1):
        for index, (cx0, cx1, cy0, cy1) in enumerate(self.layout.channels):
            if x1 > cx0 and x0 < cx1 and y1 > cy0 and y0 < cy1:
                self.layout.channel_nets[index].add(net)

    def via(self, layer, name, number):
        layers = self.layout.via_layers.get(name) or via_layer_guess(name)
        if layers is None:
            raise DefError(f"line {number}: via {name} has no known layers")
        if layer == layers[0]:
            return layers[1]
        if layer == layers[1]:
            return layers[0]
        raise DefError(f"line {number}: via {name} does not touch {layer}")

    def routing(self, net, words, position, number):
        """Parse the wiring from words[position], the first layer; return the index after it."""
        layer = None
        previous = None
        expect_layer = True
        while position < len(words):
            word = words[position]
            if word in ("+", ";"):
                return position
            if expect_layer:
                layer = word
                previous = None
                expect_layer = False
                position += 1
                if words[position] == "TAPER":
                    position += 1
                elif words[position] == "TAPERRULE":
                    position += 2
                if words[position] == "STYLE":
                    position += 2
                continue
            if word == "NEW":
                expect_layer = True
                position += 1
            elif word == "(":
                point, position = point_of(words, position, previous, number)
                if previous is not None and self.keep_wire:
                    self.segment(net, layer, previous, point, number)
                previous = point
            elif word == "MASK":
                position += 2
            elif word == "VIRTUAL":
                if words[position + 1] != "(":
                    raise DefError(f"line {number}: VIRTUAL without a point in net {net}")
                previous, position = point_of(words, position + 1, previous, number)
            elif word == "RECT":
                if words[position + 1] != "(" or words[position + 6] != ")":
                    raise DefError(f"line {number}: RECT cannot be read in net {net}")
                position += 7
            else:
                if previous is None:
                    raise DefError(f"line {number}: via {word} without a point in net {net}")
                if self.keep_wire:
                    self.channel_touch(net, previous[0], previous[0] + 1, previous[1], previous[1] + 1)
                layer = self.via(layer, word, number)
                position += 1
                if position < len(words) and words[position] in ORIENTS:
                    position += 1
        raise DefError(f"line {number}: net {net} ends without ';'")

    def read(self, statements):
        count = 0
        for number, words in statements:
            if words[0] != "-" or len(words) < 3:
                raise DefError(f"line {number}: net statement cannot be read")
            net = unescape(words[1])
            count += 1
            position = 2
            use = "SIGNAL"
            pins = []
            while words[position] in ("(", "MUSTJOIN"):
                if words[position] == "MUSTJOIN":
                    position += 1
                    continue
                end = words.index(")", position)
                if end - position < 3:
                    raise DefError(f"line {number}: connection of net {net} cannot be read")
                instance = unescape(words[position + 1])
                if instance.startswith("landing_"):
                    self.layout.instance_nets[instance].add(net)
                pins.append(f"{instance}/{words[position + 2]}" if instance != "PIN" else words[position + 2])
                position = end + 1
            while words[position] != ";":
                if words[position] != "+":
                    raise DefError(f"line {number}: '{words[position]}' in net {net} cannot be read")
                keyword = words[position + 1]
                if keyword in ROUTE_KEYWORDS:
                    position = self.routing(net, words, position + 2, number)
                elif keyword == "USE":
                    use = words[position + 2]
                    position += 3
                elif keyword in NET_ATTRIBUTES:
                    position += 3
                elif keyword in NET_FLAGS:
                    position += 2
                elif keyword == "PROPERTY":
                    position += 2
                    while words[position] not in ("+", ";"):
                        position += 1
                else:
                    raise DefError(f"line {number}: net {net} has '+ {keyword}' which the check does not read")
            self.layout.net_use[net] = use
            self.layout.net_pins[net] = " ".join(pins[:4]) + (" ..." if len(pins) > 4 else "")
        return count


def skip_section(lines, name):
    for number, line in lines:
        if line.startswith("END") and line.split()[:2] == ["END", name]:
            return
    raise DefError(f"the file ends inside {name}")


def place_slices(layout, lef_size):
    """Outline each slice, group them into rows and find the channels between them."""
    width, height = (round(value * layout.unit) for value in lef_size)
    for part in layout.slices:
        across, up = (width, height) if part["orient"] in ("N", "S", "FN", "FS") else (height, width)
        part["box"] = (part["x"], part["x"] + across, part["y"], part["y"] + up)
    middle = (layout.die[2] + layout.die[3]) / 2
    for part in layout.slices:
        box = part["box"]
        part["row"] = "south" if (box[2] + box[3]) / 2 < middle else "north"
        layout.rows.setdefault(part["row"], []).append(part)
    for row, parts in layout.rows.items():
        parts.sort(key=lambda part: part["box"][0])
        bottom = min(part["box"][2] for part in parts)
        top = max(part["box"][3] for part in parts)
        for left, right in zip(parts, parts[1:]):
            if right["box"][0] > left["box"][1]:
                layout.channels.append((left["box"][1], right["box"][0], bottom, top))
                layout.channel_rows.append((row, left["name"], right["name"]))


def read_def(path, lef_size, keep_wire):
    layout = Layout()
    with open(path) as handle:
        lines = enumerate(handle, start=1)
        try:
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                head = words[0]
                if head == "UNITS":
                    layout.unit = int(words[3])
                elif head == "DIEAREA":
                    values = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    if len(values) != 4:
                        raise DefError(f"line {number}: DIEAREA is not a rectangle")
                    layout.die = (values[0], values[2], values[1], values[3])
                elif head == "TRACKS":
                    for layer in words[words.index("LAYER") + 1:-1]:
                        layout.track_step.setdefault((layer, words[1]), int(words[words.index("STEP") + 1]))
                elif head == "GCELLGRID":
                    step = int(words[words.index("STEP") + 1])
                    if step > 1:
                        layout.gcell_step = max(layout.gcell_step or 0, step)
                elif head == "VIAS":
                    read_vias(layout, tokens_of(lines))
                elif head == "COMPONENTS":
                    read_components(layout, tokens_of(lines))
                    if layout.unit is None or layout.die is None:
                        raise DefError("UNITS or DIEAREA missing ahead of COMPONENTS")
                    if not layout.slices:
                        raise DefError(f"no {SLICE_MASTER} components")
                    place_slices(layout, lef_size)
                elif head == "PINS":
                    read_pins(layout, tokens_of(lines))
                elif head == "SPECIALNETS":
                    skip_section(lines, "SPECIALNETS")
                elif head == "NETS":
                    if not layout.slices:
                        raise DefError("NETS ahead of COMPONENTS")
                    layout.net_count = NetReader(layout, keep_wire).read(tokens_of(lines))
                elif head in ("BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                              "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"):
                    skip_section(lines, head)
        except (DefError, ValueError, IndexError) as error:
            abort(f"{path}: {error}")
    if layout.net_count is None:
        abort(f"{path} has no NETS section")
    return layout


def read_lef_size(path):
    text = open(readable(path)).read()
    match = re.search(r"^\s*MACRO\s+%s\b(.*?)^\s*END\s+%s\b" % (SLICE_MASTER, SLICE_MASTER), text, re.S | re.M)
    if not match:
        abort(f"{path} has no macro {SLICE_MASTER}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(1))
    if not size:
        abort(f"{path}: {SLICE_MASTER} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def read_plan(path):
    plan = {}
    with open(readable(path)) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            try:
                if len(words) != 4 or words[1] not in ("south", "north"):
                    raise ValueError
                x, spacing = float(words[2]), float(words[3])
                if spacing <= 0:
                    raise ValueError
            except ValueError:
                abort(f"{path} line {number} cannot be read: {text}")
            if words[0] in plan:
                abort(f"{path} line {number}: {words[0]} is planned twice")
            plan[words[0]] = {"port": words[0], "row": words[1], "x": x, "spacing": spacing}
    if not plan:
        abort(f"{path} lists no planned runs")
    return plan


def read_guide(path):
    """Return the guide boxes by net, each as (layer, x0, x1, y0, y1)."""
    boxes = defaultdict(list)
    net = None
    inside = False
    with open(readable(path)) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if not inside and len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif not inside and words == ["("] and net is not None:
                inside = True
            elif inside and words == [")"]:
                inside = False
                net = None
            elif inside and len(words) == 5:
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    abort(f"{path} line {number} cannot be read: {line.strip()}")
                boxes[net].append((words[4], x0, x1, y0, y1))
            else:
                abort(f"{path} line {number} cannot be read: {line.strip()}")
    if inside:
        abort(f"{path} ends inside the guide of {net}")
    if not boxes:
        abort(f"{path} holds no guides")
    return boxes


def landing_instance(layout, stem):
    """Find landing_STEM, or the name with the number that the router's buffering appends."""
    name = f"landing_{stem}"
    if name in layout.landing:
        return name, None
    numbered = [candidate for candidate in layout.landing
                if candidate.startswith(name) and re.fullmatch(r"\d+", candidate[len(name):])]
    if len(numbered) == 1:
        return numbered[0], None
    if numbered:
        return None, f"{len(numbered)} instances {name}<number>"
    return None, f"no instance {name}"


def median(values):
    return statistics.median(values) if values else None


def show(value):
    return "none" if value is None else f"{value:.3f}"


def x_list(pieces, unit):
    values = []
    for x0, x1, _, _ in pieces:
        text = f"{um(x0, unit):.3f}" if x0 == x1 else f"{um(x0, unit):.3f}-{um(x1, unit):.3f}"
        if text not in values:
            values.append(text)
    return " ".join(values)


def clip_wire(segment, box):
    """Clip a centreline segment to the slice's inside; None when it does not cross it."""
    x0, x1, y0, y1 = segment
    bx0, bx1, by0, by1 = box
    if x0 == x1:
        if not bx0 < x0 < bx1 or min(y1, by1) <= max(y0, by0):
            return None
        return (x0, x1, max(y0, by0), min(y1, by1))
    if not by0 < y0 < by1 or min(x1, bx1) <= max(x0, bx0):
        return None
    return (max(x0, bx0), min(x1, bx1), y0, y1)


def nearest_neighbours(pieces):
    """For each (net, x0, x1, y0, y1) over one slice, the least x distance to another net's piece
    whose y span overlaps, and that net."""
    order = sorted(range(len(pieces)), key=lambda index: pieces[index][1])
    widest = max((piece[2] - piece[1] for piece in pieces), default=0)
    result = {}
    for rank, index in enumerate(order):
        net, x0, x1, y0, y1 = pieces[index]
        best, neighbour = None, None
        for step in (1, -1):
            other_rank = rank + step
            while 0 <= other_rank < len(order):
                other = pieces[order[other_rank]]
                if step == 1:
                    gap = max(0, other[1] - x1)
                    if best is not None and other[1] - x1 >= best:
                        break
                else:
                    gap = max(0, x0 - other[2])
                    if best is not None and x0 - other[1] - widest >= best:
                        break
                if other[0] != net and min(y1, other[4]) > max(y0, other[3]):
                    if best is None or gap < best:
                        best, neighbour = gap, other[0]
                other_rank += step
        result[index] = (best, neighbour)
    return result


def cross_slices(layout):
    """Cut each signal net's run-layer wire to the slices that it crosses, and find the nearest
    other net's wire over the same slice. Return the pieces and distances by net and slice."""
    over = defaultdict(list)
    for net, segments in layout.run_segments.items():
        if layout.net_use.get(net) in ("POWER", "GROUND"):
            continue
        for segment in segments:
            for part in layout.slices:
                piece = clip_wire(segment, part["box"])
                if piece:
                    over[part["name"]].append((net, *piece))
    crossing = defaultdict(lambda: defaultdict(list))
    distance = defaultdict(dict)
    for name, pieces in over.items():
        for index, (best, neighbour) in nearest_neighbours(pieces).items():
            net = pieces[index][0]
            crossing[net][name].append(pieces[index][1:])
            held = distance[net].get(name, (None, None))
            if best is not None and (held[0] is None or best < held[0]):
                held = (best, neighbour)
            distance[net][name] = held
    return crossing, distance


def routed_check(layout, plan, tolerance, report):
    unit = layout.unit
    slice_row = {part["name"]: part["row"] for part in layout.slices}
    crossing, distance = cross_slices(layout)

    # match each planned port to its run
    planned = {}
    missing = []
    for entry in plan.values():
        if entry["port"] not in layout.ports:
            missing.append((entry, "no such port"))
            continue
        instance, problem = landing_instance(layout, stem_of(entry["port"]))
        if instance is None:
            missing.append((entry, problem))
            continue
        nets = [net for net in sorted(layout.instance_nets[instance])
                if any(slice_row[name] == entry["row"] for name in crossing.get(net, {}))]
        if not nets:
            elsewhere = [f"{net} at x {x_list(sorted(set(layout.run_segments[net])), unit)}"
                         for net in sorted(layout.instance_nets[instance]) if layout.run_segments.get(net)]
            where = f", {RUN_LAYER} off the slices: {'; '.join(elsewhere)}" if elsewhere else ""
            missing.append((entry, f"neither net of {instance} has {RUN_LAYER} over the {entry['row']} row{where}"))
            continue
        if len(nets) > 1:
            missing.append((entry, f"both nets of {instance} cross the {entry['row']} row"))
            continue
        if (nets[0], entry["row"]) in planned:
            missing.append((entry, f"its run {nets[0]} is also planned for {planned[(nets[0], entry['row'])]['port']}"))
            continue
        entry["net"] = nets[0]
        planned[(nets[0], entry["row"])] = entry

    lines = [f"# {RUN_LAYER} wire over the slices, routed: net, row, slice, planned port, use, x (um), "
             "nearest neighbour distance (um), nearest neighbour"]
    unplanned = defaultdict(list)
    close = defaultdict(list)
    off = defaultdict(list)
    distances = defaultdict(list)
    all_distances = defaultdict(list)
    for net in sorted(crossing):
        for name in sorted(crossing[net]):
            row = slice_row[name]
            entry = planned.get((net, row))
            best, neighbour = distance[net][name]
            xs = x_list(crossing[net][name], unit)
            use = layout.net_use.get(net, "SIGNAL").lower()
            lines.append(f"{net} {row} {name} {entry['port'] if entry else '-'} {use} {xs} "
                         f"{show(None if best is None else um(best, unit))} {neighbour or '-'}")
            if best is not None:
                all_distances[row].append(um(best, unit))
            if entry is None:
                unplanned[row].append(f"{net} x {xs} over {name} ({layout.net_pins.get(net, '')})")
                continue
            if best is not None:
                distances[row].append(um(best, unit))
                if um(best, unit) < entry["spacing"] - tolerance:
                    close[row].append(f"{entry['port']} ({net}) {um(best, unit):.3f} um from {neighbour}, "
                                      f"planned {entry['spacing']:.3f}")
            target = round(entry["x"] * unit)
            strays = [piece for piece in crossing[net][name]
                      if max(abs(piece[0] - target), abs(piece[1] - target)) > tolerance * unit]
            if strays:
                off[row].append(f"{entry['port']} ({net}) at x {x_list(strays, unit)} over {name}, "
                                f"planned {entry['x']:.3f}")

    # per-row verdicts
    for row in sorted(layout.rows):
        runs = [entry for entry in planned.values() if entry["row"] == row]
        crossing_nets = {net for net in crossing for name in crossing[net] if slice_row[name] == row}
        info(f"{row} row: {len(layout.rows[row])} slices, {len(crossing_nets)} nets with {RUN_LAYER} over them, "
             f"{len(runs)} planned runs found of {sum(entry['row'] == row for entry in plan.values())} planned")
        info(f"{row} row: planned runs' nearest neighbour least {show(min(distances[row], default=None))} um, "
             f"median {show(median(distances[row]))} um; every net's least {show(min(all_distances[row], default=None))} "
             f"um, median {show(median(all_distances[row]))} um")
        verdict(row, unplanned[row], f"unplanned signal nets with {RUN_LAYER} over the slices")
        verdict(row, close[row], "planned runs closer to a neighbour than their plan's spacing")
        verdict(row, off[row], "planned runs off their planned x")
    verdict("plan", [f"{entry['port']} {entry['row']}: {problem}" for entry, problem in missing],
            f"planned ports without a run on {RUN_LAYER} over their row")
    channels(layout, lines)
    write_report(report, lines)


def guide_check(layout, plan, guides, tolerance, report):
    unit = layout.unit
    gcell = layout.gcell_step or min(min(box[2] - box[1], box[4] - box[3]) for boxes in guides.values() for box in boxes)
    info(f"gcell {um(gcell, unit):.3f} um; x tolerance {um(gcell, unit) + tolerance:.3f} um")
    margin = gcell / 2
    slice_row = {part["name"]: part["row"] for part in layout.slices}

    # Count a guide box over a slice only where it covers a whole gcell inside the slice. The gcells
    # along a slice's edge, which hold the slice's pins, reach over the edge by up to a gcell.
    crossing = defaultdict(lambda: defaultdict(list))
    for net, boxes in guides.items():
        if layout.net_use.get(net) in ("POWER", "GROUND"):
            continue
        for layer, x0, x1, y0, y1 in boxes:
            for index, (cx0, cx1, cy0, cy1) in enumerate(layout.channels):
                if x1 > cx0 + margin and x0 < cx1 - margin and y1 > cy0 and y0 < cy1:
                    layout.channel_nets[index].add(net)
            if layer != RUN_LAYER:
                continue
            for part in layout.slices:
                bx0, bx1, by0, by1 = part["box"]
                if min(x1, bx1) - max(x0, bx0) >= gcell and min(y1, by1) - max(y0, by0) >= gcell:
                    crossing[net][part["name"]].append((max(x0, bx0), min(x1, bx1), max(y0, by0), min(y1, by1)))

    planned = {}
    missing = []
    for entry in plan.values():
        if entry["port"] not in layout.ports:
            missing.append((entry, "no such port"))
            continue
        instance, problem = landing_instance(layout, stem_of(entry["port"]))
        if instance is None:
            missing.append((entry, problem))
            continue
        nets = [net for net in sorted(layout.instance_nets[instance])
                if any(slice_row[name] == entry["row"] for name in crossing.get(net, {}))]
        if len(nets) != 1:
            elsewhere = []
            for net in sorted(layout.instance_nets[instance]):
                spans = sorted({f"{um(box[1], unit):.2f}-{um(box[2], unit):.2f}" for box in guides.get(net, [])
                                if box[0] == RUN_LAYER})
                if spans:
                    elsewhere.append(f"{net} at x {' '.join(spans[:4])}{' ...' if len(spans) > 4 else ''}")
            where = f", {RUN_LAYER} guides off the slices: {'; '.join(elsewhere)}" if elsewhere and not nets else ""
            missing.append((entry, f"{len(nets)} nets of {instance} have {RUN_LAYER} guides over the {entry['row']} row{where}"))
            continue
        entry["net"] = nets[0]
        planned[(nets[0], entry["row"])] = entry

    lines = [f"# {RUN_LAYER} guides over the slices, global route: net, row, slice, planned port, use, "
             "guide x spans (um), guide y covered over the slice (um)"]
    unplanned = defaultdict(list)
    off = defaultdict(list)
    coverage = defaultdict(list)
    for net in sorted(crossing):
        for name in sorted(crossing[net]):
            row = slice_row[name]
            entry = planned.get((net, row))
            boxes = crossing[net][name]
            spans = " ".join(sorted({f"{um(x0, unit):.2f}-{um(x1, unit):.2f}" for x0, x1, _, _ in boxes}))
            covered = covered_length(boxes)
            use = layout.net_use.get(net, "SIGNAL").lower()
            lines.append(f"{net} {row} {name} {entry['port'] if entry else '-'} {use} {spans} {um(covered, unit):.2f}")
            if entry is None:
                unplanned[row].append(f"{net} x {spans} over {name} ({layout.net_pins.get(net, '')})")
                continue
            target = entry["x"] * unit
            reach = gcell + tolerance * unit
            strays = [box for box in boxes if box[0] < target - reach or box[1] > target + reach]
            if strays:
                off[row].append(f"{entry['port']} ({net}) guide x "
                                f"{' '.join(f'{um(b[0], unit):.2f}-{um(b[1], unit):.2f}' for b in strays)} over {name}, "
                                f"planned {entry['x']:.3f}")
            part = next(part for part in layout.slices if part["name"] == name)
            coverage[row].append(covered / (part["box"][3] - part["box"][2]))

    for row in sorted(layout.rows):
        runs = [entry for entry in planned.values() if entry["row"] == row]
        crossing_nets = {net for net in crossing for name in crossing[net] if slice_row[name] == row}
        full = sum(share >= 0.999 for share in coverage[row])
        info(f"{row} row: {len(layout.rows[row])} slices, {len(crossing_nets)} nets with {RUN_LAYER} guides over them, "
             f"{len(runs)} planned runs found of {sum(entry['row'] == row for entry in plan.values())} planned")
        info(f"{row} row: guide coverage of the planned runs' slice crossings: {full} of {len(coverage[row])} whole, "
             f"least {show(min(coverage[row], default=None))}, median {show(median(coverage[row]))}")
        verdict(row, unplanned[row], f"unplanned signal nets with {RUN_LAYER} guides over the slices")
        verdict(row, off[row], "planned runs whose guides leave their planned x by more than a gcell")
    verdict("plan", [f"{entry['port']} {entry['row']}: {problem}" for entry, problem in missing],
            f"planned ports without {RUN_LAYER} guides over their row")
    channels(layout, lines)
    write_report(report, lines)


def covered_length(boxes):
    spans = sorted((y0, y1) for _, _, y0, y1 in boxes)
    total, reach = 0, None
    for y0, y1 in spans:
        if reach is None or y0 > reach:
            total += y1 - y0
            reach = y1
        elif y1 > reach:
            total += y1 - reach
            reach = y1
    return total


def verdict(row, items, what):
    for item in items:
        info(f"{row}: {item}")
    if items:
        shown = "; ".join(items[:3]) + ("; ..." if len(items) > 3 else "")
        fail(f"{row}: {len(items)} {what} ({shown})")
    else:
        passed(f"{row}: no {what}")


def channels(layout, lines):
    lines.append("# signal nets with wire inside the channels between the slices of a row")
    for index, (row, left, right) in enumerate(layout.channel_rows):
        nets = sorted(net for net in layout.channel_nets[index] if layout.net_use.get(net) not in ("POWER", "GROUND"))
        x0, x1 = (um(value, layout.unit) for value in layout.channels[index][:2])
        info(f"{row} channel {x0:.2f}-{x1:.2f} um between {left} and {right}: {len(nets)} signal nets")
        lines.append(f"channel {row} {x0:.3f} {x1:.3f} {len(nets)} " + " ".join(nets))


def write_report(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    info(f"report in {path}")


def main():
    stage = setting("CHECK_STAGE")
    if stage not in ("route", "grt"):
        abort(f"CHECK_STAGE is {stage}, not route or grt")
    layout_path = readable(setting("CHECK_DEF"))
    lef_size = read_lef_size(setting("CHECK_SLICE_LEF"))
    plan_path = setting("CHECK_PLAN")
    report = setting("CHECK_REPORT")
    plan = read_plan(plan_path)
    guide_path = readable(setting("CHECK_GUIDE")) if stage == "grt" else None
    print(f"check: crossings over the slice rows at {stage}, plan {plan_path} ({len(plan)} runs)", flush=True)

    info(f"reading {layout_path}")
    layout = read_def(layout_path, lef_size, keep_wire=(stage == "route"))
    step = layout.track_step.get((RUN_LAYER, "X"))
    if not step:
        abort(f"{layout_path} has no X tracks on {RUN_LAYER}")
    tolerance = step / 2 / layout.unit
    info(f"read {layout_path}: {layout.net_count} nets, {len(layout.slices)} slices, "
         f"{len(layout.landing)} landing buffers, half a {RUN_LAYER} track {tolerance:.3f} um")
    for row in sorted(layout.rows):
        names = ", ".join(part["name"] for part in layout.rows[row])
        info(f"{row} row: {names}")

    if stage == "route":
        routed_check(layout, plan, tolerance, report)
    else:
        info(f"reading {guide_path}")
        guides = read_guide(guide_path)
        info(f"read {guide_path}: guides of {len(guides)} nets")
        guide_check(layout, plan, guides, tolerance, report)

    if failures:
        print(f"check: {failures} failed")
        sys.exit(1)
    print("check: all passed")


if __name__ == "__main__":
    main()
