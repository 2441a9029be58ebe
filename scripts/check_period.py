#!/usr/bin/env python3
"""Check that the core period has one source.

design.json's first clock (clk_core) holds the core period in ns. This check compares it with
the figures that cannot read that file: the functional SDC's clock and its one-core-period bounds,
the shift SDC's crossing bounds (both in ps), and the locked limits' period and max delay.
The flow's synthesis target reads design.json itself (flow/kanawha_ldc/setup.tcl).
Any figure it cannot find or parse is a miss.
"""
import argparse
import json
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--func-sdc", default="constraints/kanawha_ldc.func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/kanawha_ldc.shift.sdc")
    parser.add_argument("--limits", default="signoff/kanawha_ldc.limits.toml")
    args = parser.parse_args()

    misses = []
    design = json.load(open(args.design))
    first = design["clocks"][0]
    if first.get("port") != "clk_core":
        misses.append(f"design.json's first clock is {first.get('port')}, not clk_core")
    period_ns = float(first["period_ns"])
    if float(first.get("target_ns", period_ns)) != period_ns:
        misses.append(f"design.json's clk_core target_ns {first.get('target_ns')} differs from period_ns {period_ns}")
    period_ps = round(period_ns * 1000.0)
    print(f"check_period: design.json clk_core {period_ns} ns = {period_ps} ps")

    def sdc_bounds(path, variable, expect_clock):
        text = open(path).read()
        found = re.findall(rf"^set {variable} ([0-9.]+)\s*$", text, re.M)
        if len(found) != 1:
            misses.append(f"{path}: expected one 'set {variable}', found {len(found)}")
            return
        value = float(found[0])
        if value != period_ps:
            misses.append(f"{path}: {variable} is {found[0]} ps, design.json gives {period_ps}")
        if expect_clock:
            clocks = re.findall(r"^create_clock -name clk_core -period (\S+)", text, re.M)
            if clocks != [f"${variable}"]:
                misses.append(f"{path}: clk_core's period is {clocks}, expected ${variable}")
        bounds = re.findall(r"^set_max_delay\s.*$", text, re.M)
        if not bounds:
            misses.append(f"{path}: no set_max_delay found")
        for line in bounds:
            match = re.match(r"set_max_delay -ignore_clock_latency (\S+) ", line)
            if not match:
                misses.append(f"{path}: unparsed bound: {line}")
            elif match.group(1) != f"${variable}":
                misses.append(f"{path}: bound {match.group(1)} is not ${variable}: {line}")
        print(f"check_period: {path}: {variable} {found[0]} ps, {len(bounds)} bounds")

    sdc_bounds(args.func_sdc, "clk_core_period", True)
    sdc_bounds(args.shift_sdc, "clk_core_func_period", False)

    limits = tomllib.load(open(args.limits, "rb"))
    timing = limits.get("timing", {})
    max_delay = timing.get("max_delay_ns")
    if max_delay is None:
        misses.append(f"{args.limits}: no max_delay_ns")
    elif float(max_delay) != period_ns:
        misses.append(f"{args.limits}: max_delay_ns {max_delay} differs from {period_ns}")
    core = [entry["period_ns"] for entry in timing.get("clock", [])
            if "clk_core" in entry.get("name", []) and "func" in entry.get("modes", []) and "period_ns" in entry]
    if len(core) != 1:
        misses.append(f"{args.limits}: expected one functional clk_core period_ns, found {core}")
    elif float(core[0]) != period_ns:
        misses.append(f"{args.limits}: clk_core period_ns {core[0]} differs from {period_ns}")
    print(f"check_period: {args.limits}: max_delay_ns {max_delay}, functional clk_core period_ns {core}")

    for miss in misses:
        print(f"check_period: MISS {miss}")
    print(f"check_period: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
