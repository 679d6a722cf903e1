#!/usr/bin/env python3
# Top-level bench cases

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import accuracy  # noqa: E402
import datapath  # noqa: E402
import kyanite_model as model  # noqa: E402

LANES = 8
AREA_MAX = (1 << 24) - 1
MAX_RESUME = (1 << 14) - 1
MAX_BYPASS_RESUME = (1 << 13) - 1
BASIS_FULL = 0x7FFF

# Factor words that the engine ignores, because it keeps its own dye copy there
IGNORED_START = 1024
IGNORED_END = 1408

# Run control operations, as tb/kyanite_sue_tb.sv reads them
OP_SEND = 0x1
OP_WAIT_SENT = 0x2
OP_WAIT_BEATS = 0x3
OP_WAIT_CYCLES = 0x4
OP_CORE_RESET = 0x5
OP_HOST_RESET = 0x6
OP_HOLD_AT = 0x7
OP_RELEASE = 0x8
OP_MARK = 0x9
OP_CORE_RESET_BEFORE = 0xA
OP_FIGURE = 0xB
OP_GAPS = 0xC
OP_STALLS = 0xD
OP_BYPASS_RESET = 0xE

# Bench reset pulse lengths
CORE_RESET_CYCLES = 8
HOST_RESET_CYCLES = 6

# Configuration targets
TARGET_DYE = 0
TARGET_AF = 1
TARGET_FACTOR = 2
TARGET_GAIN = 3
TARGET_NOISE = 4

# Pulse the core reset this many clk_core cycles before the next result is due on m_axis. The
# internal reset then asserts about ten cycles before that result would be published, inside its
# 20-word write into u_rbf, so the result is lost and the one before it is kept.
RESET_AHEAD_CYCLES = 24


def config_header(target, start, count, reserved=0):
    return (2 << 28) | (target << 24) | (start << 13) | (reserved << 9) | count


def event_cycles():
    return sum(model.cycles_per_event(LANES).values())


class Run:
    """One bench run: the s_axis words, the control steps and the results the bench must see."""

    def __init__(self, name, seed, run_id):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.stream = []
        self.steps = []
        self.results = []
        self.config = None
        self.malformed = 0
        self.unsettled_events = 0
        self.next_id = run_id << 8
        self.notes = []

    # Append words to the stream, tlast on the last unless told otherwise
    def words(self, words, tlast=None):
        if tlast is None:
            tlast = len(words) - 1
        for i, word in enumerate(words):
            self.stream.append((1 if i == tlast else 0, word & 0xFFFFFFFF))

    # Load a whole configuration, which applies to every later event
    def load(self, config):
        for packet in model.config_packets(config):
            self.words(packet)
        self.config = config

    # Append one configuration packet that the block applies
    def config_packet(self, target, start, data, config):
        self.words([config_header(target, start, len(data))] + list(data))
        self.config = config

    # Append an event, with its result unless a reset loses it
    def event(self, areas, lost=False):
        event_id = self.next_id & 0xFFFF
        self.next_id += 1
        areas = [int(a) for a in areas]
        assert len(areas) == 48 and all(0 <= a <= AREA_MAX for a in areas)
        self.words(model.event_packet(event_id, areas))
        if not lost:
            self.results.append(model.process_event(self.config, event_id, areas, self.malformed))
            self.malformed = 0
            self.unsettled_events += 1
        return event_id

    # Append a malformed packet and count it
    def malformed_packet(self, words, tlast=None, event_like=True):
        # A discarded event packet counts toward whichever result the engine forms next, so the
        # stream must be settled (every earlier result taken) for the count to land in a known result.
        # Configuration packets wait at the barrier, so their count always lands in the next result.
        if event_like:
            assert self.unsettled_events == 0, "malformed event packet behind unfinished events"
        self.words(words, tlast)
        self.malformed = min(255, self.malformed + 1)

    # Add a control step
    def op(self, code, argument=0):
        assert 0 <= argument < (1 << 28)
        self.steps.append((code << 28) | argument)

    def send(self, upto=None):
        self.op(OP_SEND, len(self.stream) if upto is None else upto)

    def wait_sent(self, upto=None):
        self.op(OP_WAIT_SENT, len(self.stream) if upto is None else upto)

    def wait_results(self, count=None, beats=0):
        self.op(OP_WAIT_BEATS, 10 * (len(self.results) if count is None else count) + beats)

    # Send everything so far and wait for every result
    def settle(self):
        self.send()
        self.wait_results()
        self.unsettled_events = 0

    def core_reset(self, resume):
        assert resume <= MAX_RESUME
        self.op(OP_CORE_RESET, (resume << 14) | CORE_RESET_CYCLES)
        # A core reset loses the malformed count with the core's other state
        self.malformed = 0

    def host_reset(self, waiting, cycles=HOST_RESET_CYCLES):
        self.op(OP_HOST_RESET, (int(waiting) << 27) | cycles)

    # Reset one domain with scan_mode high, so that its internal reset follows the port at once
    def bypass_core_reset(self, resume):
        assert resume <= MAX_BYPASS_RESUME
        self.op(OP_BYPASS_RESET, (resume << 14) | CORE_RESET_CYCLES)
        self.malformed = 0

    def bypass_host_reset(self):
        self.op(OP_BYPASS_RESET, (1 << 27) | HOST_RESET_CYCLES)

    def write(self, folder):
        stimulus = "".join(f"{(last << 32) | word:09x}\n" for last, word in self.stream)
        beats = [beat for words in self.results for beat in model.result_beats(words)]
        expected = "".join(f"{beat:016x}\n" for beat in beats)
        control = "".join(f"{word:08x}\n" for word in self.steps)
        (folder / f"{self.name}.stim.hex").write_text(stimulus)
        (folder / f"{self.name}.exp.hex").write_text(expected)
        (folder / f"{self.name}.control.hex").write_text(control)
        print(f"{self.name}: {len(self.stream)} words, {len(self.results)} results, {len(self.steps)} control steps")
        for note in self.notes:
            print(f"  {note}")


