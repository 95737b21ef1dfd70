#!/usr/bin/env python3
"""Write the cases of the top-level testbench under tests/cases/."""

import argparse
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import control  # noqa: E402
from model.equalizer import CRS, DMRS  # noqa: E402
from model.frontend import Frontend  # noqa: E402
from model.saturation import Census, SaturationScene, check_saturation  # noqa: E402
from model.scenario import Scene  # noqa: E402

GENERATOR = "model/make_cases.py"

# Core stream operations
CORE_END = 0x00
CORE_TONE = 0x01
CORE_SERVING = 0x02
CORE_IDLE = 0x03
CORE_RESET = 0x04
CORE_READY = 0x05
CORE_SIGNAL = 0x06
CORE_WAIT_FLAG = 0x07
CORE_WAIT_BEATS = 0x08
CORE_FIGURE = 0x09
CORE_CUT = 0x0A
CORE_WAIT_SERVING = 0x0C
CORE_FABRIC_RESET = 0x0D
CORE_QUIET = 0x0E

# Fabric stream operations
FABRIC_END = 0x00
FABRIC_WRITE = 0x10
FABRIC_READ = 0x11
FABRIC_POLL = 0x12
FABRIC_IDLE = 0x13
FABRIC_SIGNAL = 0x14
FABRIC_WAIT_FLAG = 0x15
FABRIC_RESET = 0x16
FABRIC_BURST = 0x17
FABRIC_BEAT = 0x18
FABRIC_OTHER = 0x19
FABRIC_WAIT_BEATS = 0x1A
FABRIC_WATCH = 0x1B

OKAY = 0
ERROR = 1
ANY = 2

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2

# STATUS bits
COMMIT_PENDING = 1 << 0
RECORD_PENDING = 1 << 1
CORE_ACTIVE = 1 << 2
CONFIGURED = 1 << 3
AGGRESSOR_VALID = 1 << 4

# EVENTS bits
PDCCH_ABANDONED = 1 << 0
EPDCCH_ABANDONED = 1 << 1
RECORD_STALE = 1 << 2

DELIVERY_LIMIT = 5000
SYMBOLS = 14

# Idle cycles after a single symbol 12 or 13 by which its solve has ended
SOLVE_END_CYCLES = 1000


def op(code, a=0, b=0, c=0, d=0):
    """One 128-bit operation line."""
    return "%02x%06x%08x%08x%08x" % (code, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, d & 0xFFFFFFFF)


def beat_word(beat, group_start):
    data, first, last, tag = beat
    return (group_start << 36) | (tag << 26) | (last << 25) | (first << 24) | data


