"""Line-time model of the searches at six lanes and full rate, against the reference banks.

Usage: python3 scripts/probes/search_lag.py [IY,IY,... [HEIGHT,HEIGHT,...]]
With a sequence of latched row offsets (and frame heights, 32 by default) it prints the least
margin in lines between the last read of a bank position 0 by a search and the start of the swath
line that needs its new band line, with and without the searches dropped at a fall. Without
arguments it runs every sequence of five offsets in 32-line frames and of four in frames of 32 and
48 lines, after two frames at zero, and prints the least margin with the drops and how many drops
a sequence did without. The constants are those of the bench probes (runs/flow-control-falls.rst).
"""
import itertools
import sys

SEARCH = 14771 / 1024.0
RELEASE = 13629 / 1024.0
ARRIVAL = 75 / 1024.0


def drops_of(frames):
    drops = set()
    for index in range(1, len(frames)):
        line, iy = frames[index][:2]
        before = frames[index - 1]
        if before[1] - iy >= 7:
            drops.add(line - 1)
        elif index >= 2 and line - before[0] <= 32 and before[1] - iy >= 4:
            if frames[index - 2][1] - iy >= 8:
                drops.add(line - 1)
    return drops


def least_margin(offsets, heights, drop=True):
    frames = []
    line = 0
    for iy, height in zip(offsets, heights):
        frames.append((line, iy, line + 4 + iy))
        line += height
    total = line

    def iy_of(output_line):
        value = frames[0][1]
        for _, iy, marker in frames:
            if marker <= output_line:
                value = iy
        return value

    # rule 2: the pace limit never falls, and lines no output line of the frame reads go at the
    # next frame's pace
    limits = []
    highest = -total
    for swath_line in range(total + 8):
        highest = max(highest, swath_line - 1 - iy_of(swath_line - 1))
        limits.append(highest)

    def admitted(band_line):
        for swath_line in range(total + 8):
            if limits[swath_line] >= band_line:
                return swath_line
            for index, (first, iy, marker) in enumerate(frames):
                if index and first <= swath_line and marker > swath_line - 1 \
                        and marker - iy_of(swath_line - 1) <= band_line <= swath_line - 1 - iy:
                    return swath_line
        return None

    def needed(band_line):
        for swath_line in range(2, total + 8):
            output_line = swath_line - 2
            if output_line >= frames[0][2] and output_line - iy_of(output_line) >= band_line:
                return swath_line
        return None

    dropped = drops_of(frames) if drop else set()
    free = -total
    least = None
    lasts = [first + 16 * n + 15 for (first, _, _), height in zip(frames, heights)
             for n in range(height // 16)]
    for number, last in enumerate(lasts):
        if number == 0:
            continue
        arrival = admitted(last)
        if arrival is None or last in dropped:
            continue
        start = arrival + ARRIVAL
        if iy_of(arrival - 2) >= 0:
            start = max(start, last + 1)
        start = max(start, free)
        free = start + SEARCH
        need = needed(last + 17)
        if need is not None and last + 17 < total:
            margin = need - start - RELEASE
            least = margin if least is None else min(least, margin)
    return least, sorted(dropped)


def sweep():
    least = None
    spare = 0
    runs = 0
    cases = [((32,) * 5, 5)] + [(heights + (32,), 4)
                                for heights in itertools.product((32, 48), repeat=4)]
    for heights, free in cases:
        for tail in itertools.product(range(-4, 5), repeat=free):
            offsets = [0, 0] + list(tail) + [tail[-1]] * (5 - free)
            margin, dropped = least_margin(offsets, [32, 32] + list(heights))
            runs += 1
            if least is None or margin < least[0]:
                least = (margin, offsets, heights)
            if dropped and least_margin(offsets, [32, 32] + list(heights), drop=False)[0] > 0:
                spare += 1
    print("%d sequences; least margin %.3f lines at offsets %s, heights %s; drops not needed: %d"
          % (runs, least[0], least[1], least[2], spare))


if __name__ == "__main__":
    if len(sys.argv) == 1:
        sweep()
    else:
        offsets = [int(value) for value in sys.argv[1].split(",")]
        heights = [int(value) for value in sys.argv[2].split(",")] if len(sys.argv) > 2 else []
        heights += [32] * (len(offsets) - len(heights))
        for drop in (False, True):
            margin, dropped = least_margin(offsets, heights, drop)
            print("%s: least margin %.3f lines, dropped %s"
                  % ("with the drops" if drop else "without", margin, dropped))
