#!/usr/bin/env python3
"""Holds an eqcheck report to the compare points and unpaired registers that a run must show."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--differ", default="", help="regular expression that every differing point must match")
parser.add_argument("--count", type=int, default=0, help="number of differing points, and of extra candidate registers")
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)
diagnosis = report.get("diagnosis") or {}
failing = [point["golden"] for point in diagnosis.get("failing", [])]
stores = report.get("counted", {}).get("stores", [0, 0])
problems = []

if args.count == 0:
    if report.get("exit_code") != 0:
        problems.append(f"the run did not prove the designs equal: {report.get('why')}")
else:
    if report.get("exit_code") != 1:
        problems.append(f"the run ended with exit code {report.get('exit_code')}, not with a difference")
    if diagnosis.get("undecided", 0):
        problems.append(f"{diagnosis['undecided']} points were left undecided")
    if len(failing) != args.count:
        problems.append(f"{len(failing)} points differ, not {args.count}")
    for point in failing:
        if not re.fullmatch(args.differ, point):
            problems.append(f"{point} differs and is no point that the clock gates explain")
    if stores[1] - stores[0] != args.count:
        problems.append(f"the candidate has {stores[1] - stores[0]} registers more than the golden, not {args.count}")

for point in failing:
    print(f"differs {point}")
print(f"registers golden {stores[0]} candidate {stores[1]}")
for problem in problems:
    print(f"EQUIV FAIL {problem}")
if problems:
    sys.exit(1)
print("EQUIV PASS")
