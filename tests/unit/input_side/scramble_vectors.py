#!/usr/bin/env python3
"""Write scrambling vectors for scramble_tb from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model.pilots import gold  # noqa: E402

CASES = 16
BYTES = 40


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/input_side"
    os.makedirs(out, exist_ok=True)
    generator = random.Random(11)
    inits = [0, 1, (1 << 31) - 1, 7 * 512 + 503] + [generator.getrandbits(31) for _ in range(CASES - 4)]
    with open(os.path.join(out, "scramble_inits.hex"), "w", encoding="ascii") as handle:
        for value in inits:
            handle.write("%08x\n" % value)
    with open(os.path.join(out, "scramble_bytes.hex"), "w", encoding="ascii") as handle:
        for value in inits:
            bits = gold(value, 8 * BYTES)
            for b in range(BYTES):
                byte = sum(bits[8 * b + i] << i for i in range(8))
                handle.write("%02x\n" % byte)
    print("wrote", len(inits), "scrambling cases")


if __name__ == "__main__":
    main()
