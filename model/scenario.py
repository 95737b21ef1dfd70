"""Test stimulus: channels, control and EPDCCH data, aggressor CRS and noise."""

import cmath
import math
import random

from model.fixed import clamp, pack_re
from model.pilots import crs_offset, crs_pilots, crs_symbol

SYMBOLS = 14
TONE_BITS = 12
DMRS_SYMBOLS = (5, 6, 12, 13)
DMRS_SUBCARRIERS = (0, 1, 5, 6, 10, 11)
QPSK = 1 / math.sqrt(2)


class PathChannel:
    """Static channel of one transmit port to one receive antenna over frequency."""

    def __init__(self, rng, amplitude, delay):
        self.gain = amplitude * cmath.exp(2j * math.pi * rng.random())
        self.second = 0.3 * amplitude * cmath.exp(2j * math.pi * rng.random())
        self.delay = delay * rng.random()

    def at(self, subcarrier, drift=0.0):
        """Complex gain at a subcarrier, with an optional phase drift."""
        ramp = cmath.exp(-2j * math.pi * self.delay * subcarrier)
        return (self.gain + self.second * ramp) * cmath.exp(1j * drift)


class Cell:
    """One transmitting cell: its ID and a channel per port and receive antenna."""

    def __init__(self, rng, cell_id, amplitude, delay=0.002, ports=2):
        self.cell_id = cell_id
        self.paths = [[PathChannel(rng, amplitude, delay) for _ in range(2)] for _ in range(ports)]

    def gain(self, port, antenna, subcarrier, drift=0.0):
        return self.paths[port][antenna].at(subcarrier, drift)


