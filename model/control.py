"""Register map, configuration packing and commit checks."""

ID_VALUE = 0x50444331

# Offsets
ID = 0x000
CELL = 0x004
AGGRESSOR_1 = 0x008
AGGRESSOR_2 = 0x00C
ESTIMATOR = 0x010
PDCCH = 0x014
EPDCCH = 0x018
EPDCCH_SIZES = 0x01C
EPDCCH_PRB_LOW = 0x020
EPDCCH_PRB_HIGH = 0x024
EPDCCH_CANDIDATES = 0x028
COMMIT = 0x030
SUBFRAME = 0x034
STATUS = 0x040
EVENTS = 0x044
PHASES = 0x048

STAGING = (CELL, AGGRESSOR_1, AGGRESSOR_2, ESTIMATOR, PDCCH, EPDCCH, EPDCCH_SIZES,
           EPDCCH_PRB_LOW, EPDCCH_PRB_HIGH, EPDCCH_CANDIDATES)
READ_ONLY = (ID, STATUS, PHASES)
MAPPED = (ID,) + STAGING + (COMMIT, SUBFRAME, STATUS, EVENTS, PHASES)

N_RB_VALUES = (6, 15, 25, 50, 75, 100)
LEVELS = (1, 2, 4, 8, 16, 32)
MAX_PAIRS = 8

# Fields of each staging register: (config_t field, low bit, width)
FIELDS = {
    CELL: [("n_rb", 0, 7), ("serving_cell_id", 8, 9), ("phich_ng", 24, 2)],
    AGGRESSOR_1: [("aggressor_1_id", 0, 9), ("aggressor_1_enable", 16, 1)],
    AGGRESSOR_2: [("aggressor_2_id", 0, 9), ("aggressor_2_enable", 16, 1)],
    ESTIMATOR: [("filter_shift", 0, 3)],
    PDCCH: [("dci_size_1", 0, 7), ("dci_size_2", 8, 7), ("dci_size_common", 16, 7),
            ("common_enable", 24, 1), ("ue_enable", 25, 1)],
    EPDCCH: [("epdcch_enable", 0, 1), ("epdcch_distributed", 1, 1),
             ("epdcch_pair_code", 4, 2), ("epdcch_start_symbol", 8, 3),
             ("epdcch_scrambling_id", 16, 9)],
    EPDCCH_SIZES: [("epdcch_dci_size_1", 0, 7), ("epdcch_dci_size_2", 8, 7)],
}

# Order and widths of config_t, most significant field first
CONFIG_LAYOUT = [
    ("n_rb", 7), ("serving_cell_id", 9), ("phich_ng", 2),
    ("aggressor_1_id", 9), ("aggressor_1_enable", 1),
    ("aggressor_2_id", 9), ("aggressor_2_enable", 1),
    ("filter_shift", 3), ("common_enable", 1), ("ue_enable", 1),
    ("dci_size_1", 7), ("dci_size_2", 7), ("dci_size_common", 7),
    ("epdcch_enable", 1), ("epdcch_distributed", 1), ("epdcch_pair_code", 2),
    ("epdcch_start_symbol", 3), ("epdcch_scrambling_id", 9),
    ("epdcch_dci_size_1", 7), ("epdcch_dci_size_2", 7),
    ("epdcch_candidates", 6 * 4), ("epdcch_prb", MAX_PAIRS * 7),
]


def default_config():
    """Configuration after a fabric reset, as config_t fields."""
    return {
        "n_rb": 100, "serving_cell_id": 0, "phich_ng": 0,
        "aggressor_1_id": 0, "aggressor_1_enable": 0,
        "aggressor_2_id": 0, "aggressor_2_enable": 0,
        "filter_shift": 2,
        "dci_size_1": 44, "dci_size_2": 71, "dci_size_common": 31,
        "common_enable": 1, "ue_enable": 1,
        "epdcch_enable": 0, "epdcch_distributed": 0, "epdcch_pair_code": 2,
        "epdcch_start_symbol": 0, "epdcch_scrambling_id": 0,
        "epdcch_dci_size_1": 46, "epdcch_dci_size_2": 73,
        "epdcch_candidates": [2, 4, 2, 2, 1, 0],
        "epdcch_prb": [0] * MAX_PAIRS,
    }


