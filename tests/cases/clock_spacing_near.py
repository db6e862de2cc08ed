#!/usr/bin/env python3
import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s*)(NEW|\+ ROUTED) (M\d) \( (\d+) (\d+) \) \( \* (\d+) \)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--nets", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--layer", default="M3")
    parser.add_argument("--width", type=int, default=18, help="the layer's LEF width, in DEF units")
    parser.add_argument("--gap", type=int, default=27, help="edge to edge, in DEF units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.split()[0] for line in open(args.nets) if line.strip()]
    lines = open(args.design).readlines()

    # CLOCK WIRE AND CHANGED WIRE
    # The first vertical wire of at least 0.4 um on the layer in a net with a non-default rule, and
    # the first vertical wire of a changed net on the same layer.
    rule_width = None
    clock = None
    target = None
    net = None
    ruled = False
    for number, line in enumerate(lines):
        match = re.match(rf"^\s*\+ LAYER {args.layer} WIDTH (\d+) SPACING (\d+)", line)
        if match and rule_width is None:
            rule_width = int(match.group(1))
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            net = match.group(1)
            ruled = False
        if "NONDEFAULTRULE" in line:
            ruled = True
        match = SEGMENT.match(line)
        if not match or match.group(3) != args.layer:
            continue
        x, start, end = int(match.group(4)), int(match.group(5)), int(match.group(6))
        if ruled and clock is None and abs(end - start) >= 400:
            clock = (net, x, min(start, end), max(start, end))
        if net == changed[0] and target is None:
            target = (number, match.group(1), match.group(2))
    if rule_width is None or clock is None or target is None:
        sys.exit(f"no rule width, clock wire or wire of {changed[0]} on {args.layer} in {args.design}")

    # SHIFT
    # The changed net's wire is moved beside the middle of the clock wire, the gap from its edge.
    number, indent, keyword = target
    name, x, start, end = clock
    shifted = x + rule_width // 2 + args.gap + args.width // 2
    middle = (start + end) // 2
    lines[number] = f"{indent}{keyword} {args.layer} ( {shifted} {middle - 100} ) ( * {middle + 100} )\n"
    with open(args.out, "w") as stream:
        stream.writelines(lines)
    print(f"{changed[0]} wire on {args.layer} moved to x {shifted}, {args.gap} from {name} at x {x}")


main()