class Scene:
    """A serving cell, up to two aggressors, noise and the serving DMRS channels.

    The same scene gives every subframe of a run, so the aggressor channels are
    static and the estimator's filter can converge.
    """

    def __init__(self, seed, n_rb, serving_cell_id, aggressor_ids=(), serving_amplitude=520.0,
                 aggressor_amplitude=260.0, noise=6.0, drift_per_subframe=0.0, estimate_scale=1.0):
        self.rng = random.Random(seed)
        self.n_rb = n_rb
        self.serving = Cell(self.rng, serving_cell_id, serving_amplitude)
        self.aggressors = [Cell(self.rng, cell_id, aggressor_amplitude) for cell_id in aggressor_ids]
        self.noise = noise
        self.drift_per_subframe = drift_per_subframe
        self.estimate_scale = estimate_scale
        self.dmrs = [[Cell(self.rng, 0, serving_amplitude * 1.3, ports=1) for _ in range(4)]
                     for _ in range(8)]
        self.subframe_count = 0

    # Quantize one complex value to 12 bits
    def quantize(self, value):
        return (clamp(int(round(value.real)), TONE_BITS), clamp(int(round(value.imag)), TONE_BITS))

    def noise_sample(self):
        return complex(self.rng.gauss(0.0, self.noise), self.rng.gauss(0.0, self.noise))

    def qpsk(self):
        return complex(QPSK * (1 - 2 * self.rng.getrandbits(1)), QPSK * (1 - 2 * self.rng.getrandbits(1)))

    def control_symbols(self):
        return 4 if self.n_rb <= 10 else 3

    def serving_crs_positions(self, symbol):
        """Subcarriers of the serving CRS (both ports) in a symbol, with the port."""
        positions = {}
        if crs_symbol(symbol):
            for port in range(2):
                offset = crs_offset(self.serving.cell_id, port, symbol)
                for m in range(2 * self.n_rb):
                    positions[6 * m + offset] = port
        return positions

    def subframe(self, subframe, epdcch_prbs=(), epdcch_enable=False):
        """Return the 14 symbols of one subframe as lists of 48-bit tone words."""
        drift = self.drift_per_subframe * self.subframe_count
        self.subframe_count += 1
        pair_of_prb = {}
        if epdcch_enable:
            for pair, prb in enumerate(epdcch_prbs):
                pair_of_prb.setdefault(prb, pair)
        symbols = []
        for symbol in range(SYMBOLS):
            symbols.append(self.symbol(subframe, symbol, drift, pair_of_prb))
        return symbols

    def symbol(self, subframe, symbol, drift, pair_of_prb):
        n_sc = 12 * self.n_rb
        received = [[0j, 0j] for _ in range(n_sc)]
        serving_crs = self.serving_crs_positions(symbol)

        # Serving CRS
        if serving_crs:
            pilots = crs_pilots(self.serving.cell_id, subframe, symbol, self.n_rb)
            for k, port in serving_crs.items():
                i, q = pilots[k // 6]
                value = complex(i, q) * QPSK
                for antenna in range(2):
                    received[k][antenna] += self.serving.gain(port, antenna, k, drift) * value

        # Serving data: SFBC pairs of consecutive data REs, or one DMRS port in EPDCCH pairs
        data = [k for k in range(n_sc) if k not in serving_crs]
        pending = None
        for k in data:
            prb = k // 12
            in_epdcch = prb in pair_of_prb and symbol >= self.control_symbols()
            if in_epdcch:
                pair = pair_of_prb[prb]
                port = (k % 12) % 4 if symbol in DMRS_SYMBOLS and (k % 12) in DMRS_SUBCARRIERS else (k % 2) * 2
                x = self.qpsk()
                for antenna in range(2):
                    received[k][antenna] += self.dmrs[pair][port].gain(0, antenna, k, drift) * x
                continue
            if pending is None:
                pending = k
                continue
            x0 = self.qpsk()
            x1 = self.qpsk()
            first = pending
            pending = None
            for antenna in range(2):
                h0a = self.serving.gain(0, antenna, first, drift)
                h1a = self.serving.gain(1, antenna, first, drift)
                h0b = self.serving.gain(0, antenna, k, drift)
                h1b = self.serving.gain(1, antenna, k, drift)
                received[first][antenna] += (h0a * x0 - h1a * x1.conjugate()) / math.sqrt(2)
                received[k][antenna] += (h0b * x1 + h1b * x0.conjugate()) / math.sqrt(2)
        if pending is not None:
            x0 = self.qpsk()
            for antenna in range(2):
                received[pending][antenna] += self.serving.gain(0, antenna, pending, drift) * x0

        # Aggressor CRS
        if crs_symbol(symbol):
            for cell in self.aggressors:
                pilots = crs_pilots(cell.cell_id, subframe, symbol, self.n_rb)
                for port in range(2):
                    offset = crs_offset(cell.cell_id, port, symbol)
                    for m in range(2 * self.n_rb):
                        k = 6 * m + offset
                        i, q = pilots[m]
                        value = complex(i, q) * QPSK
                        for antenna in range(2):
                            received[k][antenna] += cell.gain(port, antenna, k, drift) * value

        # Noise and quantization
        words = []
        for k in range(n_sc):
            antenna0 = self.quantize(received[k][0] + self.noise_sample())
            antenna1 = self.quantize(received[k][1] + self.noise_sample())
            words.append(pack_re(antenna0, antenna1))
        return words

    def crs_estimates(self):
        """Serving CRS estimate beats: PRB-major, port 0 then port 1, at each PRB's centre."""
        drift = self.drift_per_subframe * max(self.subframe_count - 1, 0)
        beats = []
        for prb in range(self.n_rb):
            centre = 12 * prb + 6
            for port in range(2):
                antenna0 = self.quantize(self.estimate_scale * self.serving.gain(port, 0, centre, drift))
                antenna1 = self.quantize(self.estimate_scale * self.serving.gain(port, 1, centre, drift))
                beats.append(pack_re(antenna0, antenna1))
        return beats

    def dmrs_estimates(self, prbs):
        """DMRS estimate beats: pair-major, ports 107 to 110."""
        drift = self.drift_per_subframe * max(self.subframe_count - 1, 0)
        beats = []
        for pair, prb in enumerate(prbs):
            centre = 12 * prb + 6
            for port in range(4):
                antenna0 = self.quantize(self.estimate_scale * self.dmrs[pair][port].gain(0, 0, centre, drift))
                antenna1 = self.quantize(self.estimate_scale * self.dmrs[pair][port].gain(0, 1, centre, drift))
                beats.append(pack_re(antenna0, antenna1))
        return beats
