#!/usr/bin/env python3
"""Crossing plan of a layout's straight port runs"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_crossings as crossings  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", required=True, help="slice LEF")
    parser.add_argument("--spacing", type=float, default=0.5, help="spacing given to every run (um)")
    parser.add_argument("--name", default="the layout", help="name of the layout in the plan's heading")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = crossings.read_def(arguments.layout, crossings.read_lef_size(arguments.lef), keep_wire=True)
    crossing, _ = crossings.cross_slices(layout)
    slice_row = {part["name"]: part["row"] for part in layout.slices}
    unit = layout.unit

    # take every landing run whose wire over its row lies on one x
    lines = []
    skipped = []
    for port in sorted(layout.ports):
        instance, _ = crossings.landing_instance(layout, crossings.stem_of(port))
        if instance is None:
            continue
        for net in sorted(layout.instance_nets[instance]):
            rows = {slice_row[name] for name in crossing.get(net, {})}
            for row in sorted(rows):
                pieces = [piece for name, found in crossing[net].items() if slice_row[name] == row for piece in found]
                xs = {x for x0, x1, _, _ in pieces for x in (x0, x1)}
                if len(xs) == 1:
                    lines.append(f"{port} {row} {crossings.um(xs.pop(), unit):.3f} {arguments.spacing:.3f}")
                else:
                    skipped.append(port)

    with open(arguments.out, "w") as handle:
        handle.write(f"# Straight landing runs of {arguments.name}, every run planned at its own x\n")
        handle.write(f"# with {arguments.spacing:.3f} um spacing; written by tests/cases/crossing_plan_release.py\n")
        handle.write("# port row x_um spacing_um\n")
        handle.write("\n".join(lines) + "\n")
    print(f"plan: {len(lines)} straight runs written to {arguments.out}, {len(skipped)} runs with a jog left out")


if __name__ == "__main__":
    main()
