#!/usr/bin/env python3
"""Port latency cases on every revision"""

import argparse
import pathlib
import re
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(REPO / "tests" / "unit"))

import unit_common as common  # noqa: E402

MODELS = sorted((REPO / "models").glob("*.sv")) + [REPO / "tests" / "xcheck" / "icg_model.sv"]
BENCH = HERE / "tb_latency.sv"
COPIES = ["base", "a", "b", "c"]
CONTINUE_COPIES = {"b", "c"}
ONE_PAIR_CASES = {"base": ["A one-pair"], "a": ["A one-pair"], "b": ["A one-pair", "B one-pair"],
                  "c": ["A one-pair", "B one-pair"]}
SPLIT_CASES = ["D", "E", "F"]
SPLIT_CHECKS = [f"{case} {check}" for case in SPLIT_CASES for check in ("pairs", "busy")]
BUFFER_CASES = ["G start", "G continue"]
CASE_LINE = re.compile(r"^case (.+?): (?:(-?\d+) cycles, expected (-?\d+)|no measurement.*), (PASS|FAIL)$")
PAIRS_LINE = re.compile(r"^case ([DEF] pairs): (\d+) pairs in (\d+) cycles, expected \d+ in \d+, (PASS|FAIL)$")
BUSY_LINE = re.compile(r"^case ([DEF] busy): (?:PERF_BUSY (\d+), expected \d+ to \d+|no reply.*), (PASS|FAIL)$")
C_LINE = re.compile(r"^case C: (\d+) cycles from the readout's last beat, (\d+) from the tile's last beat$")
VERDICT_LINE = re.compile(r"^LATENCY (PASS|FAIL)")


def log(message):
    print(f"[latency] {message}", flush=True)


def make_before(commit, folder):
    """The RTL of an earlier commit and its ECO copies, each patch applied on the copy before it."""
    log(f"RTL of {commit} into {folder}")
    subprocess.run(["rm", "-rf", str(folder)], check=True)
    names = subprocess.run(["git", "-C", str(REPO), "ls-tree", "--name-only", commit, "rtl/"],
                           capture_output=True, text=True, check=True).stdout.split()
    if not names:
        raise RuntimeError(f"no RTL at {commit}")
    (folder / "base" / "rtl").mkdir(parents=True)
    for name in names:
        text = subprocess.run(["git", "-C", str(REPO), "show", f"{commit}:{name}"],
                              capture_output=True, check=True).stdout
        (folder / "base" / name).write_bytes(text)
    for previous, copy in zip(COPIES, COPIES[1:]):
        patch = subprocess.run(["git", "-C", str(REPO), "show", f"{commit}:eco/{copy}/rtl.patch"],
                               capture_output=True, check=True).stdout
        (folder / copy).mkdir()
        subprocess.run(["cp", "-r", str(folder / previous / "rtl"), str(folder / copy)], check=True)
        subprocess.run(["patch", "-p1", "-s", "-d", str(folder / copy)], input=patch, check=True)


