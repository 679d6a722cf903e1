#!/usr/bin/env python3
"""Write the sequencer unit cases: configuration words, events, expected results"""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import kyanite_model as model  # noqa: E402
from gen_bench_cases import dark_band, fitted_saturation, random_spectra, status_apart_from_fitted  # noqa: E402

PIVOT_NAME = "pivot_latency"
PIVOT_EVENT_ID = 0x2A5
GAIN = 64
NOISE = 400

SEQUENCE_NAME = "sequencer"
RANGE_NAME = "sequencer_range"
AREA_MAX = (1 << 24) - 1
DETECTORS = 48


def config_lines(config):
    """Expand every configuration packet into (target, address, data) words."""
    lines = []
    for packet in model.config_packets(config):
        header = packet[0]
        target = (header >> 24) & 0xF
        start = (header >> 13) & 0x7FF
        for offset, word in enumerate(packet[1:]):
            lines.append(f"{target:01X}{start + offset:03X}{word:08X}")
    return lines


def slot_words(event_id, areas, high_bits=0):
    """Event buffer slot as ingress leaves it: word 0, then the 48 area words."""
    shift = model.event_shift(areas)
    words = [(0x1 << 28) | (shift << 24) | (event_id & 0xFFFF)]
    words += [(high_bits << 24) | area for area in areas]
    return words


def mix(spectra, abundance):
    """Noise-free areas of a mix of signatures, limited to 24 bits."""
    values = np.array(spectra, dtype=float).T @ abundance
    return [int(min(AREA_MAX, max(0, v))) for v in np.rint(values)]


def dim_event(spectra, seed):
    """Dim mix of two dyes and a candidate with Gaussian read noise."""
    rng = np.random.default_rng(seed)
    abundance = np.zeros(24)
    abundance[rng.choice(16, 2, replace=False)] = rng.uniform(0.005, 0.03, 2)
    abundance[16 + rng.integers(8)] = rng.uniform(0.002, 0.01)
    return [max(0, area + int(rng.normal(0, 60))) for area in mix(spectra, abundance)]


def write_pivot_case(here, spectra):
    """One medium event with three dyes and candidate 5, gain 4.0 and noise 400 everywhere."""
    config = model.Config(spectra=spectra, gain=[GAIN] * DETECTORS, noise=[NOISE] * DETECTORS)
    lines = config_lines(config)
    (here / f"{PIVOT_NAME}.cfg.hex").write_text("\n".join(lines) + "\n")
    print(f"{PIVOT_NAME}.cfg.hex: {len(lines)} configuration words")

    abundance = np.zeros(24)
    abundance[[2, 7, 11]] = [40.0, 25.0, 60.0]
    abundance[16 + 5] = 30.0
    areas = mix(spectra, abundance)
    slot = slot_words(PIVOT_EVENT_ID, areas)
    (here / f"{PIVOT_NAME}.event.hex").write_text("\n".join(f"{w:08X}" for w in slot) + "\n")

    words = model.process_event(config, PIVOT_EVENT_ID, areas, 0)
    (here / f"{PIVOT_NAME}.exp.hex").write_text("\n".join(f"{w:08X}" for w in words) + "\n")
    print(f"{PIVOT_NAME}.event.hex, {PIVOT_NAME}.exp.hex: candidate {(words[0] >> 16) & 7}, "
          f"status 0x{words[0] >> 24:02X}")


