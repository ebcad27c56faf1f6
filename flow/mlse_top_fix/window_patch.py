#!/usr/bin/env python3
"""ECO patch of the tail estimator's window rule on the routed top, in the form of flow/eco/cones.py.

The estimator's window logic reads WINDOW_LOG2 from the clk-side CTRL register (ctrl_clk bits 6:3). The patch puts the
kept length between that register and the window logic: kept = (count < 2^clamp(W)) ? W : length, with a new
register length <= kept, and moves every load of the register's outputs in the window logic onto kept. The register's
own hold path and its scan link stay on it.
"""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 3)[0] + "/scripts")
sys.path.insert(0, __file__.rsplit("/", 3)[0] + "/flow/eco")
from netlist import Netlist, NetlistError  # noqa: E402
from cones import odb_name, write_patch  # noqa: E402

CONFIG = "u_apb_regs.ctrl_clk[{}]$_DFFE_PP_"
CONFIG_BITS = (3, 4, 5, 6)
COUNT = "u_tail_estimator.result_count[{}]$_DFFE_PP_"
COUNT_BITS = range(7, 13)
LENGTH = "u_tail_estimator.window_length[{}]$_DFF_P_"
PREFIX = "fix_"

AND2 = "AND2x2_ASAP7_75t_L"
AND3 = "AND3x1_ASAP7_75t_L"
AND4 = "AND4x1_ASAP7_75t_L"
AO22 = "AO22x1_ASAP7_75t_L"
INV = "INVx1_ASAP7_75t_L"
FLOP = "DFFHQNx1_ASAP7_75t_L"


class PatchError(Exception):
    pass


def instance(netlist, name):
    for key in ("\\" + name, name):
        if key in netlist.instances:
            return key
    raise PatchError(f"the routed netlist holds no {name}")


def pin_net(netlist, name, pin):
    nets = netlist.instances[name][1].get(pin)
    if not nets:
        raise PatchError(f"{name} has nothing on {pin}")
    return nets[0]