# Detector constants: gain with 4 fraction bits (area units a photoelectron), noise in area units squared
def detector_constants(rng):
    gain = [int(v) for v in rng.integers(40, 90, 48)]
    noise = [int(v) for v in rng.integers(200, 900, 48)]
    return gain, noise


class LoadedFactors(model.Config):
    """A configuration whose factor words are given, not derived from its spectra."""

    def __init__(self, spectra, gain, noise, words):
        super().__init__(spectra=spectra, gain=gain, noise=noise)
        self.words = words

    def factors(self):
        return self.words


def make_config(seed, rng):
    gain, noise = detector_constants(rng)
    return model.Config(spectra=model.make_spectra(seed), gain=gain, noise=noise)


def spectra_matrix(config):
    return np.array(config.spectra, dtype=float) / 65536.0


# Areas of a mixture, abundances in area units at a unit spectrum value, with photon and read noise
def mixture(config, dyes, candidate=None, candidate_amount=0.0, rng=None, noisy=True):
    matrix = spectra_matrix(config)
    signal = np.zeros(48)
    for dye, amount in dyes.items():
        signal += amount * matrix[dye]
    if candidate is not None:
        signal += candidate_amount * matrix[16 + candidate]
    if noisy:
        photoelectron = np.array(config.gain, dtype=float) / 16.0
        signal = photoelectron * rng.poisson(np.maximum(signal, 0.0) / photoelectron)
        signal += rng.normal(0.0, np.sqrt(np.array(config.noise, dtype=float)))
    return np.clip(np.rint(signal), 0, AREA_MAX).astype(int)


# An event of five dyes and one candidate, by default at a brightness drawn from 1e2 to 1e7 area units
def random_event(run, config, scale=None):
    if scale is None:
        scale = 10.0 ** run.rng.uniform(2.0, 7.0)
    dyes = {d: float(run.rng.uniform(0.0, scale)) for d in run.rng.choice(16, 5, replace=False)}
    candidate = int(run.rng.integers(0, 8))
    return mixture(config, dyes, candidate, float(run.rng.uniform(0.0, scale / 4)), run.rng)


def selected(result):
    return (result[0] >> 16) & 7


class CaseError(Exception):
    """A case that does not test what it claims with the present model."""


def require(condition, text):
    if not condition:
        raise CaseError(text)


# Unweighted least-squares residual with the 16 dyes and one candidate
def residual(config, areas, candidate):
    matrix = spectra_matrix(config)
    columns = np.vstack([matrix[:16], matrix[16 + candidate]]).T
    y = np.array(areas, dtype=float)
    solution, _, _, _ = np.linalg.lstsq(columns, y, rcond=None)
    return float(np.sum((y - columns @ solution) ** 2)), columns @ solution


# Spectra of 24 random signatures at full 16-bit range, as a user might load them
def random_spectra(seed):
    return [[int(v) for v in row] for row in np.random.default_rng(seed).integers(0, 65536, (24, 48))]


