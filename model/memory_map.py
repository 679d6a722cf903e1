"""Memory maps of the spectra, factor and working banks"""

DETECTORS = 48
DYES = 16
CANDIDATES = 8
COLUMNS = 18
AF_COLUMN = 16
Y_COLUMN = 17

# Spectra banks (both u_spc0 and u_spc1)
AF_BASE = 384

# Factor banks: basis, inverse factor, header, scratch and dye copy
FACTOR_SCRATCH = 288
FACTOR_INVERSE = 384
FACTOR_AF_INVERSE = 448
FACTOR_HEADER = 511
DYE_COPY_END = 384

# Low parts of the candidate basis: detectors 0 to 42 in u_fac0 and u_fac1, 43 to 47 in u_fac2
LOW_SPLIT = 43
LOW_THIRD_BASE = 453
LOW_THIRD_OFFSET = 5

# Working banks
WEIGHT_BASE = 176
SOLUTION_BASE = 176
FORWARD_BASE = 200


def dye_word(detector, pair):
    """Spectra bank address of dyes 2*pair and 2*pair + 1 at a detector."""
    return 8 * detector + pair


def af_word(detector, candidate):
    """(bank, address, upper half) of a candidate's value at a detector."""
    return candidate >> 2, AF_BASE + 2 * detector + ((candidate >> 1) & 1), candidate & 1


def basis_word(detector, word):
    """(bank, address) of basis word 0..11 of a detector.

    Words 0 to 7 hold the dye basis columns 2k and 2k + 1, words 8 to 11
    the last column of candidates 2k and 2k + 1, low half first.
    """
    group = word >> 2
    within = word & 3
    return within >> 1, 6 * detector + 2 * group + (within & 1)


def low_address(detector):
    """u_fac0 and u_fac1 address of a detector's low words, detectors 0 to 42.

    The words fill the three free runs of both banks: 369 to 383, 435 to
    447 and 496 to 510.
    """
    if detector < 15:
        return 369 + detector
    if detector < 28:
        return 420 + detector
    return 468 + detector


def low_word(detector, word):
    """(bank, address) of low word 0 (candidates 0 to 3) or 1 (4 to 7) of a detector."""
    if detector < LOW_SPLIT:
        return word, low_address(detector)
    return 2, LOW_THIRD_BASE + LOW_THIRD_OFFSET * word + detector


def row_base(row):
    """First factor address of a dye row of the inverse factor."""
    return sum(k // 3 + 1 for k in range(row))


def inverse_dye_entry(row, column):
    """(bank, address) of inverse factor entry M(row, column), column <= row < 16."""
    return (row + column) % 3, FACTOR_INVERSE + row_base(row) + column // 3


def inverse_af_entry(candidate, column):
    """(bank, address) of entry M_c(16, column) of a candidate, column 0..16."""
    return (candidate + column) % 3, FACTOR_AF_INVERSE + 6 * candidate + column // 3


def column_start(column):
    """Working bank address of the diagonal entry of a column."""
    return 18 * column - column * (column - 1) // 2


def matrix_entry(row, column):
    """Working bank address of entry (row, column), column <= row <= 17."""
    return column_start(column) + row - column


def factor_class(row, column):
    """0 when L(row, column) is kept in u_wkn and u_fac0, 1 in u_wkl and u_fac1."""
    return (row - column - 1) & 1


def column_half(column):
    """First scratch offset of a factor column in each factor copy bank."""
    return sum((18 - k) // 2 for k in range(column))


def scratch_entry(row, column):
    """(bank, address) of the scratch copy of L(row, column), row > column."""
    position = row - column - 1
    return position & 1, FACTOR_SCRATCH + column_half(column) + (position >> 1)


def dye_copy(detector, pair):
    """u_fac2 address of the copy of a dye word."""
    return 8 * detector + pair


def factor_reserved(address):
    """True for factor word addresses that the dye copy occupies."""
    return (address >> 9) == 2 and (address & 511) < DYE_COPY_END
