"""Compare the worst setup and hold slack read back with the hand-off constraints against sign-off's figures."""

import argparse
import json
import os
import sys


def load_figures(path):
    try:
        with open(path) as source:
            return json.load(source)["figures"], None
    except (OSError, ValueError, KeyError) as error:
        return None, f"no figures in {path}: {error}"


def read_result(path, level, mode, corner):
    try:
        with open(path) as source:
            lines = [line.split() for line in source if line.strip()]
    except OSError:
        return None, f"no read-back figures, see {os.path.splitext(path)[0]}.log"
    if len(lines) != 1 or len(lines[0]) != 5 or lines[0][:3] != [level, mode, corner]:
        return None, f"unparsed read-back figures in {path}"
    try:
        return (float(lines[0][3]), float(lines[0][4])), None
    except ValueError:
        return None, f"unparsed read-back figures in {path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="folder of the read-back sessions' figures")
    parser.add_argument("--case", action="append", required=True, help="LEVEL:MODE:CORNER")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=sign-off report.json")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    args = parser.parse_args()

    reports = dict(item.split("=", 1) for item in args.report)
    figures = {}
    failed = 0
    print(f"{'':6}{'level':12} {'mode':6} {'corner':16} {'sign-off setup':>14} {'read back':>10} {'diff ps':>8}"
          f" {'sign-off hold':>14} {'read back':>10} {'diff ps':>8}")
    for case in args.case:
        level, mode, corner = case.split(":")
        label = f"{level:12} {mode:6} {corner:16}"
        if level not in figures:
            figures[level] = load_figures(reports[level]) if level in reports else (None, f"no report for {level}")
        level_figures, problem = figures[level]
        result, result_problem = read_result(os.path.join(args.results, f"{level}_{mode}_{corner}.txt"),
                                             level, mode, corner)
        problem = problem or result_problem
        keys = [f"{check}_slack_{mode}_{corner}_ns" for check in ("setup", "hold")]
        if not problem:
            missing = [key for key in keys if key not in level_figures]
            if missing:
                problem = f"sign-off recorded no {', '.join(missing)}"
        if problem:
            print(f"FAIL  {label}: {problem}")
            failed += 1
            continue
        signed = [float(level_figures[key]) for key in keys]
        differences = [(read - sign) * 1000.0 for read, sign in zip(result, signed)]
        verdict = "pass" if all(abs(difference) <= args.tolerance_ps for difference in differences) else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict:6}{label} {signed[0]:14.6f} {result[0]:10.6f} {differences[0]:+8.1f}"
              f" {signed[1]:14.6f} {result[1]:10.6f} {differences[1]:+8.1f}")

    total = len(args.case)
    if failed:
        print(f"SDC READ-BACK FAIL: {failed} of {total} cases beyond {args.tolerance_ps:g} ps or not checked")
        return 1
    print(f"SDC READ-BACK PASS: {total} of {total} cases within {args.tolerance_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