# Areas at full scale, with the detectors from first to last dark
def dark_band(first, last):
    return [0 if first <= d <= last else AREA_MAX for d in range(48)]


# Whether the fitted signal saturates at a detector in the first pass, the second pass and the residual
def fitted_saturation(config, areas):
    status = datapath.Status()
    factors = config.factors()
    q, y = datapath.event_scale(areas)
    sums = datapath.combine(datapath.projection(factors, y), datapath.low_projection(factors, y))
    candidate, x, _ = datapath.unweighted_fit(factors, sums, status)
    phases = []
    for _ in range(2):
        flag = datapath.Status()
        datapath.fitted_signal(config.spectra, candidate, x, flag)
        phases.append(flag.bits != 0)
        x, _, _ = datapath.weighted_pass(config.spectra, candidate, y, x, config.gain, config.noise, q, status)
    flag = datapath.Status()
    datapath.fitted_signal(config.spectra, candidate, x, flag)
    phases.append(flag.bits != 0)
    return tuple(phases)


# Status bits of an event with the fitted signal's own flag left out of the model
def status_apart_from_fitted(config, areas):
    flagged = datapath.fitted_signal
    datapath.fitted_signal = lambda spectra, candidate, x, status=None: flagged(spectra, candidate, x)
    try:
        return model.process_event(config, 0, areas, 0)[0] >> 24
    finally:
        datapath.fitted_signal = flagged


# Add an event whose range bit comes from the fitted signal alone, in the phases given
def fitted_event(run, config, areas, phases, text):
    run.event(areas)
    status = run.results[-1][0] >> 24
    found = fitted_saturation(config, areas)
    run.notes.append(f"{text}: fitted signal saturated in pass 1, pass 2, residual: {found}, status {status:02x}")
    require(found == phases, f"{text}: the fitted signal saturates in {found}, where {phases} is wanted")
    require(status & 0x04, f"{text}: the model leaves the range bit clear")
    require(not status_apart_from_fitted(config, areas) & 0x04, f"{text}: the range bit has another source")


def run_workload(seed):
    run = Run("workload", seed, 0x01)
    run.op(OP_GAPS, 0)
    run.op(OP_STALLS, 0)
    config = make_config(seed, run.rng)
    run.load(config)

    # Send 26 events at once so that the event buffer never runs empty, and the result FIFO's
    # packet counters pass their last state and start a second lap
    for _ in range(26):
        run.event(random_event(run, config))
    run.send()
    run.op(OP_FIGURE, (2 << 14) | 25)
    run.notes.append("cycles_per_event over results 2 to 25")
    return run


def run_interleave(seed):
    run = Run("interleave", seed, 0x02)
    run.op(OP_GAPS, 25)
    run.op(OP_STALLS, 35)
    config = make_config(seed, run.rng)
    run.load(config)
    for _ in range(5):
        run.event(random_event(run, config))

    # Queue a gain change for detectors 8 to 31 behind the events
    gain = list(config.gain)
    for d in range(8, 32):
        gain[d] = int(run.rng.integers(100, 400))
    changed = model.Config(spectra=config.spectra, gain=gain, noise=config.noise)
    run.config_packet(TARGET_GAIN, 8, gain[8:32], changed)
    for _ in range(4):
        run.event(random_event(run, changed))

    # Queue a whole new configuration behind the events
    other = make_config(seed + 100, run.rng)
    run.load(other)
    for _ in range(3):
        run.event(random_event(run, other))

    # Load a third configuration with words aimed at factor addresses 1024 to 1407, which hold the
    # engine's own dye copy and must be ignored. Packets that straddle both ends of that range carry
    # words that must be written on the other side of each end.
    third = make_config(seed + 200, run.rng)
    words = third.factors()
    for packet in model.config_packets(third):
        if (packet[0] >> 24) & 0xF == TARGET_FACTOR and (packet[0] >> 13) & 0x7FF == IGNORED_END:
            packet = [config_header(TARGET_FACTOR, IGNORED_END + 8, len(packet) - 9)] + packet[9:]
        run.words(packet)
    garbage = [int(v) for v in run.rng.integers(0, 1 << 32, IGNORED_END - IGNORED_START + 16)]
    run.config_packet(TARGET_FACTOR, IGNORED_START - 8, words[IGNORED_START - 8:IGNORED_START] + garbage[:8], third)
    run.config_packet(TARGET_FACTOR, IGNORED_START, garbage[8:-8], third)
    run.config_packet(TARGET_FACTOR, IGNORED_END - 8, garbage[-8:] + words[IGNORED_END:IGNORED_END + 8], third)
    for _ in range(2):
        run.event(random_event(run, third))
    run.send()
    return run


