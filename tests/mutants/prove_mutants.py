import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "mutants")
RTL = os.path.join(ROOT, "rtl")

MODULES = [os.path.basename(path)[:-3] for path in sorted(glob.glob(os.path.join(RTL, "*.sv")))]

# The fakeram_256x128 pins that the bank wrapper's instance connects, and their widths.
MACRO_PINS = {"rd_out": 128, "addr_in": 8, "we_in": 1, "wd_in": 128, "ce_in": 1}

# PROOFS
# Each mutation is a list of exact edits to one RTL file, and each edit must match exactly once.
# A proof expected to pass shows that the mutant changes no output of its unit. One expected to
# fail uses a mutant that does change an output, to show that the harness sees a difference.
# row_issue stuck at 1 for the shift of transpose buffer 2, as sign-off's draw mutates it
ROW_ISSUE_STUCK_HIGH = [
    ("    assign row_shift[x] = row_issue & (row_buffer == 2'(x));",
     "    assign row_shift[x] = ((x == 2) ? 1'b1 : row_issue) & (row_buffer == 2'(x));"),
]

PROOFS = [
    {
        "name": "bank_enable_stuck_high",
        "survivor": "enable_register stuck at 1 in sram_256x128 (bank A5)",
        "miter": "bank_enable_miter.sv",
        "files": ["bank_controller.sv", "sram_256x128.sv"],
        "file": "sram_256x128.sv",
        "edits": [
            ("read_returning <= enable_register & ~write_register;", "read_returning <= 1'b1 & ~write_register;"),
            (".ce_in   (enable_register & ~scan_mode)", ".ce_in   (1'b1 & ~scan_mode)"),
        ],
        "expect": "pass",
    },
    {
        "name": "bank_enable_stuck_low",
        "survivor": None,
        "miter": "bank_enable_miter.sv",
        "files": ["bank_controller.sv", "sram_256x128.sv"],
        "file": "sram_256x128.sv",
        "edits": [
            ("read_returning <= enable_register & ~write_register;", "read_returning <= 1'b0 & ~write_register;"),
            (".ce_in   (enable_register & ~scan_mode)", ".ce_in   (1'b0 & ~scan_mode)"),
        ],
        "expect": "fail",
    },
    {
        "name": "column_valid_reset_lost",
        "survivor": "reset of column_valid[1] stuck at 0 in dct_inverse",
        "miter": "inverse_miter.sv",
        "engine": "induction",
        "define": "INVARIANTS",
        "files": ["dct_inverse.sv"],
        "file": "dct_inverse.sv",
        "edits": [
            ("        column_valid[stage] <= 1'b0;", "        column_valid[stage] <= (stage == 1) ? column_valid[0] : 1'b0;"),
        ],
        "expect": "pass",
    },
    {
        "name": "column_valid_reset_high",
        "survivor": None,
        "miter": "inverse_miter.sv",
        "engine": "induction",
        "define": "INVARIANTS",
        "files": ["dct_inverse.sv"],
        "file": "dct_inverse.sv",
        "edits": [
            ("        column_valid[stage] <= 1'b0;", "        column_valid[stage] <= (stage == 1) ? 1'b1 : 1'b0;"),
        ],
        "expect": "fail",
    },
    {
        "name": "inflight_eof_written_in_reset",
        "survivor": "reset value of inflight_eof inverted in band_output",
        "miter": "band_miter.sv",
        "define": "INVARIANTS",
        "files": ["band_output.sv"],
        "file": "band_output.sv",
        "edits": [
            ("        inflight_eof[index] <= 1'b0;\n      end\n",
             "        inflight_eof[index] <= 1'b0;\n      end\n      inflight_eof[inflight_slot] <= group_eof;\n"),
        ],
        "expect": "pass",
    },
    {
        "name": "inflight_eof_inverted",
        "survivor": None,
        "miter": "band_miter.sv",
        "define": "INVARIANTS",
        "files": ["band_output.sv"],
        "file": "band_output.sv",
        "edits": [
            ("inflight_eof[inflight_slot] <= group_eof;", "inflight_eof[inflight_slot] <= ~group_eof;"),
        ],
        "expect": "fail",
    },
    {
        "name": "pix_valid_reset_inverted",
        "survivor": None,
        "miter": "band_miter.sv",
        "files": ["band_output.sv"],
        "file": "band_output.sv",
        "edits": [
            ("      pix_valid <= 1'b0;\n      pix_data <= 40'd0;", "      pix_valid <= 1'b1;\n      pix_data <= 40'd0;"),
        ],
        "expect": "fail",
    },
    {
        "name": "shifting_set_in_reset",
        "survivor": "'reset || start' stuck at 0 for the set of shifting[1] in stack_threshold",
        "miter": "stack_miter.sv",
        "define": "SHIFTING_ONLY",
        "files": ["stack_threshold.sv"],
        "file": "stack_threshold.sv",
        "edits": [
            ("        drain_slot[x] <= 4'd0;\n      end\n      else begin",
             "        drain_slot[x] <= 4'd0;\n        if (x == 1 && process_start && process_block == x) begin\n"
             "          shifting[x] <= 1'b1;\n        end\n      end\n      else begin"),
        ],
        "expect": "pass",
    },
    {
        "name": "input_valid_stuck_high",
        "survivor": None,
        "miter": "stack_miter.sv",
        "define": "SHIFTING_ONLY",
        "files": ["stack_threshold.sv"],
        "file": "stack_threshold.sv",
        "edits": [
            ("assign input_valid = (shifting[0] & (shift_count[0] < 5'd8))",
             "assign input_valid = 1'b1 | (shifting[0] & (shift_count[0] < 5'd8))"),
        ],
        "expect": "fail",
    },
    {
        "name": "row_issue_row_side",
        "survivor": "row_issue stuck at 1 for row_shift[2] in dct_inverse, the facts of the original that its proof assumes",
        "miter": "row_miter.sv",
        "define": "ROW_SIDE_ONLY",
        "files": ["dct_inverse.sv"],
        "file": "dct_inverse.sv",
        "edits": ROW_ISSUE_STUCK_HIGH,
        "expect": "pass",
    },
    {
        "name": "row_side_early_back_pressure",
        "survivor": None,
        "miter": "row_miter.sv",
        "define": "ROW_SIDE_ONLY EARLY_BACK_PRESSURE",
        "files": ["dct_inverse.sv"],
        "file": "dct_inverse.sv",
        "edits": ROW_ISSUE_STUCK_HIGH,
        "expect": "fail",
    },
    {
        "name": "row_issue_stuck_high",
        "survivor": "row_issue stuck at 1 for row_shift[2] in dct_inverse",
        "miter": "row_miter.sv",
        "engine": "induction",
        "define": "INVARIANTS",
        "files": ["dct_inverse.sv"],
        "file": "dct_inverse.sv",
        "edits": ROW_ISSUE_STUCK_HIGH,
        "expect": "pass",
    },
    {
        "name": "row_shift_buffer0_stuck_high",
        "survivor": None,
        "miter": "row_miter.sv",
        "engine": "induction",
        "frames": 40,
        "files": ["dct_inverse.sv"],
        "file": "dct_inverse.sv",
        "edits": [
            ("    assign row_shift[x] = row_issue & (row_buffer == 2'(x));",
             "    assign row_shift[x] = ((x == 0) ? 1'b1 : row_issue) & (row_buffer == 2'(x));"),
        ],
        "expect": "fail",
    },
]


