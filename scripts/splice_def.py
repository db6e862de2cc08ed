#!/usr/bin/env python3
import argparse
import re
import sys


def nets(path):
    """Lines before the NETS section, the net entries in order by name, and the lines after."""
    lines = open(path).read().split("\n")
    begin = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line))
    end = next(index for index, line in enumerate(lines) if line == "END NETS")
    entries = {}
    order = []
    current = None
    for line in lines[begin + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not match:
                raise SystemExit(f"{path}: unexpected line in NETS: {line[:80]}")
            current = match.group(1)
            order.append(current)
            entries[current] = []
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SystemExit(f"{path}: net {current} has no end")
    return lines[:begin + 1], order, entries, lines[end:]


def clip(line, wire):
    """A branch's wire along the net's own wire that it joins, cut to the part beyond that wire."""
    layer, x0, y0, x1, y1, along = wire
    match = re.match(r"^(\s*NEW (\S+) )\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*$", line)
    if not match or match.group(2) != layer:
        return line
    prefix, _, ax, ay, bx, by = match.groups()
    ax, ay = int(ax), int(ay)
    bx = ax if bx == "*" else int(bx)
    by = ay if by == "*" else int(by)
    half = (y1 - y0) // 2 if along == "x" else (x1 - x0) // 2
    if along == "x":
        if ay != by or ay != (y0 + y1) // 2:
            return line
        start, end = x0 + half, x1 - half
        low, high = sorted((ax, bx))
    else:
        if ax != bx or ax != (x0 + x1) // 2:
            return line
        start, end = y0 + half, y1 - half
        low, high = sorted((ay, by))
    if high <= start or low >= end:
        return line
    if low >= start and high <= end:
        return ""
    if low < start:
        low, high = low, start
    else:
        low, high = end, high
    if along == "x":
        return f"{prefix}( {low} {ay} ) ( {high} * )"
    return f"{prefix}( {ax} {low} ) ( * {high} )"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the patch and no wires on the changed nets")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--branches", required=True, help="branch nets of the routing session and the net that each extends")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    changed = [name for name in open(options.changed).read().split() if name]
    head, order, entries, tail = nets(options.patched)
    _, _, routed, _ = nets(options.routed)
    _, start_order, start, _ = nets(options.start)

    escaped = {name.replace("\\", ""): name for name in order}
    extends = {}
    for line in open(options.branches):
        if line.strip():
            branch, name, layer, x0, y0, x1, y1, along = line.split()
            extends.setdefault(name, []).append((branch, layer, int(x0), int(y0), int(x1), int(y1), along))
    routed_escaped = {name.replace("\\", ""): name for name in routed}
    for name in changed:
        key = escaped.get(name)
        if key is None:
            raise SystemExit(f"changed net {name} is missing from the patched DEF")
        if name in extends:
            # The net keeps its own routing, and each branch's routing is added to it.
            lines = entries[key][:-1] + [entries[key][-1].rstrip().rstrip(";").rstrip()]
            for branch, *wire in extends[name]:
                text = "\n".join(routed[routed_escaped[branch]])
                if "+ ROUTED" not in text:
                    raise SystemExit(f"branch {branch} of {name} has no route")
                route = text.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
                lines += [line for line in (clip(line, wire) for line in ("      NEW" + route).split("\n")) if line]
            entries[key] = lines[:-1] + [lines[-1] + " ;"]
            continue
        if key not in routed:
            raise SystemExit(f"changed net {name} is missing from the routed DEF")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed[key][0]))
        if pins > 1 and not any("ROUTED" in line for line in routed[key]):
            raise SystemExit(f"changed net {name} has no route")
        entries[key] = routed[key]

    # Every other net must come out as it went in.
    changed_keys = {escaped[name] for name in changed}
    moved = [name for name in start_order if name not in changed_keys and entries.get(name) != start[name]]
    if moved:
        raise SystemExit(f"{len(moved)} nets outside the change differ from the start, first {moved[:5]}")
    removed = [name for name in start_order if name not in entries]
    if removed:
        raise SystemExit(f"nets of the start are missing: {removed[:5]}")

    # Everything outside the nets (components, pins, supply wiring) must be the start's too.
    start_head = nets(options.start)[0]
    if [line for line in head[:-1]] != start_head[:-1] or tail != nets(options.start)[3]:
        raise SystemExit("the patched DEF differs from the start outside its nets")

    with open(options.out, "w") as result:
        result.write("\n".join(head + [line for name in order for line in entries[name]] + tail))
    print(f"{len(changed)} changed nets spliced, {len(start_order) - len(changed_keys & set(start_order))} nets kept as in the start")


if __name__ == "__main__":
    sys.exit(main())
