#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
USAGE = "usage: view_figures.py BUILD_FLOW_DIR (for example build/flow)"


def fail(message):
    sys.exit(f"view_figures: {message}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def clock_latency(build):
    """Mean, earliest and latest rising arrival of each clock per corner (no derates)."""
    sdc = read(build / "views" / "bm3d_ht_func.sdc")
    log = read(build / "logs" / "8_views_sdc_func.log")
    means = {}
    for clock in ("clk", "pclk"):
        match = re.search(rf"# Mean arrival of {clock} at its registers after the {clock} port: "
                          r"SS ([\d.]+) ps, TT ([\d.]+) ps, FF ([\d.]+) ps\.", sdc)
        if not match:
            fail(f"no mean arrival of {clock} in bm3d_ht_func.sdc")
        means[clock] = dict(zip(CORNERS, (float(value) for value in match.groups())))
    rows = []
    for clock in ("clk", "pclk"):
        for corner in CORNERS:
            section = re.search(rf"views: clock latency at {corner}\n(.*?)(?=views: clock latency|\Z)", log, re.S)
            if not section:
                fail(f"no clock latency section for {corner} in 8_views_sdc_func.log")
            block = re.search(rf"Clock {clock}\nrise -> rise\n(.*?)\n\n", section.group(1), re.S)
            if not block:
                fail(f"no rising latency of {clock} at {corner}")
            latency = re.search(r"^\s*([\d.]+)\s+([\d.]+) latency$", block.group(1), re.M)
            earliest = re.search(r"^\s*[\d.]+\s+network latency (\S+)$", block.group(1), re.M)
            latest = re.search(r"^\s+[\d.]+ network latency (\S+)$", block.group(1), re.M)
            if not (latency and earliest and latest):
                fail(f"unparsed latency of {clock} at {corner}")
            low, high = (float(value) for value in latency.groups())
            rows.append([f"``{clock}``", corner.upper(), f"{means[clock][corner]:.1f}", f"{low:.1f}",
                         f"{high:.1f}", f"{high - low:.1f}", f"``{earliest.group(1)}``"])
    return table(["Clock", "Corner", "Mean (ps)", "Earliest (ps)", "Latest (ps)", "Spread (ps)", "Earliest pin"], rows)


def liberty_pins(text):
    """{pin: [(related_pin, timing_type, {group: [values]})]} of a view written by write_timing_model."""
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        arcs = []
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", match.group(2), re.S):
            body = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', body)
            kind = re.search(r"timing_type : (\w+);", body)
            if not kind:
                fail(f"timing group without a type on {match.group(1)}")
            groups = {}
            for group in re.finditer(r"(\w+)\((?:scalar|\w+)\) \{(.*?)\}", body, re.S):
                values = re.search(r'values\("([^"]+)"\)', group.group(2))
                if not values:
                    fail(f"{group.group(1)} without values on {match.group(1)}")
                groups[group.group(1)] = [float(value) for value in values.group(1).split(",")]
            arcs.append((related.group(1) if related else "", kind.group(1), groups))
        pins[match.group(1)] = arcs
    if not pins:
        fail("no pins in the Liberty view")
    return pins


def largest(pins, names, related, kind, groups, index=0):
    values = [arc[2][group][index] for name in names for arc in pins[name]
              if arc[0] == related and arc[1] == kind for group in groups if group in arc[2]]
    if not values:
        fail(f"no {kind} arc from {related} on {names[:3]}")
    return max(values)


def port_arcs(build):
    """The port figures of the Liberty views; output delays at the least load of their tables."""
    views = {corner: liberty_pins(read(build / "views" / f"bm3d_ht_{corner}.lib")) for corner in CORNERS}
    names = list(views["ss"])
    patch_in = [name for name in names if name.startswith("patch_") and name != "patch_ready"]
    pix_out = [name for name in names if name.startswith("pix_") and name != "pix_ready"]
    apb_in = [name for name in names if re.match(r"apb_p(sel|enable|write|addr|wdata)", name)]
    apb_out = [name for name in names if re.match(r"apb_p(rdata|ready|slverr)", name)]
    constraint = ("rise_constraint", "fall_constraint")
    delay = ("cell_rise", "cell_fall")
    rows = []
    specs = [
        ("patch inputs, setup to ``clk`` (largest)", patch_in, "clk", "setup_rising", constraint),
        ("patch inputs, hold from ``clk`` (largest)", patch_in, "clk", "hold_rising", constraint),
        ("``patch_ready``, ``clk`` to output", ["patch_ready"], "clk", "rising_edge", delay),
        ("pixel outputs, ``clk`` to output (largest)", pix_out, "clk", "rising_edge", delay),
        ("``pix_ready``, setup to ``clk``", ["pix_ready"], "clk", "setup_rising", constraint),
        ("``pix_ready``, hold from ``clk``", ["pix_ready"], "clk", "hold_rising", constraint),
        ("APB inputs, setup to ``pclk`` (largest)", apb_in, "pclk", "setup_rising", constraint),
        ("APB inputs, hold from ``pclk`` (largest)", apb_in, "pclk", "hold_rising", constraint),
        ("APB outputs, ``pclk`` to output (largest)", apb_out, "pclk", "rising_edge", delay),
    ]
    for label, group, related, kind, groups in specs:
        if not group:
            fail(f"no pins for '{label}'")
        rows.append([label] + [f"{largest(views[corner], group, related, kind, groups):.1f}" for corner in CORNERS])
    for clock in ("clk", "pclk"):
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            rows.append([f"``{clock}`` {kind.replace('_', ' ')}"] +
                        [f"{largest(views[corner], [clock], '', kind, delay):.1f}" for corner in CORNERS])
    return table(["Arc", "SS (ps)", "TT (ps)", "FF (ps)"], rows)


def readback(build):
    lines = []
    for mode in ("func", "shift"):
        text = read(build / "reports" / f"sdc_{mode}_readback.txt")
        found = re.findall(rf"^check_sdc: {mode}.*$", text, re.M)
        if not any(line.endswith(": clean") or "failures" in line for line in found):
            fail(f"sdc_{mode}_readback.txt has no verdict")
        lines.extend(found)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        fail(USAGE)
    build = Path(sys.argv[1])
    print("Clock insertion delay (rising edge, no derates)\n")
    print(clock_latency(build))
    print("\nPort arcs of the Liberty views (outputs at the least load of their tables)\n")
    print(port_arcs(build))
    print("\nSDC read-back\n")
    print(readback(build))
    print("\nStrap share\n")
    print(read(build / "views" / "bm3d_ht_strap_share.txt").strip())


if __name__ == "__main__":
    main()
