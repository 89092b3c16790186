#!/usr/bin/env python3
"""Four-state reset test of the array and flush"""

import unit_common as common

NAME = "reset_state"


def main():
    args = common.arguments("Run the four-state reset test").parse_args()

    sources = [common.HERE / "tb_reset_state.sv"]
    sources += [args.rtl / name for name in ("wge_clock_gate.sv", "wge_mac.sv", "wge_array.sv",
                                             "wge_fix2fp.sv", "wge_fp32_add.sv", "wge_flush.sv")]
    common.log(NAME, "simulating from an unknown state")
    result = common.simulate(NAME, args.build, "tb_reset_state", sources,
                             ["+break"] if args.break_expectation else [], seed=args.seed,
                             four_state=True, timeout=120)
    # any message of the simulator, at compile or run time, fails the test
    messages = result.stderr.strip().splitlines()
    if messages:
        print("\n".join(messages[-40:]))
        common.log(NAME, "FAIL: messages from the simulator")
        common.finish(NAME, 1)
    lines = [line for line in result.stdout.splitlines() if line.startswith("[tb]")]
    if "[tb] RESULT PASS" not in lines:
        common.finish(NAME, 1)
    common.finish(NAME, 0)


if __name__ == "__main__":
    main()
