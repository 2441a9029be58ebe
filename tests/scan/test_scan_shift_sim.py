"""Scan shift simulation on its own cases"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "scan")


def simulate(chains):
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "scan_shift_sim.py"),
         "--netlist", os.path.join(CASES, "two_chains.v"), "--top", "scan_pair",
         "--chains", os.path.join(CASES, chains),
         "--work", os.path.join(ROOT, "build", "scan", "case_sim")],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    print(result.stdout)
    return result


def test_two_chains_shift():
    result = simulate("two_chains.txt")
    assert result.returncode == 0
    assert "2 passed, 0 failed" in result.stdout


def test_wrong_length_fails():
    result = simulate("two_chains_wrong_length.txt")
    assert result.returncode == 1
    assert "0 passed, 2 failed" in result.stdout