class Failure(Exception):
    pass


# RTL COPIES
def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise Failure("%s: edit target found %d times, expected once: %r" % (where, count, old[:60]))
    return text.replace(old, new)


# Each clock gate becomes an enable on the registers of its gated clock. The kit's gate
# latches its enable while the clock is low, so at the rising edge it passes exactly the
# enable that a flip-flop enable would sample there.
GATE = re.compile(r"clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(\s*(\w+)\s*\)\s*,\s*\.enable\s*\((.*?)\)\s*,"
                  r"\s*\.test_enable\s*\((.*?)\)\s*,\s*\.gated_clk\s*\(\s*(\w+)\s*\)\s*\)\s*;", re.S)


def gates_to_enables(text, where):
    gated = {}

    def enable(match):
        _, clock, condition, test, output = match.groups()
        gated[output] = clock
        return "wire %s_enable = (%s) | (%s);" % (output, condition.strip(), test.strip())

    text = GATE.sub(enable, text)
    for output, clock in gated.items():
        text, count = re.subn(r"@\(\s*posedge\s+%s\s*\)" % output, "@(posedge %s) if (%s_enable)" % (clock, output), text)
        if count == 0:
            raise Failure("%s: no register on the gated clock %s" % (where, output))
    if "clock_gate" in text:
        raise Failure("%s: a clock gate is left that the pattern did not match" % where)
    return text