def driver(netlist, loads, net):
    for name, pin in loads.get(net, []):
        if pin in ("Y", "QN"):
            return name
    raise PatchError(f"{net} has no driver")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="netlist of the routed top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--slvt", action="store_true", help="gates of the patch in slvt, the flip-flops in lvt")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.routed)
        loads = netlist.loads()

        # both polarities of each WINDOW_LOG2 bit, and the loads of the window logic on them. The register's own
        # hold path reads the inverted output through an inverter into the cell that drives its D pin
        inverted = []
        true = []
        moved = []
        for index, bit in enumerate(CONFIG_BITS):
            register = instance(netlist, CONFIG.format(bit))
            output = pin_net(netlist, register, "QN")
            own = driver(netlist, loads, pin_net(netlist, register, "D"))
            inverters = [name for name, pin in loads[output] if pin == "A"
                         and netlist.instances[name][0].startswith("INV")
                         and own in [load for load, _ in loads.get(pin_net(netlist, name, "Y"), [])]]
            if len(inverters) != 1:
                raise PatchError(f"{register} has {len(inverters)} inverters into its own hold path")
            plain = pin_net(netlist, inverters[0], "Y")
            inverted.append(output)
            true.append(plain)
            for name, pin in loads[output]:
                if pin not in ("QN", "SI") and name != inverters[0]:
                    moved.append((name, pin, ("new", f"{PREFIX}net_kept_n{index}"), output))
            for name, pin in loads[plain]:
                if pin != "Y" and name != own:
                    moved.append((name, pin, ("new", f"{PREFIX}net_kept{index}"), plain))
        if not moved:
            raise PatchError("no window logic reads WINDOW_LOG2")

        # count < 2^clamp(W): the count's bits from the clamped W up are all 0, from the inverted outputs
        count = {bit: pin_net(netlist, instance(netlist, COUNT.format(bit)), "QN") for bit in COUNT_BITS}
        w = true
        wn = inverted
        cells = []

        def cell(name, master, pins):
            if options.slvt:
                master = master.replace("_ASAP7_75t_L", "_ASAP7_75t_SL")
            cells.append((PREFIX + name, master, [(pin, net) for pin, net in pins]))

        def net(name):
            return ("net", name)

        # nets apart from the cells' names, since a netlist may not give a net and a cell one name
        def new(name):
            return ("new", f"{PREFIX}net_{name}")

        cell("zero11", AND2, [("A", net(count[12])), ("B", net(count[11])), ("Y", new("zero11"))])
        cell("zero10", AND3, [("A", net(count[12])), ("B", net(count[11])), ("C", net(count[10])), ("Y", new("zero10"))])
        cell("zero9", AND2, [("A", new("zero10")), ("B", net(count[9])), ("Y", new("zero9"))])
        cell("zero8", AND3, [("A", new("zero10")), ("B", net(count[9])), ("C", net(count[8])), ("Y", new("zero8"))])
        cell("zero7", AND4, [("A", new("zero10")), ("B", net(count[9])), ("C", net(count[8])), ("D", net(count[7])),
                             ("Y", new("zero7"))])
        cell("pick98", AO22, [("A1", net(w[0])), ("A2", new("zero9")), ("B1", net(wn[0])), ("B2", new("zero8")),
                              ("Y", new("pick98"))])
        cell("pick1110", AO22, [("A1", net(w[0])), ("A2", new("zero11")), ("B1", net(wn[0])), ("B2", new("zero10")),
                                ("Y", new("pick1110"))])
        cell("pick8", AO22, [("A1", net(w[1])), ("A2", new("pick1110")), ("B1", net(wn[1])), ("B2", new("pick98")),
                             ("Y", new("pick8"))])
        cell("pick12", AO22, [("A1", net(w[2])), ("A2", net(count[12])), ("B1", net(wn[2])), ("B2", new("pick8")),
                              ("Y", new("pick12"))])
        cell("below", AO22, [("A1", net(w[3])), ("A2", new("pick12")), ("B1", net(wn[3])), ("B2", new("zero7")),
                             ("Y", new("below"))])
        cell("below_n", INV, [("A", new("below")), ("Y", new("below_n"))])

        # kept = below ? W : length, in both polarities, and the length register
        registers = []
        siblings = sorted(odb_name(instance(netlist, COUNT.format(bit))) for bit in range(13))
        for index in range(len(CONFIG_BITS)):
            cell(f"kept_n{index}", AO22, [("A1", new("below")), ("A2", net(wn[index])), ("B1", new("below_n")),
                                          ("B2", new(f"length_n{index}")), ("Y", new(f"kept_n{index}"))])
            cell(f"kept{index}", INV, [("A", new(f"kept_n{index}")), ("Y", new(f"kept{index}"))])
            registers.append((odb_name("\\" + LENGTH.format(index)), FLOP, f"{PREFIX}net_length_n{index}",
                              [("D", new(f"kept{index}"))], siblings))

        cells = [(name, master, [(pin, (kind, value)) for pin, (kind, value) in pins]) for name, master, pins in cells]
        reconnections = [(odb_name(name), pin, target, old) for name, pin, target, old in moved]
        ends = [(odb_name("\\" + LENGTH.format(index)), "D") for index in range(len(CONFIG_BITS))]
        write_patch(options.out, ends, registers, cells, reconnections, [])
        with open(options.out) as handle:
            lines = handle.read().split("\n", 1)[1]
        with open(options.out, "w") as handle:
            handle.write("# written by flow/mlse_top_fix/window_patch.py, not to be edited\n" + lines)
    except (OSError, NetlistError, PatchError, KeyError) as error:
        print(f"window patch: {error}", file=sys.stderr)
        return 1

    with open(options.report, "w") as handle:
        handle.write(f"window patch: {len(cells)} cells, {len(registers)} registers, {len(reconnections)} loads moved\n")
        for load, pin, (_, target), old in reconnections:
            handle.write(f"  {load} {pin}: {old} to {target}\n")
    print(f"window patch: {len(cells)} cells, {len(registers)} registers, {len(reconnections)} loads moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
