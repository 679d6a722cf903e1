"""Bit-accurate datapath of the unmixing engine"""

from memory_map import (AF_COLUMN, CANDIDATES, COLUMNS, DETECTORS, DYES,
                        FACTOR_HEADER, Y_COLUMN, basis_word,
                        inverse_af_entry, inverse_dye_entry, low_word)
from factor import LOW_BITS, byte_value, entry_value, half_value
from orientation import PARTNERS
from recip import recip

ACC_BITS = 40
Y_LIMIT = 65535
FORWARD_SHIFT = 17
MATRIX_SHIFT = 7
PIVOT_FLOOR = 1 << 18
FACTOR_FRACTION = 17
VARIANCE_LIMIT = (1 << 39) - 1
WEIGHT_DROP = 17
WEIGHT_FLOOR = 16
SOLUTION_FRACTION = 13
SUBSTITUTION_FRACTION = SOLUTION_FRACTION - 1

# Status bits of result word 0, bits [31:24]
STATUS_PIVOT_CLAMPED = 0x01
STATUS_RECIP_SATURATED = 0x02
STATUS_RANGE_SATURATED = 0x04
STATUS_WEIGHT_LIMITED = 0x08


class Status:
    """Sticky status flags of one event."""

    def __init__(self):
        self.bits = 0

    def set(self, bit, condition=True):
        if condition:
            self.bits |= bit


def rshift_round(value, shift):
    """value * 2^-shift, rounded half up; a negative shift multiplies."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits, status=None):
    """Clamp to a signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    clamped = min(high, max(low, value))
    if status is not None and clamped != value:
        status.set(STATUS_RANGE_SATURATED)
    return clamped


def accumulate(terms):
    """Exact sum of products, checked against the 40-bit accumulator."""
    total = 0
    for a, b in terms:
        assert -(1 << 17) <= a < (1 << 17) and -(1 << 17) <= b < (1 << 17), (a, b)
        total += a * b
        assert -(1 << (ACC_BITS - 1)) <= total < (1 << (ACC_BITS - 1)), total
    return total


def check_acc(value):
    """Assert that a value fits the signed 40-bit accumulator."""
    assert -(1 << (ACC_BITS - 1)) <= value < (1 << (ACC_BITS - 1)), value
    return value


def event_scale(areas):
    """Return (q, y): the internal scale and the scaled areas."""
    peak_bits = 0
    for area in areas:
        peak_bits |= area
    q = peak_bits.bit_length() - 16
    y = [min(Y_LIMIT, rshift_round(area, q)) for area in areas]
    return q, y


def spectra_column(spectra, column, candidate, y):
    """Values of one matrix column over the detectors."""
    if column < DYES:
        return spectra[column]
    if column == AF_COLUMN:
        return spectra[DYES + candidate]
    return y


def projection(factor_words, y):
    """Sums z = Q'y for the 16 dye and 8 candidate basis columns."""
    sums = []
    for column in range(DYES + CANDIDATES):
        word = column // 2 if column < DYES else 8 + (column - DYES) // 2
        terms = []
        for d in range(DETECTORS):
            bank, address = basis_word(d, word)
            terms.append((y[d], half_value(factor_words[512 * bank + address], column & 1)))
        sums.append(accumulate(terms))
    return sums


def low_projection(factor_words, y):
    """Sums of y times the low parts of the 8 candidate basis columns."""
    sums = []
    for candidate in range(CANDIDATES):
        terms = []
        for d in range(DETECTORS):
            bank, address = low_word(d, candidate >> 2)
            terms.append((y[d], byte_value(factor_words[512 * bank + address], candidate & 3)))
        sums.append(accumulate(terms))
    return sums


def combine(sums, low_sums):
    """Add each candidate's low sum, rounded by 2^-8, to its basis sum."""
    combined = list(sums[:DYES])
    for candidate in range(CANDIDATES):
        combined.append(check_acc(sums[DYES + candidate] + rshift_round(low_sums[candidate], LOW_BITS)))
    return combined


