import math
import os
import random
import sys

import dss_model as model
from dss_model import LINE, BAND

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def kernel(t):
    a = -0.5
    t = abs(t)
    if t <= 1.0:
        return (a + 2.0) * t ** 3 - (a + 3.0) * t ** 2 + 1.0
    if t < 2.0:
        return a * t ** 3 - 5.0 * a * t ** 2 + 8.0 * a * t - 4.0 * a
    return 0.0


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def coefficient_table():
    table = []
    for phase in range(9):
        t = phase / 16.0
        taps = [round_away(128.0 * kernel(t + 1.0 - i)) for i in range(4)]
        taps[1] = 128 - taps[0] - taps[2] - taps[3]
        table.append(tuple(taps))
    for phase in range(9, 16):
        table.append(tuple(reversed(table[16 - phase])))
    return table


def check_coefficients():
    for phase, row in enumerate(model.COEFFICIENTS):
        check(sum(row) == 128, "coefficient row %d sums to %d" % (phase, sum(row)))
    check(list(model.COEFFICIENTS) == coefficient_table(), "coefficient table differs from the kernel")


def direct_resample(lines, g, ix, fx, fy):
    def pix(line, u):
        return lines[max(line, 0)][min(max(u, 0), LINE - 1)]

    def vertical(u):
        total = sum(model.COEFFICIENTS[fy][i] * pix(g - 1 + i, u) for i in range(4))
        return (total + 64) >> 7

    out = []
    for x in range(LINE):
        total = sum(model.COEFFICIENTS[fx][i] * vertical(x + ix - 1 + i) for i in range(4))
        out.append(min(max((total + 64) >> 7, 0), 255))
    return out


def check_resampler(rng):
    lines = [[rng.randrange(256) for _ in range(LINE)] for _ in range(4)]
    for ix in range(-4, 5):
        out = model.resample_line(lines, ix, 0, 0)
        expected = [lines[1][min(max(x + ix, 0), LINE - 1)] for x in range(LINE)]
        check(out == expected, "phase 0 with ix %d does not return the input pixel" % ix)
    for trial in range(6):
        ix = rng.randrange(-4, 5)
        fx = rng.randrange(16)
        fy = rng.randrange(16)
        g = rng.randrange(0, 2)
        rows = [lines[max(g - 1, 0)], lines[g], lines[g + 1], lines[g + 2]]
        out = model.resample_line(rows, ix, fx, fy)
        check(out == direct_resample(lines, g, ix, fx, fy),
              "resampler differs from direct formula at ix %d fx %d fy %d" % (ix, fx, fy))


def smooth_image(rng, height, width):
    waves = []
    for index in range(12):
        wavelength = rng.uniform(8.0, 24.0)
        angle = math.pi * (index + rng.random()) / 12
        waves.append((rng.uniform(6.0, 10.0), 2 * math.pi * math.cos(angle) / wavelength,
                      2 * math.pi * math.sin(angle) / wavelength, rng.uniform(0, 2 * math.pi)))
    image = []
    for v in range(height):
        row = []
        for u in range(width):
            value = 128.0 + sum(a * math.sin(kx * u + ky * v + p) for a, kx, ky, p in waves)
            row.append(min(max(int(value + rng.gauss(0.0, 1.0) + 0.5), 0), 255))
        image.append(row)
    return image


