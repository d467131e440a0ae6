#!/usr/bin/env python3
"""Clock wiring against the base layout"""

import os
import re
import sys
import time
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# net attributes that carry one value, and those that carry none
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET", "ESTCAP", "PATTERN",
                  "ORIGINAL", "XTALK", "FREQUENCY"}
NET_FLAGS = {"FIXEDBUMP"}

# A net that a buffer, inverter or clock gate drives from a clock net is a
# clock net too, whether or not the DEF marks it USE CLOCK.
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")
TREE_OUTPUTS = {"Y", "GCLK"}

HEADER_END = re.compile(rb"(^|\s)\+(\s|$)")
CONNECTION = re.compile(rb"\(\s*(\S+)\s+(\S+)\s*\)")
USE = re.compile(rb"\+\s+USE\s+(\S+)")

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


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        abort(f"{name} is not set")
    return value


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        abort(f"{path} is missing or empty")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def such_as(items, count=3):
    text = ", ".join(items[:count])
    return text + (", ..." if len(items) > count else "")


class DefError(Exception):
    pass


def via_layer_guess(name):
    match = re.match(r"(?i)^via(\d)_?(\d)(_|$)", name)
    if match:
        return (f"M{match.group(1)}", f"M{match.group(2)}")
    return None


def point_of(words, position, previous, where):
    """Return the point at words[position] == '(' and the index after it."""
    try:
        end = words.index(")", position)
    except ValueError:
        raise DefError(f"{where}: a point is not closed")
    values = words[position + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"{where}: point ( {' '.join(values)} ) cannot be read")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError(f"{where}: a '*' point has no point before it")
            coordinates.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            coordinates.append(int(value))
        else:
            raise DefError(f"{where}: point ( {' '.join(values)} ) cannot be read")
    extension = int(values[2]) if len(values) == 3 and re.fullmatch(r"\d+", values[2]) else -1
    if len(values) == 3 and extension < 0:
        raise DefError(f"{where}: point ( {' '.join(values)} ) cannot be read")
    return (coordinates[0], coordinates[1], extension), end + 1


