#!/usr/bin/env python3
"""Run the combiner testbench on random configurations."""

import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))

import make_vectors as vectors  # noqa: E402


def random_case(seed, directory):
    """Write one random PDCCH (even seed) or EPDCCH (odd seed) case."""
    rng = random.Random(seed)
    config = vectors.default_config()
    record = dict(subframe=rng.randint(0, 9), cfi=1, rnti=rng.randint(1, 65535))
    if seed % 2 == 0:
        config.update(common_enable=rng.randint(0, 1), ue_enable=rng.randint(0, 1),
                      dci_size_1=rng.randint(17, 80), dci_size_2=rng.randint(17, 80),
                      dci_size_common=rng.randint(17, 80))
        vectors.pdcch_case(directory, rng, config, record, rng.randint(1, 87))
    else:
        counts = [rng.randint(0, 6) for _ in range(6)]
        config.update(epdcch_enable=1, epdcch_pair_code=rng.randint(0, 2),
                      epdcch_candidates=sum(c << (4 * i) for i, c in enumerate(counts)),
                      epdcch_dci_size_1=rng.randint(17, 80),
                      epdcch_dci_size_2=rng.randint(17, 80))
        vectors.epdcch_case(directory, rng, config, record, biased_levels=(rng.randint(0, 5),))
    return rng


def main():
    bench, out, first, last = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    failed = 0
    for seed in range(first, last):
        directory = os.path.join(out, "random_%d" % seed)
        rng = random_case(seed, directory)
        arguments = [bench, "+case=" + directory, "+random_ready=%d" % (seed % 3 != 0),
                     "+seed=%d" % seed]

        # Stop every fifth phase early by an abort or a core reset
        if seed % 5 == 4:
            arguments += ["+stop_after=%d" % rng.randint(0, 400),
                          "+stop_by_reset=%d" % (seed % 2)]
        result = subprocess.run(arguments, capture_output=True, text=True, check=False)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
        if lines and lines[-1] == "BENCH PASS":
            print("sweep: seed %d passed" % seed)
        else:
            failed += 1
            print("sweep: seed %d FAILED" % seed)
            for line in [line for line in lines if "ERROR" in line][:3]:
                print("  " + line)
    print("sweep: %d of %d failed" % (failed, last - first))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
