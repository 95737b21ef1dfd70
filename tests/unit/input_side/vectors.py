#!/usr/bin/env python3
"""Write stimulus and expected results of input_side_tb from the reference model."""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model.input_side import InputSide  # noqa: E402
from model.scenario import Scene  # noqa: E402

CONFIG_FIELDS = (
    ("n_rb", 7), ("serving_cell_id", 9), ("phich_ng", 2),
    ("aggressor_1_id", 9), ("aggressor_1_enable", 1),
    ("aggressor_2_id", 9), ("aggressor_2_enable", 1),
    ("filter_shift", 3), ("common_enable", 1), ("ue_enable", 1),
    ("dci_size_1", 7), ("dci_size_2", 7), ("dci_size_common", 7),
    ("epdcch_enable", 1), ("epdcch_distributed", 1), ("epdcch_pair_code", 2),
    ("epdcch_start_symbol", 3), ("epdcch_scrambling_id", 9),
    ("epdcch_dci_size_1", 7), ("epdcch_dci_size_2", 7),
    ("epdcch_candidates", 24), ("epdcch_prb", 56),
)

CASES = {
    "small": dict(seed=3, n_rb=6, serving=1, aggressors=(0, 3), pairs=(1, 4), pair_code=0, subframes=4,
                  shift=2),
    "wide": dict(seed=8, n_rb=25, serving=4, aggressors=(2, 5), pairs=(3, 9, 10, 24, 9, 17, 0, 12),
                 pair_code=2, subframes=4, shift=1),
    "diagonal": dict(seed=5, n_rb=15, serving=1, aggressors=(6, 8), pairs=(0, 14, 7, 2), pair_code=1,
                     subframes=3, shift=3),
    "full": dict(seed=9, n_rb=100, serving=0, aggressors=(1, 4), pairs=(99, 0, 50, 51, 7, 98, 20, 3),
                 pair_code=2, subframes=3, shift=2),
    "reset": dict(seed=6, n_rb=15, serving=3, aggressors=(1, 4), pairs=(2, 3, 8, 14), pair_code=1, subframes=5,
                  shift=1, reset=(2, 5)),
    "reset_eleven": dict(seed=7, n_rb=25, serving=5, aggressors=(0, 3), pairs=(), pair_code=0, subframes=5,
                         shift=2, reset=(2, 11), reset_offset=150, epdcch=False),
    "change": dict(seed=4, n_rb=25, serving=2, aggressors=(0, 6), pairs=(5, 6), pair_code=0, subframes=5,
                   shift=2, change=(2, "aggressor_2_id", 3)),
}

ESTIMATOR_FIELDS = ("n_rb", "serving_cell_id", "aggressor_1_id", "aggressor_1_enable",
                    "aggressor_2_id", "aggressor_2_enable")


def pack_config(config):
    value = 0
    for name, width in CONFIG_FIELDS:
        field = config[name]
        if name == "epdcch_prb":
            field = sum(prb << (7 * pair) for pair, prb in enumerate(field))
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def main():
    name = sys.argv[1]
    out = sys.argv[2]
    case = CASES[name]
    os.makedirs(out, exist_ok=True)
    pairs = list(case["pairs"]) + [0] * (8 - len(case["pairs"]))
    config = dict(n_rb=case["n_rb"], serving_cell_id=case["serving"], phich_ng=0,
                  aggressor_1_id=case["aggressors"][0], aggressor_1_enable=1,
                  aggressor_2_id=case["aggressors"][1], aggressor_2_enable=1,
                  filter_shift=case["shift"], common_enable=1, ue_enable=1, dci_size_1=44,
                  dci_size_2=71, dci_size_common=31, epdcch_enable=1, epdcch_distributed=0,
                  epdcch_pair_code=case["pair_code"], epdcch_start_symbol=0, epdcch_scrambling_id=0,
                  epdcch_dci_size_1=46, epdcch_dci_size_2=73, epdcch_candidates=0, epdcch_prb=pairs)
    config["epdcch_enable"] = int(case.get("epdcch", True))
    scene = Scene(case["seed"], case["n_rb"], case["serving"], case["aggressors"], noise=6.0)
    count = (2, 4, 8)[case["pair_code"]]
    model = InputSide()
    model.reset()
    model.restart()
    writes = []
    res = []
    configs = []
    restarts = []
    reset_at = 0
    unconfigured = False
    for subframe in range(case["subframes"]):
        # Change a field at a subframe start, restarting the estimator
        if "change" in case and subframe == case["change"][0]:
            config = dict(config)
            config[case["change"][1]] = case["change"][2]
        restart = subframe == 0 or unconfigured or any(config[f] != configs[-1][f] for f in ESTIMATOR_FIELDS)
        if restart and subframe > 0:
            model.restart()
        unconfigured = False
        configs.append(config)
        restarts.append(int(restart))
        symbols = scene.subframe(subframe, pairs[:count], bool(config["epdcch_enable"]))
        for symbol in range(14):
            # A core reset between two symbols drops the configuration until the next subframe
            if "reset" in case and (subframe, symbol) == case["reset"]:
                reset_at = len(res) + case.get("reset_offset", 0)
                model.reset()
                unconfigured = True
            for k, word in enumerate(symbols[symbol]):
                res.append((k == 0) << 63 | symbol << 56 | subframe << 52 | word)
            if not unconfigured:
                writes += model.symbol(config, subframe, symbol, symbols[symbol])
    with open(os.path.join(out, "config.hex"), "w", encoding="ascii") as handle:
        digits = (sum(width for _, width in CONFIG_FIELDS) + 3) // 4
        for value in configs:
            handle.write("%0*x\n" % (digits, pack_config(value)))
    with open(os.path.join(out, "restart.hex"), "w", encoding="ascii") as handle:
        for value in restarts:
            handle.write("%x\n" % value)
    with open(os.path.join(out, "tones.hex"), "w", encoding="ascii") as handle:
        for value in res:
            handle.write("%016x\n" % value)
    with open(os.path.join(out, "count.hex"), "w", encoding="ascii") as handle:
        handle.write("%08x\n%08x\n%08x\n" % (len(res), 12 * case["n_rb"], reset_at))
    expected = {
        "writes": [[word, "%064x" % value] for word, value in writes],
        "aggressor": ["%032x" % model.aggressor[a] for a in range(2 * case["n_rb"])],
        "valid": int(model.valid),
    }
    with open(os.path.join(out, "expected.json"), "w", encoding="ascii") as handle:
        json.dump(expected, handle)
    print("case %s: %d REs, %d tone words expected, valid %d" % (name, len(res), len(writes), model.valid))


if __name__ == "__main__":
    main()
