#!/usr/bin/env python3
"""Weight unit and multiply-accumulate array test vectors"""

import argparse
import pathlib
import random
import sys

# Import the model without leaving compiled files in its folder
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from datapath import (  # noqa: E402
    MATRIX_SHIFT,
    STATUS_WEIGHT_LIMITED,
    WEIGHT_DROP,
    WEIGHT_FLOOR,
    Status,
    accumulate,
    combine,
    event_scale,
    fitted_signal,
    low_projection,
    normal_matrix,
    prescale,
    projection,
    rshift_round,
    spectra_column,
    unweighted_fit,
    variance,
    weights,
)
from factor import factor_words  # noqa: E402
from memory_map import CANDIDATES, COLUMNS, DETECTORS, DYES, basis_word  # noqa: E402
from orientation import AF_WORD, PARTNERS, blocks, word_of  # noqa: E402
from recip import OP_RECIP, recip  # noqa: E402
from spectra import make_spectra  # noqa: E402

# Record kinds, the first hex digit of each line
KIND_CONFIG = 0x1
KIND_VARIANCE = 0x2
KIND_BROADCAST = 0x3
KIND_RESET = 0x4
KIND_SPECTRA_WORD = 0x5
KIND_BROADCAST_VALUE = 0x6
KIND_Y = 0x7
KIND_BLOCK = 0x8
KIND_ENTRY = 0x9
KIND_BASIS_WORD = 0xA
KIND_BASIS_SUM = 0xB

RECORD_DIGITS = 32
TARGET_GAIN = 3
TARGET_NOISE = 4
AREA_MAX = (1 << 24) - 1
NOISE_MAX = (1 << 24) - 1
ACC_MASK = (1 << 40) - 1
UNUSED_SLOT = 0xF

# Array select codes: form in bits [5:4] (0 low half, 1 high half, 3 common[0] for word 0), memory word in [3:0]
Y_SELECT = 0x30

# Memory words of the six spectra reads: dout0 and dout1 of u_spc0, u_spc1 and u_fac2
SLOT_WORDS = (0, 1, 2, 3, 8, 9)

# Lane counts that the array accepts
LANE_COUNTS = range(6, 11)


class Records:
    """Lines of the vector file, each one record of 32 hex digits."""

    def __init__(self):
        self.lines = []
        self.counts = {}

    def add(self, kind, *fields):
        text = f"{kind:01x}_" + "_".join(f"{value:0{digits}x}" for value, digits in fields)
        used = len(text.replace("_", ""))
        assert used <= RECORD_DIGITS, text
        self.lines.append(text + "_" + "0" * (RECORD_DIGITS - used))
        self.counts[kind] = self.counts.get(kind, 0) + 1


class Constants:
    """The gain and noise registers as configuration leaves them."""

    def __init__(self):
        self.gain = [0] * DETECTORS
        self.noise = [1] * DETECTORS

    def write(self, records, target, address, data):
        records.add(KIND_CONFIG, (target, 1), (address, 3), (data, 8))
        if address < DETECTORS and target == TARGET_GAIN:
            self.gain[address] = data & 0xFFFF
        if address < DETECTORS and target == TARGET_NOISE:
            self.noise[address] = data & 0xFFFFFF

    def load(self, records, generator, gain, noise):
        """Write every register, with random bits above each field."""
        for d in range(DETECTORS):
            self.write(records, TARGET_GAIN, d, gain[d] | generator.getrandbits(16) << 16)
        for d in range(DETECTORS):
            self.write(records, TARGET_NOISE, d, noise[d] | generator.getrandbits(8) << 24)


def variance_record(records, constants, detector, fitted, q):
    """One variance request and its expected result from the model."""
    status = Status()
    value = variance(constants.gain[detector], constants.noise[detector], fitted, q, status)
    limited = int(bool(status.bits & STATUS_WEIGHT_LIMITED))
    records.add(KIND_VARIANCE, (detector, 2), (q & 0x1F, 2), (fitted & 0x3FFFF, 5), (limited, 1), (value, 10))


def weight_operand(mant, exp, largest):
    """Return (operand, floored) as the model's weights() forms them."""
    drop = largest - exp + 1
    raw = 0 if drop > WEIGHT_DROP else rshift_round(mant, drop)
    return max(raw, WEIGHT_FLOOR), int(raw < WEIGHT_FLOOR)


def broadcast_record(records, mant, exp, largest, operand, upper=0):
    """One broadcast operand request and its expected product."""
    weight, floored = weight_operand(mant, exp, largest)
    word = upper << 25 | (exp & 0x7F) << 18 | mant
    records.add(KIND_BROADCAST, (word, 8), (largest & 0x7F, 2), (operand, 4), (floored, 1),
                (prescale(weight, operand), 5))


