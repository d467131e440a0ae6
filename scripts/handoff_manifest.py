#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"manifest: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(path).stat().st_mtime))


def git(root, *words):
    result = subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def liberty_corner(path):
    """The operating point that a Liberty file names."""
    head = Path(path).read_text(errors="replace")[:4000]
    found = {key: re.search(rf"{key}\s*:\s*([-0-9.]+)", head) for key in ("nom_voltage", "nom_temperature")}
    if not all(found.values()):
        return ""
    return f"{float(found['nom_voltage'].group(1)):g} V, {float(found['nom_temperature'].group(1)):g} C"


def mask_lines(path):
    """The masks that a metal-only fix changed, from its mask list."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    found = dict(re.findall(r"^(changed masks|may change|result): (.*)$", "\n".join(lines), re.M))
    compared = lines[0] if lines and lines[0].startswith("Masks of ") else ""
    if not compared or set(found) != {"changed masks", "may change", "result"}:
        fail(f"{path} holds no mask list")
    if found["result"] != "pass":
        fail(f"{path}: the mask comparison did not pass")
    return [
        "Masks",
        "",
        f"changed     {found['changed masks']}",
        f"may change  {found['may change']}",
        f"compared    {compared[len('Masks of '):]}",
        f"list        {path.name}, sha256 {sha256(path)}",
        "",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--layout", required=True, help="the final database the views come from")
    parser.add_argument("--run", default="", help="name of the layout's run, if given")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--masks", help="mask list of a metal-only fix against its start, if the layout is one")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="*", help="pairs of FILE STEP")
    args = parser.parse_args()
    if len(args.files) % 2 or not args.files:
        fail("files must come in pairs of a path and its step")
    folder = Path(args.out).parent

    # commit and state of the tree
    head = git(args.root, "rev-parse", "HEAD").strip()
    changes = [line for line in git(args.root, "status", "--porcelain").splitlines() if line.strip()]
    tracked = [line[3:] for line in changes if not line.startswith("??")]
    untracked = [line[3:] for line in changes if line.startswith("??")]
    if not changes:
        state = "clean"
    else:
        state = f"not clean: {len(tracked)} tracked files changed, {len(untracked)} untracked"
        if tracked:
            state += f" ({', '.join(tracked[:8])}{', ...' if len(tracked) > 8 else ''})"

    layout = Path(args.layout)
    if not layout.is_file():
        fail(f"{layout} is missing")
    run = args.run or "not named"
    lines = [
        f"Hand-off of {args.level}",
        "",
        f"commit   {head}, tree {state}",
        f"run      {run}; layout {layout.name} written {stamp(layout)}, sha256 {sha256(layout)}",
        f"written  {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())} by make handoff",
        "",
    ]
    if args.note:
        lines += ["Notes", ""]
        for note in args.note:
            lines += [f"- {note}"]
        lines += [""]

    if args.masks:
        lines += mask_lines(args.masks)

    # each file with its step and checksum
    lines += ["Files", ""]
    sums = []
    pairs = list(zip(args.files[::2], args.files[1::2]))
    for path, step in pairs:
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
        if path.parent.resolve() != folder.resolve():
            fail(f"{path} is not in {folder}")
        digest = sha256(path)
        sums.append(f"{digest}  {path.name}")
        lines += [f"{path.name}", f"  step    {step}"]
        if path.suffix == ".lib" and liberty_corner(path):
            lines += [f"  corner  {liberty_corner(path)}"]
        lines += [f"  bytes   {path.stat().st_size}", f"  sha256  {digest}", ""]

    lines += ["Checksums, for sha256sum -c in this folder", ""] + sums
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(pairs)} files of {args.level} in {args.out}, commit {head[:7]}, tree {state.split(':')[0]}")


if __name__ == "__main__":
    main()
