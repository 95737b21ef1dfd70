#!/usr/bin/env python3
"""Write the equalizer control unit vectors from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import equalizer  # noqa: E402
from model import equalizer_walk as walk  # noqa: E402
from model.fixed import pack_re  # noqa: E402

MAX_CANDIDATES = 8
BUFFER_WORDS = 240

# name: configuration, record, candidates (buffer, log2 level, first ECCE)
CASES = {
    "wide": (
        dict(n_rb=100, serving_cell_id=301, phich_ng=1, epdcch_distributed=1,
             epdcch_pair_code=2, epdcch_start_symbol=0, epdcch_scrambling_id=77,
             epdcch_prb=[3, 10, 22, 40, 41, 60, 81, 99]),
        dict(subframe=3, cfi=3, rnti=0x1234),
        [(0, 0, 0), (1, 0, 5), (0, 1, 2), (1, 2, 4), (0, 3, 8), (1, 4, 16)],
    ),
    "narrow": (
        dict(n_rb=6, serving_cell_id=17, phich_ng=3, epdcch_distributed=0,
             epdcch_pair_code=0, epdcch_start_symbol=0, epdcch_scrambling_id=401,
             epdcch_prb=[1, 4, 0, 0, 0, 0, 0, 0]),
        dict(subframe=7, cfi=2, rnti=0xBEEF),
        [(0, 0, 3), (1, 1, 6), (0, 2, 4), (1, 3, 0), (0, 0, 0)],
    ),
    "medium": (
        dict(n_rb=25, serving_cell_id=5, phich_ng=0, epdcch_distributed=0,
             epdcch_pair_code=1, epdcch_start_symbol=2, epdcch_scrambling_id=3,
             epdcch_prb=[2, 7, 13, 24, 0, 0, 0, 0]),
        dict(subframe=0, cfi=1, rnti=0x0006),
        [(0, 0, 1), (1, 1, 10), (0, 2, 12), (1, 3, 8), (0, 4, 0)],
    ),
    "level32": (
        dict(n_rb=100, serving_cell_id=0, phich_ng=2, epdcch_distributed=1,
             epdcch_pair_code=2, epdcch_start_symbol=1, epdcch_scrambling_id=503,
             epdcch_prb=[0, 12, 25, 37, 50, 62, 75, 87]),
        dict(subframe=9, cfi=2, rnti=0xFFFF),
        [(1, 5, 0), (0, 0, 31), (1, 1, 30)],
    ),
    "distributed_four": (
        dict(n_rb=50, serving_cell_id=439, phich_ng=2, epdcch_distributed=1,
             epdcch_pair_code=1, epdcch_start_symbol=4, epdcch_scrambling_id=100,
             epdcch_prb=[5, 6, 30, 49, 0, 0, 0, 0]),
        dict(subframe=5, cfi=3, rnti=0x4321),
        [(0, 0, 7), (1, 1, 14), (0, 2, 8), (1, 4, 0)],
    ),
}


def random_estimate(rng, size):
    return ((rng.randint(-size, size), rng.randint(-size, size)),
            (rng.randint(-size, size), rng.randint(-size, size)))


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(format(value, "0%dx" % digits) + "\n")


def main():
    out_root = sys.argv[1] if len(sys.argv) > 1 else "build/equalizer_control/vectors"
    for index, (name, (config, record, candidates)) in enumerate(CASES.items()):
        rng = random.Random(1000 + index)
        print("vectors: case %s" % name)
        tone_words = []
        for _ in range(1024):
            word = 0
            for slot in range(4):
                word |= pack_re(*random_estimate(rng, 1000)) << (48 * slot)
            word |= rng.getrandbits(56) << 192
            tone_words.append(word)
        serving_words = [0] * 256
        for prb in range(128):
            h0 = random_estimate(rng, 900)
            h1 = random_estimate(rng, 900)
            mantissa, shift = equalizer.crs_reciprocal(h0, h1)
            serving_words[prb] = (pack_re(*h0) | pack_re(*h1) << 48 | mantissa << 96
                                  | shift << 112 | rng.getrandbits(11) << 117)
        for address in range(128, 256):
            h = random_estimate(rng, 900)
            mantissa, shift = equalizer.dmrs_reciprocal(h)
            serving_words[address] = (pack_re(*h) | mantissa << 48 | shift << 64
                                      | rng.getrandbits(59) << 69)

        _, n_cce = walk.reg_map(config, record)
        llrs = walk.pdcch_llrs(config, record, tone_words, serving_words)
        pdcch_words = walk.pdcch_llr_words(llrs)
        word_count = (len(llrs) + 1) // 2
        expected = [pdcch_words[(w % 2, w // 2)] for w in range(word_count)]
        expected += [0] * (400 - word_count)

        params = [config["n_rb"], config["serving_cell_id"], config["phich_ng"], record["cfi"],
                  record["subframe"], record["rnti"], config["epdcch_distributed"],
                  config["epdcch_pair_code"], config["epdcch_start_symbol"],
                  config["epdcch_scrambling_id"]] + list(config["epdcch_prb"])
        params += [n_cce, word_count, len(candidates)]
        candidate_words = []
        for buffer, level, ecce in candidates:
            cand_llrs, res = walk.epdcch_candidate(config, record, level, ecce, tone_words,
                                                   serving_words)
            words = walk.epdcch_llr_words(cand_llrs)
            candidate_words += [words.get(h, 0) for h in range(BUFFER_WORDS)]
            params += [buffer, level, ecce, res]
            print("vectors:   candidate buffer %d level %d ECCE %d: %d REs"
                  % (buffer, 1 << level, ecce, res))
        params += [0] * (21 + 4 * MAX_CANDIDATES - len(params))

        folder = os.path.join(out_root, name)
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "params.hex"), params, 4)
        write_lines(os.path.join(folder, "tone.hex"), tone_words, 64)
        write_lines(os.path.join(folder, "serving.hex"), serving_words, 32)
        write_lines(os.path.join(folder, "pdcch.hex"), expected, 32)
        write_lines(os.path.join(folder, "candidates.hex"),
                    candidate_words + [0] * (BUFFER_WORDS * (MAX_CANDIDATES - len(candidates))), 32)
        print("vectors:   %d CCEs, %d PDCCH words" % (n_cce, word_count))


if __name__ == "__main__":
    main()
