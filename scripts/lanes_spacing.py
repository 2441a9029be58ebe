#!/usr/bin/env python3
"""Group spacing at other lane counts"""

import argparse
import os
import re
import shutil
import sys
import time

import clock_gate_sim
from clock_gate_sim import ROOT, MACRO_MODELS, kit_cell_models, read_design, run_one, verilator_build, verilator_options

BENCH = os.path.join(ROOT, "tests", "lanes", "lanes_spacing_tb.sv")
BENCH_TOP = "ldc_lanes_spacing_tb"
GROUP_CYCLES = 225
LINE = re.compile(r"^(GROUP|GROUP_END|STATS|DRIVE|PRED|END|CONFIG|NOTE|ERROR)\b(.*)$")


class Failure(Exception):
    pass


def say(message):
    print(f"lanes_spacing: {message}", flush=True)


def stop(message):
    raise Failure(message)


def fields(text):
    return {key: int(value) for key, value in re.findall(r"(\w+)=(-?\d+)", text)}


def rtl_sources(design_sources, rtl):
    """The design's RTL files, taken from the folder rtl"""
    sources = []
    for path in design_sources:
        relative = os.path.relpath(path, ROOT)
        if not relative.startswith("rtl" + os.sep):
            stop(f"{relative} of design.json is not under rtl/")
        source = os.path.join(rtl, os.path.relpath(relative, "rtl"))
        if not os.path.isfile(source):
            stop(f"{source} not found")
        sources.append(source)
    return sources


def build(work, sources, models, lanes, arguments):
    obj = os.path.join(work, "obj")
    parameters = [f"-GLANES={lanes}", f"-GWIDTH={arguments.width}", f"-GHEIGHT={arguments.height}",
                  f"-GITERATIONS={arguments.iterations}"]
    command = ["verilator", "--binary", "--timescale", "1ns/1ps"] + verilator_options(arguments.jobs) + parameters + [
               "--top-module", BENCH_TOP, "--Mdir", obj, "-o", "bench"] + [MACRO_MODELS] + models + sources + [BENCH]
    began = time.time()
    binary, build_log = verilator_build(command, work, obj, stop)
    say(f"LANES={lanes}: built in {time.time() - began:.0f} s (see {build_log})")
    return binary


def pass_name(number, iterations):
    if number == iterations:
        return "prediction"
    if number == iterations - 1:
        return "last update"
    return "update"


