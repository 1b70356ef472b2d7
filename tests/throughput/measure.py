#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BUILD = os.path.join(ROOT, "build", "throughput")
KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog")
JOBS = 4
RUN_SECONDS = 600
GROUP_BUDGET = 128
BENCH_FIGURES = ("group_cycles", "frame_change_cycles", "cycles")

# RUNS
# Each figure moves by a few cycles with the frames' random candidate positions (the case's seed)
# and with the phase of pclk against clk (the APB transfers that start each frame), so every class
# runs with SEEDS x PHASES_NS and is reported as its least and largest value.
SEEDS = tuple(range(1, 17))
PHASES_NS = (3.217, 0.400, 5.550)
BENCH_PHASE_NS = 3.217
BENCH_SEED = 1

# class, LANES, frame heights (feed 0, then feed 1), swept
CLASSES = [
    ("lanes8_h40_24", 8, (40, 24), False),
    ("lanes8_h32", 8, (32, 32), True),
    ("lanes8_h38", 8, (38, 38), True),
    ("lanes8_h40", 8, (40, 40), True),
    ("lanes4_h8", 4, (8, 8), True),
    ("lanes4_h32", 4, (32, 32), True),
    ("lanes4_h40", 4, (40, 40), True),
]
# The class of the committed workload case: the same case and the bench's own figures.
WORKLOAD_CLASS = "lanes8_h40_24"
WORKLOAD_FIGURES = {"group_cycles": 110, "frame_change_cycles": 1528, "cycles": 170898}


KIT_CELLS = """`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D;
  input CLK;

  always @(posedge CLK) QN <= ~D;
endmodule
"""


class Failure(Exception):
    pass


def replace_once(path, old, new):
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise Failure("%s: expected one '%s', found %d" % (path, old, text.count(old)))
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def copy_tree(source, target):
    shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))


# BENCH

def build_bench(design, lanes):
    folder = os.path.join(BUILD, "lanes%d" % lanes)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in ("rtl", "tb", "model"):
        copy_tree(os.path.join(ROOT, name), os.path.join(folder, name))
    shutil.copy(os.path.join(ROOT, "design.json"), folder)
    replace_once(os.path.join(folder, "rtl", "bm3d_ht.sv"), "parameter int LANES = 8",
                 "parameter int LANES = %d" % lanes)
    # pclk's start offset becomes a plusarg of the copy, with the bench's value as its default
    replace_once(os.path.join(folder, "tb", "bm3d_ht_tb.sv"), "    #%.3f;\n" % BENCH_PHASE_NS,
                 "    real pclk_phase_ns;\n"
                 "    if (!$value$plusargs(\"pclk_phase_ns=%%f\", pclk_phase_ns)) pclk_phase_ns = %.3f;\n"
                 "    #(pclk_phase_ns);\n" % BENCH_PHASE_NS)

    # The kit's fakeram_256x128 model ORs a write into the old word, so the copy stores the word
    # as written, as sign-off's bench does.
    memory = os.path.join(folder, "fakeram_256x128.v")
    if not os.path.isfile(os.path.join(KIT, "fakeram_256x128.v")):
        raise Failure("no fakeram_256x128.v in %s (FLOW_HOME)" % KIT)
    shutil.copy(os.path.join(KIT, "fakeram_256x128.v"), memory)
    replace_once(memory, "mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")

    # kit cells of the wrappers, with the clock gate model of the scan simulation
    shutil.copy(os.path.join(ROOT, "tests", "scan", "asap7_clock_gate.v"), folder)
    with open(os.path.join(folder, "kit_cells.v"), "w") as handle:
        handle.write(KIT_CELLS)

    bench = design["bench"]
    sources = design["files"] + bench["files"] + ["tb/models/fakeram7_64x256.sv", "fakeram_256x128.v",
                                                  "asap7_clock_gate.v", "kit_cells.v"]
    includes = ["-I" + path for path in ["rtl"] + design["inc"] + bench["inc"]]
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "-Wno-fatal",
               "--top-module", bench["top"], "-Mdir", "obj", "-o", "bench"] + includes + sources
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise Failure("LANES %d bench did not build, see %s" % (lanes, os.path.join(folder, "build.log")))
    return folder, binary


