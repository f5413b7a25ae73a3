"""Line-time model of the searches at full rate, against the reference banks.

Usage: python3 scripts/probes/search_lag.py [--lanes N] [--passes N] [IY,IY,... [HEIGHT,...]]
The lane count (6 by default) sets the passes of a search and their length, and --passes
overrides the passes for a size between those of two lane counts. With a sequence of latched row
offsets (and frame heights, 32 by default) it prints the least margin in lines between the last
read of a bank position 0 by a search and the start of the swath line that needs its new band
line, with and without the searches dropped at a fall. Without
arguments it runs every sequence of five offsets in 32-line frames and of four in frames of 32 and
48 lines, after two frames at zero, and prints the least margin with the drops and how many drops
a sequence did without, and the least margin without the drops. The constants are those of the
bench probes at six lanes (runs/flow-control-falls.rst): a pass takes 1,025 cycles and the shift
of three sums per lane, and a search ends 169 cycles after its last pass.
"""
import itertools
import sys

ARRIVAL = 75 / 1024.0
SEARCH = RELEASE = None


def set_size(lanes, passes=None):
    global SEARCH, RELEASE
    passes = passes or (81 + lanes - 1) // lanes
    cycles = 1025 + 3 * lanes
    SEARCH = (passes * cycles + 169) / 1024.0
    RELEASE = ((passes - 1) * cycles + 70) / 1024.0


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
    bare = None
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
            without = margin
            if dropped:
                without = least_margin(offsets, [32, 32] + list(heights), drop=False)[0]
                if without > 0:
                    spare += 1
            if bare is None or without < bare[0]:
                bare = (without, offsets, heights)
    print("%d sequences; least margin %.3f lines at offsets %s, heights %s; drops not needed: %d"
          % (runs, least[0], least[1], least[2], spare))
    print("without the drops: least margin %.3f lines at offsets %s, heights %s"
          % (bare[0], bare[1], bare[2]))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    size = {"--lanes": 6, "--passes": None}
    while arguments and arguments[0] in size:
        size[arguments[0]] = int(arguments[1])
        arguments = arguments[2:]
    set_size(size["--lanes"], size["--passes"])
    print("%.3f lines a search, %.3f to the release of position 0" % (SEARCH, RELEASE))
    if not arguments:
        sweep()
    else:
        offsets = [int(value) for value in arguments[0].split(",")]
        heights = [int(value) for value in arguments[1].split(",")] if len(arguments) > 1 else []
        heights += [32] * (len(offsets) - len(heights))
        for drop in (False, True):
            margin, dropped = least_margin(offsets, heights, drop)
            print("%s: least margin %.3f lines, dropped %s"
                  % ("with the drops" if drop else "without", margin, dropped))
