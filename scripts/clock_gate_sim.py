#!/usr/bin/env python3
"""Clock-gate check: the bench's runs with a monitor on the 17 clock gates

The sign-off bench may not name anything inside the design, and the sign-off
command's gate-level runs rename every internal net, so the clock-gate rules of
doc/specification.rst ("Power behaviour") are judged here instead. This check
builds the bench of design.json in Verilator with the project's macro models,
models of the kit cells written from the kit's Liberty, and
tests/clock_gating/clock_gate_monitor.sv, which
it binds into the bench top and connects to the GCLK pin of each gate cell,
and to the enable of each gated memory macro, by hierarchical name: in the RTL, or in a netlist given with --netlist. It runs
the bench's runs (all, or those given with --run) and fails unless each one
ends in BENCH PASS with the monitor's PASS.

--patch FILE OLD NEW simulates a copy of an RTL file with the one place that
holds OLD changed to NEW, to show that a rule fails on a bad design. --design
names another design file in place of design.json, such as an ECO's.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = os.path.join(ROOT, "tests", "clock_gating", "clock_gate_monitor.sv")
MACRO_MODELS = os.path.join(ROOT, "tb", "ldc_macro_models.sv")
GATES = (
    "u_spread_array.quad_slice[0].u_clock_gate.u_cell",
    "u_spread_array.quad_slice[1].u_clock_gate.u_cell",
    "u_spread_array.quad_slice[2].u_clock_gate.u_cell",
    "u_window_loader.u_loader_gate.u_cell",
    "u_window_loader.u_window_gate.u_cell",
) + tuple(f"{memory}.u_clock_gate.u_cell" for memory in (
    "u_stats_ingest.u_targets_bank0", "u_stats_ingest.u_targets_bank1", "u_stats_ingest.u_targets_bank2",
    "u_gains_bank0", "u_gains_bank1", "u_gains_bank2",
    "u_codes_set0_bank0", "u_codes_set0_bank1", "u_codes_set0_bank2",
    "u_codes_set1_bank0", "u_codes_set1_bank1", "u_codes_set1_bank2"))
# Gates from this index on gate a memory macro's clock, in the monitor's order
FIRST_MEMORY_GATE = 5
BUILD_LIMIT = 1800
RUN_LIMIT = 900


def say(message):
    print(f"clock_gate_sim: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9=,_.]+", "", plusargs.replace(" ", ",").replace("+", ""))


def read_design(design_name, work, fail):
    """Make the work folder and read the design file: its content, RTL and bench sources"""
    os.makedirs(work, exist_ok=True)
    design_path = os.path.join(ROOT, design_name)
    if not os.path.isfile(design_path):
        fail(f"{design_path} not found")
    with open(design_path) as design_file:
        design = json.load(design_file)
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    return design, sources, bench


def verilator_options(jobs):
    """Options of every own bench build: the kit models' warnings off, four-state starts as unique values"""
    return ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
            "-O1", "--threads", "1", "-j", str(jobs), "--output-groups", str(max(2, jobs)),
            "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]


