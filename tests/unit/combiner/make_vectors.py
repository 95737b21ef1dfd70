#!/usr/bin/env python3
"""Write the combiner unit test cases from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import combiner  # noqa: E402

# config_t fields, most significant first
CONFIG_FIELDS = [
    ("n_rb", 7), ("serving_cell_id", 9), ("phich_ng", 2), ("aggressor_1_id", 9),
    ("aggressor_1_enable", 1), ("aggressor_2_id", 9), ("aggressor_2_enable", 1),
    ("filter_shift", 3), ("common_enable", 1), ("ue_enable", 1), ("dci_size_1", 7),
    ("dci_size_2", 7), ("dci_size_common", 7), ("epdcch_enable", 1),
    ("epdcch_distributed", 1), ("epdcch_pair_code", 2), ("epdcch_start_symbol", 3),
    ("epdcch_scrambling_id", 9), ("epdcch_dci_size_1", 7), ("epdcch_dci_size_2", 7),
    ("epdcch_candidates", 24), ("epdcch_prb", 56)]

MAX_CANDIDATES = 64
HALF_WORDS = 256


def default_config():
    config = {name: 0 for name, _ in CONFIG_FIELDS}
    config.update(n_rb=100, common_enable=1, ue_enable=1, dci_size_1=44, dci_size_2=71,
                  dci_size_common=31, epdcch_pair_code=2, epdcch_dci_size_1=46,
                  epdcch_dci_size_2=73, epdcch_candidates=0x012242)
    return config


def pack_config(config):
    value = 0
    for name, width in CONFIG_FIELDS:
        value = value << width | (config[name] & ((1 << width) - 1))
    return value


def pack_record(record):
    return record["subframe"] << 18 | record["cfi"] << 16 | record["rnti"]


def random_llrs(rng, count, bias=0):
    if bias:
        return [max(-128, min(127, bias + rng.randint(-20, 20))) for _ in range(count)]
    return [rng.randint(-128, 127) for _ in range(count)]


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(directory, mode, config, record, n_cce, beats, rams, candidates, halves):
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "config.hex"), [pack_config(config)], 44)
    write_lines(os.path.join(directory, "record.hex"), [pack_record(record)], 6)
    write_lines(os.path.join(directory, "params.hex"),
                [mode, n_cce, len(beats), len(candidates)], 8)
    write_lines(os.path.join(directory, "expected.hex"),
                [tag << 26 | last << 25 | first << 24 | data for data, first, last, tag in beats]
                or [0], 9)
    for ram in range(2):
        write_lines(os.path.join(directory, "llr%d.hex" % ram), rams[ram], 32)
    write_lines(os.path.join(directory, "candidates.hex"),
                [level << 15 | ecce << 10 | res for level, ecce, res in candidates] or [0], 8)
    write_lines(os.path.join(directory, "halves.hex"), halves or [0], 16)
    print("case %s: %d beats, %d EPDCCH candidates" % (os.path.basename(directory),
                                                       len(beats), len(candidates)))


def pdcch_case(directory, rng, config, record, n_cce):
    llrs = random_llrs(rng, 72 * n_cce + 16)
    words = [0] * 512
    for index, llr in enumerate(llrs[:72 * n_cce]):
        words[index // 16] |= (llr & 255) << (8 * (index % 16))
    rams = [[words[2 * a + ram] for a in range(256)] for ram in range(2)]
    beats = combiner.pdcch_stream(config, record, n_cce, llrs)
    write_case(directory, 0, config, record, n_cce, beats, rams, [], [])


def epdcch_case(directory, rng, config, record, biased_levels=(), empty_first=False):
    table = {}
    candidates = []
    halves = [0] * (MAX_CANDIDATES * HALF_WORDS)
    for number, (level, m, ecce) in enumerate(combiner.epdcch_candidates(config, record)):
        # A repeated candidate (M > N_ECCE / L) carries the same LLRs
        if (level, ecce) not in table:
            res = min(1023, rng.randint(26, 36) << level)
            if empty_first and number == 0:
                res = 0
            bias = 100 if level in biased_levels else 0
            table[(level, ecce)] = random_llrs(rng, 2 * res, bias)
        llrs = table[(level, ecce)]
        res = len(llrs) // 2
        candidates.append((level, ecce, res))
        for index, llr in enumerate(llrs):
            halves[number * HALF_WORDS + index // 8] |= (llr & 255) << (8 * (index % 8))
    beats = combiner.epdcch_stream(config, record, lambda level, ecce: table[(level, ecce)])
    rams = [[0] * 256, [0] * 256]
    write_case(directory, 1, config, record, 0, beats, rams, candidates, halves)


def main():
    out = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)

    # Largest PDCCH phase: 100 PRBs, CFI 3
    config = default_config()
    pdcch_case(os.path.join(out, "pdcch_full"), rng, config,
               dict(subframe=7, cfi=3, rnti=0x3a5c), 87)

    # Few CCEs, extreme sizes, UE space alone
    config = default_config()
    config.update(common_enable=0, dci_size_1=17, dci_size_2=80)
    pdcch_case(os.path.join(out, "pdcch_small"), rng, config,
               dict(subframe=9, cfi=1, rnti=0xffff), 5)

    # Common space alone, odd CCE count
    config = default_config()
    config.update(ue_enable=0, dci_size_1=80, dci_size_common=33)
    pdcch_case(os.path.join(out, "pdcch_common"), rng, config,
               dict(subframe=0, cfi=2, rnti=1), 21)

    # Size 80 in both spaces: short UE decodes follow long common ones in a buffer
    config = default_config()
    config.update(dci_size_1=80, dci_size_2=25, dci_size_common=64)
    pdcch_case(os.path.join(out, "pdcch_mixed"), rng, config,
               dict(subframe=5, cfi=2, rnti=0x8001), 40)

    # Both spaces off: the phase ends without beats
    config = default_config()
    config.update(common_enable=0, ue_enable=0)
    pdcch_case(os.path.join(out, "pdcch_none"), rng, config,
               dict(subframe=1, cfi=1, rnti=0x0101), 87)

    # Distributed set of 8 pairs up to level 32, sizes 17 and 80, saturating sums
    config = default_config()
    config.update(epdcch_enable=1, epdcch_distributed=1, epdcch_pair_code=2,
                  epdcch_candidates=0x112242, epdcch_dci_size_1=17, epdcch_dci_size_2=80)
    epdcch_case(os.path.join(out, "epdcch_distributed"), rng, config,
                dict(subframe=4, cfi=1, rnti=0x1236), biased_levels=(4, 5))

    # Two pairs: levels above 8 are skipped, and the first candidate has no REs
    config = default_config()
    config.update(epdcch_enable=1, epdcch_pair_code=0, epdcch_candidates=0x333333,
                  epdcch_dci_size_1=46, epdcch_dci_size_2=73)
    epdcch_case(os.path.join(out, "epdcch_two_pairs"), rng, config,
                dict(subframe=2, cfi=2, rnti=0x4003), empty_first=True)


if __name__ == "__main__":
    main()
