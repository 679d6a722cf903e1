"""Reference model of the unmixing engine"""

from dataclasses import dataclass, field

from datapath import fit
from factor import factor_words
from memory_map import CANDIDATES, DETECTORS, DYES
from schedule import cycles_per_event
from spectra import make_spectra

__all__ = [
    "Config", "config_packets", "cycles_per_event", "event_packet",
    "factor_words", "make_spectra", "process_event", "result_beats",
]

TYPE_EVENT = 0x1
TYPE_CONFIG = 0x2
TARGET_DYE = 0
TARGET_AF = 1
TARGET_FACTOR = 2
TARGET_GAIN = 3
TARGET_NOISE = 4

# Factor word ranges that configuration loads, the low words of the candidate basis included
FACTOR_RANGES = ((0, 288), (369, 143), (512, 288), (881, 143), (1408, 128))


@dataclass
class Config:
    """Spectra (24 x 48), gain and noise (48 each) of one configuration."""

    spectra: list
    gain: list = field(default_factory=lambda: [16] * DETECTORS)
    noise: list = field(default_factory=lambda: [100] * DETECTORS)
    _factors: dict = field(default_factory=dict, repr=False, compare=False)

    def factors(self):
        """Factor words for these spectra, computed once."""
        key = tuple(tuple(row) for row in self.spectra)
        if key not in self._factors:
            self._factors.clear()
            self._factors[key] = factor_words(self.spectra)
        return self._factors[key]


def config_header(target, start, count):
    """Header word of a configuration packet."""
    return (TYPE_CONFIG << 28) | (target << 24) | (start << 13) | count


def config_packets(cfg):
    """Packets that load spectra, factors, gain and noise, in that order."""
    packets = []

    # Dye words, two dyes a word, both spectra banks
    dye_words = []
    for d in range(DETECTORS):
        for k in range(DYES // 2):
            dye_words.append(cfg.spectra[2 * k][d] | (cfg.spectra[2 * k + 1][d] << 16))
    packets.append([config_header(TARGET_DYE, 0, len(dye_words))] + dye_words)

    # Candidate words, two candidates a word
    af_words = []
    for d in range(DETECTORS):
        for k in range(CANDIDATES // 2):
            af_words.append(cfg.spectra[DYES + 2 * k][d] | (cfg.spectra[DYES + 2 * k + 1][d] << 16))
    packets.append([config_header(TARGET_AF, 0, len(af_words))] + af_words)

    # Inverse factor words of the three factor banks
    words = cfg.factors()
    for start, count in FACTOR_RANGES:
        packets.append([config_header(TARGET_FACTOR, start, count)] + words[start:start + count])

    # Detector constants
    packets.append([config_header(TARGET_GAIN, 0, DETECTORS)] + [g & 0xFFFF for g in cfg.gain])
    packets.append([config_header(TARGET_NOISE, 0, DETECTORS)] + [n & 0xFFFFFF for n in cfg.noise])
    return packets


def event_packet(event_id, areas):
    """Header and 48 area words of one event."""
    return [(TYPE_EVENT << 28) | (event_id & 0xFFFF)] + [int(a) & 0xFFFFFF for a in areas]


def event_shift(areas):
    """Shift that ingress writes into the event's word 0."""
    peak = 0
    for area in areas:
        peak |= int(area) & 0xFFFFFF
    return max(0, peak.bit_length() - 16)


def process_event(cfg, event_id, areas, malformed_count):
    """Return the 20 result words of one event."""
    areas = [int(a) & 0xFFFFFF for a in areas]
    result = fit(cfg.spectra, cfg.factors(), cfg.gain, cfg.noise, areas)
    header = (event_id & 0xFFFF) | (result["candidate"] << 16) | (event_shift(areas) << 20)
    header |= result["status"] << 24
    words = [header, result["residual_word"]] + result["abundances"]
    words.append(malformed_count & 0xFF)
    return words


def result_beats(words):
    """Ten 64-bit beats, beat k = {w[2k + 1], w[2k]}."""
    return [words[2 * k] | (words[2 * k + 1] << 32) for k in range(10)]
