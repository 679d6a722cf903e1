"""Unweighted basis and inverse factors for the factor banks"""

import numpy as np

from memory_map import (CANDIDATES, DETECTORS, DYES, FACTOR_HEADER,
                        basis_word, inverse_af_entry, inverse_dye_entry,
                        low_word)

ENTRY_MAX = (1 << 17) - 1
BASIS_MAX = (1 << 15) - 1
LOW_BITS = 8
LOW_MAX = (1 << (LOW_BITS - 1)) - 1
SCALE_MAX = 31


def unweighted_factors(spectra):
    """Return (inverse dye block, candidate rows, dye basis, candidate basis).

    L is the Cholesky factor of A'A for the 16 dyes and one candidate, with
    A scaled to [0, 1), and M = L^-1. The basis Q = A M' has orthonormal
    columns. The dye parts of M and Q are the same for every candidate. A
    singular signature set gets a small diagonal load, so that the factor
    exists.
    """
    values = np.array(spectra, dtype=float) / 65536.0
    rows = []
    last_columns = []
    dye_block = None
    dye_basis = None
    for candidate in range(CANDIDATES):
        design = np.vstack([values[:DYES], values[DYES + candidate]]).T
        normal = design.T @ design
        normal += np.eye(DYES + 1) * (1e-9 * np.trace(normal) / (DYES + 1))
        inverse = np.linalg.inv(np.linalg.cholesky(normal))
        basis = design @ inverse.T
        if dye_block is None:
            dye_block = inverse[:DYES, :DYES]
            dye_basis = basis[:, :DYES]
        rows.append(inverse[DYES, :])
        last_columns.append(basis[:, DYES])
    return dye_block, rows, dye_basis, last_columns


def factor_scale(dye_block, rows):
    """Largest F with every entry of round(M * 2^F) inside 18 bits."""
    largest = max(np.abs(dye_block).max(), max(np.abs(row).max() for row in rows))
    scale = SCALE_MAX
    while scale > 0 and round(largest * 2.0 ** scale) > ENTRY_MAX:
        scale -= 1
    return scale


def basis_value(value):
    """Basis entry as signed Q0.15, saturated."""
    return max(-BASIS_MAX, min(BASIS_MAX, int(round(value * 32768.0)))) & 0xFFFF


def low_value(value):
    """Signed 8-bit remainder of a candidate basis entry below its Q0.15 word, in units of 2^-23."""
    high = half_value(basis_value(value), False)
    remainder = int(round((value * 32768.0 - high) * (1 << LOW_BITS)))
    return max(-LOW_MAX - 1, min(LOW_MAX, remainder)) & 0xFF


def factor_words(spectra):
    """Return the 1,536 factor words (bank a[10:9], address a[8:0])."""
    dye_block, rows, dye_basis, last_columns = unweighted_factors(spectra)
    scale = factor_scale(dye_block, rows)
    words = [0] * 1536

    # Store one 18-bit inverse factor entry a word, sign extended
    def put(bank, address, value):
        entry = max(-ENTRY_MAX, min(ENTRY_MAX, int(round(value * 2.0 ** scale))))
        words[512 * bank + address] = entry & 0xFFFFFFFF

    for row in range(DYES):
        for column in range(row + 1):
            put(*inverse_dye_entry(row, column), dye_block[row, column])
    for candidate in range(CANDIDATES):
        for column in range(DYES + 1):
            put(*inverse_af_entry(candidate, column), rows[candidate][column])

    # Store two basis values a word, low half first
    for d in range(DETECTORS):
        for word in range(12):
            if word < 8:
                low = dye_basis[d, 2 * word]
                high = dye_basis[d, 2 * word + 1]
            else:
                low = last_columns[2 * (word - 8)][d]
                high = last_columns[2 * (word - 8) + 1][d]
            bank, address = basis_word(d, word)
            words[512 * bank + address] = basis_value(low) | (basis_value(high) << 16)

    # Store the low parts of the candidate basis, four candidates a word, candidate 4k + j in byte j
    for d in range(DETECTORS):
        for word in range(CANDIDATES // 4):
            bank, address = low_word(d, word)
            packed = 0
            for byte in range(4):
                packed |= low_value(last_columns[4 * word + byte][d]) << (8 * byte)
            words[512 * bank + address] = packed
    words[FACTOR_HEADER] = scale
    return words


def entry_value(word):
    """Signed 18-bit entry of a factor word."""
    value = word & 0x3FFFF
    return value - (1 << 18) if value & 0x20000 else value


def byte_value(word, byte):
    """Signed 8-bit byte of a low word."""
    value = (word >> (8 * byte)) & 0xFF
    return value - (1 << 8) if value & 0x80 else value


def half_value(word, upper):
    """Signed 16-bit half of a basis word."""
    value = (word >> 16) & 0xFFFF if upper else word & 0xFFFF
    return value - (1 << 16) if value & 0x8000 else value
