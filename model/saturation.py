"""Saturation stimulus and census."""

import random
import sys
from collections import Counter

from model import combiner, equalizer, equalizer_walk, input_side
from model.fixed import pack_re
from model.pilots import crs_offset, crs_pilots, gold

SYMBOLS = 14
TONE_MAX = 2047
TONE_MIN = -2048

# Extreme tones tried for the correlation of one RE and antenna
EXTREMES = ((TONE_MIN, TONE_MIN), (TONE_MIN, TONE_MAX), (TONE_MAX, TONE_MIN), (TONE_MAX, TONE_MAX))


class Census:
    """Counts the narrowings of the unit models that saturate, by place and direction.

    The unit models import clamp and narrow by name, so the census wraps those names
    in each module and tells the places apart by the calling function and width.
    """

    SITES = {
        ("correlate", 14): "statistics",
        ("correlate", 15): "filter step",
        ("correlate", 8): "filter cross term",
        ("solve", 12): "solver estimate",
        ("cancel", 12): "canceller output",
        ("llr", 12): "lane normalization",
        ("llr", 8): "lane LLR",
        ("derate", 12): "soft value sum",
        ("derate", 8): "soft value",
    }

    def __init__(self):
        self.counts = Counter()
        self.saved = []

    def __enter__(self):
        for module in (input_side, equalizer, combiner):
            for name in ("clamp", "narrow"):
                if hasattr(module, name):
                    original = getattr(module, name)
                    self.saved.append((module, name, original))
                    setattr(module, name, self.wrap(name, original))
        for module in (input_side, equalizer):
            original = module.reciprocal
            self.saved.append((module, "reciprocal", original))
            setattr(module, "reciprocal", self.wrap_reciprocal(module, original))
        return self

    def __exit__(self, *exc):
        for module, name, original in reversed(self.saved):
            setattr(module, name, original)
        self.saved = []
        return False

    @staticmethod
    def caller():
        """Name of the model function that narrows, past any comprehension."""
        frame = sys._getframe(2)
        while frame.f_code.co_name.startswith("<"):
            frame = frame.f_back
        return frame.f_code.co_name

    def record(self, caller, bits, value, shift):
        site = self.SITES.get((caller, bits), "%s/%d" % (caller, bits))
        high = (1 << (bits - 1)) - 1
        low = -(1 << (bits - 1))
        rounded = (value + (1 << (shift - 1))) >> shift if shift > 0 else value
        if rounded > high:
            # Only the rounding half carried the value over the top
            truncated = value >> shift
            self.counts[(site, "rounding" if truncated <= high else "high")] += 1
        elif rounded < low:
            self.counts[(site, "low")] += 1

    def wrap(self, name, original):
        census = self

        if name == "clamp":
            def clamp(value, bits):
                census.record(census.caller(), bits, value, 0)
                return original(value, bits)
            return clamp

        def narrow(value, shift, bits):
            census.record(census.caller(), bits, value, shift)
            return original(value, shift, bits)
        return narrow

    def wrap_reciprocal(self, module, original):
        census = self
        site = "solver reciprocal" if module is input_side else "lane reciprocal"

        def reciprocal(value):
            mantissa, shift = original(value)
            if mantissa == 65535:
                census.counts[(site, "zero" if value == 0 else "high")] += 1
            return mantissa, shift
        return reciprocal

    def lines(self):
        return ["%-20s %-9s %6d" % (site, direction, count)
                for (site, direction), count in sorted(self.counts.items())]

    def missing(self, wanted):
        return [item for item in wanted if self.counts[item] == 0]


# Saturations that the directed subframes must reach in the model
WANTED = [
    ("statistics", "high"),
    ("solver estimate", "high"), ("solver estimate", "low"),
    ("canceller output", "high"), ("canceller output", "low"),
    ("lane normalization", "high"), ("lane normalization", "low"), ("lane normalization", "rounding"),
    ("lane LLR", "high"), ("lane LLR", "low"),
    ("lane reciprocal", "zero"), ("lane reciprocal", "high"),
    ("soft value sum", "high"), ("soft value sum", "low"),
    ("soft value", "high"), ("soft value", "low"),
]


