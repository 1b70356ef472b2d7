import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.environ.get("PLATFORM") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
CHAIN_COUNT = 16
SHIFT_PERIOD_NS = 10
CLOCKS = ("clk", "pclk")

SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO_MODELS = {
    "fakeram7_64x256": os.path.join(ROOT, "tb", "models", "fakeram7_64x256.sv"),
    "fakeram_256x128": os.path.join(PLATFORM, "verilog", "fakeram_256x128.v"),
}
CLOCK_GATE_MODEL = os.path.join(ROOT, "tests", "scan", "asap7_clock_gate.v")

IDENTIFIER = r"(\\\S+|[^\s(){},;=]+)"
PORT = re.compile(r"^(input|output)\s*(?:\[(\d+):(\d+)\])?\s*" + IDENTIFIER + r"$")
ASSIGN = re.compile(r"^assign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER + r"$")
INSTANCE = re.compile(r"^(\w+)\s+" + IDENTIFIER + r"\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*" + IDENTIFIER + r"?\s*\)")


class Failure(Exception):
    pass


def plain(token):
    return token[1:] if token.startswith("\\") else token


# NETLIST
class Netlist:
    def __init__(self, path, copy):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

        # Filler and tap cells have no pins and no function, and the simulator need not see them.
        text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)
        with open(copy, "w") as handle:
            handle.write(text)
        self.top = re.search(r"\bmodule\s+(\S+)\s*\(", text).group(1)
        self.ports = {}
        self.cells = {}
        self.alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith(("module", "wire")):
                continue
            match = PORT.match(statement)
            if match:
                direction, msb, lsb, port = match.groups()
                self.ports[plain(port)] = (direction, None if msb is None else (int(msb), int(lsb)))
                continue
            match = ASSIGN.match(statement)
            if match:
                self.join(plain(match.group(1)), plain(match.group(2)))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise Failure("cannot parse statement: " + statement[:120])
            master, instance, body = match.groups()
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
            self.cells[plain(instance)] = (master, pins)

        # Connectivity of the cells that can carry a scan or clock path
        self.loads = {}
        self.drivers = {}
        for instance, (master, pins) in self.cells.items():
            pins = {pin: self.find(net) for pin, net in pins.items()}
            self.cells[instance] = (master, pins)
            if SCAN_FLOP.match(master):
                self.add_load(pins.get("SI"), instance)
                self.drivers[pins.get("QN")] = instance
            elif REPEATER.match(master):
                self.add_load(pins.get("A"), instance)
                self.drivers[pins.get("Y")] = instance
            elif CLOCK_GATE.match(master):
                self.drivers[pins.get("GCLK")] = instance
        self.port_bits = {}
        for port, (direction, width) in self.ports.items():
            bits = [port] if width is None else ["%s[%d]" % (port, bit) for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                self.port_bits.setdefault(self.find(bit), []).append((direction, bit))

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while net != root:
            net, self.alias[net] = self.alias[net], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def add_load(self, net, instance):
        if net is not None:
            self.loads.setdefault(net, []).append(instance)

    # Scan inputs and scan outputs reached from a net through repeaters
    def successors(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for direction, bit in self.port_bits.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    found.append(("port", bit, parity))
            for instance in self.loads.get(net, []):
                master, pins = self.cells[instance]
                if SCAN_FLOP.match(master):
                    found.append(("flop", instance, parity))
                else:
                    stack.append((pins.get("Y"), parity ^ bool(INVERTER.match(master))))
        return found

    # Clock port that reaches a pin through repeaters and clock gates
    def clock_root(self, net):
        for _ in range(256):
            for direction, bit in self.port_bits.get(net, []):
                if direction == "input":
                    return bit
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master, pins = self.cells[driver]
            if REPEATER.match(master):
                net = pins.get("A")
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return None
        return None


# CHAIN TRACE
def trace(netlist):
    for port in ("scan_in", "scan_out"):
        width = netlist.ports.get(port, (None, (0, 0)))[1]
        if width is None or abs(width[0] - width[1]) + 1 != CHAIN_COUNT:
            raise Failure("%s is not %d bits wide, so the netlist does not have %d chains" % (port, CHAIN_COUNT, CHAIN_COUNT))
    chains = []
    visited = set()
    for chain in range(CHAIN_COUNT):
        net = netlist.find("scan_in[%d]" % chain)
        flops = []
        inverters = 0
        clocks = set()
        while True:
            found = netlist.successors(net)
            last = flops[-1] if flops else "scan_in[%d]" % chain
            if not found:
                raise Failure("chain %d broken after %s (flop %d): its output reaches no scan input" % (chain, last, len(flops)))
            if len(found) > 1:
                names = ", ".join(name for _, name, _ in found[:4])
                raise Failure("chain %d forks after %s (flop %d) into %s" % (chain, last, len(flops), names))
            kind, name, parity = found[0]
            inverters += parity
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    raise Failure("chain %d ends at %s" % (chain, name))
                break
            if name in visited:
                raise Failure("chain %d loops back to %s after %d flops" % (chain, name, len(flops)))
            visited.add(name)
            flops.append(name)
            pins = netlist.cells[name][1]
            clocks.add(netlist.clock_root(pins.get("CLK")))
            net = pins.get("QN")
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            raise Failure("chain %d clocked by %s" % (chain, ", ".join(sorted(map(str, clocks)))))
        chains.append({"flops": len(flops), "inverters": inverters, "clock": clocks.pop(),
                       "parity": (len(flops) + inverters) % 2})

    loose = [name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master) and name not in visited]
    if loose:
        raise Failure("%d scan flops on no chain, first %s" % (len(loose), loose[0]))
    return chains


# CELL MODELS
def liberty_cells(wanted):
    found = {}
    for vt in sorted({name.rsplit("_", 1)[1] for name in wanted}):
        pattern = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_%sVT_SS_nldm_*.lib*" % vt)
        for path in sorted(glob.glob(pattern)):
            if "FAKE" in path or "250407" in path:
                continue
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) not in wanted or match.group(1) in found:
                    continue
                depth = 0
                for brace in re.compile(r"[{}]").finditer(text, match.end() - 1):
                    depth += 1 if brace.group() == "{" else -1
                    if depth == 0:
                        break
                found[match.group(1)] = text[match.start():brace.end()]
    return found


