"""Candidate combiner: search spaces, de-rate-matching and the soft value stream."""

from model.fixed import clamp, narrow

# Inter-column permutation for convolutional codes, TS 36.212 Table 5.1.4-2
PERMUTATION = [1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
               0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30]

SPACE_COMMON = 0
SPACE_UE = 1
SPACE_EPDCCH = 2

# PDCCH levels in decode order: (space, log2 L, candidates)
PDCCH_LEVELS = [(SPACE_COMMON, 2, 4), (SPACE_COMMON, 3, 2),
                (SPACE_UE, 0, 6), (SPACE_UE, 1, 6), (SPACE_UE, 2, 2), (SPACE_UE, 3, 2)]

SUM_BITS = 12
SOFT_BITS = 8


def field(obj, name):
    """Read a field from a dict or an object."""
    if isinstance(obj, dict):
        return obj[name]
    return getattr(obj, name)


def hash_y(rnti, subframe):
    """Y_k of TS 36.213 section 9.1.1 (A = 39827, D = 65537), Y_-1 = rnti."""
    y = rnti
    for _ in range(subframe + 1):
        y = (39827 * y) % 65537
    return y


def pdcch_candidates(config, record, n_cce):
    """PDCCH candidates in decode order as (space, log2 L, m, first CCE)."""
    y = hash_y(field(record, "rnti"), field(record, "subframe"))
    enables = {SPACE_COMMON: field(config, "common_enable"),
               SPACE_UE: field(config, "ue_enable")}
    result = []
    for space, level, count in PDCCH_LEVELS:
        if not enables[space]:
            continue
        per_level = n_cce >> level
        if per_level == 0:
            continue
        base = 0 if space == SPACE_COMMON else y
        for m in range(count):
            result.append((space, level, m, ((base + m) % per_level) << level))
    return result


def epdcch_pairs(config):
    """PRB pairs of the EPDCCH set."""
    return 2 << field(config, "epdcch_pair_code")


def epdcch_level_counts(config):
    """M per level 1 to 32 from the packed or listed field."""
    value = field(config, "epdcch_candidates")
    if isinstance(value, int):
        return [(value >> (4 * level)) & 15 for level in range(6)]
    return list(value)


def epdcch_candidates(config, record):
    """EPDCCH candidates in decode order as (log2 L, m, first ECCE)."""
    y = hash_y(field(record, "rnti"), field(record, "subframe"))
    n_ecce = 4 * epdcch_pairs(config)
    counts = epdcch_level_counts(config)
    result = []
    for level in range(6):
        count = counts[level]
        if (1 << level) > n_ecce or count == 0:
            continue
        per_level = n_ecce >> level
        for m in range(count):
            offset = (m * per_level) // count
            result.append((level, m, ((y + offset) % per_level) << level))
    return result


def circular_buffer(code_length):
    """Non-dummy entries of the bit collection w as (stream, step), TS 36.212 5.1.4.2."""
    rows = (code_length + 31) // 32
    dummies = 32 * rows - code_length
    entries = []
    for stream in range(3):
        y = [None] * dummies + list(range(code_length))
        for column in range(32):
            for row in range(rows):
                step = y[PERMUTATION[column] + 32 * row]
                if step is not None:
                    entries.append((stream, step))
    return entries


def derate(llrs, code_length):
    """De-rate-match E LLRs to K trellis steps of (d0, d1, d2), k0 = 0."""
    entries = circular_buffer(code_length)
    sums = [[None] * code_length for _ in range(3)]
    for index, llr in enumerate(llrs):
        stream, step = entries[index % len(entries)]
        old = sums[stream][step]
        sums[stream][step] = llr if old is None else clamp(old + llr, SUM_BITS)
    steps = []
    for step in range(code_length):
        values = [0 if sums[i][step] is None else narrow(sums[i][step], 0, SOFT_BITS)
                  for i in range(3)]
        steps.append(tuple(values))
    return steps


def make_tag(space, level, m, size):
    """Pack soft_tag: space [9:8], level [7:5], candidate [4:1], size [0]."""
    return space << 8 | level << 5 | m << 1 | size


def decode_beats(llrs, code_length, tag):
    """Beats (data24, first, last, tag10) of one decode."""
    beats = []
    for step, (d0, d1, d2) in enumerate(derate(llrs, code_length)):
        data = (d2 & 255) << 16 | (d1 & 255) << 8 | (d0 & 255)
        beats.append((data, int(step == 0), int(step == code_length - 1), tag))
    return beats


def pdcch_stream(config, record, n_cce, llrs):
    """Soft beats of a PDCCH phase from the LLR sequence of the quadruplets."""
    beats = []
    for space, level, m, cce in pdcch_candidates(config, record, n_cce):
        length = 72 << level
        candidate = llrs[72 * cce:72 * cce + length]
        sizes = [field(config, "dci_size_1"),
                 field(config, "dci_size_common" if space == SPACE_COMMON else "dci_size_2")]
        for size, code_length in enumerate(sizes):
            beats += decode_beats(candidate, code_length, make_tag(space, level, m, size))
    return beats


def epdcch_stream(config, record, candidate_llrs_fn):
    """Soft beats of an EPDCCH phase; candidate_llrs_fn(level, first_ecce) gives the LLRs."""
    beats = []
    for level, m, ecce in epdcch_candidates(config, record):
        candidate = candidate_llrs_fn(level, ecce)
        sizes = [field(config, "epdcch_dci_size_1"), field(config, "epdcch_dci_size_2")]
        for size, code_length in enumerate(sizes):
            beats += decode_beats(candidate, code_length,
                                  make_tag(SPACE_EPDCCH, level, m, size))
    return beats
