#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"scan_shift_sim: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"scan_shift_sim: {message}", flush=True)


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", text)
            if header:
                index, domain, length = int(header[1]), header[2], int(header[3])
                if index != len(chains):
                    fail(f"{path}:{number}: chain {index} out of order")
                chains.append({"index": index, "domain": domain, "length": length, "flops": []})
            elif text.startswith("chain"):
                fail(f"{path}:{number}: cannot read '{text}'")
            elif not chains:
                fail(f"{path}:{number}: flip-flop before the first chain")
            else:
                chains[-1]["flops"].append(text)
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['index']} states {chain['length']} flip-flops and lists {len(chain['flops'])}")
    return chains


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    with open(path) as netlist_file:
        text = netlist_file.read()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path} has no module {top}")
    body = module[1]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", body, re.M):
        direction, high, low, name = match[1], match[3], match[4], strip_escape(match[5])
        if high is None:
            ports[name] = (direction, None)
        else:
            ports[name] = (direction, (int(high), int(low)))
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M):
        if match[1] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[strip_escape(match[2])] = match[1]
    return ports, cells


def port_bits(ports, name):
    """Return the port names of a scan bus in bit order, whether kept as a bus or split."""
    if name in ports and ports[name][1] is not None:
        high, low = ports[name][1]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)], True
    bits = {}
    for port in ports:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)
        if match:
            bits[int(match[1])] = port
    if sorted(bits) != list(range(len(bits))):
        fail(f"the bits of {name} are not 0 to {len(bits) - 1}")
    return [bits[index] for index in sorted(bits)], False


