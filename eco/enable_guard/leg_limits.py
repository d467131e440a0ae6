#!/usr/bin/env python3
"""Enable guard: load and routed length that each driver of the patch can
take at the slow corner before its output edge reaches the aim."""

import argparse
import gzip
import re
import sys

import numpy


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def cell_text(libraries, cell):
    for text in libraries:
        start = text.find(f"cell ({cell})")
        if start < 0:
            start = text.find(f'cell ("{cell}")')
        if start >= 0:
            end = text.find("\n  cell (", start + 10)
            return text[start:end if end > 0 else None]
    raise SystemExit(f"legs: FAIL, no cell {cell} in the libraries")


def tables(text, pin, kind):
    start = text.find(f"pin ({pin})")
    if start < 0:
        raise SystemExit(f"legs: FAIL, no pin {pin}")
    found = []
    pattern = kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\(([^;]+)\);'
    for match in re.finditer(pattern, text[start:]):
        slews = numpy.array([float(value) for value in match.group(1).split(",")])
        loads = numpy.array([float(value) for value in match.group(2).split(",")])
        values = numpy.array([[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))])
        found.append((slews, loads, values))
        if len(found) == 2:
            break
    if not found:
        raise SystemExit(f"legs: FAIL, no {kind} table on {pin}")
    return found


def input_cap(text, pin):
    start = text.find(f"pin ({pin})")
    match = re.search(r"capacitance\s*:\s*([0-9.]+)", text[start:])
    return float(match.group(1))


def largest_load(text, pin, slew, aim):
    """The load in fF at which the slower of the rise and fall edges reaches the aim."""
    best = None
    for kind in ("rise_transition", "fall_transition"):
        for slews, loads, values in tables(text, pin, kind):
            row = numpy.array([numpy.interp(slew, slews, values[:, column]) for column in range(len(loads))])
            load = float(numpy.interp(aim, row, loads))
            best = load if best is None else min(best, load)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--aim", type=float, required=True, help="edge in ps")
    parser.add_argument("--input-slew", type=float, required=True, help="input edge in ps")
    parser.add_argument("--wire", type=float, required=True, help="wire capacitance in fF per um")
    parser.add_argument("--load-pin", required=True, help="CELL/PIN of the input that a leg drives")
    parser.add_argument("driver", nargs="+", help="CELL/PIN of each driver")
    args = parser.parse_args()

    libraries = [read_library(path) for path in args.lib]
    load_cell, load_pin = args.load_pin.split("/")
    pin_cap = input_cap(cell_text(libraries, load_cell), load_pin)
    print(f"legs: aim {args.aim} ps at an input edge of {args.input_slew} ps, wire {args.wire} fF/um, "
          f"one input of {pin_cap:.2f} fF ({args.load_pin})")
    print(f"legs: {'driver':34} {'load fF':>8} {'wire um':>8}")
    for driver in args.driver:
        cell, pin = driver.split("/")
        load = largest_load(cell_text(libraries, cell), pin, args.input_slew, args.aim)
        length = (load - pin_cap) / args.wire
        print(f"legs: {driver:34} {load:8.2f} {length:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