class Layout:
    """One DEF: its units, vias, cell masters and nets, with each net's place in the file."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.unit = None
        self.vias = {}
        self.via_layers = {}
        self.masters = {}
        self.net_start = {}
        self.net_pins = {}
        self.net_use = {}
        self.scan()

    def scan(self):
        section = None
        statement = []
        net = None
        header = False
        offset = 0
        with open(self.path, "rb") as stream:
            for number, line in enumerate(stream, 1):
                start = offset
                offset += len(line)
                if section == "NETS":
                    text = line.lstrip()
                    if net is None:
                        if not text:
                            continue
                        if text.startswith(b"END NETS"):
                            section = None
                            continue
                        words = text.split(None, 2)
                        if words[0] != b"-" or len(words) < 2:
                            raise DefError(f"line {number}: net statement cannot be read")
                        net = unescape(words[1].decode())
                        if net in self.net_start:
                            raise DefError(f"line {number}: net {net} is given twice")
                        self.net_start[net] = (start, number)
                        self.net_pins[net] = []
                        self.net_use[net] = "SIGNAL"
                        header = True
                        text = words[2] if len(words) > 2 else b""
                    if header:
                        cut = HEADER_END.search(text)
                        part = text if cut is None else text[:cut.start()]
                        for instance, pin in CONNECTION.findall(part):
                            self.net_pins[net].append((unescape(instance.decode()), pin.decode()))
                        if cut is not None:
                            header = False
                    if b"USE" in text:
                        match = USE.search(text)
                        if match:
                            self.net_use[net] = match.group(1).decode()
                    if text.rstrip().endswith(b";"):
                        net = None
                        header = False
                    continue
                if section in ("VIAS", "COMPONENTS"):
                    words = line.decode().split()
                    if not words:
                        continue
                    if words[0] == "END" and not statement:
                        section = None
                        continue
                    statement.extend(words)
                    if statement[-1] == ";":
                        self.statement(section, statement, number)
                        statement = []
                    continue
                words = line.split()
                if not words:
                    continue
                keyword = words[0].decode()
                if keyword in ("VIAS", "COMPONENTS", "NETS"):
                    section = keyword
                elif keyword == "DESIGN" and len(words) > 1:
                    self.design = words[1].decode()
                elif keyword == "UNITS" and len(words) > 3:
                    self.unit = int(words[3])
        if section is not None or net is not None:
            raise DefError(f"the file ends inside the {section or 'NETS'} section")
        if not self.net_start:
            raise DefError("no NETS section, or no nets in it")

    def statement(self, section, words, number):
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"line {number}: {section.lower()} statement cannot be read")
        name = unescape(words[1])
        if section == "COMPONENTS":
            self.masters[name] = words[2]
            return
        self.vias[name] = " ".join(words[2:])
        metals = []
        if "LAYERS" in words:
            position = words.index("LAYERS")
            metals = [words[position + 1], words[position + 3]]
        else:
            for position, word in enumerate(words[:-1]):
                if word == "RECT" and re.match(r"^M\d+$", words[position + 1]) and words[position + 1] not in metals:
                    metals.append(words[position + 1])
        if len(metals) != 2:
            raise DefError(f"line {number}: the layers of via {name} cannot be read")
        self.via_layers[name] = tuple(metals)

    def clock_nets(self):
        """Return the clock nets: those marked USE CLOCK and those that tree cells drive from them."""
        marked = {net for net, use in self.net_use.items() if use == "CLOCK"}
        outputs = {}
        for net, pins in self.net_pins.items():
            for instance, pin in pins:
                if pin in TREE_OUTPUTS and TREE_CELL.match(self.masters.get(instance, "")):
                    outputs.setdefault(instance, []).append(net)
        found = set(marked)
        pending = list(marked)
        while pending:
            net = pending.pop()
            for instance, pin in self.net_pins[net]:
                if pin in TREE_OUTPUTS or instance not in outputs:
                    continue
                for driven in outputs[instance]:
                    if driven not in found:
                        found.add(driven)
                        pending.append(driven)
        return found, marked

    def statement_of(self, stream, net):
        """Return the tokens of one net's statement, read from its place in the file."""
        start, number = self.net_start[net]
        stream.seek(start)
        words = []
        for line in stream:
            words.extend(line.decode().split())
            if words and words[-1] == ";":
                return words, number
        raise DefError(f"line {number}: net {net} ends without ';'")

    def via_key(self, name):
        if name in self.vias:
            return f"{name} [{self.vias[name]}]"
        return name

    def via_other_layer(self, layer, name, where):
        layers = self.via_layers.get(name) or via_layer_guess(name)
        if layers is None:
            raise DefError(f"{where}: via {name} has no known layers")
        if layer == layers[0]:
            return layers[1]
        if layer == layers[1]:
            return layers[0]
        raise DefError(f"{where}: via {name} does not touch {layer}")

    def wiring(self, stream, net):
        """Return the net's connections and its wiring, each piece a tuple in a Counter."""
        words, number = self.statement_of(stream, net)
        where = f"{os.path.basename(self.path)} line {number}, net {net}"
        position = 2
        pins = []
        while position < len(words) and words[position] in ("(", "MUSTJOIN"):
            if words[position] == "MUSTJOIN":
                position += 1
                continue
            end = words.index(")", position)
            if end - position < 3:
                raise DefError(f"{where}: a connection cannot be read")
            pins.append((unescape(words[position + 1]), words[position + 2]))
            position = end + 1
        rule = "default"
        paths = []
        while position < len(words) and words[position] != ";":
            if words[position] != "+" or position + 1 >= len(words):
                raise DefError(f"{where}: '{words[position]}' cannot be read")
            keyword = words[position + 1]
            if keyword in ROUTE_KEYWORDS:
                begin = position + 2
                position = begin
                while position < len(words) and words[position] not in ("+", ";"):
                    position += 1
                paths.append(words[begin:position])
            elif keyword == "NONDEFAULTRULE":
                rule = words[position + 2]
                position += 3
            elif keyword in NET_ATTRIBUTES:
                position += 3
            elif keyword in NET_FLAGS:
                position += 2
            elif keyword == "PROPERTY":
                position += 2
                while position < len(words) and words[position] not in ("+", ";"):
                    position += 1
            else:
                raise DefError(f"{where}: '+ {keyword}' is not read by the check")
        pieces = Counter()
        for path in paths:
            self.pieces(path, rule, pieces, where)
        return sorted(pins), pieces

    def pieces(self, words, rule, pieces, where):
        """Split one wiring statement into segments, vias, patches and virtual points."""
        position = 0
        expect_layer = True
        while position < len(words):
            word = words[position]
            if expect_layer:
                layer = word
                width = rule
                style = "-"
                mask = "-"
                previous = None
                expect_layer = False
                position += 1
                if position < len(words) and words[position] == "TAPER":
                    width = "default"
                    position += 1
                elif position < len(words) and words[position] == "TAPERRULE":
                    width = words[position + 1]
                    position += 2
                if position < len(words) and words[position] == "STYLE":
                    style = words[position + 1]
                    position += 2
                continue
            if word == "NEW":
                expect_layer = True
                position += 1
            elif word == "(":
                point, position = point_of(words, position, previous, where)
                if previous is not None:
                    ends = tuple(sorted((previous, point)))
                    pieces[("wire", layer, width, style, mask) + ends] += 1
                    mask = "-"
                previous = point
            elif word == "MASK":
                mask = words[position + 1]
                position += 2
            elif word == "VIRTUAL":
                if position + 1 >= len(words) or words[position + 1] != "(":
                    raise DefError(f"{where}: VIRTUAL without a point")
                previous, position = point_of(words, position + 1, previous, where)
                pieces[("virtual", layer) + previous] += 1
            elif word == "RECT":
                box = words[position + 1:position + 7]
                if previous is None or len(box) != 6 or box[0] != "(" or box[5] != ")" or \
                        not all(re.fullmatch(r"-?\d+", value) for value in box[1:5]):
                    raise DefError(f"{where}: RECT cannot be read")
                x, y = previous[0], previous[1]
                left, bottom, right, top = (int(value) for value in box[1:5])
                pieces[("rect", layer, mask, x + left, y + bottom, x + right, y + top)] += 1
                mask = "-"
                position += 7
            else:
                if previous is None:
                    raise DefError(f"{where}: via {word} without a point")
                position += 1
                orient = "N"
                if position < len(words) and words[position] in ORIENTS:
                    orient = words[position]
                    position += 1
                pieces[("via", self.via_key(word), orient, mask, previous[0], previous[1])] += 1
                layer = self.via_other_layer(layer, word, where)
                mask = "-"


