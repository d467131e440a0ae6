#!/usr/bin/env python3
"""Patch table connections applied to a copy of a DEF"""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER_END = re.compile(r"(^|\s)[+;](\s|$)")


class PatchError(Exception):
    pass


def say(text):
    print(f"patch: {text}", flush=True)


def read_table(path):
    """Return the rows as (instance, pin, net before, net after), '-' for no net."""
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4:
                raise PatchError(f"{path} line {number} cannot be read: {text}")
            rows.append(tuple(fields))
    if not rows:
        raise PatchError(f"{path} lists no changes")
    pins = [(row[0], row[1]) for row in rows]
    if len(set(pins)) != len(pins):
        raise PatchError(f"{path} moves one pin twice")
    return rows


def net_statements(stream):
    """Yield each line, and the header lines of every net statement in NETS with its name,
    connections and the rest of its last header line."""
    section = False
    for line in stream:
        if line.startswith("NETS "):
            section = True
            yield "nets", line
            continue
        if section and line.startswith("END NETS"):
            section = False
            yield "end", line
            continue
        stripped = line.lstrip()
        if not section or not stripped.startswith("- "):
            yield "line", line
            continue
        lines = [line]
        while not HEADER_END.search(" ".join(lines)):
            more = next(stream, None)
            if more is None:
                raise PatchError("the DEF ends inside a net statement")
            lines.append(more)
        text = " ".join(part.strip() for part in lines)
        cut = HEADER_END.search(text)
        header, rest = text[:cut.start()], text[cut.start():]
        name = header.split()[1]
        yield "net", (name, CONNECTION.findall(header), rest.strip(), line[:len(line) - len(stripped)], lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
        say(f"{len(rows)} rows of {arguments.table}")

        # Find the net of every pin that the table moves.
        moved = {(instance, pin) for instance, pin, _, _ in rows}
        nets = set()
        found = {}
        with open(arguments.source) as stream:
            for kind, item in net_statements(stream):
                if kind != "net":
                    continue
                name, connections = item[:2]
                nets.add(name)
                for connection in connections:
                    if connection in moved:
                        found[connection] = name
        for instance, pin, before, after in rows:
            if found.get((instance, pin), "-") != before:
                raise PatchError(f"{instance}/{pin} is on {found.get((instance, pin), '-')}, "
                                 f"not on {before} as the table says")
        added = sorted({after for _, _, _, after in rows if after != "-" and after not in nets})

        # Move the pins and write the new nets at the end of the section.
        removals = {}
        additions = {}
        for instance, pin, before, after in rows:
            if before != "-":
                removals.setdefault(before, set()).add((instance, pin))
            if after != "-":
                additions.setdefault(after, []).append((instance, pin))
        with open(arguments.source) as stream, open(arguments.target, "w") as output:
            for kind, item in net_statements(stream):
                if kind == "nets":
                    count = int(item.split()[1])
                    output.write(f"NETS {count + len(added)} ;\n")
                elif kind == "end":
                    for name in added:
                        pins = " ".join(f"( {instance} {pin} )" for instance, pin in additions[name])
                        output.write(f"    - {name} {pins} + USE SIGNAL ;\n")
                    output.write(item)
                elif kind == "net":
                    name, connections, rest, indent, lines = item
                    if name not in removals and name not in additions:
                        output.writelines(lines)
                        continue
                    kept = [connection for connection in connections if connection not in removals.get(name, ())]
                    kept += additions.get(name, [])
                    pins = " ".join(f"( {instance} {pin} )" for instance, pin in kept)
                    output.write(f"{indent}- {name} {pins} {rest}\n")
                else:
                    output.write(item)
    except (OSError, PatchError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
    say(f"wrote {arguments.target}: {len(rows)} pins moved, {len(added)} new nets")


if __name__ == "__main__":
    main()
