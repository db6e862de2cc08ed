#!/usr/bin/env python3
import argparse
import collections
import os
import re


def sections(path):
    """Components by name (master, place) and net entries by name, from a DEF."""
    components = {}
    nets = {}
    part = None
    current = None
    units = 1000
    for line in open(path):
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
        if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
            part = line.split()[0]
            continue
        if line.startswith("END "):
            part = None
            continue
        if part == "COMPONENTS":
            match = re.match(r"^\s*- (\S+) (\S+)(.*);", line)
            if match:
                components[match.group(1)] = (match.group(2), match.group(3).strip())
        elif part == "NETS":
            match = re.match(r"^\s*- (\S+)", line)
            if current is None and match:
                current = match.group(1)
                nets[current] = []
            nets[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return components, nets, units


def via_layers(paths):
    """Layers of every via, from the LEF VIA definitions and a DEF's VIAS section."""
    layers = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            layers[name] = set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))
        for name, found in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", text, re.M):
            layers[name] = set(found.split())
    return layers


def statements(lines):
    """Routing statements of a net entry, each from its layer name on."""
    text = " ".join(line.strip() for line in lines)
    if "+ ROUTED" not in text:
        return set()
    route = text.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    return {part.strip() for part in route.split(" NEW ") if part.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="folder of the metal-only ECO stage")
    parser.add_argument("--start", required=True, help="folder of the start release's final database")
    parser.add_argument("--top", default="hhd")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the vias' layers")
    parser.add_argument("--frozen", required=True, help="frozen settings to write for the sign-off configuration")
    parser.add_argument("--layers", required=True, help="metal and via layers that the frozen check may hold, in order")
    parser.add_argument("--copy", default="signoff/hhd_1_2.frozen.toml", help="the committed copy of the frozen settings")
    parser.add_argument("--check", default="metal-frozen-list", help="the make target that compares the copy")
    options = parser.parse_args()

    start_cells, start_nets, units = sections(os.path.join(options.start, options.top + ".def"))
    final_cells, final_nets, _ = sections(os.path.join(options.stage, options.top + ".def"))
    added = [name for name in final_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in final_cells]
    resized = [name for name in final_cells if name in start_cells and final_cells[name][0] != start_cells[name][0]]
    moved = [name for name in final_cells if name in start_cells and final_cells[name][1] != start_cells[name][1]]
    differing = sorted(name for name in final_nets if final_nets[name] != start_nets.get(name))
    changed = open(os.path.join(options.stage, "changed_nets.txt")).read().split()
    stray = sorted(set(name.replace("\\", "") for name in differing) - set(changed))
    if stray:
        raise SystemExit(f"nets outside the change differ from the start: {stray[:5]}")

    # LAYERS
    # A layer is touched when a wire or via of a changed net on it was added or removed.
    vias = via_layers(options.lef + [os.path.join(options.stage, options.top + ".def")])
    touched = set()
    for name in differing:
        for statement in statements(start_nets.get(name, [])) ^ statements(final_nets[name]):
            touched.add(statement.split()[0])
            for word in statement.split():
                if word in vias:
                    touched |= vias[word]
    held = [layer for layer in options.layers.split() if layer not in touched]
    with open(options.frozen, "w") as frozen:
        frozen.write(f"# Written by the metal-only ECO stage (scripts/metal_changes.py). {options.copy} is a\n")
        frozen.write(f"# committed copy, which make {options.check} holds equal to the rebuilt one.\n")
        frozen.write("[frozen]\n")
        frozen.write("layers = [" + ", ".join(f'"{layer}"' for layer in held) + "]\n\n")
        frozen.write("[[goal]]\nfigure = \"nets_rerouted\"\n")
        frozen.write(f"max = {len(changed)}\n")

    endpoints = re.search(r"^changed endpoints (\d+)", open(os.path.join(options.stage, "endpoints.rpt")).read(), re.M)
    print(f"changed_endpoints {endpoints.group(1)}")
    used = collections.Counter()
    for line in open(os.path.join(options.stage, "patch.rpt")):
        match = re.match(r"^spares_used (\S+) (\d+)", line)
        if match:
            used[match.group(1)] += int(match.group(2))
    print(f"spares_used {sum(used.values())}")
    for master, count in sorted(used.items()):
        print(f"  {master} {count}")
    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"nets_changed {len(changed)}")
    print(f"nets_differing_from_start {len(differing)}")
    print(f"layers_touched {' '.join(layer for layer in options.layers.split() if layer in touched)}")
    print(f"layers_held {' '.join(held)}")
    attempts = re.findall(r"^top_layer (\S+)\nunrouted (\d+).*\nviolations (\d+)",
                          open(os.path.join(options.stage, "route_attempts.rpt")).read(), re.M)
    for layer, unrouted, violations in attempts:
        print(f"route_attempt up_to_{layer} unrouted {unrouted} violations {violations}")

    # Spares left by region, from the start's spare report and the final placement.
    spans = []
    # The spares of a release laid out anew are reported by its placement stage.
    spares = os.path.join(options.start, "spares.rpt")
    if not os.path.exists(spares):
        spares = os.path.join(os.path.dirname(os.path.normpath(options.start)), "place", "spares.rpt")
    for line in open(spares):
        match = re.match(r"^(\S+)\s+([\d.]+)-([\d.]+)\s", line)
        if match:
            spans.append((match.group(1), float(match.group(2)), float(match.group(3))))
    left = collections.defaultdict(collections.Counter)
    used_names = set(re.findall(r"^g\d+\s+(\S+)", open(os.path.join(options.stage, "patch.rpt")).read(), re.M))
    for name, (master, place) in final_cells.items():
        if not name.startswith("spare_") or name.startswith("spare_tie") or name in used_names:
            continue
        x = int(re.search(r"\(\s*(-?\d+)", place).group(1)) / units
        region = next((span[0] for span in spans if span[1] <= x < span[2]), "outside")
        left[region][re.sub(r"_ASAP7_75t_.*", "", master)] += 1
    masters = sorted({master for counts in left.values() for master in counts})
    print("spares_left " + " ".join(f"{master:>8}" for master in ["region"] + masters))
    for region, _, _ in spans:
        print(f"  {region:<12}" + " ".join(f"{left[region][master]:>8}" for master in masters))

    total = 0
    for line in open(os.path.join(options.stage, "times.txt")):
        step, milliseconds = line.split()
        total += int(milliseconds)
        print(f"  {step:<12} {int(milliseconds) / 1000:7.1f} s")
    print(f"stage_seconds {total / 1000:.1f}")


if __name__ == "__main__":
    main()