def streams(swath_image, band_image, frame_height):
    swath = []
    band = []
    for v, row in enumerate(swath_image):
        sof = 1 if v % frame_height == 0 else 0
        frame = (v // frame_height) % 4
        for u, pixel in enumerate(row):
            swath.append(model.beat_word(pixel, sof if u == 0 else 0, 1 if u == LINE - 1 else 0, frame))
    for v, row in enumerate(band_image):
        sof = 1 if v % frame_height == 0 else 0
        frame = (v // frame_height) % 4
        for c, pixel in enumerate(row):
            band.append(model.beat_word(pixel, sof if c == 0 else 0, 1 if c == BAND - 1 else 0, frame))
    return swath, band


def float_ncc_peak(swath_image, band_image, last):
    best = None
    for dy in range(-4, 5):
        for dx in range(-4, 5):
            a = [swath_image[last - 15 + y + dy][x + 4 + dx] for y in range(16) for x in range(64)]
            b = [band_image[last - 15 + y][x] for y in range(16) for x in range(64)]
            ma = sum(a) / 1024.0
            mb = sum(b) / 1024.0
            cov = sum((p - ma) * (q - mb) for p, q in zip(a, b))
            va = sum((p - ma) ** 2 for p in a)
            r = cov / math.sqrt(va) if va > 0 else -1e9
            if best is None or r > best[0]:
                best = (r, dx, dy)
    return best[1], best[2]


def check_integer_shift(rng):
    lines = 64
    for dx, dy in ((2, -1), (-3, 3), (0, 0)):
        image = smooth_image(rng, lines + 8, LINE + 8)
        swath_image = [row[:LINE] for row in image[4:4 + lines]]
        band_image = []
        for k in range(lines):
            source = k + dy
            if 0 <= source < lines:
                band_image.append([swath_image[source][c + 4 + dx] for c in range(BAND)])
            else:
                band_image.append([image[4 + source][c + 4 + dx] for c in range(BAND)])
        swath, band = streams(swath_image, band_image, 32)
        result = model.run_core(swath, band, model.control_schedule([]))
        searched = [p for p in result.patches if p.get("outcome")]
        check(len(searched) >= 2, "shift (%d, %d): expected two searched patches" % (dx, dy))
        for patch in searched:
            outcome = patch["outcome"]
            peak = (outcome["peak"] % 9 - 4, outcome["peak"] // 9 - 4)
            check(peak == (dx, dy), "shift (%d, %d): peak at %s" % (dx, dy, peak))
            check(abs(outcome["dx"] - 16 * dx) <= 2 and abs(outcome["dy"] - 16 * dy) <= 2,
                  "shift (%d, %d): registered (%d, %d)" % (dx, dy, outcome["dx"], outcome["dy"]))
            check(outcome["registered"], "shift (%d, %d): not registered" % (dx, dy))
            last = patch["last"]
            reference_peak = float_ncc_peak(swath_image, band_image, last)
            check(reference_peak == peak, "shift (%d, %d): float peak %s, model %s" % (dx, dy, reference_peak, peak))
            sums = model.search_sums({v: swath_image[v][:72] for v in range(last - 19, last + 5)},
                                     band_image[last - 15: last + 1], last)
            sr, srr = model.reference_sums(band_image[last - 15: last + 1])
            for o in (0, 40, outcome["peak"]):
                sir, si, sii = sums[o]
                n = 1024.0 * sir - si * sr
                v = 1024.0 * sii - si * si
                approximate = (n / 4096.0) ** 2 / (v / 2.0 ** 20) * (1 if n >= 0 else -1)
                score = model.offset_score(sir, si, sii, sr)
                check(abs(score - approximate) <= 0.01 * abs(approximate) + 64,
                      "score of offset %d is %d, float %f" % (o, score, approximate))


def check_flat(rng):
    reference = [[77] * BAND for _ in range(16)]
    swath_rows = {v: [rng.randrange(256) for _ in range(72)] for v in range(12, 36)}
    sums = model.search_sums(swath_rows, reference, 31)
    sr, srr = model.reference_sums(reference)
    outcome = model.peak_unit(sums, sr, srr)
    check(outcome["flat"] and not outcome["registered"], "flat reference was registered")
    uniform = {v: [90] * 72 for v in range(12, 36)}
    reference = [[rng.randrange(256) for _ in range(BAND)] for _ in range(16)]
    sums = model.search_sums(uniform, reference, 31)
    sr, srr = model.reference_sums(reference)
    scores = model.peak_unit(sums, sr, srr)["scores"]
    check(all(s == model.SCORE_LOWEST for s in scores), "uniform window did not get the lowest score")


def check_column_fit(rng):
    fit = model.ColumnFit()
    for line in range(160):
        xs = [rng.randrange(30, 200) for _ in range(BAND)]
        ys = [min(255, int(1.2 * x + 5.0 + 0.5)) for x in xs]
        fit.line(xs, ys)
        if line < 15:
            check(fit.active == [(256, 0)] * BAND, "gains changed before line 16")
    for gain, offset in fit.active:
        check(abs(gain - 307) <= 4, "fitted gain %d, expected about 307" % gain)
        check(abs(offset - 80) <= 24, "fitted offset %d, expected about 80" % offset)
    check(fit.sums[0][0] == 256, "Sn settled at %d" % fit.sums[0][0])


def check_blend(rng):
    resampled = [rng.randrange(256) for _ in range(LINE)]
    band_row = [rng.randrange(256) for _ in range(BAND)]
    unit = [(256, 0)] * BAND
    out = model.blend_line(resampled, band_row, unit, True, True)
    check(out[4] == band_row[0], "column 4 is not the band pixel")
    check(out[68:] == resampled[68:] and out[:4] == resampled[:4], "unit gain changed columns outside the overlap")
    for c in range(BAND):
        w = 64 - c
        expected = (w * band_row[c] * 16 + (64 - w) * 16 * resampled[c + 4] + 512) >> 10
        check(out[c + 4] == expected, "feather at column %d" % c)
    plain = model.blend_line(resampled, band_row, unit, True, False)
    check(plain == resampled, "feather off with unit gain changed the line")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def check_case_files():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in ("workload", "reset_core", "iydrop"):
        folder = os.path.join(root, name)
        if not os.path.isdir(folder):
            check(False, "case %s missing" % name)
            continue
        swath = read_hex(os.path.join(folder, "swath.hex"))
        band = read_hex(os.path.join(folder, "band.hex"))
        expect = read_hex(os.path.join(folder, "expect.hex"))
        parameters = read_hex(os.path.join(folder, "case.hex"))
        count = parameters[7]
        writes = [tuple(parameters[8 + 3 * i: 11 + 3 * i]) for i in range(count)]
        stops = (None if parameters[5] == 0xFFFFFFFF else parameters[5],
                 None if parameters[6] == 0xFFFFFFFF else parameters[6])
        outcome = model.run_case(swath, band, writes, parameters[4], stops[0], stops[1])
        before, after = outcome["segments"]
        check(parameters[0] == len(swath) and parameters[1] == len(band), "%s: beat counts" % name)
        check(parameters[2] == len(before) and parameters[3] == len(after), "%s: stitched counts" % name)
        check(list(before) + list(after) == expect, "%s: expect.hex differs from the model" % name)
        status = outcome["final"].status()
        final = [status[model.OFFSET], status[model.SCORE], status[model.COUNTS], status[model.FLAGS]]
        check(parameters[-4:] == final, "%s: status differs" % name)
        for segment in (before, after):
            check(all(word >> 9 & 1 == (1 if i % LINE == LINE - 1 else 0) for i, word in enumerate(segment)),
                  "%s: eol not on column 1023 only" % name)
            check(all(word >> 8 & 1 == 0 for i, word in enumerate(segment) if i % LINE),
                  "%s: sof away from column 0" % name)
        markers = [i // LINE for i, word in enumerate(after or before) if word >> 8 & 1]
        check(len(markers) >= 1 and markers[0] == 0, "%s: output does not start at a marker" % name)


def main():
    rng = random.Random(5)
    check_coefficients()
    check_resampler(rng)
    check_flat(rng)
    check_column_fit(rng)
    check_blend(rng)
    check_integer_shift(rng)
    check_case_files()
    if failures:
        print("%d checks failed" % len(failures))
        sys.exit(1)
    print("all model checks passed")


if __name__ == "__main__":
    main()
