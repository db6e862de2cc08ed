#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff as diff  # noqa: E402
from metal_patch import locations  # noqa: E402

# SPARE FORMS
# Each form lists the spare cells that can make it, with the signal on each input pin. Pins left
# out stay on their cluster's tie net (logic 0).
FORMS = {
    "and": [("AO21x1_ASAP7_75t_L", {"A1": "s", "A2": "c"}),
            ("AO22x1_ASAP7_75t_L", {"A1": "s", "A2": "c"}),
            ("NOR2x1_ASAP7_75t_L", {"A": "!s", "B": "!c"})],
    "or": [("AO21x1_ASAP7_75t_L", {"A1": "c", "A2": "c", "B": "s"}),
           ("AO22x1_ASAP7_75t_L", {"A1": "s", "A2": "s", "B1": "c", "B2": "c"}),
           ("NAND2x1_ASAP7_75t_L", {"A": "!s", "B": "!c"})],
    "and_any": [("AO22x1_ASAP7_75t_L", {"A1": "s", "A2": "a", "B1": "s", "B2": "b"})],
    "or_all": [("AO21x1_ASAP7_75t_L", {"A1": "a", "A2": "b", "B": "s"}),
               ("AO22x1_ASAP7_75t_L", {"A1": "a", "A2": "b", "B1": "s", "B2": "s"})],
}
INVERTER = ("INVx2_ASAP7_75t_L", "A")

# NEW CELLS
# A functional ECO places new cells of one each form beside the loads, and needs no tie.
NEW_FORMS = {
    "and": [("AND2x2_ASAP7_75t_L", {"A": "s", "B": "c"})],
    "or": [("OR2x2_ASAP7_75t_L", {"A": "s", "B": "c"})],
    "and_any": [("OA21x2_ASAP7_75t_L", {"A1": "a", "A2": "b", "B": "s"})],
    "or_all": [("AO21x2_ASAP7_75t_L", {"A1": "a", "A2": "b", "B": "s"})],
}
CONE_DEPTH = 3
POOL = 400
INVERTED_COPY_GAIN = 30000


