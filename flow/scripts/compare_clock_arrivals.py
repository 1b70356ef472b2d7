import argparse
import sys


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def load(path):
    drivers = {}
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "driver" and len(fields) == 10:
                _, name, master, inp, out, load_ff, gates, regs, bufs, others = fields
                if inp == "-" or out == "-":
                    continue
                drivers[name] = (master, float(inp), float(out), float(load_ff), int(gates), int(regs), int(bufs), int(others))
            elif fields and fields[0] == "register" and len(fields) == 6:
                _, kind, arrival, driver, net, name = fields
                if arrival == "-" or driver == "-":
                    continue
                registers[name] = (kind, float(arrival), float(driver), net)
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not drivers or not registers:
        sys.exit(f"{path}: no drivers or no registers")
    return drivers, registers


def driver_class(name, entry):
    _, _, _, _, gates, regs, bufs, _ = entry
    if gates and not regs:
        kind = "drives gates"
    elif regs and not gates:
        kind = "drives registers"
    elif bufs and not gates and not regs:
        kind = "drives buffers"
    else:
        kind = "mixed"
    if name.startswith("clock_balance"):
        kind = "balance buffer, " + kind
    return kind


def main():
    parser = argparse.ArgumentParser(description="How far clock arrivals moved between two outputs of clock_arrivals.tcl "
                                     "on one tree, by kind of register and of clock driver")
    parser.add_argument("before", help="at the tree stage")
    parser.add_argument("after", help="routed")
    parser.add_argument("--least", type=float, default=300.0, help="registers that arrive earlier (ps) are left out")
    args = parser.parse_args()
    drivers_before, registers_before = load(args.before)
    drivers_after, registers_after = load(args.after)

    print("registers (arrival at CLK, ps)")
    for kind in ("gated", "balanced", "free"):
        names = [n for n, e in registers_before.items() if e[0] == kind and e[1] >= args.least and n in registers_after]
        if not names:
            continue
        before = [registers_before[n][1] for n in names]
        after = [registers_after[n][1] for n in names]
        moved = [registers_after[n][1] - registers_before[n][1] for n in names]
        print(f"  {kind:9s} {len(names):6d}  before p1/p50/p99 {percentile(before, .01):6.1f} {percentile(before, .5):6.1f} "
              f"{percentile(before, .99):6.1f}  after {percentile(after, .01):6.1f} {percentile(after, .5):6.1f} "
              f"{percentile(after, .99):6.1f}  moved p1/p50/p99 {percentile(moved, .01):6.1f} {percentile(moved, .5):6.1f} "
              f"{percentile(moved, .99):6.1f}")

    print("clock drivers in both (moves in ps: input arrival, own stage delay; load after/before)")
    classes = {}
    for name, entry in drivers_before.items():
        if name in drivers_after:
            classes.setdefault(driver_class(name, entry), []).append(name)
    for kind in sorted(classes):
        names = classes[kind]
        moved_input = [drivers_after[n][1] - drivers_before[n][1] for n in names]
        moved_stage = [(drivers_after[n][2] - drivers_after[n][1]) - (drivers_before[n][2] - drivers_before[n][1]) for n in names]
        load_ratio = [drivers_after[n][3] / drivers_before[n][3] for n in names if drivers_before[n][3] > 0]
        print(f"  {kind:34s} {len(names):5d}  input moved p50 {percentile(moved_input, .5):6.1f}  "
              f"stage moved p50 {percentile(moved_stage, .5):5.1f}  load ratio p50 {percentile(load_ratio, .5):.2f}")


if __name__ == "__main__":
    main()
