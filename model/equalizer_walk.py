"""REG map, PDCCH quadruplet walk and EPDCCH candidate walk of the equalizer control."""

from model import equalizer
from model.pilots import gold

REG_WORDS = 800
EPDCCH_BASE = 800
EPDCCH_WORDS_PER_PAIR = 27
DMRS_BASE = 128
DMRS_SYMBOLS = (5, 6, 12, 13)
DMRS_SUBCARRIERS = (0, 1, 5, 6, 10, 11)
CRS_SYMBOLS = (0, 4, 7, 11)
PAIR_COUNTS = (2, 4, 8)


def region_symbols(config, cfi):
    """Length of the control region in symbols."""
    return cfi + 1 if config["n_rb"] <= 10 else cfi


def reg_word(config, symbol, prb, index):
    """Tone word of REG index (0 to 2 in symbol 0, 0 to 2 otherwise) of a PRB and symbol."""
    n_rb = config["n_rb"]
    if symbol == 0:
        return 2 * prb + index
    base = (2 * n_rb, 5 * n_rb, 8 * n_rb)[symbol - 1]
    return base + 3 * prb + index


def phich_groups(config):
    """N_group for normal cyclic prefix (TS 36.211, section 6.9)."""
    n_rb = config["n_rb"]
    numerator = (1, 3, 6, 12)[config["phich_ng"]] * n_rb
    return -(-numerator // 48)


def excluded_symbol0(config):
    """Symbol 0 REG indices taken by PCFICH and PHICH."""
    n_rb = config["n_rb"]
    cell_id = config["serving_cell_id"]
    total = 2 * n_rb
    pcfich = [((cell_id % total) + (i * n_rb) // 2) % total for i in range(4)]
    remaining = [r for r in range(total) if r not in pcfich]
    n0 = len(remaining)
    phich = set()
    for group in range(phich_groups(config)):
        for i in range(3):
            phich.add(remaining[(cell_id + group + (i * n0) // 3) % n0])
    return set(pcfich) | phich


def available_regs(config, cfi):
    """Available REGs as (tone word, PRB) in the order of TS 36.211, section 6.8.5."""
    symbols = region_symbols(config, cfi)
    excluded = excluded_symbol0(config)
    regs = []
    for prb in range(config["n_rb"]):
        # (symbol, index) per first subcarrier 0, 4, 6, 8
        order = [(s, 0) for s in range(symbols)]
        order += [(s, 1) for s in range(1, symbols)]
        order += [(0, 1)]
        order += [(s, 2) for s in range(1, symbols)]
        for symbol, index in order:
            if symbol == 0 and (2 * prb + index) in excluded:
                continue
            if symbol == 0:
                regs.append((reg_word(config, 0, prb, index), prb))
            else:
                regs.append((reg_word(config, symbol, prb, index), prb))
    return regs


# Inter-column permutation of the convolutional sub-block interleaver (TS 36.212, Table 5.1.4-2)
COLUMN_PATTERN = (1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
                  0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30)


def interleaved_order(n_reg):
    """Quadruplets in the order of the interleaver output (TS 36.212, 5.1.4.2.1), dummies removed."""
    rows = -(-n_reg // 32)
    dummies = 32 * rows - n_reg
    padded = [None] * dummies + list(range(n_reg))
    order = []
    for column in COLUMN_PATTERN:
        for row in range(rows):
            quadruplet = padded[32 * row + column]
            if quadruplet is not None:
                order.append(quadruplet)
    return order


def reg_map(config, record):
    """Physical REG (tone word, PRB) of every quadruplet in logical order, and N_CCE."""
    regs = available_regs(config, record["cfi"])
    n_reg = len(regs)
    cell_id = config["serving_cell_id"]

    # Shift the interleaved sequence by the cell ID (TS 36.211, section 6.8.5)
    mapping = [None] * n_reg
    order = interleaved_order(n_reg)
    for m in range(n_reg):
        mapping[order[(m + cell_id) % n_reg]] = regs[m]
    return mapping, n_reg // 9


def map_ram_words(config, record):
    """Map RAM contents as {address: word}, four entries of the available list a word."""
    regs = available_regs(config, record["cfi"])
    words = {}
    for m, (word, prb) in enumerate(regs):
        entry = word | (prb << 10)
        words[m // 4] = words.get(m // 4, 0) | entry << (32 * (m % 4))
    return words


def _field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def _scramble4(bits, start):
    return sum(bits[start + k] << k for k in range(4))


def pdcch_llrs(config, record, tone_words, serving_words, sfbc_pair=None):
    """LLRs (a list of 8) of each quadruplet q < 9 N_CCE, in logical order."""
    sfbc_pair = sfbc_pair or equalizer.sfbc_pair
    mapping, n_cce = reg_map(config, record)
    count = 9 * n_cce
    bits = gold(512 * record["subframe"] + config["serving_cell_id"], 8 * count)
    result = []
    for q in range(count):
        word, prb = mapping[q]
        tone = tone_words[word]
        serving = serving_words[prb]
        h0 = _field(serving, 0, 48)
        h1 = _field(serving, 48, 48)
        mantissa = _field(serving, 96, 16)
        shift = _field(serving, 112, 5)
        llrs = []
        for pair in range(2):
            re0 = _field(tone, 96 * pair, 48)
            re1 = _field(tone, 96 * pair + 48, 48)
            llrs += sfbc_pair(re0, re1, h0, h1, mantissa, shift,
                              _scramble4(bits, 8 * q + 4 * pair))
        result.append(llrs)
    return result


def pdcch_llr_words(llrs):
    """LLR words as {(ram, address): value} from the quadruplets' LLRs."""
    words = {}
    for w in range((len(llrs) + 1) // 2):
        values = llrs[2 * w] + (llrs[2 * w + 1] if 2 * w + 1 < len(llrs) else [0] * 8)
        words[(w % 2, w // 2)] = equalizer.pack_llrs(values)
    return words


def start_symbol(config, record):
    """First EPDCCH symbol."""
    if config["epdcch_start_symbol"]:
        return config["epdcch_start_symbol"]
    return region_symbols(config, record["cfi"])


def ere_number(symbol, subcarrier):
    """Number of an RE of a PRB pair with the DMRS REs left out, or None for DMRS."""
    if symbol in DMRS_SYMBOLS and subcarrier in DMRS_SUBCARRIERS:
        return None
    before = sum(6 if s in DMRS_SYMBOLS else 12 for s in range(symbol))
    if symbol in DMRS_SYMBOLS:
        return before + sum(1 for k in range(subcarrier) if k not in DMRS_SUBCARRIERS)
    return before + subcarrier


def ecce_of_ereg(config, pair, ereg):
    """ECCE of the set that owns an EREG of a pair (TS 36.211, section 6.8A.5)."""
    pairs = PAIR_COUNTS[config["epdcch_pair_code"]]
    if not config["epdcch_distributed"]:
        return 4 * pair + ereg % 4
    step = max(1, pairs // 4)
    return (ereg % 4) * pairs + (pair - (ereg // 4) * step) % pairs


def epdcch_res(config, record, level, first_ecce):
    """(pair, symbol, subcarrier, number, port) of a candidate's REs in mapping order."""
    pairs = PAIR_COUNTS[config["epdcch_pair_code"]]
    size = 1 << level
    crs_residue = config["serving_cell_id"] % 3
    localized_port = (first_ecce % 4 + record["rnti"] % min(size, 4)) % 4
    res = []
    for symbol in range(start_symbol(config, record), 14):
        for pair in range(pairs):
            for subcarrier in range(12):
                number = ere_number(symbol, subcarrier)
                if number is None:
                    continue
                if symbol in CRS_SYMBOLS and subcarrier % 3 == crs_residue:
                    continue
                ecce = ecce_of_ereg(config, pair, number % 16)
                if not first_ecce <= ecce < first_ecce + size:
                    continue
                if config["epdcch_distributed"]:
                    port = 2 * ((number // 16) % 2)
                else:
                    port = localized_port
                res.append((pair, symbol, subcarrier, number, port))
    return res


def epdcch_location(config, pair, symbol, subcarrier, number):
    """(tone word, RE slot) of an EPDCCH RE."""
    first_region = 4 if config["n_rb"] <= 10 else 3
    if symbol < first_region:
        prb = config["epdcch_prb"][pair]
        return reg_word(config, symbol, prb, subcarrier // 4), subcarrier % 4
    stored = number - 12 * first_region
    return EPDCCH_BASE + EPDCCH_WORDS_PER_PAIR * pair + stored // 4, stored % 4


def epdcch_candidate(config, record, level, first_ecce, tone_words, serving_words,
                     single_pair=None):
    """LLRs of one candidate in mapping order (two per RE) and its number of REs."""
    single_pair = single_pair or equalizer.single_pair
    res = epdcch_res(config, record, level, first_ecce)
    bits = gold(512 * record["subframe"] + config["epdcch_scrambling_id"], 2 * len(res) + 4)
    inputs = []
    for pair, symbol, subcarrier, number, port in res:
        word, slot = epdcch_location(config, pair, symbol, subcarrier, number)
        tone = _field(tone_words[word], 48 * slot, 48)
        serving = serving_words[DMRS_BASE + 4 * pair + port]
        inputs.append((tone, _field(serving, 0, 48), _field(serving, 48, 16),
                       _field(serving, 64, 5)))
    llrs = []
    for first in range(0, len(inputs), 2):
        re0, h0, m0, s0 = inputs[first]
        if first + 1 < len(inputs):
            re1, h1, m1, s1 = inputs[first + 1]
        else:
            re1, h1, m1, s1 = 0, 0, 0, 0
        values = single_pair(re0, re1, h0, h1, m0, s0, m1, s1,
                             _scramble4(bits, 2 * first))
        llrs += values if first + 1 < len(inputs) else values[:2]
    return llrs, len(res)


def epdcch_llr_words(llrs):
    """Half words of a candidate buffer as {address: value}, missing LLRs zero."""
    words = {}
    for h in range((len(llrs) + 7) // 8):
        values = llrs[8 * h:8 * h + 8]
        words[h] = equalizer.pack_llrs(values + [0] * (8 - len(values)))
    return words