def write_models(work, cell_types):
    libraries = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    cell_libraries = []
    for group in ("SEQ", "SIMPLE", "AO", "OA", "INVBUF"):
        for threshold in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(libraries, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {threshold} SS library in {libraries}")
            cell_libraries.append(found[-1])
    macro_libraries = sorted(glob.glob(os.path.join(libraries, "fakeram*.lib")))
    script = [f"read_liberty -ignore_miss_func {path}" for path in cell_libraries]
    script += [f"read_liberty -lib {path}" for path in macro_libraries]
    script.append(f"write_verilog -noattr {os.path.join(work, 'cells.v')}")
    script.append(f"write_verilog -noattr -blackboxes {os.path.join(work, 'macros.v')}")
    with open(os.path.join(work, "cells.ys"), "w") as script_file:
        script_file.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), os.path.join(work, "cells.ys")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"yosys could not write the cell models (see {work}/cells.log)")
    defined = set()
    for name in ("cells.v", "macros.v"):
        with open(os.path.join(work, name)) as models:
            defined |= set(re.findall(r"^module\s+(\S+?)\s*\(", models.read(), re.M))

    # Model the clock gates, which read_liberty leaves out
    extra = []
    for cell in sorted(cell_types - defined):
        if cell.startswith("ICG"):
            extra.append(f"module {cell} (GCLK, ENA, SE, CLK);\n"
                         "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable_latch;\n"
                         "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latch;\nendmodule\n")
        elif PHYSICAL_ONLY.match(cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            fail(f"no simulation model for {cell}")
    with open(os.path.join(work, "extra_cells.v"), "w") as extra_file:
        extra_file.write("\n".join(extra))
    return [os.path.join(work, name) for name in ("cells.v", "macros.v", "extra_cells.v")]


def write_dut(work, top, ports, scan_in, scan_out, scan_in_bus, scan_out_bus):
    clocks = ("clk_core", "clk_pix", "clk_apb")
    held_high = ("rst_core_n", "rst_pix_n", "rst_apb_n", "scan_en", "scan_mode")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out") or name in scan_in or name in scan_out:
            continue
        escaped = name if re.fullmatch(r"\w+", name) else f"\\{name} "
        if name in clocks:
            value = "clock"
        elif name in held_high:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{escaped}({value})")
    for prefix, bits, is_bus in (("scan_in", scan_in, scan_in_bus), ("scan_out", scan_out, scan_out_bus)):
        if is_bus:
            connections.append(f"    .{prefix}({prefix})")
        else:
            for index, bit in enumerate(bits):
                connections.append(f"    .\\{bit} ({prefix}[{index}])")
    for name in ("scan_en", "scan_mode"):
        if name not in ports:
            fail(f"the netlist has no port {name}")
    with open(os.path.join(work, "scan_shift_dut.svh"), "w") as dut:
        dut.write(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="kanawha_ldc")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "sim"))
    parser.add_argument("--bits", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Read the chains and the netlist
    chains = read_chains(arguments.chains)
    step(f"read {len(chains)} chains, {sum(c['length'] for c in chains)} flip-flops, from {arguments.chains}")
    ports, cells = read_netlist(arguments.netlist, arguments.top)
    scan_in, scan_in_bus = port_bits(ports, "scan_in")
    scan_out, scan_out_bus = port_bits(ports, "scan_out")
    step(f"read {len(cells)} cells and {len(scan_in)} scan ports from {arguments.netlist}")

    # Hold the chain list to the netlist
    if len(scan_in) != len(chains) or len(scan_out) != len(chains):
        fail(f"{len(chains)} chains for {len(scan_in)} scan_in and {len(scan_out)} scan_out ports")
    scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell)}
    listed = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop not in cells:
                fail(f"chain {chain['index']} lists {flop}, which the netlist does not hold")
            if flop not in scan_flops:
                fail(f"chain {chain['index']} lists {flop}, a {cells[flop]}")
            if flop in listed:
                fail(f"{flop} is listed in chains {listed[flop]} and {chain['index']}")
            listed[flop] = chain["index"]
    missing = sorted(scan_flops - set(listed))
    if missing:
        fail(f"{len(missing)} scan flip-flops are on no chain, for example {missing[0]}")
    step(f"every one of the {len(scan_flops)} scan flip-flops is listed once")

    # Build the simulation
    step("writing cell models from the kit's Liberty files")
    models = write_models(work, set(cells.values()))
    write_dut(work, arguments.top, ports, scan_in, scan_out, scan_in_bus, scan_out_bus)
    cycles = max(chain["length"] for chain in chains) + arguments.bits
    build = os.path.join(work, "obj")

    # Compile without C++ optimization, which halves the build of a run this short
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-O1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-PINMISSING", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", f"-GWIDTH={len(chains)}", f"-GDEPTH={max(1024, cycles)}",
               "-I" + work, "--Mdir", build, "-o", "scan_shift_tb",
               BENCH, arguments.netlist] + models

    # Compile only when the netlist, the bench or the models changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [BENCH, arguments.netlist, os.path.join(work, "scan_shift_dut.svh")] + models:
        with open(path, "rb") as source:
            digest.update(source.read())
    stamp = os.path.join(work, "build.sha256")
    binary = os.path.join(build, "scan_shift_tb")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        step(f"reusing the simulation of {arguments.netlist}")
    else:
        step(f"compiling {arguments.netlist} with Verilator")
        if os.path.exists(stamp):
            os.remove(stamp)
        with open(os.path.join(work, "verilator.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail(f"Verilator failed (see {work}/verilator.log)")
        with open(stamp, "w") as stamp_file:
            stamp_file.write(digest.hexdigest())

    # Shift a random pattern
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.txt"), "w") as pattern_file:
        for row in pattern:
            pattern_file.write("".join(str(bit) for bit in reversed(row)) + "\n")
    trace_path = os.path.join(work, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    step(f"shifting {arguments.bits} bits through every chain")
    result = subprocess.run([binary, f"+cycles={cycles}",
                             f"+pattern={os.path.join(work, 'pattern.txt')}", f"+trace={trace_path}",
                             f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    print(result.stdout, end="", flush=True)
    if result.returncode != 0 or not os.path.exists(trace_path):
        fail("the simulation did not finish")
    with open(trace_path) as trace_file:
        trace = [line.strip() for line in trace_file if line.strip()]
    if len(trace) != cycles or any(not re.fullmatch(r"[01]{%d}" % len(chains), row) for row in trace):
        fail("the simulation trace cannot be read")

    # Compare each chain's output with its input, inverted once per flip-flop
    passed = 0
    failed = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        inversion = length % 2
        mismatches = [bit for bit in range(arguments.bits)
                      if int(trace[bit + length][len(chains) - 1 - index]) != pattern[bit][index] ^ inversion]
        if mismatches:
            failed += 1
            step(f"chain {index:2d} {chain['domain']:<10} {length:4d} flip-flops: FAIL, "
                 f"{len(mismatches)} of {arguments.bits} bits wrong, first at bit {mismatches[0]}")
        else:
            passed += 1
            step(f"chain {index:2d} {chain['domain']:<10} {length:4d} flip-flops: pass")
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
