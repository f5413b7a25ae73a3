#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

CASE_WORDS = 512
OFFSETS = 81

FLAG_SKIP = 1
FLAG_RESET = 2
FLAG_END_LATE = 4
FLAG_STALLS = 8


def score_of(sir, si, sii, sr):
    n = 1024 * sir - si * sr
    assert -(1 << 37) <= n < (1 << 37)
    v = (1024 * sii - si * si) % (1 << 37)
    nh = n >> 12
    vh = v >> 20
    a = min(abs(nh), (1 << 24) - 1)
    if vh == 0:
        return -(1 << 31)
    q = min(a * a // vh, (1 << 31) - 1)
    if nh > 0:
        return q
    if nh < 0:
        return -q
    return 0


def refine(s0, sl, sr, on_edge):
    d = sl - 2 * s0 + sr
    assert -(1 << 34) <= d < (1 << 34)
    if on_edge or d >= 0:
        return 0
    e = sr - sl
    sign = (e > 0) - (e < 0)
    f = sign * ((8 * abs(e)) // (-d))
    return max(-8, min(8, f))


def expect(case):
    sums = case["sums"]
    scores = [score_of(sums[o][0], sums[o][1], sums[o][2], case["sr"]) for o in range(OFFSETS)]
    words = {3 * o: scores[o] for o in range(OFFSETS)}
    for word, value in case["overrides"]:
        words[word] = value

    peak = 0
    for o in range(1, OFFSETS):
        if scores[o] > scores[peak]:
            peak = o

    column = peak % 9
    row = peak // 9
    s0 = scores[peak]
    fx = refine(s0, words[3 * (peak - 1)] if column > 0 else 0,
                words[3 * (peak + 1)] if column < 8 else 0, column in (0, 8))
    fy = refine(s0, words[3 * (peak - 9)] if row > 0 else 0,
                words[3 * (peak + 9)] if row < 8 else 0, row in (0, 8))
    vr = 1024 * case["srr"] - case["sr"] * case["sr"]
    flat = vr == 0
    nopeak = s0 <= 0
    return {
        "scores": scores,
        "ram": [words[3 * o] for o in range(OFFSETS)],
        "flat": flat,
        "nopeak": nopeak,
        "registered": not flat and not nopeak,
        "dx": 16 * (column - 4) + fx,
        "dy": 16 * (row - 4) + fy,
        "score": s0,
        "peak": peak,
    }


# cases

def passes_for(lanes):
    counts = []
    first = 0
    while first < OFFSETS:
        counts.append(min(lanes, OFFSETS - first))
        first += lanes
    return counts


def new_case(name, rng, sr, srr, sums, lanes=9, counts=None):
    return {
        "name": name,
        "flags": 0,
        "sr": sr,
        "srr": srr,
        "last": rng.randrange(1 << 16),
        "counts": counts if counts else passes_for(lanes),
        "work": 1024,
        "reset_pass": 0,
        "reset_delay": 0,
        "overrides": [],
        "seed": rng.randrange(1 << 31),
        "sums": sums,
    }


def texture(rng, components=5):
    waves = []
    for _ in range(components):
        waves.append((rng.uniform(10, 40), rng.uniform(-0.15, 0.15), rng.uniform(-0.15, 0.15),
                      rng.uniform(0, 2 * math.pi)))
    bias = rng.uniform(90, 160)

    def value(u, v):
        total = bias
        for amplitude, fu, fv, phase in waves:
            total += amplitude * math.cos(2 * math.pi * (fu * u + fv * v) + phase)
        return total

    return value


def clamp_pixel(x):
    return max(0, min(255, int(round(x))))


def image_sums(reference, swath):
    sr = sum(sum(row) for row in reference)
    srr = sum(p * p for row in reference for p in row)
    sums = []
    for o in range(OFFSETS):
        dx = o % 9 - 4
        dy = o // 9 - 4
        sir = 0
        si = 0
        sii = 0
        for y in range(16):
            line = swath[y + dy + 4]
            for x in range(64):
                i = line[x + 4 + dx]
                sir += i * reference[y][x]
                si += i
                sii += i * i
        sums.append((sir, si, sii))
    return sr, srr, sums


def image_case(name, rng, noise=2.0, flat_reference=None, swath_override=None, lanes=9):
    field = texture(rng)
    shift_x = rng.uniform(-3.9, 3.9)
    shift_y = rng.uniform(-3.9, 3.9)
    if flat_reference is not None:
        reference = [[flat_reference] * 64 for _ in range(16)]
    else:
        reference = [[clamp_pixel(field(x + 4 + shift_x, y + shift_y) + rng.gauss(0, noise))
                      for x in range(64)] for y in range(16)]
    # swath rows -4..19 and columns 0..71 of the search window
    if swath_override is not None:
        swath = [[swath_override(u, v) for u in range(72)] for v in range(-4, 20)]
    else:
        swath = [[clamp_pixel(field(u, v) + rng.gauss(0, noise)) for u in range(72)]
                 for v in range(-4, 20)]
    sr, srr, sums = image_sums(reference, swath)
    return new_case(name, rng, sr, srr, sums, lanes=lanes)


def reference_sums(rng, sr=None, flat=False):
    if sr is None:
        sr = rng.randrange(60000, 200000)
    if flat:
        sr = 32 * rng.randrange(100, 6000)
        return sr, (sr // 32) ** 2
    return sr, -(-sr * sr // 1024) + rng.randrange(100000, 5000000)


def offset_sums(rng, sr, n_target, vh_target):
    """sums of one offset with N close to n_target and Vh close to vh_target"""
    si = rng.randrange(50000, 200000)
    base = -(-si * si // 1024)
    sii = base + (vh_target << 10) + rng.randrange(1 << 10)
    sii = min(sii, (1 << 26) - 1)
    sir = (n_target + si * sr) // 1024
    sir = max(0, min((1 << 26) - 1, sir))
    return sir, si, sii


def surface_case(name, rng, peak_column, peak_row, lanes=9, ties=(), height=40000000,
                 floor=-20000000, vh=900):
    sr, srr = reference_sums(rng)
    sums = []
    si = rng.randrange(80000, 160000)
    sii = -(-si * si // 1024) + (vh << 10)
    for o in range(OFFSETS):
        column = o % 9
        row = o // 9
        distance = (column - peak_column) ** 2 + 0.7 * (row - peak_row) ** 2
        n = floor + (height - floor) / (1 + 0.4 * distance)
        if (column, row) in ties:
            n = height
        elif (column, row) != (peak_column, peak_row):
            n += rng.uniform(-1000000, 1000000)
        sir = (int(n) + si * sr) // 1024
        sums.append((sir, si, sii))
    # the peak and its ties carry exactly the same sums
    top = sums[peak_row * 9 + peak_column]
    for column, row in ties:
        sums[row * 9 + column] = top
    return new_case(name, rng, sr, srr, sums, lanes=lanes)


def random_sums_case(name, rng, lanes=9, negative=False, zero_vh=0.0, small_vh=0.0, n_bits=34):
    sr, srr = reference_sums(rng)
    sums = []
    for _ in range(OFFSETS):
        if rng.random() < zero_vh:
            vh = 0
        elif rng.random() < small_vh:
            vh = rng.randrange(1, 4)
        else:
            vh = rng.randrange(1, 60000)
        n = rng.randrange(-(1 << n_bits), 1 << n_bits)
        if negative:
            n = -abs(n)
        si = rng.randrange(0, 1 << 18)
        base = -(-si * si // 1024)
        span = (1 << 26) - 1 - base
        extra = min(span, (vh << 10) + rng.randrange(1 << 10))
        sii = base + extra
        sir = max(0, min((1 << 26) - 1, (n + si * sr) // 1024))
        sums.append((sir, si, sii))
    return new_case(name, rng, sr, srr, sums, lanes=lanes)


def build_cases():
    rng = random.Random(20240611)
    cases = []

    # natural images at every lane count
    for index in range(21):
        lanes = 6 + index % 7
        case = image_case(f"image_{index}_lanes{lanes}", rng, lanes=lanes)
        cases.append(case)

    # random sums over the full widths, and with numerators that rarely saturate Q
    for index in range(14):
        lanes = 6 + index % 7
        n_bits = 34 if index % 2 else 29
        cases.append(random_sums_case(f"random_{index}_lanes{lanes}_n{n_bits}", rng, lanes=lanes,
                                      n_bits=n_bits))

    # flat reference
    cases.append(image_case("flat_reference_image", rng, flat_reference=117))
    sr, srr = reference_sums(rng, flat=True)
    base = surface_case("flat_reference_sums", rng, 4, 4)
    base["sr"] = sr
    base["srr"] = srr
    cases.append(base)

    # one reference pixel off the flat level gives VR = 1023
    nearly = surface_case("nearly_flat_reference", rng, 5, 4)
    level = rng.randrange(1, 250)
    nearly["sr"] = 1024 * level + 1
    nearly["srr"] = 1024 * level * level + 2 * level + 1
    cases.append(nearly)

    # windows with Vh = 0
    cases.append(image_case("flat_swath", rng, swath_override=lambda u, v: 77))
    cases.append(image_case("swath_blob_dx_minus4", rng,
                            swath_override=lambda u, v: 200 if (u == 0 and 2 <= v <= 9) else 40))
    cases.append(random_sums_case("random_some_vh_zero", rng, zero_vh=0.3))
    cases.append(random_sums_case("random_all_vh_zero", rng, zero_vh=1.0))

    # ties
    cases.append(surface_case("tie_right_neighbour", rng, 3, 5, ties=((4, 5),)))
    cases.append(surface_case("tie_lower_neighbour", rng, 6, 2, ties=((6, 3),)))
    cases.append(surface_case("tie_far_offsets", rng, 2, 6, ties=((7, 1), (5, 8))))
    case = surface_case("tie_everywhere", rng, 4, 4)
    case["sums"] = [case["sums"][40]] * OFFSETS
    cases.append(case)

    # peaks on each edge and corner, and inside
    for column, row in ((0, 4), (8, 4), (4, 0), (4, 8), (0, 0), (8, 0), (0, 8), (8, 8),
                        (1, 1), (7, 7), (4, 4)):
        cases.append(surface_case(f"peak_at_{column}_{row}", rng, column, row))

    # d >= 0 through neighbour words changed after scoring, and the limit of 8
    for name, column, row, left, right, up, down in (
            ("d_zero_both_axes", 4, 3, 0, 0, 0, 0),
            ("d_positive_both_axes", 5, 5, 7, 9, 1, 3),
            ("fraction_limited", 3, 6, -5, 0, -1000, -1)):
        case = surface_case(name, rng, column, row)
        peak = row * 9 + column
        s0 = expect(case)["score"]
        case["overrides"] = [(3 * (peak - 1), s0 + left), (3 * (peak + 1), s0 + right),
                             (3 * (peak - 9), s0 + up), (3 * (peak + 9), s0 + down)]
        cases.append(case)

    # d > 0 with the widest |sr - sl|, which an unsigned reading of d would divide
    case = surface_case("d_positive_wide", rng, 2, 3, height=-3000000, floor=-90000000)
    peak = 3 * 9 + 2
    case["overrides"] = [(3 * (peak - 1), -(1 << 31)), (3 * (peak + 1), (1 << 31) - 1)]
    assert expect(case)["score"] < -8
    cases.append(case)

    # negative numerators
    cases.append(random_sums_case("negative_numerators", rng, negative=True))
    cases.append(surface_case("negative_peak_surface", rng, 2, 3, height=-3000000, floor=-90000000))
    cases.append(image_case("inverted_image", rng))
    inverted = cases[-1]
    sums = inverted["sums"]
    # I -> 255 - I turns every numerator negative
    inverted["sums"] = [(255 * inverted["sr"] - sir, 255 * 1024 - si,
                         255 * 255 * 1024 - 510 * si + sii) for sir, si, sii in sums]

    # saturation of A and of Q
    sr, srr = reference_sums(rng, sr=(1 << 18) - 1)
    srr = (1 << 26) - 1
    sums = []
    for o in range(OFFSETS):
        if o % 3 == 0:
            sums.append(((1 << 26) - 1, 0, rng.randrange(1 << 26)))
        elif o % 3 == 1:
            si = rng.randrange((1 << 18) - 8192, (1 << 18) - 2048)
            base = -(-si * si // 1024)
            sums.append((0, si, base + rng.randrange(1 << 10, (1 << 26) - base)))
        else:
            sums.append(offset_sums(rng, sr, rng.randrange(1 << 30, 1 << 33), 1))
    cases.append(new_case("extreme_numerators", rng, sr, srr, sums))
    cases.append(random_sums_case("q_saturation", rng, small_vh=0.8))

    # sequencing: skip, reset in mid-search, late end, stalls, backlog, widest last pass
    skip = image_case("skipped_search", rng)
    skip["flags"] |= FLAG_SKIP
    cases.append(skip)
    for pass_index, delay in ((1, 100), (4, 17), (9, 150)):
        reset = image_case(f"reset_in_pass_{pass_index}", rng)
        reset["flags"] |= FLAG_RESET
        reset["reset_pass"] = pass_index
        reset["reset_delay"] = delay
        cases.append(reset)
        again = dict(reset)
        again["name"] = f"after_reset_in_pass_{pass_index}"
        again["flags"] = 0
        cases.append(again)
    cases.append(skip | {"name": "after_skip", "flags": 0})
    for index in range(4):
        case = image_case(f"grant_stalls_{index}", rng, lanes=6 + 2 * index)
        case["flags"] |= FLAG_STALLS | FLAG_END_LATE
        cases.append(case)
    for index in range(3):
        case = random_sums_case(f"backlog_{index}", rng, lanes=12 - index)
        case["work"] = 40
        case["flags"] |= FLAG_STALLS
        cases.append(case)
    for index in range(2):
        case = image_case(f"last_pass_12_{index}", rng)
        case["counts"] = [9] + [12] * 6
        cases.append(case)
    return cases


def case_words(case):
    words = [0] * CASE_WORDS
    expected = expect(case)
    words[0] = case["flags"]
    words[1] = case["sr"]
    words[2] = case["srr"]
    words[3] = case["last"]
    words[4] = len(case["counts"])
    words[5] = case["work"]
    words[6] = case["reset_pass"]
    words[7] = case["reset_delay"]
    assert sum(case["counts"]) == OFFSETS and len(case["counts"]) <= 16
    assert max(case["counts"]) <= 12
    for index, count in enumerate(case["counts"]):
        words[8 + index] = count
    words[24] = len(case["overrides"])
    for index, (word, value) in enumerate(case["overrides"]):
        words[25 + 2 * index] = word
        words[26 + 2 * index] = value & 0xffffffff
    words[33] = case["seed"]
    for o, (sir, si, sii) in enumerate(case["sums"]):
        assert 0 <= sir < 1 << 26 and 0 <= si < 1 << 18 and 0 <= sii < 1 << 26
        words[64 + 3 * o] = sir
        words[65 + 3 * o] = si
        words[66 + 3 * o] = sii
    for o, value in enumerate(expected["ram"]):
        words[320 + o] = value & 0xffffffff
    words[410] = int(expected["flat"])
    words[411] = int(expected["nopeak"])
    words[412] = int(expected["registered"])
    words[413] = expected["dx"] & 0xff
    words[414] = expected["dy"] & 0xff
    words[415] = expected["score"] & 0xffffffff
    words[416] = expected["peak"]
    words[417] = int(not case["flags"] & (FLAG_SKIP | FLAG_RESET))
    for o, value in enumerate(expected["scores"]):
        words[420 + o] = value & 0xffffffff
    assert 0 <= case["sr"] < 1 << 18 and 0 <= case["srr"] < 1 << 26
    return words, expected


def self_check():
    # hand-worked values
    assert score_of(0, 0, 0, 0) == -(1 << 31)
    assert score_of(1 << 10, 0, 1 << 10, 0) == 1 << 16
    assert score_of(1 << 10, 1 << 10, 1 << 11, 1 << 10) == 0
    assert refine(100, 90, 100, False) == 8
    assert refine(100, 100, 90, False) == -8
    assert refine(100, 60, 80, False) == 2
    assert refine(100, 100, 100, False) == 0
    assert refine(100, 0, 90, True) == 0


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/peak")
    out.mkdir(parents=True, exist_ok=True)
    self_check()
    cases = build_cases()
    lines = []
    names = []
    for index, case in enumerate(cases):
        words, expected = case_words(case)
        lines.extend(f"{w:08x}" for w in words)
        fx = expected["dx"] - 16 * (expected["peak"] % 9 - 4)
        fy = expected["dy"] - 16 * (expected["peak"] // 9 - 4)
        names.append(f"{index} {case['name']} peak={expected['peak']} score={expected['score']} "
                     f"fx={fx} fy={fy} flat={int(expected['flat'])} "
                     f"nopeak={int(expected['nopeak'])}")
    (out / "cases.hex").write_text("\n".join(lines) + "\n")
    (out / "case_count.hex").write_text(f"{len(cases):08x}\n")
    (out / "cases.txt").write_text("\n".join(names) + "\n")
    print(f"{len(cases)} cases written to {out}")


if __name__ == "__main__":
    main()
