"""Full rate at changes of the row offset, on a probe copy of the bench.

Usage: python3 scripts/probes/row_offsets.py LANES SHIFTS [SHIFTS ...]
SHIFTS gives, for each 32-line frame, the whole lines by which its band lies from the swath, such
as 0,0,4,-4,0,0 (append :48 for 48-line frames). Automatic registration latches each shift two
frames later. IY,IY,.../HEIGHT,HEIGHT,... instead gives the row offset that each frame should
latch, from zero, and the frame heights. The band of the patch whose registration a marker
latches is shifted by that offset. The copy of the bench counts held swath cycles and late beats
instead of failing, and prints the least time between the last read of a bank position 0 by a
search and the start of the swath line that needs the band line written there. Cases go to
build/probes/cases.
"""
import json
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dss_model as model
import make_cases
from dss_model import LINE, BAND

WORK = os.path.join(ROOT, "build", "probes")
make_cases.ROOT = os.path.join(WORK, "cases")

JUDGE = '''      if (judge_rate && rst_n && swath_index >= LINE_PIXELS) begin
        fail('''
LATE = '''            if (judge_rate && cycle - swath_time[swath_at] > LATENCY_LIMIT) begin
              fail('''
CASE = '''    if ($value$plusargs("case=%s", case_name)) begin
    end'''
SUMMARY = '''    if (judge_rate) begin
'''
MONITOR = '''
  int probe_held = 0;
  int probe_late = 0;
  int probe_first = -1;
  int free0_cycle [0:65535];
  int need_cycle [0:65535];
  int need_upto = -1;
  int searched_last [0:255];
  int searched = 0;
  bit tail_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      need_upto = -1;
      searched = 0;
    end else begin
      if (dut.u_corr_seq.tail_valid && dut.u_corr_seq.tail_lines != 0 && !tail_seen) begin
        free0_cycle[dut.u_corr_seq.begin_last] = cycle;
        searched_last[searched] = dut.u_corr_seq.begin_last;
        searched = searched + 1;
      end
      tail_seen = dut.u_corr_seq.tail_valid && dut.u_corr_seq.tail_lines != 0;
      if (dut.u_stream.sw_new_line && dut.u_stream.plan_emit) begin
        for (int k = need_upto + 1; k <= int'(dut.u_stream.step_band_line); k++)
          need_cycle[k] = cycle;
        if (int'(dut.u_stream.step_band_line) > need_upto)
          need_upto = dut.u_stream.step_band_line;
      end
    end
  end

  function automatic int bank_margin();
    int least = 1 << 30;
    for (int i = 0; i < searched; i++) begin
      if (searched_last[i] + 17 <= need_upto
          && need_cycle[searched_last[i] + 17] - free0_cycle[searched_last[i]] - 64 < least)
        least = need_cycle[searched_last[i] + 17] - free0_cycle[searched_last[i]] - 64;
    end
    return least;
  endfunction

endmodule
'''


def probe_bench(lanes):
    text = open(os.path.join(ROOT, "tb", "dunkeld_sse_tb.sv")).read()
    for old in (JUDGE, LATE, CASE, SUMMARY):
        assert old in text, "the bench changed: " + old.split("\n")[0]
    text = text.replace(JUDGE, JUDGE.replace("fail(", "probe_held++;\n"
                        "        if (probe_first < 0) probe_first = swath_index / LINE_PIXELS;\n"
                        "        if (0) fail("))
    text = text.replace(LATE, LATE.replace("fail(", "probe_late++;\n              if (0) fail("))
    text = text.replace(CASE, CASE.replace("begin\n", "begin\n      next_case = \"\";\n"))
    text = text.replace(SUMMARY, SUMMARY + '      $display("PROBE held %0d from_line %0d late %0d '
                        'latency %0d margin %0d", probe_held, probe_first, probe_late, '
                        'swath_latency_max, bank_margin());\n', 1)
    text = text[:text.rstrip().rfind("endmodule")] + MONITOR
    text = text.replace("  dunkeld_sse dut (", "  dunkeld_sse #(.LANES(%d)) dut (" % lanes)
    return text


