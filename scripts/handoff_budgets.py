#!/usr/bin/env python3
"""Port budgets of a level"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"budgets: FAIL {message}")
    sys.exit(1)


def sdc_commands(path):
    """Yield the commands of a written SDC, continuation lines joined."""
    command = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        command += line.rstrip("\\").strip() + " "
        if not line.endswith("\\"):
            if command.strip():
                yield command.strip()
            command = ""


def ports_of(command):
    found = re.findall(r"\[get_ports \{([^}]*)\}\]", command)
    return [name for group in found for name in group.split()]


def read_mode(path):
    """Delays, bounds and settings of each port in one mode."""
    ports = {}
    clocks = {}

    def entry(name):
        return ports.setdefault(name, {})

    for command in sdc_commands(path):
        words = command.split()
        verb = words[0]
        if verb == "create_clock":
            name = words[words.index("-name") + 1]
            period = float(words[words.index("-period") + 1])
            for port in ports_of(command):
                clocks[port] = (name, period)
        elif verb in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", command).group(1)
            kind = "in" if verb == "set_input_delay" else "out"
            bounds = [b for b in ("min", "max") if f"-{b}" in words] or ["min", "max"]
            for port in ports_of(command):
                for bound in bounds:
                    entry(port)[(kind, bound)] = value
                entry(port)["clock"] = clock
        elif verb == "set_max_delay":
            value = float(words[-1])
            for port in ports_of(command):
                entry(port)["max_delay"] = value
        elif verb == "set_false_path" and "-hold" in words:
            for port in ports_of(command):
                entry(port)["no_hold"] = True
        elif verb == "set_case_analysis":
            for port in ports_of(command):
                entry(port)["case"] = words[1]
        elif verb == "set_load":
            for port in ports_of(command):
                entry(port)["load"] = float(words[words.index("-pin_load") + 1])
        elif verb == "set_driving_cell":
            for port in ports_of(command):
                entry(port)["driver"] = words[words.index("-lib_cell") + 1]
    return ports, clocks


def read_bars(path, root):
    """The [[timing.port]] entries of a sign-off configuration and its includes."""
    config = tomllib.loads(Path(path).read_text())
    entries = []
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        entries += read_bars(root / include, root)
    entries += config.get("timing", {}).get("port", [])
    return entries


def names_of(entry):
    names = entry.get("name", "*")
    return [names] if isinstance(names, str) else names


def binding_bar(entries, port, mode, key):
    """The entry that binds a port in a mode: a named one before '*'."""
    matches = [e for e in entries if key in e and mode in e.get("modes", [mode])
               and any(fnmatch.fnmatchcase(port, n) for n in names_of(e))]
    named = [e for e in matches if names_of(e) != ["*"]]
    return (named or matches or [None])[0]


def span(values):
    low, high = min(values), max(values)
    return f"{low:g}" if low == high else f"{low:g} to {high:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=WRITTEN_SDC")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = Path(args.config).resolve().parent.parent

    places = {}
    for line in Path(args.places).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, direction, edge, layers, _ = line.split("\t")
        places[name] = (direction, edge, layers)
    if not places:
        fail(f"no ports in {args.places}")
    modes = []
    for item in args.mode:
        mode, path = item.split("=", 1)
        modes.append((mode, *read_mode(path)))

    # Group the ports by bus and by their clock in the first mode, so that
    # scan chains of two clocks stand apart.
    groups = {}
    first_ports = modes[0][1]
    for name in places:
        base = re.sub(r"\[\d+\]$", "", name)
        clock = first_ports.get(name, {}).get("clock", "")
        groups.setdefault((base, clock), []).append(name)
    bars = read_bars(args.config, root)
    if not bars:
        fail(f"no [[timing.port]] entries in {args.config} or its includes")

    lines = [f"Port budgets of {args.level}", ""]
    lines += [
        "Times are in ps, counted from the mean clock arrival at the block's registers",
        "(at_mean_arrival in the constraints). For an input, max is the latest arrival at",
        "the pin that the parent's path from its register may give after the clock edge,",
        "and min the earliest. For an output, max is the time that the parent's path from",
        "the pin to its register may take, its setup included, and min the least delay",
        "that path must have, its hold included. The bars are the sign-off configuration's",
        "[[timing.port]] entries: the constraints' min must be at most the first figure",
        "and their max at least the second.",
        "",
    ]
    header = f"{'port group':<22} {'dir':<4} {'bits':>4}  {'edge':<6} {'layers':<7} {'clock':<8}"
    for mode, _, _ in modes:
        header += f" {mode + ' min/max':<18}"
    for mode, _, _ in modes:
        header += f" {'bar ' + mode:<14}"
    header += " note"
    lines += [header, "-" * len(header)]

    for (group, _), members in groups.items():
        direction, _, _ = places[members[0]]
        edges = sorted({places[m][1] for m in members})
        layers = sorted({layer for m in members for layer in places[m][2].split(",") if layer})
        bits = members[0]
        if len(members) > 1:
            indices = sorted(int(re.search(r"\[(\d+)\]$", m).group(1)) for m in members)
            bits = f"{group}[{indices[-1]}:{indices[0]}]"
        kind = "in" if direction == "input" else "out"
        row = f"{bits:<22} {kind:<4} {len(members):>4}  {','.join(edges):<6} {','.join(layers):<7}"
        clock_names = set()
        notes = []
        cells = []
        for mode, ports, clocks in modes:
            if members[0] in clocks:
                name, period = clocks[members[0]]
                clock_names.add(name)
                cells.append(f"clock {period:g}")
                continue
            found = [ports.get(m, {}) for m in members]
            clock_names.update(f["clock"] for f in found if "clock" in f)
            low = [f[(kind, "min")] for f in found if (kind, "min") in f]
            high = [f[(kind, "max")] for f in found if (kind, "max") in f]
            case = {f["case"] for f in found if "case" in f}
            bound = [f["max_delay"] for f in found if "max_delay" in f]
            if case:
                cells.append(f"held at {'/'.join(sorted(case))}")
            elif low and high:
                cells.append(f"{kind} {span(low)} / {span(high)}")
            elif bound:
                cells.append("asynchronous")
            else:
                cells.append("none")
            if bound and f"max delay {span(bound)}" not in notes:
                notes.append(f"max delay {span(bound)}")
            if any(f.get("no_hold") for f in found) and "no hold check" not in notes:
                notes.append("no hold check")
        row += f" {'/'.join(sorted(clock_names)) or '-':<8}"
        for cell in cells:
            row += f" {cell:<18}"
        key = f"{kind}put_ns"
        for mode, mode_ports, clocks in modes:
            bar = binding_bar(bars, members[0], mode, key)
            timed = any((kind, "max") in mode_ports.get(m, {}) for m in members)
            if members[0] in clocks or bar is None or not timed:
                bar_text = "-"
            else:
                bar_text = f"<={bar[key][0] * 1000:g} >={bar[key][1] * 1000:g}"
            row += f" {bar_text:<14}"
        row += f" {', '.join(notes)}"
        lines.append(row.rstrip())

    # boundary drive and load
    _, ports, clocks = modes[0]
    drivers = {f["driver"] for p, f in ports.items() if "driver" in f}
    loads = {f["load"] for p, f in ports.items() if "load" in f}
    drive_bar = next((e for e in bars if "driver" in e or "load_ff" in e), {})
    lines += [
        "",
        f"Inputs are timed behind {', '.join(sorted(drivers)) or 'no driving cell'} and outputs "
        f"into {', '.join(f'{load:g} fF' for load in sorted(loads)) or 'no load'}.",
        f"Sign-off bars: driver {drive_bar.get('driver', 'none')}, load {drive_bar.get('load_ff', 'none')} fF.",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"budgets: {len(groups)} port groups of {args.level} in {args.out}")


if __name__ == "__main__":
    main()
