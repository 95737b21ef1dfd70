#!/usr/bin/env python3
"""Compare the log of input_side_tb with the model's expected results."""

import json
import sys


def main():
    expected = json.load(open(sys.argv[1], encoding="ascii"))
    writes = {}
    estimates = {}
    valid = None
    finished = False
    for line in open(sys.argv[2], encoding="ascii"):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "W":
            writes.setdefault(int(parts[1]), []).append(parts[2].lower())
        elif parts[0] == "A":
            estimates[int(parts[1])] = parts[2].lower()
        elif parts[0] == "V":
            valid = int(parts[1])
        elif parts[0] == "DONE":
            finished = True
    wanted = {}
    for word, value in expected["writes"]:
        wanted.setdefault(word, []).append(value)
    errors = 0
    if not finished:
        print("bench did not finish")
        errors += 1
    for word in sorted(set(wanted) | set(writes)):
        got = writes.get(word, [])
        want = wanted.get(word, [])
        if got != want:
            errors += 1
            if errors <= 10:
                print("word %d: %d writes, expected %d" % (word, len(got), len(want)))
                for index, (a, b) in enumerate(zip(got, want)):
                    if a != b:
                        print("  write %d\n    got      %s\n    expected %s" % (index, a, b))
                        break
    for address, value in enumerate(expected["aggressor"]):
        if estimates.get(address) != value:
            errors += 1
            if errors <= 20:
                print("estimate %d: got %s expected %s" % (address, estimates.get(address), value))
    if valid != expected["valid"]:
        errors += 1
        print("valid flag %s, expected %d" % (valid, expected["valid"]))
    total = sum(len(v) for v in wanted.values())
    print("checked %d tone words and %d estimate words" % (total, len(expected["aggressor"])))
    print("CHECK PASS" if errors == 0 else "CHECK FAIL (%d errors)" % errors)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
