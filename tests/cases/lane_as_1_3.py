"""Bad input for the equivalence check of release 1.4: a copy of the 1.4 final netlist in which one
of a lane's two ECO changes is undone, its cells' inputs put back on the nets that they had in 1.3.

enable: the cell that drives the lane's macro ce_in and clock gate enable takes the operation valid
of 1.3 again, so the lane's macro is enabled in every counter read slot, whichever lane the read
addresses. No port sees this.

select: every load of the lane's read-back select register that the ECO moved to the select gated
by valid_write is put back on the register, so a lane that one read addressed and the next skipped
offers its old word to the second answer, which the AXI read data shows.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_enables  # noqa: E402


def changed_pins(start, new, wanted):
    """(cell, pin, 1.4 net, 1.3 net) for the input pins of cells in both netlists whose net changed
    and whose 1.3 net passes wanted(net)."""
    inputs, _, cells = new
    known = {net for _, pins in cells.values() for net in pins.values()} | inputs
    result = []
    for cell, (master, pins) in sorted(start[2].items()):
        if cell not in cells or cells[cell][0] != master:
            continue
        for pin, net in sorted(pins.items()):
            if pin in gate_enables.OUTPUT_PINS or cells[cell][1].get(pin) == net or not wanted(net):
                continue
            if net not in known:
                sys.exit(f"{cell} {pin}: 1.3's net {net} is not in the 1.4 netlist")
            result.append((cell, pin, cells[cell][1].get(pin), net))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("start", help="release 1.3's final netlist")
    parser.add_argument("netlist", help="release 1.4's final netlist")
    parser.add_argument("change", choices=("enable", "select"))
    parser.add_argument("lane", type=int)
    parser.add_argument("out")
    parser.add_argument("--top", default="hhd")
    args = parser.parse_args()

    start = gate_enables.read_netlist(args.start, args.top)
    new = gate_enables.read_netlist(args.netlist, args.top)
    inputs, aliases, cells = start
    driver = gate_enables.drivers_of(cells)
    if args.change == "enable":
        macro = f"u_lane_gen[{args.lane}].u_lane.u_sram.u_macro"
        if macro not in cells:
            sys.exit(f"no {macro} in {args.start}")
        kind, enable, _, inversions = gate_enables.source(cells[macro][1]["ce_in"], inputs, aliases, cells, driver)
        if kind != "cell" or inversions % 2:
            sys.exit(f"{macro} ce_in comes from {kind} {enable} with {inversions} inversions in {args.start}")
        changes = [change for change in changed_pins(start, new, lambda net: True) if change[0] == enable]
    else:
        register = f"u_lane_gen[{args.lane}].u_lane.result_read_back$_DFF_P_"
        if register not in cells:
            sys.exit(f"no {register} in {args.start}")

        def from_register(net):
            kind, cell, _, _ = gate_enables.source(net, inputs, aliases, cells, driver)
            return kind == "cell" and cell == register
        changes = changed_pins(start, new, from_register)
    if not changes:
        sys.exit(f"the ECO changed no {args.change} input of lane {args.lane}")

    text = open(args.netlist).read()
    for cell, pin, old, net in changes:
        master = cells[cell][0]
        match = re.search(r"\n\s*" + re.escape(master) + r"\s+\\?" + re.escape(cell) + r"\s+\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"instance {cell} not found as text in {args.netlist}")
        body, count = re.subn(r"\." + pin + r"\(" + re.escape(old) + r"\)", f".{pin}({net})", match.group(1))
        if count != 1:
            sys.exit(f"{cell} .{pin}({old}) found {count} times")
        text = text[:match.start(1)] + body + text[match.end(1):]
        print(f"{cell} ({master}) {pin}: {old} -> {net}")
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