def build_models(netlist, work):
    masters = {master for master, _ in netlist.cells.values()}
    files = []

    gates = sorted(master for master in masters if CLOCK_GATE.match(master))
    with open(os.path.join(work, "clock_gates.v"), "w") as handle:
        for master in gates:
            handle.write("`ASAP7_CLOCK_GATE(%s)\n" % master)
    files += [CLOCK_GATE_MODEL, os.path.join(work, "clock_gates.v")]

    # The kit's 256x128 model has a path delay that Icarus cannot parse, so that line is dropped.
    for master in sorted(masters & set(MACRO_MODELS)):
        target = os.path.join(work, os.path.basename(MACRO_MODELS[master]))
        with open(MACRO_MODELS[master]) as source, open(target, "w") as handle:
            handle.writelines(line for line in source if "*>" not in line)
        files.append(target)

    wanted = {master for master in masters if master not in MACRO_MODELS and not CLOCK_GATE.match(master)}
    found = liberty_cells(wanted)
    missing = sorted(wanted - set(found))
    if missing:
        raise Failure("no Liberty cell for " + ", ".join(missing))
    with open(os.path.join(work, "cells.lib"), "w") as handle:
        handle.write("library (scan_models) {\n%s\n}\n" % "\n".join(found[name] for name in sorted(found)))
    subprocess.run(["yosys", "-q", "-p", "read_liberty %s; write_verilog -noattr %s" % (
        os.path.join(work, "cells.lib"), os.path.join(work, "cells.v"))], check=True)
    files.append(os.path.join(work, "cells.v"))
    return files


