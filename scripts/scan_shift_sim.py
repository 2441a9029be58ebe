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
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
# The cell models have no delay, so a gated clock that follows its CLK is high by this time
GATE_SAMPLE_NS = 1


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


def module_body(path, top):
    with open(path) as netlist_file:
        text = netlist_file.read()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path} has no module {top}")
    return module[1]


def read_netlist(path, top):
    body = module_body(path, top)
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


def read_directions(models):
    directions = {}
    for path in models:
        with open(path) as models_file:
            text = models_file.read()
        for module in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", module[3], re.M):
                for pin in declaration[2].split(","):
                    pins[pin.strip()] = declaration[1]
            directions[module[1]] = pins
    return directions


def net_name(text):
    return re.sub(r"\s+", "", text.lstrip("\\"))


def read_connections(path, top):
    body = module_body(path, top)
    instances = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+(?:\s*\[\d+\])?|[^\s(){},]*(?:\s*\[\d+\])?)\s*\)")
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", body, re.S | re.M):
        if match[1] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin[1]: net_name(pin[2]) for pin in pin_pattern.finditer(match[3])
                if pin[2] and not pin[2].startswith("{")}
        instances[strip_escape(match[2])] = (match[1], pins)

    # Join the two sides of each assign into one net
    alias = {}

    def canonical(net):
        while net in alias:
            net = alias[net]
        return net

    for match in re.finditer(r"^\s*assign\s+(\\\S+(?:\s*\[\d+\])?|[\w\[\]]+)\s*=\s*(\\\S+(?:\s*\[\d+\])?|[\w'\[\]]+)\s*;",
                             body, re.M):
        left, right = canonical(net_name(match[1])), canonical(net_name(match[2]))
        if left != right:
            alias[left] = right
    return instances, canonical


def find_clock_gates(instances, canonical, directions, macros, ports, listed):
    readers = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        pin_directions = directions.get(cell, {})
        for pin, net in pins.items():
            if pin_directions.get(pin) == "input":
                readers.setdefault(canonical(net), []).append((name, pin))
            elif pin_directions.get(pin) == "output":
                drivers[canonical(net)] = (name, pin)
    port_nets = {canonical(name): name for name in ports}

    # Follow a net back through buffers and inverters to its source
    def source(net):
        inverted = False
        for _ in range(1000):
            net = canonical(net)
            if net in port_nets:
                return port_nets[net], inverted
            if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ]+", net):
                return net, inverted
            if net not in drivers:
                return f"the undriven net {net}", inverted
            driver = drivers[net][0]
            cell, pins = instances[driver]
            if cell.startswith("TIELO"):
                return "1'b0", inverted
            if cell.startswith("TIEHI"):
                return "1'b1", inverted
            if not CLOCK_BUFFER.match(cell) or "A" not in pins:
                return f"{driver} ({cell})", inverted
            inverted ^= bool(INVERTER.match(cell))
            net = pins["A"]
        return "a loop of buffers", inverted

    gates = []
    for name, (cell, pins) in sorted(instances.items()):
        if not CLOCK_GATE.match(cell):
            continue
        for pin in ("CLK", "GCLK", "ENA", "SE"):
            if not pins.get(pin):
                fail(f"clock gate {name} has no {pin} connection")
        gate = {"name": name, "cell": cell, "flops": [], "memories": [], "loads": [], "others": []}

        # Follow the gated clock through buffers and inverters to its clock pins
        visited = set()
        pending = [canonical(pins["GCLK"])]
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for reader, pin in readers.get(net, []):
                reader_cell, reader_pins = instances[reader]
                if CLOCK_BUFFER.match(reader_cell) and pin == "A" and "Y" in reader_pins:
                    pending.append(canonical(reader_pins["Y"]))
                elif CLOCK_BUFFER.match(reader_cell) and pin == "A":
                    gate["loads"].append(reader)
                elif SEQUENTIAL.match(reader_cell) and pin == "CLK":
                    gate["flops"].append(reader)
                elif reader_cell in macros:
                    gate["memories"].append(reader)
                else:
                    gate["others"].append(f"{pin} of {reader} ({reader_cell})")
        gate["flops"].sort()
        gate["chains"] = {}
        for flop in gate["flops"]:
            if flop in listed:
                gate["chains"][listed[flop]] = gate["chains"].get(listed[flop], 0) + 1
        gate["off_chain"] = [flop for flop in gate["flops"] if flop not in listed]

        # Find what drives the test enable
        se_source, se_inverted = source(pins["SE"])
        gate["se_source"] = ("inverted " if se_inverted else "") + se_source
        gate["se_on_scan_en"] = se_source == "scan_en" and not se_inverted
        gates.append(gate)
    return gates