def rounding_estimate():
    """Estimate A and tone R with A R just below 2^(s+1), s the bit length of A^2.

    The lane then rounds A R 2^10 / 2^s up to 2048 from a truncated 2047.
    """
    for amplitude in range(512, 40, -1):
        shift = (amplitude * amplitude).bit_length()
        low = (1 << (shift + 1)) - (1 << (shift - 11))
        high = (1 << (shift + 1)) - 1
        tone = -(-low // amplitude)
        if amplitude * tone <= high and tone <= TONE_MAX:
            return amplitude, tone
    raise ValueError("no estimate rounds the normalization over the top")


class SaturationScene:
    """Tones and estimates of 6-PRB subframes built to saturate every narrowing.

    plan() names what the next subframe carries. An "estimator" subframe holds the
    solver's tones on the CRS symbols of the PRBs outside the EPDCCH set, lane test
    patterns in the REGs of symbols 1 to 3 and an EPDCCH candidate whose LLRs all
    saturate with the sign of their entry of the circular buffer. A "canceller"
    subframe holds tones at the limit, against the sign of the subtracted term, on
    the aggressor CRS of symbol 0, and a "statistics" subframe holds -2048 - j2048 on
    the aggressor CRS of every CRS symbol. estimator is the model's input side, whose
    estimates the canceller subframe works against.
    """

    def __init__(self, seed, n_rb, aggressor_ids, estimator):
        self.rng = random.Random(seed)
        self.n_rb = n_rb
        self.aggressor_ids = aggressor_ids
        self.estimator = estimator
        self.config = None
        self.record = None
        self.role = None
        self.rounding = rounding_estimate()

        # PRB roles: serving estimates of zero, of a small energy, of energy 2, for the
        # rounding pattern, and two ordinary ones
        self.zero_prb = 0
        self.small_prb = 1
        self.tiny_prb = 2
        self.rounding_prb = 4
        self.solver_prbs = (2, 4)

    def plan(self, config, record, role):
        self.config = config
        self.record = record
        self.role = role

    # ------------------------------------------------------------------

    def moderate(self):
        return (self.rng.randint(-600, 600), self.rng.randint(-600, 600))

    def extreme(self):
        return (self.rng.choice((TONE_MIN, TONE_MAX)), self.rng.choice((TONE_MIN, TONE_MAX)))

    def aggressor_positions(self, symbol):
        """{subcarrier: [(aggressor, port)]} of the colliding aggressor CRS in a CRS symbol."""
        colliding, _, _ = input_side.cell_set(self.config)
        positions = {}
        for a in range(2):
            if not colliding[a]:
                continue
            for port in range(2):
                offset = crs_offset(self.aggressor_ids[a], port, symbol)
                for m in range(2 * self.n_rb):
                    positions.setdefault(6 * m + offset, []).append((a, port))
        return positions

    def subframe(self, subframe, epdcch_prbs=(), epdcch_enable=False):
        n_sc = 12 * self.n_rb
        symbols = [[[self.moderate(), self.moderate()] for _ in range(n_sc)] for _ in range(SYMBOLS)]
        if self.role == "estimator":
            self.lane_patterns(symbols)
            self.solver_patterns(symbols, subframe)
            self.epdcch_pattern(symbols)
        elif self.role == "canceller":
            self.canceller_limits(symbols, subframe)
        elif self.role == "statistics":
            self.statistics_limits(symbols)
        return [[pack_re(tuple(re[0]), tuple(re[1])) for re in symbol] for symbol in symbols]

    # ------------------------------------------------------------------

    def lane_patterns(self, symbols):
        """REGs of symbols 1 to 3: limits where the estimate is tiny, the rounding tone elsewhere."""
        _, tone = self.rounding
        for symbol in (1, 2, 3):
            for j in range(12):
                k = 12 * self.tiny_prb + j
                symbols[symbol][k] = [self.extreme(), self.extreme()]
                k = 12 * self.rounding_prb + j
                symbols[symbol][k][0] = (tone, self.rng.randint(-600, 600))

    def statistics_limits(self, symbols):
        """Aggressor CRS at the most negative tone, so that the fields of a PRB whose two
        pilots are both -1 - j (real part) or both -1 + j (imaginary part) reach 2^13."""
        for symbol in (0, 4, 7, 11):
            for k in self.aggressor_positions(symbol):
                symbols[symbol][k] = [(TONE_MIN, TONE_MIN), (TONE_MIN, TONE_MIN)]

    def solver_patterns(self, symbols, subframe):
        """CRS symbols 4, 7 and 11 of the solver PRBs, chosen word by word.

        The filter averages the cross term over symbols whose pilots differ, so the
        filtered statistics are no longer those of one consistent set of tones, and
        the solve can leave 12 bits. The estimate is close to linear in the tones, so
        each symbol's tones are chosen in turn to drive one estimate of antenna 0 up
        and one of antenna 1 down.
        """
        _, coupled, swap = input_side.cell_set(self.config)
        if not coupled or swap:
            raise ValueError("the solver patterns need two aggressors with equal shifts")
        crs = (4, 7, 11)
        for prb in self.solver_prbs:
            for port in range(2):
                places = {}
                for symbol in crs:
                    pilots = [crs_pilots(self.aggressor_ids[a], subframe, symbol, self.n_rb) for a in range(2)]
                    offset = input_side.crs_port_offsets(self.aggressor_ids[0], symbol)[port]
                    places[symbol] = ([6 * m + offset for m in (2 * prb, 2 * prb + 1)], pilots)
                picks = {symbol: [0, 0] for symbol in crs}
                for _ in range(2):
                    for symbol in crs:
                        for antenna, direction in ((0, 1), (1, -1)):
                            scores = []
                            for pick in range(16):
                                picks[symbol][antenna] = pick
                                estimates = self.word_estimates(places, picks)
                                scores.append((max(direction * value for value in estimates[antenna]), pick))
                            picks[symbol][antenna] = max(scores)[1]
                for symbol in crs:
                    res, _ = places[symbol]
                    for index, k in enumerate(res):
                        symbols[symbol][k] = [EXTREMES[(picks[symbol][antenna] >> (2 * index)) & 3]
                                              for antenna in range(2)]

    def word_estimates(self, places, picks):
        """Unsaturated estimates of one word per antenna, after the filter over the CRS symbols."""
        fields = None
        for symbol in sorted(places):
            res, pilots = places[symbol]
            tones = {k: [EXTREMES[(picks[symbol][antenna] >> (2 * index)) & 3] for antenna in range(2)]
                     for index, k in enumerate(res)}
            fields = self.filtered(fields, self.word_statistics(res, tones, pilots))
        return self.solve_unsaturated(fields)

    @staticmethod
    def word_statistics(res, tones, pilots):
        """New fields of one statistics word from the tones of its two REs, each of
        which carries the CRS of both aggressors on the same port."""
        sums = [0] * 10
        for k in res:
            for antenna in range(2):
                for a in range(2):
                    term = input_side.conj_pilot_times(pilots[a][k // 6], tones[k][antenna])
                    sums[4 * a + 2 * antenna] += term[0]
                    sums[4 * a + 2 * antenna + 1] += term[1]
            cross = input_side.conj_pilot_times(pilots[0][k // 6], pilots[1][k // 6])
            sums[8] += cross[0]
            sums[9] += cross[1]
        return [max(-8192, min(8191, value)) for value in sums[:8]] + [16 * sums[8], 16 * sums[9]]

    def filtered(self, old, new):
        """The filter of the estimator on one word, fresh when there is no old value."""
        if old is None:
            return list(new)
        shift = self.config["filter_shift"]
        result = []
        for index in range(10):
            width = 14 if index < 8 else 8
            high = (1 << (width - 1)) - 1
            difference = new[index] - old[index]
            step = (difference + (1 << (shift - 1))) >> shift if shift else difference
            result.append(max(-high - 1, min(high, old[index] + step)))
        return result

    @staticmethod
    def solve_unsaturated(fields):
        """Solver estimates of one word before the 12-bit saturation, per antenna."""
        r = (fields[8], fields[9])
        det = max(4096 - r[0] * r[0] - r[1] * r[1], input_side.DET_FLOOR)
        shift = 0
        d = det
        while d < (1 << 15):
            d <<= 1
            shift += 1
        mantissa = min(((1 << 32) // d + 1) >> 1, 65535)
        estimates = []
        for antenna in range(2):
            y1 = (fields[2 * antenna], fields[2 * antenna + 1])
            y2 = (fields[4 + 2 * antenna], fields[5 + 2 * antenna])
            n1 = (64 * y1[0] - (r[0] * y2[0] - r[1] * y2[1]), 64 * y1[1] - (r[0] * y2[1] + r[1] * y2[0]))
            n2 = (64 * y2[0] - (r[0] * y1[0] + r[1] * y1[1]), 64 * y2[1] - (r[0] * y1[1] - r[1] * y1[0]))
            estimates.append([(part * mantissa + (1 << (26 - shift))) >> (27 - shift) for part in n1 + n2])
        return estimates

    def epdcch_pattern(self, symbols):
        """The level-16 candidate: every LLR at the limit with the sign of its buffer entry."""
        config = self.config
        record = self.record
        candidates = [c for c in combiner.epdcch_candidates(config, record) if c[0] == 4]
        if not candidates:
            raise ValueError("the saturation subframe needs a level-16 EPDCCH candidate")
        level, _, first_ecce = candidates[0]
        res = equalizer_walk.epdcch_res(config, record, level, first_ecce)
        bits = gold(512 * record["subframe"] + config["epdcch_scrambling_id"], 2 * len(res) + 4)
        entries = combiner.circular_buffer(config["epdcch_dci_size_1"])
        for index, (pair, symbol, subcarrier, _, _) in enumerate(res):
            k = 12 * config["epdcch_prb"][pair] + subcarrier
            parts = []
            for part in range(2):
                llr = 2 * index + part
                stream, step = entries[llr % len(entries)]
                positive = (stream + step) % 2 == 0
                parts.append(1000 if positive != bool(bits[llr]) else -1000)
            symbols[symbol][k][0] = tuple(parts)

    def canceller_limits(self, symbols, subframe):
        """Aggressor CRS of symbol 0 at the limit against the sign of the subtracted term."""
        if not self.estimator.valid:
            raise ValueError("the canceller subframe needs valid aggressor estimates")
        _, _, swap = input_side.cell_set(self.config)
        pilots = [crs_pilots(self.aggressor_ids[a], subframe, 0, self.n_rb) for a in range(2)]
        for k, hits in self.aggressor_positions(0).items():
            terms = [[0, 0], [0, 0]]
            for a, port in hits:
                word_port = port if a == 0 else port ^ int(swap)
                word = self.estimator.aggressor[2 * (k // 12) + word_port]
                for antenna in range(2):
                    h = input_side.estimate(word, a, antenna)
                    term = input_side.complex_times_pilot(h, pilots[a][k // 6])
                    terms[antenna][0] += term[0]
                    terms[antenna][1] += term[1]
            symbols[0][k] = [tuple(TONE_MAX if value < 0 else TONE_MIN for value in terms[antenna])
                             for antenna in range(2)]

    # ------------------------------------------------------------------

    def crs_estimates(self):
        """Per PRB: zero, a small energy, energy 2, ordinary, the rounding estimate, ordinary."""
        amplitude, _ = self.rounding
        beats = []
        for prb in range(self.n_rb):
            if prb == self.zero_prb:
                port0 = ((0, 0), (0, 0))
            elif prb == self.small_prb:
                port0 = ((16, 0), (0, 0))
            elif prb == self.tiny_prb:
                port0 = ((1, 0), (1, 0))
            elif prb == self.rounding_prb:
                port0 = ((amplitude, 0), (0, 0))
            else:
                port0 = ((300, -200), (-250, 150))
            port1 = ((0, 0), (0, 0)) if prb != 3 else ((-120, 310), (200, 90))
            beats.append(pack_re(*port0))
            beats.append(pack_re(*port1))
        return beats

    def dmrs_estimates(self, prbs):
        """Every DMRS port: energy 4096 on antenna 0 alone."""
        return [pack_re((64, 0), (0, 0)) for _ in range(4 * len(prbs))]


def check_saturation(census, wanted=WANTED):
    """Raise when the model did not reach every wanted saturation."""
    missing = census.missing(wanted)
    if missing:
        raise ValueError("saturation not reached: " + ", ".join("%s %s" % item for item in missing))