class Case:
    """Both operation streams of one run, its data files and the model that predicts it."""

    def __init__(self, name, seed, scene):
        self.name = name
        self.seed = seed
        self.scene = scene
        self.core = []
        self.fabric = []
        self.tones = []
        self.serving_beats = []
        self.expect = []
        self.next_flag = 0
        self.model = Frontend()
        self.core_cycles = 0
        self.pdcch_phases = 0
        self.epdcch_phases = 0
        self.clear_events_after = False
        self.tone_gap = (0, 0)
        self.serving_gap = 0
        self.census_wanted = False

        # Idle cycles since the last tone burst, at least, and whether that count is exact
        self.tone_quiet = 0
        self.tone_quiet_exact = False

    # Flags between the streams
    def flag(self):
        self.next_flag += 1
        if self.next_flag >= 255:
            raise ValueError("too many flags in run %s" % self.name)
        return self.next_flag - 1

    # Core stream
    def tone(self, symbol, subframe, words, resume=False, gap_percent=None, gap_length=None):
        gap_percent = self.tone_gap[0] if gap_percent is None else gap_percent
        gap_length = self.tone_gap[1] if gap_length is None else gap_length
        self.core.append(op(CORE_TONE, symbol | subframe << 4 | int(resume) << 8, len(words),
                            gap_percent, gap_length))
        self.tones += words
        self.core_cycles += len(words) * (1 + gap_percent * max(gap_length, 1) // 100)
        self.tone_quiet = 0
        self.tone_quiet_exact = gap_percent == 0 and not resume

    def serving(self, kind, beats, mark=False, blocking=False, gap_percent=None, timed=False):
        gap_percent = self.serving_gap if gap_percent is None else gap_percent
        flags = kind | int(mark) << 1 | int(blocking) << 2 | int(timed) << 3
        self.core.append(op(CORE_SERVING, flags, len(beats), gap_percent))
        self.serving_beats += beats
        self.tone_quiet_exact = False

    def idle(self, cycles):
        self.core.append(op(CORE_IDLE, 0, cycles))
        self.core_cycles += cycles
        self.tone_quiet += cycles

    def core_reset(self, cycles, signal=None):
        a = 0 if signal is None else signal | 1 << 8
        self.core.append(op(CORE_RESET, a, cycles))
        self.core_cycles += cycles
        self.tone_quiet_exact = False

    def fabric_reset_timed(self, cycles, signal=None):
        a = 0 if signal is None else signal | 1 << 8
        self.core.append(op(CORE_FABRIC_RESET, a, cycles))

    def ready(self, mode, percent=100):
        self.core.append(op(CORE_READY, mode, percent))

    def signal(self, flag):
        self.core.append(op(CORE_SIGNAL, flag))

    def wait_flag(self, flag):
        self.core.append(op(CORE_WAIT_FLAG, flag))
        self.core_cycles += 200
        self.tone_quiet_exact = False

    def wait_beats(self, count):
        self.core.append(op(CORE_WAIT_BEATS, 0, count))
        self.tone_quiet_exact = False

    def figure(self, target):
        self.core.append(op(CORE_FIGURE, 0, target, DELIVERY_LIMIT))

    def cut(self):
        self.core.append(op(CORE_CUT))

    def wait_serving(self):
        self.core.append(op(CORE_WAIT_SERVING))
        self.tone_quiet_exact = False

    def quiet(self, cycles):
        self.core.append(op(CORE_QUIET, 0, cycles))
        self.core_cycles += cycles
        self.tone_quiet += cycles

    def solve_ended(self, plain_start):
        """Whether a solve that the last burst started has ended when the next burst starts.

        That burst starts at once when plain_start says that nothing comes before it
        in its subframe. None when the stimulus does not decide it.
        """
        if self.tone_quiet >= SOLVE_END_CYCLES:
            return True
        if self.tone_quiet == 0 and self.tone_quiet_exact and plain_start:
            return False
        return None

    # Fabric stream
    def write(self, address, data, response=OKAY, retry=0, size=2):
        a = address | response << 12 | int(retry > 0) << 14 | (size + 1) << 16
        self.fabric.append(op(FABRIC_WRITE, a, data, retry))

    def read(self, address, expected=0, mask=0xFFFFFFFF, response=OKAY, size=2):
        a = address | response << 12 | (size + 1) << 16
        self.fabric.append(op(FABRIC_READ, a, expected, mask))

    def poll(self, address, value, mask, tries=200):
        self.fabric.append(op(FABRIC_POLL, address, value, mask, tries))

    def fabric_idle(self, cycles):
        self.fabric.append(op(FABRIC_IDLE, 0, cycles))

    def fabric_signal(self, flag):
        self.fabric.append(op(FABRIC_SIGNAL, flag))

    def fabric_wait(self, flag):
        self.fabric.append(op(FABRIC_WAIT_FLAG, flag))

    def fabric_reset(self, cycles):
        self.fabric.append(op(FABRIC_RESET, 0, cycles))

    def fabric_wait_beats(self, count):
        self.fabric.append(op(FABRIC_WAIT_BEATS, 0, count))

    def watch(self, address, value, mask, trigger, reads=32):
        """Back-to-back reads, each equal to value under mask from the first one whose
        trigger bits read 0."""
        self.fabric.append(op(FABRIC_WATCH, address | reads << 16, value, mask, trigger))

    def beat(self, address, data=0, write=False, response=OKAY, mask=0xFFFFFFFF, busy=False,
             sequential=False, burst=0, size=2):
        """One transfer of a pipelined sequence (a burst, or single transfers back to back)."""
        a = (address | response << 12 | int(write) << 15 | (size + 1) << 16 | int(busy) << 19
             | int(sequential) << 20 | burst << 21)
        self.fabric.append(op(FABRIC_BEAT, a, data, mask))

    def other(self, address, wait_states, write=False):
        """A transfer to another slave on the bus, with its own wait states."""
        a = address | int(write) << 15 | 3 << 16
        self.fabric.append(op(FABRIC_OTHER, a, 0, 0, wait_states))

    # Expected soft beats
    def expect_phase(self, beats):
        for index, beat in enumerate(beats):
            self.expect.append(beat_word(beat, int(index == 0)))

    # Software sequences
    def stage(self, config):
        for offset, value in control.register_writes(config):
            self.write(offset, value)

    def commit(self, config):
        """Stage and commit a configuration, then wait for the handshake."""
        self.stage(config)
        self.write(control.COMMIT, 1)
        self.poll(control.COMMIT, 0, 1, tries=50)

    def bring_up(self, config, first_subframe):
        """Commit, load the shadow with one symbol 0, then commit the run's configuration.

        The first load has no aggressor and no EPDCCH, so the symbol that loads it
        leaves no estimator or phase state that the run depends on.
        """
        primer = dict(config)
        primer["aggressor_1_enable"] = 0
        primer["aggressor_2_enable"] = 0
        primer["epdcch_enable"] = 0
        committed = self.flag()
        primed = self.flag()
        ready = self.flag()

        # Software: check the block, commit the primer
        self.poll(control.STATUS, CORE_ACTIVE, CORE_ACTIVE, tries=50)
        self.read(control.ID, control.ID_VALUE)
        self.commit(primer)
        self.fabric_signal(committed)

        # Tones: one symbol 0 loads the shadow
        self.wait_flag(committed)
        primer_subframe = (first_subframe - 1) % 10
        self.tone(0, primer_subframe, [0] * (12 * config["n_rb"]))
        self.idle(20)
        self.signal(primed)

        # Software: the run's configuration
        self.fabric_wait(primed)
        self.poll(control.STATUS, CONFIGURED, CONFIGURED, tries=50)
        self.commit(config)
        self.fabric_signal(ready)
        self.wait_flag(ready)
        self.model.core_reset()
        self.clear_events_after = True

    def record(self, subframe, cfi, rnti):
        return {"subframe": subframe, "cfi": cfi, "rnti": rnti}

    def write_record(self, record):
        self.poll(control.STATUS, 0, RECORD_PENDING, tries=50)
        self.write(control.SUBFRAME, control.pack_record(record["subframe"], record["cfi"], record["rnti"]))

    def subframe(self, config, record, subframe, wait_symbol=0, figure=False, hooks=None,
                 record_late=False, symbol_data=None, symbol0=None, before_record=None,
                 extra_records=(), send_dmrs=True, epdcch_cut=False, crs_after=4,
                 pdcch_runs=True, epdcch_runs=True, later_records=(), record_written=False,
                 missing=()):
        """One subframe of tones and estimates, its record and its expected beats.

        wait_symbol is the symbol before which the core waits for every beat so far,
        so that the previous phases end before the tones they read are overwritten.
        hooks maps a symbol to a function called just before that symbol's burst (14:
        after the DMRS estimates). symbol0 emits the tones of symbol 0 instead of a
        plain burst. before_record runs on the fabric side before the record write.
        Without the DMRS estimates the EPDCCH phase never starts and is abandoned.
        epdcch_cut expects the EPDCCH phase to be abandoned while it streams: its beats
        are then a prefix that a later cut ends. CRS estimates sent after symbol 13
        come too late, so the PDCCH phase is abandoned while it equalizes.
        pdcch_runs and epdcch_runs False say that the phase is abandoned for a reason
        that the caller sets up. later_records are written after this subframe's own
        record, and record_written says that an earlier subframe wrote it. The symbols
        in missing get no burst.
        """
        pdcch_late = crs_after == 13
        hooks = hooks or {}
        epdcch = bool(config["epdcch_enable"])
        prbs = config["epdcch_prb"][:control.pair_count(config)]
        symbols = symbol_data or self.scene.subframe(subframe, prbs, epdcch)
        crs_beats = self.scene.crs_estimates()
        dmrs_beats = self.scene.dmrs_estimates(prbs) if epdcch else []
        start = self.flag()

        # Expected beats from the model
        no_phases = record_late or pdcch_late or not pdcch_runs
        plain_start = 0 not in missing and symbol0 is None and 0 not in hooks and wait_symbol != 0
        pdcch, epdcch_beats = self.model.subframe(config, None if no_phases else record, subframe,
                                                  symbols, crs_beats, dmrs_beats, missing,
                                                  self.solve_ended(plain_start))

        # Core: tones with the estimates after symbols 4 and 13
        for symbol in range(SYMBOLS):
            if symbol in hooks:
                hooks[symbol]()
            if symbol == wait_symbol:
                self.wait_beats(len(self.expect))
                self.idle(40)
            if symbol == 0:
                self.signal(start)
            if symbol == 0 and symbol0 is not None:
                symbol0(subframe, symbols[0])
            elif symbol not in missing:
                self.tone(symbol, subframe, symbols[symbol])
            if symbol == crs_after:
                if figure:
                    self.figure(len(self.expect) + len(pdcch))
                self.serving(CRS, crs_beats, mark=figure, blocking=pdcch_late)
        if epdcch and send_dmrs:
            self.serving(DMRS, dmrs_beats)
        if 14 in hooks:
            hooks[14]()

        # Software: the record once the subframe has started
        self.fabric_wait(start)
        if before_record is not None:
            before_record()
        if self.clear_events_after:
            self.fabric_idle(40)
            self.write(control.EVENTS, 7)
            self.clear_events_after = False
        for extra in extra_records:
            self.write_record(extra)
        if record is not None and not record_late and not record_written:
            self.write_record(record)
        for later in later_records:
            self.write_record(later)
        if record is not None and not no_phases:
            self.expect_phase(pdcch)
            self.pdcch_phases += 1
            if epdcch and send_dmrs and epdcch_runs:
                self.expect_phase(epdcch_beats)
                self.epdcch_phases += int(not epdcch_cut)
        return start

    def finish(self, events=0, status=None, status_mask=0):
        """Wait for every beat, then check the counts, events and status."""
        self.fabric_wait_beats(len(self.expect))
        self.fabric_idle(60)
        phases = (self.pdcch_phases & 0xFF) | (self.epdcch_phases & 0xFF) << 8
        self.poll(control.PHASES, phases, 0xFFFF, tries=20)
        self.read(control.EVENTS, events, 0x7)
        if status is not None:
            self.read(control.STATUS, status, status_mask)
        self.fabric.append(op(FABRIC_END))
        self.wait_serving()
        self.core.append(op(CORE_END, 0, 300))

    def write_files(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        title = "// Generated by %s, run %s, seed %d" % (GENERATOR, self.name, self.seed)
        watchdog = 2 * (self.core_cycles + 4 * len(self.expect)) + 100000
        files = {
            "params.hex": ["%08x" % len(self.expect), "%08x" % watchdog],
            "core.hex": self.core,
            "fabric.hex": self.fabric,
            "tones.hex": ["%012x" % word for word in self.tones] or ["0" * 12],
            "serving.hex": ["%012x" % word for word in self.serving_beats] or ["0" * 12],
            "expect.hex": ["%010x" % word for word in self.expect] or ["0" * 10],
        }
        for name, lines in files.items():
            with open(os.path.join(path, name), "w", encoding="ascii") as handle:
                handle.write(title + "\n")
                handle.write("\n".join(lines) + "\n")
        return len(self.expect), len(self.tones)


def base_config(**fields):
    config = control.default_config()
    config.update(fields)
    return config


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run_workload():
    """100 PRBs, CFI 3, two aggressors, three subframes, EPDCCH off."""
    scene = Scene(seed=11, n_rb=100, serving_cell_id=7, aggressor_ids=(12, 23))
    case = Case("workload", 11, scene)
    config = base_config(n_rb=100, serving_cell_id=7, phich_ng=1,
                         aggressor_1_id=12, aggressor_1_enable=1,
                         aggressor_2_id=23, aggressor_2_enable=1)
    case.bring_up(config, 0)
    for subframe in range(3):
        case.subframe(config, case.record(subframe, 3, 0x3A51 + subframe), subframe, figure=True)
    case.finish(status=CONFIGURED | AGGRESSOR_VALID, status_mask=CONFIGURED | AGGRESSOR_VALID)
    return case


def epdcch_config(n_rb, distributed, **fields):
    config = base_config(n_rb=n_rb, serving_cell_id=fields.pop("serving_cell_id", 5),
                         epdcch_enable=1, epdcch_distributed=int(distributed), epdcch_pair_code=2,
                         epdcch_scrambling_id=fields.pop("epdcch_scrambling_id", 101))
    config.update(fields)
    return config


def run_epdcch_localized():
    """Localized set of 8 pairs, C-RNTI mod 4 of 2 and 3, levels 1 to 16."""
    scene = Scene(seed=21, n_rb=25, serving_cell_id=5, aggressor_ids=(9,))
    case = Case("epdcch_localized", 21, scene)
    config = epdcch_config(25, False, aggressor_1_id=9, aggressor_1_enable=1,
                           epdcch_prb=[1, 3, 4, 8, 12, 17, 20, 24],
                           epdcch_candidates=[2, 4, 2, 2, 1, 0],
                           epdcch_dci_size_1=47, epdcch_dci_size_2=72,
                           common_enable=1, ue_enable=0)
    case.bring_up(config, 4)
    rntis = [0x4002, 0x4003, 0x1236, 0x0FFF]
    for index, subframe in enumerate((4, 5, 6, 7)):
        cfi = (2, 1, 3, 2)[index]
        case.subframe(config, case.record(subframe, cfi, rntis[index]), subframe)

    # Symbol 2 of subframe 9 overwrites what EPDCCH(8) still has to read
    case.subframe(config, case.record(8, 2, 0x4002), 8, epdcch_cut=True)
    case.subframe(config, case.record(9, 2, 0x4003), 9, wait_symbol=None, hooks={4: case.cut})
    case.finish(events=EPDCCH_ABANDONED)
    return case


def run_epdcch_distributed():
    """Distributed set of 8 pairs from symbol 1, levels 2 to 32, the largest DCI size."""
    scene = Scene(seed=31, n_rb=50, serving_cell_id=13, aggressor_ids=(14,))
    case = Case("epdcch_distributed", 31, scene)
    config = epdcch_config(50, True, serving_cell_id=13, aggressor_1_id=14, aggressor_1_enable=1,
                           epdcch_prb=[0, 6, 7, 19, 25, 31, 44, 49],
                           epdcch_candidates=[0, 2, 2, 1, 1, 1],
                           epdcch_dci_size_1=80, epdcch_dci_size_2=58,
                           epdcch_scrambling_id=503, common_enable=0, ue_enable=1)
    case.bring_up(config, 8)
    for index, subframe in enumerate((8, 9, 0)):
        cfi = (1, 1, 2)[index]
        case.subframe(config, case.record(subframe, cfi, 0x2C6A + 7 * index), subframe)
    case.finish()
    return case


def run_small_bandwidth():
    """6 PRBs with CFI 1, 2 and 3 (control region of CFI + 1 symbols)."""
    scene = Scene(seed=41, n_rb=6, serving_cell_id=2, aggressor_ids=(4,), estimate_scale=0.3)
    case = Case("small_bandwidth", 41, scene)
    config = epdcch_config(6, True, serving_cell_id=2, aggressor_1_id=4, aggressor_1_enable=1,
                           phich_ng=3, epdcch_pair_code=0, epdcch_prb=[1, 4, 0, 0, 0, 0, 0, 0],
                           epdcch_candidates=[2, 2, 1, 0, 0, 0])
    case.bring_up(config, 0)
    for index, cfi in enumerate((1, 2, 3, 1)):
        case.subframe(config, case.record(index, cfi, 0x0101 + index), index)

    # Subframe 4 has no DMRS estimates, so EPDCCH(4) is abandoned before it starts
    case.subframe(config, case.record(4, 2, 0x0105), 4, send_dmrs=False)
    case.subframe(config, case.record(5, 3, 0x0106), 5)

    # Subframe 6 gets no record: both its phases are abandoned
    case.subframe(config, case.record(6, 1, 0x0107), 6, record_late=True)
    case.subframe(config, case.record(7, 2, 0x0108), 7)

    # Symbols 5 and 12 are left out, so the words that straddle them into symbols 6
    # and 13 start with two zero REs
    case.subframe(config, case.record(8, 1, 0x0109), 8, missing=(5,))
    case.subframe(config, case.record(9, 3, 0x010A), 9, missing=(12,))
    saturation_subframes(case, config, 0)
    case.finish(events=PDCCH_ABANDONED | EPDCCH_ABANDONED)
    return case


def saturation_subframes(case, config, first_subframe):
    """Directed subframes that saturate every narrowing, the later two back to back.

    Two aggressors with equal shifts and filter shift 3 let the filter mix symbols
    whose cross terms differ, which the solver needs to leave 12 bits. Symbol 0 of
    the second and third subframes follows symbol 13 without a gap, so the solve
    after symbol 11 runs against the shortest deadline.
    """
    saturating = dict(config, aggressor_1_id=4, aggressor_1_enable=1, aggressor_2_id=46,
                      aggressor_2_enable=1, filter_shift=3, epdcch_pair_code=1,
                      epdcch_prb=[0, 1, 3, 5, 0, 0, 0, 0], epdcch_candidates=[0, 0, 0, 0, 1, 0],
                      epdcch_dci_size_1=17, epdcch_dci_size_2=40, epdcch_start_symbol=1)
    scene = SaturationScene(seed=case.seed + 1, n_rb=config["n_rb"],
                            aggressor_ids=(saturating["aggressor_1_id"], saturating["aggressor_2_id"]),
                            estimator=case.model.input)
    case.scene = scene
    case.fabric_wait_beats(len(case.expect))
    case.commit(saturating)
    committed = case.flag()
    case.fabric_signal(committed)
    case.wait_flag(committed)
    for index, role in enumerate(("estimator", "canceller", "statistics")):
        subframe = (first_subframe + index) % 10
        record = case.record(subframe, 3, 0x0109 + index)
        scene.plan(saturating, record, role)
        case.subframe(saturating, record, subframe, wait_symbol=1 if index else 0)
    case.census_wanted = True


def run_aggressor_shifts():
    """Aggressor shifts 3 apart, equal and free, a bandwidth increase without a reset, then two serving cells."""
    scene = Scene(seed=51, n_rb=15, serving_cell_id=1, aggressor_ids=(0, 3), noise=0.0)
    case = Case("aggressor_shifts", 51, scene)
    apart = base_config(n_rb=15, serving_cell_id=1, filter_shift=1, ue_enable=0,
                        aggressor_1_id=0, aggressor_1_enable=1, aggressor_2_id=3, aggressor_2_enable=1)
    case.bring_up(apart, 0)
    subframe = 0
    for _ in range(4):
        case.subframe(apart, case.record(subframe, 2, 0x0777), subframe)
        subframe = (subframe + 1) % 10

    # Equal shifts (0 and 6), same channels
    equal = dict(apart, aggressor_2_id=6)
    scene.aggressors[1].cell_id = 6
    case.fabric_wait_beats(len(case.expect))
    case.commit(equal)
    committed = case.flag()
    case.fabric_signal(committed)
    case.wait_flag(committed)
    case.subframe(equal, case.record(subframe, 2, 0x0777), subframe)
    subframe = (subframe + 1) % 10
    case.poll(control.STATUS, 0, AGGRESSOR_VALID, tries=4)
    for _ in range(2):
        case.subframe(equal, case.record(subframe, 2, 0x0777), subframe)
        subframe = (subframe + 1) % 10

    # Free shifts (2 and 4)
    free = dict(equal, aggressor_1_id=2, aggressor_2_id=4)
    scene.aggressors[0].cell_id = 2
    scene.aggressors[1].cell_id = 4
    case.fabric_wait_beats(len(case.expect))
    case.commit(free)
    committed = case.flag()
    case.fabric_signal(committed)
    case.wait_flag(committed)
    for _ in range(3):
        case.subframe(free, case.record(subframe, 1, 0x0777), subframe)
        subframe = (subframe + 1) % 10

    # Bandwidth increase with the same cells
    wide = dict(free, n_rb=25)
    scene.n_rb = 25
    case.fabric_wait_beats(len(case.expect))
    case.poll(control.STATUS, AGGRESSOR_VALID, AGGRESSOR_VALID, tries=50)
    case.commit(wide)
    committed = case.flag()
    case.fabric_signal(committed)
    case.wait_flag(committed)
    case.subframe(wide, case.record(subframe, 3, 0x0777), subframe)
    subframe = (subframe + 1) % 10
    case.poll(control.STATUS, 0, AGGRESSOR_VALID, tries=4)
    for _ in range(2):
        case.subframe(wide, case.record(subframe, 3, 0x0777), subframe)
        subframe = (subframe + 1) % 10

    # New serving cells whose CRS third differs from aggressor 2's, which
    # has v_shift 0 against serving v_shift 2, then v_shift 2 against 3
    for serving_id, aggressor_2_id in ((2, 6), (3, 8)):
        moved = dict(wide, serving_cell_id=serving_id, aggressor_2_id=aggressor_2_id)
        scene.serving.cell_id = serving_id
        scene.aggressors[1].cell_id = aggressor_2_id
        case.fabric_wait_beats(len(case.expect))
        case.poll(control.STATUS, AGGRESSOR_VALID, AGGRESSOR_VALID, tries=50)
        case.commit(moved)
        committed = case.flag()
        case.fabric_signal(committed)
        case.wait_flag(committed)
        case.subframe(moved, case.record(subframe, 2, 0x0777), subframe)
        subframe = (subframe + 1) % 10
        case.poll(control.STATUS, 0, AGGRESSOR_VALID, tries=4)
        for _ in range(2):
            case.subframe(moved, case.record(subframe, 2, 0x0777), subframe)
            subframe = (subframe + 1) % 10
    case.finish(status=AGGRESSOR_VALID, status_mask=AGGRESSOR_VALID)
    return case


def run_random_ready():
    """Random soft_ready, and soft_ready low across a subframe start."""
    scene = Scene(seed=61, n_rb=25, serving_cell_id=301, aggressor_ids=(302,))
    case = Case("random_ready", 61, scene)
    config = epdcch_config(25, True, serving_cell_id=301, aggressor_1_id=302, aggressor_1_enable=1,
                           epdcch_pair_code=1, epdcch_prb=[2, 9, 15, 22, 0, 0, 0, 0],
                           epdcch_candidates=[2, 2, 1, 1, 0, 0])
    case.bring_up(config, 2)
    case.tone_gap = (5, 3)
    case.serving_gap = 20
    case.ready(READY_RANDOM, 60)
    case.subframe(config, case.record(2, 2, 0xBEEF), 2)

    # Stall through the end of EPDCCH(3) and the start of subframe 4
    def stall():
        case.ready(READY_LOW)

    def release():
        case.idle(150)
        case.ready(READY_RANDOM, 35)

    case.subframe(config, case.record(3, 2, 0xBEEF), 3, hooks={14: stall})
    case.subframe(config, case.record(4, 2, 0xBEEF), 4, wait_symbol=1, hooks={1: release})
    case.ready(READY_RANDOM, 80)
    case.subframe(config, case.record(5, 3, 0xBEEF), 5)

    # A decoder that stalls PDCCH(6) across two subframe starts: EPDCCH(6) and both
    # phases of subframe 7 are abandoned, and the record of 7 goes stale
    def resume():
        case.ready(READY_HIGH)

    case.subframe(config, case.record(6, 2, 0xBEEF), 6, hooks={8: stall}, epdcch_runs=False)
    case.subframe(config, case.record(7, 2, 0xBEEF), 7, wait_symbol=None, pdcch_runs=False)
    case.subframe(config, case.record(8, 1, 0xBEEF), 8, wait_symbol=2, hooks={1: resume})
    case.finish(events=PDCCH_ABANDONED | EPDCCH_ABANDONED | RECORD_STALE)
    return case


def segment_core_reset(case):
    """Core reset in symbol 11 during PDCCH streaming, then a new bring-up."""
    scene = Scene(seed=71, n_rb=25, serving_cell_id=40, aggressor_ids=(41, 43))
    case.scene = scene
    config = base_config(n_rb=25, serving_cell_id=40, aggressor_1_id=41, aggressor_1_enable=1,
                         aggressor_2_id=43, aggressor_2_enable=1, dci_size_2=80)
    case.bring_up(config, 0)
    case.subframe(config, case.record(0, 3, 0x1111), 0)
    case.subframe(config, case.record(1, 3, 0x1111), 1)

    # Subframe 2 is cut by the reset in the middle of symbol 11
    released = case.flag()
    symbols = scene.subframe(2)
    start = case.flag()
    case.wait_beats(len(case.expect))
    case.idle(40)
    case.signal(start)
    crs = scene.crs_estimates()
    for symbol in range(11):
        case.tone(symbol, 2, symbols[symbol])
        if symbol == 4:
            case.serving(CRS, crs)
    half = len(symbols[11]) // 2
    case.tone(11, 2, symbols[11][:half])
    case.core_reset(30, signal=released)
    case.tone(11, 2, symbols[11][half:], resume=True)
    case.tone(12, 2, symbols[12])
    case.tone(13, 2, symbols[13])
    case.fabric_wait(start)
    case.write_record(case.record(2, 3, 0x1111))

    # Beats of PDCCH(2) up to the reset are checked, the rest are skipped
    pdcch, _ = case.model.subframe(config, case.record(2, 3, 0x1111), 2, symbols, crs, [])
    case.expect_phase(pdcch)
    case.cut()

    # Access in the first fabric cycle after the reset ends
    case.fabric_wait(released)
    case.beat(control.COMMIT, 1, write=True, response=ERROR)
    case.beat(control.STATUS, 0, mask=0)
    case.poll(control.STATUS, CORE_ACTIVE, CORE_ACTIVE | CONFIGURED, tries=20)
    case.poll(control.PHASES, 0, 0xFFFF, tries=20)

    # New bring-up; the estimator starts over and the phase counts are cleared
    case.pdcch_phases = 0
    case.epdcch_phases = 0
    case.bring_up(config, 4)
    for subframe in (4, 5):
        case.subframe(config, case.record(subframe, 3, 0x1111), subframe)
    return dict(status=AGGRESSOR_VALID | CONFIGURED, status_mask=AGGRESSOR_VALID | CONFIGURED)


def run_fabric_reset():
    """Fabric resets around the subframe start after a commit, and in mid-traffic."""
    scene = Scene(seed=81, n_rb=15, serving_cell_id=77, aggressor_ids=(78,))
    case = Case("fabric_reset", 81, scene)
    default = control.default_config()
    config = base_config(n_rb=15, serving_cell_id=77, aggressor_1_id=78, aggressor_1_enable=1,
                         ue_enable=0)
    case.bring_up(config, 0)
    case.subframe(config, case.record(0, 2, 0x5A5A), 0)
    subframe = 1
    sizes = [40, 52, 36, 61, 45, 70, 58]

    # Sweep the reset over -5 .. +5 cycles of the subframe start that loads a commit, then
    # reset the fabric while the commit handshake is in flight
    for index, offset in enumerate((-5, -2, 0, 3, 5, None)):
        new = dict(config, dci_size_1=sizes[index], dci_size_common=sizes[index + 1])
        symbol10 = case.flag()
        committed = case.flag()
        released = case.flag()

        # Software commits during symbol 10 of the current subframe
        case.subframe(config, case.record(subframe, 2, 0x5A5A), subframe,
                      hooks={10: lambda flag=symbol10: case.signal(flag),
                             13: lambda flag=committed: case.wait_flag(flag)})
        case.fabric_wait(symbol10)
        if offset is None:
            case.stage(new)
            case.write(control.COMMIT, 1)
            case.fabric_reset(5)
            case.fabric_signal(released)
            case.fabric_idle(4)
            case.poll(control.COMMIT, 0, 1, tries=50)
        else:
            case.commit(new)
        case.fabric_signal(committed)
        subframe = (subframe + 1) % 10

        def symbol0(number, words, offset=offset, released=released):
            if offset is None:
                case.tone(0, number, words)
            elif offset <= 0:
                case.fabric_reset_timed(14, released)
                if offset < 0:
                    case.idle(-offset)
                case.tone(0, number, words)
            else:
                case.tone(0, number, words[:offset])
                case.fabric_reset_timed(14, released)
                case.tone(0, number, words[offset:], resume=True)

        # After the reset: an access in its first cycle, then the registers read their defaults
        def after_reset(released=released):
            case.fabric_wait(released)
            case.beat(control.ID, 0, mask=0)
            case.fabric_idle(4)
            case.read(control.CELL, control.pack_register(default, control.CELL))
            case.read(control.PDCCH, control.pack_register(default, control.PDCCH))
            case.read(control.EVENTS, 0, 0x7)

        config = new
        case.subframe(config, case.record(subframe, 2, 0x5A5A), subframe, symbol0=symbol0,
                      before_record=after_reset)
        subframe = (subframe + 1) % 10

    # Mid-traffic: a fabric reset while PDCCH streams, then an access in its first cycle
    released = case.flag()

    def after_midstream():
        case.fabric_wait(released)
        case.beat(control.ID, 0, mask=0)
        case.beat(control.CELL, 0, mask=0)
        case.fabric_idle(4)
        case.read(control.ID, control.ID_VALUE)

    case.subframe(config, case.record(subframe, 2, 0x5A5A), subframe,
                  hooks={7: lambda: case.fabric_reset_timed(40, released)})
    after_midstream()
    subframe = (subframe + 1) % 10
    case.subframe(config, case.record(subframe, 2, 0x5A5A), subframe)
    case.finish()
    return case


def run_ahb():
    """AHB errors, wait states, bursts, and stale and late SUBFRAME records."""
    scene = Scene(seed=91, n_rb=15, serving_cell_id=200, aggressor_ids=())
    case = Case("ahb", 91, scene)
    default = control.default_config()

    # Reset values and reserved bits
    case.poll(control.STATUS, CORE_ACTIVE, CORE_ACTIVE, tries=50)
    case.read(control.ID, control.ID_VALUE)
    for offset in control.STAGING:
        case.read(offset, control.pack_register(default, offset))
    case.read(control.COMMIT, 0)
    case.read(control.EVENTS, 0)
    case.read(control.PHASES, 0)
    case.read(control.STATUS, CORE_ACTIVE, 0x1F)
    case.write(control.CELL, 0xFFFFFFFF)
    case.read(control.CELL, 0x0301FF7F)
    case.write(control.ESTIMATOR, 0xFFFFFFFF)
    case.read(control.ESTIMATOR, 0x7)

    # Errors that depend on the address, size or direction alone
    for offset in (0x02C, 0x038, 0x03C, 0x04C, 0x100, 0xFFC):
        case.read(offset, response=ERROR)
        case.write(offset, 0x12345678, response=ERROR)
    for offset in (control.ID, control.STATUS, control.PHASES):
        case.write(offset, 0, response=ERROR)
    case.read(control.CELL + 1, response=ERROR)
    case.write(control.CELL + 2, 5, response=ERROR)
    case.read(control.CELL, response=ERROR, size=1)
    case.write(control.CELL, 5, response=ERROR, size=0)
    case.read(control.CELL, 0x0301FF7F)

    # Commits of invalid configurations are refused
    bad_cases = [dict(default, n_rb=7), dict(default, dci_size_1=16), dict(default, dci_size_common=81),
                 dict(default, epdcch_pair_code=3), dict(default, serving_cell_id=504),
                 dict(default, epdcch_enable=1, epdcch_prb=[0, 15, 0, 0, 0, 0, 0, 0], n_rb=15),
                 dict(default, epdcch_enable=1, epdcch_start_symbol=5)]

    # PRB lists that are not strictly ascending over the configured pairs
    bad_cases += [dict(default, epdcch_enable=1, n_rb=15, epdcch_pair_code=0,
                       epdcch_prb=[6, 6, 0, 0, 0, 0, 0, 0]),
                  dict(default, epdcch_enable=1, n_rb=15, epdcch_pair_code=1,
                       epdcch_prb=[1, 4, 3, 9, 0, 0, 0, 0]),
                  dict(default, epdcch_enable=1, n_rb=25, epdcch_pair_code=2,
                       epdcch_prb=[0, 2, 5, 7, 11, 13, 18, 18])]
    for bad in bad_cases:
        assert not control.config_valid(bad)
        case.stage(bad)
        case.write(control.COMMIT, 1, response=ERROR)
        case.read(control.STATUS, 0, COMMIT_PENDING)

    # Bursts: INCR4 writes of staging registers, a BUSY cycle, then reads back
    config = base_config(n_rb=15, serving_cell_id=200, phich_ng=2, dci_size_1=39, dci_size_2=66)
    values = control.register_writes(config)
    case.beat(values[0][0], values[0][1], write=True, burst=3)
    case.beat(values[1][0], values[1][1], write=True, sequential=True, burst=3)
    case.beat(values[2][0], 0, write=True, busy=True, sequential=True, burst=3)
    case.beat(values[2][0], values[2][1], write=True, sequential=True, burst=3)
    case.beat(values[3][0], values[3][1], write=True, sequential=True, burst=3)
    for offset, value in values[:4]:
        case.beat(offset, value, burst=1, sequential=offset != values[0][0])
    for offset, value in values[4:]:
        case.beat(offset, value, write=True)
        case.beat(offset, value)

    # Wait states of another slave between our transfers
    case.other(0x800, 3)
    case.beat(control.CELL, control.pack_register(config, control.CELL))
    case.other(0x804, 1, write=True)
    case.beat(control.PDCCH, control.pack_register(config, control.PDCCH))
    case.other(0x808, 5)
    case.beat(0x02C, response=ERROR)
    case.beat(control.CELL, control.pack_register(config, control.CELL))

    # An IDLE transfer with the slave selected changes nothing
    case.beat(control.CELL, 0, write=True, busy=True)
    case.beat(control.PDCCH, 0, write=True, busy=True)
    case.beat(control.CELL, control.pack_register(config, control.CELL))
    case.beat(control.PDCCH, control.pack_register(config, control.PDCCH))

    # A write then a read of the same register in the next cycle
    case.beat(control.ESTIMATOR, 5, write=True)
    case.beat(control.ESTIMATOR, 5)
    case.beat(control.ESTIMATOR, config["filter_shift"], write=True)

    # Commit twice back to back: the second meets the pending commit
    case.beat(control.COMMIT, 1, write=True)
    case.beat(control.COMMIT, 1, write=True, response=ERROR)
    case.poll(control.COMMIT, 0, 1, tries=50)

    # Shadow load, then subframes with good, stale and late records
    primed = case.flag()
    committed = case.flag()
    case.fabric_signal(committed)
    case.wait_flag(committed)
    case.tone(0, 9, [0] * (12 * config["n_rb"]))
    case.idle(20)
    case.signal(primed)
    case.fabric_wait(primed)
    case.poll(control.STATUS, CONFIGURED, CONFIGURED, tries=50)
    case.model.core_reset()
    case.clear_events_after = True

    case.subframe(config, case.record(0, 2, 0x00AA), 0)

    # Stale records: a past subframe, CFI 0, subframe 12, a later subframe
    case.subframe(config, case.record(1, 1, 0x00AB), 1)
    case.fabric_idle(100)
    case.write(control.EVENTS, 7)
    case.write_record(case.record(0, 2, 0x00AA))
    case.poll(control.EVENTS, RECORD_STALE, RECORD_STALE, tries=20)
    case.write(control.EVENTS, RECORD_STALE)
    case.read(control.EVENTS, 0, 0x7)
    case.write_record({"subframe": 1, "cfi": 0, "rnti": 1})
    case.write_record({"subframe": 12, "cfi": 1, "rnti": 1})
    case.write_record({"subframe": 7, "cfi": 1, "rnti": 1})

    # Two records back to back: the second meets the pending first
    case.poll(control.STATUS, 0, RECORD_PENDING, tries=50)
    case.beat(control.SUBFRAME, control.pack_record(4, 2, 0x0123), write=True)
    case.beat(control.SUBFRAME, control.pack_record(4, 2, 0x0456), write=True, response=ERROR)
    case.read(control.SUBFRAME, control.pack_record(4, 2, 0x0123), 0xFFFF00FF)
    case.poll(control.STATUS, 0, RECORD_PENDING, tries=50)
    case.poll(control.EVENTS, RECORD_STALE, 0x7, tries=20)
    case.write(control.EVENTS, 7)

    # Late record: subframe 2's record comes after subframe 3 started
    case.subframe(config, case.record(2, 3, 0x00AC), 2, record_late=True)
    case.subframe(config, case.record(3, 1, 0x00AD), 3, extra_records=[case.record(2, 3, 0x00AC)])

    # Late CRS estimates: PDCCH(4) is still equalizing when subframe 5 starts
    case.subframe(config, case.record(4, 3, 0x00AE), 4, crs_after=13)

    # The record of subframe 6 is written during subframe 5 and held until 6 starts
    case.subframe(config, case.record(5, 3, 0x00AF), 5, later_records=[case.record(6, 2, 0x00B0)])
    case.read(control.STATUS, RECORD_PENDING, RECORD_PENDING)
    case.subframe(config, case.record(6, 2, 0x00B0), 6, record_written=True)
    case.finish(events=PDCCH_ABANDONED | RECORD_STALE)
    return case


def commit_before_dmrs(case, old, new, record, following):
    """Subframe n on old with a commit of new in its symbol 12. Symbol 0 of n + 1 follows
    symbol 13 back to back and loads new before the DMRS estimates of n arrive."""
    scene = case.scene
    subframe = record["subframe"]
    old_prbs = old["epdcch_prb"][:control.pair_count(old)]
    new_prbs = new["epdcch_prb"][:control.pair_count(new)]
    symbol12 = case.flag()
    committed = case.flag()
    symbols = scene.subframe(subframe, old_prbs, True)
    dmrs = scene.dmrs_estimates(old_prbs)
    crs = scene.crs_estimates()
    start = case.flag()
    case.wait_beats(len(case.expect))
    case.idle(40)
    case.signal(start)
    for symbol in range(SYMBOLS):
        if symbol == 12:
            case.signal(symbol12)
        case.tone(symbol, subframe, symbols[symbol])
        if symbol == 4:
            case.serving(CRS, crs)
    case.fabric_wait(start)
    case.write_record(record)
    case.fabric_wait(symbol12)
    case.commit(new)
    case.fabric_signal(committed)
    pdcch, epdcch = case.model.subframe(old, record, subframe, symbols, crs, dmrs)
    case.expect_phase(pdcch)
    case.expect_phase(epdcch)
    case.pdcch_phases += 1
    case.epdcch_phases += 1

    # Subframe n + 1 starts with the new shadow while the DMRS estimates of n are still due
    case.wait_flag(committed)
    subframe = following["subframe"]
    symbols = scene.subframe(subframe, new_prbs, True)
    start = case.flag()
    case.signal(start)
    case.tone(0, subframe, symbols[0])
    case.idle(200)
    case.serving(DMRS, dmrs)
    case.wait_beats(len(case.expect))
    case.idle(40)
    crs = scene.crs_estimates()
    dmrs = scene.dmrs_estimates(new_prbs)
    for symbol in range(1, SYMBOLS):
        case.tone(symbol, subframe, symbols[symbol])
        if symbol == 4:
            case.serving(CRS, crs)
    case.serving(DMRS, dmrs)
    case.fabric_wait(start)
    case.write_record(following)
    pdcch, epdcch = case.model.subframe(new, following, subframe, symbols, crs, dmrs)
    case.expect_phase(pdcch)
    case.expect_phase(epdcch)
    case.pdcch_phases += 1
    case.epdcch_phases += 1


def run_commit_during_phase():
    """A commit in symbol 12 of subframe n changes the pair set and sizes for n + 1."""
    scene = Scene(seed=101, n_rb=25, serving_cell_id=88, aggressor_ids=(90,))
    case = Case("commit_during_phase", 101, scene)
    old = epdcch_config(25, False, serving_cell_id=88, aggressor_1_id=90, aggressor_1_enable=1,
                        epdcch_prb=[0, 2, 5, 7, 11, 13, 18, 23],
                        epdcch_candidates=[2, 2, 2, 1, 0, 0], epdcch_dci_size_1=41,
                        epdcch_dci_size_2=65, epdcch_scrambling_id=7)
    new = dict(old, epdcch_prb=[1, 3, 6, 9, 12, 15, 20, 24], epdcch_dci_size_1=55,
               epdcch_dci_size_2=33, epdcch_scrambling_id=300, epdcch_distributed=1,
               dci_size_1=50, dci_size_2=62)
    case.bring_up(old, 0)
    case.subframe(old, case.record(0, 2, 0x6001), 0)

    # Commit in symbol 12; symbol 0 of subframe 2 follows symbol 13 back to back
    commit_before_dmrs(case, old, new, case.record(1, 2, 0x6001), case.record(2, 1, 0x6002))

    # A commit in symbol 12 of subframe 3 loads while EPDCCH(3) runs in symbol 0 of 4
    third = dict(new, epdcch_dci_size_1=70, epdcch_dci_size_2=20, dci_size_1=30,
                 epdcch_scrambling_id=11, epdcch_candidates=[1, 2, 1, 1, 1, 0],
                 epdcch_start_symbol=3)
    symbol12 = case.flag()
    committed = case.flag()
    case.subframe(new, case.record(3, 3, 0x6003), 3,
                  hooks={12: lambda: case.signal(symbol12), 14: lambda: case.wait_flag(committed)})
    case.fabric_wait(symbol12)
    case.commit(third)
    case.fabric_signal(committed)
    case.subframe(third, case.record(4, 2, 0x6004), 4, wait_symbol=1)

    # New pair PRBs for subframe 5, then a commit in its symbol 12 that leaves two pairs
    # before its DMRS estimates arrive; the set length must follow subframe 5
    fourth = dict(third, epdcch_prb=[0, 4, 7, 10, 14, 17, 19, 22])
    fifth = dict(fourth, epdcch_pair_code=0, epdcch_prb=[8, 16, 0, 0, 0, 0, 0, 0],
                 epdcch_candidates=[2, 2, 1, 1, 0, 0])
    committed = case.flag()
    case.fabric_wait_beats(len(case.expect))
    case.commit(fourth)
    case.fabric_signal(committed)
    case.wait_flag(committed)
    commit_before_dmrs(case, fourth, fifth, case.record(5, 2, 0x6005), case.record(6, 3, 0x6006))
    case.finish()
    return case


def run_back_to_back():
    """Back-to-back bursts, CFI 3, 1, 2, 3, 1, eight distributed pairs from the CFI."""
    scene = Scene(seed=111, n_rb=100, serving_cell_id=150, aggressor_ids=(151, 155))
    case = Case("back_to_back", 111, scene)
    config = epdcch_config(100, True, serving_cell_id=150, aggressor_1_id=151, aggressor_1_enable=1,
                           aggressor_2_id=155, aggressor_2_enable=1,
                           epdcch_prb=[3, 17, 30, 44, 58, 71, 85, 99],
                           epdcch_candidates=[2, 2, 2, 1, 1, 0],
                           epdcch_dci_size_1=46, epdcch_dci_size_2=75, common_enable=1, ue_enable=0)
    case.bring_up(config, 5)
    for index, cfi in enumerate((3, 1, 2, 3, 1)):
        subframe = 5 + index
        case.subframe(config, case.record(subframe, cfi, 0x7A00 + index), subframe,
                      wait_symbol=1 if index else 0)

    # The record of subframe 0 is taken about 470 cycles before subframe 1 starts, so
    # the 917-cycle REG map is abandoned while it is built. The record of 1, written
    # during 0, is held, and its map starts in the cycle after the abort.
    late = case.flag()

    def late_records():
        case.fabric_wait(late)
        case.fabric_idle(250)
        case.write_record(case.record(0, 3, 0x7A05))
        case.write_record(case.record(1, 1, 0x7A06))

    case.subframe(config, case.record(0, 3, 0x7A05), 0, wait_symbol=1, pdcch_runs=False,
                  record_written=True, hooks={13: lambda: case.signal(late)},
                  before_record=late_records)
    case.subframe(config, case.record(1, 1, 0x7A06), 1, wait_symbol=1, record_written=True)
    case.finish(events=PDCCH_ABANDONED | EPDCCH_ABANDONED)
    return case


def commit_between_subframes(case, config):
    """Commit once every beat is delivered; the next subframe waits for the handshake."""
    case.fabric_wait_beats(len(case.expect))
    case.commit(config)
    committed = case.flag()
    case.fabric_signal(committed)
    case.wait_flag(committed)


def segment_reg_interleaver(case):
    """Quadruplet order of the PDCCH interleaver with 5, 31 and no dummy entries."""
    scene = Scene(seed=131, n_rb=6, serving_cell_id=0, aggressor_ids=())
    case.scene = scene

    # 6 PRBs, CFI 3, Ng 1/6: N_REG 59, R 2, N_D 5, and a(0) to a(2) carry 28, 12 and 44
    config = base_config(n_rb=6, serving_cell_id=0, phich_ng=0)
    case.bring_up(config, 0)
    case.subframe(config, case.record(0, 3, 0x2201), 0)

    # 15 PRBs, CFI 2, Ng 1: N_REG 65, R 3, N_D 31
    config = dict(config, n_rb=15, serving_cell_id=11, phich_ng=2)
    scene.n_rb = 15
    scene.serving.cell_id = 11
    commit_between_subframes(case, config)
    case.subframe(config, case.record(1, 2, 0x2202), 1)

    # 50 PRBs, CFI 3, Ng 1/2: N_REG 384, R 12, no dummies
    config = dict(config, n_rb=50, serving_cell_id=222, phich_ng=1)
    scene.n_rb = 50
    scene.serving.cell_id = 222
    commit_between_subframes(case, config)
    case.subframe(config, case.record(2, 3, 0x2203), 2)
    return dict()


def segment_cell_id_modulo(case):
    """N_REG 14 (15 PRBs, CFI 1, Ng 2) with serving cells 97, 463, 490 and 503."""
    scene = Scene(seed=141, n_rb=15, serving_cell_id=97, aggressor_ids=())
    case.scene = scene
    config = base_config(n_rb=15, serving_cell_id=97, phich_ng=3)
    case.bring_up(config, 0)
    for subframe, cell_id in enumerate((97, 463, 490, 503)):
        if subframe:
            config = dict(config, serving_cell_id=cell_id)
            scene.serving.cell_id = cell_id
            commit_between_subframes(case, config)
        case.subframe(config, case.record(subframe, 1, 0x3300 + subframe), subframe)
    return dict()


def segment_solve_missing_symbols(case):
    """Subframes without symbols 12 and 13, or without symbol 12, at 25 and 6 PRBs."""
    scene = Scene(seed=131, n_rb=25, serving_cell_id=61, aggressor_ids=(62, 66))
    case.scene = scene
    config = base_config(n_rb=25, serving_cell_id=61, aggressor_1_id=62, aggressor_1_enable=1,
                         aggressor_2_id=66, aggressor_2_enable=1, ue_enable=0)
    case.bring_up(config, 0)

    # Two whole subframes give valid estimates
    case.subframe(config, case.record(0, 2, 0x1F00), 0)
    case.subframe(config, case.record(1, 2, 0x1F01), 1)
    case.poll(control.STATUS, AGGRESSOR_VALID, AGGRESSOR_VALID, tries=50)

    # Symbol 0 follows symbol 11 at once, so subframe 2 has no solve
    case.subframe(config, case.record(2, 2, 0x1F02), 2, missing=(12, 13))
    case.subframe(config, case.record(3, 3, 0x1F03), 3, wait_symbol=None)

    # Symbol 13 alone follows symbol 11, and symbol 0 follows it at once
    case.subframe(config, case.record(4, 1, 0x1F04), 4, missing=(12,))
    case.subframe(config, case.record(5, 2, 0x1F05), 5, wait_symbol=None)

    # At 6 PRBs the first solve after the restart runs from symbol 13 into symbol 0
    # of the next subframe, which is then filtered but not cancelled
    config = dict(config, n_rb=6)
    scene.n_rb = 6
    commit_between_subframes(case, config)
    case.subframe(config, case.record(6, 2, 0x1F06), 6, missing=(12,))
    case.subframe(config, case.record(7, 3, 0x1F07), 7, wait_symbol=None)
    case.subframe(config, case.record(8, 2, 0x1F08), 8, missing=(12, 13))
    case.subframe(config, case.record(9, 1, 0x1F09), 9, wait_symbol=None)
    case.subframe(config, case.record(0, 2, 0x1F0A), 0, missing=(12,))
    case.subframe(config, case.record(1, 3, 0x1F0B), 1, wait_symbol=None)
    return dict(status=AGGRESSOR_VALID, status_mask=AGGRESSOR_VALID)


def segment_lone_symbol_set(case):
    """At 6 PRBs, symbol 0 after a single symbol 12 or 13, long after it and at once."""
    scene = Scene(seed=161, n_rb=6, serving_cell_id=2, aggressor_ids=(10,), drift_per_subframe=0.6)
    case.scene = scene
    config = base_config(n_rb=6, serving_cell_id=2, aggressor_1_id=10, aggressor_1_enable=1,
                         filter_shift=1)
    case.bring_up(config, 0)

    # Two whole subframes give valid estimates. The channels turn by 0.6 rad a
    # subframe, so that every solve leaves a set of its own
    case.subframe(config, case.record(0, 2, 0x2E00), 0)
    case.subframe(config, case.record(1, 2, 0x2E01), 1)
    case.poll(control.STATUS, AGGRESSOR_VALID, AGGRESSOR_VALID, tries=50)

    # Symbol 12 left out and 5,000 idle cycles: symbol 0 takes the new set
    case.subframe(config, case.record(2, 3, 0x2E02), 2, missing=(12,),
                  hooks={14: lambda: case.idle(5000)})
    case.subframe(config, case.record(3, 2, 0x2E03), 3)

    # Symbol 12 left out and symbol 0 right after symbol 13: the last complete set
    case.subframe(config, case.record(4, 3, 0x2E04), 4, missing=(12,))
    case.subframe(config, case.record(5, 1, 0x2E05), 5, wait_symbol=None)

    # Symbol 13 left out and symbol 0 right after symbol 12
    case.subframe(config, case.record(6, 2, 0x2E06), 6, missing=(13,))
    case.subframe(config, case.record(7, 3, 0x2E07), 7, wait_symbol=None)

    # A new aggressor cell restarts the estimator, so symbol 0 right after the first
    # solve's single symbol 13 subtracts nothing
    moved = dict(config, aggressor_1_id=16)
    scene.aggressors[0].cell_id = 16
    commit_between_subframes(case, moved)
    case.subframe(moved, case.record(8, 2, 0x2E08), 8, missing=(12,))
    case.subframe(moved, case.record(9, 1, 0x2E09), 9, wait_symbol=None)
    case.subframe(moved, case.record(0, 2, 0x2E0A), 0)
    return dict(status=AGGRESSOR_VALID, status_mask=AGGRESSOR_VALID)


def segment_epdcch_carry(case):
    """EPDCCH pairs at the first and last PRBs, with symbol 13 right after symbol 12."""
    scene = Scene(seed=141, n_rb=25, serving_cell_id=19, aggressor_ids=(21,))
    case.scene = scene
    wide = epdcch_config(25, False, serving_cell_id=19, aggressor_1_id=21, aggressor_1_enable=1,
                         epdcch_pair_code=1, epdcch_prb=[0, 1, 2, 24, 0, 0, 0, 0],
                         epdcch_candidates=[2, 2, 2, 1, 1, 0], epdcch_dci_size_1=43,
                         epdcch_dci_size_2=57)
    middle = dict(wide, n_rb=15, epdcch_distributed=1, epdcch_pair_code=0,
                  epdcch_prb=[0, 14, 0, 0, 0, 0, 0, 0], epdcch_candidates=[2, 2, 2, 1, 0, 0])
    narrow = dict(middle, n_rb=6, epdcch_prb=[0, 5, 0, 0, 0, 0, 0, 0])
    case.bring_up(wide, 0)
    subframe = 0
    for config in (wide, middle, narrow):
        if config is not wide:
            scene.n_rb = config["n_rb"]
            commit_between_subframes(case, config)
        for cfi in (2, 3):
            case.subframe(config, case.record(subframe, cfi, 0x2D00 + subframe), subframe)
            subframe += 1
    return dict()


def segment_status_in_reset(case):
    """STATUS read in every fabric cycle while a core reset takes effect."""
    scene = Scene(seed=151, n_rb=6, serving_cell_id=3, aggressor_ids=(5,))
    case.scene = scene
    config = base_config(n_rb=6, serving_cell_id=3, aggressor_1_id=5, aggressor_1_enable=1)
    case.bring_up(config, 0)

    # One subframe with its record sets the estimates valid and streams PDCCH(0)
    case.subframe(config, case.record(0, 2, 0x3400), 0)

    # Configured with valid estimates and every beat taken, then a core reset under
    # back-to-back reads
    reset = case.flag()
    released = case.flag()
    case.poll(control.STATUS, CORE_ACTIVE | CONFIGURED | AGGRESSOR_VALID, 0x1F, tries=100)
    case.fabric_wait_beats(len(case.expect))
    case.fabric_signal(reset)
    case.watch(control.STATUS, 0, 0x1F, CORE_ACTIVE)
    case.wait_flag(reset)
    case.core_reset(300, signal=released)

    # Out of reset: active, not configured, no estimates
    case.fabric_wait(released)
    case.poll(control.STATUS, CORE_ACTIVE, CORE_ACTIVE, tries=20)
    case.read(control.STATUS, CORE_ACTIVE, 0x1F)
    case.pdcch_phases = 0
    case.epdcch_phases = 0
    return dict(status=CORE_ACTIVE, status_mask=0x1F)


def timed_set(case, kind, beats, lead):
    """Estimates whose last beat is on serving_* lead cycles before the next tone burst's
    first RE is on tone_* (0: the same cycle, below 0: after it)."""
    case.serving(kind, beats, gap_percent=0, timed=True)
    case.idle(len(beats) + 1 + lead)


def crs_credit_trial(case, config, subframe, lead, cfi):
    """PDCCH(n) gets its CRS set after symbol 13, ending lead cycles before symbol 0 of n + 1."""
    scene = case.scene
    following = (subframe + 1) % 10
    record = case.record(subframe, 3, 0x7C00 + subframe)
    next_record = case.record(following, cfi, 0x7C00 + following)
    symbols = scene.subframe(subframe)
    next_symbols = scene.subframe(following)
    scene.estimate_scale = 0.75
    late = scene.crs_estimates()
    scene.estimate_scale = 1.0
    crs = scene.crs_estimates()
    credited = control.estimates_before(len(late) - 1, len(late) - 1 + lead)
    start = case.flag()
    second = case.flag()

    # Send subframe n without estimates, then the set in the gap before n + 1
    case.wait_beats(len(case.expect))
    case.idle(40)
    case.signal(start)
    for symbol in range(SYMBOLS):
        case.tone(symbol, subframe, symbols[symbol])
    timed_set(case, CRS, late, lead)
    case.signal(second)
    case.tone(0, following, next_symbols[0])
    case.fabric_wait(start)
    case.write_record(record)
    case.fabric_wait(second)
    case.write_record(next_record)

    # Expect PDCCH(n) abandoned at symbol 0 of n + 1, whichever subframe the set counts for
    case.model.subframe(config, None, subframe, symbols, [], [])
    case.model.serving(config, CRS, late)
    if credited:
        pdcch, _ = case.model.subframe(config, next_record, following, next_symbols, crs, [])
        for symbol in range(1, SYMBOLS):
            case.tone(symbol, following, next_symbols[symbol])
            if symbol == 4:
                case.serving(CRS, crs)
    else:
        case.model.load_shadow(config)
        case.model.symbol(config, following, 0, next_symbols[0])
        pdcch = case.model.pdcch(config, next_record)
        case.wait_beats(len(case.expect) + len(pdcch))
        case.idle(40)
        for symbol in range(1, SYMBOLS):
            case.model.symbol(config, following, symbol, next_symbols[symbol])
            case.tone(symbol, following, next_symbols[symbol])
    case.expect_phase(pdcch)
    case.pdcch_phases += 1


def segment_crs_credit(case):
    """CRS sets that end just before, in the same cycle as, and just after symbol 0 of n + 1."""
    scene = Scene(seed=121, n_rb=25, serving_cell_id=60, aggressor_ids=())
    case.scene = scene
    config = base_config(n_rb=25, serving_cell_id=60, phich_ng=1)
    case.bring_up(config, 0)
    case.subframe(config, case.record(0, 3, 0x7C00), 0)

    # Try sets that count for n, then sets that count for n + 1
    for subframe, lead, cfi in ((1, 1, 3), (3, 3, 3), (5, 0, 2), (7, -1, 3)):
        crs_credit_trial(case, config, subframe, lead, cfi)
    return dict(events=PDCCH_ABANDONED)


def segment_epdcch_new_bandwidth(case):
    """EPDCCH(n) stalled behind PDCCH(n) while the shadow loads 100 PRBs at n + 1."""
    scene = Scene(seed=131, n_rb=6, serving_cell_id=33, aggressor_ids=())
    wide_scene = Scene(seed=132, n_rb=100, serving_cell_id=33, aggressor_ids=())
    case.scene = scene
    prbs = [1, 4]
    old = epdcch_config(6, True, serving_cell_id=33, epdcch_pair_code=0,
                        epdcch_prb=prbs + [0] * 6, epdcch_start_symbol=2,
                        epdcch_candidates=[2, 2, 1, 0, 0, 0])
    new = dict(old, n_rb=100)
    case.bring_up(old, 0)
    case.subframe(old, case.record(0, 2, 0x3300), 0)

    # Send subframe 1 on 6 PRBs with soft_ready low, and commit 100 PRBs
    record = case.record(1, 2, 0x3301)
    symbols = scene.subframe(1, prbs, True)
    crs = scene.crs_estimates()
    dmrs = scene.dmrs_estimates(prbs)
    start = case.flag()
    committed = case.flag()
    case.wait_beats(len(case.expect))
    case.idle(40)
    case.ready(READY_LOW)
    case.signal(start)
    for symbol in range(SYMBOLS):
        case.tone(symbol, 1, symbols[symbol])
        if symbol == 4:
            case.serving(CRS, crs)
    case.serving(DMRS, dmrs)
    case.wait_serving()
    case.wait_flag(committed)
    case.fabric_wait(start)
    case.write_record(record)
    case.commit(new)
    case.fabric_signal(committed)
    pdcch, epdcch = case.model.subframe(old, record, 1, symbols, crs, dmrs)
    case.expect_phase(pdcch)
    case.pdcch_phases += 1
    if not control.load_abandons_epdcch(old, new):
        case.expect_phase(epdcch)
        case.epdcch_phases += 1

    # Load 100 PRBs with symbol 0 of subframe 2, then release the decoder
    following = case.record(2, 1, 0x3302)
    wide_symbols = wide_scene.subframe(2, prbs, True)
    wide_crs = wide_scene.crs_estimates()
    wide_dmrs = wide_scene.dmrs_estimates(prbs)
    second = case.flag()
    case.signal(second)
    case.tone(0, 2, wide_symbols[0])
    case.idle(100)
    case.ready(READY_HIGH)
    case.wait_beats(len(case.expect))
    case.idle(40)
    for symbol in range(1, SYMBOLS):
        case.tone(symbol, 2, wide_symbols[symbol])
        if symbol == 4:
            case.serving(CRS, wide_crs)
    case.serving(DMRS, wide_dmrs)
    case.fabric_wait(second)
    case.write_record(following)
    case.scene = wide_scene
    pdcch, epdcch = case.model.subframe(new, following, 2, wide_symbols, wide_crs, wide_dmrs)
    case.expect_phase(pdcch)
    case.expect_phase(epdcch)
    case.pdcch_phases += 1
    case.epdcch_phases += 1
    return dict(events=EPDCCH_ABANDONED)


def segment_missing_symbol_0(case):
    """PDCCH(n) still waiting for estimates when n + 1 starts with symbol 1."""
    scene = Scene(seed=141, n_rb=50, serving_cell_id=250, aggressor_ids=())
    case.scene = scene
    config = base_config(n_rb=50, serving_cell_id=250)
    case.bring_up(config, 0)
    case.subframe(config, case.record(0, 3, 0x8800), 0)

    # Send the CRS set of subframe 1 after its symbol 13
    case.subframe(config, case.record(1, 3, 0x8801), 1, crs_after=13)

    # Start subframe 2 at once from symbol 1, with its own record
    record = case.record(2, 3, 0x8802)
    case.subframe(config, record, 2, wait_symbol=None, missing=(0,))
    if control.match_record(record, case.model.latest, True) != "take":
        raise ValueError("record of subframe 2 not taken")
    case.subframe(config, case.record(3, 3, 0x8803), 3)
    return dict(events=PDCCH_ABANDONED)


def segment_epdcch_missing_start(case):
    """EPDCCH(n) stalled when n + 1 starts with its symbol d, without symbol 0."""
    scene = Scene(seed=151, n_rb=25, serving_cell_id=420, aggressor_ids=())
    case.scene = scene
    prbs = [3, 17]
    config = epdcch_config(25, False, serving_cell_id=420, epdcch_pair_code=0,
                           epdcch_prb=prbs + [0] * 6, epdcch_start_symbol=1,
                           epdcch_candidates=[2, 2, 2, 1, 0, 0], common_enable=1, ue_enable=0)
    case.bring_up(config, 0)
    case.subframe(config, case.record(0, 2, 0x9900), 0)

    # Deliver PDCCH(1), then lower soft_ready before EPDCCH(1) streams
    record = case.record(1, 2, 0x9901)
    symbols = scene.subframe(1, prbs, True)
    crs = scene.crs_estimates()
    dmrs = scene.dmrs_estimates(prbs)
    pdcch, epdcch = case.model.subframe(config, record, 1, symbols, crs, dmrs)
    start = case.flag()
    case.wait_beats(len(case.expect))
    case.idle(40)
    case.signal(start)
    for symbol in range(SYMBOLS):
        if symbol == 13:
            case.wait_beats(len(case.expect) + len(pdcch))
            case.ready(READY_LOW)
        case.tone(symbol, 1, symbols[symbol])
        if symbol == 4:
            case.serving(CRS, crs)
    case.serving(DMRS, dmrs)
    case.wait_serving()
    case.idle(300)
    case.fabric_wait(start)
    case.write_record(record)
    case.expect_phase(pdcch)
    case.pdcch_phases += 1
    case.expect_phase(epdcch)

    # Start subframe 2 at symbol d, take the beat left on the port and skip the rest
    first = control.epdcch_deadline_symbol(config, record["cfi"])
    if not control.epdcch_overwritten(config, record["cfi"], first):
        raise ValueError("EPDCCH(1) not overwritten")
    following = case.record(2, 2, 0x9902)
    next_symbols = scene.subframe(2, prbs, True)
    next_crs = scene.crs_estimates()
    next_dmrs = scene.dmrs_estimates(prbs)
    second = case.flag()
    case.signal(second)
    for symbol in range(first, SYMBOLS):
        if symbol == 4:
            case.ready(READY_HIGH)
            case.idle(40)
            case.cut()
        case.tone(symbol, 2, next_symbols[symbol])
        if symbol == 4:
            case.serving(CRS, next_crs)
    case.serving(DMRS, next_dmrs)
    case.fabric_wait(second)
    case.write_record(following)
    pdcch, epdcch = case.model.subframe(config, following, 2, next_symbols, next_crs, next_dmrs,
                                        missing=tuple(range(first)))
    case.expect_phase(pdcch)
    case.expect_phase(epdcch)
    case.pdcch_phases += 1
    case.epdcch_phases += 1
    return dict(events=EPDCCH_ABANDONED)


def dmrs_credit_trial(case, config, subframe, lead):
    """EPDCCH(n) without DMRS estimates, which come in n + 1 and end lead cycles before its
    symbol 13's first RE."""
    scene = case.scene
    following = (subframe + 1) % 10
    prbs = config["epdcch_prb"][:control.pair_count(config)]
    record = case.record(subframe, 2, 0x5D00 + subframe)
    next_record = case.record(following, 2, 0x5D00 + following)
    symbols = scene.subframe(subframe, prbs, True)
    crs = scene.crs_estimates()
    next_symbols = scene.subframe(following, prbs, True)
    next_crs = scene.crs_estimates()
    dmrs = scene.dmrs_estimates(prbs)
    scene.estimate_scale = 0.75
    late = scene.dmrs_estimates(prbs)
    scene.estimate_scale = 1.0
    if not control.estimates_before(len(late) - 1, len(late) - 1 + lead):
        raise ValueError("DMRS set of subframe %d must count for it" % subframe)
    start = case.flag()
    second = case.flag()

    # Expect PDCCH(n), and EPDCCH(n) abandoned at symbol d of n + 1 for lack of estimates
    pdcch, _ = case.model.subframe(config, record, subframe, symbols, crs, [])
    next_pdcch, _ = case.model.subframe(config, next_record, following, next_symbols, next_crs, [])
    case.model.serving(config, DMRS, late)
    case.model.serving(config, DMRS, dmrs)
    next_epdcch = case.model.epdcch(config, next_record)

    # Send subframe n with its CRS set only
    case.wait_beats(len(case.expect))
    case.idle(40)
    case.signal(start)
    for symbol in range(SYMBOLS):
        case.tone(symbol, subframe, symbols[symbol])
        if symbol == 4:
            case.serving(CRS, crs)
    case.fabric_wait(start)
    case.write_record(record)
    case.expect_phase(pdcch)
    case.pdcch_phases += 1

    # Send n + 1 with the late set of n just before its symbol 13, then its own set
    case.signal(second)
    for symbol in range(SYMBOLS):
        if symbol == 12:
            case.wait_beats(len(case.expect) + len(next_pdcch))
        if symbol == 13:
            timed_set(case, DMRS, late, lead)
        case.tone(symbol, following, next_symbols[symbol])
        if symbol == 4:
            case.serving(CRS, next_crs)
    case.serving(DMRS, dmrs)
    case.fabric_wait(second)
    case.write_record(next_record)
    case.expect_phase(next_pdcch)
    case.expect_phase(next_epdcch)
    case.pdcch_phases += 1
    case.epdcch_phases += 1


def segment_dmrs_credit(case):
    """DMRS sets of n that end 1 and 3 cycles before symbol 13 of n + 1 starts."""
    scene = Scene(seed=161, n_rb=25, serving_cell_id=95, aggressor_ids=())
    case.scene = scene
    config = epdcch_config(25, False, serving_cell_id=95, epdcch_pair_code=0,
                           epdcch_prb=[6, 20, 0, 0, 0, 0, 0, 0], epdcch_start_symbol=2,
                           epdcch_candidates=[2, 2, 2, 1, 0, 0], common_enable=1, ue_enable=0)
    case.bring_up(config, 0)
    case.subframe(config, case.record(0, 2, 0x5D00), 0)
    for subframe, lead in ((1, 1), (3, 3)):
        dmrs_credit_trial(case, config, subframe, lead)
    return dict(events=EPDCCH_ABANDONED)


def segment_end(case, events=0, status=None, status_mask=0):
    """Check the counts, events and status of one segment, then reset the core for the next."""
    checked = case.flag()
    released = case.flag()
    case.fabric_wait_beats(len(case.expect))
    case.fabric_idle(60)
    phases = (case.pdcch_phases & 0xFF) | (case.epdcch_phases & 0xFF) << 8
    case.poll(control.PHASES, phases, 0xFFFF, tries=20)
    case.read(control.EVENTS, events, 0x7)
    if status is not None:
        case.read(control.STATUS, status, status_mask)
    case.fabric_signal(checked)

    # Reset the core once the checks are read, with soft_ready high again
    case.wait_flag(checked)
    case.wait_serving()
    case.ready(READY_HIGH)
    case.core_reset(30, signal=released)
    case.fabric_wait(released)
    case.poll(control.STATUS, CORE_ACTIVE, CORE_ACTIVE | CONFIGURED, tries=20)
    case.poll(control.PHASES, 0, 0xFFFF, tries=20)
    case.pdcch_phases = 0
    case.epdcch_phases = 0


DIRECTED = (segment_core_reset, segment_reg_interleaver, segment_cell_id_modulo,
            segment_solve_missing_symbols, segment_epdcch_carry, segment_crs_credit,
            segment_dmrs_credit, segment_epdcch_new_bandwidth, segment_missing_symbol_0,
            segment_epdcch_missing_start, segment_status_in_reset, segment_lone_symbol_set)


def run_directed():
    """Directed segments one after another, each after a core reset but the first."""
    case = Case("directed", 71, None)
    for number, segment in enumerate(DIRECTED):
        first = len(case.expect)
        checks = segment(case)
        print("directed: %s, soft beats %d to %d" % (segment.__name__[len("segment_"):], first,
                                                      len(case.expect) - 1))
        if number + 1 < len(DIRECTED):
            segment_end(case, **checks)
        else:
            case.finish(**checks)
    return case


RUNS = {
    "workload": run_workload,
    "epdcch_localized": run_epdcch_localized,
    "epdcch_distributed": run_epdcch_distributed,
    "small_bandwidth": run_small_bandwidth,
    "aggressor_shifts": run_aggressor_shifts,
    "random_ready": run_random_ready,
    "directed": run_directed,
    "fabric_reset": run_fabric_reset,
    "ahb": run_ahb,
    "commit_during_phase": run_commit_during_phase,
    "back_to_back": run_back_to_back,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    for name in args.runs or RUNS:
        started = time.time()
        with Census() as census:
            case = RUNS[name]()
        beats, tones = case.write_files(args.out)
        print("%-20s %6d soft beats %7d tones %5.1f s" % (name, beats, tones, time.time() - started))
        for line in census.lines():
            print("    saturated: " + line)
        if case.census_wanted:
            check_saturation(census)


if __name__ == "__main__":
    main()