def pair_count(config):
    """Number of EPDCCH PRB pairs that the pair code selects."""
    return 2 << config["epdcch_pair_code"]


def pack_register(config, offset):
    """Value of a staging register for the given configuration."""
    if offset in FIELDS:
        value = 0
        for name, low, width in FIELDS[offset]:
            value |= (config[name] & ((1 << width) - 1)) << low
        return value
    if offset in (EPDCCH_PRB_LOW, EPDCCH_PRB_HIGH):
        first = 0 if offset == EPDCCH_PRB_LOW else 4
        value = 0
        for pair in range(4):
            value |= (config["epdcch_prb"][first + pair] & 0x7F) << (8 * pair)
        return value
    if offset == EPDCCH_CANDIDATES:
        value = 0
        for level in range(6):
            value |= (config["epdcch_candidates"][level] & 0xF) << (4 * level)
        return value
    raise ValueError("not a staging register: 0x%03X" % offset)


def unpack_register(config, offset, value):
    """Apply a write of value to a staging register, returning the new configuration."""
    config = dict(config)
    config["epdcch_prb"] = list(config["epdcch_prb"])
    config["epdcch_candidates"] = list(config["epdcch_candidates"])
    if offset in FIELDS:
        for name, low, width in FIELDS[offset]:
            config[name] = (value >> low) & ((1 << width) - 1)
    elif offset in (EPDCCH_PRB_LOW, EPDCCH_PRB_HIGH):
        first = 0 if offset == EPDCCH_PRB_LOW else 4
        for pair in range(4):
            config["epdcch_prb"][first + pair] = (value >> (8 * pair)) & 0x7F
    elif offset == EPDCCH_CANDIDATES:
        for level in range(6):
            config["epdcch_candidates"][level] = (value >> (4 * level)) & 0xF
    else:
        raise ValueError("not a staging register: 0x%03X" % offset)
    return config


def register_writes(config):
    """(offset, value) writes that stage the configuration."""
    return [(offset, pack_register(config, offset)) for offset in STAGING]


def config_bits(config):
    """The configuration as the packed config_t integer."""
    value = 0
    for name, width in CONFIG_LAYOUT:
        if name == "epdcch_candidates":
            field = sum((config[name][level] & 0xF) << (4 * level) for level in range(6))
        elif name == "epdcch_prb":
            field = sum((config[name][pair] & 0x7F) << (7 * pair) for pair in range(MAX_PAIRS))
        else:
            field = config[name] & ((1 << width) - 1)
        value = (value << width) | field
    return value


def _size_valid(size):
    return 17 <= size <= 80


def config_errors(config):
    """Reasons why a commit of this configuration gets an ERROR response."""
    errors = []
    if config["n_rb"] not in N_RB_VALUES:
        errors.append("n_rb")
    if config["serving_cell_id"] > 503:
        errors.append("serving_cell_id")
    for index in (1, 2):
        if config["aggressor_%d_enable" % index] and config["aggressor_%d_id" % index] > 503:
            errors.append("aggressor_%d_id" % index)
    if config["common_enable"]:
        for name in ("dci_size_1", "dci_size_common"):
            if not _size_valid(config[name]):
                errors.append(name)
    if config["ue_enable"]:
        for name in ("dci_size_1", "dci_size_2"):
            if not _size_valid(config[name]):
                errors.append(name)
    if config["epdcch_pair_code"] == 3:
        errors.append("epdcch_pair_code")
    if config["epdcch_enable"]:
        for name in ("epdcch_dci_size_1", "epdcch_dci_size_2"):
            if not _size_valid(config[name]):
                errors.append(name)
        if config["epdcch_start_symbol"] > 4:
            errors.append("epdcch_start_symbol")
        if config["epdcch_scrambling_id"] > 503:
            errors.append("epdcch_scrambling_id")
        if config["epdcch_pair_code"] != 3:
            for pair in range(pair_count(config)):
                if config["epdcch_prb"][pair] >= config["n_rb"]:
                    errors.append("epdcch_prb[%d]" % pair)
            for pair in range(1, pair_count(config)):
                if config["epdcch_prb"][pair] <= config["epdcch_prb"][pair - 1]:
                    errors.append("epdcch_prb[%d]" % pair)
    return sorted(set(errors))


