"""Line-time model of the searches at full rate, against the reference banks.

Usage: python3 scripts/probes/search_lag.py [--lanes N] [--passes N] [--jobs N]
       [IY,IY,... [HEIGHT,...]]
The lane count (6 by default) sets the passes of a search and their length, and --passes
overrides the passes for a size between those of two lane counts. With a sequence of latched row
offsets (and frame heights, 32 by default) it prints the least margin in lines between the last
read of a bank position 0 by a search and the start of the swath line that needs its new band
line, with and without the searches dropped at a fall. Without arguments it sweeps, after two
32-line frames at zero, every sequence of five offsets in 32-line frames, of four in frames of 32
and 48 lines, of five in 16-line frames (the last frame 16 or 32 lines), and of four in frames of
16, 32, 48 and 64 lines, on --jobs processes. For each set it prints the least margin with the
drops, how many sequences drop a search and how many drop one that could have run on its own,
and the least margin without the drops. The constants are those of the bench probes at six lanes
(runs/flow-control-falls.rst): a pass takes 1,025 cycles and the shift of three sums per lane,
and a search ends 169 cycles after its last pass. The drops follow the estimate of the
specification (Search), in 1/16 line, as dss_stream_ctrl and the model make it.
"""
import itertools
import multiprocessing
import sys

ARRIVAL = 75 / 1024.0
SEARCH = RELEASE = None
ESTIMATE = {}
DROP_PASSES = 14


