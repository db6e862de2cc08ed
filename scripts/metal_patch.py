#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff as diff  # noqa: E402

# SPARE FUNCTIONS
# Each form of patch lists the spare cells that can make it, with the signal on each input pin.
# Pins left out stay on their tie net (logic 0).
FORMS = {
    "or": [("AO21x1_ASAP7_75t_L", {"A1": "c", "A2": "c", "B": "old"}),
           ("AO22x1_ASAP7_75t_L", {"A1": "c", "A2": "c", "B1": "old", "B2": "old"})],
    "and_or": [("AO21x1_ASAP7_75t_L", {"A1": "a", "A2": "b", "B": "old"}),
               ("AO22x1_ASAP7_75t_L", {"A1": "a", "A2": "b", "B1": "old", "B2": "old"})],
    "and": [("AO21x1_ASAP7_75t_L", {"A1": "old", "A2": "c"}),
            ("AO22x1_ASAP7_75t_L", {"A1": "old", "A2": "c"})],
}
INVERTER = [("INVx2_ASAP7_75t_L", {"A": "c"})]
CANDIDATES = 40
COUNTEREXAMPLES = 32
FIXED_SOURCES = 24
PAIRS = 3000
PAIR_PROOFS = 400


def locations(path):
    """Placed location of every component of a DEF, by its unescaped name."""
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                found[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return found


def example(solver, assertion, assumptions):
    """Values of every source in a state where the assertion holds, or None."""
    solver.send("(push 1)")
    solver.send(f"(assert {assertion})")
    for term in assumptions:
        solver.send(f"(assert {term})")
    solver.send("(check-sat)")
    solver.process.stdin.flush()
    answer = solver.process.stdout.readline().strip()
    if answer not in ("sat", "unsat"):
        raise SystemExit(f"the solver answered {answer!r}")
    model = None
    if answer == "sat":
        names = list(solver.sources.values())
        solver.send(f"(get-value ({' '.join(names)}))")
        solver.process.stdin.flush()
        text = ""
        while text.count("(") != text.count(")") or not text:
            text += solver.process.stdout.readline()
        model = {name: value == "true" for name, value in re.findall(r"\((s\d+) (true|false)\)", text)}
        if len(model) != len(names):
            raise SystemExit("the solver's model does not name every source")
    solver.send("(pop 1)")
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-synth", required=True, help="folder of the start release's synthesis")
    parser.add_argument("--synth", required=True, help="folder of the new synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="hhd")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    old = diff.Netlist(os.path.join(options.start_synth, options.top + ".v"))
    new = diff.Netlist(os.path.join(options.synth, options.top + ".v"))
    layout = diff.Netlist(options.layout)
    old_registers = diff.registers(os.path.join(options.start_synth, "registers.tsv"))
    new_registers = diff.registers(os.path.join(options.synth, "registers.tsv"))
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        raise SystemExit("the two netlists have different ports")
    if set(old_registers) != set(new_registers):
        added = sorted(set(new_registers) - set(old_registers))
        removed = sorted(set(old_registers) - set(new_registers))
        raise SystemExit(f"registers differ (new {added[:4]}, removed {removed[:4]}); a metal-only change keeps them")
    library = diff.Library(options.platform)
    old_register_of = {instance: source for source, instance in old_registers.items()}
    new_register_of = {instance: source for source, instance in new_registers.items()}
    layout_register_of = {}
    for source, instance in old_registers.items():
        if instance not in layout.cells or diff.kind(layout.cells[instance][0]) != "register":
            raise SystemExit(f"register {source} ({instance}) is missing from the start database")
        layout_register_of[instance] = source

    # CHANGED ENDPOINTS
    # The two syntheses are compared as the functional ECO compares them: structure first, then
    # random patterns, then the solver for nets that agree on every pattern.
    old_classes = diff.Classes(old, old_registers)
    new_classes = diff.Classes(new, new_registers)
    old_values = diff.simulate(old, old_register_of, library, diff.topological(old))
    new_values = diff.simulate(new, new_register_of, library, diff.topological(new))
    layout_values = diff.simulate(layout, layout_register_of, library, diff.topological(layout))
    solver = diff.Solver()
    solver.define(old, "old", old_register_of, library, diff.topological(old), {})
    solver.define(new, "new", new_register_of, library, diff.topological(new), {})
    solver.define(layout, "layout", layout_register_of, library, diff.topological(layout), {})

    def same(net, old_net):
        if new_classes.of(net) == old_classes.of(old_net):
            return True
        if net not in new_values or old_net not in old_values:
            return False
        if new_values[net].tobytes() != old_values[old_net].tobytes():
            return False
        return solver.equal(solver.names[("new", net)], solver.names[("old", old_net)])

    old_ends = diff.endpoints(old, old_registers)
    new_ends = diff.endpoints(new, new_registers)
    changed = []
    for key, (cell, pin, net) in sorted(new_ends.items()):
        if key not in old_ends:
            raise SystemExit(f"endpoint {key} of the new netlist has no counterpart in the start")
        if not same(net, old_ends[key][2]):
            changed.append(key)
    for key in changed:
        if key[0] != "register":
            raise SystemExit(f"endpoint {key} changed; only register inputs are patched here")

    # CANDIDATE SIGNALS
    # Nets of the start database that the patch may read: logic, register, macro and port nets, but
    # no clock, tie, scan or spare net.
    place = locations(options.def_file)
    clock_nets = set()
    for cell, (master, pins) in layout.cells.items():
        for pin, net in pins.items():
            if pin in ("CLK", "clk", "GCLK") or diff.kind(master) in ("gate",):
                clock_nets.add(net)
    usable = []
    for net, driver in layout.driver.items():
        if net in clock_nets or net not in layout_values:
            continue
        if driver[0] == "port":
            if driver[1].startswith(("scan_", "clk", "axi_clk")):
                continue
        else:
            master = layout.cells[driver[0]][0]
            if driver[0].startswith("spare_") or diff.kind(master) == "tie":
                continue
            if not layout.loads.get(net):
                continue
        usable.append(net)

    def position(net):
        driver = layout.driver[net]
        if driver[0] == "port":
            return None
        return place.get(driver[0])

    def distance(net, target):
        here = position(net)
        if here is None or target is None:
            return 10**9
        return abs(here[0] - target[0]) + abs(here[1] - target[1])

    def covers(mask):
        """Rows of nets that are 1 wherever mask is."""
        return numpy.all((values & mask) == mask, axis=1)

    def within(mask):
        """Rows of nets that are 0 wherever mask is 0."""
        return numpy.all((values & ~mask) == 0, axis=1)

    # COUNTEREXAMPLES
    # A change that random patterns never reach (a read of one address, say) leaves nothing to
    # select candidates by. The solver then gives input states where each changed endpoint differs,
    # with every source outside the endpoint's cones drawn at random and as many inside as the
    # difference allows, and both netlists are simulated again on those.
    def support(netlist, register_of, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = diff.source_key(netlist, register_of, current)
            if key is not None:
                found.add(key)
                continue
            master, pins = netlist.cells[netlist.driver[current][0]]
            stack.extend(value for pin, value in pins.items() if not diff.is_output(master, pin))
        return found

    generator = numpy.random.default_rng(12)
    examples = []
    for key in changed:
        instance = old_registers[key[1]]
        new_net = new_ends[key][2]
        old_net = layout.cells[instance][1]["D"]
        inside = support(new, new_register_of, new_net) | support(layout, layout_register_of, old_net)
        difference = f"(not (= {solver.names[('new', new_net)]} {solver.names[('layout', old_net)]}))"
        outside = [name for source, name in solver.sources.items() if source not in inside]
        within_cone = [name for source, name in solver.sources.items() if source in inside]
        for attempt in range(COUNTEREXAMPLES):
            draw = lambda names: [name if generator.random() < 0.5 else f"(not {name})" for name in names]
            fixed = draw(outside)
            share = len(within_cone)
            model = None
            while model is None:
                chosen = generator.permutation(len(within_cone))[:share]
                model = example(solver, difference, fixed + draw([within_cone[index] for index in chosen]))
                if share == 0:
                    break
                share //= 2
            if model is None:
                raise SystemExit(f"the solver finds no state where {key[1]} changes")
            examples.append(model)
    sources = list(solver.sources.items())
    if examples:
        words = {}
        for key, name in sources:
            bits = numpy.array([example.get(name, False) for example in examples], dtype=bool)
            slots = numpy.resize(bits, diff.WORDS * 64).reshape(diff.WORDS, 64)
            words[key] = (slots.astype(numpy.uint64) << numpy.arange(64, dtype=numpy.uint64)).sum(axis=1, dtype=numpy.uint64)
        random_pattern = diff.pattern
        diff.pattern = lambda key: words[key]
        extra_new = diff.simulate(new, new_register_of, library, diff.topological(new))
        extra_layout = diff.simulate(layout, layout_register_of, library, diff.topological(layout))
        diff.pattern = random_pattern
        new_values = {net: numpy.concatenate([value, extra_new[net]]) for net, value in new_values.items() if net in extra_new}
        layout_values = {net: numpy.concatenate([value, extra_layout[net]]) for net, value in layout_values.items() if net in extra_layout}

    def prove(new_net, formula):
        return solver.equal(solver.names[("new", new_net)], formula)

    names = [net for net in usable if net in layout_values]
    values = numpy.stack([layout_values[net] for net in names])

    # RECTIFICATION
    # Each changed register input becomes a function of its old net and at most two nets of the
    # start, found on the patterns and proved by the solver. Cheaper forms come first, and nearer
    # nets within a form.
    patches = []
    inverted = {}
    for key in changed:
        source = key[1]
        instance = old_registers[source]
        target = place.get(instance)
        old_net = layout.cells[instance][1]["D"]
        new_net = new_ends[key][2]
        wanted = new_values[new_net]
        have = layout_values[old_net]
        set_bits = wanted & ~have
        clear_bits = have & ~wanted
        old_name = solver.names[("layout", old_net)]
        found = None

        def nearest(rows, count=CANDIDATES, target=target):
            chosen = [names[row] for row in numpy.nonzero(rows)[0] if names[row] != old_net]
            return sorted(chosen, key=lambda net: (distance(net, target), net))[:count]

        def name(net):
            return solver.names[("layout", net)]

        if not clear_bits.any():
            # old | c
            for net in nearest(covers(set_bits) & within(wanted)):
                if prove(new_net, f"(or {old_name} {name(net)})"):
                    found = ("or", {"c": net}, 1)
                    break
            # old | a & b
            if found is None:
                pool = nearest(covers(set_bits), PAIRS)
                rows = numpy.stack([layout_values[net] for net in pool]) if pool else None
                tried = 0
                for first, a in enumerate(pool):
                    products = rows[first + 1:] & layout_values[a]
                    fits = numpy.all((products & set_bits) == set_bits, axis=1) & numpy.all((products & ~wanted) == 0, axis=1)
                    for offset in numpy.nonzero(fits)[0][:4]:
                        b = pool[first + 1 + offset]
                        tried += 1
                        if prove(new_net, f"(or {old_name} (and {name(a)} {name(b)}))"):
                            found = ("and_or", {"a": a, "b": b}, 1)
                            break
                    if found is not None or tried >= PAIR_PROOFS:
                        break
            # old | !c, with an inverter
            if found is None:
                rows = numpy.all((values & set_bits) == 0, axis=1) & covers(~wanted)
                for net in nearest(rows):
                    if prove(new_net, f"(or {old_name} (not {name(net)}))"):
                        found = ("or", {"c": ("inverted", net)}, 2)
                        break
        if found is None and not set_bits.any():
            # old & c
            for net in nearest(covers(wanted) & numpy.all((values & clear_bits) == 0, axis=1)):
                if prove(new_net, f"(and {old_name} {name(net)})"):
                    found = ("and", {"c": net}, 1)
                    break
            if found is None:
                rows = covers(clear_bits) & numpy.all((values & wanted) == 0, axis=1)
                for net in nearest(rows):
                    if prove(new_net, f"(and {old_name} (not {name(net)}))"):
                        found = ("and", {"c": ("inverted", net)}, 2)
                        break
        if found is None:
            raise SystemExit(f"no patch of one spare gate and an inverter makes {source}")
        form, signals, cost = found
        patches.append((source, instance, old_net, form, signals, cost))

    # PATCH GATES
    # Inverters are shared between endpoints that read the same net.
    gates = []
    endpoints = []
    for source, instance, old_net, form, signals, cost in patches:
        bound = {"old": ["net", old_net]}
        for role, signal in signals.items():
            if isinstance(signal, tuple):
                net = signal[1]
                if net not in inverted:
                    inverted[net] = f"g{len(gates) + 1}"
                    gates.append([inverted[net], [[master, [[pin, ["net", net]] for pin in pins]] for master, pins in INVERTER]])
                bound[role] = ["gate", inverted[net]]
            else:
                bound[role] = ["net", signal]
        gate = f"g{len(gates) + 1}"
        choices = [[master, [[pin, bound[role]] for pin, role in pins.items()]] for master, pins in FORMS[form]]
        gates.append([gate, choices])
        endpoints.append([instance, "D", gate, source, form])

    # REPORTS
    os.makedirs(options.out, exist_ok=True)

    def describe(signal):
        return f"!{signal[1]}" if isinstance(signal, tuple) else signal

    with open(os.path.join(options.out, "endpoints.rpt"), "w") as report:
        report.write(f"start synthesis {old.path}: {len(old.cells)} cells, {len(old_registers)} registers\n")
        report.write(f"new synthesis {new.path}: {len(new.cells)} cells, {len(new_registers)} registers\n")
        report.write(f"start database netlist {layout.path}: {len(layout.cells)} cells\n")
        report.write(f"solver: {solver.proved} of {solver.asked} questions proved\n")
        report.write(f"changed endpoints {len(changed)}\n")
        for source, instance, old_net, form, signals, cost in patches:
            terms = " ".join(f"{role}={describe(signal)}" for role, signal in sorted(signals.items()))
            report.write(f"  {source}: {form} old={old_net} {terms}\n")
        report.write(f"patch gates {len(gates)}\n")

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
        for endpoint in endpoints:
            patch.write("    " + tcl(endpoint) + "\n")
        patch.write("}\n")
    solver.close()
    print(open(os.path.join(options.out, "endpoints.rpt")).read(), end="")


if __name__ == "__main__":
    main()
