"""Reference model of the input side: cancellation, tone words and the joint estimator."""

from model.fixed import clamp, narrow, pack_re, unpack_re, to_signed, to_unsigned
from model.pilots import crs_pilots, crs_symbol

EPDCCH_BASE = 800
EPDCCH_WORDS_PER_PAIR = 27
DMRS_SYMBOLS = (5, 6, 12, 13)
DMRS_SUBCARRIERS = (0, 1, 5, 6, 10, 11)
STATISTICS_WIDTH = 14
CROSS_WIDTH = 8
DET_FLOOR = 256


def control_symbols(n_rb):
    """Symbols stored as REGs."""
    return 4 if n_rb <= 10 else 3


def pair_count(config):
    return (2, 4, 8, 8)[config["epdcch_pair_code"]]


def crs_port_offsets(cell_id, symbol):
    """Offsets in a group of six of ports 0 and 1 in a CRS symbol."""
    v = 0 if symbol in (0, 7) else 3
    return ((v + cell_id) % 6, (v + 3 + cell_id) % 6)


def cell_set(config):
    """Collision and coupling of the two aggressors."""
    serving = config["serving_cell_id"] % 6
    shifts = (config["aggressor_1_id"] % 6, config["aggressor_2_id"] % 6)
    enables = (config["aggressor_1_enable"], config["aggressor_2_enable"])
    colliding = [bool(enables[a]) and shifts[a] % 3 != serving % 3 for a in range(2)]
    coupled = colliding[0] and colliding[1] and shifts[0] % 3 == shifts[1] % 3
    swap = coupled and shifts[0] != shifts[1]
    return colliding, coupled, swap


def next_crs_symbol(subframe, symbol):
    if symbol < 4:
        return subframe, 4
    if symbol < 7:
        return subframe, 7
    if symbol < 11:
        return subframe, 11
    return (subframe + 1) % 10, 0


def complex_times_pilot(value, pilot):
    """h p for a complex h and an unscaled pilot (I and Q in {-1, 1})."""
    hi, hq = value
    pi, pq = pilot
    return (hi * pi - hq * pq, hi * pq + hq * pi)


def conj_pilot_times(pilot, value):
    """conj(p) x for an unscaled pilot."""
    pi, pq = pilot
    xi, xq = value
    return (pi * xi + pq * xq, pi * xq - pq * xi)


