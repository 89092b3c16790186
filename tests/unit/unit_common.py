"""Build and run helpers for the unit tests"""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[2]
RTL = REPO / "rtl"
HERE = pathlib.Path(__file__).resolve().parent

# Environment variables that hold the simulator command lines (set by make unit)
TWO_STATE_SIMULATOR = "UNIT_SIM"
FOUR_STATE_SIMULATOR = "UNIT_SIM_FOUR_STATE"

# Simulation stand-in for the kit clock gate, whose model is not in the repository.
# It is written into the build folder at run time. An unknown enable gives no
# clock pulse, so a four-state run shows a reset that only an unknown enable could pass.
CLOCK_GATE_MODEL = """\
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic latched;
  always_latch begin
    if (!CLK) latched = ((ENA | SE) === 1'b1);
  end
  assign GCLK = CLK & latched;
endmodule
"""


def absolute(text):
    """A path argument made absolute, since the simulator runs in the test's own folder."""
    return pathlib.Path(text).absolute()


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--build", type=absolute, default=REPO / "build" / "unit_arith", help="build folder")
    parser.add_argument("--rtl", type=absolute, default=RTL, help="folder of the design sources")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=None, help="random vectors")
    parser.add_argument("--break-expectation", action="store_true",
                        help="corrupt one expected value, to see the check fail")
    return parser


def log(name, message):
    print(f"[{name}] {message}", flush=True)


def finish(name, failures):
    if failures:
        log(name, f"FAIL: {failures} failed checks")
        sys.exit(1)
    log(name, "PASS")
    sys.exit(0)


def simulator_command(variable):
    """The simulator command line held in an environment variable, split into words, or None."""
    text = os.environ.get(variable, "").strip()
    return shlex.split(text) if text else None


def missing_simulator(variable):
    return f"{variable} is not set; it holds the simulator command line, set by make unit and make unit-run"


def gate_model(build_folder):
    """Write the clock gate stand-in into the build folder and return its path."""
    build_folder.mkdir(parents=True, exist_ok=True)
    path = build_folder / "ICGx2_ASAP7_75t_L.sv"
    path.write_text(CLOCK_GATE_MODEL)
    return path


def simulate(name, build_folder, top, sources, plusargs, seed=1, parameters=(), four_state=False, timeout=300):
    """Compile and run a testbench in build_folder/name, in two or four states, and return the finished
    process. Any failure to run ends the test with FAIL."""
    variable = FOUR_STATE_SIMULATOR if four_state else TWO_STATE_SIMULATOR
    simulator = simulator_command(variable)
    if simulator is None:
        log(name, "FAIL: " + missing_simulator(variable))
        sys.exit(1)
    folder = build_folder / name
    folder.mkdir(parents=True, exist_ok=True)
    command = simulator + ["--top", top, "--seed", str(seed)]
    command += [f"-G{key}={value}" for key, value in parameters]
    command += [str(pathlib.Path(source).absolute()) for source in sources]
    command += [str(gate_model(build_folder).absolute())] + plusargs
    log(name, ("four-state" if four_state else "two-state") + " run of "
        + " ".join(pathlib.Path(s).name for s in sources))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=folder)
    except FileNotFoundError:
        log(name, f"FAIL: {simulator[0]} not found ({variable})")
        sys.exit(1)
    except subprocess.TimeoutExpired:
        log(name, f"FAIL: simulation timed out after {timeout} s")
        sys.exit(1)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("[tb]"):
            print(line, flush=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        log(name, f"FAIL: simulation exit code {result.returncode}")
        sys.exit(1)
    return result


def read_hex_lines(path, fields):
    """Read lines of hexadecimal fields; any malformed line is an error."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != fields:
            raise ValueError(f"{path.name}:{number}: expected {fields} fields, got {line!r}")
        rows.append([int(part, 16) for part in parts])
    return rows
