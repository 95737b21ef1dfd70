"""Equalizer lane arithmetic, per-PRB reciprocal and serving RAM words."""

from model.fixed import narrow, to_signed, to_unsigned, pack_re, unpack_re

MANTISSA_BITS = 16
SHIFT_BITS = 5
NORMALIZED_BITS = 12
PRE_SHIFT = 10
PRODUCT_SHIFT = 19
LLR_BITS = 8

CRS = 0
DMRS = 1
DMRS_BASE = 128


def reciprocal(g):
    """Return (mantissa, shift) with 1/g close to mantissa * 2^-(15 + shift).

    The shift is the bit length of g, so g lies in [2^(shift-1), 2^shift).
    g is left-justified to 16 bits (truncated when longer) and the mantissa is
    the 16-step restoring division floor(2^31 / f), which saturates at 65535.
    g = 0 gives (65535, 0).
    """
    if g < 0:
        raise ValueError("energy must not be negative")
    shift = g.bit_length()
    if shift > 31:
        raise ValueError("energy too large for the shift field")
    if shift >= MANTISSA_BITS:
        normalized = g >> (shift - MANTISSA_BITS)
    else:
        normalized = g << (MANTISSA_BITS - shift)
    remainder = 1 << 15
    mantissa = 0
    for _ in range(MANTISSA_BITS):
        remainder = (remainder << 1) & 0x1FFFF
        bit = 1 if remainder >= normalized else 0
        if bit:
            remainder -= normalized
        remainder &= 0xFFFF
        mantissa = (mantissa << 1) | bit
    return mantissa, shift


def energy(h):
    """Sum of |h|^2 over both antennas of one estimate ((I0, Q0), (I1, Q1))."""
    return sum(i * i + q * q for i, q in h)


def crs_reciprocal(h_port0, h_port1):
    """Reciprocal of one PRB's CRS energy over both ports and antennas."""
    return reciprocal(energy(h_port0) + energy(h_port1))


def dmrs_reciprocal(h):
    """Reciprocal of one DMRS port's energy over both antennas."""
    return reciprocal(energy(h))


def _conj_mul(h, r):
    """conj(h) * r as (real, imaginary)."""
    return (h[0] * r[0] + h[1] * r[1], h[0] * r[1] - h[1] * r[0])


def _mul_conj(h, r):
    """h * conj(r) as (real, imaginary)."""
    return (h[0] * r[0] + h[1] * r[1], h[1] * r[0] - h[0] * r[1])


def _bits4(scramble4):
    """Accept four bits as an int (bit 0 first) or a sequence."""
    if isinstance(scramble4, int):
        return [(scramble4 >> k) & 1 for k in range(4)]
    bits = [int(b) & 1 for b in scramble4]
    if len(bits) != 4:
        raise ValueError("four scrambling bits expected")
    return bits


def _as_pair(value):
    """Accept a packed 48-bit word or ((I0, Q0), (I1, Q1))."""
    if isinstance(value, int):
        return unpack_re(value)
    return tuple(tuple(v) for v in value)


def llr(component, mantissa, shift, scramble_bit):
    """Normalize one combined component to an 8-bit descrambled LLR."""
    normalized = narrow(component << PRE_SHIFT, shift, NORMALIZED_BITS)
    signed_mantissa = -mantissa if scramble_bit else mantissa
    return narrow(normalized * signed_mantissa, PRODUCT_SHIFT, LLR_BITS)


def sfbc_combine(re0, re1, h0, h1):
    """Two-port SFBC combining of one RE pair over both antennas: (x0, x1)."""
    re0, re1, h0, h1 = (_as_pair(v) for v in (re0, re1, h0, h1))
    x0 = [0, 0]
    x1 = [0, 0]
    for a in range(2):
        first = _conj_mul(h0[a], re0[a])
        second = _mul_conj(h1[a], re1[a])
        third = _conj_mul(h0[a], re1[a])
        fourth = _mul_conj(h1[a], re0[a])
        x0[0] += first[0] + second[0]
        x0[1] += first[1] + second[1]
        x1[0] += third[0] - fourth[0]
        x1[1] += third[1] - fourth[1]
    return tuple(x0), tuple(x1)


def single_combine(re, h):
    """Single-stream MRC of one RE over both antennas."""
    re, h = _as_pair(re), _as_pair(h)
    x = [0, 0]
    for a in range(2):
        term = _conj_mul(h[a], re[a])
        x[0] += term[0]
        x[1] += term[1]
    return tuple(x)


def sfbc_pair(re0, re1, h0, h1, mantissa, shift, scramble4):
    """Four LLRs (RE 0 bit 0, RE 0 bit 1, RE 1 bit 0, RE 1 bit 1) of an SFBC pair."""
    bits = _bits4(scramble4)
    x0, x1 = sfbc_combine(re0, re1, h0, h1)
    return [llr(x0[0], mantissa, shift, bits[0]),
            llr(x0[1], mantissa, shift, bits[1]),
            llr(x1[0], mantissa, shift, bits[2]),
            llr(x1[1], mantissa, shift, bits[3])]


def single_pair(re0, re1, h_re0, h_re1, m0, s0, m1, s1, scramble4):
    """Four LLRs of two single-stream REs, each with its own estimate and reciprocal."""
    bits = _bits4(scramble4)
    x0 = single_combine(re0, h_re0)
    x1 = single_combine(re1, h_re1)
    return [llr(x0[0], m0, s0, bits[0]),
            llr(x0[1], m0, s0, bits[1]),
            llr(x1[0], m1, s1, bits[2]),
            llr(x1[1], m1, s1, bits[3])]


def pack_llrs(llrs):
    """Pack LLRs into an integer, LLR i at bits [8i+7:8i]."""
    word = 0
    for index, value in enumerate(llrs):
        word |= to_unsigned(value, LLR_BITS) << (LLR_BITS * index)
    return word


def unpack_llrs(word, count):
    """Read count 8-bit LLRs from an integer."""
    return [to_signed(word >> (LLR_BITS * index), LLR_BITS) for index in range(count)]


def dmrs_pairs(pair_code):
    """EPDCCH pairs from the pair code (0: 2, 1: 4, 2 and 3: 8)."""
    return (2, 4, 8, 8)[pair_code & 3]


def serving_words(config, kind, beats):
    """Serving RAM writes [(address, value)] of one estimate set, in write order.

    config holds n_rb and epdcch_pair_code; beats are 48-bit words (or antenna
    pairs) of one set, the first carrying serving_first. Beats beyond the set's
    count are ignored.
    """
    beats = [pack_re(*_as_pair(b)) if not isinstance(b, int) else b for b in beats]
    words = []
    if kind == CRS:
        count = 2 * config["n_rb"]
        beats = beats[:count]
        for prb in range(len(beats) // 2):
            port0 = beats[2 * prb]
            port1 = beats[2 * prb + 1]
            mantissa, shift = crs_reciprocal(unpack_re(port0), unpack_re(port1))
            value = port0 | port1 << 48 | mantissa << 96 | shift << 112
            words.append((prb, value))
    else:
        count = 4 * dmrs_pairs(config["epdcch_pair_code"])
        for index, beat in enumerate(beats[:count]):
            mantissa, shift = dmrs_reciprocal(unpack_re(beat))
            value = beat | mantissa << 48 | shift << 64
            words.append((DMRS_BASE + index, value))
    return words
