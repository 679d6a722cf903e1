"""Cycle schedule of one event"""

from orientation import blocks

DETECTORS = 48
READ_LATENCY = 3
LANE_LATENCY = 3
PRESCALE_LATENCY = 2
VARIANCE_LATENCY = 2
RECIP_LATENCY = 5
SCALE_LATENCY = 2
CHAIN_EXIT = 1
SQUARE_WAIT = 4
COLUMNS = 17
ROWS = 18
BASIS_COLUMNS = 24
CANDIDATES = 8


def ceil_div(a, b):
    return -(-a // b)


def load_cycles():
    """Read word 0 and the 48 areas, OR them and register q."""
    return 49 + READ_LATENCY


def forward_lanes(lanes):
    """Basis columns a block: four basis words a cycle."""
    return min(lanes, 8)


def low_lanes(lanes):
    """Candidates a low block: four low parts a word, one or two words a cycle."""
    return 4 * (forward_lanes(lanes) // 4)


def low_blocks(lanes):
    """Blocks over the low parts of the candidate basis, ahead of the basis blocks.

    Their sums stay in the drain and write no working bank word, so they
    take no write-port cycle.
    """
    return ceil_div(CANDIDATES, low_lanes(lanes))


def projection_cycles(lanes):
    """Low and basis blocks, back to back, until the last capture."""
    count = low_blocks(lanes) + ceil_div(BASIS_COLUMNS, forward_lanes(lanes))
    return READ_LATENCY + DETECTORS * count + LANE_LATENCY


def candidate_cycles(lanes):
    """Drain the last block one sum a cycle, then write z(16)."""
    last = BASIS_COLUMNS - forward_lanes(lanes) * (ceil_div(BASIS_COLUMNS, forward_lanes(lanes)) - 1)
    return last + 2


def initial_rounds():
    """Rounds of six columns for x0 = M'z: (first column, terms).

    A round lasts at least six cycles, the time its six results take to
    drain, so the last round starts one term early with its lanes idle.
    """
    return [(first, max(COLUMNS - first, 6)) for first in range(0, COLUMNS, 6)]


def initial_cycles():
    """x0 rounds back to back, then the drain of the last round."""
    terms = sum(count for _, count in initial_rounds())
    last = COLUMNS - initial_rounds()[-1][0]
    return READ_LATENCY + terms + LANE_LATENCY + last + 1


def fitted_pairs(lanes):
    """Detectors a round: a lane pair each, six spectra words a cycle."""
    return min(lanes // 2, 6)


def fitted_round(lanes):
    """Eight dye words, then the AF words two a cycle."""
    return 8 + ceil_div(fitted_pairs(lanes), 2)


def fitted_cycles(lanes, weights):
    """Fitted-signal rounds; the weights follow the last round's drain.

    The first pair leaves the result chain in the cycle after the capture.
    """
    pairs = fitted_pairs(lanes)
    rounds = ceil_div(DETECTORS, pairs)
    capture = READ_LATENCY + rounds * fitted_round(lanes) + LANE_LATENCY - 1 + CHAIN_EXIT
    if weights:
        return capture + pairs + VARIANCE_LATENCY + RECIP_LATENCY + 2
    return capture + pairs + SQUARE_WAIT


def matrix_cycles(lanes):
    """Normal-matrix blocks, back to back, and the last block's drain."""
    table = blocks(lanes)
    start = READ_LATENCY + PRESCALE_LATENCY
    capture = start + DETECTORS * len(table) + LANE_LATENCY - 1
    return capture + len(table[-1][1]) + 1


def cholesky_lanes(lanes):
    """Reading lanes of a Cholesky round; one more lane takes the pivot."""
    return min(lanes - 1, 6)


def round_drain(lanes):
    """Cycles in which a round's sums leave the result chain, a lane pair a cycle.

    The pivot lane is lane 0 and the reading lanes follow it.
    """
    return ceil_div(cholesky_lanes(lanes) + 1, 2)


def round_length(lanes, column):
    """Cycles of a round: the load and one per term, padded so that its
    sums leave the chain before the next capture and the pivot."""
    return max(column + 1, round_drain(lanes) + 1)


def cholesky_columns(lanes):
    """Per column: (round start, pivot cycle, last write) from the phase start."""
    reading = cholesky_lanes(lanes)

    # Prefetch column 0 two entries a cycle before the first round
    start = ceil_div(ROWS, 2) + READ_LATENCY
    columns = []
    for column in range(COLUMNS):
        entries = ROWS - 1 - column
        rounds = ceil_div(entries, reading)
        pivot = start + (rounds - 1) * round_length(lanes, column) + column + LANE_LATENCY
        last_write = pivot + RECIP_LATENCY + SCALE_LATENCY + ceil_div(entries, 2)
        columns.append((start, pivot, last_write))
        start = last_write + READ_LATENCY
    return columns


def cholesky_cycles(lanes):
    return cholesky_columns(lanes)[-1][2] + 1


def pivot_latency(lanes):
    """Cycles from each final pivot to the last scaled entry's write."""
    return [last_write - pivot for _, pivot, last_write in cholesky_columns(lanes)]


def solve_rows():
    """Back substitution, rows 16 to 0 on two lanes: (ld, x ready) a row.

    x(i) is stored when the entry scaler gives it, SCALE_LATENCY cycles
    after the row's final sum, and a row can take it in the next cycle.
    """
    ready = {}
    start = {}
    for row in range(COLUMNS - 1, -1, -1):
        earliest = READ_LATENCY
        if row + 2 < COLUMNS:
            earliest = max(earliest, start[row + 2] + (COLUMNS - 1 - (row + 2)) + 1)
        for m in range(row + 1, COLUMNS):
            earliest = max(earliest, ready[m] - (COLUMNS - m))
        start[row] = earliest
        final = earliest + (COLUMNS - 1 - row) + LANE_LATENCY
        ready[row] = final + SCALE_LATENCY + 1
    return start, ready


def solve_cycles():
    """Rows to the write of x(0)'s abundance operand, in the cycle after x(0) is stored."""
    return solve_rows()[1][0] + 2


RESULT_WORDS = 20


def cycles_per_event(lanes):
    """Cycles of each phase for a lane count; the sum is the event total."""
    if not 6 <= lanes <= 10:
        raise ValueError("lanes is 6 to 10")
    phases = {
        "load": load_cycles(),
        "projection": projection_cycles(lanes),
        "candidate": candidate_cycles(lanes),
        "initial": initial_cycles(),
    }
    for index in (1, 2):
        phases[f"pass{index}_fitted"] = fitted_cycles(lanes, True)
        phases[f"pass{index}_matrix"] = matrix_cycles(lanes)
        phases[f"pass{index}_cholesky"] = cholesky_cycles(lanes)
        phases[f"pass{index}_solve"] = solve_cycles()
    phases["residual"] = fitted_cycles(lanes, False)
    phases["result"] = RESULT_WORDS
    return phases


def main():
    names = list(cycles_per_event(8))
    print("phase".ljust(18) + "".join(f"{lanes:>8}" for lanes in (6, 8, 10)))
    tables = {lanes: cycles_per_event(lanes) for lanes in (6, 8, 10)}
    for name in names:
        print(name.ljust(18) + "".join(f"{tables[lanes][name]:>8}" for lanes in (6, 8, 10)))
    print("total".ljust(18) + "".join(f"{sum(tables[lanes].values()):>8}" for lanes in (6, 8, 10)))
    print("pivot latency, lanes 8:", pivot_latency(8))


if __name__ == "__main__":
    main()
