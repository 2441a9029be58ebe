#!/usr/bin/env python3
"""Power breakdown of a sign-off run by role and by unit

Reads the per-instance power that the sign-off command writes
(OUT/power/instances.tsv) and, if given, its report.json, and prints the
totals by role (clock-tree buffers, the tree builder's dummy loads, clock
gates, flip-flops by unit, hold buffers, port buffers, repair buffers, memory
macros, fill and taps, other logic) as reStructuredText tables. The macros'
fixed figure (power.macro_mw) is not in the instance file; report.json's
power_mw holds it, and the script prints the difference.
"""

import argparse
import collections
import json
import os
import re
import sys

FLOP_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
BUFFER_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
FILL_CELLS = re.compile(r"^(FILL|DECAP|TAP)")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def say(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def unit_of(instance):
    name = instance.lstrip("\\")
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return first if first.startswith("u_") else "top level"


def role_of(instance, cell):
    """The role of one instance, from its cell and the name that the flow gave it"""
    name = instance.lstrip("\\")
    base = cell.split("_ASAP7")[0]
    if cell.startswith("fakeram"):
        return "memory macros"
    if FILL_CELLS.match(base):
        return "fill, decap and taps"
    if base.startswith("ICG"):
        return "clock gates"
    if FLOP_CELLS.match(base):
        return f"flip-flops, {unit_of(name)}"
    if name.startswith("clkload"):
        return "dummy loads of the tree builder"
    if name.startswith("clkbuf") or name.startswith("clknet"):
        return "clock-tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"^(input|output)\d", name):
        return "port buffers"
    if BUFFER_CELLS.match(base) and not name.startswith("_"):
        return "repair and placement buffers"
    return "other logic"


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    count = 0
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or any(column not in header for column in COLUMNS):
            fail(f"{path} has no header of instance, cell and {', '.join(COLUMNS)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
            try:
                values = [float(fields[i]) for i in index]
            except ValueError:
                fail(f"{path}:{number} holds a figure that is not a number")
            entry = totals[role_of(fields[0], fields[1])]
            entry[0] += 1
            for position, value in enumerate(values):
                entry[position + 1] += value
            count += 1
    if count == 0:
        fail(f"{path} lists no instance")
    say(f"read {count} instances from {path}")
    return totals


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - Role", "     - Instances", "     - Internal (mW)", "     - Switching (mW)",
             "     - Leakage (mW)", "     - Total (mW)"]
    for name, entry in rows:
        lines += [f"   * - {name}", f"     - {entry[0]:,}"] + [f"     - {value * 1e3:.3f}" for value in entry[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="the sign-off run's power/instances.tsv")
    parser.add_argument("--report", help="the sign-off run's report.json, for power_mw and its groups")
    arguments = parser.parse_args()

    totals = read_instances(arguments.instances)
    rows = sorted(totals.items(), key=lambda item: -item[1][4])
    flops = [(name, entry) for name, entry in rows if name.startswith("flip-flops")]
    others = [(name, entry) for name, entry in rows if not name.startswith("flip-flops")]
    flop_sum = [sum(entry[i] for _, entry in flops) for i in range(5)]
    summary = sorted(others + [("flip-flops, all units", flop_sum)], key=lambda item: -item[1][4])
    instance_sum = sum(entry[4] for entry in totals.values())
    print(table("Power by role", summary))
    print()
    print(table("Flip-flops by unit", flops))
    print()
    print(f"Sum of the instance file: {instance_sum * 1e3:.4f} mW")
    if arguments.report:
        if not os.path.isfile(arguments.report):
            fail(f"{arguments.report} not found")
        with open(arguments.report) as source:
            report = json.load(source)
        figures = report.get("figures", report)
        names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
        missing = [name for name in names if name not in figures]
        if missing:
            fail(f"{arguments.report} has no {', '.join(missing)}")
        print()
        for name in names:
            print(f"{name}: {figures[name]:.4f}")
        print(f"power_mw less the instance file (the macros' fixed figure): "
              f"{figures['power_mw'] - instance_sum * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
