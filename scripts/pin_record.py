#!/usr/bin/env python3
# Pin record of the top's abstract

import argparse
import hashlib
import os
import sys

EDGES = ("south", "east", "north", "west")


class RecordError(Exception):
    pass


def say(text):
    print(f"check: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def um(value, units):
    """Write a length in database units as microns, without trailing zeros."""
    text = f"{value / units:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def to_units(text, units, where):
    try:
        value = float(text) * units
    except ValueError:
        raise RecordError(f"{where}: '{text}' is not a number")
    if abs(value - round(value)) > 1e-6:
        raise RecordError(f"{where}: {text} is off the {units} per micron grid")
    return int(round(value))


# ---------------------------------------------------------------------------
# LEF

def lef_statements(path):
    """Yield each statement of a LEF as a list of words, ';' left out.

    Block openers (MACRO, PIN, PORT, OBS, UNITS) and END lines carry no
    semicolon, so a statement also ends at the end of its line."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            words = []
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    if words:
                        yield number, words
                    words = []
                else:
                    words.append(word)
            if words:
                yield number, words


def read_lef(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RecordError(f"{path} is missing or empty")
    statements = lef_statements(path)
    units = None
    macro = None
    for number, words in statements:
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if keyword == "UNITS":
            for number, words in statements:
                if words == ["END", "UNITS"]:
                    break
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
            continue
        if keyword == "END" and words[1:] == ["LIBRARY"]:
            break
        if keyword != "MACRO":
            raise RecordError(f"{path}:{number}: unparsed statement '{' '.join(words)}'")
        if macro is not None:
            raise RecordError(f"{path}:{number}: a second macro, {words[1]}")
        if units is None:
            raise RecordError(f"{path}: no DATABASE MICRONS ahead of the macro")
        macro = read_macro(path, words[1], statements, units)
    if macro is None:
        raise RecordError(f"{path}: no MACRO")
    return macro


def read_shape(path, number, words, layer, units):
    if layer is None:
        raise RecordError(f"{path}:{number}: a shape before any LAYER")
    where = f"{path}:{number}"
    if words[0] == "RECT":
        values = words[1:]
        if values[:1] == ["MASK"]:
            layer = f"{layer}:mask{values[1]}"
            values = values[2:]
        if len(values) != 4:
            raise RecordError(f"{where}: RECT needs four numbers")
        x1, y1, x2, y2 = (to_units(value, units, where) for value in values)
        return (layer, "rect", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if words[0] == "POLYGON":
        values = words[1:]
        if values[:1] == ["MASK"]:
            layer = f"{layer}:mask{values[1]}"
            values = values[2:]
        if len(values) < 6 or len(values) % 2:
            raise RecordError(f"{where}: POLYGON needs pairs of numbers")
        return (layer, "polygon", tuple(to_units(value, units, where) for value in values))
    raise RecordError(f"{where}: unparsed shape '{' '.join(words)}'")


def read_macro(path, name, statements, units):
    macro = {"name": name, "units": units, "attributes": {}, "pins": {}, "obstructions": []}
    for number, words in statements:
        keyword = words[0]
        if words == ["END", name]:
            break
        if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            macro["attributes"][keyword.lower()] = " ".join(words[1:])
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise RecordError(f"{path}:{number}: SIZE needs 'width BY height'")
            where = f"{path}:{number}"
            macro["size"] = (to_units(words[1], units, where), to_units(words[3], units, where))
        elif keyword == "PIN":
            pin = read_pin(path, words[1], statements, units)
            if pin["name"] in macro["pins"]:
                raise RecordError(f"{path}:{number}: pin {pin['name']} appears twice")
            macro["pins"][pin["name"]] = pin
        elif keyword == "OBS":
            layer = None
            for number, words in statements:
                if words == ["END"]:
                    break
                if words[0] == "LAYER":
                    layer = words[1]
                else:
                    macro["obstructions"].append(read_shape(path, number, words, layer, units))
        else:
            raise RecordError(f"{path}:{number}: unparsed statement '{' '.join(words)}' in macro {name}")
    else:
        raise RecordError(f"{path}: macro {name} has no END")
    if "size" not in macro:
        raise RecordError(f"{path}: macro {name} has no SIZE")
    return macro


def read_pin(path, name, statements, units):
    pin = {"name": name, "direction": "-", "use": "-", "attributes": {}, "ports": []}
    for number, words in statements:
        keyword = words[0]
        if words == ["END", name]:
            return pin
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words[1:]).lower()
        elif keyword == "USE":
            pin["use"] = words[1].lower()
        elif keyword == "PORT":
            shapes = []
            layer = None
            for number, words in statements:
                if words == ["END"]:
                    break
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "CLASS":
                    pin["attributes"]["port class"] = " ".join(words[1:])
                else:
                    shapes.append(read_shape(path, number, words, layer, units))
            pin["ports"].append(sorted(shapes))
        elif keyword in ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR") or keyword.startswith("ANTENNA"):
            pin["attributes"][keyword.lower()] = " ".join(words[1:])
        else:
            raise RecordError(f"{path}:{number}: unparsed statement '{' '.join(words)}' in pin {name}")
    raise RecordError(f"{path}: pin {name} has no END")


# ---------------------------------------------------------------------------
# edges and order

def place_pins(macro):
    """Give each pin the edge that its shapes stand on and its position
    along that edge, counted from the west end of the south and north edges
    and from the south end of the west and east edges."""
    width, height = macro["size"]
    along = {}
    for pin in macro["pins"].values():
        edges = set()
        starts = {}
        for shapes in pin["ports"]:
            for layer, kind, values in shapes:
                x_values = values[0::2]
                y_values = values[1::2]
                touched = {"west": min(x_values) <= 0, "east": max(x_values) >= width,
                           "south": min(y_values) <= 0, "north": max(y_values) >= height}
                for edge, touches in touched.items():
                    if touches:
                        edges.add(edge)
                        start = min(x_values) if edge in ("south", "north") else min(y_values)
                        starts[edge] = min(starts.get(edge, start), start)
        if len(edges) == 1:
            edge = edges.pop()
            pin["edge"] = edge
            along.setdefault(edge, []).append((starts[edge], pin["name"]))
        else:
            pin["edge"] = "+".join(sorted(edges)) if edges else "inside"
            pin["position"] = 0
    for edge, entries in along.items():
        for position, (start, name) in enumerate(sorted(entries), 1):
            macro["pins"][name]["position"] = position


# ---------------------------------------------------------------------------
# DEF outline

def read_def_outline(path):
    """Return the die and the rows' bounding box (the core) of a DEF, in its
    own units, read from the lines ahead of its components."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RecordError(f"{path} is missing or empty")
    units = None
    die = None
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
            where = f"{path}:{number}"
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                if len(points) != 4:
                    raise RecordError(f"{where}: DIEAREA is not a rectangle")
                die = tuple(points)
            elif words[0] == "ROW":
                try:
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = int(words[11]), int(words[12])
                except (IndexError, ValueError):
                    raise RecordError(f"{where}: unparsed ROW")
                rows.append((x, y, count_x, count_y, step_x, step_y))
        else:
            raise RecordError(f"{path}: no COMPONENTS section")
    if units is None or die is None or not rows:
        raise RecordError(f"{path}: UNITS, DIEAREA or ROW missing ahead of the components")

    # Take the row height from the row pitch, since a DEF gives no site size.
    heights = sorted({y for _, y, *_ in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not pitches:
        raise RecordError(f"{path}: one row only, so the row height is unknown")
    row_height = min(pitches)
    left = min(x for x, *_ in rows)
    bottom = min(y for _, y, *_ in rows)
    right = max(x + count_x * step_x for x, _, count_x, _, step_x, _ in rows)
    top = max(y + (count_y - 1) * step_y + row_height for _, y, _, count_y, _, step_y in rows)
    return {"units": units, "die": die, "core": (left, bottom, right, top), "rows": len(rows)}


# ---------------------------------------------------------------------------
# record text

def shape_text(shape, units):
    layer, kind, values = shape
    return f"{layer} {kind} " + " ".join(um(value, units) for value in values)


def record_lines(macro, outline):
    units = macro["units"]
    lines = [f"macro {macro['name']}"]
    for key in sorted(macro["attributes"]):
        lines.append(f"{key} {macro['attributes'][key]}")
    width, height = macro["size"]
    lines.append(f"size {um(width, units)} {um(height, units)}")
    if outline:
        scale = units / outline["units"]
        for key in ("die", "core"):
            lines.append(f"{key} " + " ".join(um(value * scale, units) for value in outline[key]))
    rank = {edge: index for index, edge in enumerate(EDGES)}
    ordered = sorted(macro["pins"].values(),
                     key=lambda pin: (rank.get(pin["edge"], len(EDGES)), pin["position"], pin["name"]))
    for pin in ordered:
        lines.append(f"pin {pin['name']} {pin['direction'].replace(' ', '_')} {pin['use']} "
                     f"{pin['edge']} {pin['position']}")
        for key in sorted(pin["attributes"]):
            lines.append(f"  attribute {key.replace(' ', '_')} {pin['attributes'][key]}")
        for port, shapes in enumerate(pin["ports"], 1):
            lines.extend(f"  shape {port} {shape_text(shape, units)}" for shape in shapes)
    for shape in sorted(macro["obstructions"]):
        lines.append(f"obstruction {shape_text(shape, units)}")
    return lines


def read_record(path):
    """Read a record back into the form that read_lef gives."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RecordError(f"{path} is missing or empty")
    macro = {"units": 1000, "attributes": {}, "pins": {}, "obstructions": []}
    outline = {"units": 1000}
    pin = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            where = f"{path}:{number}"
            keyword = words[0]
            if keyword == "macro":
                macro["name"] = words[1]
            elif keyword in ("class", "foreign", "origin", "symmetry", "site"):
                macro["attributes"][keyword] = " ".join(words[1:])
            elif keyword == "size":
                macro["size"] = tuple(to_units(value, 1000, where) for value in words[1:3])
            elif keyword in ("die", "core"):
                outline[keyword] = tuple(to_units(value, 1000, where) for value in words[1:5])
            elif keyword == "pin":
                if len(words) != 6:
                    raise RecordError(f"{where}: unparsed pin line")
                pin = {"name": words[1], "direction": words[2].replace("_", " "), "use": words[3],
                       "edge": words[4], "position": int(words[5]), "attributes": {}, "ports": []}
                macro["pins"][pin["name"]] = pin
            elif keyword == "attribute" and pin is not None:
                pin["attributes"][words[1].replace("_", " ")] = " ".join(words[2:])
            elif keyword in ("shape", "obstruction"):
                offset = 2 if keyword == "shape" else 1
                layer, kind = words[offset], words[offset + 1]
                values = tuple(to_units(value, 1000, where) for value in words[offset + 2:])
                if keyword == "obstruction":
                    macro["obstructions"].append((layer, kind, values))
                    continue
                if pin is None:
                    raise RecordError(f"{where}: a shape before any pin")
                port = int(words[1])
                while len(pin["ports"]) < port:
                    pin["ports"].append([])
                pin["ports"][port - 1].append((layer, kind, values))
            else:
                raise RecordError(f"{where}: unparsed line '{line.strip()}'")
    if "name" not in macro or "size" not in macro or not macro["pins"]:
        raise RecordError(f"{path}: no macro, size or pins")
    for entry in macro["pins"].values():
        entry["ports"] = [sorted(shapes) for shapes in entry["ports"]]
    return macro, (outline if "die" in outline else None)


# ---------------------------------------------------------------------------
# comparison

def shapes_text(pin, units):
    return "; ".join(shape_text(shape, units) for shapes in pin["ports"] for shape in shapes)


def compare(recorded, found):
    """Return the differences of a LEF from the record, in record order."""
    units = 1000
    scale = units / found["units"]
    found = rescale(found, scale)
    differences = []
    if recorded["name"] != found["name"]:
        differences.append(f"macro {found['name']} where the record has {recorded['name']}")
    for key in sorted(set(recorded["attributes"]) | set(found["attributes"])):
        before = recorded["attributes"].get(key, "none")
        after = found["attributes"].get(key, "none")
        if before != after:
            differences.append(f"{key} {after} where the record has {before}")
    if recorded["size"] != found["size"]:
        differences.append("size {} x {} um where the record has {} x {} um".format(
            *(um(value, units) for value in found["size"] + recorded["size"])))

    for name, before in recorded["pins"].items():
        after = found["pins"].get(name)
        if after is None:
            differences.append(f"pin {name} is missing")
            continue
        if (before["edge"], before["position"]) != (after["edge"], after["position"]):
            differences.append(f"pin {name} stands at position {after['position']} on the {after['edge']} edge, "
                               f"recorded at {before['position']} on the {before['edge']} edge")
        for key in ("direction", "use"):
            if before[key] != after[key]:
                differences.append(f"pin {name} has {key} {after[key]}, recorded {before[key]}")
        if before["attributes"] != after["attributes"]:
            differences.append(f"pin {name} has attributes {after['attributes']}, recorded {before['attributes']}")
        if before["ports"] == after["ports"]:
            continue
        layers_before = [[shape[0] for shape in shapes] for shapes in before["ports"]]
        layers_after = [[shape[0] for shape in shapes] for shapes in after["ports"]]
        geometry_before = [[shape[1:] for shape in shapes] for shapes in before["ports"]]
        geometry_after = [[shape[1:] for shape in shapes] for shapes in after["ports"]]
        if geometry_before == geometry_after and layers_before != layers_after:
            differences.append(f"pin {name} changed layer: {shapes_text(after, units)}, "
                               f"recorded {shapes_text(before, units)}")
        else:
            differences.append(f"pin {name} moved: {shapes_text(after, units)}, "
                               f"recorded {shapes_text(before, units)}")
    for name in sorted(set(found["pins"]) - set(recorded["pins"])):
        differences.append(f"pin {name} is not in the record")

    if sorted(recorded["obstructions"]) != sorted(found["obstructions"]):
        differences.append(f"obstructions differ: {len(found['obstructions'])} shapes, "
                           f"{len(recorded['obstructions'])} recorded")
    return differences


def rescale(macro, scale):
    if scale == 1:
        return macro

    def shape(entry):
        layer, kind, values = entry
        return (layer, kind, tuple(int(round(value * scale)) for value in values))

    copy = dict(macro)
    copy["size"] = tuple(int(round(value * scale)) for value in macro["size"])
    copy["obstructions"] = [shape(entry) for entry in macro["obstructions"]]
    copy["pins"] = {}
    for name, pin in macro["pins"].items():
        copy["pins"][name] = dict(pin, ports=[sorted(shape(entry) for entry in shapes) for shapes in pin["ports"]])
    return copy


def compare_outline(recorded, found):
    differences = []
    scale = 1000 / found["units"]
    for key in ("die", "core"):
        after = tuple(int(round(value * scale)) for value in found[key])
        if recorded[key] != after:
            differences.append("{} {} where the record has {}".format(
                key, " ".join(um(value, 1000) for value in after), " ".join(um(value, 1000) for value in recorded[key])))
    return differences


def edge_counts(macro):
    counts = {}
    for pin in macro["pins"].values():
        counts[pin["edge"]] = counts.get(pin["edge"], 0) + 1
    return ", ".join(f"{edge} {counts[edge]}" for edge in EDGES + ("inside",) if edge in counts)


# ---------------------------------------------------------------------------
# commands

def write_record(arguments):
    # read the released abstract and place its pins on their edges
    print(f"pins: reading {arguments.lef}", flush=True)
    macro = read_lef(arguments.lef)
    place_pins(macro)
    outline = None

    # name the sources in the header, with their checksums
    header = [f"# scripts/pin_record.py wrote this record of {macro['name']} from the hand-off LEF of "
              f"{arguments.release}, sha256 {sha256(arguments.lef)}"]
    if arguments.def_path:
        print(f"pins: reading the outline of {arguments.def_path}", flush=True)
        outline = read_def_outline(arguments.def_path)
        header.append(f"# die and core from the final DEF of {arguments.release}, sha256 {sha256(arguments.def_path)}")
    header.append("# lengths in um; a position counts along its edge from the west or the south end")

    # write the record
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(header + record_lines(macro, outline)) + "\n")
    print(f"pins: wrote {arguments.out}, {len(macro['pins'])} pins ({edge_counts(macro)})", flush=True)
    return 0


def compare_record(arguments):
    # read the record and the new abstract
    recorded, recorded_outline = read_record(arguments.record)
    say(f"     record {arguments.record}: {len(recorded['pins'])} pins ({edge_counts(recorded)})")
    found = read_lef(arguments.lef)
    place_pins(found)
    say(f"     {arguments.lef}: {len(found['pins'])} pins, sha256 {sha256(arguments.lef)}")
    differences = compare(recorded, found)

    # compare the die and the rows of the final DEF
    if arguments.def_path:
        if recorded_outline is None:
            raise RecordError(f"{arguments.record} holds no die or core to compare {arguments.def_path} with")
        outline = read_def_outline(arguments.def_path)
        outline_differences = compare_outline(recorded_outline, outline)
        if outline_differences:
            differences.extend(f"{arguments.def_path}: {text}" for text in outline_differences)
        else:
            say("ok   die {} and core {} of {} as recorded".format(
                " ".join(um(value, 1000) for value in recorded_outline["die"]),
                " ".join(um(value, 1000) for value in recorded_outline["core"]), arguments.def_path))

    # give the verdict, with the first differences
    if not differences:
        width, height = recorded["size"]
        say(f"ok   outline {um(width, 1000)} x {um(height, 1000)} um and {len(recorded['obstructions'])} "
            "obstructions as recorded")
        say(f"ok   {len(recorded['pins'])} pins with their directions, uses, layers and shapes as recorded")
        say(f"ok   pin order along every edge as recorded ({edge_counts(recorded)})")
        say("all passed")
        return 0
    for text in differences[:arguments.show]:
        say(f"FAIL {text}")
    if len(differences) > arguments.show:
        say(f"FAIL and {len(differences) - arguments.show} more differences")
    say(f"{len(differences)} failed")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Write or check the record of a block's pins and outline.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the record from a released LEF")
    write.add_argument("--lef", required=True)
    write.add_argument("--def", dest="def_path")
    write.add_argument("--release", required=True, help="the release that the LEF belongs to, such as 'release 1.2'")
    write.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare a new LEF, and its DEF, with the record")
    check.add_argument("--record", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--def", dest="def_path")
    check.add_argument("--show", type=int, default=8, help="differences to print")
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            return write_record(arguments)
        return compare_record(arguments)
    except RecordError as error:
        say(f"FAIL {error}")
        say("cannot run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
