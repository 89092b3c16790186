#!/usr/bin/env python3
"""Control unit tests"""

import argparse
import pathlib
import subprocess
import sys

import unit_common as common

REPO = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
RTL = REPO / "rtl"
MODELS = REPO / "models"

# Behavioral stand-in for the kit clock gate, written into the build folder at run time
CLOCK_GATE_MODEL = """\
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""

TESTS = {
    "register": ["wge_reset_sync.sv", "wge_sync.sv", "wge_ring.sv", "wge_regs.sv", "wge_clock_gate.sv"],
    "stream": ["wge_rulebook.sv", "wge_fill.sv", "wge_gather.sv", "wge_tile_ram.sv", "wge_pairlist_ram.sv"],
    "readout": ["wge_readout.sv", "wge_bank_ram.sv", "wge_clock_gate.sv"],
}


def log(message):
    print(f"[ctrl] {message}", flush=True)


def run(name, build, seed, break_expectation, simulator, rtl):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    gate_model = build / "ICGx2_ASAP7_75t_L.sv"
    gate_model.write_text(CLOCK_GATE_MODEL)
    sources = [rtl / source for source in TESTS[name]] + sorted(MODELS.glob("*.sv"))
    sources += [gate_model, HERE / f"ctrl_tb_{name}.sv"]
    # compiled and run at once
    command = simulator + ["--top", f"ctrl_tb_{name}", "--seed", str(seed)]
    command += [str(source) for source in sources]
    command += [f"+seed={seed}"] + (["+break"] if break_expectation else [])
    log(f"{name}: simulating, seed {seed}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=folder)
    except FileNotFoundError:
        log(f"{name}: FAIL, {simulator[0]} not found")
        return False
    except subprocess.TimeoutExpired:
        log(f"{name}: FAIL, simulation timed out")
        return False
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    verdict = None
    for line in result.stdout.splitlines():
        if line.startswith("[tb]"):
            print(f"  {line}", flush=True)
            if line in ("[tb] PASS",) or line.startswith("[tb] FAIL"):
                verdict = line
    if result.returncode != 0 or verdict is None:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        log(f"{name}: FAIL, exit code {result.returncode}, no verdict line" if verdict is None
            else f"{name}: FAIL, exit code {result.returncode}")
        return False
    passed = verdict == "[tb] PASS"
    log(f"{name}: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", default=list(TESTS), help="tests to run")
    parser.add_argument("--build", type=common.absolute, default=REPO / "build" / "unit_ctrl")
    parser.add_argument("--rtl", type=common.absolute, default=RTL, help="folder of the design sources")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-expectation", action="store_true",
                        help="corrupt one expected value in each test, to see the checks fail")
    args = parser.parse_args()
    unknown = [name for name in args.tests if name not in TESTS]
    if unknown:
        parser.error(f"unknown tests: {', '.join(unknown)}")
    simulator = common.simulator_command(common.TWO_STATE_SIMULATOR)
    if simulator is None:
        log("FAIL: " + common.missing_simulator(common.TWO_STATE_SIMULATOR))
        print(f"0 passed, {len(args.tests)} failed", flush=True)
        sys.exit(1)
    passed = 0
    failed = 0
    for name in args.tests:
        if run(name, args.build, args.seed, args.break_expectation, simulator, args.rtl):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