# CASES

def write_case(source, name, heights, seed):
    folder = os.path.join(BUILD, "%s_s%d" % (name, seed))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copy_tree(os.path.join(source, "model"), os.path.join(folder, "model"))
    generator = os.path.join(folder, "model", "make_cases.py")
    first, second = heights
    replace_once(generator, 'case = Case("workload", %d)' % BENCH_SEED, 'case = Case("workload", %d)' % seed)
    replace_once(generator, "program = registers(24, 40, 40, 12, 72, 24)",
                 "program = registers(24, 40, %d, 12, 72, %d)" % (first, second))
    replace_once(generator, "bm3d_ht.Settings(24, 40, 40), grid_frame(case, 40, 0, 1)",
                 "bm3d_ht.Settings(24, 40, %d), grid_frame(case, %d, 0, 1)" % (first, first))
    replace_once(generator, "bm3d_ht.Settings(12, 72, 24), grid_frame(case, 24, 2, 3)",
                 "bm3d_ht.Settings(12, 72, %d), grid_frame(case, %d, 2, 3)" % (second, second))

    result = subprocess.run([sys.executable, "model/make_cases.py", "workload"], cwd=folder,
                            capture_output=True, text=True)
    with open(os.path.join(folder, "cases.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure("%s: case generator failed, see %s" % (name, os.path.join(folder, "cases.log")))

    # frame lines of the generator's report: case, frame, feed, height, groups, updates, saturated, skipped
    frames = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) > 8 and fields[0] == "workload" and fields[1].isdigit():
            frames.append((int(fields[3]), int(fields[4]), int(fields[7])))
    if [frame[0] for frame in frames] != list(heights):
        raise Failure("%s: generator wrote frames %s, expected heights %s" % (name, frames, heights))

    # A skipped patch breaks the window or column rule of the fetch block contract.
    if any(frame[2] for frame in frames):
        raise Failure("%s: %s has current-frame patches outside the contract" % (name, frames))
    return folder, frames


# MEASUREMENT

def log_path(folder, phase_ns):
    return os.path.join(folder, "bench_p%.3f.log" % phase_ns)


def start_run(binary, folder, period_ns, phase_ns):
    log = open(log_path(folder, phase_ns), "w")
    command = [binary, "+test=workload", "+period_ns=%g" % period_ns, "+pclk_phase_ns=%.3f" % phase_ns]
    process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    return process, log, time.time()


def read_run(name, path, returncode, timed_out):
    with open(path) as handle:
        text = handle.read()
    if timed_out:
        raise Failure("%s: run stopped after %d s, see %s" % (name, RUN_SECONDS, path))
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, flags=re.M))
    missing = [figure for figure in BENCH_FIGURES if figure not in figures]
    if missing:
        raise Failure("%s: no FIGURE %s, see %s" % (name, " ".join(missing), path))
    if re.search(r"^event \d+ in frame", text, flags=re.M):
        raise Failure("%s: the case has events, so the buses were not held high, see %s" % (name, path))

    # Verilator's own report follows the bench's last line.
    failure = re.search(r"^BENCH FAIL (.*)$", text, flags=re.M)
    if failure:
        verdict = "BENCH FAIL " + failure.group(1)
    elif returncode == 0 and re.search(r"^BENCH PASS$", text, flags=re.M):
        verdict = "BENCH PASS"
    else:
        raise Failure("%s: run ended without a verdict (exit %d), see %s" % (name, returncode, path))
    return {figure: int(value) for figure, value in figures.items()}, verdict


def span(values):
    low, high = min(values), max(values)
    return "%d" % low if low == high else "%d to %d" % (low, high)


