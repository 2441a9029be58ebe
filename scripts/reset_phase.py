#!/usr/bin/env python3
"""Reset phase probe"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

import clock_gate_sim
from clock_gate_sim import (ROOT, MACRO_MODELS, kit_cell_models, patched_sources, read_design, run_name, run_one,
                            verilator_build, verilator_options)

RESET_RUN = re.compile(r"\+test=reset_")

# Bound into the bench top when --trace is given. It ends the run at the
# window's end, so a traced run never gives a verdict.
TRACE_MODULE = """\
// Written by scripts/reset_phase.py: a trace of one window of the run
module ldc_reset_phase_trace;
  real start_ns = 0.0;
  real end_ns = 0.0;
  string path = "trace.vcd";

  initial begin
    if ($value$plusargs("trace_start_ns=%f", start_ns) && $value$plusargs("trace_end_ns=%f", end_ns)) begin
      void'($value$plusargs("trace_file=%s", path));
      #(start_ns);
      $dumpfile(path);
      $dumpvars;
      #(end_ns - start_ns);
      $display("[%9.3f us] trace: window ends, run stopped", $realtime / 1000.0);
      $dumpflush;
      $finish;
    end
  end
endmodule

bind kanawha_ldc_tb ldc_reset_phase_trace u_reset_phase_trace ();
"""


def say(message):
    print(f"reset_phase: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_periods(items):
    """Periods in ns from values and FIRST:LAST:STEP ranges, as strings with 1 ps resolution.
    The bench toggles clk_core every half period on a 1 ps precision, so an odd
    number of picoseconds gives a clock 1 ps off the period asked for."""
    periods = []
    for item in items:
        for word in item.replace(",", " ").split():
            fields = word.split(":")
            if len(fields) not in (1, 3):
                fail(f"period {word!r} is neither a value nor FIRST:LAST:STEP")
            try:
                picoseconds = [float(field) * 1000.0 for field in fields]
            except ValueError:
                fail(f"period {word!r} is not a number")
            if any(abs(value - round(value)) > 1e-6 for value in picoseconds):
                fail(f"period {word!r} is not on whole picoseconds")
            picoseconds = [int(round(value)) for value in picoseconds]
            if len(fields) == 1:
                periods.append(picoseconds[0])
            elif picoseconds[2] <= 0 or picoseconds[1] < picoseconds[0]:
                fail(f"period range {word!r} is empty")
            else:
                periods.extend(range(picoseconds[0], picoseconds[1] + 1, picoseconds[2]))
    if not periods:
        fail("no period given")
    odd = [period for period in periods if period % 2]
    if odd:
        say(f"note: {len(odd)} periods on odd picoseconds, which the bench's clock rounds")
    return [f"{period / 1000.0:.3f}" for period in sorted(set(periods))]


def build(work, bench_files, bench_top, sources, trace, jobs):
    """The bench as the clock-gate check builds it, without its monitor"""
    packages = [path for path in bench_files if path.endswith("_pkg.sv")]
    others = [path for path in bench_files if path not in packages]
    models = kit_cell_models(work, sources, None)
    extra = []
    options = []
    if trace:
        extra.append(os.path.join(work, "reset_phase_trace.sv"))
        with open(extra[0], "w") as target:
            target.write(TRACE_MODULE)
        options = ["--trace", "--trace-structs"]
    files = packages + [MACRO_MODELS] + models + sources + others + extra
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timescale", "1ns/1ps"] + verilator_options(jobs) + options + [
               "--top-module", bench_top, "--Mdir", obj, "-o", "bench"] + files
    say(f"building the bench{' with a trace' if trace else ''} in {obj}")
    began = time.time()
    binary, build_log = verilator_build(command, work, obj, fail)
    say(f"built in {time.time() - began:.0f} s (see {build_log})")
    return binary


def judge(output, code):
    """A verdict and the line that shows it; anything but PASS is a miss"""
    lines = output.splitlines()
    failures = [line.strip() for line in lines if "BENCH FAIL" in line]
    passes = [line for line in lines if line.strip() == "BENCH PASS"]
    last = lines[-1].strip() if lines else "no output"
    if code == -1 and output.endswith("(time-out)\n"):
        return "TIME-OUT", f"no verdict after {clock_gate_sim.RUN_LIMIT} s"
    if code != 0:
        return "CRASH", f"exit code {code}: {last}"
    if failures:
        return "FAIL", failures[0]
    if len(passes) != 1:
        return "NO-VERDICT", f"{len(passes)} BENCH PASS lines; last line: {last}"
    return "PASS", ""


def main():
    parser = argparse.ArgumentParser(description="The bench's reset runs of design.json at each core period given")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_phase"))
    parser.add_argument("--periods", action="append", default=[],
                        help="core periods in ns, singly or as FIRST:LAST:STEP (default: design.json's)")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of one run (default: the reset runs of design.json)")
    parser.add_argument("--patch", action="append", default=[], nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="simulate a copy of an RTL file with OLD changed to NEW")
    parser.add_argument("--design", default="design.json", help="the design file that lists the RTL and the bench")
    parser.add_argument("--bench", help="a bench already built, in place of a new build")
    parser.add_argument("--trace", action="store_true",
                        help="build a bench that traces from +trace_start_ns to +trace_end_ns into +trace_file")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--timeout", type=int, default=clock_gate_sim.RUN_LIMIT, help="seconds a run may take")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # Read the design and pick its reset runs
    work = os.path.abspath(arguments.work)
    design, sources, bench_files = read_design(arguments.design, work, fail)
    runs = arguments.run or [plusargs for plusargs in design["bench"]["plusargs"] if RESET_RUN.search(plusargs)]
    if not runs:
        fail(f"{arguments.design} lists no reset run")
    periods = read_periods(arguments.periods or [str(design["clocks"][0]["period_ns"])])
    for path in sources + bench_files + [MACRO_MODELS]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    sources = patched_sources(sources, arguments.patch, work)

    # Build once, unless a bench is given
    if arguments.bench:
        binary = os.path.abspath(arguments.bench)
        if not os.path.isfile(binary) or not os.access(binary, os.X_OK):
            fail(f"{binary} is no executable bench")
    else:
        if shutil.which("verilator") is None:
            fail("verilator is not installed")
        binary = build(work, bench_files, design["bench"]["top"], sources, arguments.trace, arguments.jobs)
    if arguments.build_only:
        return

    # Run every reset run at every period
    # run_one reads its time-out from the clock-gate check's module
    clock_gate_sim.RUN_LIMIT = arguments.timeout
    logs = os.path.join(work, "runs")
    os.makedirs(logs, exist_ok=True)
    cases = [(period, plusargs) for period in periods for plusargs in runs]
    say(f"{len(cases)} runs: {len(runs)} reset runs at {len(periods)} core periods from {periods[0]} to {periods[-1]} ns, "
        f"on {arguments.jobs} jobs (logs in {logs})")
    began = time.time()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {pool.submit(run_one, binary, plusargs, period,
                            os.path.join(logs, f"{period}.{run_name(plusargs)}.log")): (period, plusargs)
                for period, plusargs in cases}
        for job in concurrent.futures.as_completed(jobs):
            period, plusargs = jobs[job]
            output, code = job.result()
            verdict, line = judge(output, code)
            results[(period, plusargs)] = (verdict, line)
            say(f"{len(results):3d}/{len(cases)} {period} ns {run_name(plusargs)}: {verdict}{'  ' + line if line else ''}")
    elapsed = time.time() - began

    # Write the table in the order of periods and runs
    rows = [("period_ns", "run", "verdict", "first failure line")]
    rows += [(period, run_name(plusargs)) + results[(period, plusargs)] for period, plusargs in cases]
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    summary = os.path.join(work, "summary.txt")
    with open(summary, "w") as table:
        for row in rows:
            table.write(("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[3]).rstrip() + "\n")
    say(f"table in {summary}; the runs took {elapsed:.0f} s")

    # Report the misses
    misses = [case for case in cases if results[case][0] != "PASS"]
    for period, plusargs in misses:
        verdict, line = results[(period, plusargs)]
        say(f"MISS {period} ns {run_name(plusargs)}: {verdict}  {line}")
    if misses:
        failed_periods = sorted({period for period, _ in misses})
        fail(f"{len(misses)} of {len(cases)} runs, at {len(failed_periods)} of {len(periods)} periods: "
             f"{' '.join(failed_periods)} ns")
    say(f"PASS {len(cases)} of {len(cases)} runs")


if __name__ == "__main__":
    main()