def build(lanes):
    work = os.path.join(WORK, "bench_%d" % lanes)
    binary = os.path.join(work, "obj", "Vdunkeld_sse_tb")
    if os.path.exists(binary):
        return binary
    os.makedirs(os.path.join(work, "models"), exist_ok=True)
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    kit = os.path.join(kit, "verilog")
    models = []
    for name in sorted(os.listdir(kit)):
        if name.startswith("sky130_sram_") and name.endswith("_8.v"):
            text = open(os.path.join(kit, name)).read()
            models.append(os.path.join(work, "models", name))
            quiet = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
            open(models[-1], "w").write(quiet)
    open(os.path.join(work, "bench.sv"), "w").write(probe_bench(lanes))
    design = json.load(open(os.path.join(ROOT, "design.json")))
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--assert", "--top-module", "dunkeld_sse_tb",
               "-Mdir", os.path.join(work, "obj"), "tb/models/sky130_fd_sc_hd__sdlclkp_1.v"]
    command += models + design["files"] + [os.path.join(work, "bench.sv")]
    with open(os.path.join(work, "build.log"), "w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True)
    return binary


def noise_case(shifts, height, seed=5):
    def edit(swath_pixels, band_pixels):
        rng = random.Random(seed)
        for line in range(len(swath_pixels)):
            swath_pixels[line] = [rng.randrange(16, 240) for _ in range(LINE)]
        for line in range(len(band_pixels)):
            source = line + shifts[min(line // height, len(shifts) - 1)]
            if 0 <= source < len(swath_pixels):
                band_pixels[line] = [swath_pixels[source][column + 4] for column in range(BAND)]
            else:
                band_pixels[line] = [rng.randrange(16, 240) for _ in range(BAND)]
    return {"seed": seed, "frames": len(shifts), "height": height, "true_offset": (0, 0),
            "gain": 1.0, "level": 0.0, "edits": [edit]}


def latched_case(offsets, heights, seed=5):
    # the marker of line F latches the registration of the patch of band lines F - 48 to F - 33,
    # the last whose offset is in force at output line F
    assert offsets[0] == 0
    shifts = {}
    first = 0
    for iy, height in zip(offsets, heights):
        if first >= 48:
            shifts[(first - 48) // 16] = iy
        first += height

    def shift_of(line):
        later = [patch for patch in sorted(shifts) if patch >= line // 16]
        return shifts[later[0]] if later else offsets[-1]

    def edit(swath_pixels, band_pixels):
        rng = random.Random(seed)
        for line in range(len(swath_pixels)):
            swath_pixels[line] = [rng.randrange(16, 240) for _ in range(LINE)]
        for line in range(len(band_pixels)):
            source = line + shift_of(line)
            if 0 <= source < len(swath_pixels):
                band_pixels[line] = [swath_pixels[source][column + 4] for column in range(BAND)]
            else:
                band_pixels[line] = [rng.randrange(16, 240) for _ in range(BAND)]
    return {"seed": seed, "frames": len(offsets), "height": list(heights), "true_offset": (0, 0),
            "gain": 1.0, "level": 0.0, "edits": [edit]}


def main(lanes, sequences):
    binary = build(lanes)
    for sequence in sequences:
        if "/" in sequence:
            text, _, height = sequence.partition("/")
            offsets = [int(value) for value in text.split(",")]
            heights = [int(value) for value in height.split(",")]
            heights += [heights[-1]] * (len(offsets) - len(heights))
            name = "latched_" + sequence.replace(",", "_").replace("-", "m").replace("/", "_h")
            spec = latched_case(offsets, heights)
            height = heights[0]
        else:
            text, _, height = sequence.partition(":")
            shifts = [int(value) for value in text.split(",")]
            height = int(height or 32)
            name = "shifts_" + text.replace(",", "_").replace("-", "m") + "_%d" % height
            spec = noise_case(shifts, height)
        outcome, _, _ = make_cases.build_case(name, spec)
        run = outcome["runs"][0]
        latched = " ".join("%d" % frame["iy"] for frame in run.frames)
        dropped = ""
        if (81 + lanes - 1) // lanes >= model.FALL_DROP_PASSES:
            dropped = " ".join("%d" % patch["last"] for patch in run.patches
                               if patch.get("skip") == "dropped at a fall")
        result = subprocess.run([binary, "+test=rowstep", "+case=../../build/probes/cases/" + name,
                                 "+lanes=%d" % lanes, "+period_ns=13.333"], cwd=ROOT,
                                capture_output=True, text=True)
        probe = [line for line in result.stdout.splitlines() if line.startswith("PROBE")]
        verdict = "BENCH PASS" if "BENCH PASS" in result.stdout else "BENCH FAIL"
        heights = sequence.partition("/")[2] or height
        print("%s height %s latched %s dropped [%s] %s %s" % (text, heights, latched, dropped,
              probe[0] if probe else "no figures", verdict))
        sys.stdout.flush()


if __name__ == "__main__":
    main(int(sys.argv[1]), sys.argv[2:])