def is_buffer(master):
    return diff.function(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def is_inverter(master):
    return diff.function(master) == "INV"


def progress(text):
    print(text, file=sys.stderr, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-synth", required=True, help="folder of the start release's synthesis")
    parser.add_argument("--synth", required=True, help="folder of the new synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="hhd")
    parser.add_argument("--out", required=True)
    parser.add_argument("--functional", action="store_true",
                        help="write the patch as new cells for the functional ECO stage, not as spare gates")
    options = parser.parse_args()
    sys.setrecursionlimit(20000)
    if options.functional:
        FORMS.clear()
        FORMS.update(NEW_FORMS)

    old = diff.Netlist(os.path.join(options.start_synth, options.top + ".v"))
    new = diff.Netlist(os.path.join(options.synth, options.top + ".v"))
    layout = diff.Netlist(options.layout)
    old_registers = diff.registers(os.path.join(options.start_synth, "registers.tsv"))
    new_registers = diff.registers(os.path.join(options.synth, "registers.tsv"))
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        raise SystemExit("the two netlists have different ports")
    if set(old_registers) != set(new_registers):
        raise SystemExit("the registers differ; a metal-only change keeps them")
    library = diff.Library(options.platform)
    old_register_of = {instance: source for source, instance in old_registers.items()}
    new_register_of = {instance: source for source, instance in new_registers.items()}
    layout_register_of = {}
    for source, instance in old_registers.items():
        if instance not in layout.cells or diff.kind(layout.cells[instance][0]) != "register":
            raise SystemExit(f"register {source} ({instance}) is missing from the start database")
        layout_register_of[instance] = source

    progress('netlists read')
    # CHANGED ENDPOINTS
    # The two syntheses are compared by structure, then on random patterns, then by the solver.
    old_classes = diff.Classes(old, old_registers)
    new_classes = diff.Classes(new, new_registers)
    old_values = diff.simulate(old, old_register_of, library, diff.topological(old))
    new_values = diff.simulate(new, new_register_of, library, diff.topological(new))
    layout_order = diff.topological(layout)
    layout_values = diff.simulate(layout, layout_register_of, library, layout_order)
    solver = diff.Solver()
    solver.define(old, "old", old_register_of, library, diff.topological(old), {})
    solver.define(new, "new", new_register_of, library, diff.topological(new), {})
    solver.define(layout, "layout", layout_register_of, library, layout_order, {})

    def same(net, old_net):
        if new_classes.of(net) == old_classes.of(old_net):
            return True
        if net not in new_values or old_net not in old_values:
            return False
        if new_values[net].tobytes() != old_values[old_net].tobytes():
            return False
        return solver.equal(solver.names[("new", net)], solver.names[("old", old_net)])

    progress('solver loaded')
    old_ends = diff.endpoints(old, old_registers)
    new_ends = diff.endpoints(new, new_registers)
    changed = []
    for key, (cell, pin, net) in sorted(new_ends.items()):
        if key not in old_ends:
            raise SystemExit(f"endpoint {key} of the new netlist has no counterpart in the start")
        if not same(net, old_ends[key][2]):
            changed.append(key)
    if not changed:
        raise SystemExit("no endpoint changed")

    progress('changed endpoints compared')
    # ENDPOINT PINS
    # Endpoints share one key in every netlist: register D by the register's RTL name, gate and
    # macro pins by cell and pin, output ports by name.
    def pin_key(netlist, register_of, cell, pin):
        master = netlist.cells[cell][0]
        role = diff.kind(master)
        if role == "register":
            return ("register", register_of[cell], pin) if pin == "D" and cell in register_of else None
        if role == "gate":
            return ("gate", cell, pin) if pin in ("ENA", "SE") else None
        if role == "macro":
            return ("macro", cell, pin) if pin != "clk" and not diff.is_output(master, pin) else None
        return None

    def layout_pin(key):
        if key[0] == "register":
            return old_registers[key[1]], key[2]
        if key[0] == "port":
            return None
        return key[1], key[2]

    def fanout_finder(netlist, register_of):
        memo = {}
        outputs = set(netlist.outputs)

        def load_reach(cell, pin):
            master, pins = netlist.cells[cell]
            role = diff.kind(master)
            if role == "logic":
                found = set()
                for output, net in pins.items():
                    if diff.is_output(master, output):
                        found |= reach(net)
                return found
            key = pin_key(netlist, register_of, cell, pin)
            return {key} if key else set()

        def reach(net):
            if net in memo:
                return memo[net]
            memo[net] = frozenset()
            found = {("port", net, "")} if net in outputs else set()
            for cell, pin in netlist.loads.get(net, []):
                found |= load_reach(cell, pin)
            memo[net] = frozenset(found)
            return memo[net]

        return reach, load_reach

    layout_reach, layout_load_reach = fanout_finder(layout, layout_register_of)
    scan_memo = {}

    def feeds_scan(cell, pin):
        """Whether a load pin reaches a scan input through logic."""
        master, pins = layout.cells[cell]
        role = diff.kind(master)
        if role == "register":
            return pin == "SI"
        if role != "logic":
            return False
        for output, net in pins.items():
            if not diff.is_output(master, output):
                continue
            if net not in scan_memo:
                scan_memo[net] = False
                scan_memo[net] = any(feeds_scan(load, load_pin) for load, load_pin in layout.loads.get(net, []))
            if scan_memo[net]:
                return True
        return False
    new_reach, _ = fanout_finder(new, new_register_of)
    changed_set = set(changed)

    # UNMATCHED NETS
    # Nets of the new synthesis in the cones of the changed endpoints that no net of the start
    # database equals, in either polarity, on the patterns.
    mask = ~numpy.uint64(0)
    by_signature = collections.defaultdict(list)
    for net, value in layout_values.items():
        if net in layout.driver:
            by_signature[value.tobytes()].append(net)

    def layout_nets(value):
        return by_signature.get(value.tobytes(), []), by_signature.get((value ^ mask).tobytes(), [])

    cone = []
    seen = set()
    stack = [new_ends[key][2] for key in changed if key[0] != "port"] + [key[1] for key in changed if key[0] == "port"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = new.cells[driver[0]]
        if diff.kind(master) != "logic":
            continue
        cone.append(net)
        stack.extend(value for pin, value in pins.items() if not diff.is_output(master, pin))
    unmatched = [net for net in cone if not any(layout_nets(new_values[net]))]

    # SUBSTITUTIONS
    # A net of the start that a new net reads is replaced by that new net at those of its loads
    # whose endpoints all lie in the new net's fanout and include a changed one. Buffers and
    # inverters of the start's net are followed, each load taking the new net in its polarity.
    place = locations(options.def_file)
    driver_order = {cell: index for index, cell in enumerate(layout_order)}

    def eligible(cell, pin, region):
        master = layout.cells[cell][0]
        if pin in ("SI", "SE", "CLK", "clk") and diff.kind(master) != "gate":
            return False
        if diff.kind(master) == "gate" and pin not in ("ENA",):
            return False
        if cell.startswith("spare_"):
            return False
        reach = layout_load_reach(cell, pin)
        return bool(reach) and reach <= region and bool(reach & changed_set) and not feeds_scan(cell, pin)

    def moved_pins(signal_net, region):
        same_nets, inverted_nets = layout_nets(new_values[signal_net])
        polarity = {net: True for net in same_nets}
        polarity.update({net: False for net in inverted_nets})
        pins = []
        taken_cells = set()
        nets = sorted(polarity, key=lambda net: driver_order.get(layout.driver[net][0], -1))
        for net in nets:
            driver = layout.driver[net][0]
            if driver in taken_cells:
                continue
            for cell, pin in layout.loads.get(net, []):
                if eligible(cell, pin, region):
                    pins.append((cell, pin, polarity[net]))
                    # Buffers and inverters behind a moved pin follow it, so their loads stay.
                    stack = [cell]
                    while stack:
                        current = stack.pop()
                        if current in taken_cells:
                            continue
                        taken_cells.add(current)
                        master, cell_pins = layout.cells[current]
                        if current != cell and not (is_buffer(master) or is_inverter(master)):
                            continue
                        for output, value in cell_pins.items():
                            if diff.is_output(master, output):
                                stack.extend(load for load, _ in layout.loads.get(value, [])
                                             if is_buffer(layout.cells[load][0]) or is_inverter(layout.cells[load][0]))
        return pins

    hypotheses = []
    for net in unmatched:
        driver = new.driver[net]
        master, pins = new.cells[driver[0]]
        region = new_reach(net)
        if not region & changed_set:
            continue
        for pin, signal in pins.items():
            if diff.is_output(master, pin) or signal not in new_values:
                continue
            if not any(layout_nets(new_values[signal])):
                continue
            moved = moved_pins(signal, region)
            if moved:
                hypotheses.append((net, signal, moved))

    progress(f"{len(unmatched)} unmatched nets, {len(hypotheses)} substitutions listed")
    # REALIZATION
    # Each substitution must be one spare gate of the start's nets: the replaced net s and one or
    # two others, tried first from the leaves of the new net's cone and then from every net of the
    # start, and proved by the solver.
    names = [net for net in layout_values if net in layout.driver and layout.driver[net][0] != "port"
             or net in layout.inputs]
    def usable(net):
        if net.startswith(("clknet", "scan_enable")) or "clock" in net:
            return False
        driver = layout.driver[net][0]
        return driver == "port" or not driver.startswith("spare_") and diff.kind(layout.cells[driver][0]) not in ("tie", "gate")

    names = [net for net in names if usable(net)]
    values = numpy.stack([layout_values[net] for net in names])

    def leaves(net, depth=CONE_DEPTH):
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, level = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            same_nets, inverted_nets = layout_nets(new_values[current]) if current in new_values else ([], [])
            if current != net and (same_nets or inverted_nets):
                found.extend(same_nets[:4] + inverted_nets[:4])
                continue
            driver = new.driver.get(current)
            if level >= depth or driver is None or driver[0] == "port":
                continue
            master, pins = new.cells[driver[0]]
            if diff.kind(master) != "logic":
                continue
            stack.extend((value, level + 1) for pin, value in pins.items() if not diff.is_output(master, pin))
        return found

    def layout_name(net):
        return solver.names[("layout", net)]

    def realize(target, s_net, wanted, hint):
        """A form, its signals and the solver's proof that it makes the new net target."""
        s = layout_values[s_net]
        target_name = solver.names[("new", target)]

        def proved(expression):
            return solver.equal(target_name, expression)

        def find_single(rows_ok):
            picks = [names[row] for row in numpy.nonzero(rows_ok)[0] if names[row] != s_net]
            return picks

        if not (wanted & ~s).any():
            rows = numpy.all((values & s) == (wanted & s), axis=1)
            for c in sorted(find_single(rows), key=lambda net: net not in hint)[:POOL]:
                if proved(f"(and {layout_name(s_net)} {layout_name(c)})"):
                    return "and", {"s": s_net, "c": c}
            hinted = [net for net in hint if net != s_net]
            for index, a in enumerate(hinted):
                for b in hinted[index + 1:]:
                    if (((layout_values[a] | layout_values[b]) & s) == wanted).all():
                        if proved(f"(and {layout_name(s_net)} (or {layout_name(a)} {layout_name(b)}))"):
                            return "and_any", {"s": s_net, "a": a, "b": b}
            pool_rows = numpy.all((values & s & ~wanted) == 0, axis=1) & numpy.any(values & wanted, axis=1)
            pool = sorted(find_single(pool_rows), key=lambda net: net not in hint)[:POOL]
            for index, a in enumerate(pool):
                rest = ((values & s) | (layout_values[a] & s)) == wanted
                for row in numpy.nonzero(numpy.all(rest, axis=1))[0][:8]:
                    b = names[row]
                    if b in (s_net, a) or not numpy.all((layout_values[b] & s & ~wanted) == 0):
                        continue
                    if proved(f"(and {layout_name(s_net)} (or {layout_name(a)} {layout_name(b)}))"):
                        return "and_any", {"s": s_net, "a": a, "b": b}
        if not (s & ~wanted).any():
            rows = numpy.all((values & ~s) == (wanted & ~s), axis=1)
            for c in sorted(find_single(rows), key=lambda net: net not in hint)[:POOL]:
                if proved(f"(or {layout_name(s_net)} {layout_name(c)})"):
                    return "or", {"s": s_net, "c": c}
            hinted = [net for net in hint if net != s_net]
            for index, a in enumerate(hinted):
                for b in hinted[index + 1:]:
                    if ((s | (layout_values[a] & layout_values[b])) == wanted).all():
                        if proved(f"(or {layout_name(s_net)} (and {layout_name(a)} {layout_name(b)}))"):
                            return "or_all", {"s": s_net, "a": a, "b": b}
        return None

    # SELECTION
    # Substitutions are taken greedily, each kept only if it lowers the number of patterns on
    # which the changed endpoints differ, with every substitution taken so far applied.
    changed_pins = {key: layout_pin(key) for key in changed}

    topo_index = {cell: index for index, cell in enumerate(layout_order)}

    def mismatches(overrides):
        patched = dict(layout_values)
        cells = set()
        stack = [cell for cell, pin in overrides]
        while stack:
            cell = stack.pop()
            if cell in cells or cell not in topo_index:
                continue
            cells.add(cell)
            master, pins = layout.cells[cell]
            for pin, net in pins.items():
                if diff.is_output(master, pin):
                    stack.extend(load for load, _ in layout.loads.get(net, []))
        for cell in sorted(cells, key=topo_index.get):
            master, pins = layout.cells[cell]
            inputs = {}
            for pin, net in pins.items():
                if not diff.is_output(master, pin):
                    inputs[pin] = overrides.get((cell, pin), patched.get(net, numpy.zeros(diff.WORDS, dtype=numpy.uint64)))
            for pin, net in pins.items():
                if diff.is_output(master, pin):
                    patched[net] = diff.evaluate(library.function(master, pin), inputs)
        count = 0
        masks = {}
        for key, place_pin in changed_pins.items():
            if place_pin is None:
                net = key[1]
                value = patched[net]
            else:
                cell, pin = place_pin
                value = overrides.get((cell, pin), patched[layout.cells[cell][1][pin]])
            masks[key] = value ^ new_values[new_ends[key][2]]
            count += int(numpy.unpackbits(masks[key].view(numpy.uint8)).sum())
        return count, patched, masks

    def monotone(before, after):
        """No pattern that was right at an endpoint turns wrong."""
        return all(not (after[key] & ~before[key]).any() for key in before)

    overrides = {}
    chosen = []
    score, _, current_masks = mismatches(overrides)
    start_score = score
    realized = {}
    for net, signal, moved in sorted(hypotheses, key=lambda item: -len(item[2])):
        if any((cell, pin) in overrides for cell, pin, _ in moved):
            continue
        trial = dict(overrides)
        for cell, pin, polarity in moved:
            trial[(cell, pin)] = new_values[net] if polarity else new_values[net] ^ mask
        trial_score, _, trial_masks = mismatches(trial)
        if trial_score >= score or not monotone(current_masks, trial_masks):
            progress(f"substitution of {signal} by {net} ({len(moved)} loads) leaves {trial_score} of {score} differences")
            continue
        same_nets, inverted_nets = layout_nets(new_values[signal])
        hint = leaves(net)
        form = None
        for s_net in same_nets[:3] + inverted_nets[:3]:
            form = realize(net, s_net, new_values[net], hint)
            if form is not None:
                break
        if form is None:
            progress(f"substitution of {signal} by {net} ({len(moved)} loads) has no spare gate")
            continue
        progress(f"substitution of {signal} by {net} ({len(moved)} loads): {form[0]}, {trial_score} of {score} differences left")
        overrides = trial
        score = trial_score
        current_masks = trial_masks
        chosen.append((net, signal, moved, form))
        realized[net] = form

    # REQUIRED VALUES
    # A register's output whose every load reaches changed endpoints alone, and that no new net
    # replaces, is tried with its loads held at 0 and at 1 in turn, with the substitutions so far
    # applied. Patterns where exactly one value makes every reached endpoint right give the value
    # that a spare gate must make there, and the rest are free. The final proof settles it.
    substitute_values = {}

    def endpoint_values(overrides, patched, keys):
        found = {}
        for key in keys:
            place_pin = changed_pins[key]
            if place_pin is None:
                found[key] = patched[key[1]]
            else:
                cell, pin = place_pin
                found[key] = overrides.get((cell, pin), patched[layout.cells[cell][1][pin]])
        return found

    def differing(overrides):
        _, patched, _ = mismatches(overrides)
        values_now = endpoint_values(overrides, patched, changed)
        return [key for key in changed if (values_now[key] ^ new_values[new_ends[key][2]]).any()]

    def register_outputs(keys):
        found = set()
        for key in keys:
            place_pin = changed_pins[key]
            if place_pin is None:
                continue
            stack = [(layout.cells[place_pin[0]][1][place_pin[1]], 0)]
            visited = set()
            while stack:
                net, depth = stack.pop()
                if net in visited or depth > 8:
                    continue
                visited.add(net)
                driver = layout.driver.get(net)
                if driver is None or driver[0] == "port":
                    continue
                master, pins = layout.cells[driver[0]]
                if diff.kind(master) == "register":
                    found.add(net)
                elif diff.kind(master) == "logic":
                    stack.extend((value, depth + 1) for pin, value in pins.items() if not diff.is_output(master, pin))
        return sorted(found)

    zeros = numpy.zeros(diff.WORDS, dtype=numpy.uint64)
    for round_number in range(3):
        left = differing(overrides)
        if not left:
            break
        taken = False
        for s_net in register_outputs(left):
            loads = []

            def collect(net, polarity):
                for cell, pin in layout.loads.get(net, []):
                    master = layout.cells[cell][0]
                    if pin in ("SI", "SE", "CLK") and diff.kind(master) == "register":
                        continue
                    if eligible(cell, pin, changed_set):
                        loads.append((cell, pin, polarity))
                        continue
                    reach = layout_load_reach(cell, pin)
                    if not reach:
                        continue
                    if is_buffer(master) or is_inverter(master):
                        output = next(value for name, value in layout.cells[cell][1].items() if diff.is_output(master, name))
                        if not collect(output, polarity != is_inverter(master)):
                            return False
                        continue
                    return False
                return True

            if not collect(s_net, True) or not loads:
                continue
            if any((cell, pin) in overrides for cell, pin, _ in loads):
                continue
            reached = set()
            for cell, pin, _ in loads:
                reached |= layout_load_reach(cell, pin)
            reached &= set(left)
            if not reached:
                continue
            keys = sorted(reached)
            outcomes = []
            for forced in (zeros, zeros ^ mask):
                trial = dict(overrides)
                for cell, pin, polarity in loads:
                    trial[(cell, pin)] = forced if polarity else forced ^ mask
                _, patched, _ = mismatches(trial)
                values_now = endpoint_values(trial, patched, keys)
                right = numpy.full(diff.WORDS, mask, dtype=numpy.uint64)
                for key in keys:
                    right &= ~(values_now[key] ^ new_values[new_ends[key][2]])
                outcomes.append(right)
            need_one = outcomes[1] & ~outcomes[0]
            need_zero = outcomes[0] & ~outcomes[1]
            s = layout_values[s_net]
            found = None
            lane = re.search(r"u_lane_gen\[\d+\]\.", layout.driver[s_net][0])
            near = [net for net in names if lane and layout.driver.get(net, ("",))[0].startswith(lane.group(0))]
            if not (need_zero & s).any():
                rows = numpy.all((values & need_one & ~s) == (need_one & ~s), axis=1) & numpy.all((values & need_zero) == 0, axis=1)
                picks = [names[row] for row in numpy.nonzero(rows)[0] if names[row] != s_net]
                picks.sort(key=lambda net: (net not in near, net))
                if picks:
                    found = ("or", {"s": s_net, "c": picks[0]}, s | layout_values[picks[0]])
            if found is None and not (need_one & ~s).any():
                rows = numpy.all((values & need_one) == need_one, axis=1) & numpy.all((values & s & need_zero) == 0, axis=1)
                picks = [names[row] for row in numpy.nonzero(rows)[0] if names[row] != s_net]
                picks.sort(key=lambda net: (net not in near, net))
                if picks:
                    found = ("and", {"s": s_net, "c": picks[0]}, s & layout_values[picks[0]])
            if found is None:
                progress(f"loads of {s_net}: no spare gate gives the required values")
                continue
            form, signals, value = found
            trial = dict(overrides)
            moved = loads
            for cell, pin, polarity in moved:
                trial[(cell, pin)] = value if polarity else value ^ mask
            trial_score, _, trial_masks = mismatches(trial)
            if trial_score >= score or not monotone(current_masks, trial_masks):
                progress(f"loads of {s_net}: {form} with {signals['c']} leaves {trial_score} of {score} differences")
                continue
            label = f"required_{s_net}"
            substitute_values[label] = value
            progress(f"loads of {s_net} ({len(moved)}): {form} with {signals['c']}, {trial_score} of {score} differences left")
            overrides = trial
            score = trial_score
            current_masks = trial_masks
            chosen.append((label, s_net, moved, (form, signals)))
            taken = True
        if not taken:
            break

    progress('substitutions chosen')
    score, patched_values, _ = mismatches(overrides)
    remaining = []
    for key, place_pin in changed_pins.items():
        if place_pin is None:
            value = patched_values[key[1]]
        else:
            cell, pin = place_pin
            value = overrides.get((cell, pin), patched_values[layout.cells[cell][1][pin]])
        if (value ^ new_values[new_ends[key][2]]).any():
            remaining.append(key)

    # ENDPOINT PATCHES
    # Endpoints that no substitution reaches take a gate of their own on their old net, with the
    # substitutions' new nets among the signals it may read.
    endpoint_forms = []
    gate_rows = {net: substitute_values.get(net, new_values.get(net)) for net, *_ in chosen}
    for key in remaining:
        place_pin = changed_pins[key]
        if place_pin is None:
            raise SystemExit(f"output port {key[1]} still differs; ports are not patched here")
        cell, pin = place_pin
        old_net = layout.cells[cell][1][pin]
        wanted = new_values[new_ends[key][2]]
        s = patched_values[old_net]
        found = None
        if not (wanted & ~s).any():
            for net, row in gate_rows.items():
                if ((row & s) == wanted).all():
                    found = ("and", {"s": old_net, "c": ("gate", net)})
                    break
        if found is None:
            raise SystemExit(f"no spare gate on {old_net} makes endpoint {key}")
        endpoint_forms.append((key, cell, pin, old_net, found))

    # LOCAL SIGNALS
    # A signal with buffered copies is read from the copy whose driver lies nearest the loads that
    # the gate feeds, so that the new wires stay short. Each copy is proved equal first.
    usable_names = set(names)

    def centroid(cells):
        points = [place[cell] for cell in cells if cell in place]
        if not points:
            return None
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # Copies driven from a rewired pin's fanout would close a loop through the new gate.
    tainted = set()
    stack = [cell for cell, pin in overrides] + [cell for key, cell, pin, old_net, found in endpoint_forms]
    while stack:
        cell = stack.pop()
        if cell in tainted:
            continue
        tainted.add(cell)
        master, pins = layout.cells[cell]
        if diff.kind(master) != "logic":
            continue
        for pin, net in pins.items():
            if diff.is_output(master, pin):
                stack.extend(load for load, _ in layout.loads.get(net, []))

    # A copy of the other polarity is taken through a spare inverter when it lies more than
    # INVERTED_COPY_GAIN closer, as where a register's output reaches the lanes only inverted.
    def gap(copy, target):
        here = place.get(layout.driver[copy][0], (10**9, 10**9))
        return abs(here[0] - target[0]) + abs(here[1] - target[1])

    def nearest_copy(net, target):
        if target is None or isinstance(net, tuple):
            return net
        same_nets, inverted_nets = layout_nets(layout_values[net])
        options = [(gap(copy, target), copy, False) for copy in same_nets
                   if copy in usable_names and layout.driver[copy][0] not in tainted]
        options += [(gap(copy, target) + INVERTED_COPY_GAIN, copy, True) for copy in inverted_nets
                    if copy in usable_names and layout.driver[copy][0] not in tainted]
        for distance, copy, flip in sorted(options)[:8]:
            expression = f"(not {solver.names[('layout', copy)]})" if flip else solver.names[("layout", copy)]
            if copy == net or solver.equal(expression, solver.names[("layout", net)]):
                return ("inv", copy) if flip else copy
        return net

    localized = []
    for net, signal, moved, (form, signals) in chosen:
        target = centroid([cell for cell, pin, polarity in moved])
        signals = {role: nearest_copy(value, target) for role, value in signals.items()}
        localized.append((net, signal, moved, (form, signals)))
    chosen = localized
    localized = []
    for key, cell, pin, old_net, (form, signals) in endpoint_forms:
        target = centroid([cell])
        signals = {role: value if role == "s" else nearest_copy(value, target) for role, value in signals.items()}
        localized.append((key, cell, pin, old_net, (form, signals)))
    endpoint_forms = localized

    # PATCH GATES
    gates = []
    gate_of = {}
    inverted = {}

    local_inverters = {}

    def signal_of(value):
        if isinstance(value, tuple) and value[0] == "inv":
            if value[1] not in local_inverters:
                name = f"g{len(gates) + 1}"
                gates.append([name, [[INVERTER[0], [[INVERTER[1], ["net", value[1]]]]]]])
                supply[INVERTER[0]] -= 1
                local_inverters[value[1]] = name
            return ["gate", local_inverters[value[1]]]
        if isinstance(value, tuple):
            return ["gate", gate_of[value[1]]]
        return ["net", value]

    def inverted_signal(value):
        key = repr(value)
        if key not in inverted:
            same_nets, inverted_nets = layout_nets(layout_values[value]) if not isinstance(value, tuple) else ([], [])
            proven = [net for net in inverted_nets[:4]
                      if solver.equal(solver.names[("layout", net)], f"(not {solver.names[('layout', value)]})")]
            if proven:
                inverted[key] = ["net", proven[0]]
            else:
                name = f"g{len(gates) + 1}"
                gates.append([name, [[INVERTER[0], [[INVERTER[1], signal_of(value)]]]]])
                inverted[key] = ["gate", name]
        return inverted[key]

    # The spares of each kind are counted from the start's DEF, and each gate takes the first cell
    # of its form that is still free, with inverters where a signal lacks its complement.
    supply = collections.Counter()
    inside = False
    for line in open(options.def_file):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+)", line) if inside else None
        if match and not re.match(r"spare_(tie_|\d+_flop$|\d+_buf$)", match.group(1)):
            supply[match.group(2)] += 1
    if options.functional:
        supply = collections.Counter({master: 10**6 for forms in FORMS.values() for master, _ in forms})
        supply[INVERTER[0]] = 10**6
    supply_start = dict(supply)

    def has_complement(value):
        if isinstance(value, tuple):
            return False
        if repr(value) in inverted:
            return inverted[repr(value)][0] == "net"
        return any(solver.equal(solver.names[("layout", net)], f"(not {solver.names[('layout', value)]})")
                   for net in layout_nets(layout_values[value])[1][:4])

    def choices(form, signals):
        for master, pins in FORMS[form]:
            missing = [role for role in pins.values() if role.startswith("!") and not has_complement(signals[role[1:]])]
            if supply[master] < 1 or supply[INVERTER[0]] < len(missing):
                continue
            supply[master] -= 1
            connections = []
            for pin, role in pins.items():
                if role.startswith("!"):
                    if not has_complement(signals[role[1:]]):
                        supply[INVERTER[0]] -= 1
                    connections.append([pin, inverted_signal(signals[role[1:]])])
                else:
                    connections.append([pin, signal_of(signals[role])])
            return [[master, connections]]
        raise SystemExit(f"no spare cell is left for a gate of the form {form}")

    endpoints = []
    for net, signal, moved, (form, signals) in chosen:
        gate_choices = choices(form, signals)
        name = f"g{len(gates) + 1}"
        gates.append([name, gate_choices])
        gate_of[net] = name
        complement = None
        for cell, pin, polarity in moved:
            target = name
            if not polarity:
                if complement is None:
                    complement = f"g{len(gates) + 1}"
                    gates.append([complement, [[INVERTER[0], [[INVERTER[1], ["gate", name]]]]]])
                    supply[INVERTER[0]] -= 1
                target = complement
            endpoints.append([cell, pin, target, net, form])
    for key, cell, pin, old_net, (form, signals) in endpoint_forms:
        gate_choices = choices(form, signals)
        name = f"g{len(gates) + 1}"
        gates.append([name, gate_choices])
        endpoints.append([cell, pin, name, key[1], form])
    if supply[INVERTER[0]] < 0:
        raise SystemExit("the patch needs more spare inverters than the start holds")

    progress('gates written')
    # PROOF
    # The start netlist with every gate and rewired pin is proved equal to the new synthesis at
    # every endpoint that a rewired pin reaches.
    cells = {cell: (master, dict(pins)) for cell, (master, pins) in layout.cells.items()}
    gate_net = {}
    for name, gate_choices in gates:
        gate_net[name] = f"patch_{name}_y"
    for name, gate_choices in gates:
        master, connections = gate_choices[0]
        pins = {"Y": gate_net[name]}
        for pin, (kind_name, value) in connections:
            pins[pin] = value if kind_name == "net" else gate_net[value]
        for pin in library_pins(library, master):
            pins.setdefault(pin, "patch_tie_low")
        cells[f"patch_{name}"] = (master, pins)
    for cell, pin, gate, *_ in endpoints:
        cells[cell][1][pin] = gate_net[gate]
    patched = diff.Netlist.__new__(diff.Netlist)
    patched.path = "patched"
    patched.inputs = list(layout.inputs)
    patched.outputs = list(layout.outputs)
    patched.cells = cells
    patched.driver = {}
    patched.loads = collections.defaultdict(list)
    for cell, (master, pins) in cells.items():
        for pin, net in pins.items():
            if diff.is_output(master, pin):
                patched.driver[net] = (cell, pin)
            else:
                patched.loads[net].append((cell, pin))
    for port in patched.inputs:
        patched.driver[port] = ("port", port)
    cells["patch_tie"] = ("TIELOx1_ASAP7_75t_L", {"L": "patch_tie_low"})
    patched.driver["patch_tie_low"] = ("patch_tie", "L")
    dirty_nets = set(gate_net.values())
    for cell, pin, *_ in endpoints:
        master, pins = cells[cell]
        if diff.kind(master) == "logic":
            dirty_nets |= {net for output, net in pins.items() if diff.is_output(master, output)}
    patched_order = diff.topological(patched)
    for cell in patched_order:
        master, pins = cells[cell]
        if any(net in dirty_nets for pin, net in pins.items() if not diff.is_output(master, pin)):
            dirty_nets |= {net for output, net in pins.items() if diff.is_output(master, output)}
    alias = {net: solver.names[("layout", net)] for net in patched.driver
             if net not in dirty_nets and ("layout", net) in solver.names}
    progress(f"proof: {len(dirty_nets)} nets differ from the start")
    solver.define(patched, "patched", layout_register_of, library, patched_order, alias)
    progress("proof: patched netlist loaded")

    def patched_name(net):
        return alias.get(net) or solver.names[("patched", net)]
    proof_keys = set()
    for cell, pin, *_ in endpoints:
        proof_keys |= layout_load_reach(cell, pin)
    proof_keys |= changed_set
    failed = []
    for key in sorted(proof_keys):
        place_pin = layout_pin(key)
        net = key[1] if place_pin is None else cells[place_pin[0]][1][place_pin[1]]
        if not solver.equal(patched_name(net), solver.names[("new", new_ends[key][2])]):
            failed.append(key)
    if failed:
        raise SystemExit(f"the patched start differs from the new synthesis at {len(failed)} endpoints, first {failed[0]}")

    progress('proof done')
    # REPORTS
    os.makedirs(options.out, exist_ok=True)

    def lane_of(text):
        match = re.search(r"u_lane_gen\[(\d+)\]", text)
        return int(match.group(1)) if match else None

    with open(os.path.join(options.out, "endpoints.rpt"), "w") as report:
        report.write(f"start synthesis {old.path}: {len(old.cells)} cells, {len(old_registers)} registers\n")
        report.write(f"new synthesis {new.path}: {len(new.cells)} cells, {len(new_registers)} registers\n")
        report.write(f"start database netlist {layout.path}: {len(layout.cells)} cells\n")
        report.write(f"changed endpoints {len(changed)}\n")
        groups = collections.Counter(key[0] + " " + re.sub(r"\[\d+\]$", "", key[1]) for key in changed)
        for group, count in sorted(groups.items()):
            report.write(f"  {group}: {count}\n")
        report.write(f"unmatched nets of the new synthesis {len(unmatched)}, substitutions tried {len(hypotheses)}, "
                     f"taken {len(chosen)}\n")
        report.write(f"differing endpoint patterns {start_score} before, {score} after the substitutions\n")
        for net, signal, moved, (form, signals) in chosen:
            terms = " ".join(f"{role}={value}" for role, value in sorted(signals.items()))
            report.write(f"  substitution {gate_of[net]}: {form} {terms}; {len(moved)} loads moved: "
                         + " ".join(f"{cell}/{pin}{'' if polarity else ' (inverted)'}" for cell, pin, polarity in moved) + "\n")
        for key, cell, pin, old_net, (form, signals) in endpoint_forms:
            terms = " ".join(f"{role}={value[1] if isinstance(value, tuple) else value}" for role, value in sorted(signals.items()))
            report.write(f"  endpoint {cell}/{pin}: {form} {terms}\n")
        report.write(f"patch gates {len(gates)}\n")
        used = collections.Counter(gate_choices[0][0] for name, gate_choices in gates)
        for master in sorted(supply_start):
            report.write(f"  {master}: {used.get(master, 0)} of {supply_start[master]} spares\n")
        report.write(f"solver: {solver.proved} of {solver.asked} questions proved; "
                     f"{len(proof_keys)} endpoints of the patched start proved equal to the new synthesis\n")
        report.write("gates by lane\n")
        by_lane = collections.defaultdict(list)
        for net, signal, moved, (form, signals) in chosen:
            lane = lane_of(layout.driver[signals["s"]][0])
            if lane is None and signal in layout.driver:
                lane = lane_of(layout.driver[signal][0])
            lanes = collections.Counter(lane_of(cell) for cell, pin, polarity in moved if lane_of(cell) is not None)
            if lane is None and lanes:
                lane = lanes.most_common(1)[0][0]
            by_lane[lane].append(gate_of[net])
        for key, cell, pin, old_net, found in endpoint_forms:
            by_lane[lane_of(cell)].append(next(gate for c, p, gate, *_ in endpoints if (c, p) == (cell, pin)))
        for lane in sorted(by_lane, key=lambda value: -1 if value is None else value):
            report.write(f"  lane {lane}: {' '.join(by_lane[lane])}\n")

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.search(r"[{}\\\s]", text) or not text:
            raise SystemExit(f"name {text!r} cannot be written as a plain Tcl word")
        return text

    with open(os.path.join(options.out, "metal_patch.tcl"), "w") as patch:
        patch.write("set metal_gates {\n")
        for gate in gates:
            patch.write("    " + tcl(gate) + "\n")
        patch.write("}\nset metal_endpoints {\n")
        for cell, pin, gate, label, form in endpoints:
            patch.write("    " + tcl([cell, pin, gate, re.sub(r"[{}\\\s]", "_", label), form]) + "\n")
        patch.write("}\n")
    if options.functional:
        def reference(kind_name, value):
            if kind_name == "gate":
                return ["new", f"eco_{value}_y"]
            driver = layout.driver[value]
            return ["port", driver[1]] if driver[0] == "port" else ["pin", driver[0], driver[1]]

        with open(os.path.join(options.out, "patch.tcl"), "w") as patch:
            patch.write("set patch_cells {\n")
            for name, gate_choices in gates:
                master, connections = gate_choices[0]
                inputs = [[pin, reference(*signal)] for pin, signal in connections]
                patch.write("    " + tcl([f"eco_{name}", master, ["new", name], [["Y", ["new", f"eco_{name}_y"]]], inputs]) + "\n")
            patch.write("}\nset patch_flops {\n}\nset patch_endpoints {\n")
            for cell, pin, gate, label, form in endpoints:
                patch.write("    " + tcl([["pin", cell, pin], ["new", f"eco_{gate}_y"]]) + "\n")
            patch.write("}\nset patch_removed {\n}\n")
    solver.close()
    print(open(os.path.join(options.out, "endpoints.rpt")).read(), end="")


def library_pins(library, master):
    found = set()

    def walk(tree):
        if tree[0] == "pin":
            found.add(tree[1])
        elif tree[0] in ("not", "and", "or", "xor"):
            for item in tree[1:]:
                walk(item)

    walk(library.function(master, "Y"))
    return sorted(found)


if __name__ == "__main__":
    main()
