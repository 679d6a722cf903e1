#!/usr/bin/env python3
# Channel demand at global routing
"""Report the global router's demand across the cuts of every band, edge channel and opening of the
macro stack, from the guides that flow/route_guides.tcl writes."""

import argparse
import sys

import numpy as np

# Capacity of one gcell edge in tracks, as the router derated it on the 1.0 outline: its derated resources
# of each layer over the 21,849 gcells free of macros and keep-out in build p-f1 of commit 6b6f94a, where
# nearly every free gcell held rows. A gcell without rows gets the met1 tracks that the rails took
# (13.86 of 20.29 tracks a gcell were left to the router there).
ROW_CAPACITY = {"met1": 7.16, "met2": 9.37, "met3": 8.73, "met4": 5.95}
CHANNEL_MET1 = 7.16 * 20.29 / 13.86
HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")


class InputError(Exception):
    pass


def read_guides(path):
    macros, blockages, rows, guides = {}, [], [], []
    grid = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "grid":
                    grid = [int(value) for value in fields[1:6]]
                elif kind == "macro":
                    macros[fields[1].split(".")[0]] = [int(value) for value in fields[2:6]]
                elif kind == "blockage":
                    blockages.append([int(value) for value in fields[1:5]])
                elif kind == "row":
                    rows.append([int(value) for value in fields[1:5]])
                elif kind == "guide":
                    guides.append((fields[1], *[int(value) for value in fields[2:6]]))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise InputError("%s line %d is not a guide file line: %s" % (path, number, line.strip()))
    if grid is None or not macros or not rows or not guides:
        raise InputError("%s lacks the grid, macros, rows or guides" % path)
    return grid, macros, blockages, rows, guides


