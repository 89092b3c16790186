#!/usr/bin/env python3
"""Four-state reset test of the array and flush"""

import shutil
import subprocess

import unit_common as common

NAME = "reset_state"


def main():
    args = common.arguments("Run the four-state reset test in Icarus Verilog").parse_args()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            common.log(NAME, f"FAIL: {tool} not found")
            common.finish(NAME, 1)

    folder = args.build / NAME
    folder.mkdir(parents=True, exist_ok=True)
    gate_model = args.build / "ICGx2_ASAP7_75t_L.sv"
    gate_model.write_text(common.CLOCK_GATE_MODEL)
    binary = folder / "sim"
    if binary.exists():
        binary.unlink()

    sources = [args.rtl / name for name in ("wge_clock_gate.sv", "wge_mac.sv", "wge_array.sv",
                                            "wge_fix2fp.sv", "wge_fp32_add.sv", "wge_flush.sv")]
    common.log(NAME, "compiling " + " ".join(source.name for source in sources))
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_reset_state",
                             str(common.HERE / "tb_reset_state.sv")] + [str(s) for s in sources] + [str(gate_model)],
                            capture_output=True, text=True)
    # Icarus reports every part-select in always_comb as only partly supported; that note is harmless.
    messages = [line for line in result.stderr.splitlines() if "constant selects in always_*" not in line]
    if result.returncode != 0 or messages:
        print("\n".join(messages[-40:]))
        common.log(NAME, "FAIL: compile error")
        common.finish(NAME, 1)

    common.log(NAME, "simulating from an unknown state")
    command = ["vvp", "-n", str(binary)] + (["+break"] if args.break_expectation else [])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        common.log(NAME, "FAIL: simulation timed out")
        common.finish(NAME, 1)
    lines = [line for line in result.stdout.splitlines() if line.startswith("[tb]")]
    for line in lines:
        print(line, flush=True)
    if result.returncode != 0 or "[tb] RESULT PASS" not in lines:
        common.finish(NAME, 1)
    common.finish(NAME, 0)


if __name__ == "__main__":
    main()
