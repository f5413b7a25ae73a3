#!/usr/bin/env python3
"""Run frames of 32, h1, h2 and 32 lines at a manual row offset through the top-level bench.

Usage: python3 scripts/probes/short_frames.py BENCH h1,h2,iy[,iy0[,iy2]] ...
       python3 scripts/probes/short_frames.py BENCH sweep FIRST LAST
       python3 scripts/probes/short_frames.py BENCH offsets FIRST LAST [SHARD/SHARDS]
The row offset is iy lines, or iy0 in the first frame and iy from the second on, or iy2 from the
third on; a sweep takes every h1 and h2 from FIRST to LAST and iy from -4 to 4, and an offsets
sweep every h1 and h2 from FIRST to LAST with iy0, iy and iy2 each from -4, -2, 0, 2 and 4 (the
cases whose index is SHARD modulo SHARDS). The model's case generator writes the
cases under build/probe/cases (or PROBE_CASES), and BENCH comes from bench_build.sh, run at the
lane count in PROBE_LANES (6 unless set), which must be the count it was built at. Each case
prints HANG (progress watchdog), STATUS (every beat right, the status read at the end of the
case differs), FAIL, MARKERS (every beat right but stitch_sof, from a bench built with
MARKERS=report), MODEL (the model's flow control stops) or PASS, for the run records.
"""
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import make_cases  # noqa: E402
from make_cases import CONTROL, MANUAL_OFFSET, DEFAULT, AUTO, manual_word  # noqa: E402

CASES = os.environ.get("PROBE_CASES", os.path.join(HERE, "..", "..", "build", "probe", "cases"))


def spec(h1, h2, iy, iy0, iy2, tail=(32,)):
    return {
        "seed": 151,
        "frames": 3 + len(tail),
        "height": [32, h1, h2] + list(tail),
        "true_offset": (0.4, 0.3),
        "gain": 1.05,
        "level": 1.0,
        "writes": [
            (0, CONTROL, DEFAULT & ~AUTO),
            (0, MANUAL_OFFSET, manual_word(0, 16 * iy0)),
            (16, MANUAL_OFFSET, manual_word(0, 16 * iy)),
            (33, MANUAL_OFFSET, manual_word(0, 16 * iy2)),
        ],
    }


def run(bench, h1, h2, iy, iy0=None, iy2=None):
    iy0 = iy if iy0 is None else iy0
    iy2 = iy if iy2 is None else iy2
    name = "short_%d_%d_%+d" % (h1, h2, iy) + ("" if iy0 == iy else "_from_%+d" % iy0) \
        + ("" if iy2 == iy else "_then_%+d" % iy2)
    make_cases.ROOT = CASES
    _, swath, _ = make_cases.build_case(name, spec(h1, h2, iy, iy0, iy2))

    # the model's flow control stops for good where the case ends early; at iy = -4 the last two
    # swath lines lack their band lines
    lines = len(swath) // make_cases.LINE
    if lines < 62 + h1 + h2:
        print("%s MODEL cycles - the model stops at swath line %d" % (name, lines), flush=True)
        return "MODEL"
    folder = os.path.relpath(os.path.join(CASES, name), os.path.join(os.getcwd(), "tests", "cases"))
    done = subprocess.run([bench, "+test=reset_core", "+lanes=" + os.environ.get("PROBE_LANES", "6"), "+case=" + folder, "+period_ns=13.333"],
                          capture_output=True, text=True)
    lines = done.stdout.splitlines()
    markers = sum(1 for line in lines if line.startswith("sof differs"))
    failure = [line for line in lines
               if "watchdog" in line or "expected" in line or "BENCH FAIL" in line]
    cycles = [line.split()[-1] for line in lines if line.startswith("FIGURE cycles")]
    if any("watchdog" in line for line in lines):
        verdict = "HANG"
    elif failure and all("status at the end of the case" in line or "BENCH FAIL" in line
                         for line in failure):
        verdict = "STATUS"
    elif failure or "BENCH PASS" not in lines:
        verdict = "FAIL"
    elif markers:
        verdict = "MARKERS"
    else:
        verdict = "PASS"
    detail = failure[0].strip()[:150] if failure else ""
    if markers and not failure:
        detail = "%d output markers differ" % markers
    print("%s %s cycles %s %s" % (name, verdict, cycles[0] if cycles else "-", detail), flush=True)
    return verdict


def main():
    bench = sys.argv[1]
    if sys.argv[2] == "sweep":
        first, last = int(sys.argv[3]), int(sys.argv[4])
        triples = [(h1, h2, iy) for h1 in range(first, last + 1) for h2 in range(first, last + 1)
                   for iy in range(-4, 5)]
    elif sys.argv[2] == "offsets":
        first, last = int(sys.argv[3]), int(sys.argv[4])
        shard, shards = (int(v) for v in (sys.argv[5] if len(sys.argv) > 5 else "0/1").split("/"))
        steps = range(-4, 5, 2)
        triples = [(h1, h2, iy, iy0, iy2) for h1 in range(first, last + 1)
                   for h2 in range(first, last + 1) for iy0 in steps for iy in steps for iy2 in steps]
        triples = triples[shard::shards]
    else:
        triples = [tuple(int(v) for v in arg.split(",")) for arg in sys.argv[2:]]
    verdicts = [run(bench, *triple) for triple in triples]
    print("%d cases: %s" % (len(triples), ", ".join(
        "%d %s" % (verdicts.count(v), v)
        for v in ("PASS", "MARKERS", "STATUS", "HANG", "FAIL", "MODEL"))))


if __name__ == "__main__":
    main()
