#!/usr/bin/env python3
"""usage: fit_model.py CASE OUTDIR   (CASE is main or burst)"""
import os
import random
import sys
from collections import Counter

seen = Counter()


def clamp(value, low, high):
    return max(low, min(high, value))


def blend(col, x, b, gain, off, correct, feather):
    if col >= 68:
        return x
    c = max(col - 4, 0)
    w = 64 - c if col >= 4 else 64
    if correct:
        z = ((gain * x) >> 4) + off
        x1 = 16 * x + ((w * (z - 16 * x) + 32) >> 6)
    else:
        x1 = 16 * x
    if col >= 4 and feather:
        value = (16 * w * b + (64 - w) * x1 + 512) >> 10
        rule = "feather"
    else:
        value = (x1 + 8) >> 4
        rule = "edge" if col < 4 else "unfeathered"
    seen["%s correct=%d" % (rule, correct)] += 1
    if value < 0 or value > 255:
        seen["%s clamped %s" % (rule, "low" if value < 0 else "high")] += 1
    return clamp(value, 0, 255)


class ColumnFit:
    def __init__(self):
        self.sums = [[0, 0, 0, 0, 0] for _ in range(64)]
        self.banks = [[(256, 0)] * 64, [(256, 0)] * 64]
        self.bank = 0
        self.line = 0
        self.pairs = [(0, 0)] * 64

    def solve(self, c):
        sn, sx_, sy_, sxx_, sxy_ = self.sums[c]
        sx = sx_ >> 4
        sy = sy_ >> 4
        sxx = sxx_ >> 8
        sxy = sxy_ >> 8
        den = sn * sxx - sx * sx
        gnum = sn * sxy - sx * sy
        if den <= 0:
            gain = 256
            seen["solve den <= 0"] += 1
        elif gnum <= 0:
            gain = 0
            seen["solve gnum <= 0"] += 1
        else:
            gain = min((gnum * 256) // den, 1023)
            seen["solve gain 1023" if gain == 1023 else "solve divided"] += 1
        inv = (1 << 20) // sn
        mx = (sx_ * inv) >> 16
        my = (sy_ * inv) >> 16
        off = clamp(my - ((gain * mx) >> 8), -8192, 8191)
        if off == -8192:
            seen["offset clamped low"] += 1
        return gain, off

    def end_line(self, pairs):
        self.pairs = list(pairs)
        for c in range(64):
            x, y = pairs[c]
            for k, v in enumerate((1, x, y, x * x, x * y)):
                s = self.sums[c][k]
                self.sums[c][k] = s - (s >> 4) + (v << 4)
        phase = self.line % 16
        if phase >= 12:
            pending = 1 - self.bank
            for c in range(64):
                if c >> 4 == phase - 12:
                    self.banks[pending][c] = self.solve(c)
        if phase == 15:
            self.bank = 1 - self.bank
        self.line += 1

    def image(self):
        words = []
        for c in range(64):
            words.extend(self.sums[c])
        for c in range(0, 64, 2):
            (x0, y0), (x1, y1) = self.pairs[c], self.pairs[c + 1]
            words.append(x0 | y0 << 8 | x1 << 16 | y1 << 24)
        words.extend([0] * 32)
        for bank in (0, 1):
            for gain, off in self.banks[bank]:
                words.append(gain | (off & 0x3fff) << 16)
        words.append(self.bank)
        return words


class Column:
    """Overlap column source: a law that relates band pixel y to resampled pixel x."""

    kinds = ("linear", "flat_x", "flat_x", "anti", "flat_y", "steep", "cliff", "same", "extreme", "ramp")

    def __init__(self, rng, c):
        self.rng = rng
        self.c = c
        self.renew()

    def renew(self):
        r = self.rng
        self.kind = r.choice(self.kinds)
        self.gain = r.uniform(0.4, 2.5)
        self.off = r.uniform(-50, 50)
        self.low = r.randint(0, 180)
        self.high = r.randint(self.low + 10, 255)
        self.const = r.randint(0, 255)

    def pair(self, line):
        r = self.rng
        k = self.kind
        if k == "linear":
            x = r.randint(self.low, self.high)
            y = round(self.gain * x + self.off + r.gauss(0, 3))
        elif k == "flat_x":
            x = self.const
            y = r.randint(0, 255)
        elif k == "anti":
            x = r.randint(0, 255)
            y = 255 - x + r.randint(-4, 4)
        elif k == "flat_y":
            x = r.randint(0, 255)
            y = self.const
        elif k == "steep":
            x = r.randint(190, 225) if r.random() > 0.1 else r.randint(0, 20)
            y = 6 * (x - 190)
        elif k == "cliff":
            x = r.randint(200, 230)
            y = 8 * (x - 200) + r.randint(0, 3)
        elif k == "same":
            x = r.randint(0, 255)
            y = x
        elif k == "extreme":
            x = 255 if (line + self.c) % 2 else 0
            y = 255 - x if r.random() > 0.5 else x
        else:
            x = (3 * line + 5 * self.c) % 256
            y = x // 2 + 100
        return x, clamp(y, 0, 255)


def gap(rng, busy):
    if busy:
        return 0
    u = rng.random()
    if u < 0.88:
        return 0
    if u < 0.97:
        return rng.randint(1, 4)
    if u < 0.997:
        return rng.randint(5, 60)
    if u < 0.99995:
        return rng.randint(100, 400)
    return rng.randint(2000, 5000)


def make_case(name):
    rng = random.Random({"main": 11, "burst": 23}[name])
    if name == "main":
        segments = [(2, 101), (3, 300)]
        reset_line = 2 + 100
        reset_col = 300
        reset_delay = 37
        busy = False
        arbiter = 0
    else:
        segments = [(1, 70)]
        reset_line = None
        reset_col = 0
        reset_delay = 0
        busy = True
        arbiter = 1

    columns = [Column(rng, c) for c in range(64)]
    lines = []
    expect = [[] for _ in segments]
    fitexp = [[] for _ in segments]
    index = 0
    for seg, (quiet, loud) in enumerate(segments):
        fit = ColumnFit()
        for n in range(quiet + loud):
            emit = n >= quiet
            emitted = n - quiet
            if emitted % 48 == 0:
                for col in columns:
                    if rng.random() < 0.5:
                        col.renew()
            sof = emit and (emitted % 32 == 0 or rng.random() < 0.05)
            correct = rng.random() < 0.8
            feather = rng.random() < 0.8
            if emitted % 64 < 8:
                correct = (emitted % 4) >= 2
                feather = emitted % 2 == 1
            base = rng.randint(0, 1) * 256 + rng.randint(0, 15) * 16
            pixels = [rng.randint(0, 255) for _ in range(1024)]
            band = [rng.randint(0, 255) for _ in range(64)]
            if emit:
                for c in range(64):
                    x, y = columns[c].pair(emitted)
                    pixels[c + 4] = x
                    band[c] = y
            gaps = [gap(rng, busy) for _ in range(1024)]
            pf_gap = 0 if busy else rng.choice([0, 0, 0, 1, 2, 5, 20])
            header = (emit | sof << 1 | correct << 2 | feather << 3 | base << 4 | pf_gap << 13)
            words = [header]
            for w in range(16):
                words.append(sum(band[4 * w + i] << (8 * i) for i in range(4)))
            words.extend(p | g << 8 for p, g in zip(pixels, gaps))
            lines.append(words)

            cut = index == reset_line
            if emit:
                gain_words = fit.banks[fit.bank]
                for col in range(1024):
                    if cut and col > reset_col:
                        break
                    gain, off = gain_words[min(max(col - 4, 0), 63)]
                    b = band[col - 4] if 4 <= col < 68 else 0
                    value = blend(col, pixels[col], b, gain, off, correct, feather)
                    flags = (col == 1023) << 9 | (sof and col == 0) << 8
                    expect[seg].append(flags | value)
                if not cut or reset_col >= 67:
                    fit.end_line([(pixels[c + 4], band[c]) for c in range(64)])
                    fitexp[seg].extend(fit.image())
            index += 1
            if cut:
                break
    return lines, expect, fitexp, reset_line, reset_col, reset_delay, arbiter


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (word & 0xffffffff))