def run_backpressure(seed):
    run = Run("backpressure", seed, 0x03)
    run.op(OP_GAPS, 40)
    run.op(OP_STALLS, 50)
    config = make_config(seed, run.rng)
    run.load(config)
    for _ in range(16):
        run.event(random_event(run, config))

    # Hold m_axis after the first result until the FIFO is full and the engine waits
    run.op(OP_HOLD_AT, 10)
    run.send()
    run.wait_results(1)
    run.op(OP_WAIT_CYCLES, 14 * event_cycles())
    run.op(OP_RELEASE)
    return run


def run_malformed(seed):
    run = Run("malformed", seed, 0x04)
    run.op(OP_GAPS, 10)
    run.op(OP_STALLS, 10)
    config = make_config(seed, run.rng)
    run.load(config)

    def event_words():
        return model.event_packet(0xBAD0, [int(a) for a in random_event(run, config)])

    # Short event with tlast on word 21
    run.malformed_packet(event_words()[:21])
    run.event(random_event(run, config))
    run.settle()

    # Long event with tlast five words after word 49, and an event of its header alone
    run.malformed_packet(event_words() + [0x123, 0x456, 0x789, 0xABC, 0xDEF])
    run.malformed_packet([(1 << 28) | 0xBAD1])
    run.event(random_event(run, config))
    run.settle()

    # Unknown packet types
    run.malformed_packet([0x00000000, 0x11, 0x22])
    run.malformed_packet([0x3000BAD2])
    run.malformed_packet([0xF0000000 | i for i in range(60)])
    run.malformed_packet([0x7000BAD3] + event_words()[1:])
    run.event(random_event(run, config))
    run.settle()

    # A long event swallows the event behind it up to that event's tlast
    run.malformed_packet(event_words(), tlast=-1)
    run.event(random_event(run, config), lost=True)
    run.event(random_event(run, config))
    run.settle()

    # Configuration packets that fail one check each, carrying values that would change results
    zeros = [0] * 10
    run.malformed_packet([config_header(TARGET_GAIN, 0, 10)] + zeros[:9], event_like=False)
    run.malformed_packet([config_header(TARGET_GAIN, 0, 10)] + zeros + [0, 0], event_like=False)
    run.malformed_packet([config_header(TARGET_GAIN, 0, 10)], event_like=False)
    run.malformed_packet([config_header(5, 0, 4)] + zeros[:4], event_like=False)
    run.malformed_packet([config_header(15, 0, 4)] + zeros[:4], event_like=False)
    run.malformed_packet([config_header(TARGET_GAIN, 0, 10, reserved=4)] + zeros, event_like=False)
    run.malformed_packet([config_header(TARGET_NOISE, 40, 10)] + [5] * 10, event_like=False)
    run.malformed_packet([config_header(TARGET_DYE, 380, 5)] + [0] * 5, event_like=False)
    run.malformed_packet([config_header(TARGET_GAIN, 0, 0)] + [0], event_like=False)
    run.malformed_packet([config_header(TARGET_FACTOR, 0, 481)] + [0] * 481, event_like=False)
    run.malformed_packet([config_header(TARGET_DYE, 0, 384)] + [0x12345678] * 383, event_like=False)
    noise = [int(v) for v in run.rng.integers(500, 5000, 48)]
    noise[17] = 0
    run.malformed_packet([config_header(TARGET_NOISE, 0, 48)] + noise, event_like=False)
    run.malformed_packet([config_header(TARGET_NOISE, 5, 1), 0xFF000000], event_like=False)
    run.event(random_event(run, config))
    run.settle()

    # Saturate the count with 300 one-word packets
    for i in range(300):
        run.malformed_packet([0x0000BA00 | (i & 0xFF)])
    run.event(random_event(run, config))
    run.event(random_event(run, config))
    run.send()
    return run