def set_size(lanes, passes=None):
    global SEARCH, RELEASE
    passes = passes or (81 + lanes - 1) // lanes
    cycles = 1025 + 3 * lanes
    SEARCH = (passes * cycles + 169) / 1024.0
    RELEASE = ((passes - 1) * cycles + 70) / 1024.0
    ESTIMATE.update(drops=passes >= DROP_PASSES, arrival=2, guard=2,
                    search=-(-(passes * cycles + 169) // 64),
                    release=-(-((passes - 1) * cycles + 70) // 64))


class Sequence:
    def __init__(self, offsets, heights):
        self.frames = []
        line = 0
        for iy, height in zip(offsets, heights):
            self.frames.append((line, iy, line + 4 + iy))
            line += height
        self.total = line
        self.lasts = [first + 16 * n + 15 for (first, _, _), height in zip(self.frames, heights)
                      for n in range(height // 16)]
        span = self.total + 8
        self.iy = {}
        for output_line in range(-2, span):
            value = self.frames[0][1]
            for _, iy, marker in self.frames:
                if marker <= output_line:
                    value = iy
            self.iy[output_line] = value

        # rule 2: the pace limit never falls, and lines no output line of the frame reads go at
        # the next frame's pace
        self.limits = []
        self.opens = []
        highest = -self.total
        for swath_line in range(span):
            highest = max(highest, swath_line - 1 - self.iy[swath_line - 1])
            self.limits.append(highest)
            opens = []
            for index, (first, iy, marker) in enumerate(self.frames):
                if index and first <= swath_line and marker > swath_line - 1:
                    opens.append((marker - self.iy[swath_line - 1], swath_line - 1 - iy))
            self.opens.append(opens)

    def admitted(self, band_line):
        for swath_line, limit in enumerate(self.limits):
            if limit >= band_line:
                return swath_line
            for low, high in self.opens[swath_line]:
                if low <= band_line <= high:
                    return swath_line
        return None

    def needed(self, band_line):
        for swath_line in range(2, self.total + 8):
            output_line = swath_line - 2
            if output_line >= self.frames[0][2] and output_line - self.iy[output_line] >= band_line:
                return swath_line
        return None

    def latched(self, line):
        value = self.frames[0][1]
        for first, iy, _ in self.frames:
            if first <= line:
                value = iy
        return value


def estimate(sequence):
    # the searches that the estimate drops, and those that it starts after line B + 1
    drops = set()
    waits = set()
    if not ESTIMATE["drops"]:
        return drops, waits
    free = None
    for last in sequence.lasts[1:]:
        arrival = sequence.admitted(last)
        if arrival is None:
            break
        start = 16 * arrival + ESTIMATE["arrival"]
        if free is not None:
            start = max(start, free)
        if start < 16 * (last + 1):
            free = start + ESTIMATE["search"]
            continue
        waits.add(last)
        need = last + 19 + min(sequence.latched(max(last + 1, arrival)), 0)
        if start + ESTIMATE["release"] + ESTIMATE["guard"] > 16 * need:
            drops.add(last)
        else:
            free = start + ESTIMATE["search"]
    return drops, waits


def margin_of(sequence, dropped, waits):
    free = -sequence.total
    least = None
    for last in sequence.lasts[1:]:
        arrival = sequence.admitted(last)
        if arrival is None or last in dropped:
            continue
        start = arrival + ARRIVAL
        if last in waits:
            start = max(start, last + 1)
        start = max(start, free)
        free = start + SEARCH
        need = sequence.needed(last + 17)
        if need is not None and last + 17 < sequence.total:
            margin = need - start - RELEASE
            least = margin if least is None else min(least, margin)
    return least


def least_margin(offsets, heights, drop=True):
    sequence = Sequence(offsets, heights)
    dropped, waits = estimate(sequence)
    if not drop:
        dropped = set()
    return margin_of(sequence, dropped, waits), sorted(dropped)


def judge(item):
    offsets, heights = item
    sequence = Sequence(offsets, heights)
    dropped, waits = estimate(sequence)
    margin = margin_of(sequence, dropped, waits)
    without = margin
    spare = 0
    if dropped:
        without = margin_of(sequence, set(), waits)
        for last in dropped:
            kept = margin_of(sequence, dropped - {last}, waits)
            if kept is not None and kept >= 0:
                spare += 1
    return margin, without, len(dropped), spare, offsets, heights


def sets():
    return [
        ("five offsets in 32-line frames", [((32,) * 5, 5)]),
        ("four offsets in frames of 32 and 48 lines",
         [(heights + (32,), 4) for heights in itertools.product((32, 48), repeat=4)]),
        ("five offsets in 16-line frames",
         [((16,) * 5, 5), ((16, 16, 16, 16, 32), 5)]),
        ("four offsets in frames of 16, 32, 48 and 64 lines",
         [(heights + (32, 32), 4) for heights in itertools.product((16, 32, 48, 64), repeat=3)]),
    ]


def sequences(cases):
    for heights, free in cases:
        for tail in itertools.product(range(-4, 5), repeat=free):
            offsets = [0, 0] + list(tail) + [tail[-1]] * (len(heights) - free)
            yield offsets, [32, 32] + list(heights)


def sweep(jobs):
    with multiprocessing.Pool(jobs) as pool:
        for title, cases in sets():
            least = bare = None
            runs = holds = dropping = drops = spare_runs = spares = 0
            for margin, without, dropped, spare, offsets, heights in pool.imap_unordered(
                    judge, sequences(cases), chunksize=256):
                runs += 1
                holds += margin is not None and margin < 0
                dropping += dropped > 0
                drops += dropped
                spare_runs += spare > 0
                spares += spare
                if least is None or margin < least[0]:
                    least = (margin, offsets, heights)
                if bare is None or without < bare[0]:
                    bare = (without, offsets, heights)
            print("%s: %d sequences, %d held; least margin %.3f lines at offsets %s, heights %s"
                  % ((title, runs, holds) + least))
            print("  %d sequences drop %d searches; %d drop %d that could have run alone"
                  % (dropping, drops, spare_runs, spares))
            print("  without the drops: least margin %.3f lines at offsets %s, heights %s" % bare)
            sys.stdout.flush()


if __name__ == "__main__":
    arguments = sys.argv[1:]
    size = {"--lanes": 6, "--passes": None, "--jobs": 1}
    while arguments and arguments[0] in size:
        size[arguments[0]] = int(arguments[1])
        arguments = arguments[2:]
    set_size(size["--lanes"], size["--passes"])
    print("%.3f lines a search, %.3f to the release of position 0" % (SEARCH, RELEASE))
    if not arguments:
        sweep(size["--jobs"])
    else:
        offsets = [int(value) for value in arguments[0].split(",")]
        heights = [int(value) for value in arguments[1].split(",")] if len(arguments) > 1 else []
        heights += [32] * (len(offsets) - len(heights))
        for drop in (False, True):
            margin, dropped = least_margin(offsets, heights, drop)
            print("%s: least margin %.3f lines, dropped %s"
                  % ("with the drops" if drop else "without", margin, dropped))
