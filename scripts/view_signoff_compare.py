#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys

LINE = re.compile(r"^(\{[^}]*\}|\S+) (rise|fall) (setup|hold|late|early) \{(.*)\}$")
GROUPS = {
    "desc_valid": "descriptor inputs",
    "desc_data": "descriptor inputs",
    "desc_ready": "verdict outputs",
    "verdict_valid": "verdict outputs",
    "verdict_data": "verdict outputs",
    "scan_in": "scan_in",
    "scan_en": "scan_en",
    "scan_out": "scan_out",
}


def group_of(port, check):
    base = port.split("[")[0]
    if base in GROUPS:
        return GROUPS[base]
    if base.startswith("s_axi_"):
        return "AXI inputs" if check in ("setup", "hold") else "AXI outputs"
    sys.exit(f"port {port} belongs to no group")


def picoseconds(value):
    return value * 1e12


# ARCS FROM PATHS
# Setup and hold are read as a view's constraint arcs give them: data arrival from the port against
# the capture clock's arrival, the library margin and CRPR. Clock to output is the arrival at the
# port within its cycle.
def arcs(path, period):
    found = {}
    for number, line in enumerate(open(path), 1):
        match = LINE.match(line.rstrip("\n"))
        if not match:
            sys.exit(f"{path}:{number}: cannot read {line[:80]!r}")
        port, edge, check, text = match.groups()
        port = port.strip("{}")
        for entry in json.loads(text)["checks"]:
            arrival = picoseconds(entry["data_arrival_time"])
            if check in ("setup", "hold"):
                if entry["type"] != "check":
                    continue
                launch = picoseconds(entry["source_path"][0]["arrival"])
                capture = picoseconds(entry["target_clock_path"][-1]["arrival"])
                margin = picoseconds(entry["margin"])
                crpr = picoseconds(entry["crpr"])
                if check == "setup":
                    value = arrival - launch - capture + margin - crpr
                else:
                    value = capture + margin - crpr - (arrival - launch)
                key = (port, entry["target_clock"], check, f"{edge}_constraint")
            else:
                value = arrival - (arrival // period) * period
                key = (port, entry["source_clock"], check, f"cell_{edge}")
            if key in found:
                value = min(value, found[key]) if check == "early" else max(value, found[key])
            found[key] = value
    if not found:
        sys.exit(f"{path}: no arcs")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chip", help="paths of the view read at the top level")
    parser.add_argument("block", help="paths of the block as sign-off times it")
    parser.add_argument("--period", type=float, required=True, help="core clock period (ps)")
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference allowed (ps)")
    args = parser.parse_args()

    chip = arcs(args.chip, args.period)
    block = arcs(args.block, args.period)
    only_chip = sorted(set(chip) - set(block))
    only_block = sorted(set(block) - set(chip))
    print(f"arcs {len(set(chip) & set(block))}, only in the view {len(only_chip)}, only at sign-off {len(only_block)}")
    for key in (only_chip + only_block)[:10]:
        print("  unmatched", key)

    # A setup or hold arc against the other clock than the port's budget is one cycle off.
    rows = {}
    for key in sorted(set(chip) & set(block)):
        difference = chip[key] - block[key]
        if key[2] in ("setup", "hold"):
            difference -= round(difference / args.period) * args.period
        rows.setdefault((group_of(key[0], key[2]), key[2]), []).append((difference, key))

    print(f"{'group':20s} {'check':6s} {'arcs':>5s} {'worst':>7s} {'median':>7s} {'over':>5s}  worst arc")
    overall = (0.0, None)
    over = 0
    for label, items in sorted(rows.items()):
        worst = max(items, key=lambda item: abs(item[0]))
        median = statistics.median(abs(item[0]) for item in items)
        count = sum(1 for item in items if abs(item[0]) > args.limit)
        over += count
        if abs(worst[0]) >= abs(overall[0]):
            overall = worst
        port, clock, check, table = worst[1]
        print(f"{label[0]:20s} {label[1]:6s} {len(items):5d} {worst[0]:+7.2f} {median:7.2f} {count:5d}  {port} {clock} {table}")
    print(f"overall worst {overall[0]:+.2f} ps at {' '.join(overall[1])}")

    if only_chip or only_block:
        sys.exit("FAIL the view and sign-off do not time the same arcs")
    if over:
        sys.exit(f"FAIL {over} port arcs of the view differ from sign-off by more than {args.limit} ps")
    print(f"PASS every port arc of the view is within {args.limit} ps of sign-off")


main()
