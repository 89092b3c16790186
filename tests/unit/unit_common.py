"""Build and run helpers for the unit tests"""

import argparse
import pathlib
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[2]
RTL = REPO / "rtl"
HERE = pathlib.Path(__file__).resolve().parent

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


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--build", type=pathlib.Path, default=REPO / "build" / "unit_arith",
                        help="build folder")
    parser.add_argument("--rtl", type=pathlib.Path, default=RTL, help="folder of the design sources")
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


def build(name, build_folder, top, sources, parameters=()):
    """Compile a testbench with Verilator into build_folder/name and return the binary."""
    folder = build_folder / name
    folder.mkdir(parents=True, exist_ok=True)
    gate_model = build_folder / "ICGx2_ASAP7_75t_L.sv"
    gate_model.write_text(CLOCK_GATE_MODEL)
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-DECLFILENAME",
        "--x-initial", "unique", "--x-assign", "unique",
        "-j", "4", "--top-module", top, "--Mdir", str(folder / "obj"),
        "-o", name, "-O2",
    ]
    command += [f"-G{key}={value}" for key, value in parameters]
    command += [str(source) for source in sources] + [str(gate_model)]
    log(name, "compiling " + " ".join(pathlib.Path(s).name for s in sources))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        log(name, "FAIL: compile error")
        sys.exit(1)
    return folder / "obj" / name


def simulate(name, binary, plusargs, seed=1, timeout=300):
    log(name, "simulating")
    try:
        result = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + plusargs,
                                capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        log(name, f"FAIL: simulation timed out after {timeout} s")
        sys.exit(1)
    for line in result.stdout.splitlines():
        if line.startswith("[tb]"):
            print(line, flush=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        log(name, f"FAIL: simulation exit code {result.returncode}")
        sys.exit(1)
    return result.stdout


def read_hex_lines(path, fields):
    """Read lines of hexadecimal fields; any malformed line is an error."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != fields:
            raise ValueError(f"{path.name}:{number}: expected {fields} fields, got {line!r}")
        rows.append([int(part, 16) for part in parts])
    return rows
