#!/usr/bin/env python3
"""Show each power-behaviour rule failing on a patched design

Reads tests/cases/power_rules/patches.json. For each case it runs
scripts/clock_gate_sim.py with the case's one-line patch and runs, under
--work, and passes only if that run fails and prints the line that the case
expects. A case that passes, or fails without its line, fails this script.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "power_rules", "patches.json")
SIMULATION = os.path.join(ROOT, "scripts", "clock_gate_sim.py")


def say(message):
    print(f"power_rule_cases: {message}", flush=True)


def run_case(case, work, jobs):
    folder = os.path.join(work, case["name"])
    command = [sys.executable, SIMULATION, "--work", folder, "-j", str(jobs),
               "--patch", case["file"], case["old"], case["new"]]
    for plusargs in case["runs"]:
        command += ["--run", plusargs]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "case.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "signoff_cfg", "power_rules"))
    parser.add_argument("--case", action="append", default=[], help="a case's name (default: all)")
    parser.add_argument("--parallel", type=int, default=4, help="cases at a time")
    parser.add_argument("-j", "--jobs", type=int, default=2, help="threads of each case")
    arguments = parser.parse_args()

    with open(CASES) as source:
        cases = json.load(source)["cases"]
    if arguments.case:
        unknown = set(arguments.case) - {case["name"] for case in cases}
        if unknown:
            say(f"FAIL unknown cases: {', '.join(sorted(unknown))}")
            sys.exit(1)
        cases = [case for case in cases if case["name"] in arguments.case]
    if not cases:
        say("FAIL no case to run")
        sys.exit(1)
    work = os.path.abspath(arguments.work)

    wrong = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        jobs = {case["name"]: (case, pool.submit(run_case, case, work, arguments.jobs)) for case in cases}
        for name, (case, job) in jobs.items():
            code, output = job.result()
            # The simulation prints its own lines with a prefix, and the bench's
            # failures come back in its FAIL summary line
            pattern = re.compile(case["expect"])
            lines = [line for line in output.splitlines() if pattern.search(line)]
            built = any(line.startswith("clock_gate_sim: built") for line in output.splitlines())
            if code == 0:
                wrong.append(name)
                say(f"{name} ({case['rule']}): MISS the patched design passed")
            elif not built:
                wrong.append(name)
                say(f"{name} ({case['rule']}): MISS the patched design was not simulated (see {work}/{name}/case.log)")
            elif not lines:
                wrong.append(name)
                say(f"{name} ({case['rule']}): MISS failed without the expected line (see {work}/{name}/case.log)")
            else:
                say(f"{name} ({case['rule']}): failed as expected: {lines[0].strip()}")
    if wrong:
        say(f"FAIL {len(wrong)} of {len(cases)} cases: {', '.join(wrong)}")
        sys.exit(1)
    say(f"PASS each of {len(cases)} patched designs failed with its rule's line")


if __name__ == "__main__":
    main()