def reciprocal(det):
    """Normalization shift and 16-bit mantissa of 1 / det."""
    shift = 0
    d = det
    while d < (1 << 15):
        d <<= 1
        shift += 1
    mantissa = min(((1 << 32) // d + 1) >> 1, 65535)
    return mantissa, shift


def pack_statistics(fields):
    """Ten filtered fields to a 128-bit statistics word."""
    word = 0
    for index in range(8):
        word |= to_unsigned(fields[index], STATISTICS_WIDTH) << (STATISTICS_WIDTH * index)
    word |= to_unsigned(fields[8], CROSS_WIDTH) << 112
    word |= to_unsigned(fields[9], CROSS_WIDTH) << 120
    return word


def unpack_statistics(word):
    fields = [to_signed(word >> (STATISTICS_WIDTH * index), STATISTICS_WIDTH) for index in range(8)]
    fields.append(to_signed(word >> 112, CROSS_WIDTH))
    fields.append(to_signed(word >> 120, CROSS_WIDTH))
    return fields


def solve(fields):
    """Aggressor word (h1 in [47:0], h2 in [95:48]) from one statistics word."""
    r = (fields[8], fields[9])
    det = max(4096 - r[0] * r[0] - r[1] * r[1], DET_FLOOR)
    mantissa, shift = reciprocal(det)
    estimates = [[None, None], [None, None]]
    for antenna in range(2):
        y1 = (fields[2 * antenna], fields[2 * antenna + 1])
        y2 = (fields[4 + 2 * antenna], fields[5 + 2 * antenna])
        r_y2 = (r[0] * y2[0] - r[1] * y2[1], r[0] * y2[1] + r[1] * y2[0])
        rc_y1 = (r[0] * y1[0] + r[1] * y1[1], r[0] * y1[1] - r[1] * y1[0])
        n1 = (64 * y1[0] - r_y2[0], 64 * y1[1] - r_y2[1])
        n2 = (64 * y2[0] - rc_y1[0], 64 * y2[1] - rc_y1[1])
        for unknown, n in enumerate((n1, n2)):
            estimates[unknown][antenna] = tuple(narrow(part * mantissa, 27 - shift, 12) for part in n)
    return pack_re(estimates[0][0], estimates[0][1]) | pack_re(estimates[1][0], estimates[1][1]) << 48


def estimate(word, unknown, antenna):
    """One complex estimate from an aggressor word."""
    return unpack_re(word >> (48 * unknown))[antenna]


class InputSide:
    """Bit-exact model of pilot_generator, joint_estimator and canceller."""

    def __init__(self):
        self.statistics = [0] * 256
        self.aggressor = [0] * 256
        self.reset()

    def reset(self):
        """Core reset: valid flag, filter state and sequence preparation are lost."""
        self.valid = False
        self.fresh = True
        self.expected = None
        self.carry = {}
        self.previous = None
        self.solve_due = None
        self.solve_lead = None
        self.last_complete = None

    def restart(self):
        """estimator_restart at a subframe start."""
        self.valid = False
        self.fresh = True
        self.solve_due = None

    # ------------------------------------------------------------------

    def symbol(self, config, subframe, symbol, tones, solve_ended=None):
        """Process one whole symbol; returns the completed tone words in order.

        solve_ended says whether a solve that a single symbol 12 or 13 started below
        12 PRBs had ended when this symbol's first RE arrived (None: not known).
        """
        n_rb = config["n_rb"]

        # Solve only when symbol 12 or 13 of the same subframe follows symbol 11
        lead = self.solve_lead
        self.solve_lead = None
        short_lead = (lead is not None and lead[2] < 12
                      and not (lead[0] == subframe and lead[1] == 12 and symbol == 13))
        if self.solve_due is not None:
            if self.solve_due == (subframe, n_rb) and symbol in (12, 13):
                self.solve_all(n_rb)
                self.solve_lead = (subframe, symbol, n_rb)
            self.solve_due = None

        ids = (config["aggressor_1_id"], config["aggressor_2_id"])
        usable = crs_symbol(symbol) and self.expected == (subframe, symbol, n_rb, ids[0], ids[1])
        self.expected = next_crs_symbol(subframe, symbol) + (n_rb, ids[0], ids[1])

        serving_shift = config["serving_cell_id"] % 6
        colliding, coupled, swap = cell_set(config)
        pilots = None
        offsets = None
        if usable:
            pilots = [crs_pilots(ids[a], subframe, symbol, n_rb) for a in range(2)]
            offsets = [crs_port_offsets(ids[a], symbol) for a in range(2)]

        # Below 12 PRBs a solve that only one of symbols 12 and 13 covers can still run
        # when the next symbol starts, which then keeps the last complete set
        estimates = self.aggressor
        if short_lead and usable and self.valid and any(colliding):
            if solve_ended is None:
                raise ValueError("symbol %d of subframe %d follows a single symbol 12 or 13 at %d PRBs, "
                                 "and the stimulus does not say whether the solve has ended"
                                 % (symbol, subframe, lead[2]))
            if not solve_ended:
                estimates = self.last_complete

        cleaned = list(tones[:12 * n_rb])
        if usable:
            self.correlate(config, pilots, offsets, colliding, coupled, swap, tones)
            if self.valid and estimates is not None:
                cleaned = self.cancel(config, estimates, pilots, offsets, colliding, swap, tones)

        writes = self.pack(config, symbol, serving_shift, cleaned)
        self.previous = symbol

        if symbol == 11 and usable:
            self.solve_due = (subframe, n_rb)
        return writes

    def solve_all(self, n_rb):
        self.last_complete = list(self.aggressor) if self.valid else None
        for address in range(2 * n_rb):
            self.aggressor[address] = solve(unpack_statistics(self.statistics[address]))
        self.valid = True

    # ------------------------------------------------------------------

    def hits(self, offsets, colliding, k):
        """Port of each aggressor's CRS at subcarrier k, or None."""
        result = []
        for a in range(2):
            port = None
            if colliding[a] and offsets is not None:
                if k % 6 == offsets[a][0]:
                    port = 0
                elif k % 6 == offsets[a][1]:
                    port = 1
            result.append(port)
        return result

    def cancel(self, config, estimates, pilots, offsets, colliding, swap, tones):
        n_rb = config["n_rb"]
        cleaned = []
        for k in range(12 * n_rb):
            ports = self.hits(offsets, colliding, k)
            value = tones[k]
            if ports[0] is None and ports[1] is None:
                cleaned.append(value)
                continue
            antennas = list(unpack_re(value))
            prb = k // 12
            for a in range(2):
                if ports[a] is None:
                    continue
                word_port = ports[a] if a == 0 else ports[a] ^ int(swap)
                word = estimates[2 * prb + word_port]
                pilot = pilots[a][k // 6]
                for antenna in range(2):
                    h = estimate(word, a, antenna)
                    term = complex_times_pilot(h, pilot)
                    antennas[antenna] = (antennas[antenna][0] - term[0], antennas[antenna][1] - term[1])
            antennas = [(clamp(i, 12), clamp(q, 12)) for i, q in antennas]
            cleaned.append(pack_re(antennas[0], antennas[1]))
        return cleaned

    def correlate(self, config, pilots, offsets, colliding, coupled, swap, tones):
        n_rb = config["n_rb"]
        shift = config["filter_shift"]
        for prb in range(n_rb):
            sums = [[0] * 10 for _ in range(2)]
            for k in range(12 * prb, 12 * prb + 12):
                ports = self.hits(offsets, colliding, k)
                antennas = unpack_re(tones[k])
                for a in range(2):
                    if ports[a] is None:
                        continue
                    word_port = ports[a] if a == 0 else ports[a] ^ int(swap)
                    for antenna in range(2):
                        term = conj_pilot_times(pilots[a][k // 6], antennas[antenna])
                        sums[word_port][4 * a + 2 * antenna] += term[0]
                        sums[word_port][4 * a + 2 * antenna + 1] += term[1]
                if coupled and ports[0] is not None:
                    cross = conj_pilot_times(pilots[0][k // 6], pilots[1][k // 6])
                    sums[ports[0]][8] += cross[0]
                    sums[ports[0]][9] += cross[1]
            for port in range(2):
                new = [clamp(value, STATISTICS_WIDTH) for value in sums[port][:8]]
                new += [16 * sums[port][8], 16 * sums[port][9]]
                address = 2 * prb + port
                if self.fresh:
                    fields = new
                else:
                    old = unpack_statistics(self.statistics[address])
                    fields = []
                    for index in range(10):
                        width = STATISTICS_WIDTH if index < 8 else CROSS_WIDTH
                        step = narrow(new[index] - old[index], shift, width + 1)
                        fields.append(clamp(old[index] + step, width))
                self.statistics[address] = pack_statistics(fields)
        self.fresh = False

    # ------------------------------------------------------------------

    def pack(self, config, symbol, serving_shift, cleaned):
        n_rb = config["n_rb"]
        writes = []
        if symbol < control_symbols(n_rb):
            writes += self.pack_regs(n_rb, symbol, serving_shift, cleaned)
        elif config["epdcch_enable"]:
            writes += self.pack_epdcch(config, symbol, cleaned)
        return writes

    def pack_regs(self, n_rb, symbol, serving_shift, cleaned):
        base = (0, 2 * n_rb, 5 * n_rb, 8 * n_rb)[symbol]
        per_prb = 2 if symbol == 0 else 3
        width = 6 if symbol == 0 else 4
        writes = []
        for prb in range(n_rb):
            for reg in range(per_prb):
                res = []
                for j in range(width * reg, width * reg + width):
                    k = 12 * prb + j
                    if symbol == 0 and k % 6 in (serving_shift % 3, serving_shift % 3 + 3):
                        continue
                    res.append(cleaned[k])
                value = prb << 192 | symbol << 200
                for index, re in enumerate(res):
                    value |= re << (48 * index)
                writes.append((base + per_prb * prb + reg, value))
        return writes

    def pack_epdcch(self, config, symbol, cleaned):
        n_rb = config["n_rb"]
        start = control_symbols(n_rb)
        before = 0
        for earlier in range(start, symbol):
            before += 6 if earlier in DMRS_SYMBOLS else 12
        pairs = {}
        for pair in range(pair_count(config)):
            prb = config["epdcch_prb"][pair]
            if prb < n_rb and prb not in pairs:
                pairs[prb] = pair
        writes = []
        for prb in range(n_rb):
            if prb not in pairs:
                continue
            pair = pairs[prb]
            res = []
            if before % 4 and self.previous == symbol - 1:
                res = list(self.carry[pair])
            elif before % 4:
                res = [0] * (before % 4)
            for j in range(12):
                if symbol in DMRS_SYMBOLS and j in DMRS_SUBCARRIERS:
                    continue
                res.append(cleaned[12 * prb + j])
            first = before - (before % 4)
            index = 0
            while len(res) - index >= 4:
                value = 0
                for slot in range(4):
                    value |= res[index + slot] << (48 * slot)
                writes.append((EPDCCH_BASE + EPDCCH_WORDS_PER_PAIR * pair + (first + index) // 4, value))
                index += 4
            self.carry[pair] = res[index:]
        return writes
