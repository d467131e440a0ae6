#!/usr/bin/env python3
"""Masks of a metal-only fix against its start"""

import argparse
import collections
import concurrent.futures
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# The DEF reader gives each via a cell of its own named VIA_<via>. Such a
# cell is wiring, not a library cell: its instances count as shapes on its
# layers, and they are matched by the via's content, since a new route may
# bring a via of the same shape under another name.
VIA_PREFIX = "VIA_"


def say(text):
    print(f"masks: {text}", flush=True)


def layer_names(lyp):
    """Layer names of the kit's layer properties, by layer and datatype."""
    names = {}
    try:
        root = ElementTree.parse(lyp).getroot()
    except ElementTree.ParseError as error:
        raise ValueError(f"{lyp} cannot be read: {error}")
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not match:
            continue
        name = " ".join(re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split())
        if name:
            names[(int(match[1]), int(match[2]))] = name
    if not names:
        raise ValueError(f"{lyp} names no layer")
    return names


def layer_map_names(lyt):
    """Names of the layer map in the kit's technology file, such as DIEAREA."""
    names = {}
    try:
        root = ElementTree.parse(lyt).getroot()
    except ElementTree.ParseError as error:
        raise ValueError(f"{lyt} cannot be read: {error}")
    for text in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def stack_order(mask, ld):
    """Base layers first, then M1, V1, M2 and up."""
    match = re.fullmatch(r"([MV])(\d+)", mask)
    if not match:
        return (0, ld)
    return (1, 2 * int(match[2]) + (match[1] == "V"))


def shape_list(shapes):
    # Drop the properties (net names), which no mask holds.
    items = []
    for shape in shapes.each():
        text = shape.to_s()
        cut = text.find(" props=")
        items.append(text if cut < 0 else text[:cut])
    items.sort()
    return items


class Side:
    """One GDS, as lists of each cell's own shapes and instances."""

    def __init__(self, path, role):
        started = time.time()
        say(f"reading the {role}, {path}")
        layout = db.Layout()
        layout.read(str(path))
        tops = [cell.name for cell in layout.top_cells()]
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells ({', '.join(tops[:4])}), not one")
        self.top = tops[0]
        self.dbu = layout.dbu
        self.layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                       for index in layout.layer_indexes()}

        # vias by a digest of their content
        self.via = {}
        self.via_names = {}
        self.via_layers = {}
        for cell in layout.each_cell():
            if cell.name.startswith(VIA_PREFIX) and cell.child_instances() == 0:
                digest = hashlib.sha256()
                counts = collections.Counter()
                for index in sorted(self.layers, key=self.layers.get):
                    if not cell.shapes(index).is_empty():
                        items = shape_list(cell.shapes(index))
                        digest.update(f"{self.layers[index]}\n".encode() + "\n".join(items).encode())
                        counts[self.layers[index]] = len(items)
                content = digest.hexdigest()
                self.via[cell.cell_index()] = content
                self.via_names[content] = cell.name
                self.via_layers[content] = counts

        def child_key(index):
            if index in self.via:
                return ("via", self.via[index])
            return ("cell", layout.cell(index).name)

        # own shapes and instances of every other cell
        self.cells = set()
        self.shapes = {}
        self.instances = {}
        children = {}
        for cell in layout.each_cell():
            index = cell.cell_index()
            if index in self.via:
                continue
            self.cells.add(cell.name)
            for layer, ld in self.layers.items():
                if not cell.shapes(layer).is_empty():
                    self.shapes[(cell.name, ld)] = shape_list(cell.shapes(layer))
            placed = collections.defaultdict(list)
            counts = collections.Counter()
            for instance in cell.each_inst():
                child = instance.cell_index
                text = instance.cell_inst.to_s()
                placed[child].append(text[text.index(" ") + 1:])
                counts[child] += instance.size()
            # Two via cells of one content share a list.
            for child, items in placed.items():
                self.instances.setdefault((cell.name, child_key(child)), []).extend(items)
            children[index] = counts
        for items in self.instances.values():
            items.sort()

        # shapes on each layer as placed, cell by cell from the leaves up
        self.flat = {}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            counts = collections.Counter({ld: cell.shapes(layer).size() for layer, ld in self.layers.items()
                                          if not cell.shapes(layer).is_empty()})
            for child, count in children.get(index, {}).items():
                for ld, shapes in self.flat[child].items():
                    counts[ld] += count * shapes
            self.flat[index] = counts
        self.flat = {layout.cell(index).name: counts for index, counts in self.flat.items() if index not in self.via}
        self.top_flat = self.flat[self.top]
        instances = sum(len(items) for (parent, _), items in self.instances.items() if parent == self.top)
        say(f"{role}: top cell {self.top}, {len(self.cells)} cells and {len(self.via)} via cells, "
            f"{len(self.layers)} layers, {instances} instances in the top cell ({time.time() - started:.1f} s)")

    def child_layers(self, key):
        """Shapes on each layer under one instance of a child."""
        if key[0] == "via":
            return self.via_layers[key[1]]
        return self.flat[key[1]]


