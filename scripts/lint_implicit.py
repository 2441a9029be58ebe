#!/usr/bin/env python3
"""Implicit-net check of the RTL

Lints the RTL of design.json with Verilator and fails on any implicit net: a
name that a port connection or an assignment uses without a declaration
becomes an undriven wire in simulation and synthesis alike. The kit cells
that the RTL instantiates are given empty shells. --replace FILE OLD NEW lints
a copy of one file with the first place that holds OLD changed to NEW, to show
the check failing on a bad design.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHELLS = {
    "ICGx1_ASAP7_75t_R": "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n"
                         "  assign GCLK = CLK & (ENA | SE);\nendmodule\n",
    "DFFASRHQNx1_ASAP7_75t_R": "module DFFASRHQNx1_ASAP7_75t_R (input CLK, input D, input RESETN, input SETN, output reg QN);\n"
                               "  always @(posedge CLK) QN <= !D;\nendmodule\n",
    "fakeram_256x128": "module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,\n"
                       "  input [127:0] wd_in, input clk, input ce_in);\n  assign rd_out = '0;\nendmodule\n",
    "fakeram_256x64": "module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,\n"
                      "  input [63:0] wd_in, input clk, input ce_in);\n  assign rd_out = '0;\nendmodule\n",
}


def say(message):
    print(f"lint_implicit: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "signoff_cfg", "lint_implicit"))
    parser.add_argument("--replace", nargs=3, metavar=("FILE", "OLD", "NEW"))
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    with open(os.path.join(ROOT, arguments.design)) as source:
        design = json.load(source)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    files = [os.path.join(ROOT, path) for path in design["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"{', '.join(missing)} not found")

    # Patch a copy of one file
    if arguments.replace:
        name, old, new = arguments.replace
        original = os.path.join(ROOT, name)
        if original not in files:
            fail(f"{name} is no RTL file of {arguments.design}")
        with open(original) as source:
            text = source.read()
        if old not in text:
            fail(f"{name} does not hold {old!r}")
        copy = os.path.join(work, os.path.basename(name))
        with open(copy, "w") as target:
            target.write(text.replace(old, new, 1))
        files = [copy if path == original else path for path in files]
        say(f"linting a copy of {name} with {old!r} changed to {new!r} once")

    # Write the shells of the kit cells that the RTL instantiates
    text = "".join(open(path).read() for path in files)
    shells = [cell for cell in SHELLS if re.search(rf"\b{cell}\b", text)]
    shell_path = os.path.join(work, "kit_shells.v")
    with open(shell_path, "w") as target:
        target.write("// Written by scripts/lint_implicit.py: empty shells of the kit cells\n")
        target.write("".join(SHELLS[cell] for cell in shells))

    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wwarn-IMPLICIT",
               "--top-module", design["top"], shell_path] + files
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "lint.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout)
    errors = [line for line in result.stdout.splitlines() if line.startswith("%Error")]
    if errors or result.returncode != 0:
        print("\n".join(errors[:10]))
        fail(f"Verilator could not lint the RTL (see {work}/lint.log)")
    implicit = [line for line in result.stdout.splitlines() if line.startswith("%Warning-IMPLICIT")]
    for line in implicit:
        say(f"MISS {line[len('%Warning-IMPLICIT: '):]}")
    if implicit:
        fail(f"{len(implicit)} implicit nets")
    say(f"PASS no implicit net in {len(files)} files, kit cells {', '.join(shells)} as shells")


if __name__ == "__main__":
    main()