def judge(lanes, output, code, arguments):
    """Print the spacing of every group and return the list of misses"""
    width, height, iterations = arguments.width, arguments.height, arguments.iterations
    groups_per_pass = height * -(-width // lanes)
    pass_cycles = groups_per_pass * GROUP_CYCLES
    starts = []
    ends = []
    records = {}
    errors = []
    for line in output.splitlines():
        match = LINE.match(line)
        if line.startswith("%Error"):
            errors.append(line)
        if not match:
            continue
        kind, rest = match.groups()
        if kind == "GROUP":
            starts.append(fields(rest))
        elif kind == "GROUP_END":
            ends.append(fields(rest)["cycle"])
        elif kind == "ERROR":
            errors.append(rest.strip())
        elif kind in ("STATS", "DRIVE", "PRED", "END"):
            records[kind] = fields(rest)

    misses = [f"bench: {error}" for error in errors]
    if code != 0:
        misses.append(f"exit code {code}" + (" (time-out)" if "(time-out)" in output else ""))
    if not starts:
        misses.append("no group was seen")
        return misses
    if "END" not in records:
        misses.append("the bench ended before both streams were complete")

    # Group starts, one pass after the other
    passes = iterations + 1
    expected_groups = passes * groups_per_pass
    if len(starts) != expected_groups:
        misses.append(f"{len(starts)} groups started, expected {passes} passes x {groups_per_pass}")
    previous = None
    for index, group in enumerate(starts):
        number = index // groups_per_pass
        if group["pass"] != number or group["prediction"] != int(number == iterations):
            misses.append(f"group {index} is tagged pass {group['pass']} prediction {group['prediction']}, "
                          f"expected pass {number}")
        label = f"LANES={lanes} pass {group['pass']} ({pass_name(group['pass'], iterations)}) group {index % groups_per_pass}"
        if previous is None:
            say(f"{label}: starts at cycle {group['cycle']}")
        else:
            spacing = group["cycle"] - previous
            say(f"{label}: starts at cycle {group['cycle']}, {spacing} after the group before")
            if spacing != GROUP_CYCLES:
                miss = f"pass {group['pass']} group {index % groups_per_pass} starts {spacing} cycles after the group before, not {GROUP_CYCLES}"
                say(f"MISS LANES={lanes} {miss}")
                misses.append(miss)
        previous = group["cycle"]

    # Pass lengths, from the first start to the end of the last group
    for number in range(passes):
        members = starts[number * groups_per_pass:(number + 1) * groups_per_pass]
        if len(members) != groups_per_pass:
            break
        last_end = next((cycle for cycle in ends if cycle >= members[-1]["cycle"] + 1), None)
        if last_end is None:
            misses.append(f"pass {number}: its last group never ended")
            continue
        length = last_end - members[0]["cycle"]
        following = starts[(number + 1) * groups_per_pass] if len(starts) > (number + 1) * groups_per_pass else None
        gap = "" if following is None else f", next pass starts {following['cycle'] - last_end} cycles after its end"
        say(f"LANES={lanes} pass {number} ({pass_name(number, iterations)}): {groups_per_pass} groups in {length} cycles, "
            f"expected {height} x ceil({width} / {lanes}) x {GROUP_CYCLES} = {pass_cycles}{gap}")
        if length != pass_cycles:
            miss = f"pass {number} takes {length} cycles, not {pass_cycles}"
            say(f"MISS LANES={lanes} {miss}")
            misses.append(miss)
        if following is not None and following["cycle"] != last_end:
            miss = f"pass {number + 1} starts {following['cycle'] - last_end} cycles after pass {number} ends"
            say(f"MISS LANES={lanes} {miss}")
            misses.append(miss)

    # Beat counts and the solve time at the ports
    for kind in ("DRIVE", "PRED"):
        record = records.get(kind)
        if record and record["count"] != record["expected"]:
            misses.append(f"{record['count']} {kind.lower()} beats, expected {record['expected']}")
    if "STATS" in records and "DRIVE" in records:
        solve = records["DRIVE"]["last_cycle"] - records["STATS"]["last_cycle"]
        budget = iterations * pass_cycles
        say(f"LANES={lanes} last statistic to last drive beat: {solve} cycles, {iterations} x {pass_cycles} = {budget} "
            f"plus {solve - budget} (limit plus {arguments.margin})")
        if records["STATS"]["count"] != width * height:
            misses.append(f"{records['STATS']['count']} statistics beats accepted, expected {width * height}")
        if solve > budget + arguments.margin:
            misses.append(f"last statistic to last drive beat takes {solve} cycles, over {budget} + {arguments.margin}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files of design.json")
    parser.add_argument("--lanes", type=int, action="append", default=[], help="LANES of one build (default 24 and 16)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lanes"))
    parser.add_argument("--width", type=int, default=48)
    parser.add_argument("--height", type=int, default=2)
    parser.add_argument("--iterations", type=int, default=1)
    parser.add_argument("--margin", type=int, default=500,
                        help="cycles allowed from the last statistic to the last drive beat beyond the passes")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    arguments = parser.parse_args()
    lane_counts = arguments.lanes or [24, 16]

    try:
        if shutil.which("verilator") is None:
            stop("verilator is not installed")
        work = os.path.abspath(arguments.work)
        design, design_sources, _ = read_design("design.json", work, stop)
        rtl = os.path.abspath(arguments.rtl)
        sources = rtl_sources(design_sources, rtl)
        for path in (BENCH, MACRO_MODELS):
            if not os.path.isfile(path):
                stop(f"{path} not found")
        models = kit_cell_models(work, sources, None)
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
    say(f"RTL {rtl}; LANES {', '.join(map(str, lane_counts))}; panel {arguments.width} x {arguments.height}, "
        f"{arguments.iterations} iterations, both sinks always ready")

    clock_gate_sim.RUN_LIMIT = arguments.timeout
    period = f"{design['clocks'][0]['period_ns']:.3f}"
    verdicts = []
    for lanes in lane_counts:
        lane_work = os.path.join(work, f"lanes_{lanes}")
        os.makedirs(lane_work, exist_ok=True)
        try:
            binary = build(lane_work, sources, models, lanes, arguments)
            log_path = os.path.join(lane_work, "run.log")
            began = time.time()
            output, code = run_one(binary, "", period, log_path)
            say(f"LANES={lanes}: ran in {time.time() - began:.0f} s (see {log_path})")
            misses = judge(lanes, output, code, arguments)
        except Failure as failure:
            misses = [str(failure)]
        if misses:
            say(f"LANES={lanes} FAIL: {'; '.join(misses[:6])}" + (f" and {len(misses) - 6} more" if len(misses) > 6 else ""))
        else:
            groups = (arguments.iterations + 1) * arguments.height * -(-arguments.width // lanes)
            say(f"LANES={lanes} PASS: {groups} groups {GROUP_CYCLES} cycles apart, passes with no gap")
        verdicts.append(not misses)

    if not all(verdicts):
        say(f"FAIL {verdicts.count(False)} of {len(verdicts)} lane counts")
        sys.exit(1)
    say(f"PASS {len(verdicts)} of {len(verdicts)} lane counts")


if __name__ == "__main__":
    main()
