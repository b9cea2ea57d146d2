#!/usr/bin/env python3
"""List how the files of one hand-off differ from those of another.

Each file of either folder is reported as one of

  same          equal byte for byte
  dates         equal but for the dates that the writer stamps: the BGNLIB and BGNSTR
                dates of a GDS, the *DATE line of a SPEF, the date attribute of a Liberty
  differs       anything else differs
  new, gone     only in the first folder, or only in the second

The table goes to standard output and, with --out, to a file. The exit status is 0 when both
folders were read, whatever differs, and 1 when either folder is missing or empty or a GDS
cannot be read. The older hand-off can also be given as a manifest, which --write-manifest
writes from a folder: two SHA-256 sums a file, of its bytes and of its bytes without dates.

    handoff_diff.py --new build/handoff --old build/release-1.0/build/handoff [--out FILE]
    handoff_diff.py --new build/handoff --old-manifest MANIFEST [--out FILE]
    handoff_diff.py --write-manifest MANIFEST --new FOLDER
"""
import argparse
import hashlib
import os
import re
import struct
import sys

GDS_DATED = {0x01, 0x05}   # BGNLIB, BGNSTR: twelve 2-byte fields of dates


class Unreadable(Exception):
    pass


def gds_without_dates(data):
    out = bytearray()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise Unreadable("record header past the end")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise Unreadable(f"record of length {length} at byte {at}")
        record = bytearray(data[at:at + length])
        if kind in GDS_DATED:
            record[4:length] = bytes(length - 4)
        out += record
        at += length
        if kind == 0x04:   # ENDLIB
            break
    return bytes(out)


TEXT_DATES = [re.compile(rb'^\*DATE .*$', re.M), re.compile(rb'^(\s*date\s*:\s*)"[^"]*"', re.M)]


def text_without_dates(data):
    for pattern in TEXT_DATES:
        data = pattern.sub(lambda match: match.group(1) + b'""' if match.groups() else b"*DATE", data)
    return data


def without_dates(path, data):
    if path.endswith(".gds"):
        return gds_without_dates(data)
    if path.endswith((".spef", ".lib")):
        return text_without_dates(data)
    return data


def sums(path):
    with open(path, "rb") as stream:
        data = stream.read()
    return hashlib.sha256(data).hexdigest(), hashlib.sha256(without_dates(path, data)).hexdigest()


def read_manifest(path):
    entries = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or any(len(word) != 64 for word in words[:2]):
                raise Unreadable(f"{path}:{number}: not a manifest line")
            entries[words[2]] = (words[0], words[1])
    return entries


def compare_sums(new, old):
    if new[0] == old[0]:
        return "same"
    return "dates" if new[1] == old[1] else "differs"


def compare(new, old):
    with open(new, "rb") as stream:
        a = stream.read()
    with open(old, "rb") as stream:
        b = stream.read()
    if a == b:
        return "same"
    if new.endswith(".gds"):
        strip = gds_without_dates
    elif new.endswith((".spef", ".lib")):
        strip = text_without_dates
    else:
        return "differs"
    return "dates" if strip(a) == strip(b) else "differs"


def files(root):
    found = set()
    for folder, _, names in os.walk(root):
        for name in names:
            found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True)
    parser.add_argument("--old")
    parser.add_argument("--old-manifest")
    parser.add_argument("--write-manifest")
    parser.add_argument("--out")
    args = parser.parse_args()
    new = files(args.new)
    if not new:
        print(f"FAIL {args.new} is missing or empty")
        return 1
    if args.write_manifest:
        path = ""
        try:
            lines = [f"{' '.join(sums(os.path.join(args.new, path)))} {path}" for path in sorted(new)]
        except Unreadable as error:
            print(f"FAIL {path}: {error}")
            return 1
        with open(args.write_manifest, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"{len(lines)} files in {args.write_manifest}")
        return 0
    if bool(args.old) == bool(args.old_manifest):
        print("FAIL give either --old or --old-manifest")
        return 1
    path = ""
    try:
        manifest = read_manifest(args.old_manifest) if args.old_manifest else None
        old = set(manifest) if manifest is not None else files(args.old)
        if not old:
            print(f"FAIL {args.old or args.old_manifest} is missing or empty")
            return 1
        rows = []
        for path in sorted(new | old):
            if path not in old:
                state = "new"
            elif path not in new:
                state = "gone"
            elif manifest is not None:
                state = compare_sums(sums(os.path.join(args.new, path)), manifest[path])
            else:
                state = compare(os.path.join(args.new, path), os.path.join(args.old, path))
            rows.append((state, path))
    except (Unreadable, OSError) as error:
        print(f"FAIL {path}: {error}")
        return 1
    lines = [f"{state:8s} {path}" for state, path in rows]
    counts = {state: sum(1 for row in rows if row[0] == state) for state in ("same", "dates", "differs", "new", "gone")}
    lines.append(" ".join(f"{count} {state}" for state, count in counts.items()))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
