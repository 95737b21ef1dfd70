"""End-to-end reference model of the front end, composed of the unit models."""

from model import combiner, control, equalizer, equalizer_walk, input_side

TONE_WORDS = 1024
SERVING_WORDS = 256
SYMBOLS = 14

# Fields whose change restarts the aggressor estimator
ESTIMATOR_FIELDS = ("n_rb", "serving_cell_id", "aggressor_1_id", "aggressor_1_enable",
                    "aggressor_2_id", "aggressor_2_enable")


def estimator_changed(old, new):
    """True when a shadow load changes the cell set of the estimator."""
    if old is None:
        return True
    return any(old[name] != new[name] for name in ESTIMATOR_FIELDS)


class Frontend:
    """Memories and phases of the block, one subframe at a time.

    The caller says which configuration applies to each subframe (the shadow in force
    from its symbol 0) and gives its record. Tone and serving RAM contents persist
    across subframes and resets, as the macros do.
    """

    def __init__(self):
        self.input = input_side.InputSide()
        self.tone_words = [0] * TONE_WORDS
        self.serving_words = [0] * SERVING_WORDS
        self.shadow = None
        self.latest = None
        self.previous_symbol = None
        self.input.reset()

    def core_reset(self):
        """A core reset: estimator state and the shadow are gone."""
        self.input.reset()
        self.shadow = None
        self.latest = None
        self.previous_symbol = None

    def load_shadow(self, config):
        """A shadow load at a subframe start, with the restart it may cause."""
        if estimator_changed(self.shadow, config):
            self.input.restart()
        self.shadow = dict(config)

    def symbol(self, config, subframe, symbol, tones, solve_ended=None):
        if control.later_subframe(self.previous_symbol, subframe, symbol):
            self.latest = subframe
        self.previous_symbol = (subframe, symbol)
        for word, value in self.input.symbol(config, subframe, symbol, tones, solve_ended):
            self.tone_words[word] = value

    def serving(self, config, kind, beats):
        for address, value in equalizer.serving_words(config, kind, beats):
            self.serving_words[address] = value

    def pdcch(self, config, record):
        """Soft beats of PDCCH(n)."""
        _, n_cce = equalizer_walk.reg_map(config, record)
        quadruplets = equalizer_walk.pdcch_llrs(config, record, self.tone_words, self.serving_words)
        llrs = [value for quadruplet in quadruplets for value in quadruplet]
        return combiner.pdcch_stream(config, record, n_cce, llrs)

    def epdcch(self, config, record):
        """Soft beats of EPDCCH(n)."""
        if not config["epdcch_enable"]:
            return []

        def candidate(level, first_ecce):
            llrs, _ = equalizer_walk.epdcch_candidate(config, record, level, first_ecce,
                                                      self.tone_words, self.serving_words)
            return llrs

        return combiner.epdcch_stream(config, record, candidate)

    def subframe(self, config, record, subframe, symbols, crs_beats, dmrs_beats, missing=(),
                 solve_ended=None):
        """Run one whole subframe; returns (PDCCH beats, EPDCCH beats).

        record None means no phase runs (no SUBFRAME record for this subframe). The
        symbols in missing never arrive, and without symbol 0 the shadow stays as it was.
        solve_ended goes to the first symbol (see InputSide.symbol).
        """
        if 0 not in missing:
            self.load_shadow(config)
        first = True
        for symbol in range(SYMBOLS):
            if symbol in missing:
                continue
            self.symbol(config, subframe, symbol, symbols[symbol], solve_ended if first else None)
            first = False
            if symbol == 4 and crs_beats:
                self.serving(config, equalizer.CRS, crs_beats)
        if record is None:
            return [], []
        pdcch = self.pdcch(config, record)
        if dmrs_beats:
            self.serving(config, equalizer.DMRS, dmrs_beats)
        epdcch = self.epdcch(config, record)
        return pdcch, epdcch
