#!/usr/bin/env python3
"""Power breakdown of a sign-off run."""

import argparse
import json
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["internal", "switching", "leakage"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
FIGURES = ["power_mw"] + [f"{kind}_power_mw" for kind in KINDS + GROUPS] + ["cell_area_um2"]

# A row's total may differ from the sum of its parts by rounding only.
ROW_TOLERANCE_W = 1e-9

# Half of the last printed digit.
TOTAL_TOLERANCE_MW = 0.0005

# Cells that the flow adds at the top of the hierarchy, by name. The clock
# tree builder names its buffers clkbuf_* on nets clknet_*, and the
# project's own trunks, macro clock buffers and gate delay cells are clock_*.
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clknet|clock_)")
HOLD_NAMES = re.compile(r"^hold\d+$")
FLOW_ROWS = [
    ("clock tree", CLOCK_NAMES),
    ("hold repair", HOLD_NAMES),
    ("timing repair", re.compile(r"^(rebuffer|split|place|remap|clone)\d+$")),
    ("slew and load repair", re.compile(r"^(load_slew|max_length|max_cap|fanout|wire)\d+$")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|landing_.*|.*_pin_buffer)$")),
    ("spares", re.compile(r"^spare_")),
]
TOP_LEVEL = "(top level)"
SYNTHESIZED_NAME = re.compile(r"^_\d+_$")

CLASSES = ["clock buffers", "clock gates", "flops", "macros", "hold buffers", "spares",
           "taps and fill", "combinational"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
MACRO_CELLS = re.compile(r"^(fakeram|fakeregfile)")
FILL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE_CELLS = re.compile(r"^ICG")
FLOP_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
DELAY_CELLS = re.compile(r"^HB")
TIE_CELLS = re.compile(r"^TIE(HI|LO)")


class Failure(Exception):
    pass


def progress(message):
    print(f"power: {message}", file=sys.stderr, flush=True)


def read_report(path):
    if not path.is_file():
        raise Failure(f"files: {path} is missing")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"report: {path} cannot be read: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"report: {path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"report: figure {', '.join(missing)} missing from {path}")
    return report


def read_instances(path):
    if not path.is_file():
        raise Failure(f"files: {path} is missing")
    rows = []
    problems = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"instances: {path} starts with {header}, not the columns {COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                problems.append(f"line {number}: {len(fields)} fields, {len(COLUMNS)} expected")
                continue
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                problems.append(f"line {number}: {name} has a power that is not a number")
                continue
            if not name or not cell or not all(math.isfinite(value) and value >= 0 for value in values):
                problems.append(f"line {number}: {name or 'no name'} has an empty name or cell, or a negative power")
                continue
            if abs(values[3] - sum(values[:3])) > max(ROW_TOLERANCE_W, 1e-6 * values[3]):
                problems.append(f"line {number}: {name} total_w is not the sum of its parts")
                continue
            rows.append((name, cell, *[value * 1e3 for value in values]))
    if problems:
        rows_word = "row" if len(problems) == 1 else "rows"
        raise Failure(f"instances: {len(problems)} unparsed {rows_word} in {path}, the first at {problems[0]}")
    if not rows:
        raise Failure(f"instances: {path} has no rows")
    return rows


def read_macro_power(paths):
    added = {}
    for path in paths:
        try:
            settings = tomllib.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise Failure(f"limits: {path} cannot be read: {error}")
        for cell, power in settings.get("power", {}).get("macro_mw", {}).items():
            if cell in added and added[cell] != power:
                raise Failure(f"limits: {cell} has {added[cell]} and {power} mW")
            added[cell] = float(power)
    return added


def read_block_power(settings):
    blocks = {}
    for setting in settings:
        cell, _, folder = setting.partition("=")
        if not cell or not folder:
            raise Failure(f"blocks: {setting!r} is not CELL=RUN_FOLDER")
        blocks[cell] = read_report(Path(folder) / "report.json")["figures"]["power_mw"]
    return blocks


def unit_of(name, cell):
    if "." in name:
        return re.sub(r"\[\d+\]$", "[*]", name.split(".", 1)[0])
    if FILL_CELLS.match(cell):
        return "taps and fill"
    for row, pattern in FLOW_ROWS:
        if pattern.match(name):
            return row
    return TOP_LEVEL


def class_of(name, cell, blocks):
    leaf = name.rsplit(".", 1)[-1]
    if MACRO_CELLS.match(cell) or cell in blocks or not STANDARD_CELL.search(cell):
        return "macros"
    if leaf.startswith("spare_"):
        return "spares"
    if FILL_CELLS.match(cell):
        return "taps and fill"
    if CLOCK_GATE_CELLS.match(cell):
        return "clock gates"
    if FLOP_CELLS.match(cell):
        return "flops"
    if CLOCK_NAMES.match(leaf) and BUFFER_CELLS.match(cell):
        return "clock buffers"
    if HOLD_NAMES.match(leaf) or DELAY_CELLS.match(cell):
        return "hold buffers"
    return "combinational"


class Sum:
    def __init__(self):
        self.count = 0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, row):
        self.count += 1
        for index in range(4):
            self.power[index] += row[2 + index]

    @property
    def total(self):
        return self.power[3]


