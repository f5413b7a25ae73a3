#!/usr/bin/env python3
"""Write random swath lines, reference patches and the expected correlation sums
for the correlation unit testbench."""

import argparse
import os
import random

LINES = 120
PATCHES = 7
SKIPPED = {0, 3}
FULL_SCALE_PATCH = 5
DARK_PATCH = 6


def last_line(patch):
    return 16 * patch + 15


def make_swath(rng):
    swath = [[rng.randrange(256) for _ in range(72)] for _ in range(LINES)]
    # every pixel at 255 over the full-scale patch's search area and reference
    top = last_line(FULL_SCALE_PATCH) - 19
    for line in range(top, top + 24):
        swath[line] = [255] * 72
    return swath


def make_reference(rng, patch):
    if patch == FULL_SCALE_PATCH:
        return [[255] * 64 for _ in range(16)]
    if patch == DARK_PATCH:
        return [[0] * 64 for _ in range(16)]
    return [[rng.randrange(256) for _ in range(64)] for _ in range(16)]


def sums(swath, reference, last):
    words = []
    for offset in range(81):
        dy = offset // 9 - 4
        dx = offset % 9 - 4
        sir = 0
        si = 0
        sii = 0
        for y in range(16):
            line = swath[last - 15 + y + dy]
            for x in range(64):
                pixel = line[x + 4 + dx]
                sir += pixel * reference[y][x]
                si += pixel
                sii += pixel * pixel
        assert sir < 1 << 26 and si < 1 << 18 and sii < 1 << 26
        words += [sir, si, sii]
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)

    swath = make_swath(rng)
    references = [make_reference(rng, patch) for patch in range(PATCHES)]

    with open(os.path.join(arguments.folder, "swath.hex"), "w") as out:
        for line in swath:
            for pixel in line:
                out.write(f"{pixel:02x}\n")

    with open(os.path.join(arguments.folder, "reference.hex"), "w") as out:
        for reference in references:
            for y in range(16):
                for word in range(16):
                    pixels = reference[y][4 * word:4 * word + 4]
                    value = sum(pixel << (8 * index) for index, pixel in enumerate(pixels))
                    out.write(f"{value:08x}\n")

    with open(os.path.join(arguments.folder, "patches.hex"), "w") as out:
        for patch in range(PATCHES):
            out.write(f"{int(patch in SKIPPED):08x}\n")

    with open(os.path.join(arguments.folder, "expect.hex"), "w") as out:
        for patch in range(PATCHES):
            if patch in SKIPPED:
                words = [0] * 243
            else:
                words = sums(swath, references[patch], last_line(patch))
            for word in words:
                out.write(f"{word:08x}\n")


if __name__ == "__main__":
    main()