def simulate(simulator, name, rtl, plusargs, folder):
    """Run the bench on one RTL folder; return the case results and the verdict, or None on a broken run."""
    folder.mkdir(parents=True, exist_ok=True)
    sources = sorted(rtl.glob("*.sv")) + MODELS + [BENCH]
    command = simulator + ["--top", "tb_latency"] + [str(source) for source in sources] + plusargs + ["+trace"]
    log(f"{name}: simulating {rtl}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=folder)
    except FileNotFoundError:
        log(f"{name}: {simulator[0]} not found")
        return None
    except subprocess.TimeoutExpired:
        log(f"{name}: simulation timed out")
        return None
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    cases = {}
    traces = {}
    verdict = None
    for line in result.stdout.splitlines():
        match = CASE_LINE.match(line)
        if match:
            cases[match.group(1)] = (int(match.group(2)) if match.group(2) else None, match.group(4))
            print(f"  {line}", flush=True)
        elif PAIRS_LINE.match(line):
            match = PAIRS_LINE.match(line)
            cases[match.group(1)] = (f"{match.group(2)}/{match.group(3)}", match.group(4))
            print(f"  {line}", flush=True)
        elif BUSY_LINE.match(line):
            match = BUSY_LINE.match(line)
            cases[match.group(1)] = (int(match.group(2)) if match.group(2) else None, match.group(3))
            print(f"  {line}", flush=True)
        elif C_LINE.match(line):
            cases["C readout"] = (int(C_LINE.match(line).group(1)), "FIGURE")
            cases["C tile"] = (int(C_LINE.match(line).group(2)), "FIGURE")
            print(f"  {line}", flush=True)
        elif line.startswith("trace "):
            traces[line.split(":")[0][len("trace "):]] = line
        elif VERDICT_LINE.match(line):
            verdict = VERDICT_LINE.match(line).group(1)
    if result.returncode != 0 or verdict is None:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        log(f"{name}: broken run, exit code {result.returncode}, verdict {verdict}, log in {folder / 'sim.log'}")
        return None
    return cases, traces, verdict


def expected_cases(copy):
    cases = ["A one-pair", "A two-pair", "C difference"]
    if copy in CONTINUE_COPIES:
        cases += ["B one-pair", "B two-pair"] + SPLIT_CASES + SPLIT_CHECKS + BUFFER_CASES
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=common.absolute, required=True, help="build folder")
    parser.add_argument("--eco", type=common.absolute, required=True, help="folder of the ECO copies")
    parser.add_argument("--before", required=True, help="commit whose RTL must fail the one-pair cases")
    parser.add_argument("--expect-a", type=int, required=True, help="cycles of case A")
    parser.add_argument("--expect-b", type=int, required=True, help="cycles of case B")
    parser.add_argument("--before-skip", required=True,
                        help="commit whose RTL, before the skipped beat, must fail cases D, E, F and G continue")
    parser.add_argument("--expect-d", type=int, required=True, help="cycles of case D")
    parser.add_argument("--expect-e", type=int, required=True, help="cycles of case E")
    parser.add_argument("--expect-f", type=int, required=True, help="cycles of case F")
    parser.add_argument("--expect-g-start", type=int, required=True,
                        help="cycles of case G from the last beat of a buffer that opens its run to its first pair")
    parser.add_argument("--expect-g-continue", type=int, required=True,
                        help="cycles of case G from the last beat of a buffer that continues the run to its first pair")
    args = parser.parse_args()

    simulator = common.simulator_command(common.FOUR_STATE_SIMULATOR)
    if simulator is None:
        log("FAIL: " + common.missing_simulator(common.FOUR_STATE_SIMULATOR))
        sys.exit(1)

    for commit, folder in ((args.before, "before"), (args.before_skip, "before_skip")):
        try:
            make_before(commit, args.build / folder)
        except (subprocess.CalledProcessError, RuntimeError, OSError) as problem:
            log(f"FAIL: the RTL of {commit} could not be made: {problem}")
            sys.exit(1)

    # plusargs of each copy
    plusargs = {}
    continue_plusargs = [f"+d={args.expect_d}", f"+e={args.expect_e}", f"+f={args.expect_f}",
                         f"+g_start={args.expect_g_start}", f"+g_continue={args.expect_g_continue}"]
    for copy in COPIES:
        plusargs[copy] = [f"+a_one={args.expect_a}", f"+a_two={args.expect_a}", "+case_c"]
        if copy in CONTINUE_COPIES:
            plusargs[copy] += [f"+b_one={args.expect_b}", f"+b_two={args.expect_b}"]
    after_plusargs = {copy: plusargs[copy] + (continue_plusargs if copy in CONTINUE_COPIES else []) for copy in COPIES}

    # good runs: every case passes
    problems = []
    figures = {}
    for copy in COPIES:
        name = f"after {copy}"
        outcome = simulate(simulator, name, args.eco / copy / "rtl", after_plusargs[copy],
                           args.build / "after" / copy)
        if outcome is None:
            problems.append(f"{name}: broken run")
            continue
        cases, traces, verdict = outcome
        figures[name] = cases
        failed = [case for case, (_, result) in cases.items() if result == "FAIL"]
        failed += [f"{case} (missing)" for case in expected_cases(copy) if case not in cases]
        for case in failed:
            trace = traces.get(case) or traces.get(case.split()[0])
            if trace:
                print(f"  {trace}", flush=True)
        if verdict != "PASS" or failed:
            problems.append(f"{name}: failed {', '.join(failed) or 'its verdict'}")
        log(f"{name}: {'PASS' if verdict == 'PASS' and not failed else 'FAIL'}")

    # bad runs: the one-pair cases must fail with a figure, and the others pass
    for copy in COPIES:
        name = f"before {copy}"
        outcome = simulate(simulator, name, args.build / "before" / copy / "rtl", plusargs[copy],
                           args.build / "before_runs" / copy)
        if outcome is None:
            problems.append(f"{name}: broken run")
            continue
        cases, _, verdict = outcome
        figures[name] = cases
        wrong = []
        for case, (cycles, result) in cases.items():
            must_fail = case in ONE_PAIR_CASES[copy]
            if must_fail and result == "PASS":
                wrong.append(f"{case} passed")
            elif must_fail and cycles is None:
                wrong.append(f"{case} gave no figure")
            elif not must_fail and result == "FAIL":
                wrong.append(f"{case} failed")
        missing = [case for case in ONE_PAIR_CASES[copy] if case not in cases]
        wrong += [f"{case} missing" for case in missing]
        if verdict != "FAIL" or wrong:
            problems.append(f"{name}: {', '.join(wrong) or 'passed'}")
        log(f"{name}: {'fails as required' if verdict == 'FAIL' and not wrong else 'FAIL, ' + ', '.join(wrong)}")

    # bad runs over several buffers: D, E, F and G continue must fail with a count on the RTL before the skipped
    # beat, and G start must pass
    for copy in sorted(CONTINUE_COPIES):
        name = f"before skip {copy}"
        outcome = simulate(simulator, name, args.build / "before_skip" / copy / "rtl", continue_plusargs,
                           args.build / "before_skip_runs" / copy)
        if outcome is None:
            problems.append(f"{name}: broken run")
            continue
        cases, traces, verdict = outcome
        figures[name] = cases
        wrong = []
        for case in SPLIT_CASES + ["G continue"]:
            cycles, result = cases.get(case, (None, None))
            if result is None:
                wrong.append(f"{case} missing")
            elif result == "PASS":
                wrong.append(f"{case} passed")
            elif cycles is None:
                wrong.append(f"{case} gave no figure")
            elif case in traces:
                print(f"  {traces[case]}", flush=True)
        wrong += [f"{check} missing" for check in SPLIT_CHECKS if check not in cases]
        start = cases.get("G start", (None, None))[1]
        if start is None:
            wrong.append("G start missing")
        elif start == "FAIL":
            wrong.append("G start failed")
        if verdict != "FAIL" or wrong:
            problems.append(f"{name}: {', '.join(wrong) or 'passed'}")
        log(f"{name}: {'fails as required' if verdict == 'FAIL' and not wrong else 'FAIL, ' + ', '.join(wrong)}")

    # tables of figures
    tables = (["A one-pair", "A two-pair", "B one-pair", "B two-pair", "C readout", "C tile"],
              ["D", "D pairs", "D busy", "E", "E pairs", "E busy", "F", "F pairs", "F busy"],
              BUFFER_CASES)
    for columns in tables:
        print(f"{'run':<16}" + "".join(f"{column:>12}" for column in columns), flush=True)
        for name, cases in figures.items():
            if not any(column in cases for column in columns):
                continue
            cells = [str(cases[column][0]) if column in cases else "-" for column in columns]
            print(f"{name:<16}" + "".join(f"{cell:>12}" for cell in cells), flush=True)

    if problems:
        for problem in problems:
            log(problem)
        print(f"THROUGHPUT CASES FAIL: {len(problems)} runs wrong", flush=True)
        sys.exit(1)
    print(f"THROUGHPUT CASES PASS: {len(COPIES)} copies pass, the RTL of {args.before} fails the one-pair cases, "
          f"and the RTL of {args.before_skip} fails cases D, E, F and G continue", flush=True)


if __name__ == "__main__":
    main()
