#!/usr/bin/env python3
"""Sign-off slack at SS of the endpoints that a faster clock takes the most from, by group.

The endpoints are those with less slack than the period cut in the first table, and each keeps
its name in the second table, so that their slack at the new period can be set beside the old.
"""
import argparse
import re
import sys

GROUPS = [
    ("lane result registers", r"u_lane\.result_(bytes|packets)\["),
    ("limit compares", r"u_lane\.over_(bytes|packets)"),
    ("epoch timer and tag", r"u_epoch\.(timer|tag)"),
    ("sweeper", r"u_sweeper\."),
    ("u_ingress.ready", r"u_ingress\.ready"),
]


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                continue
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"no endpoint slacks in {path}")
    return slacks


def group_of(endpoint):
    for name, pattern in GROUPS:
        if re.search(pattern, endpoint):
            return name
    return "other"


parser = argparse.ArgumentParser()
parser.add_argument("before", help="endpoint slacks in ps at the old period")
parser.add_argument("after", help="endpoint slacks in ps at the new period")
parser.add_argument("--cut", type=float, required=True, help="period cut in ps")
args = parser.parse_args()

before = read_slacks(args.before)
after = read_slacks(args.after)
short = {endpoint: slack for endpoint, slack in before.items() if slack < args.cut}
missing = sorted(endpoint for endpoint in short if endpoint not in after)
if missing:
    sys.exit(f"{len(missing)} endpoints are not timed at the new period, such as {missing[0]}")

rows = {}
for endpoint, slack in short.items():
    rows.setdefault(group_of(endpoint), []).append((slack, after[endpoint], endpoint))

print(f"endpoints with less than {args.cut:.0f} ps at the old period: {len(short)}")
print(f"{'group':24s} {'ends':>5s} {'old worst':>10s} {'new worst':>10s} {'new median':>11s} {'new < 0':>8s}  worst endpoint at the new period")
for name in [group[0] for group in GROUPS] + ["other"]:
    if name not in rows:
        continue
    items = rows[name]
    news = sorted(item[1] for item in items)
    worst = min(items, key=lambda item: item[1])
    failing = sum(1 for value in news if value < 0)
    print(f"{name:24s} {len(items):5d} {min(item[0] for item in items):10.1f} {news[0]:10.1f} "
          f"{news[len(news) // 2]:11.1f} {failing:8d}  {worst[2]}")
