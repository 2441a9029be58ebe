#!/usr/bin/env python3
"""Workload power estimate"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib

from clock_gate_sim import verilator_build, verilator_options

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ESTIMATE_TCL = os.path.join(ROOT, "scripts", "power_estimate.tcl")
MACRO_MODELS = os.path.join(ROOT, "tb", "ldc_macro_models.sv")
LIMITS = os.path.join(ROOT, "signoff", "kanawha_ldc.limits.toml")
KIT_CELLS = {"ICGx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R"}
DUT_SCOPE = ["kanawha_ldc_tb", "dut"]
RUN_LIMIT = 1200
ESTIMATE_LIMIT = 1800

# Simulation loop of the bench that traces the design over the window only
# Verilator's SAIF writer counts from the moment it is opened and can't be
# paused, so the loop opens it at the window's start and closes it at the end.
TRACE_MAIN = r"""// Power window trace
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch(name.c_str());
    if (match.empty()) {
        std::printf("power_trace: +%s= not given\n", name.c_str());
        std::exit(2);
    }
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv, char**) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t start = std::llround(std::atof(plusarg(context.get(), "power_start_ns").c_str()) * per_ns);
    const uint64_t end = std::llround(std::atof(plusarg(context.get(), "power_end_ns").c_str()) * per_ns);
    const std::string path = plusarg(context.get(), "power_saif");
    std::unique_ptr<VerilatedSaifC> saif;
    bool closed = false;

    while (!context->gotFinish()) {
        top->eval();
        if (saif && !closed) saif->dump(context->time());
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();

        // Open with the values held since the last time slot
        if (!saif && next > start) {
            saif.reset(new VerilatedSaifC);
            top->trace(saif.get(), 99);
            saif->dumpvars(99, "@SCOPE@");
            saif->open(path.c_str());
            saif->dump(start);
            std::printf("power_trace: window opened at %llu ps\n", static_cast<unsigned long long>(start));
        }

        // Close before the first time slot past the end
        if (saif && !closed && next > end) {
            saif->dump(end);
            saif->close();
            closed = true;
            std::printf("power_trace: window closed at %llu ps\n", static_cast<unsigned long long>(end));
        }
        context->time(next);
    }
    std::fflush(stdout);
    top->final();
    return 0;
}
"""


def say(message):
    print(f"power_estimate: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as source:
        return json.load(source)


def read_limits():
    if not os.path.isfile(LIMITS):
        fail(f"{LIMITS} not found")
    with open(LIMITS, "rb") as source:
        limits = tomllib.load(source)
    power = limits.get("power", {})
    for key in ("workload", "from_ns", "to_ns", "macro_mw"):
        if key not in power:
            fail(f"{LIMITS} has no power.{key}")
    budget = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "power_mw"]
    return power, budget[0] if budget else None


# Activity

def build_bench(work, design, jobs):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import scan_shift_sim

    # Model the kit cells that the RTL instantiates, as the own checks do
    models = scan_shift_sim.write_models(work, KIT_CELLS)
    models = [path for path in models if os.path.basename(path) != "macros.v"]
    main = os.path.join(work, "power_trace.cpp")
    with open(main, "w") as target:
        target.write(TRACE_MAIN.replace("@SCOPE@", ".".join(DUT_SCOPE)))

    # Compile packages first, then the macro and cell models, the design and the bench
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    for path in sources + bench + [MACRO_MODELS]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    packages = [path for path in bench if path.endswith("_pkg.sv")]
    others = [path for path in bench if path not in packages]
    files = packages + [MACRO_MODELS] + models + sources + others
    obj = os.path.join(work, "obj")
    command = ["verilator", "--cc", "--exe", "--build", "--trace-saif", "--trace-max-array", "1024",
               "--trace-max-width", "4096", "--timescale", design["bench"].get("timescale", "1ns/1ps")] + \
        verilator_options(jobs) + ["--prefix", "Vbench", "--top-module", design["bench"]["top"], "--Mdir", obj,
                                   "-o", "bench", main] + files
    began = time.time()
    binary, build_log = verilator_build(command, work, obj, fail)
    say(f"built the bench in {time.time() - began:.0f} s (see {build_log})")
    return binary


def run_bench(binary, plusargs, window, saif, log_path):
    if os.path.exists(saif):
        os.remove(saif)
    command = [binary, "+verilator+seed+1"] + plusargs + [f"+power_start_ns={window[0]}",
                                                           f"+power_end_ns={window[1]}", f"+power_saif={saif}"]
    began = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_LIMIT)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace") + "\n(time-out)\n", -1
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    say(f"ran {' '.join(plusargs)} in {time.time() - began:.0f} s (see {log_path})")
    return output, code


def figure(output, name):
    found = re.findall(rf"^FIGURE {re.escape(name)} (\S+)$", output, re.M)
    if len(found) != 1:
        return None
    try:
        return float(found[0])
    except ValueError:
        return None


def correct_saif(raw, target, start_ps, end_ps):
    duration = end_ps - start_ps
    entry = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
    nets = 0
    with open(raw) as source, open(target, "w") as out:
        for number, line in enumerate(source, 1):

            # Give the window's duration in place of the absolute end time
            if line.startswith("(DURATION "):
                if line.strip() != f"(DURATION {end_ps})":
                    fail(f"{raw}:{number}: '{line.strip()}' does not end at the window's end, {end_ps} ps")
                line = f"(DURATION {duration})\n"
            elif "(T0 " in line:
                match = entry.match(line)
                if not match:
                    fail(f"{raw}:{number}: cannot read '{line.strip()[:80]}'")

                # Verilator counts a transition at the opening dump for each bit
                # that is 1 and takes T0 from the absolute end time. A bit high
                # through the window loses that transition; another bit that
                # started high keeps it, at most 1,000 transitions a second here.
                high = int(match[3])
                toggles = int(match[4])
                if high == duration and toggles == 1:
                    toggles = 0
                line = f"{match[1]}(T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n"
                nets += 1
            out.write(line)
    return nets


def activity(arguments):
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    design = read_json(os.path.join(ROOT, arguments.design))
    power, _ = read_limits()

    # Take the workload's plusargs from the design file
    runs = [entry for entry in design["bench"]["plusargs"] if f"+{power['workload']}" in entry.split()]
    if len(runs) != 1:
        fail(f"design.json lists {len(runs)} runs with +{power['workload']}, not one")
    plusargs = runs[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    window = [float(value) for value in arguments.window]
    if window[1] <= window[0]:
        fail(f"the window {window[0]} to {window[1]} ns is empty")

    binary = build_bench(work, design, arguments.jobs)
    raw = os.path.join(work, "trace.saif")

    # Run with the given window, and once more if the bench's own window differs
    for attempt in (1, 2):
        say(f"window {window[0]:.3f} to {window[1]:.3f} ns")
        output, code = run_bench(binary, plusargs, window, raw, os.path.join(work, f"run{attempt}.log"))
        if code != 0 or not re.search(r"^BENCH PASS$", output, re.M) or "BENCH FAIL" in output:
            fail(f"the workload run did not pass (exit code {code}, see {work}/run{attempt}.log)")
        found = [figure(output, power["from_ns"]), figure(output, power["to_ns"])]
        if None in found:
            fail(f"the bench printed no single FIGURE {power['from_ns']} and {power['to_ns']}, so the window is unknown")
        if max(abs(found[0] - window[0]), abs(found[1] - window[1])) < 0.0005:
            break
        say(f"the bench's window is {found[0]:.3f} to {found[1]:.3f} ns")
        if attempt == 2:
            fail("the window moved between two runs of the same bench")
        window = found
    if "power_trace: window closed" not in output or not os.path.isfile(raw):
        fail(f"the trace did not cover the window (see {work}/run{attempt}.log)")

    # Correct the duration and write the activity file
    start_ps = round(window[0] * 1000)
    end_ps = round(window[1] * 1000)
    target = os.path.abspath(arguments.saif)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    nets = correct_saif(raw, target + ".part", start_ps, end_ps)
    os.replace(target + ".part", target)
    os.remove(raw)
    say(f"wrote {target}: {nets} bits over {(end_ps - start_ps) / 1000:.3f} ns "
        f"({power['from_ns']} {window[0]:.3f} to {power['to_ns']} {window[1]:.3f} from the bench)")


# Estimate

def read_saif(path):
    """Return {bit below the design's scope: (transitions a second, share of time high)} and the seconds."""
    if not os.path.isfile(path):
        fail(f"activity file {path} not found")
    scopes = []
    kinds = []
    duration = None
    scale = None
    bits = {}
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            match = entry.match(text)
            if match:
                if scopes[:len(DUT_SCOPE)] == DUT_SCOPE:
                    name = ".".join(scopes[len(DUT_SCOPE):] + [match[1].replace("\\", "")])
                    high, toggles = int(match[3]), int(match[7])
                    bits[name] = (toggles, high)
                continue
            if text.startswith("(INSTANCE "):
                scopes.append(text.split()[1])
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")":
                if not kinds:
                    fail(f"{path}:{number}: unbalanced ')'")
                if kinds.pop() == "instance":
                    scopes.pop()
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE "):
                found = re.fullmatch(r"\(TIMESCALE (\d+) ?([munpf]?s)\)", text)
                if not found:
                    fail(f"{path}:{number}: cannot read '{text}'")
                scale = int(found[1]) * units[found[2]]
            elif text == "(SAIFILE":
                kinds.append("file")
            elif re.match(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|DESIGN|DATE|VENDOR|VERSION) ", text):
                continue
            else:
                fail(f"{path}:{number}: cannot read '{text[:80]}'")
    if not duration or not scale:
        fail(f"{path} gives no DURATION or TIMESCALE")
    if not bits:
        fail(f"{path} holds no activity under {'/'.join(DUT_SCOPE)}")
    seconds = duration * scale
    return {name: (toggles / seconds, high / duration) for name, (toggles, high) in bits.items()}, seconds


def role(name, cell, unit_of_flop):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if unit_of_flop is not None:
        return f"flops {unit_of_flop}"
    if name.startswith(("clkbuf", "delaybuf")):
        return "clock-tree buffers"
    if name.startswith("clkload"):
        return "tree dummy loads"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output)\d", name) or name.startswith("port_buffer_"):
        return "port buffers"
    if re.match(r"(place|wire|rebuffer|split|max_cap|max_length|fanout|load_slew)\d", name):
        return "placement and repair buffers"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "tap, fill and decap cells"
    return "other logic"