def difference(start, eco):
    """Items only in the ECO and only in the start, counted."""
    start_count = collections.Counter(start)
    eco_count = collections.Counter(eco)
    return sum((eco_count - start_count).values()), sum((start_count - eco_count).values())


def compare(arguments):
    started = time.time()
    names = layer_names(arguments.lyp)
    if arguments.lyt:
        for ld, name in layer_map_names(arguments.lyt).items():
            names.setdefault(ld, name)
    allowed = set(arguments.allow)
    for path in (arguments.start, arguments.eco):
        if not path.is_file():
            raise ValueError(f"{path} is missing")

    # Read both sides at once, one process each.
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        start, eco = pool.map(Side, (arguments.start, arguments.eco), ("start", "ECO"))

    def layer_name(ld):
        return names.get(ld, f"unnamed {ld[0]}/{ld[1]}")

    def mask(ld):
        return layer_name(ld).split()[0]

    failures = []
    added = collections.Counter()
    removed = collections.Counter()
    where = collections.defaultdict(set)
    say("comparing each cell's own shapes by layer and its instances")

    # cell set
    if abs(start.dbu - eco.dbu) > 1e-12:
        failures.append(f"database unit {eco.dbu} um, start {start.dbu} um")
    if start.top != eco.top:
        failures.append(f"top cell {eco.top}, start {start.top}")
    for name in sorted(start.cells - eco.cells):
        failures.append(f"cell {name} removed")
    for name in sorted(eco.cells - start.cells):
        failures.append(f"cell {name} added")

    # own shapes, which only the top cell may change
    for key in sorted(set(start.shapes) | set(eco.shapes)):
        cell, ld = key
        if start.shapes.get(key) == eco.shapes.get(key):
            continue
        more, fewer = difference(start.shapes.get(key, []), eco.shapes.get(key, []))
        added[ld] += more
        removed[ld] += fewer
        where[ld].add(cell)
        if cell != eco.top and cell in start.cells and cell in eco.cells:
            failures.append(f"cell {cell}: own shapes changed on {layer_name(ld)} ({more} added, {fewer} removed)")

    # instances: vias are wiring on their layers, anything else must stay placed
    for key in sorted(set(start.instances) | set(eco.instances)):
        parent, child = key
        if start.instances.get(key) == eco.instances.get(key):
            continue
        more, fewer = difference(start.instances.get(key, []), eco.instances.get(key, []))
        side = eco if key in eco.instances else start
        for ld, shapes in side.child_layers(child).items():
            added[ld] += more * shapes
            removed[ld] += fewer * shapes
            where[ld].add(parent)
        if child[0] != "via":
            failures.append(f"cell {parent}: instances of {child[1]} changed ({more} added, {fewer} removed or moved)")

    # layer table
    lines = [f"{'layer':<20} {'gds':>8} {'start shapes':>14} {'ECO shapes':>14}  result"]
    changed_masks = {}
    for ld in sorted(set(start.layers.values()) | set(eco.layers.values())):
        changed = added[ld] or removed[ld] or start.top_flat[ld] != eco.top_flat[ld]
        result = "same"
        if changed:
            result = f"changed, {added[ld]} added and {removed[ld]} removed in {', '.join(sorted(where[ld]))}"
            changed_masks.setdefault(mask(ld), stack_order(mask(ld), ld))
            if mask(ld) not in allowed:
                failures.append(f"layer {layer_name(ld)} ({ld[0]}/{ld[1]}) changed, and {mask(ld)} must stay as in the start")
        lines.append(f"{layer_name(ld):<20} {ld[0]:>4}/{ld[1]:<3} {start.top_flat[ld]:>14} {eco.top_flat[ld]:>14}  {result}")
    for line in lines:
        say(line)
    changed_masks = sorted(changed_masks, key=changed_masks.get)

    summary = [
        f"cells: {len(start.cells & eco.cells)} in both, {len(eco.cells - start.cells)} added, "
        f"{len(start.cells - eco.cells)} removed; via cells: {len(start.via)} in the start and {len(eco.via)} in the ECO, "
        f"{len(set(eco.via_names) - set(start.via_names))} of them with a content new to the ECO",
        f"changed masks: {' '.join(changed_masks) if changed_masks else 'none'}",
        f"may change: {' '.join(arguments.allow)}",
        f"result: {'FAIL' if failures else 'pass'}",
    ]
    for line in summary:
        say(line)

    if arguments.out:
        header = [f"Masks of {arguments.eco} against {arguments.start}", ""]
        verdicts = [f"FAIL {failure}" for failure in failures]
        Path(arguments.out).write_text("\n".join(header + lines + [""] + summary + verdicts) + "\n")
        say(f"wrote {arguments.out}")
    say(f"compared in {time.time() - started:.1f} s")
    for failure in failures:
        print(f"check: FAIL {failure}", flush=True)
    if failures:
        return 1
    print(f"check: ok, changed masks {' '.join(changed_masks) or 'none'}, all within {' '.join(arguments.allow)}", flush=True)
    return 0


