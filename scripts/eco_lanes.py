#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_changes import sections  # noqa: E402


def components(path):
    """Master and placed location (um) of every component of a DEF."""
    found = {}
    units = 1000
    inside = False
    for line in open(path):
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                found[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return found


def main():
    parser = argparse.ArgumentParser(description="Cells of an ECO patch by lane, with their distance from the loads.")
    parser.add_argument("--stage", required=True, help="folder of the ECO stage (endpoints.rpt, patch.tcl, the final DEF)")
    parser.add_argument("--start", required=True, help="folder of the start release's final database")
    parser.add_argument("--top", default="hhd")
    options = parser.parse_args()

    lanes = {}
    for line in open(f"{options.stage}/endpoints.rpt"):
        match = re.match(r"^\s+lane (\S+): (.*)$", line)
        if match:
            for gate in match.group(2).split():
                lanes[f"eco_{gate}"] = match.group(1)
    text = open(f"{options.stage}/patch.tcl").read()
    cells = re.findall(r"^\s+\{(eco_g\d+) (\S+) \{new \S+\} \{\{Y \{new (\S+)\}\}\}", text, re.M)
    endpoints = re.findall(r"^\s+\{\{pin (\S+) (\S+)\} \{new (\S+)\}\}", text, re.M)
    if not cells or not endpoints:
        raise SystemExit(f"{options.stage}/patch.tcl lists no cells or no endpoints")
    placed = components(f"{options.stage}/{options.top}.def")
    driven = {net: name for name, master, net in cells}
    loads = collections.defaultdict(list)
    for cell, pin, net in endpoints:
        loads[driven[net]].append(cell)
    readers = collections.defaultdict(list)
    for match in re.finditer(r"^\s+\{(eco_g\d+) \S+ .*$", text, re.M):
        for net in re.findall(r"\{new (eco_g\d+_y)\}", match.group(0))[1:]:
            readers[driven[net]].append(match.group(1))

    print(f"{'lane':<5} {'cell':<8} {'master':<20} {'x_um':>8} {'y_um':>8} {'loads':>5} {'farthest_um':>11}")
    rows = []
    for name, master, net in cells:
        if name not in placed:
            raise SystemExit(f"patch cell {name} is not placed in the final DEF")
        _, x, y = placed[name]
        targets = loads[name] + readers[name]
        gaps = []
        for target in targets:
            if target not in placed:
                raise SystemExit(f"load {target} of {name} is not placed in the final DEF")
            gaps.append(abs(placed[target][1] - x) + abs(placed[target][2] - y))
        lane = lanes.get(name)
        if lane is None:
            lane = next((lanes[reader] for reader in readers[name] if reader in lanes), "None")
        rows.append((int(lane) if lane.isdigit() else -1, name, master, x, y, len(targets), max(gaps) if gaps else 0.0))
    for lane, name, master, x, y, count, farthest in sorted(rows):
        print(f"{lane if lane >= 0 else '-':<5} {name:<8} {master:<20} {x:8.2f} {y:8.2f} {count:5d} {farthest:11.2f}")
    masters = collections.Counter(row[2] for row in rows)
    print("cells " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print("spares used 0")

    # NETS
    # Every net whose DEF entry differs from the start's: new nets, nets whose pins changed, and
    # nets that the router moved without a change to their pins.
    _, start_nets, _ = sections(f"{options.start}/{options.top}.def")
    _, final_nets, _ = sections(f"{options.stage}/{options.top}.def")

    def pins(lines):
        text = " ".join(line.strip() for line in lines).split("+ ROUTED")[0]
        return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))

    new = [name for name in final_nets if name not in start_nets]
    removed = [name for name in start_nets if name not in final_nets]
    changed = [name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name]]
    repinned = [name for name in changed if pins(final_nets[name]) != pins(start_nets[name])]
    print(f"nets_differing_from_start {len(new) + len(changed)}")
    print(f"  new {len(new)}")
    print(f"  pins changed {len(repinned)}")
    print(f"  wiring moved, pins as in the start {len(changed) - len(repinned)}")
    print(f"nets_removed {len(removed)}")


if __name__ == "__main__":
    main()