def flop_unit(name, cell):
    if not re.match(r"(SDFH|DFF)", cell):
        return None
    first = name.split(".")[0]
    return first if first.startswith("u_") else "named after top-level wires"


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    table = collections.OrderedDict()
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            try:
                table[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    return table


def roles_of(instances):
    sums = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        entry = sums[role(name, cell, flop_unit(name, cell))]
        entry[0] += 1
        entry[1] += total * 1e3
    return sums


def macro_fixed_mw(instances, macro_mw):
    return sum(macro_mw.get(cell, 0.0) for cell, *_ in instances.values())


def estimate(arguments):
    power, budget = read_limits()
    work = os.path.abspath(arguments.work)
    odb = os.path.abspath(arguments.odb)
    for path in (odb, ESTIMATE_TCL):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    os.makedirs(work, exist_ok=True)

    # Write the activity as a table that the OpenROAD session reads
    began = time.time()
    bits, seconds = read_saif(os.path.abspath(arguments.saif))
    table = os.path.join(work, "activity.txt")
    with open(table, "w") as target:
        target.write(f"# {arguments.saif}: {len(bits)} bits over {seconds * 1e9:.3f} ns\n")
        for name in sorted(bits):
            density, duty = bits[name]
            target.write(f"{name} {density:.6g} {duty:.6g}\n")
    say(f"{len(bits)} bits over {seconds * 1e9:.3f} ns from {arguments.saif}")

    # Run the OpenROAD session
    environment = dict(os.environ, FLOW_BUILD_DIR=work, FLOW_THREADS=str(arguments.threads), POWER_STAGE=arguments.stage,
                       POWER_ODB=odb, POWER_ACTIVITY=table, POWER_FLOP_SHARE=str(arguments.flop_share),
                       POWER_OUT=work, POWER_NAMED_NETS="0" if arguments.registers_only else "1")
    for name in ("power.json", "instances.tsv"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    log_path = os.path.join(work, "openroad.log")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), ESTIMATE_TCL]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=work, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(ESTIMATE_LIMIT, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("power_estimate:"):
                print(line, end="", flush=True)
        code = process.wait()
        watchdog.cancel()
    if time.time() - began > ESTIMATE_LIMIT:
        fail(f"the OpenROAD session ran past {ESTIMATE_LIMIT} s")
    if code != 0:
        with open(log_path) as log:
            errors = [line.strip() for line in log if line.startswith(("Error", "[ERROR"))]
        for line in errors[:5]:
            say(line)
        fail(f"the OpenROAD session ended with exit code {code} (see {log_path})")

    # Read the groups and the instances
    groups = read_json(os.path.join(work, "power.json"))
    instances = read_instances(os.path.join(work, "instances.tsv"))
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if group not in groups or any(kind not in groups[group] for kind in ("internal", "switching", "leakage", "total")):
            fail(f"power.json has no complete {group} group")
    listed = sum(total for *_, total in instances.values())
    if abs(listed - groups["Total"]["total"]) > 1e-3 * groups["Total"]["total"]:
        fail(f"the instances add up to {listed * 1e3:.3f} mW, the groups to {groups['Total']['total'] * 1e3:.3f} mW")
    fixed = macro_fixed_mw(instances, power["macro_mw"])
    total = groups["Total"]["total"] * 1e3 + fixed

    # Summarize
    lines = [f"Stage {arguments.stage}: {odb}",
             f"Activity: {arguments.saif}, {seconds * 1e9:.3f} ns",
             f"Run time {time.time() - began:.0f} s",
             "",
             f"{'Group (mW)':<24}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}"]
    for group in ("Clock", "Sequential", "Combinational", "Macro", "Total"):
        values = [groups[group][kind] * 1e3 for kind in ("internal", "switching", "leakage", "total")]
        lines.append(f"{group:<24}" + "".join(f"{value:>{width}.3f}" for value, width in zip(values, (10, 11, 10, 10))))
    lines.append(f"{'Macro fixed figure':<55}{fixed:>10.3f}")
    lines.append(f"{'Estimate':<55}{total:>10.3f}")
    if budget is not None:
        lines.append(f"{'Limit of the specification':<55}{budget:>10.3f}")

    # Compare with a sign-off run of the same layout
    reference = None
    if arguments.signoff:
        report = read_json(os.path.join(arguments.signoff, "report.json"))
        reference = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
        figures = report.get("figures", {})
        keys = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw")
        if any(key not in figures for key in keys):
            fail(f"{arguments.signoff}/report.json has no power figures")
        ours = [groups[group]["total"] * 1e3 for group in ("Clock", "Sequential", "Combinational")]
        ours += [groups["Macro"]["total"] * 1e3 + fixed, total]
        lines += ["", f"{'Against sign-off (mW)':<30}{'estimate':>10}{'sign-off':>10}{'difference':>12}"]
        for label, mine, key in zip(("Clock", "Sequential", "Combinational", "Macro with fixed figure", "Total"),
                                    ours, keys):
            lines.append(f"{label:<30}{mine:>10.3f}{figures[key]:>10.3f}{mine - figures[key]:>+12.3f}")
        for kind in ("internal", "switching", "leakage"):
            mine = groups["Total"][kind] * 1e3
            theirs = figures.get(f"{kind}_power_mw", float("nan"))
            lines.append(f"{kind.capitalize() + ' (Liberty)':<30}{mine:>10.3f}{theirs:>10.3f}{mine - theirs:>+12.3f}")

    # Sum by role
    ours = roles_of(instances)
    theirs = roles_of(reference) if reference is not None else {}
    names = sorted(set(ours) | set(theirs), key=lambda key: -max(ours.get(key, [0, 0])[1], theirs.get(key, [0, 0])[1]))
    header = f"{'Role (mW, Liberty only)':<52}{'cells':>7}{'estimate':>10}"
    if reference is not None:
        header += f"{'cells':>7}{'sign-off':>10}{'difference':>12}"
    lines += ["", header]
    for name in names:
        count, mine = ours.get(name, [0, 0.0])
        line = f"{name:<52}{count:>7}{mine:>10.3f}"
        if reference is not None:
            other_count, other = theirs.get(name, [0, 0.0])
            line += f"{other_count:>7}{other:>10.3f}{mine - other:>+12.3f}"
        lines.append(line)

    summary = os.path.join(work, "summary.txt")
    with open(summary, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"{arguments.stage}: {total:.3f} mW with {fixed:.1f} mW of fixed macro figures (see {summary})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    simulate = commands.add_parser("activity", help="simulate the workload and write its activity over the window")
    simulate.add_argument("--window", nargs=2, required=True, metavar=("START_NS", "END_NS"),
                          help="the window to trace; the bench's FIGURE lines must confirm it")
    simulate.add_argument("--saif", required=True, help="the activity file to write")
    simulate.add_argument("--work", required=True)
    simulate.add_argument("--design", default="design.json")
    simulate.add_argument("-j", "--jobs", type=int, default=2)
    judge = commands.add_parser("estimate", help="estimate the power of one stage's database")
    judge.add_argument("--stage", required=True, choices=("place", "cts", "final"))
    judge.add_argument("--odb", required=True)
    judge.add_argument("--saif", required=True, help="the activity file of the workload")
    judge.add_argument("--work", required=True)
    judge.add_argument("--flop-share", type=float, default=95.0,
                       help="the share of flip-flops, in percent, that must get their register's activity")
    judge.add_argument("--registers-only", action="store_true",
                       help="annotate no net by its RTL name, only flops, clock gates, memories and ports")
    judge.add_argument("--signoff", help="a sign-off run's folder of the same layout to compare with")
    judge.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.command == "activity":
        activity(arguments)
    else:
        estimate(arguments)


if __name__ == "__main__":
    main()