def bad_copy(arguments):
    """A copy of a GDS with one shape or instance added to its top cell, or one instance moved."""
    names = layer_names(arguments.lyp)
    layout = db.Layout()
    say(f"reading {arguments.gds}")
    layout.read(str(arguments.gds))
    top = layout.top_cell()
    if arguments.add_shape:
        wanted = arguments.add_shape
        found = [ld for ld, name in names.items() if name in (wanted, f"{wanted} drawing")]
        if not found:
            raise ValueError(f"the kit names no layer {wanted}")
        ld = found[0]
        centre = top.bbox().center()
        side = round(1.0 / layout.dbu)
        top.shapes(layout.layer(*ld)).insert(db.Box(centre.x, centre.y, centre.x + side, centre.y + side))
        say(f"added a 1 um square on {names[ld]} ({ld[0]}/{ld[1]}) at the centre of {top.name}")
    else:
        wanted = arguments.move_instance or arguments.copy_instance
        step = db.ICplxTrans(db.Vector(round(arguments.step_um / layout.dbu), 0))
        for instance in top.each_inst():
            if layout.cell(instance.cell_index).name == wanted:
                break
        else:
            raise ValueError(f"{top.name} has no instance of {wanted}")
        if arguments.move_instance:
            instance.cplx_trans = step * instance.cplx_trans
            say(f"moved one instance of {wanted} in {top.name} by {arguments.step_um} um")
        else:
            top.insert(db.CellInstArray(instance.cell_index, step * instance.cplx_trans))
            say(f"placed a copy of one instance of {wanted} in {top.name}, {arguments.step_um} um off")
    layout.write(str(arguments.out))
    say(f"wrote {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="compare an ECO GDS with its start")
    check.add_argument("--start", required=True, type=Path)
    check.add_argument("--eco", required=True, type=Path)
    check.add_argument("--lyp", required=True, type=Path, help="the kit's layer properties, for the layer names")
    check.add_argument("--lyt", type=Path, help="the kit's technology file, whose layer map names what the properties leave unnamed")
    check.add_argument("--allow", nargs="+", required=True, help="masks that may change, by the kit's names")
    check.add_argument("--out", type=Path, help="the mask list to write")
    bad = commands.add_parser("bad-copy", help="write a copy of a GDS with one change")
    bad.add_argument("--gds", required=True, type=Path)
    bad.add_argument("--out", required=True, type=Path)
    bad.add_argument("--lyp", required=True, type=Path)
    change = bad.add_mutually_exclusive_group(required=True)
    change.add_argument("--add-shape", metavar="LAYER", help="a layer by the kit's name, such as M6")
    change.add_argument("--move-instance", metavar="CELL", help="a cell, one of whose instances moves")
    change.add_argument("--copy-instance", metavar="CELL", help="a cell, one of whose instances is placed again")
    bad.add_argument("--step-um", type=float, default=0.054)
    arguments = parser.parse_args()
    try:
        return compare(arguments) if arguments.command == "compare" else bad_copy(arguments)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"check: FAIL {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