def main():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]
    os.makedirs(BUILD, exist_ok=True)

    benches = {}
    for lanes in sorted({entry[1] for entry in CLASSES}, reverse=True):
        benches[lanes] = build_bench(design, lanes)

    # runs: class, LANES, seed, phase
    runs = []
    cases = {}
    for name, lanes, heights, swept in CLASSES:
        for seed in SEEDS if swept else (BENCH_SEED,):
            cases[(name, seed)] = write_case(benches[lanes][0], name, heights, seed)
            for phase_ns in PHASES_NS if swept else (BENCH_PHASE_NS,):
                runs.append((name, lanes, seed, phase_ns))

    # at most JOBS at a time
    waiting = list(runs)
    active = {}
    finished = {}
    while waiting or active:
        while waiting and len(active) < JOBS:
            run = waiting.pop(0)
            name, lanes, seed, phase_ns = run
            active[run] = start_run(benches[lanes][1], cases[(name, seed)][0], period_ns, phase_ns)
        time.sleep(1)
        for run in list(active):
            process, log, started = active[run]
            elapsed = time.time() - started
            timed_out = process.poll() is None and elapsed > RUN_SECONDS
            if timed_out:
                process.kill()
            if process.poll() is None and not timed_out:
                continue
            finished[run] = (elapsed, process.wait(), timed_out)
            log.close()
            del active[run]

    failures = []
    results = {}
    for run in runs:
        name, lanes, seed, phase_ns = run
        elapsed, returncode, timed_out = finished[run]
        label = "%s seed %d phase %.3f ns" % (name, seed, phase_ns)
        try:
            figures, verdict = read_run(label, log_path(cases[(name, seed)][0], phase_ns), returncode, timed_out)
        except Failure as failure:
            failures.append(str(failure))
            continue
        # The bench prints the largest frame change less eight budgeted groups, or 0 when none is
        # larger. With one change in the case a positive figure gives the raw interval exactly.
        if figures["frame_change_cycles"] <= 0:
            failures.append("%s: frame_change_cycles is 0, so the raw interval is not known" % label)
            continue
        figures["frame_change_raw_cycles"] = figures["frame_change_cycles"] + 8 * GROUP_BUDGET
        figures["frame_change_over_groups"] = figures["frame_change_raw_cycles"] - 8 * figures["group_cycles"]
        results.setdefault(name, []).append((figures, verdict))
        frames = ", ".join("H %d with %d groups" % (height, groups) for height, groups, _ in cases[(name, seed)][1])
        print("RUN %s LANES %d, %s, %.0f s, %s, group %d, change %d (raw %d)" % (
            label, lanes, frames, elapsed, verdict, figures["group_cycles"],
            figures["frame_change_cycles"], figures["frame_change_raw_cycles"]))

    # The committed workload case: its frames as committed and the bench's figures repeated
    if WORKLOAD_CLASS in results:
        committed = os.path.join(ROOT, "tests", "cases", "workload")
        written = os.path.join(cases[(WORKLOAD_CLASS, BENCH_SEED)][0], "tests", "cases", "workload")
        for item in sorted(os.listdir(committed)):
            with open(os.path.join(committed, item), "rb") as one, open(os.path.join(written, item), "rb") as two:
                if one.read() != two.read():
                    failures.append("%s: %s differs from the committed workload case" % (WORKLOAD_CLASS, item))
        figures = results[WORKLOAD_CLASS][0][0]
        for figure, value in WORKLOAD_FIGURES.items():
            if figures[figure] != value:
                failures.append("%s: %s is %d, expected %d as the committed workload gives" % (WORKLOAD_CLASS, figure, figures[figure], value))

    for name, lanes, heights, swept in CLASSES:
        if name not in results:
            continue
        count = len(results[name])
        # a verdict without the time and cycle of its failure
        verdicts = sorted({re.sub(r" \(test .*\)$", "", verdict) for _, verdict in results[name]})
        print("CLASS %s LANES %d, H %d then %d, %d runs: %s" % (name, lanes, heights[0], heights[1], count, "; ".join(verdicts)))
        for figure in ("group_cycles", "frame_change_cycles", "frame_change_raw_cycles", "frame_change_over_groups"):
            print("FIGURE %s %s %s" % (name, figure, span([figures[figure] for figures, _ in results[name]])))
    if failures:
        raise Failure("; ".join(failures))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print("THROUGHPUT FAIL %s" % failure)
        sys.exit(1)
