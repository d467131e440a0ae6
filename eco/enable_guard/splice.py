#!/usr/bin/env python3
"""Enable guard: splice the patch's routed nets into the start DEF."""

import argparse
import re
import sys


def read_nets(path):
    """Return the lines ahead of NETS, the net entries by name in order, and the lines after."""
    head, nets, tail = [], {}, []
    section = "head"
    name = None
    with open(path) as stream:
        for line in stream:
            if section == "head":
                head.append(line)
                if line.startswith("NETS "):
                    section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = "tail"
                    tail.append(line)
                    continue
                match = re.match(r"\s*- (\S+)", line)
                if match and name is None:
                    name = match.group(1)
                    nets[name] = []
                if name is None:
                    raise SystemExit(f"splice: FAIL, cannot read the line '{line.rstrip()}' of {path}")
                nets[name].append(line)
                if line.rstrip().endswith(";"):
                    name = None
                continue
            tail.append(line)
    if section != "tail":
        raise SystemExit(f"splice: FAIL, {path} has no whole NETS section")
    return head, nets, tail


def pieces(entry):
    """Return the wire of a net entry as segments (layer, axis, track, low,
    high) and other pieces (vias and patches, with their points)."""
    text = " ".join(line.strip() for line in entry)
    routing = text.split("+ ROUTED", 1)
    segments, others = [], set()
    if len(routing) < 2:
        return segments, others
    for path in routing[1].rstrip(" ;").split(" NEW "):
        words = path.split(None, 1)
        layer, rest = words[0], words[1] if len(words) > 1 else ""
        points = []
        last = (None, None)
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(RECT\s*\([^)]*\))|(\S+)", rest):
            if match.group(1) is not None:
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if points and isinstance(points[-1], tuple) and (x, y) != points[-1]:
                    (x0, y0) = points[-1]
                    if x0 == x:
                        segments.append((layer, "x", x, min(y0, y), max(y0, y)))
                    else:
                        segments.append((layer, "y", y, min(x0, x), max(x0, x)))
                last = (x, y)
                points.append((x, y))
            else:
                others.add((layer, last, (match.group(3) or match.group(4)).replace(" ", "")))
    return segments, others


def covered(segment, segments):
    """Tell whether the union of segments on the same track covers one."""
    layer, axis, track, low, high = segment
    spans = sorted((a, b) for (l, x, t, a, b) in segments if (l, x, t) == (layer, axis, track))
    reach = low
    for a, b in spans:
        if a > reach:
            break
        reach = max(reach, b)
    return reach >= high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--scratch", required=True, help="the scratch route's DEF")
    parser.add_argument("--scratch-tapped", required=True, help="its DEF after the tapped nets' branches")
    parser.add_argument("--nets", required=True, help="the patch's nets and their kinds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {}
    with open(args.nets) as stream:
        for line in stream:
            if line.strip():
                name, kind = line.split()
                kinds[name] = kind
    head, start, tail = read_nets(args.start)
    _, scratch_other, _ = read_nets(args.scratch)
    _, scratch_tapped, _ = read_nets(args.scratch_tapped)
    scratch = {name: (scratch_tapped if kind == "tapped" else scratch_other).get(name) for name, kind in kinds.items()}
    print(f"splice: {len(start)} nets in the start, {len(kinds)} of the patch")

    failed = False
    for name, kind in kinds.items():
        if scratch[name] is None:
            print(f"splice: FAIL, the scratch route has no net {name}")
            failed = True
            continue
        routed = scratch[name]
        if "+ ROUTED" not in "".join(routed):
            print(f"splice: FAIL, {name} is not routed")
            failed = True
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "".join(routed)))
        high = sorted(layer for layer in layers if int(layer[1:]) > 5)
        if high:
            print(f"splice: FAIL, {name} has wire on {' '.join(high)}")
            failed = True
        if kind == "tapped":
            old_segments, old_others = pieces(start[name])
            new_segments, new_others = pieces(routed)
            kept = sum(covered(segment, new_segments) for segment in old_segments) + len(old_others & new_others)
            total = len(old_segments) + len(old_others)
            print(f"splice: {name:26} tapped, kept {kept} of its {total} pieces")
            if kept != total:
                print(f"splice: FAIL, the route moved wire of the tapped net {name}")
                failed = True
    if failed:
        sys.exit(1)

    # the start's entries in order, with the patch's nets in their place
    merged = []
    new_names = sorted(name for name in kinds if name not in start)
    for name in start:
        while new_names and new_names[0] < name:
            merged.append(new_names.pop(0))
        merged.append(name)
    merged.extend(new_names)
    with open(args.out, "w") as out:
        for line in head:
            if line.startswith("NETS "):
                line = f"NETS {len(merged)} ;\n"
            out.write(line)
        for name in merged:
            out.writelines(scratch[name] if name in kinds else start[name])
        out.writelines(tail)
    print(f"splice: wrote {args.out}, {len(merged)} nets, {len(kinds)} from the scratch route")


if __name__ == "__main__":
    main()