def verilator_build(command, work, obj, fail):
    """Run a Verilator build into obj; returns the bench binary and the build log, or fails"""
    build_log = os.path.join(work, "build.log")
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=BUILD_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"the build ran past {BUILD_LIMIT} s")
    with open(build_log, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout)
    binary = os.path.join(obj, "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout[-3000:], end="")
        fail(f"Verilator failed (see {build_log})")
    return binary, build_log


def kit_cell_models(work, sources, netlist):
    """Models of the kit cells that the RTL or the netlist instantiates, as the
    scan-shift simulation writes them: each cell's function from the kit's
    Liberty, and a latch-and-gate model of the clock-gate cells. The kit's own
    Verilog models are not used: Verilator does not run their sequential
    primitives as the Liberty states (the reset synchronizer cells released two
    edges early in a trial)."""
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import scan_shift_sim
    if netlist:
        _, cells = scan_shift_sim.read_netlist(netlist, "kanawha_ldc")
        for gate in GATES:
            if not cells.get(gate, "").startswith("ICG"):
                fail(f"{netlist} has no clock-gate cell {gate}")
        cell_types = set(cells.values())
    else:
        cell_types = set()
        for path in sources:
            with open(path) as source:
                cell_types |= set(re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\s", source.read()))
        if not any(cell.startswith("ICG") for cell in cell_types):
            fail("the RTL instantiates no clock-gate cell")
    models = scan_shift_sim.write_models(work, cell_types)
    # The project's macro models stand for the macros, not the black boxes
    return [path for path in models if os.path.basename(path) != "macros.v"]


def write_probes(work, netlist):
    path = os.path.join(work, "clock_gate_probes.sv")
    memories = len(GATES) - FIRST_MEMORY_GATE
    lines = ["// Written by scripts/clock_gate_sim.py: the GCLK pin of each clock gate and",
             "// the ce_in pin of each gated memory macro",
             f"module ldc_clock_gate_probes (output wire [{len(GATES) - 1}:0] gated_clock,",
             f"                              output wire [{memories - 1}:0] memory_enable);"]
    for index, gate in enumerate(GATES):
        name = f"\\{gate} " if netlist else gate
        lines.append(f"  assign gated_clock[{index}] = kanawha_ldc_tb.dut.{name}.GCLK;")
    for index, gate in enumerate(GATES[FIRST_MEMORY_GATE:]):
        macro = gate.replace(".u_clock_gate.u_cell", ".u_macro")
        name = f"\\{macro} " if netlist else macro
        lines.append(f"  assign memory_enable[{index}] = kanawha_ldc_tb.dut.{name}.ce_in;")
    lines += ["endmodule", "", "bind kanawha_ldc_tb ldc_clock_gate_monitor u_clock_gate_monitor ();", ""]
    with open(path, "w") as target:
        target.write("\n".join(lines))
    return path


def patched_sources(sources, patches, work):
    for name, old, new in patches:
        original = os.path.join(ROOT, name)
        if original not in sources:
            fail(f"{name} is no RTL file of design.json")
        with open(original) as source:
            text = source.read()
        if text.count(old) != 1:
            fail(f"{name} holds {old!r} {text.count(old)} times, not once")
        copy = os.path.join(work, "patched_" + os.path.basename(name))
        with open(copy, "w") as target:
            target.write(text.replace(old, new))
        sources = [copy if path == original else path for path in sources]
        say(f"patched {name}: {old!r} -> {new!r}")
    return sources


def run_one(binary, plusargs, period, log_path):
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_LIMIT)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace") + "\n(time-out)\n", -1
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    return output, code


def judge(name, output, code):
    lines = output.splitlines()
    verdicts = [line for line in lines if re.match(r"clock_gate: (PASS|FAIL)", line)]
    bench = [line for line in lines if line.startswith("BENCH PASS") or "BENCH FAIL" in line]
    problems = []
    if code != 0:
        problems.append(f"exit code {code}")
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} monitor verdicts")
    elif not verdicts[0].startswith("clock_gate: PASS"):
        problems.append(verdicts[0])
    if not bench or bench[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in bench):
        problems.append("the bench did not pass: " + (bench[-1] if bench else "no verdict"))
    for line in lines:
        if line.startswith("clock_gate: ") and not re.match(r"clock_gate: (PASS|FAIL|MISS)", line):
            say(f"{name}: {line[len('clock_gate: '):]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "signoff_cfg", "clock_gate"))
    parser.add_argument("--netlist", help="a flat netlist of kanawha_ldc in place of the RTL")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run (default: all of design.json)")
    parser.add_argument("--patch", action="append", default=[], nargs=3, metavar=("FILE", "OLD", "NEW"))
    parser.add_argument("--design", default="design.json", help="the design file that lists the RTL and the bench")
    parser.add_argument("--period", type=float, help="core period in ns (default: design.json's first clock)")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    work = os.path.abspath(arguments.work)
    design, sources, bench = read_design(arguments.design, work, fail)
    runs = arguments.run or design["bench"]["plusargs"]
    period = arguments.period or design["clocks"][0]["period_ns"]
    for path in sources + bench + [MONITOR, MACRO_MODELS]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    sources = patched_sources(sources, arguments.patch, work)
    if arguments.netlist:
        if arguments.patch:
            fail("--patch applies to the RTL only")
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist):
            fail(f"{netlist} not found")
        # The macro wrappers stay: a netlist keeps the macros but not their RTL wrappers
        sources = [netlist]
    say(f"design: {'netlist ' + arguments.netlist if arguments.netlist else 'RTL'} of {arguments.design}; {len(runs)} runs "
        f"at a core period of {period} ns")

    # Build: packages first, then models, design, bench and monitor
    models = kit_cell_models(work, sources, arguments.netlist)
    probes = write_probes(work, arguments.netlist)
    packages = [path for path in bench if path.endswith("_pkg.sv")]
    others = [path for path in bench if path not in packages]
    files = packages + [MACRO_MODELS] + models + sources + others + [MONITOR, probes]
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timescale", "1ns/1ps"] + verilator_options(arguments.jobs) + [
               "--top-module", design["bench"]["top"], "--Mdir", obj, "-o", "bench"] + files
    binary, build_log = verilator_build(command, work, obj, fail)
    say(f"built (see {build_log})")

    # Run
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {plusargs: pool.submit(run_one, binary, plusargs, period,
                                      os.path.join(work, f"run.{run_name(plusargs)}.log")) for plusargs in runs}
        for plusargs, job in jobs.items():
            output, code = job.result()
            problems = judge(run_name(plusargs), output, code)
            misses = [line for line in output.splitlines() if line.startswith("clock_gate: MISS")]
            for line in misses[:5]:
                say(f"{run_name(plusargs)}: {line[len('clock_gate: '):]}")
            bench_failures = [line for line in output.splitlines() if "BENCH FAIL" in line]
            for line in bench_failures[:5]:
                say(f"{run_name(plusargs)}: bench: {line.strip()}")
            if problems:
                failed.append(run_name(plusargs))
                say(f"{run_name(plusargs)}: FAIL {'; '.join(problems)}")
            else:
                say(f"{run_name(plusargs)}: PASS")
    if failed:
        fail(f"{len(failed)} of {len(runs)} runs: {', '.join(failed)}")
    say(f"PASS {len(runs)} of {len(runs)} runs")


if __name__ == "__main__":
    main()