def show(piece, unit):
    """Write one piece of wiring for a reader, in um."""
    def um(value):
        return f"{value / unit:.3f}"

    kind = piece[0]
    if kind == "wire":
        _, layer, width, style, mask, start, end = piece
        text = f"{layer} wire ({um(start[0])}, {um(start[1])}) to ({um(end[0])}, {um(end[1])})"
        return text + ("" if width == "default" else f", rule {width}") + ("" if mask == "-" else f", mask {mask}")
    if kind == "via":
        _, name, orient, mask, x, y = piece
        return f"via {name.split(' ')[0]} at ({um(x)}, {um(y)})" + ("" if orient == "N" else f" {orient}")
    if kind == "rect":
        _, layer, mask, x0, y0, x1, y1 = piece
        return f"{layer} patch ({um(x0)}, {um(y0)}) to ({um(x1)}, {um(y1)})"
    _, layer, x, y, extension = piece
    return f"virtual point on {layer} at ({um(x)}, {um(y)})"


def main():
    base_path = readable(setting("CHECK_BASE_DEF"))
    layout_path = readable(setting("CHECK_ECO_DEF"))
    print(f"check: clock wiring of {layout_path} against {base_path}", flush=True)

    layouts = []
    for path in (base_path, layout_path):
        started = time.time()
        try:
            layout = Layout(path)
        except DefError as error:
            abort(f"{path}: {error}")
        info(f"read {os.path.basename(path)} in {time.time() - started:.1f} s: design {layout.design}, "
             f"{len(layout.masters)} components, {len(layout.net_start)} nets")
        layouts.append(layout)
    base, layout = layouts
    if base.design != layout.design:
        abort(f"the base is design {base.design} and the layout {layout.design}")
    if base.unit is None or base.unit != layout.unit:
        abort(f"the DEFs differ in units, {base.unit} and {layout.unit} per um")

    # Find the clock nets of each layout.
    base_clocks, base_marked = base.clock_nets()
    layout_clocks, layout_marked = layout.clock_nets()
    if not base_clocks:
        abort(f"{base_path} has no clock nets")
    for name, clocks, marked in (("base", base_clocks, base_marked), ("layout", layout_clocks, layout_marked)):
        info(f"{name}: {len(clocks)} clock nets, {len(marked)} marked USE CLOCK and "
             f"{len(clocks - marked)} more at clock-tree cell outputs")
    only_base = sorted(base_clocks - layout_clocks)
    only_layout = sorted(layout_clocks - base_clocks)
    if only_base or only_layout:
        parts = []
        if only_base:
            parts.append(f"{len(only_base)} only in the base ({such_as(only_base)})")
        if only_layout:
            parts.append(f"{len(only_layout)} only in the layout ({such_as(only_layout)})")
        fail(f"clock nets: the sets differ, {' and '.join(parts)}")
    else:
        passed(f"clock nets: the same {len(base_clocks)} clock nets in both layouts")

    # Compare each clock net's connections and wiring, piece by piece.
    started = time.time()
    common = sorted(base_clocks & layout_clocks)
    rewired = []
    reconnected = []
    totals = Counter()
    unrouted = 0
    try:
        with open(base_path, "rb") as base_stream, open(layout_path, "rb") as layout_stream:
            for net in common:
                base_pins, base_pieces = base.wiring(base_stream, net)
                layout_pins, layout_pieces = layout.wiring(layout_stream, net)
                for piece, count in base_pieces.items():
                    totals[piece[0]] += count
                if not base_pieces:
                    unrouted += 1
                if base_pins != layout_pins:
                    reconnected.append((net, base_pins, layout_pins))
                if base_pieces != layout_pieces:
                    rewired.append((net, base_pieces - layout_pieces, layout_pieces - base_pieces))
    except DefError as error:
        abort(str(error))
    info(f"compared {len(common)} clock nets in {time.time() - started:.1f} s: {totals['wire']} wire segments, "
         f"{totals['via']} vias, {totals['rect']} patches and {totals['virtual']} virtual points of the base")
    if unrouted:
        info(f"{unrouted} clock nets have no wiring in the base")

    if reconnected:
        for net, base_pins, layout_pins in reconnected[:5]:
            lost = [f"{instance}/{pin}" for instance, pin in sorted(set(base_pins) - set(layout_pins))]
            gained = [f"{instance}/{pin}" for instance, pin in sorted(set(layout_pins) - set(base_pins))]
            info(f"connections of {net}: lost {such_as(lost) or 'none'}, gained {such_as(gained) or 'none'}")
        fail(f"connections: {len(reconnected)} clock nets connect other pins than in the base, "
             f"such as {such_as([item[0] for item in reconnected], 5)}")
    else:
        passed(f"connections: each of {len(common)} clock nets connects the same pins as in the base")

    if rewired:
        for net, lost, gained in rewired[:5]:
            info(f"wiring of {net}: {sum(lost.values())} pieces only in the base, "
                 f"{sum(gained.values())} only in the layout")
            for piece in sorted(lost)[:3]:
                info(f"  base only:   {show(piece, base.unit)}")
            for piece in sorted(gained)[:3]:
                info(f"  layout only: {show(piece, base.unit)}")
        fail(f"wiring: {len(rewired)} of {len(common)} clock nets differ from the base, "
             f"such as {such_as([item[0] for item in rewired], 5)}")
    else:
        passed(f"wiring: each of {len(common)} clock nets equals the base, "
               f"{totals['wire']} wire segments and {totals['via']} vias")

    if failures:
        print(f"check: {failures} failed")
        sys.exit(1)
    print("check: all passed")


if __name__ == "__main__":
    main()
