#!/usr/bin/env python3
"""Release digests of a level's layout and views."""

import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

# GDS record types whose payload holds dates: BGNLIB and BGNSTR
DATED_RECORDS = (0x01, 0x05)


def gds_digest(path):
    # Hash the stream with the dates of its library and cells zeroed, since
    # the writer stamps them with the time of the run.
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        chunk = data[offset:offset + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        offset += length
    return digest.hexdigest()


def spef_digest(path):
    # Hash the parasitics without the *DATE line.
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return spef_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_record(path):
    record = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            raise ValueError(f"{path} line {number} cannot be read: {line!r}")
        record[fields[1]] = fields[0]
    if not record:
        raise ValueError(f"{path} holds no digest")
    return record


def released_prefixes(pairs):
    prefixes = {}
    for pair in pairs:
        name, _, prefix = pair.partition("=")
        if not name or not re.fullmatch(r"[0-9a-f]{8,64}", prefix):
            raise ValueError(f"--prefix {pair!r} is not NAME=HEX")
        prefixes[name] = prefix
    return prefixes


def check_prefixes(root, prefixes):
    """Count the files whose plain sha256 does not begin with the released prefix."""
    failed = 0
    for name, prefix in prefixes.items():
        path = root / name
        if not path.is_file():
            print(f"digest: FAIL {name}: missing, so its released prefix {prefix} cannot be checked")
            failed += 1
            continue
        found = hashlib.sha256(path.read_bytes()).hexdigest()
        if found.startswith(prefix):
            print(f"digest: ok {name} begins with the released prefix {prefix}")
        else:
            print(f"digest: FAIL {name}: sha256 {found[:len(prefix)]}..., released prefix {prefix}")
            failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--record", required=True, type=Path)
    parser.add_argument("--root", required=True, type=Path, help="folder that the names count from")
    parser.add_argument("--note", action="append", default=[], help="comment line of a written record, first ones first")
    parser.add_argument("--prefix", action="append", default=[], metavar="NAME=HEX",
                        help="a file whose sha256 must begin with a released prefix, checked first")
    parser.add_argument("files", nargs="*", help="files to record, from the root")
    args = parser.parse_intermixed_args()

    try:
        prefixes = released_prefixes(args.prefix)
    except ValueError as error:
        print(f"digest: FAIL, {error}")
        return 1
    if check_prefixes(args.root, prefixes):
        print("digest: FAIL, not the released build")
        return 1

    if args.mode == "write":
        lines = [f"# {note}" for note in args.note] or ["# release digests"]
        lines += ["# written by scripts/release_digest.py: sha256, GDS dates and the SPEF's *DATE zeroed"]
        for name in args.files:
            print(f"digest: {name}")
            lines.append(f"{file_digest(args.root / name)}  {name}")
        args.record.write_text("\n".join(lines) + "\n")
        return 0

    try:
        record = read_record(args.record)
    except (OSError, ValueError) as error:
        print(f"digest: FAIL, {error}")
        return 1
    failed = 0
    for name, expected in record.items():
        path = args.root / name
        if not path.is_file():
            print(f"digest: FAIL {name}: missing")
            failed += 1
            continue
        try:
            found = file_digest(path)
        except ValueError as error:
            print(f"digest: FAIL {name}: {error}")
            failed += 1
            continue
        if found == expected:
            print(f"digest: ok {name} {found[:16]}")
        else:
            print(f"digest: FAIL {name}: {found[:16]}, released {expected[:16]}")
            failed += 1
    print(f"digest: {len(record) - failed} of {len(record)} equal to the release")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
