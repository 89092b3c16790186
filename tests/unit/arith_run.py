#!/usr/bin/env python3
"""Arithmetic unit tests"""

import argparse
import pathlib
import subprocess
import sys

import unit_common as common

HERE = pathlib.Path(__file__).resolve().parent

LINT_TARGETS = [
    ("wge_mac", ["wge_mac.sv"], None),
    ("wge_array", ["wge_array.sv", "wge_mac.sv", "wge_clock_gate.sv"], 8),
    ("wge_array", ["wge_array.sv", "wge_mac.sv", "wge_clock_gate.sv"], 6),
    ("wge_fix2fp", ["wge_fix2fp.sv"], None),
    ("wge_fp32_add", ["wge_fp32_add.sv"], None),
    ("wge_flush", ["wge_flush.sv", "wge_fix2fp.sv", "wge_fp32_add.sv", "wge_clock_gate.sv"], None),
]

TESTS = [
    ["test_fix2fp.py"],
    ["test_fp32_add.py"],
    ["test_array_flush.py", "--columns", "8"],
    ["test_array_flush.py", "--columns", "6"],
    ["test_reset_state.py"],
]


def lint(build, rtl):
    """Lint each unit in Verilator."""
    gate_model = common.gate_model(build)
    failures = 0
    for top, files, columns in LINT_TARGETS:
        command = ["verilator", "--lint-only", "-Wall", "--top-module", top]
        if columns is not None:
            command.append(f"-GCOLUMNS={columns}")
        command += [str(rtl / name) for name in files]
        # the stand-in gate model is not project code, so only its file name is waived
        if "wge_clock_gate.sv" in files:
            command += ["-Wno-DECLFILENAME", str(gate_model)]
        result = subprocess.run(command, capture_output=True, text=True)
        label = top if columns is None else f"{top} COLUMNS={columns}"
        if result.returncode != 0 or "%Warning" in result.stderr or "%Error" in result.stderr:
            failures += 1
            common.log("lint", f"{label}: FAIL")
            print(result.stderr[-3000:])
        else:
            common.log("lint", f"{label}: clean")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Lint and run the arithmetic unit tests")
    parser.add_argument("--build", type=common.absolute, default=common.REPO / "build" / "unit_arith")
    parser.add_argument("--rtl", type=common.absolute, default=common.RTL)
    args = parser.parse_args()

    # both simulator command lines must be set
    missing = [variable for variable in (common.TWO_STATE_SIMULATOR, common.FOUR_STATE_SIMULATOR)
               if common.simulator_command(variable) is None]
    if missing:
        for variable in missing:
            common.log("unit", "FAIL: " + common.missing_simulator(variable))
        sys.exit(1)

    results = []
    results.append(("lint", lint(args.build, args.rtl) == 0))
    for test in TESTS:
        command = [sys.executable, str(HERE / test[0])] + test[1:] + ["--build", str(args.build), "--rtl", str(args.rtl)]
        common.log("unit", "running " + " ".join(test))
        result = subprocess.run(command)
        results.append((" ".join(test), result.returncode == 0))

    print()
    for name, passed in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
    failed = [name for name, passed in results if not passed]
    if failed:
        common.log("unit", f"FAIL: {len(failed)} of {len(results)}")
        sys.exit(1)
    common.log("unit", f"PASS: {len(results)} of {len(results)}")


if __name__ == "__main__":
    main()
