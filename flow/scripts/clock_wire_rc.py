"""Routed clock wire capacitance and resistance per um of the placement estimate's Steiner length.

Reads the clock nets that clock_arrivals.tcl writes with CLOCK_NETS at the tree stage (wire capacitance estimated at the
clock wire value, by default M5's) and a routed SPEF of the same tree, and prints, for each kind of clock net, the routed
wire capacitance and the summed resistance per um of estimated length: the values that would make the placement
estimate read the routed wires' totals.
"""
import argparse
import re
import sys

# M5's values in the kit's setRC.tcl, which the flow gives clock nets (set_wire_rc -clock -layer M5)
M5_CAPACITANCE_FF_PER_UM = 0.171593


def kind(driver, master):
    if master == "-":
        return "port"
    if master.startswith("ICG"):
        return "gate leaf"
    if driver.startswith("clock_balance"):
        return "balance"
    return "tree"


def load_estimates(path, capacitance):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            name, wire, _pins, driver, master = fields
            nets[name.replace("\\", "")] = (float(wire) / capacitance, kind(driver, master))
    if not nets:
        sys.exit(f"{path}: no clock nets")
    return nets


def load_spef(path, wanted):
    """Total wire capacitance (fF) and summed resistance (ohm) of each wanted net."""
    names = {}
    found = {}
    cap_scale = {"PF": 1000.0, "FF": 1.0}
    res_scale = {"OHM": 1.0, "KOHM": 1000.0}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * cap_scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * res_scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+\s", line):
                index, name = line.split()[:2]
                names[index] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                net = name if name in wanted else None
                if net is not None:
                    found[net] = [float(fields[2]) * c_unit, 0.0]
                section = None
            elif net is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = None
            elif section == "res":
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f"{path}: unparsed resistor line: {line.strip()}")
                found[net][1] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", help="clock nets at the tree stage (clock_arrivals.tcl, CLOCK_NETS)")
    parser.add_argument("spef", help="routed SPEF of the same tree")
    parser.add_argument("--capacitance", type=float, default=M5_CAPACITANCE_FF_PER_UM,
                        help="clock wire capacitance of the estimate, fF per um (default M5's)")
    args = parser.parse_args()
    estimates = load_estimates(args.nets, args.capacitance)
    routed = load_spef(args.spef, estimates)
    if not routed:
        sys.exit("no clock net of the tree stage is in the SPEF")
    totals = {}
    for name, (length, group) in estimates.items():
        if name not in routed or length <= 0:
            continue
        entry = totals.setdefault(group, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += length
        entry[2] += routed[name][0]
        entry[3] += routed[name][1]
    print(f"clock nets: {len(estimates)} at the tree stage, {len(routed)} of them in the SPEF")
    print(f"{'kind':10} {'nets':>6} {'Steiner um':>11} {'fF/um':>7} {'ohm/um':>7}")
    all_entry = [0, 0.0, 0.0, 0.0]
    for group in sorted(totals):
        count, length, cap, res = totals[group]
        all_entry = [a + b for a, b in zip(all_entry, totals[group])]
        print(f"{group:10} {count:6d} {length:11.0f} {cap / length:7.4f} {res / length:7.1f}")
    count, length, cap, res = all_entry
    print(f"{'all':10} {count:6d} {length:11.0f} {cap / length:7.4f} {res / length:7.1f}")


if __name__ == "__main__":
    main()