def unweighted_fit(factor_words, sums, status):
    """Return (candidate, x0, z) from the combined sums and inverse factors."""
    scale = factor_words[FACTOR_HEADER] & 31

    def dye_entry(row, column):
        bank, address = inverse_dye_entry(row, column)
        return entry_value(factor_words[512 * bank + address])

    def af_entry(candidate, column):
        bank, address = inverse_af_entry(candidate, column)
        return entry_value(factor_words[512 * bank + address])

    # Pick the candidate with the largest last basis sum
    last = sums[DYES:]
    chosen = max(range(CANDIDATES), key=lambda c: (abs(last[c]), -c))
    z = [saturate(rshift_round(total, FORWARD_SHIFT), 18, status) for total in sums[:DYES]]
    z.append(saturate(rshift_round(last[chosen], FORWARD_SHIFT), 18, status))

    # Back products x0 = M' z for the chosen candidate
    x0 = []
    for column in range(DYES + 1):
        terms = [(dye_entry(m, column), z[m]) for m in range(column, DYES)]
        terms.append((af_entry(chosen, column), z[DYES]))
        x0.append(saturate(rshift_round(accumulate(terms), scale - 2), 18, status))
    return chosen, x0, z


def fitted_signal(spectra, candidate, x, status=None):
    """Fitted signal per detector from the even and odd lanes of a pair."""
    fitted = []
    for d in range(DETECTORS):
        even = [(spectra[2 * k][d], x[2 * k]) for k in range(DYES // 2)]
        even.append((spectra[DYES + candidate][d], x[AF_COLUMN]))
        odd = [(spectra[2 * k + 1][d], x[2 * k + 1]) for k in range(DYES // 2)]
        total = rshift_round(accumulate(even), 16) + rshift_round(accumulate(odd), 16)
        fitted.append(saturate(total, 18, status))
    return fitted


def variance(gain, noise, fitted, q, status):
    """V = 16 gain max(f, 0) + noise 2^(8 - q), saturated below 2^39."""
    value = ((gain * max(fitted, 0)) << 4) + (noise << (8 - q))
    status.set(STATUS_WEIGHT_LIMITED, value > VARIANCE_LIMIT)
    return min(value, VARIANCE_LIMIT)


def weights(gain, noise, fitted, q, status):
    """Return the weight operands w_op(d), from 16 to 2^16.

    A weight more than 2^12 below the largest is raised to the floor of 16,
    so that every detector keeps a share of the normal matrix that the
    18-bit factor can still resolve.
    """
    results = []
    for d in range(DETECTORS):
        mant, exp, flag = recip(variance(gain[d], noise[d], fitted[d], q, status), 0)
        status.set(STATUS_RECIP_SATURATED, flag)
        results.append((mant, exp))
    largest = max(exp for _, exp in results)
    operands = []
    for mant, exp in results:
        drop = largest - exp + 1
        operand = 0 if drop > WEIGHT_DROP else rshift_round(mant, drop)
        status.set(STATUS_WEIGHT_LIMITED, operand < WEIGHT_FLOOR)
        operands.append(max(operand, WEIGHT_FLOOR))
    return operands


def prescale(weight, value):
    """Broadcast operand w_op(d) v(d) 2^-15, rounded."""
    return (weight * value + (1 << 14)) >> 15


def normal_matrix(spectra, candidate, y, weight):
    """Weighted normal matrix with A'Wy and y'Wy, stored 32-bit values."""
    stored = {}
    for broadcast in range(COLUMNS):
        source = spectra_column(spectra, broadcast, candidate, y)
        scaled = [prescale(weight[d], source[d]) for d in range(DETECTORS)]
        for partner in PARTNERS[broadcast]:
            lane = spectra_column(spectra, partner, candidate, y)
            total = accumulate(zip(scaled, lane))
            key = (max(broadcast, partner), min(broadcast, partner))
            assert key not in stored
            stored[key] = rshift_round(total, MATRIX_SHIFT)
    return stored


def equilibrate(stored):
    """Return (exponents, Q0.17 lower triangle) of the scaled matrix."""
    exponents = [(stored[(i, i)].bit_length() + 1) // 2 for i in range(COLUMNS)]
    scaled = {}
    for (row, column), value in stored.items():
        if column == Y_COLUMN:
            continue
        shifted = rshift_round(value, exponents[row] + exponents[column] - FACTOR_FRACTION)
        scaled[(row, column)] = min(shifted, (1 << 17) - 1)
    return exponents, scaled


def scale_entry(value, mant, exp, status):
    """value * mant * 2^(exp + 1), rounded and saturated to 18 bits."""
    return saturate(rshift_round(value * mant, -exp - 1), 18, status)


def cholesky(scaled, status):
    """Left-looking Cholesky of the augmented matrix; row 17 gives z."""
    factor = {}
    inverse_diagonal = []
    for column in range(COLUMNS - 1):
        sums = {}
        for row in range(column, COLUMNS):
            terms = [(factor[(row, m)], factor[(column, m)]) for m in range(column)]
            sums[row] = check_acc((scaled[(row, column)] << FACTOR_FRACTION) - accumulate(terms))

        # Clamp a small pivot to the floor
        pivot = sums[column]
        if pivot <= PIVOT_FLOOR:
            status.set(STATUS_PIVOT_CLAMPED)
            pivot = PIVOT_FLOOR
        mant, exp, flag = recip(pivot, 1)
        status.set(STATUS_RECIP_SATURATED, flag)
        inverse_diagonal.append((mant, exp))

        # Scale the column by 1/sqrt(pivot)
        for row in range(column + 1, COLUMNS):
            unscaled = saturate(rshift_round(sums[row], FACTOR_FRACTION), 18, status)
            factor[(row, column)] = scale_entry(unscaled, mant, exp, status)
    return factor, inverse_diagonal


def back_substitution(factor, inverse_diagonal, status):
    """Solve L' x = z with x signed, SOLUTION_FRACTION fraction bits."""
    solution = [0] * (COLUMNS - 1)
    for row in range(COLUMNS - 2, -1, -1):
        terms = [(factor[(m, row)], solution[m]) for m in range(row + 1, COLUMNS - 1)]
        total = check_acc((factor[(Y_COLUMN, row)] << SOLUTION_FRACTION) - accumulate(terms))
        value = saturate(rshift_round(total, FACTOR_FRACTION + SOLUTION_FRACTION - SUBSTITUTION_FRACTION), 18, status)
        mant, exp = inverse_diagonal[row]
        shift = SUBSTITUTION_FRACTION - SOLUTION_FRACTION - exp - 1
        solution[row] = saturate(rshift_round(value * mant, shift), 18, status)
    return solution


def solution_operands(solution, exponents, status):
    """Abundance operands in scaled-area units for the fitted signal."""
    return [saturate(rshift_round(solution[i], exponents[i] - exponents[Y_COLUMN] + SOLUTION_FRACTION - 16), 18, status)
            for i in range(COLUMNS - 1)]


def weighted_pass(spectra, candidate, y, x, gain, noise, q, status):
    """One reweighting pass; returns (x operands, solution, exponents)."""
    fitted = fitted_signal(spectra, candidate, x, status)
    weight = weights(gain, noise, fitted, q, status)
    stored = normal_matrix(spectra, candidate, y, weight)
    exponents, scaled = equilibrate(stored)
    factor, inverse_diagonal = cholesky(scaled, status)
    solution = back_substitution(factor, inverse_diagonal, status)
    return solution_operands(solution, exponents, status), solution, exponents


def residual(spectra, candidate, y, x, status):
    """Sum of (y - f)^2 over the detectors, exact."""
    fitted = fitted_signal(spectra, candidate, x, status)
    total = 0
    for d in range(DETECTORS):
        difference = saturate(y[d] - fitted[d], 18, status)
        total += difference * difference
    return total


def residual_word(total, q):
    """Residual in area units squared as M 2^(E - 16): [31:26] E, [25:0] M."""
    value = rshift_round(total, -(2 * q + 16)) if 2 * q + 16 >= 0 else total >> -(2 * q + 16)
    exponent = max(0, value.bit_length() - 26)
    return (exponent << 26) | (value >> exponent)


def abundance_word(solution, exponent, exponent_y, q, status):
    """Abundance in area units, signed Q25.6."""
    value = saturate(rshift_round(solution, exponent - exponent_y - q - 22 + SOLUTION_FRACTION), 32, status)
    return value & 0xFFFFFFFF


def fit(spectra, factor_words, gain, noise, areas):
    """Run the whole algorithm on one event; returns a dict of results."""
    status = Status()
    q, y = event_scale(areas)
    sums = combine(projection(factor_words, y), low_projection(factor_words, y))
    candidate, x, z = unweighted_fit(factor_words, sums, status)
    initial = list(x)
    for _ in range(2):
        x, solution, exponents = weighted_pass(spectra, candidate, y, x, gain, noise, q, status)
    total = residual(spectra, candidate, y, x, status)
    abundances = [abundance_word(solution[i], exponents[i], exponents[Y_COLUMN], q, status)
                  for i in range(COLUMNS - 1)]
    return {
        "q": q,
        "y": y,
        "sums": sums,
        "candidate": candidate,
        "initial": initial,
        "operands": x,
        "solution": solution,
        "exponents": exponents,
        "residual": total,
        "residual_word": residual_word(total, q),
        "abundances": abundances,
        "status": status.bits,
    }