# TESTBENCH
def write_testbench(netlist, chains, path, bits, seed):
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in ("clk", "pclk", "scan_in", "scan_out"):
            value = port
        elif port in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    longest = max(chain["flops"] for chain in chains)
    lengths = ", ".join("16'd%d" % chain["flops"] for chain in reversed(chains))
    parity = "".join(str(chain["parity"]) for chain in reversed(chains))
    on_pclk = "".join(str(int(chain["clock"] == "pclk")) for chain in reversed(chains))
    text = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int BITS = {bits};
  localparam logic [16*CHAINS-1:0] LENGTHS = {{{lengths}}};
  localparam logic [CHAINS-1:0] PARITY = {chains}'b{parity};
  localparam logic [CHAINS-1:0] ON_PCLK = {chains}'b{on_pclk};
  localparam real HALF = {half};

  logic clk = 1'b1;
  logic pclk = 1'b1;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] done;
  logic [CHAINS-1:0] pattern [0:BITS-1];
  int mismatches = 0;
  int unknowns = 0;

  {top} dut (
{connections}
  );

  // CLOCKS
  // Both shift at 100 MHz, pclk a quarter period behind clk.
  always #(HALF) clk = ~clk;

  initial begin
    #(HALF / 2);
    forever #(HALF) pclk = ~pclk;
  end

  // PATTERN
  initial begin
    logic [31:0] state;
    state = 32'd{seed};
    for (int index = 0; index < BITS; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[index] = state[CHAINS-1:0];
    end
  end

  // SHIFT AND COMPARE
  // A chain of n flops shows after cycle c the bit shifted in at cycle c - n + 1, inverted when the path inverts.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    localparam int LENGTH = LENGTHS[16*chain +: 16];
    wire shift_clock = ON_PCLK[chain] ? pclk : clk;
    logic data = 1'b0;
    logic finished = 1'b0;
    logic expected;
    int errors = 0;

    assign scan_in[chain] = data;
    assign done[chain] = finished;

    initial begin
      for (int cycle = 0; cycle < LENGTH + BITS; cycle++) begin
        @(negedge shift_clock);
        if (cycle >= LENGTH) begin
          expected = pattern[cycle - LENGTH][chain] ^ PARITY[chain];
          if ($isunknown(scan_out[chain]))
            unknowns++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        data = cycle < BITS ? pattern[cycle][chain] : 1'b0;
      end
      $display("chain %0d: %0d bits compared after %0d flops, %0d mismatches", chain, BITS, LENGTH, errors);
      mismatches += errors;
      finished = 1'b1;
    end
  end

  initial begin
    wait (&done);
    $display("SCAN SHIFT %s: %0d chains, %0d mismatches, %0d unknown", mismatches || unknowns ? "FAIL" : "PASS",
             CHAINS, mismatches, unknowns);
    $finish;
  end

  initial begin
    #({limit});
    $display("SCAN SHIFT FAIL: time-out");
    $finish;
  end

endmodule
""".format(chains=CHAIN_COUNT, bits=bits, lengths=lengths, parity=parity, on_pclk=on_pclk,
           half=SHIFT_PERIOD_NS / 2, top=netlist.top, connections=",\n".join(connections), seed=seed,
           limit=(longest + bits + 10) * SHIFT_PERIOD_NS)
    with open(path, "w") as handle:
        handle.write(text)


# SIMULATION
def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure("time-out after %d s: %s" % (timeout, " ".join(command[:3])))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise Failure("%s failed (exit %d), see %s\n%s" % (command[0], result.returncode, log, "".join(tail)))
    return time.time() - start


def simulate(args, files, work):
    testbench = os.path.join(work, "scan_shift_tb.sv")
    sources = [testbench, os.path.join(work, "netlist.v")] + files
    if args.simulator == "verilator":
        binary = os.path.join(work, "obj", "scan_shift")
        # The run takes a second, so the optimizations that take most of the compile time are off. Gate
        # optimization is off too: on run r11's netlist it stopped Verilator 5.046 with an internal error
        # (V3Gate.cpp:968, "Consumer doesn't match lhs of assign") on the SRAM model's array.
        build = ["verilator", "--binary", "-j", str(args.threads), "-fno-dfg", "-fno-gate", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
                 "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--x-assign", "unique", "--x-initial", "unique",
                 "--Mdir", os.path.join(work, "obj"), "-o", "scan_shift"] + sources
        # Verilator has two states, so unknown flop states start random and must be flushed like an X.
        execute = [binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed]
    else:
        binary = os.path.join(work, "scan_shift.vvp")
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources
        execute = ["vvp", "-n", binary]
    if shutil.which(build[0]) is None:
        raise Failure(build[0] + " not found")
    compile_time = run(build, os.path.join(work, "compile.log"), args.timeout)
    run_time = run(execute, os.path.join(work, "simulation.log"), args.timeout)
    with open(os.path.join(work, "simulation.log")) as handle:
        lines = handle.read().splitlines()
    report = [line for line in lines if line.startswith(("chain", "SCAN"))]
    return compile_time, run_time, report


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        start = time.time()
        netlist = Netlist(args.netlist, os.path.join(args.work, "netlist.v"))
        chains = trace(netlist)
        print("netlist %s: %d cells, %d scan flops, traced in %.0f s" % (
            args.netlist, len(netlist.cells), sum(chain["flops"] for chain in chains), time.time() - start))
        print("%-6s %-6s %7s %10s %7s" % ("chain", "clock", "flops", "inverters", "parity"))
        for index, chain in enumerate(chains):
            print("%-6d %-6s %7d %10d %7d" % (index, chain["clock"], chain["flops"], chain["inverters"], chain["parity"]))

        bits = max(chain["flops"] for chain in chains) + args.extra
        write_testbench(netlist, chains, os.path.join(args.work, "scan_shift_tb.sv"), bits, args.seed)
        files = build_models(netlist, args.work)
        compile_time, run_time, report = simulate(args, files, args.work)
        print("\n".join(report))
        print("%s: compile %.0f s, run %.0f s, pattern %d bits" % (args.simulator, compile_time, run_time, bits))
        if not report or not report[-1].startswith("SCAN SHIFT PASS"):
            raise Failure("shift simulation did not pass")
    except (Failure, OSError, subprocess.CalledProcessError) as error:
        print("SCAN SHIFT FAIL: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