def config_valid(config):
    """True when a commit of this configuration is accepted."""
    return not config_errors(config)


def cell_change(old, new):
    """True when a shadow load from old to new restarts the joint estimator."""
    names = ("n_rb", "serving_cell_id", "aggressor_1_id", "aggressor_1_enable",
             "aggressor_2_id", "aggressor_2_enable")
    return any(old[name] != new[name] for name in names)


def pack_record(subframe, cfi, rnti):
    """SUBFRAME register value of a record."""
    return (subframe & 0xF) | ((cfi & 0x3) << 4) | ((rnti & 0xFFFF) << 16)


def unpack_record(value):
    """Record fields of a SUBFRAME register value."""
    return {"subframe": value & 0xF, "cfi": (value >> 4) & 0x3, "rnti": (value >> 16) & 0xFFFF}


def epdcch_start_symbol(config, cfi):
    """First OFDM symbol of EPDCCH (TS 36.213, section 9.1.4.1)."""
    if config["epdcch_start_symbol"]:
        return config["epdcch_start_symbol"]
    return cfi + 1 if config["n_rb"] <= 10 else cfi


def epdcch_deadline_symbol(config, cfi):
    """Symbol of the next subframe whose start abandons a running EPDCCH phase."""
    region = 4 if config["n_rb"] <= 10 else 3
    return min(epdcch_start_symbol(config, cfi), region)


def access_response(offset, write, size=2):
    """Response decided by address and direction alone: 'OKAY' or 'ERROR'.

    COMMIT and SUBFRAME writes can also get ERROR from the state of the block,
    which the caller checks with config_valid and its own handshake state.
    """
    if size != 2 or offset & 3 or offset not in MAPPED:
        return "ERROR"
    if write and offset in READ_ONLY:
        return "ERROR"
    return "OKAY"


def match_record(record, latest, record_wanted):
    """Outcome of a held record against the latest subframe: 'take', 'hold' or 'stale'.

    record_wanted is True while PDCCH(latest) has taken no record and has not been
    abandoned. 'take' means the record goes to PDCCH(latest) once the sequencer is
    ready for it.
    """
    if record["cfi"] == 0 or record["subframe"] > 9:
        return "stale"
    if record["subframe"] == latest:
        return "take" if record_wanted else "stale"
    if record["subframe"] == (latest + 1) % 10:
        return "hold"
    return "stale"


def later_subframe(previous, subframe, symbol):
    """True when a symbol start begins a later subframe.

    previous is (subframe, symbol) of the symbol before, or None when there was none.
    The first symbol of a subframe acts as its start whether or not it is symbol 0.
    """
    if previous is None:
        return True
    return subframe != previous[0] or symbol <= previous[1]


def estimates_before(last_beat_cycle, first_re_cycle):
    """True when an estimate set counts for the subframe before a subframe start.

    Both cycles are port cycles: the last beat on serving_* and the first RE of the
    symbol that starts the later subframe on tone_*. A set whose last beat comes in
    the same cycle or later counts for the later subframe.
    """
    return last_beat_cycle < first_re_cycle


def load_abandons_epdcch(old, new):
    """True when the shadow load at the start of n + 1 abandons an unfinished EPDCCH(n).

    A new n_rb moves the REG word bases and the first symbol of the EPDCCH region.
    """
    return old["n_rb"] != new["n_rb"]


def epdcch_overwritten(config, cfi, symbol):
    """True when a start of this symbol in a later subframe abandons EPDCCH(n)."""
    return symbol >= epdcch_deadline_symbol(config, cfi)