def main():
    name, outdir = sys.argv[1], sys.argv[2]
    os.makedirs(outdir, exist_ok=True)
    lines, expect, fitexp, reset_line, reset_col, reset_delay, arbiter = make_case(name)
    flat = [w for words in lines for w in words]
    write_hex(os.path.join(outdir, "stim.hex"), flat)
    write_hex(os.path.join(outdir, "expect.hex"), expect[0] + (expect[1] if len(expect) > 1 else []))
    write_hex(os.path.join(outdir, "fitexp.hex"), fitexp[0] + (fitexp[1] if len(fitexp) > 1 else []))
    seg2 = len(expect) > 1
    control = [
        len(lines),
        0xffffffff if reset_line is None else reset_line,
        reset_col,
        reset_delay,
        len(expect[0]),
        len(expect[1]) if seg2 else 0,
        len(fitexp[0]) // 513,
        len(fitexp[1]) // 513 if seg2 else 0,
        arbiter,
    ]
    write_hex(os.path.join(outdir, "case.hex"), control)
    emitted = sum(1 for words in lines if words[0] & 1)
    print("%s: %d lines, %d emitted, %d beats, %d fit images" %
          (name, len(lines), emitted, len(expect[0]) + (len(expect[1]) if seg2 else 0),
           control[6] + control[7]))
    print("  " + ", ".join("%s %d" % item for item in sorted(seen.items())))


if __name__ == "__main__":
    main()
