#!/usr/bin/env python3
# Mutant equivalence proof

import argparse
import json
import os
import re
import signal
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Kit cells that the RTL instantiates
CELL_BOXES = """
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,
                        input [127:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_R (output QN, input CLK, input D, input RESETN, input SETN);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule
"""

CELLS = ["fakeram_256x128", "fakeram_256x64", "DFFASRHQNx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"]


def run(command, log, cwd, timeout=None):
    print(f"mutant_proof: {' '.join(command)}", flush=True)
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the solvers that the tool started too
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def stub(source, module):
    text = source.read_text()
    header = re.search(rf"^module {module}\b.*?^\);$", text, re.S | re.M)
    if not header:
        sys.exit(f"mutant_proof: FAIL no port list for {module} in {source}")
    return "(* blackbox *)\n" + header.group(0) + "\nendmodule\n"


def read_side(out, name, rtl, top, boxed, everted, files, internal=()):
    # Read one module with the boxed modules as blackboxes, evert their instances
    sources = [str(out / "cells.sv")]
    for file_name in files:
        path = rtl / Path(file_name).name
        if path.stem in boxed:
            stub_path = out / f"{name}_stub_{path.stem}.sv"
            stub_path.write_text(stub(path, path.stem))
            sources.append(str(stub_path))
        else:
            sources.append(str(path))
    selection = " ".join(f"t:{module}" for module in everted)
    script = [
        f"read_slang --top {top} --ignore-assertions --ignore-timing {' '.join(sources)}",
        f"hierarchy -top {top}",
        "proc",
        f"expose -evert -sep __ {selection}",
        f"select -assert-none {selection}",
        *[f"expose w:{wire}" for wire in internal],
        "memory_map",
        "opt_clean",
        "setundef -undriven -zero",
        f"rename {top} {name}",
        f"write_rtlil {name}.il",
        f"write_json {name}.json",
    ]
    (out / f"{name}.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-s", f"{name}.ys"], out / f"{name}.log", out) != 0:
        sys.exit(f"mutant_proof: FAIL Yosys could not read {name}, see {out / (name + '.log')}")
    ports = json.loads((out / f"{name}.json").read_text())["modules"][name]["ports"]
    return {port: (data["direction"], len(data["bits"])) for port, data in ports.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="the mutation, as a patch on rtl/")
    parser.add_argument("--module", required=True, help="the module that the patch changes")
    parser.add_argument("--instance", required=True, help="its instance in the top")
    parser.add_argument("--cut", default="", help="modules of the surroundings that become free inputs")
    parser.add_argument("--inner", default="", help="modules inside the changed module shared by both copies")
    parser.add_argument("--property", help="instead of the mutated copy, a property of the original's internal wires")
    parser.add_argument("--expose", default="", help="internal wires of the module that the property reads")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    cut = [name for name in arguments.cut.split(",") if name]
    inner = [name for name in arguments.inner.split(",") if name]
    (out / "cells.sv").write_text(CELL_BOXES)

    # Copy the RTL twice and mutate the second copy
    for side in ("gold", "gate"):
        shutil.copytree(ROOT / "rtl", out / side / "rtl")
    patch = (ROOT / arguments.patch).resolve()
    if run(["patch", "-p1", "--no-backup-if-mismatch", "-i", str(patch)], out / "patch.log", out / "gate") != 0:
        sys.exit(f"mutant_proof: FAIL {arguments.patch} does not apply, see {out / 'patch.log'}")
    changed = subprocess.run(["diff", "-rq", "gold/rtl", "gate/rtl"], cwd=out, capture_output=True, text=True)
    if changed.stdout.strip() != f"Files gold/rtl/{arguments.module}.sv and gate/rtl/{arguments.module}.sv differ":
        sys.exit(f"mutant_proof: FAIL {arguments.patch} must change {arguments.module} alone:\n{changed.stdout}")

    # Read the surroundings, the original module and the mutated one
    surroundings = read_side(out, "surroundings", out / "gold" / "rtl", top, cut + [arguments.module],
                             cut + [arguments.module] + CELLS, design["files"])
    internal = [name for name in arguments.expose.split(",") if name]
    gold = read_side(out, "gold", out / "gold" / "rtl", arguments.module, inner, inner + CELLS, design["files"],
                     internal)
    gate = read_side(out, "gate", out / "gate" / "rtl", arguments.module, inner, inner + CELLS, design["files"],
                     internal)
    if gold != gate:
        sys.exit("mutant_proof: FAIL the mutated module has other ports")

    # Connect both copies to the surroundings and compare them
    # The original copy drives the surroundings. Both copies get the same
    # inputs and the same outputs of the shared inner instances, and every
    # output and every inner instance input must match in every cycle.
    def escape(port):
        return port if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", port) else f"\\{port} "

    # Run every FF on one global clock, the core clock
    # The cut modules hold all logic of the other clocks.
    clocks = [clock["port"] for clock in design["clocks"]]
    names = {port: f"s_{index}" for index, port in enumerate(surroundings)}
    lines = ["module proof (input clock);"]
    for port, (direction, width) in surroundings.items():
        if port in clocks:
            lines.append(f"  wire {names[port]} = clock;")
        elif direction == "input" and not port.startswith(arguments.instance + "__"):
            lines.append(f"  (* anyseq *) wire [{width - 1}:0] {names[port]};")
        else:
            lines.append(f"  wire [{width - 1}:0] {names[port]};")
    for port, (direction, width) in gold.items():
        lines.append(f"  wire [{width - 1}:0] gold_{port};")
        lines.append(f"  wire [{width - 1}:0] gate_{port};")
        if direction == "input" and "__" in port:
            lines.append(f"  (* anyseq *) wire [{width - 1}:0] inner_{port};")
    for port, (direction, width) in gold.items():
        if direction == "input" and "__" in port:
            source = f"inner_{port}"
        elif direction == "input":
            if surroundings.get(f"{arguments.instance}__{port}", ("", 0))[0] != "output":
                sys.exit(f"mutant_proof: FAIL input {port} of {arguments.instance} not found in the surroundings")
            source = names[f"{arguments.instance}__{port}"]
        else:
            continue
        lines.append(f"  assign gold_{port} = {source};")
        lines.append(f"  assign gate_{port} = {source};")
    for port, (direction, width) in gold.items():
        if direction == "output" and "__" not in port and port not in internal:
            lines.append(f"  assign {names[arguments.instance + '__' + port]} = gold_{port};")
    connections = []
    sides = ("gold",) if arguments.property else ("gold", "gate")
    for side in sides:
        ports = ", ".join(f".{port}({side}_{port})" for port in gold)
        lines.append(f"  {side} {side}_copy ({ports});")
    surrounding_ports = ", ".join(f".{escape(port)}({names[port]})" for port in surroundings)
    lines.append(f"  surroundings surroundings_copy ({surrounding_ports});")
    # Check the property, or compare every output of the two copies
    if arguments.property:
        lines.append((ROOT / arguments.property).read_text().rstrip())
    else:
        for port, (direction, width) in gold.items():
            if direction == "output":
                lines.append(f"  always @* assert (gold_{port} == gate_{port});")
                connections.append(port)
    lines.append("endmodule")
    (out / "proof.sv").write_text("\n".join(lines) + "\n")
    if arguments.property:
        print(f"mutant_proof: checking {arguments.property} on {arguments.instance}", flush=True)
    else:
        print(f"mutant_proof: comparing {len(connections)} outputs of {arguments.instance}", flush=True)

    # Prove from a start of zeros, every input free in every cycle
    sby = f"""[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil surroundings.il
read_rtlil gold.il
read_rtlil gate.il
read_verilog -sv -formal proof.sv
hierarchy -top proof
proc
flatten
techmap
opt -fast
setundef -zero -init

[files]
{out / 'surroundings.il'}
{out / 'gold.il'}
{out / 'gate.il'}
{out / 'proof.sv'}
"""
    (out / "proof.sby").write_text(sby)
    start = time.time()
    print(f"mutant_proof: proving {arguments.patch}", flush=True)
    code = run(["sby", "-f", "proof.sby"], out / "sby.log", out, timeout=arguments.timeout)
    elapsed = time.time() - start
    log = (out / "sby.log").read_text()
    status = re.findall(r"DONE \((\w+),", log)
    verdict = status[-1] if status else ("TIMEOUT" if code is None else "ERROR")
    print(f"mutant_proof: sby {verdict} after {elapsed:.0f} s, see {out / 'sby.log'}", flush=True)

    # Judge against the expected outcome
    subject = arguments.property or arguments.patch
    if arguments.expect == "equivalent" and verdict == "PASS":
        print(f"mutant_proof: PASS {subject} holds, so {arguments.patch} is equivalent to the design")
        return 0
    if arguments.expect == "different" and verdict == "FAIL":
        print(f"mutant_proof: PASS {subject} is refuted, as expected")
        return 0
    print(f"mutant_proof: FAIL {subject} expected {arguments.expect}, sby gave {verdict}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