def write_gate_monitor(work, gates):
    lines = ["// Shift edges at each clock gate", "",
             "module scan_gate_monitor;",
             "  timeunit 1ns;",
             "  timeprecision 1ps;",
             "  wire scan_enable = scan_shift_tb.dut.scan_en;",
             "  longint shift_edges = 0;",
             "  string report_file;",
             "  int report;",
             "",
             "  always @(posedge scan_shift_tb.clock) if (scan_enable) shift_edges++;"]
    for index, gate in enumerate(gates):
        lines += [
            "",
            f"  // {gate['name']}",
            f"  wire gate_clock_{index} = scan_shift_tb.dut.\\{gate['name']} .CLK;",
            f"  wire gated_clock_{index} = scan_shift_tb.dut.\\{gate['name']} .GCLK;",
            f"  longint expected_{index} = 0;",
            f"  longint seen_{index} = 0;",
            f"  longint missed_{index} = 0;",
            f"  longint first_missed_{index} = 0;",
            f"  always @(posedge gated_clock_{index}) if (scan_enable) seen_{index}++;",
            f"  always @(posedge gate_clock_{index}) begin",
            "    if (scan_enable) begin",
            f"      expected_{index}++;",
            f"      #{GATE_SAMPLE_NS};",
            f"      if (gated_clock_{index} !== 1'b1) begin",
            f"        if (missed_{index} == 0) first_missed_{index} = expected_{index};",
            f"        missed_{index}++;",
            "      end",
            "    end",
            "  end"]
    lines += ["",
              "  // Write the counts when the bench finishes",
              "  final begin",
              "    if (!$value$plusargs(\"gates=%s\", report_file)) begin",
              "      $display(\"scan_gate_monitor: +gates is required\");",
              "    end else begin",
              "      report = $fopen(report_file, \"w\");"]
    for index in range(len(gates)):
        lines.append(f"      $fdisplay(report, \"gate {index} %0d %0d %0d %0d %0d\", "
                     f"shift_edges, expected_{index}, seen_{index}, missed_{index}, first_missed_{index});")
    lines += ["      $fdisplay(report, \"end\");",
              "      $fclose(report);",
              "    end",
              "  end",
              "endmodule",
              "",
              "bind scan_shift_tb scan_gate_monitor u_scan_gate_monitor ();",
              ""]
    path = os.path.join(work, "scan_gate_monitor.sv")
    with open(path, "w") as monitor:
        monitor.write("\n".join(lines))
    return path


def write_gate_report(work, gates, chains):
    path = os.path.join(work, "clock_gates.rpt")
    lengths = {chain["index"]: chain["length"] for chain in chains}
    with open(path, "w") as report:
        report.write("# Clock gates of the netlist and the clock pins behind each\n")
        for gate in gates:
            report.write(f"gate {gate['name']} {gate['cell']} SE on {gate['se_source']}\n")
            for index, count in sorted(gate["chains"].items()):
                report.write(f"  chain {index}: {count} of its {lengths[index]} flip-flops\n")
            for flop in gate["flops"]:
                report.write(f"  flip-flop {flop}\n")
            for memory in gate["memories"]:
                report.write(f"  memory {memory}\n")
            for load in gate["loads"]:
                report.write(f"  load {load}\n")
            for other in gate["others"]:
                report.write(f"  other {other}\n")
    return path


def read_gate_counts(path, gates):
    if not os.path.exists(path):
        fail(f"the simulation wrote no gate counts ({path})")
    with open(path) as counts_file:
        lines = [line.split() for line in counts_file if line.strip()]
    if not lines or lines[-1] != ["end"]:
        fail(f"the gate counts in {path} are incomplete")
    counts = {}
    for fields in lines[:-1]:
        if len(fields) != 7 or fields[0] != "gate" or not all(field.isdigit() for field in fields[1:]):
            fail(f"cannot read '{' '.join(fields)}' in {path}")
        index, shift_edges, expected, seen, missed, first_missed = (int(field) for field in fields[1:])
        counts[index] = {"shift_edges": shift_edges, "expected": expected, "seen": seen,
                         "missed": missed, "first_missed": first_missed}
    if sorted(counts) != list(range(len(gates))):
        fail(f"{path} holds counts of {len(counts)} gates, not {len(gates)}")
    return counts


def plural(items):
    return "" if len(items) == 1 else "s"


def listing(numbers):
    numbers = [str(number) for number in numbers]
    return numbers[0] if len(numbers) == 1 else ", ".join(numbers[:-1]) + " and " + numbers[-1]