def make_event(generator, spectra, peak):
    """Pulse areas of half the dyes and one candidate, scaled to a peak."""
    mixture = [0.0] * DETECTORS
    for dye in generator.sample(range(DYES), DYES // 2):
        level = generator.expovariate(1.0)
        for d in range(DETECTORS):
            mixture[d] += level * spectra[dye][d]
    candidate = generator.randrange(CANDIDATES)
    level = generator.uniform(0.2, 1.5)
    for d in range(DETECTORS):
        mixture[d] += level * spectra[DYES + candidate][d]
    top = max(mixture)
    areas = []
    for d in range(DETECTORS):
        area = mixture[d] / top * peak + generator.gauss(0.0, 0.02 * peak + 20.0)
        areas.append(min(AREA_MAX, max(0, round(area))))
    return areas


def first_pass(spectra, factors, gain, noise, areas):
    """The model's first pass up to the weights: (q, y, candidate, fitted, recip results, weights)."""
    status = Status()
    q, y = event_scale(areas)
    sums = projection(factors, y)
    candidate, x0, _ = unweighted_fit(factors, combine(sums, low_projection(factors, y)), status)
    fitted = fitted_signal(spectra, candidate, x0)
    inverses = [recip(variance(gain[d], noise[d], fitted[d], q, status), OP_RECIP) for d in range(DETECTORS)]
    operands = weights(gain, noise, fitted, q, status)
    return q, y, sums, candidate, fitted, inverses, operands


def event_records(records, generator, constants, spectra, factors, areas, gain, noise, columns, reset):
    """Configuration, variances and broadcast operands of one event's first pass."""
    constants.load(records, generator, gain, noise)
    q, y, sums, candidate, fitted, inverses, operands = first_pass(spectra, factors, gain, noise, areas)

    # Variances in detector order, and again in random order after a reset
    for d in range(DETECTORS):
        variance_record(records, constants, d, fitted[d], q)
    if reset:
        records.add(KIND_RESET)
        order = list(range(DETECTORS))
        generator.shuffle(order)
        for d in order:
            variance_record(records, constants, d, fitted[d], q)

    # Broadcast operands of the chosen columns, with the weights that the model forms
    largest = max(exp for _, exp, _ in inverses)
    for column in columns:
        source = spectra_column(spectra, column, candidate, y)
        for d in range(DETECTORS):
            mant, exp, _ = inverses[d]
            assert weight_operand(mant, exp, largest)[0] == operands[d]
            broadcast_record(records, mant, exp, largest, source[d])
    return q, y, sums, candidate, operands


def random_records(records, generator, constants, count):
    """Edge and random variance and broadcast requests under random constants."""
    gain = [generator.choice([0, 1, 16, 0xFFFF, generator.getrandbits(16)]) for _ in range(DETECTORS)]
    noise = [generator.choice([1, NOISE_MAX, 1 << 15, (1 << 15) - 1, generator.randrange(1, NOISE_MAX)])
             for _ in range(DETECTORS)]
    constants.load(records, generator, gain, noise)

    # Write nothing through other targets and addresses above 47
    for target in (0, 1, 2, 5, 6, 7):
        constants.write(records, target, generator.randrange(DETECTORS), generator.getrandbits(32))
    for address in (48, 63, 64, 64 + 5, 1024 + 7, 2047):
        constants.write(records, generator.choice([TARGET_GAIN, TARGET_NOISE]), address, generator.getrandbits(32))

    # Variances over the whole input range
    edges = [-(1 << 17), -1, 0, 1, (1 << 17) - 1]
    for _ in range(count):
        fitted = generator.choice(edges) if generator.random() < 0.2 else generator.randrange(-(1 << 17), 1 << 17)
        q = generator.choice([-16, 8]) if generator.random() < 0.2 else generator.randrange(-16, 9)
        variance_record(records, constants, generator.randrange(DETECTORS), fitted, q)

    # Broadcast operands over every exponent gap, flagged inverses among them
    for _ in range(count):
        exp = generator.randrange(-40, 0)
        largest = min(63, exp + generator.choice([0, 1, 11, 12, 13, 15, 16, 17, generator.randrange(0, 40)]))
        mant = generator.choice([1 << 16, 1 << 17, (1 << 16) + 1, (1 << 17) - 1, generator.randrange(1 << 16, (1 << 17) + 1)])
        if generator.random() < 0.05:
            mant, exp = (1 << 17) - 1, 63
            largest = 63
        operand = generator.choice([0, 1, 0xFFFF, generator.getrandbits(16)])
        upper = generator.getrandbits(7) if generator.random() < 0.1 else 0
        broadcast_record(records, mant, exp, largest, operand, upper)


def word_value(spectra, candidate, detector, word):
    """Dye word 0 to 7, or the chosen candidate's AF word, at one detector."""
    if word == AF_WORD:
        first = DYES + (candidate & ~1)
    else:
        first = 2 * word
    return spectra[first][detector] | spectra[first + 1][detector] << 16


def array_records(records, spectra, factors, candidate, y, sums, operands):
    """Sources, block layouts and expected sums of one weighted normal matrix and one projection."""
    for d in range(DETECTORS):
        for word in range(AF_WORD + 1):
            records.add(KIND_SPECTRA_WORD, (d, 2), (word, 1), (word_value(spectra, candidate, d, word), 8))
        records.add(KIND_Y, (d, 2), (y[d], 5))

    # Broadcast values P(d, i) of every column
    scaled = []
    for column in range(COLUMNS):
        source = spectra_column(spectra, column, candidate, y)
        scaled.append([prescale(operands[d], source[d]) for d in range(DETECTORS)])
        for d in range(DETECTORS):
            records.add(KIND_BROADCAST_VALUE, (d, 2), (column, 2), (scaled[column][d], 5))

    # Exact sums of every entry, checked against the model's stored matrix
    stored = normal_matrix(spectra, candidate, y, operands)
    totals = {}
    for broadcast in range(COLUMNS):
        for partner in PARTNERS[broadcast]:
            lane = spectra_column(spectra, partner, candidate, y)
            totals[(broadcast, partner)] = accumulate(zip(scaled[broadcast], lane))
            key = (max(broadcast, partner), min(broadcast, partner))
            assert stored[key] == rshift_round(totals[(broadcast, partner)], MATRIX_SHIFT)

    # Blocks of each lane count with the spectra word in each of the six slots
    for lanes in LANE_COUNTS:
        for broadcast, partners in blocks(lanes):
            slots = [] if word_of(broadcast) is None else [word_of(broadcast)]
            for partner in partners:
                word = word_of(partner)
                if word is not None and word not in slots:
                    slots.append(word)
            assert len(slots) <= 6
            slot_digits = sum((slots[s] if s < len(slots) else UNUSED_SLOT) << (4 * (5 - s)) for s in range(6))
            records.add(KIND_BLOCK, (lanes, 1), (broadcast, 2), (len(partners), 1), (slot_digits, 6))
            for partner in partners:
                word = word_of(partner)
                if word is None:
                    select = Y_SELECT
                else:
                    half = candidate & 1 if word == AF_WORD else partner & 1
                    select = half << 4 | SLOT_WORDS[slots.index(word)]
                records.add(KIND_ENTRY, (partner, 2), (select, 2), (totals[(broadcast, partner)] & ACC_MASK, 10))

    # Basis words and the forward sums that the model forms from them
    for d in range(DETECTORS):
        for word in range(12):
            bank, address = basis_word(d, word)
            records.add(KIND_BASIS_WORD, (d, 2), (word, 1), (factors[512 * bank + address], 8))
    for column, total in enumerate(sums):
        records.add(KIND_BASIS_SUM, (column, 2), (total & ACC_MASK, 10))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=str(pathlib.Path(__file__).with_name("weight_vectors.hex")))
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--random", type=int, default=1500)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    spectra = make_spectra(1)
    factors = factor_words(spectra)
    records = Records()
    constants = Constants()
    all_columns = list(range(COLUMNS))

    # Medium event with the accuracy test's constants; its matrix also drives the array bench
    print("gen_weight_vectors: medium event")
    areas = make_event(generator, spectra, 1 << 20)
    q, y, sums, candidate, operands = event_records(
        records, generator, constants, spectra, factors, areas, [64] * DETECTORS, [400] * DETECTORS, all_columns, False)
    array_records(records, spectra, factors, candidate, y, sums, operands)

    # Dim event with negative fitted values, then a core reset between its variances
    print("gen_weight_vectors: dim event")
    areas = make_event(generator, spectra, 3000)
    gain = [generator.randrange(16, 4096) for _ in range(DETECTORS)]
    noise = [generator.randrange(1, 5000) for _ in range(DETECTORS)]
    event_records(records, generator, constants, spectra, factors, areas, gain, noise, [0, 17], True)

    # Saturated event at the largest scale
    print("gen_weight_vectors: saturated event")
    areas = [AREA_MAX] * DETECTORS
    gain = [generator.getrandbits(16) for _ in range(DETECTORS)]
    noise = [generator.randrange(1, NOISE_MAX + 1) for _ in range(DETECTORS)]
    event_records(records, generator, constants, spectra, factors, areas, gain, noise, [5, 16], False)

    # Blank event, where large noise reaches the variance limit
    print("gen_weight_vectors: blank event")
    noise = [generator.choice([1, 1 << 15, NOISE_MAX, generator.randrange(1, NOISE_MAX)]) for _ in range(DETECTORS)]
    event_records(records, generator, constants, spectra, factors, [0] * DETECTORS, [16] * DETECTORS, noise, [3], False)

    # Random requests over the whole input range
    print("gen_weight_vectors: random requests")
    random_records(records, generator, constants, arguments.random)

    header = "// kind and fields, as tb/unit/weight_unit_tb.sv and tb/unit/mac_array_tb.sv read them"
    pathlib.Path(arguments.output).write_text("\n".join([header] + records.lines) + "\n")
    counts = ", ".join(f"kind {kind:x} {count}" for kind, count in sorted(records.counts.items()))
    print(f"gen_weight_vectors: wrote {len(records.lines)} records to {arguments.output} ({counts})")


if __name__ == "__main__":
    main()