def mw(value):
    return f"{value + 0.0:.3f}" if abs(value) >= 0.0005 else "0.000"


def share(value, total):
    return f"{100.0 * value / total:.1f}%" if total else "n/a"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def wrap(text, **indents):
    # Keep each figure on the line of its unit.
    lines = textwrap.fill(text.replace(" mW", "\0mW"), 76, break_on_hyphens=False, **indents)
    return lines.replace("\0", " ") + "\n"


def paragraph(text):
    return wrap(text)


def bullet_list(items):
    return "".join(wrap(item, initial_indent="* ", subsequent_indent="  ") for item in items)


def words(items):
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else "".join(items)


def breakdown(args):
    run = Path(args.run)
    report_path = run / "report.json"
    instances_path = run / "power" / "instances.tsv"
    progress(f"reading {report_path}")
    report = read_report(report_path)
    progress(f"reading {instances_path}")
    rows = read_instances(instances_path)
    progress(f"{len(rows)} instances read")
    macro_added = read_macro_power(args.limits)
    blocks = read_block_power(args.block_run)
    figures = report["figures"]
    name = report.get("name", run.name)
    design = report.get("top", name)
    label = name if name == design else f"{name} ({design})"
    power = figures["power_mw"]
    out = []

    # power by kind
    kinds = sum(figures[f"{kind}_power_mw"] for kind in KINDS)
    groups = sum(figures[f"{group}_power_mw"] for group in GROUPS)
    table = [[kind, mw(figures[f"{kind}_power_mw"]), share(figures[f"{kind}_power_mw"], power)] for kind in KINDS]
    table.append(["internal + switching + leakage", mw(kinds), share(kinds, power)])
    table += [[group, mw(figures[f"{group}_power_mw"]), share(figures[f"{group}_power_mw"], power)] for group in GROUPS]
    table.append(["clock + sequential + combinational + macro", mw(groups), share(groups, power)])
    table.append(["**total (power_mw)**", f"**{mw(power)}**", "100.0%"])
    table.append(["cell area, um2", f"{figures['cell_area_um2']:,.1f}", ""])
    out.append(list_table(f"{label}: power by kind, mW", ["figure", "mW", "share"], table, [50, 15, 15]))
    if abs(power - kinds) > TOTAL_TOLERANCE_MW:
        out.append(paragraph(f"Internal, switching and leakage leave out the {mw(power - kinds)} mW that "
                             "sign-off counts for macros and hardened blocks beyond their views. The four "
                             "groups include it."))

    # sums by unit and by class
    table_total = Sum()
    units = {}
    classes = {entry: Sum() for entry in CLASSES}
    for row in rows:
        table_total.add(row)
        units.setdefault(unit_of(row[0], row[1]), Sum()).add(row)
        classes[class_of(row[0], row[1], blocks)].add(row)
    total = table_total.total

    def power_row(title, part):
        return [title, f"{part.count:,}", *[mw(value) for value in part.power],
                share(part.total, total), share(part.total, power)]

    header = ["", "cells", "internal", "switching", "leakage", "total", "of table", "of power_mw"]
    widths = [30, 10, 10, 10, 10, 10, 10, 10]
    ordered = sorted(units.items(), key=lambda item: (-item[1].total, item[0]))
    table = [power_row(unit, part) for unit, part in ordered]
    table.append(power_row("**instance table**", table_total))
    out.append(list_table(f"{label}: instance table by unit, mW", ["unit"] + header[1:], table, widths))
    table = [power_row(entry, classes[entry]) for entry in CLASSES]
    table.append(power_row("**instance table**", table_total))
    out.append(list_table(f"{label}: instance table by cell class, mW", ["class"] + header[1:], table, widths))

    # notes on the sorting
    notes = []
    top_level = [row for row in rows if unit_of(row[0], row[1]) == TOP_LEVEL]
    synthesized = [row for row in top_level if SYNTHESIZED_NAME.match(row[0])]
    if top_level:
        kept = sorted({class_of(row[0], row[1], blocks) for row in rows if "." in row[0]}, key=CLASSES.index)
        notes.append(f"{TOP_LEVEL} holds {len(top_level):,} cells ({mw(sum(row[5] for row in top_level))} mW), "
                     f"of which {len(synthesized):,} ({mw(sum(row[5] for row in synthesized))} mW) carry "
                     "synthesized names with no unit, because synthesis flattened the logic. The unit rows "
                     f"hold only the cells that kept a hierarchical name, of the classes {words(kept)}.")
    hold_named = [row for row in rows if HOLD_NAMES.match(row[0])]
    delay_elsewhere = [row for row in rows if DELAY_CELLS.match(row[1]) and not HOLD_NAMES.match(row[0])
                       and class_of(row[0], row[1], blocks) == "hold buffers"]
    placed_by = sorted({unit_of(row[0], row[1]) for row in delay_elsewhere})
    notes.append(f"Hold buffers are the {len(hold_named):,} cells named hold<N> by the hold repair "
                 f"({mw(sum(row[5] for row in hold_named))} mW) and {len(delay_elsewhere):,} HB delay cells "
                 f"under other names ({mw(sum(row[5] for row in delay_elsewhere))} mW), in the unit rows "
                 f"{words(placed_by) or 'none'}.")
    ties = [row for row in rows if TIE_CELLS.match(row[1])]
    tie_spares = [row for row in ties if row[0].rsplit(".", 1)[-1].startswith("spare_")]
    if ties:
        spares = f", except the {len(tie_spares)} of the spare groups" if tie_spares else ""
        notes.append(f"The {len(ties):,} tie cells ({mw(sum(row[5] for row in ties))} mW) count as "
                     f"combinational{spares}.")
    out.append(bullet_list(notes))

    # the macros and blocks as sign-off counts them
    macro_rows = [row for row in rows if class_of(row[0], row[1], blocks) == "macros"]
    table = []
    added_total = 0.0
    counted_macros = 0.0
    for row in sorted(macro_rows):
        instance, cell = row[0], row[1]
        if cell in blocks:
            counted = blocks[cell]
            how = "own run, in place of the view"
        else:
            counted = row[5] + macro_added.get(cell, 0.0)
            how = f"view + {mw(macro_added[cell])}" if cell in macro_added else "view"
        added_total += counted - row[5]
        counted_macros += counted
        table.append([instance, cell, mw(row[5]), how, mw(counted)])
    if table:
        table.append(["**macros**", "", mw(sum(row[5] for row in macro_rows)), "", f"**{mw(counted_macros)}**"])
        out.append(list_table(f"{label}: macros and hardened blocks, mW",
                              ["instance", "cell", "table", "sign-off counts", "counted"], table,
                              [40, 20, 10, 30, 10]))

    # sign-off's groups and total from the table
    clock = classes["clock buffers"].total + classes["clock gates"].total
    flops = sum(row[5] for row in rows if FLOP_CELLS.match(row[1]))
    combinational = total - clock - flops - sum(row[5] for row in macro_rows)
    expected = total + added_total
    check = []
    for title, value, group in [("clock (clock buffers and gates)", clock, "clock"),
                                ("sequential (every flop)", flops, "sequential"),
                                ("combinational (the rest)", combinational, "combinational"),
                                ("macro (as counted above)", counted_macros, "macro")]:
        figure = figures[f"{group}_power_mw"]
        check.append([title, mw(value), mw(figure), mw(value - figure)])
    check += [
        ["instance table", mw(total), "", ""],
        ["added by sign-off to the views", mw(added_total), "", ""],
        ["**table and additions**", f"**{mw(expected)}**", f"**{mw(power)}**", f"**{mw(expected - power)}**"],
    ]
    out.append(list_table(f"{label}: the table against report.json, mW",
                          ["", "from the table", "report.json", "difference"], check, [40, 15, 15, 15]))

    progress(f"{label}: table {mw(total)} mW, added by sign-off {mw(added_total)} mW, power_mw {mw(power)} mW")
    if abs(expected - power) > TOTAL_TOLERANCE_MW:
        raise Failure(f"total: the table and sign-off's additions give {mw(expected)} mW against power_mw "
                      f"{mw(power)} mW; a block's own run (--block-run) or the limits' macro power (--limits) "
                      "may be missing")
    progress(f"ok, the table and sign-off's additions give power_mw within {TOTAL_TOLERANCE_MW} mW")

    text = "\n".join(out)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        progress(f"wrote {args.out}")
    else:
        sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by kind, unit and cell class.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--limits", action="append", default=[],
                        help="limits or configuration file whose [power.macro_mw] sign-off added")
    parser.add_argument("--block-run", action="append", default=[], metavar="CELL=DIR",
                        help="hardened block and the run folder whose power_mw sign-off counted for it")
    parser.add_argument("--out", help="file for the tables, instead of standard output")
    args = parser.parse_args()
    try:
        breakdown(args)
    except Failure as failure:
        print(f"FAIL {failure}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