# The macro instance is replaced by ports of the wrapper, so that the harness can give both
# copies one abstract array.
MACRO = re.compile(r"fakeram_256x128\s+\w+\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)


def macro_to_ports(text, where):
    match = MACRO.search(text)
    if not match:
        raise Failure("%s: no fakeram_256x128 instance" % where)
    assigns = []
    ports = []
    for pin, expression in PIN.findall(match.group(1)):
        if pin == "clk":
            continue
        if pin not in MACRO_PINS:
            raise Failure("%s: unknown macro pin %s" % (where, pin))
        width = MACRO_PINS[pin]
        declaration = "logic [%d:0] macro_%s" % (width - 1, pin) if width > 1 else "logic macro_%s" % pin
        if pin == "rd_out":
            ports.append("input  " + declaration)
            assigns.append("assign %s = macro_rd_out;" % expression.strip())
        else:
            ports.append("output " + declaration)
            assigns.append("assign macro_%s = %s;" % (pin, expression.strip()))
    text = text[:match.start()] + "\n  ".join(assigns) + text[match.end():]
    header = re.search(r"\bmodule\s+\w+\s*\(", text)
    return text[:header.end()] + "\n  " + ",\n  ".join(ports) + "," + text[header.end():]


def prepare_copy(source, target, files, suffix):
    os.makedirs(target, exist_ok=True)
    for path in glob.glob(os.path.join(source, "*.svh")):
        shutil.copy(path, target)
    for name in files:
        path = os.path.join(target, name)
        with open(os.path.join(source, name)) as handle:
            text = handle.read()
        text = gates_to_enables(text, name)
        if name == "sram_256x128.sv":
            text = macro_to_ports(text, name)
        if suffix:
            text = re.sub(r"\b(%s)\b" % "|".join(MODULES), r"\1" + suffix, text)
        with open(path, "w") as handle:
            handle.write(text)


# PROOF RUN
# The harness is flattened to one AIG, prepared for model checking the way sby prepares it.
# ABC then decides whether any assertion can fail: dprove (register correspondence, induction,
# then PDR) by default, or a short BMC and one step of induction where the harness asserts an
# inductive invariant of its own. A proof may ask for a deeper BMC.
BASE_FRAMES = 4


def write_script(proof, work):
    files = [os.path.join("original", name) for name in proof["files"]]
    files += [os.path.join("mutant", name) for name in proof["files"]]
    files.append(os.path.join(HERE, proof["miter"]))
    top = proof["miter"][:-3]
    defines = "".join(" -D " + name for name in proof.get("define", "").split())
    steps = [
        "read_slang -Ioriginal %s%s --top %s" % (" ".join(files), defines, top),
        "prep -top %s" % top,
        "flatten",
        "memory_map",
        "opt -fast",
        "techmap",
        "opt -fast",
        # Out-of-range selects give X, taken as 0 in both copies alike. Both copies start from
        # all zeros, as sign-off's own mutant proofs do.
        "setundef -zero",
        "setundef -zero -init",
        "async2sync",
        "chformal -assume -early",
        "formalff -setundef -clk2ff -ff2anyinit",
        "chformal -live -fair -cover -remove",
        "opt_clean",
        "setundef -undriven -anyseq",
        "opt -full",
        "techmap",
        "opt -fast",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -I -B -zinit -no-startoffset -map proof.aim proof.aig",
    ]
    script = os.path.join(work, "proof.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(steps) + "\n")
    return script


def run(command, work, log, timeout):
    with open(os.path.join(work, log), "w") as handle:
        try:
            return subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write("\ntime-out after %d s\n" % timeout)
            return None


def run_proof(proof, args):
    work = os.path.join(args.work, proof["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    prepare_copy(RTL, os.path.join(work, "original"), proof["files"], "")
    mutated = os.path.join(work, "mutated_rtl")
    os.makedirs(mutated)
    for path in glob.glob(os.path.join(RTL, "*.sv*")):
        shutil.copy(path, mutated)
    target = os.path.join(mutated, proof["file"])
    with open(target) as handle:
        text = handle.read()
    for old, new in proof["edits"]:
        text = replace_once(text, old, new, proof["file"])
    with open(target, "w") as handle:
        handle.write(text)
    prepare_copy(mutated, os.path.join(work, "mutant"), proof["files"], "_mutant")

    start = time.time()
    script = write_script(proof, work)
    if run(["yosys", "-q", "-l", "yosys.log", "-s", script], work, "yosys.out", args.timeout) != 0:
        return "error", time.time() - start, os.path.join(work, "yosys.log")
    prepare = "read_aiger proof.aig; fold; strash; orpos; "
    frames = proof.get("frames", BASE_FRAMES)
    if proof.get("engine") == "induction":
        steps = [prepare + "bmc3 -F %d -v" % frames, prepare + "ind -F 2 -v"]
    else:
        steps = [prepare + "dprove -v"]
    log = os.path.join(work, "abc.log")
    for number, commands in enumerate(steps):
        run(["stdbuf", "-oL", "yosys-abc", "-c", commands], work, "abc%d.log" % number, args.timeout)
        with open(os.path.join(work, "abc%d.log" % number)) as handle:
            text = handle.read()
        with open(log, "a") as handle:
            handle.write(text)
        if re.search(r"Networks are not equivalent|was asserted in frame", text):
            return "fail", time.time() - start, log
        if "bmc3" in commands and "No output asserted in %d frames" % frames not in text:
            return "error", time.time() - start, log
    result = "pass" if "Networks are equivalent" in text else "error"
    return result, time.time() - start, log


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of mutants against the original unit")
    parser.add_argument("names", nargs="*", help="proofs to run, all by default")
    parser.add_argument("--work", default="/tmp/bm3d_ht_mutant_proofs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=4, help="proofs run at once, one core each")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    chosen = [proof for proof in PROOFS if not args.names or proof["name"] in args.names]
    if args.list or not chosen:
        for proof in PROOFS:
            print("%-32s expect %-4s %s" % (proof["name"], proof["expect"], proof["survivor"] or "check of the harness"))
        return 0 if chosen else 1
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            print("MUTANT PROOFS FAIL: %s not found" % tool)
            return 1

    def attempt(proof):
        try:
            return run_proof(proof, args)
        except (Failure, OSError) as error:
            return "error", 0.0, str(error)

    misses = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for proof, (result, seconds, log) in zip(chosen, pool.map(attempt, chosen)):
            good = result == proof["expect"]
            misses += not good
            print("%-32s %-5s expected %-4s %6.0f s  %s" % (proof["name"], result, proof["expect"], seconds,
                                                           "" if good else "MISS, see " + log), flush=True)
    print("MUTANT PROOFS %s: %d of %d as expected" % ("PASS" if not misses else "FAIL", len(chosen) - misses, len(chosen)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
