"""Check, on a netlist of the layout, that each SRAM macro is clocked by a clock gate of its own,
enabled by the signal that drives the macro's ce_in, computed from the macro's own lane, and opened
by the scan_en port.

The macro clock run counts clock edges against accesses, and in release 1.3 every slot accesses
every lane, so a gate wired to another lane's enable would pass it. This check follows the wires
themselves: from the macro's clock pin back through buffers to a clock gate, and from the gate's
ENA and the macro's ce_in back through buffers to the cell or port that drives them. Both must come
from the same driver, the gate must drive no other macro, and its SE must come from the scan_en
port. The driver's logic cone is then followed back to the registers that feed it: the registers of
the lanes among them must all be the macro's own lane's, and there must be at least one, so a gate
and ce_in wired together to another lane's enable fail too.
"""
import argparse
import re
import sys

# Cells that pass a signal through unchanged (A to Y), and those that invert it.
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
MACRO = "fakeram_256x64"
# The lane that a register or macro instance belongs to, from its hierarchical name.
LANE = re.compile(r"^u_lane_gen\[(\d+)\]\.")
# A cone is followed back through at most this many cells; a longer one fails the check.
CONE_CELLS = 2000


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"FAIL no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    inputs = set()
    aliases = {}
    cells = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        word = statement.split(" ", 1)[0]
        if word == "input":
            inputs.update(name.strip() for name in re.sub(r"\[[^]]*\]", "", statement[5:]).split(","))
        elif word in ("output", "wire", "inout", "("):
            continue
        elif word == "assign":
            left, right = statement[6:].split("=", 1)
            aliases[left.strip()] = right.strip()
        else:
            match = re.match(r"^(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
            if not match:
                if statement.startswith("(") or statement.startswith("module"):
                    continue
                sys.exit(f"FAIL unparsed statement in {path}: {statement[:120]}")
            master, name, pins = match.groups()
            name = name.strip().lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
                connections[pin] = net.strip()
            cells[name] = (master, connections)
    return inputs, aliases, cells


def drivers_of(cells):
    driver = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                driver[net] = (name, pin)
    return driver


def source(net, inputs, aliases, cells, driver):
    """The driver of a net behind buffers and pairs of inverters: (kind, name, pin, inversions)."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return ("loop", net, None, inversions)
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net in inputs:
            return ("port", net, None, inversions)
        if net not in driver:
            return ("undriven", net, None, inversions)
        name, pin = driver[net]
        master = cells[name][0]
        if BUFFER.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                inversions += 1
            net = cells[name][1]["A"]
            continue
        return ("cell", name, pin, inversions)


def cone_lanes(start, inputs, aliases, cells, driver):
    """The lanes of the registers in the logic cone of cell start, followed back from its inputs to
    registers (cells with a clock pin), macros and ports: (lanes, registers, cells passed)."""
    lanes = set()
    registers = set()
    passed = set()
    queue = [start]
    while queue:
        name = queue.pop()
        if name in passed:
            continue
        passed.add(name)
        if len(passed) > CONE_CELLS:
            return None, registers, passed
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or not net or net.startswith("{"):
                continue
            while net in aliases:
                net = aliases[net]
            if net in inputs or net not in driver:
                continue
            source_cell = driver[net][0]
            source_master, source_pins = cells[source_cell]
            if "CLK" in source_pins or "clk" in source_pins:
                registers.add(source_cell)
                match = LANE.match(source_cell)
                if match:
                    lanes.add(int(match.group(1)))
            else:
                queue.append(source_cell)
    return lanes, registers, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hhd")
    parser.add_argument("--macros", type=int, required=True, help="number of SRAM macros expected")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    inputs, aliases, cells = read_netlist(args.netlist, args.top)
    driver = drivers_of(cells)
    macros = sorted(name for name, (master, _) in cells.items() if master == MACRO)
    failures = []
    gates_used = {}
    print(f"{args.netlist}: {len(cells)} cells, {len(macros)} {MACRO} macros")
    if len(macros) != args.macros:
        failures.append(f"{len(macros)} macros found, {args.macros} expected")
    for macro in macros:
        pins = cells[macro][1]
        for pin in ("clk", "ce_in"):
            if pin not in pins:
                failures.append(f"{macro}: no {pin} connection")
        if failures and failures[-1].startswith(macro):
            continue
        kind, gate, pin, inversions = source(pins["clk"], inputs, aliases, cells, driver)
        if kind != "cell" or not GATE.match(cells[gate][0]) or pin != "GCLK" or inversions % 2:
            failures.append(f"{macro}: clock comes from {kind} {gate} {pin or ''} with {inversions} inversions, "
                            "not from a clock gate")
            continue
        gates_used.setdefault(gate, []).append(macro)
        gate_pins = cells[gate][1]
        enable = source(gate_pins.get("ENA", ""), inputs, aliases, cells, driver)
        access = source(pins["ce_in"], inputs, aliases, cells, driver)
        scan = source(gate_pins.get("SE", ""), inputs, aliases, cells, driver)
        line = f"{macro}: gate {gate}, ENA from {enable[0]} {enable[1]}, ce_in from {access[0]} {access[1]}"
        if enable[0] != "cell" or enable[:3] != access[:3] or enable[3] % 2 != access[3] % 2:
            failures.append(line + ": the gate is not enabled by the macro's ce_in driver")
        elif scan[:2] != ("port", args.scan_enable) or scan[3] % 2:
            failures.append(line + f": SE comes from {scan[0]} {scan[1]}, not from port {args.scan_enable}")
        else:
            lane = LANE.match(macro)
            lanes, registers, passed = cone_lanes(enable[1], inputs, aliases, cells, driver)
            if not lane:
                failures.append(line + ": the macro's name gives no lane")
            elif lanes is None:
                failures.append(line + f": the enable's cone exceeds {CONE_CELLS} cells")
            elif lanes != {int(lane.group(1))}:
                failures.append(line + f": the enable's cone reads registers of lanes "
                                f"{', '.join(map(str, sorted(lanes))) or 'none'}, not of lane {lane.group(1)} alone")
            else:
                print("ok   " + line + f", SE from port {args.scan_enable}, enable from lane {lane.group(1)} "
                      f"({len(registers)} registers, {len(passed)} cells in its cone)")
    for gate, driven in sorted(gates_used.items()):
        if len(driven) > 1:
            failures.append(f"gate {gate} clocks {len(driven)} macros: {', '.join(driven)}")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print(f"GATE ENABLES FAIL: {len(failures)} problems")
        return 1
    print(f"GATE ENABLES PASS: {len(macros)} macros, each on its own gate with its own lane's enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
