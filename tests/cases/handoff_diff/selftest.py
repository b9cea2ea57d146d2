#!/usr/bin/env python3
"""Cases for flow/handoff_diff.py: each folder pair must give the states listed, against the
older folder and against its manifest, and a truncated GDS, a missing folder and a broken
manifest must fail the script. Exit 1 on any case that comes out otherwise."""
import os
import struct
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow", "handoff_diff.py")


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def gds(date, width=100):
    dates = struct.pack(">12h", *([date] * 12))
    boundary = record(0x08, 0) + record(0x0D, 2, struct.pack(">h", 1)) + record(0x0E, 2, struct.pack(">h", 0)) \
        + record(0x10, 3, struct.pack(">10i", 0, 0, width, 0, width, 50, 0, 50, 0, 0)) + record(0x11, 0)
    return (record(0x00, 2, struct.pack(">h", 600)) + record(0x01, 2, dates) + record(0x02, 6, b"LIB\0")
            + record(0x03, 5, bytes(16)) + record(0x05, 2, dates) + record(0x06, 6, b"TOP\0")
            + boundary + record(0x07, 0) + record(0x04, 0))


def write(root, path, data):
    full = os.path.join(root, path)
    os.makedirs(os.path.dirname(full), exist_ok=True)
    with open(full, "wb") as stream:
        stream.write(data)


def run(new, old, option="--old"):
    result = subprocess.run([sys.executable, SCRIPT, "--new", new, option, old], capture_output=True, text=True)
    states = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 2:
            states[words[1]] = words[0]
    return result.returncode, states, result.stdout


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        new, old = os.path.join(work, "new"), os.path.join(work, "old")
        write(new, "a/a.lef", b"MACRO a\nEND a\n")
        write(old, "a/a.lef", b"MACRO a\nEND a\n")
        write(new, "a/dated.gds", gds(2026))
        write(old, "a/dated.gds", gds(2025))
        write(new, "a/wider.gds", gds(2026, 101))
        write(old, "a/wider.gds", gds(2025, 100))
        write(new, "a/a_SS.spef", b'*SPEF "IEEE 1481-1998"\n*DATE "Mon Dec 21 2026"\n*D_NET x 1\n')
        write(old, "a/a_SS.spef", b'*SPEF "IEEE 1481-1998"\n*DATE "Fri Dec 18 2026"\n*D_NET x 1\n')
        write(new, "a/b_SS.spef", b'*DATE "Mon"\n*D_NET x 2\n')
        write(old, "a/b_SS.spef", b'*DATE "Fri"\n*D_NET x 1\n')
        write(new, "a/a.v", b"module a; endmodule\n")
        write(old, "a/a.v", b"module a ; endmodule\n")
        write(new, "only_new.txt", b"x")
        write(old, "only_old.txt", b"x")
        expected = {"a/a.lef": "same", "a/dated.gds": "dates", "a/wider.gds": "differs", "a/a_SS.spef": "dates",
                    "a/b_SS.spef": "differs", "a/a.v": "differs", "only_new.txt": "new", "only_old.txt": "gone"}
        code, states, output = run(new, old)
        if code != 0:
            print(f"FAIL the good folders gave exit {code}:\n{output}")
            failures += 1
        for path, state in expected.items():
            if states.get(path) != state:
                print(f"FAIL {path}: {states.get(path)}, expected {state}")
                failures += 1
        manifest = os.path.join(work, "old.manifest")
        subprocess.run([sys.executable, SCRIPT, "--new", old, "--write-manifest", manifest], capture_output=True)
        code, states, output = run(new, manifest, "--old-manifest")
        if code != 0:
            print(f"FAIL the good folder and manifest gave exit {code}:\n{output}")
            failures += 1
        for path, state in expected.items():
            if states.get(path) != state:
                print(f"FAIL {path} against the manifest: {states.get(path)}, expected {state}")
                failures += 1
        with open(manifest, "a") as stream:
            stream.write("0123 broken line\n")
        code, _, _ = run(new, manifest, "--old-manifest")
        if code == 0:
            print("FAIL a broken manifest was read")
            failures += 1
        write(new, "a/dated.gds", gds(2026)[:-3])
        code, _, output = run(new, old)
        if code == 0:
            print("FAIL a truncated GDS was read")
            failures += 1
        code, _, _ = run(os.path.join(work, "none"), old)
        if code == 0:
            print("FAIL a missing folder was read")
            failures += 1
    cases = 2 * len(expected) + 3
    print(f"handoff-diff-selftest: {cases - failures} of {cases} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
