"""Normal-matrix blocks of an array split between two bands"""

import itertools
import sys
from functools import lru_cache

from orientation import PARTNERS, blocks, word_of

COLUMNS = len(PARTNERS)
BLOCK_CYCLES = 48


def fewest_blocks(broadcast, side_lanes, side_words, sides):
    """Fewest blocks that cover a broadcast column's partners in any order.

    A block has up to `sides` sides. Each side holds at most `side_lanes`
    partners, whose words and the broadcast's own word come to at most
    `side_words` spectra words.
    """
    partners = PARTNERS[broadcast]
    own = word_of(broadcast)

    def side_fits(chosen):
        words = {word_of(partners[index]) for index in chosen} - {None}
        if own is not None:
            words.add(own)
        return len(words) <= side_words

    # List every side that fits, then every block of up to `sides` disjoint sides
    fitting = []
    for size in range(1, side_lanes + 1):
        for chosen in itertools.combinations(range(len(partners)), size):
            if side_fits(chosen):
                fitting.append(sum(1 << index for index in chosen))
    shapes = set(fitting)
    for _ in range(sides - 1):
        shapes |= {a | b for a in shapes for b in fitting if not a & b}
    shapes = sorted(shapes, key=lambda mask: -bin(mask).count("1"))

    @lru_cache(maxsize=None)
    def cover(left):
        if not left:
            return 0
        lowest = left & -left
        return min(1 + cover(left & ~mask) for mask in shapes if mask & lowest and mask & left == mask)

    return cover((1 << len(partners)) - 1)


def main():
    # Check the search against the block table of the algorithm document
    table = len(blocks(8))
    whole = sum(fewest_blocks(column, 8, 6, 1) for column in range(COLUMNS))
    print(f"split blocks: eight lanes and six words, table order {table} blocks, any order {whole}")
    if whole > table:
        sys.exit("split blocks: the search gives more blocks than the ordered table")

    for side_lanes, side_words in ((4, 3), (5, 3), (4, 4)):
        count = sum(fewest_blocks(column, side_lanes, side_words, 2) for column in range(COLUMNS))
        extra = 2 * (count - table) * BLOCK_CYCLES
        print(f"split blocks: two sides of {side_lanes} lanes and {side_words} words, {count} blocks, "
              f"{extra:+d} cycles an event against the table")


if __name__ == "__main__":
    main()
