#!/usr/bin/env python3
"""Reference model and stimulus for the resampler unit testbench.

Writes, into the output folder, one hexadecimal word per line:
  stim.hex    per accepted pixel: bits 31:16 idle cycles before it, 7:0 pixel
  lines.hex   per line: 26 line out, 25 top clamp, 24:21 ix, 20:17 fx, 16:13 fy, 12:0 tag
  expect.hex  per output pixel: 55:32 index of the pixel that releases it, 30:18 tag,
              17:8 column, 7:0 pixel
  params.hex  pixel, line and output counts, then the first pixel, line and output
              of the second segment and the idle cycles before the reset between them
The stimulus is two segments, each starting from line 0 after a core reset.
"""

import argparse
import math
import os
import random
from fractions import Fraction

WIDTH = 1024
TAG_BITS = 13

# the specification's table, checked below against the kernel it is derived from
TABLE = [
    (0, 128, 0, 0), (-4, 127, 5, 0), (-6, 123, 12, -1), (-8, 118, 20, -2),
    (-9, 111, 29, -3), (-9, 102, 39, -4), (-9, 93, 50, -6), (-9, 83, 61, -7),
    (-8, 72, 72, -8), (-7, 61, 83, -9), (-6, 50, 93, -9), (-4, 39, 102, -9),
    (-3, 29, 111, -9), (-2, 20, 118, -8), (-1, 12, 123, -6), (0, 5, 127, -4),
]


def kernel(x):
    a = Fraction(-1, 2)
    x = abs(x)
    if x <= 1:
        return (a + 2) * x ** 3 - (a + 3) * x ** 2 + 1
    if x < 2:
        return a * x ** 3 - 5 * a * x ** 2 + 8 * a * x - 4 * a
    return Fraction(0)


def round_away(value):
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def derived_table():
    rows = []
    for phase in range(9):
        t = Fraction(phase, 16)
        weights = [round_away(128 * kernel(d)) for d in (t + 1, t, 1 - t, 2 - t)]
        weights[1] = 128 - weights[0] - weights[2] - weights[3]
        rows.append(tuple(weights))
    for phase in range(9, 16):
        rows.append(tuple(reversed(rows[16 - phase])))
    return rows


def output_line(lines, g, fx, fy, ix):
    """Output line g before the final clamp, from the swath lines of one segment."""
    def pixel(s, u):
        return lines[max(s, 0)][min(max(u, 0), WIDTH - 1)]

    def sample(u):
        total = sum(TABLE[fy][i] * pixel(g - 1 + i, u) for i in range(4))
        return (total + 64) >> 7

    samples = {}
    result = []
    for x in range(WIDTH):
        total = 0
        for i in range(4):
            u = min(max(x + ix - 1 + i, 0), WIDTH - 1)
            if u not in samples:
                samples[u] = sample(u)
            total += TABLE[fx][i] * samples[u]
        result.append((total + 64) >> 7)
    return result


def line_pixels(rng, kind):
    if kind == 'extreme':
        return [rng.choice((0, 255)) for _ in range(WIDTH)]
    if kind == 'flat':
        return [rng.randrange(256)] * WIDTH
    if kind == 'dark':
        return [rng.randrange(12) for _ in range(WIDTH)]
    return [rng.randrange(256) for _ in range(WIDTH)]


def gap(rng, col, busy):
    if busy:
        return 0
    draw = rng.random()
    if col == 0 and draw < 0.3:
        return rng.randrange(20, 3000)
    if col < 8 and draw < 0.2:
        return rng.randrange(1, 40)
    if draw < 0.0005:
        return rng.randrange(200, 3000)
    if draw < 0.04:
        return rng.randrange(4, 30)
    if draw < 0.15:
        return rng.randrange(1, 4)
    return 0


def segment(rng, count, pixels_last, combos):
    """One segment: swath lines, settings, pixel stream and expected outputs."""
    lines = []
    settings = []
    for s in range(count):
        kind = rng.choices(('random', 'extreme', 'flat', 'dark'), (6, 2, 1, 1))[0]
        lines.append(line_pixels(rng, kind))
        if combos and s >= 2:
            fx, ix = combos.pop()
        else:
            fx, ix = rng.randrange(16), rng.randrange(-4, 5)
        settings.append({'out': s >= 2, 'top': s == 2, 'ix': ix, 'fx': fx,
                         'fy': (s * 7 + rng.randrange(2)) % 16,
                         'tag': rng.randrange(1 << TAG_BITS)})
    stream = []
    for s in range(count):
        busy = rng.random() < 0.25
        width = pixels_last if s == count - 1 else WIDTH
        for u in range(width):
            stream.append((gap(rng, u, busy and u != 0), lines[s][u]))
    outputs = []
    for s in range(2, count):
        setting = settings[s]
        result = output_line(lines, s - 2, setting['fx'], setting['fy'], setting['ix'])
        for x in range(WIDTH):
            if x + 6 < WIDTH:
                trigger = s * WIDTH + x + 6
            else:
                trigger = (s + 1) * WIDTH + x + 6 - WIDTH
            if trigger < len(stream):
                outputs.append((trigger, setting['tag'], x, result[x]))
    return lines, settings, stream, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--lines', type=int, default=150)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    assert derived_table() == TABLE

    combos = [(fx, ix) for fx in range(16) for ix in range(-4, 5)]
    rng.shuffle(combos)
    first = segment(rng, 4, rng.randrange(300, 900), [])
    second = segment(rng, args.lines, WIDTH, combos)
    assert not combos or args.lines < 146

    os.makedirs(args.out, exist_ok=True)
    stream = first[2] + second[2]
    settings = first[1] + second[1]
    offset = len(first[2])
    raw = first[3] + [(t + offset, tag, x, p) for t, tag, x, p in second[3]]
    outputs = [(t, tag, x, min(max(p, 0), 255)) for t, tag, x, p in raw]
    with open(os.path.join(args.out, 'stim.hex'), 'w') as f:
        for idle, value in stream:
            f.write('%08x\n' % (min(idle, 0xffff) << 16 | value))
    with open(os.path.join(args.out, 'lines.hex'), 'w') as f:
        for s in settings:
            word = (s['out'] << 26 | s['top'] << 25 | (s['ix'] & 15) << 21 |
                    s['fx'] << 17 | s['fy'] << 13 | s['tag'])
            f.write('%08x\n' % word)
    with open(os.path.join(args.out, 'expect.hex'), 'w') as f:
        for trigger, tag, x, value in outputs:
            f.write('%016x\n' % (trigger << 32 | tag << 18 | x << 8 | value))
    with open(os.path.join(args.out, 'params.hex'), 'w') as f:
        for value in (len(stream), len(settings), len(outputs), offset, len(first[1]),
                      len(first[3]), rng.randrange(0, 13)):
            f.write('%08x\n' % value)
    print('resampler vectors: %d pixels, %d lines, %d outputs (%d clamped to 0, %d to 255), seed %d'
          % (len(stream), len(settings), len(outputs), sum(1 for r in raw if r[3] < 0),
             sum(1 for r in raw if r[3] > 255), args.seed))


if __name__ == '__main__':
    main()
