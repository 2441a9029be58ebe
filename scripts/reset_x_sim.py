#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "reset_x", "reset_x_tb.sv")
MACROS = ("fakeram_256x128", "fakeram_256x64")
KIT_CELLS = ("DFFASRHQNx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R")
TIME_LIMIT = 300


def fail(message):
    print(f"reset_x_sim: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"reset_x_sim: {message}", flush=True)


def module_names(path):
    with open(path) as source:
        return re.findall(r"^\s*module\s+(\w+)", source.read(), re.M)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after each reset")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "signoff_cfg", "reset_x"))
    parser.add_argument("--replace", action="append", default=[],
                        help="a file whose modules replace the RTL files that define them")
    parser.add_argument("--design", default="design.json", help="the design file that lists the RTL")
    parser.add_argument("--bench", default=os.path.relpath(BENCH, ROOT), help="the four-state bench")
    arguments = parser.parse_args()
    bench = os.path.join(ROOT, arguments.bench)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Read the RTL list
    design_path = os.path.join(ROOT, arguments.design)
    if not os.path.isfile(design_path):
        fail(f"{design_path} not found")
    with open(design_path) as design_file:
        sources = [os.path.join(ROOT, path) for path in json.load(design_file)["files"]]
    for path in sources + [bench] + arguments.replace:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # Replace modules for a deliberately broken case
    for replacement in arguments.replace:
        names = module_names(replacement)
        if not names:
            fail(f"{replacement} defines no module")
        for name in names:
            owners = [path for path in sources if name in module_names(path)]
            if not owners:
                fail(f"no RTL file defines {name}, which {replacement} replaces")
            sources = [path for path in sources if path not in owners]
            step(f"{name} taken from {os.path.relpath(replacement, ROOT)}")
        sources.append(os.path.abspath(replacement))
    step(f"{len(sources)} RTL files from {arguments.design}, bench {arguments.bench}")

    # Copy the macro models without their specify blocks
    # Icarus rejects the edge-sensitive delay path of the kit's fakeram models,
    # and the zero delays that the block gives carry nothing this check needs.
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    models = []
    for macro in MACROS:
        path = os.path.join(platform, "verilog", f"{macro}.v")
        if not os.path.isfile(path):
            fail(f"{path} not found")
        with open(path) as model:
            text = model.read()
        stripped, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
        if count != 1:
            fail(f"{path} has {count} specify blocks, expected one")
        copy = os.path.join(work, f"{macro}.v")
        with open(copy, "w") as model:
            model.write(stripped)
        models.append(copy)

    # Find the kit's cell models
    cell_models = os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.isfile(cell_models):
        fail(f"{cell_models} not found")
    defined = set(module_names(cell_models))
    for cell in KIT_CELLS:
        if cell not in defined:
            fail(f"{cell_models} has no model of {cell}")
    models.append(cell_models)
    step(f"models: {', '.join(os.path.basename(path) for path in models)}")

    # Compile
    # The kit's models draw "sorry" notes for ifnone on edge paths, which only
    # concern delays; any error stops the check.
    image = os.path.join(work, "reset_x.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", image, bench] + sources + models
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    with open(compile_log, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0:
        print(result.stdout, end="")
        fail(f"iverilog failed (see {compile_log})")
    notes = sum(1 for line in result.stdout.splitlines() if "sorry:" in line)
    step(f"compiled with {notes} sorry notes (see {compile_log})")

    # Simulate
    run_log = os.path.join(work, "run.log")
    try:
        result = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                cwd=ROOT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIME_LIMIT} s")
    with open(run_log, "w") as log:
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("reset_x:"):
            print(line, flush=True)
    verdicts = [line for line in lines if re.match(r"reset_x: (PASS|FAIL) ", line)]
    if result.returncode != 0 or len(verdicts) != 1:
        fail(f"the simulation ended without one verdict (see {run_log})")
    if not verdicts[0].startswith("reset_x: PASS"):
        fail("MISS: a control output is unknown after a reset")
    step("PASS")


if __name__ == "__main__":
    main()