def write_sequence_case(here, spectra):
    """Events back to back under detector constants that differ per detector.

    The list holds a medium event, a blank event, a saturated event, two dim
    events whose fitted signal is negative at some detectors in every pass,
    a bright event, a flat event at 0xE00000 and a random mix whose area
    words carry ones in the ignored bits [31:24]. A second configuration
    then makes dye 7 equal to dye 6, and three more events give column 7
    pivots near zero: small and positive in both passes, negative in both
    passes, and negative in a brighter mix. The malformed count of event k
    is 7k + 1.
    """
    rng = np.random.default_rng(11)
    gain = [int(g) for g in rng.integers(16, 400, DETECTORS)]
    noise = [int(n) for n in rng.integers(50, 6000, DETECTORS)]
    config = model.Config(spectra=spectra, gain=gain, noise=noise)
    equal_spectra = [list(row) for row in spectra]
    equal_spectra[7] = list(equal_spectra[6])
    equal = model.Config(spectra=equal_spectra, gain=gain, noise=noise)
    lines = config_lines(config)
    equal_lines = config_lines(equal)
    assert len(lines) == len(equal_lines)
    (here / f"{SEQUENCE_NAME}.cfg.hex").write_text("\n".join(lines + equal_lines) + "\n")

    medium = np.zeros(24)
    medium[[2, 7, 11]] = [40.0, 25.0, 60.0]
    medium[16 + 5] = 30.0
    bright = np.zeros(24)
    bright[[0, 3, 9, 14]] = [300.0, 100.0, 250.0, 50.0]
    bright[16 + 6] = 80.0
    random_mix = np.zeros(24)
    random_mix[rng.choice(16, 6, replace=False)] = rng.uniform(0.5, 30.0, 6)
    random_mix[16 + 3] = 12.0
    shared = np.zeros(24)
    shared[[6, 2]] = [1.0, 0.5]
    shared[16 + 3] = 0.2
    events = [
        ("medium", config, mix(spectra, medium), 0),
        ("blank", config, [0] * DETECTORS, 0),
        ("saturated", config, [AREA_MAX] * DETECTORS, 0),
        ("dim, negative fit", config, dim_event(spectra, 113), 0),
        ("bright", config, mix(spectra, bright), 0),
        ("dim, negative fit", config, dim_event(spectra, 126), 0),
        ("flat 0xE00000", config, [0xE00000] * DETECTORS, 0),
        ("random, high bits set", config, mix(spectra, random_mix), 0xA5),
        ("dye 7 = dye 6, dim, positive pivots", equal, dim_event(equal_spectra, 100), 0),
        ("dye 7 = dye 6, dim, negative pivots", equal, dim_event(equal_spectra, 103), 0),
        ("dye 7 = dye 6, mix, negative pivots", equal, mix(equal_spectra, shared), 0),
    ]

    slots = []
    expected = []
    for index, (name, event_config, areas, high_bits) in enumerate(events):
        event_id = 0x1000 + 0x111 * index
        slots += slot_words(event_id, areas, high_bits)
        words = model.process_event(event_config, event_id, areas, 7 * index + 1)
        expected += words
        print(f"{SEQUENCE_NAME} event {index} ({name}): peak {max(areas)}, candidate {(words[0] >> 16) & 7}, "
              f"status 0x{words[0] >> 24:02X}")
    (here / f"{SEQUENCE_NAME}.event.hex").write_text("\n".join(f"{w:08X}" for w in slots) + "\n")
    (here / f"{SEQUENCE_NAME}.exp.hex").write_text("\n".join(f"{w:08X}" for w in expected) + "\n")
    print(f"{SEQUENCE_NAME}.cfg.hex: two configurations of {len(lines)} words, {len(events)} events")


def write_range_case(here):
    """Events whose range bit comes from the fitted signal alone, between ordinary ones.

    Random spectra at full range and the default detector constants. Under
    the first set, a full-scale event dark at detectors 30 to 40 saturates
    the fitted signal in the residual only. Under the second, one dark at
    8 to 17 saturates it in the fitted phase of the second pass only. The
    layout of the run is that of the sequencer case, eight events under
    the first configuration and three under the second.
    """
    first = model.Config(spectra=random_spectra(1))
    second = model.Config(spectra=random_spectra(139))
    lines = config_lines(first)
    second_lines = config_lines(second)
    assert len(lines) == len(second_lines)
    (here / f"{RANGE_NAME}.cfg.hex").write_text("\n".join(lines + second_lines) + "\n")

    medium = np.zeros(24)
    medium[[2, 7, 11]] = [40.0, 25.0, 60.0]
    medium[16 + 5] = 30.0
    events = [
        ("medium", first, mix(first.spectra, medium / 16.0), False),
        ("dark at 30 to 40", first, dark_band(30, 40), True),
        ("saturated", first, [AREA_MAX] * DETECTORS, False),
        ("dark at 30 to 40", first, dark_band(30, 40), True),
        ("blank", first, [0] * DETECTORS, False),
        ("dark at 30 to 40, alone", first, dark_band(30, 40), True),
        ("dark at 2 to 11", first, dark_band(2, 11), False),
        ("dark at 30 to 40", first, dark_band(30, 40), True),
        ("dark at 8 to 17", second, dark_band(8, 17), True),
        ("medium", second, mix(second.spectra, medium / 16.0), False),
        ("dark at 8 to 17", second, dark_band(8, 17), True),
    ]

    slots = []
    expected = []
    for index, (name, event_config, areas, flagged) in enumerate(events):
        event_id = 0x2000 + 0x111 * index
        slots += slot_words(event_id, areas)
        words = model.process_event(event_config, event_id, areas, 7 * index + 1)
        expected += words
        status = words[0] >> 24
        phases = fitted_saturation(event_config, areas)
        print(f"{RANGE_NAME} event {index} ({name}): candidate {(words[0] >> 16) & 7}, status 0x{status:02X}, "
              f"fitted signal saturated in pass 1, pass 2, residual: {phases}")

        # Check that each flagged event owes its range bit to the fitted signal alone
        if flagged:
            assert any(phases) and status & 0x04, f"event {index}: no saturated fitted signal"
            assert not status_apart_from_fitted(event_config, areas) & 0x04, f"event {index}: another range source"
    (here / f"{RANGE_NAME}.event.hex").write_text("\n".join(f"{w:08X}" for w in slots) + "\n")
    (here / f"{RANGE_NAME}.exp.hex").write_text("\n".join(f"{w:08X}" for w in expected) + "\n")
    print(f"{RANGE_NAME}.cfg.hex: two configurations of {len(lines)} words, {len(events)} events")


def main():
    here = Path(__file__).resolve().parent
    spectra = model.make_spectra(1)
    write_pivot_case(here, spectra)
    write_sequence_case(here, spectra)
    write_range_case(here)


if __name__ == "__main__":
    main()