def coverage(boxes, step, nx, ny):
    """Share of each gcell that the boxes cover."""
    share = np.zeros((ny, nx))
    edges_x = np.arange(nx) * step
    edges_y = np.arange(ny) * step
    for x0, y0, x1, y1 in boxes:
        fx = np.clip(np.minimum(edges_x + step, x1) - np.maximum(edges_x, x0), 0, None) / step
        fy = np.clip(np.minimum(edges_y + step, y1) - np.maximum(edges_y, y0), 0, None) / step
        share += np.outer(fy, fx)
    return np.clip(share, 0, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="guide file of flow/route_guides.tcl")
    parser.add_argument("--growth", type=float, default=1.0, help="factor on the demand for wire growth")
    parser.add_argument("--target", type=float, default=75.0, help="acceptance, percent of the tracks")
    args = parser.parse_args()
    print("channel demand: reading %s" % args.guides, flush=True)
    step, nx, ny, die_x, die_y = 0, 0, 0, 0, 0
    grid, macros, blockages, rows, guides = read_guides(args.guides)
    step, nx, ny, die_x, die_y = grid

    # Count the wires across each gcell edge, horizontal layers at vertical cuts and the other way round
    across_x = {layer: np.zeros((ny, nx + 1)) for layer in HORIZONTAL}
    across_y = {layer: np.zeros((ny + 1, nx)) for layer in VERTICAL}
    for layer, x0, y0, x1, y1 in guides:
        i0, i1 = x0 // step, (x1 - 1) // step
        j0, j1 = y0 // step, (y1 - 1) // step
        if layer in HORIZONTAL and i1 > i0:
            across_x[layer][j0:j1 + 1, i0 + 1:i1 + 1] += 1
        elif layer in VERTICAL and j1 > j0:
            across_y[layer][j0 + 1:j1 + 1, i0:i1 + 1] += 1
    demand_h = sum(across_x.values())[:, :nx]
    demand_v = sum(across_y.values())[:ny, :]

    # Give each gcell its tracks: none under a macro or the keep-out, met1 less the rails' share on rows
    free = 1 - np.clip(coverage(list(macros.values()) + blockages, step, nx, ny), 0, 1)
    rowed = np.minimum(coverage(rows, step, nx, ny), free)
    capacity_h = free * ROW_CAPACITY["met3"] + rowed * ROW_CAPACITY["met1"] + (free - rowed) * CHANNEL_MET1
    capacity_v = free * (ROW_CAPACITY["met2"] + ROW_CAPACITY["met4"])
    print("channel demand: %d guides, %d x %d gcells of %.1f um" % (len(guides), nx, ny, step / 1000))
    print("channel demand: whole die %.1f%% of the horizontal and %.1f%% of the vertical tracks by this model" % (
        100 * demand_h.sum() / capacity_h.sum(), 100 * demand_v.sum() / capacity_v.sum()))

    # Find the macro rows and the bands between them
    tops = sorted({(box[1], box[3]) for box in macros.values()})
    stack = []
    for y0, y1 in tops:
        if stack and y0 < stack[-1][1]:
            stack[-1] = (min(stack[-1][0], y0), max(stack[-1][1], y1))
        else:
            stack.append((y0, y1))
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[3] for row in rows)
    bands = [(core_y0, stack[0][0])] + [(stack[k][1], stack[k + 1][0]) for k in range(len(stack) - 1)] + [(stack[-1][1], core_y1)]
    names = ["south edge", "south band", "lane band", "north edge"] if len(bands) == 4 else ["band %d" % k for k in range(len(bands))]
    scale = args.growth * 100 / args.target

    print("\nHorizontal wires across vertical cuts of each band, by the x spans of the macro edges beside it")
    print("%-11s %-15s %-15s %6s %6s %6s %6s %6s %6s" % ("band", "y (um)", "x (um)", "tracks", "mean", "worst", "mean%", "worst%", "needed"))
    for name, (y0, y1) in zip(names, bands):
        j = [k for k in range(ny) if y0 <= (k + 0.5) * step < y1]
        if not j:
            continue
        edges = sorted({value for box in macros.values() for value in (box[0], box[2])
                        if box[1] <= y1 + step and box[3] >= y0 - step} | {0, die_x})
        for x0, x1 in zip(edges, edges[1:]):
            i = [k for k in range(1, nx) if x0 < k * step < x1]
            if len(i) < 2:
                continue
            demand = demand_h[np.ix_(j, i)].sum(axis=0)
            capacity = capacity_h[np.ix_(j, i)].sum(axis=0)
            if capacity.mean() < 1:
                continue
            share = 100 * demand / np.maximum(capacity, 1)
            print("%-11s %6.1f-%-8.1f %6.0f-%-8.0f %6.0f %6.0f %6.0f %5.0f%% %5.0f%% %6.0f" % (
                name, y0 / 1000, y1 / 1000, x0 / 1000, x1 / 1000, np.median(capacity), demand.mean(), demand.max(),
                100 * demand.sum() / capacity.sum(), share.max(), demand.mean() * scale))

    print("\nVertical wires across horizontal cuts of each gap of a macro row")
    print("%-11s %-15s %-15s %6s %6s %6s %6s %6s %6s" % ("row", "x (um)", "y (um)", "tracks", "mean", "worst", "mean%", "worst%", "needed"))
    for number, (y0, y1) in enumerate(stack):
        inside = sorted(box for box in macros.values() if box[1] < y1 and box[3] > y0)
        edges = [0] + [value for box in inside for value in (box[0], box[2])] + [die_x]
        j = [k for k in range(1, ny) if y0 < k * step < y1]
        for x0, x1 in zip(edges[0::2], edges[1::2]):
            i = [k for k in range(nx) if x0 <= (k + 0.5) * step < x1]
            if not i:
                continue
            demand = demand_v[np.ix_(j, i)].sum(axis=1)
            capacity = capacity_v[np.ix_(j, i)].sum(axis=1)
            if capacity.mean() < 1:
                continue
            share = 100 * demand / np.maximum(capacity, 1)
            print("%-11s %6.0f-%-8.0f %6.0f-%-8.0f %6.0f %6.0f %6.0f %5.0f%% %5.0f%% %6.0f" % (
                "row %d" % number, x0 / 1000, x1 / 1000, y0 / 1000, y1 / 1000, np.median(capacity), demand.mean(),
                demand.max(), 100 * demand.sum() / capacity.sum(), share.max(), demand.mean() * scale))
    print("\nneeded: tracks for the mean demand times %.3f at %.0f%% of the tracks" % (args.growth, args.target))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print("channel demand: FAIL %s" % error)
        sys.exit(1)
