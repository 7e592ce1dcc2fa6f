#!/usr/bin/env python3
"""Compares the port traces of hand-written mutants with those of the unmutated RTL, run by run.

Each folder under --folder holds RUN.log.gz and RUN.status for every run: reference/ for the unmutated RTL and one
folder for each case. A comparison passes when both runs exited 0 with BENCH PASS, both traces are complete and
every group of TRACE lines matches, line by line. The exit status is 1 if any comparison fails or any log is missing.
"""
import argparse
import gzip
import os
import sys


def read_run(folder, run):
    log = os.path.join(folder, run + ".log.gz")
    status_file = os.path.join(folder, run + ".status")
    if not os.path.exists(log) or not os.path.exists(status_file):
        return None, "no log or status"
    with open(status_file) as handle:
        status = handle.read().strip()
    trace = []
    passed = False
    with gzip.open(log, "rt", errors="replace") as handle:
        for line in handle:
            if line.startswith("TRACE "):
                trace.append(line.rstrip("\n"))
            elif line.rstrip("\n") == "BENCH PASS":
                passed = True
    problems = []
    if status != "0":
        problems.append("exit " + status)
    if not passed:
        problems.append("no BENCH PASS")
    if not trace or not trace[-1].startswith("TRACE end "):
        problems.append("trace incomplete")
    return trace, ", ".join(problems)


def counts(trace):
    finishes = [line.split() for line in trace if " finish " in line]
    releases = [line.split() for line in trace if line.startswith("TRACE release ")]
    end = trace[-1].split()
    return {
        "core": int(end[2]),
        "lines": len(trace),
        "finishes": len(finishes),
        "by_zero": sum(1 for words in finishes if words[4] == "1"),
        "faults": sum(1 for words in finishes if words[5] == "1"),
        "releases": len(releases),
        "counts_set": sum(1 for words in releases if set(words[4]) != {"0"}),
    }


def streams(trace):
    """Lines by the group that printed them, the second word, since groups of one sample may print in any order"""
    groups = {}
    for line in trace:
        groups.setdefault(line.split()[1], []).append(line)
    return groups


def first_difference(reference, other):
    left_groups = streams(reference)
    right_groups = streams(other)
    for group in sorted(set(left_groups) | set(right_groups)):
        left = left_groups.get(group, [])
        right = right_groups.get(group, [])
        for index, (left_line, right_line) in enumerate(zip(left, right)):
            if left_line != right_line:
                return group, index, left_line, right_line
        if len(left) != len(right):
            index = min(len(left), len(right))
            return group, index, (left[index:] or ["(end)"])[0], (right[index:] or ["(end)"])[0]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    args = parser.parse_args()

    failures = 0
    identical = 0
    totals = {case: None for case in args.cases}
    print("%-10s %-10s %-10s %12s %12s %9s %8s %7s %9s" % ("case", "run", "result", "core samples", "trace lines",
                                                           "finishes", "by zero", "faults", "releases"))
    for run in args.runs:
        reference, problem = read_run(os.path.join(args.folder, "reference"), run)
        if problem:
            print("FAIL reference %s: %s" % (run, problem))
            failures += 1
            continue
        for case in args.cases:
            trace, problem = read_run(os.path.join(args.folder, case), run)
            if problem:
                print("FAIL %s %s: %s" % (case, run, problem))
                failures += 1
                continue
            difference = first_difference(reference, trace)
            figures = counts(trace)
            result = "identical"
            if not difference:
                identical += 1
            else:
                group, index, left, right = difference
                print("FAIL %s %s: line %d of %s differs" % (case, run, index + 1, group))
                print("  reference %s" % left[:160])
                print("  %-9s %s" % (case, right[:160]))
                failures += 1
                result = "differs"
            print("%-10s %-10s %-10s %12d %12d %9d %8d %7d %9d" % (case, run, result, figures["core"], figures["lines"],
                                                                   figures["finishes"], figures["by_zero"],
                                                                   figures["faults"], figures["releases"]))
            if figures["counts_set"]:
                print("  %d reset releases with a scoreboard count above 0" % figures["counts_set"])
            if totals[case] is None:
                totals[case] = dict(figures)
            else:
                for key, value in figures.items():
                    totals[case][key] += value
    for case in args.cases:
        if totals[case]:
            figures = totals[case]
            print("%-10s %-10s %-10s %12d %12d %9d %8d %7d %9d" % (case, "total", "", figures["core"], figures["lines"],
                                                                   figures["finishes"], figures["by_zero"],
                                                                   figures["faults"], figures["releases"]))
    print("%d of %d comparisons identical" % (identical, len(args.runs) * len(args.cases)))
    return 1 if failures or identical != len(args.runs) * len(args.cases) else 0


if __name__ == "__main__":
    sys.exit(main())
