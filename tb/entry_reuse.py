#!/usr/bin/env python3
"""Mean number of cycles between two requests of one pending-line entry.

Reads the log of a testbench run with +trace, in which the L2 model prints every request
that it sees at the l2_ pins as 'cycle C: l2 request E.I lane L ...', where I is the
entry's index in the identifier. Prints the mean spacing of consecutive requests of each
index, and the lines per cycle that the entries then carry. Exits 1 when the log holds no
request or no entry that was taken twice, or when the run did not pass.
"""
import re
import sys

REQUEST = re.compile(r"^cycle (\d+): l2 request (\d+)\.(\d+) lane (\d+) ")


def main(path, entries):
    last = {}
    gaps = []
    passed = False
    with open(path) as stream:
        for text in stream:
            if text.startswith("BENCH PASS"):
                passed = True
            if " l2 request " not in text:
                continue
            match = REQUEST.match(text)
            if not match:
                sys.exit(f"{path}: request line not understood: {text.rstrip()}")
            cycle, index = int(match[1]), int(match[3])
            if index >= entries:
                sys.exit(f"{path}: entry index {index} outside {entries} entries")
            if index in last:
                gaps.append(cycle - last[index])
            last[index] = cycle
    if not passed:
        sys.exit(f"{path}: the run did not end in BENCH PASS")
    if not gaps:
        sys.exit(f"{path}: no entry was requested twice (was the run traced?)")
    mean = sum(gaps) / len(gaps)
    print(f"entries used {len(last)} of {entries}, {len(gaps)} spacings, "
          f"shortest {min(gaps)}, longest {max(gaps)} cycles")
    print(f"mean spacing {mean:.1f} cycles: {entries} / {mean:.1f} = {entries / mean:.2f} lines per cycle")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: entry_reuse.py LOG ENTRIES")
    main(sys.argv[1], int(sys.argv[2]))