def judge_gates(gates, counts, failed_chains):
    """Print a line for each gate and a MISS line for each breach of G5; return the names of the gates that missed."""
    missed_gates = []
    for index, gate in enumerate(gates):
        count = counts[index]
        misses = []
        if count["expected"] == 0:
            misses.append(f"{gate['name']} cannot be judged: its CLK saw no shift edge with scan_en high")
        elif count["missed"] or count["seen"] != count["expected"]:
            first = f", first missed at edge {count['first_missed']}" if count["missed"] else ""
            misses.append(f"{gate['name']} ran at {count['seen']} of {count['expected']} shift edges "
                          f"with scan_en high{first}")
        if count["expected"] and count["expected"] != count["shift_edges"]:
            misses.append(f"{gate['name']} cannot be judged at every edge: its CLK saw {count['expected']} "
                          f"of {count['shift_edges']} shift clock edges")
        if not gate["se_on_scan_en"]:
            misses.append(f"{gate['name']} has SE on {gate['se_source']}, not on scan_en")
        verdict = "FAIL" if misses else "pass"
        step(f"gate {gate['name']} ({gate['cell']}): {count['seen']} of {count['expected']} pulses, "
             f"SE on {gate['se_source']}: {verdict}")

        # Say what sits behind the gate and how its chains flushed
        if gate["chains"]:
            behind = listing(f"{chain} ({number})" for chain, number in sorted(gate["chains"].items()))
            broken = sorted(set(gate["chains"]) & failed_chains)
            flush = "flush passed"
            if broken:
                flush = f"flush failed on {len(broken)} of {len(gate['chains'])} (chain{plural(broken)} {listing(broken)})"
            step(f"  {sum(gate['chains'].values())} flip-flops behind it on chain{plural(gate['chains'])} {behind}, "
                 f"{flush}")
        elif gate["memories"]:
            step(f"  no chain behind it: memory clock ({', '.join(gate['memories'])})")
        else:
            step("  no chain behind it")
        if gate["off_chain"]:
            step(f"  {len(gate['off_chain'])} flip-flops behind it on no chain, for example {gate['off_chain'][0]}")
        if gate["others"]:
            step(f"  it also reaches {len(gate['others'])} other pins, for example {gate['others'][0]}")
        for miss in misses:
            step(f"MISS G5: {miss}")
        if misses:
            missed_gates.append(gate["name"])
    if not gates:
        step("G5: the netlist holds no clock gate")
    elif missed_gates:
        step(f"G5: FAIL, {len(missed_gates)} of {len(gates)} clock gates missed shift edges: {', '.join(missed_gates)}")
    else:
        step(f"G5: pass, {len(gates)} of {len(gates)} clock gates ran at every shift edge")
    return missed_gates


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

    # Find the clock gates by cell type and the clock pins behind each
    directions = read_directions(models)
    macros = set(read_directions([os.path.join(work, "macros.v")]))
    instances, canonical = read_connections(arguments.netlist, arguments.top)
    gates = find_clock_gates(instances, canonical, directions, macros, ports, listed)
    gate_report = write_gate_report(work, gates, chains)
    with_flops = sum(1 for gate in gates if gate["flops"])
    memory_only = sum(1 for gate in gates if gate["memories"] and not gate["flops"])
    step(f"found {len(gates)} clock gate{plural(gates)} by cell type, {with_flops} with flip-flops behind them "
         f"and {memory_only} with a memory clock alone (see {gate_report})")
    monitor = [write_gate_monitor(work, gates)] if gates else []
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
               BENCH, arguments.netlist] + models + monitor

    # Compile only when the netlist, the bench or the models changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [BENCH, arguments.netlist, os.path.join(work, "scan_shift_dut.svh")] + models + monitor:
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
    counts_path = os.path.join(work, "gate_counts.txt")
    for path in (trace_path, counts_path):
        if os.path.exists(path):
            os.remove(path)
    step(f"shifting {arguments.bits} bits through every chain")
    result = subprocess.run([binary, f"+cycles={cycles}",
                             f"+pattern={os.path.join(work, 'pattern.txt')}", f"+trace={trace_path}",
                             f"+gates={counts_path}", f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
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
    failed_chains = set()
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        inversion = length % 2
        mismatches = [bit for bit in range(arguments.bits)
                      if int(trace[bit + length][len(chains) - 1 - index]) != pattern[bit][index] ^ inversion]
        if mismatches:
            failed += 1
            failed_chains.add(index)
            step(f"chain {index:2d} {chain['domain']:<10} {length:4d} flip-flops: FAIL, "
                 f"{len(mismatches)} of {arguments.bits} bits wrong, first at bit {mismatches[0]}")
        else:
            passed += 1
            step(f"chain {index:2d} {chain['domain']:<10} {length:4d} flip-flops: pass")
    print(f"{passed} passed, {failed} failed", flush=True)

    # Judge rule G5 at each clock gate
    counts = read_gate_counts(counts_path, gates) if gates else {}
    missed_gates = judge_gates(gates, counts, failed_chains)
    sys.exit(1 if failed or missed_gates else 0)


if __name__ == "__main__":
    main()