def run_core_reset(seed):
    run = Run("core_reset", seed, 0x05)
    run.op(OP_GAPS, 0)
    run.op(OP_STALLS, 0)
    config = make_config(seed, run.rng)
    run.load(config)

    # Results 0 to 3 are published before the reset. The reset falls while result 4 is written into
    # u_rbf and m_axis holds result 2 after its third beat. Events 5 and 6 are queued and event 7 is
    # half received, so all of 4 to 7 are lost.
    for index in range(8):
        run.event(random_event(run, config), lost=index >= 4)
    partial = len(run.stream) - 49 + 21
    resume = len(run.stream)
    run.send(partial)
    run.op(OP_HOLD_AT, 23)
    run.wait_results(2, beats=3)
    run.op(OP_MARK, (2 << 14) | 2)
    run.op(OP_CORE_RESET_BEFORE, (resume << 14) | RESET_AHEAD_CYCLES)
    run.malformed = 0

    # Take the next header in the first cycle after the reset, with the configuration kept
    for _ in range(3):
        run.event(random_event(run, config))
    run.send()
    run.op(OP_WAIT_CYCLES, 400)
    run.op(OP_RELEASE)
    run.settle()

    # Reset the core a third of the way through an event that starts on an idle engine
    run.event(random_event(run, config))
    run.settle()
    run.event(random_event(run, config), lost=True)
    run.send()
    run.op(OP_WAIT_CYCLES, event_cycles() // 3)
    run.core_reset(len(run.stream))

    # Reset an idle core that holds a malformed count, which the reset clears
    run.settle()
    run.malformed_packet([0x5000BAD4])
    run.send()
    run.wait_sent()
    run.op(OP_WAIT_CYCLES, 50)
    run.core_reset(len(run.stream))
    run.event(random_event(run, config))
    run.settle()

    # Reset the core with scan_mode high halfway through an event, which is lost
    run.event(random_event(run, config), lost=True)
    run.send()
    run.op(OP_WAIT_CYCLES, event_cycles() // 2)
    run.bypass_core_reset(len(run.stream))
    run.event(random_event(run, config))
    run.send()
    return run


def run_host_reset(seed):
    run = Run("host_reset", seed, 0x06)
    run.op(OP_GAPS, 0)
    run.op(OP_STALLS, 20)
    config = make_config(seed, run.rng)
    run.load(config)
    for _ in range(6):
        run.event(random_event(run, config))
    run.send()

    # Reset after beat 5 of result 0, with m_axis_tready held low
    run.op(OP_HOLD_AT, 5)
    run.wait_results(0, beats=5)
    run.host_reset(True)

    # Reset while beat 7 of result 1 is stalled
    run.op(OP_HOLD_AT, 17)
    run.wait_results(1, beats=7)
    run.op(OP_WAIT_CYCLES, 30)
    run.host_reset(True)

    # Reset while the tlast beat of result 2 is stalled
    run.op(OP_HOLD_AT, 29)
    run.wait_results(2, beats=9)
    run.op(OP_WAIT_CYCLES, 30)
    run.host_reset(True, cycles=3)

    # Reset between results for one and a half events, so result 3 is published meanwhile
    run.op(OP_HOLD_AT, 30)
    run.wait_results(3)
    run.host_reset(True, cycles=(3 * event_cycles() * 125) // 400)
    run.op(OP_RELEASE)

    # Reset an idle host side, then send one more event
    run.settle()
    run.host_reset(False)
    run.event(random_event(run, config))

    # Reset with scan_mode high while beat 3 of that result is stalled
    run.op(OP_HOLD_AT, 10 * (len(run.results) - 1) + 3)
    run.send()
    run.wait_results(len(run.results) - 1, beats=3)
    run.op(OP_WAIT_CYCLES, 30)
    run.bypass_host_reset()
    return run


def run_config_reset(seed):
    run = Run("config_reset", seed, 0x07)
    run.op(OP_GAPS, 15)
    run.op(OP_STALLS, 10)
    config = make_config(seed, run.rng)
    run.load(config)
    for _ in range(2):
        run.event(random_event(run, config))

    # Load a second configuration, resetting the core in the middle of the first factor packet's
    # copy. The copy writes one word a cycle from the cycle after tlast, so half the packet's length
    # after tlast is well inside it.
    other = make_config(seed + 100, run.rng)
    packets = model.config_packets(other)
    first_factor = next(i for i, p in enumerate(packets)
                        if (p[0] >> 24) & 0xF == TARGET_FACTOR and (p[0] >> 13) & 0x7FF == 0)
    for packet in packets[:first_factor + 1]:
        run.words(packet)
    run.send()
    run.wait_sent()
    run.op(OP_WAIT_CYCLES, len(packets[first_factor]) // 2)
    run.core_reset(len(run.stream))

    # Send the interrupted packet again and the rest, then events that must be exact
    for packet in packets[first_factor:]:
        run.words(packet)
    run.config = other
    for _ in range(2):
        run.event(random_event(run, other))
    run.settle()
    run.notes.append(f"core reset in the copy of packet {first_factor} ({len(packets[first_factor]) - 1} words)")

    # Reset in the middle of a gain packet for detectors 0 to 39, send it again, and keep 40 to 47
    gain = list(other.gain)
    for d in range(40):
        gain[d] = int(run.rng.integers(12, 24))
    changed = model.Config(spectra=other.spectra, gain=gain, noise=other.noise)
    packet = [config_header(TARGET_GAIN, 0, 40)] + gain[:40]
    run.words(packet)
    run.send()
    run.wait_sent()
    run.op(OP_WAIT_CYCLES, 20)
    run.core_reset(len(run.stream))
    run.config_packet(TARGET_GAIN, 0, gain[:40], changed)
    for _ in range(2):
        run.event(random_event(run, changed))
    run.send()
    return run


def run_limits(seed):
    run = Run("limits", seed, 0x08)
    run.op(OP_GAPS, 5)
    run.op(OP_STALLS, 5)
    config = make_config(seed, run.rng)
    run.load(config)

    # Blank and dim events, whose fitted values go below zero at some detectors
    run.event([0] * 48)
    spike = [0] * 48
    spike[20] = 20
    for areas in (random_event(run, config, scale=4.0), spike):
        run.event(areas)
        negative = int(np.sum(residual(config, areas, selected(run.results[-1]))[1] < 0))
        run.notes.append(f"dim event: {negative} detectors fitted below zero in double precision")
        require(negative > 0, "a dim event has no fitted value below zero")

    # Events from 1e3 to 1e7 area units, compared also with a double-precision fit
    for scale in (1.0e3, 1.0e5, 1.0e7):
        areas = random_event(run, config, scale=scale)
        run.event(areas)
        candidate, solution, error, _ = accuracy.reference_fit(
            config.spectra, np.array(config.gain, dtype=float), np.array(config.noise, dtype=float), areas)
        abundances = np.array([accuracy.signed(w) for w in run.results[-1][2:19]]) / 64.0
        deviation = np.max(np.abs(abundances - solution) / error)
        run.notes.append(f"event at scale {scale:.0e}: candidate {selected(run.results[-1])} "
                         f"(double precision {candidate}), largest abundance error {deviation:.2f} standard errors")

    # Saturated and flat events
    run.event([AREA_MAX] * 48)
    run.event([0xE00000] * 48)

    # A spectra set in which dye 7 equals dye 6
    spectra = [list(row) for row in config.spectra]
    spectra[7] = list(spectra[6])
    gain, noise = detector_constants(run.rng)
    equal = model.Config(spectra=spectra, gain=gain, noise=noise)
    run.load(equal)
    run.event(mixture(equal, {6: 1.0e5, 2: 5.0e4}, 3, 2.0e4, run.rng))
    run.event(random_event(run, equal, scale=30.0))
    run.send()
    run.notes.append("status bits: " + " ".join(f"{result[0] >> 24:02x}" for result in run.results))
    return run


def run_range(seed):
    run = Run("range", seed, 0x0B)
    run.op(OP_GAPS, 5)
    run.op(OP_STALLS, 5)
    config = make_config(seed, run.rng)

    # Load a badly conditioned panel, with dye 3 unused, dye 5 within 300 counts of dye 4 and dye 9 at 1/256
    spectra = [list(row) for row in config.spectra]
    spectra[3] = [0] * 48
    spectra[5] = [min(65535, max(0, v + int(run.rng.integers(-300, 301)))) for v in spectra[4]]
    spectra[9] = [max(1, v // 256) for v in spectra[9]]
    panel = model.Config(spectra=spectra, gain=config.gain, noise=config.noise)
    run.load(panel)

    # Send mixtures from 1e3 to 2e7 area units, which saturate values in every stage of the fit
    for scale in (1.0e3, 1.0e4, 1.0e5, 1.0e6, 1.0e7, 2.0e7):
        run.event(random_event(run, panel, scale=scale))

    # Send a flat event near full scale with one detector blank, so that the unused dye's abundance is
    # scaled by a left shift of more than 32
    flat = [0xF00000] * 48
    flat[17] = 0
    run.event(flat)

    # Raise the noise values near the top of their range, which drives dim events to the variance limit
    noise = [int(v) for v in run.rng.integers(1 << 22, 1 << 24, 48)]
    noisy = model.Config(spectra=spectra, gain=config.gain, noise=noise)
    run.config_packet(TARGET_NOISE, 0, noise, noisy)
    run.event(random_event(run, noisy, scale=30.0))
    single = [0] * 48
    single[int(run.rng.integers(48))] = 1
    run.event(single)

    # Load basis words at full scale for dye 0 and candidate 5, which saturate the projection sums
    words = list(noisy.factors())
    for d in range(48):
        words[6 * d] = (words[6 * d] & 0xFFFF0000) | BASIS_FULL
        words[512 + 6 * d + 4] = (words[512 + 6 * d + 4] & 0xFFFF) | (BASIS_FULL << 16)
    full = LoadedFactors(spectra, config.gain, noise, words)
    for start in (0, 512):
        run.config_packet(TARGET_FACTOR, start, words[start:start + 288], full)
    run.event([0xF00000] * 48)
    require(selected(run.results[-1]) == 5, "the full-scale basis of candidate 5 does not select it")
    run.send()

    status = 0
    for result in run.results:
        status |= result[0] >> 24
    run.notes.append("status bits: " + " ".join(f"{result[0] >> 24:02x}" for result in run.results))
    require(status == 0x0D, f"status bits {status:02x} over the run, where pivot, range and weight are wanted")
    return run


def run_candidates(seed):
    run = Run("candidates", seed, 0x09)
    run.op(OP_GAPS, 5)
    run.op(OP_STALLS, 5)
    config = make_config(seed, run.rng)
    run.load(config)

    # Noise-free events built from each candidate in turn
    for candidate in range(8):
        dyes = {d: float(run.rng.uniform(1.0e4, 1.0e5)) for d in run.rng.choice(16, 4, replace=False)}
        areas = mixture(config, dyes, candidate, 3.0e5, noisy=False)
        run.event(areas)
        require(selected(run.results[-1]) == candidate,
                f"the model selects candidate {selected(run.results[-1])} for an event built from {candidate}")

    # A pair of candidates, each the other's nearest, whose residuals differ by 1% in either order.
    # Part of each event lies outside every signature, so that the residuals are large against the
    # rounding of the forward sums.
    matrix = spectra_matrix(config)
    outside = outside_signatures(matrix, run.rng, 2000.0)
    better, worse = mutual_pair(matrix)
    for better, worse in ((better, worse), (worse, better)):
        base = {d: float(run.rng.uniform(2.0e4, 5.0e4)) for d in range(16)}
        dye_part = sum(amount * matrix[d] for d, amount in base.items())
        unit = residual_of_signal(matrix, matrix[16 + better], worse)
        amount = np.sqrt(np.sum(outside ** 2) / 99.0 / unit)
        signal = dye_part + amount * matrix[16 + better] + outside
        check_pair(run, config, signal, better, worse)
    run.send()
    return run


def run_close_pair(seed):
    run = Run("close_pair", seed, 0x0A)
    run.op(OP_GAPS, 5)
    run.op(OP_STALLS, 5)
    config = make_config(seed, run.rng)
    run.load(config)

    # Noise-free events whose AF part mixes two candidates, the first fitting 1% better, and
    # nothing else left over
    matrix = spectra_matrix(config)
    pairs = sorted(candidate_pairs(matrix), reverse=True)
    first = pairs[0][1:3]
    second = next(pair[1:3] for pair in pairs if not set(pair[1:3]) & set(first))
    for better, worse in (first, second):
        base = {d: float(run.rng.uniform(1.0e4, 5.0e4)) for d in run.rng.choice(16, 4, replace=False)}
        dye_part = sum(amount * matrix[d] for d, amount in base.items())
        check_pair(run, config, dye_part + pair_signal(matrix, better, worse), better, worse)
    run.send()
    return run


def run_fitted_range(seed):
    run = Run("fitted_range", seed, 0x0C)
    run.op(OP_GAPS, 5)
    run.op(OP_STALLS, 5)

    # Random spectra with the default detector constants, and a full-scale event dark at detectors 30
    # to 40, whose fitted signal saturates only in the residual, between ordinary events
    first = model.Config(spectra=random_spectra(1))
    run.load(first)
    run.event(random_event(run, first))
    fitted_event(run, first, dark_band(30, 40), (False, False, True), "spectra 1, detectors 30 to 40 dark")
    run.event(random_event(run, first))

    # Spectra whose fitted signal saturates in the second pass and the residual, dark at 2 to 11
    second = model.Config(spectra=random_spectra(7))
    run.load(second)
    fitted_event(run, second, dark_band(2, 11), (False, True, True), "spectra 7, detectors 2 to 11 dark")
    run.event(random_event(run, second))

    # Spectra whose fitted signal saturates in the second pass alone, dark at 8 to 17
    third = model.Config(spectra=random_spectra(139))
    run.load(third)
    fitted_event(run, third, dark_band(8, 17), (False, True, False), "spectra 139, detectors 8 to 17 dark")
    run.event(random_event(run, third))
    run.send()
    return run


# Add an event whose candidates' residuals differ by 1%, and check that the model takes the better
def check_pair(run, config, signal, better, worse):
    areas = np.clip(np.rint(signal), 0, AREA_MAX).astype(int)
    residuals = [residual(config, areas, c)[0] for c in range(8)]
    ratio = residuals[better] / residuals[worse]
    margin = min(r for c, r in enumerate(residuals) if c not in (better, worse)) / residuals[worse]
    run.notes.append(f"candidates {better} and {worse}: residuals {residuals[better]:.4g} and "
                     f"{residuals[worse]:.4g}, next candidate {margin:.3f} times the second")
    require(0.985 < ratio < 0.995, f"residual ratio {ratio:.4f} for candidates {better} and {worse}")
    require(margin >= 1.0, f"a third candidate fits better than {worse}")
    run.event(areas)
    require(selected(run.results[-1]) == better,
            f"the model selects candidate {selected(run.results[-1])} where {better} fits 1% better than {worse}")


# A signal outside the span of all 24 signatures, at a given RMS
def outside_signatures(matrix, rng, rms):
    basis, _ = np.linalg.qr(matrix.T, mode="complete")
    complement = basis[:, matrix.shape[0]:]
    signal = complement @ rng.normal(size=complement.shape[1])
    return signal * rms / np.sqrt(np.mean(signal ** 2))


# Two candidates each of which fits the other's signature better than any other candidate does
def mutual_pair(matrix):
    def nearest(candidate):
        return min((residual_of_signal(matrix, matrix[16 + candidate], c), c) for c in range(8) if c != candidate)[1]
    for candidate in range(8):
        if nearest(nearest(candidate)) == candidate:
            return candidate, nearest(candidate)
    raise CaseError("no two candidates are each other's nearest")


# AF signal of two candidates whose residuals differ by 1%, the first fitting better
def pair_signal(matrix, better, worse, amount=2.0e5):
    unit_better = residual_of_signal(matrix, matrix[16 + worse], better)
    unit_worse = residual_of_signal(matrix, matrix[16 + better], worse)
    return amount * matrix[16 + better] + amount * np.sqrt(0.99 * unit_worse / unit_better) * matrix[16 + worse]


# Candidate pairs with how much worse the best other candidate fits their signal
def candidate_pairs(matrix):
    pairs = []
    for better in range(8):
        for worse in range(8):
            if better == worse:
                continue
            signal = pair_signal(matrix, better, worse)
            residuals = [residual_of_signal(matrix, signal, c) for c in range(8)]
            others = min(r for c, r in enumerate(residuals) if c not in (better, worse))
            pairs.append((others / residuals[worse], better, worse))
    return pairs


# Residual of a signal fitted with the 16 dyes and one candidate
def residual_of_signal(matrix, signal, candidate):
    columns = np.vstack([matrix[:16], matrix[16 + candidate]]).T
    solution, _, _, _ = np.linalg.lstsq(columns, signal, rcond=None)
    return float(np.sum((signal - columns @ solution) ** 2))


RUNS = [
    (run_workload, 1),
    (run_interleave, 2),
    (run_backpressure, 3),
    (run_malformed, 4),
    (run_core_reset, 5),
    (run_host_reset, 6),
    (run_config_reset, 7),
    (run_limits, 8),
    (run_candidates, 9),
    (run_close_pair, 10),
    (run_range, 11),
    (run_fitted_range, 12),
]


def main():
    parser = argparse.ArgumentParser(description="Write the top-level bench cases.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent, help="output folder")
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    print(f"{event_cycles()} cycles an event in the model's schedule")
    failed = []
    for function, seed in RUNS:
        name = function.__name__[len("run_"):]
        if arguments.names and name not in arguments.names:
            continue

        # Leave a run unwritten when the model does not give it the property it tests
        try:
            run = function(seed)
        except CaseError as error:
            print(f"{name}: NOT WRITTEN, {error}")
            failed.append(name)
            continue
        run.write(arguments.out)
    if failed:
        sys.exit(f"gen_bench_cases: {len(failed)} runs not written: {', '.join(failed)}")


if __name__ == "__main__":
    main()
