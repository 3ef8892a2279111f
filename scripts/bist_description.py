#!/usr/bin/env python3
# ==============================================================
#  bist_description.py   Memory BIST description from the design
# ==============================================================

import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--tap", required=True)
parser.add_argument("--mbist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--store", required=True)
parser.add_argument("--clock-mux", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--check-dir", required=True, help="output folder of the netlist BIST check")
parser.add_argument("--design", required=True)
parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    print(f"bist-description FAIL: {text}")
    sys.exit(1)


def search(pattern, text, what):
    match = re.search(pattern, text, re.S)
    if not match:
        fail(f"no {what} found")
    return match


def number(literal):
    size, base, digits = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", literal).groups()
    return int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])


try:
    layout = open(args.def_file).read()
    tap = open(args.tap).read()
    mbist = open(args.mbist).read()
    top = open(args.top).read()
    store = open(args.store).read()
    clock_mux = open(args.clock_mux).read()
    bench = open(args.bench).read()
    design = json.load(open(args.design))
except (OSError, ValueError) as error:
    fail(str(error))

# --------------------------------------------------------------
#  Memories
# --------------------------------------------------------------

units = float(search(r"UNITS DISTANCE MICRONS (\d+)", layout, "DEF units").group(1))
component = re.compile(r"^\s*- (\S+) " + re.escape(args.macro) + r" \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
memories = {}
for name, x, y, orientation in component.findall(layout):
    path = name.replace("\\", "")
    index = re.match(r"g_bank\[(\d+)\]\.", path)
    if not index:
        fail(f"memory {path} is not under g_bank")
    memories[int(index.group(1))] = (path, int(x) / units, int(y) / units, orientation)
if sorted(memories) != list(range(12)):
    fail(f"memories {sorted(memories)} found, 0 to 11 expected")

# Bank m reports on error line m, which the controller keeps as fail bit m
bank_loop = search(r"for \(genvar m = 0; m < 12; m\+\+\) begin : g_bank(.*?)\bend\b", top, "g_bank loop").group(1)
search(r"\.bist_error\s*\(bist_error\[m\]\)", bank_loop, "error line m of bank m")
search(r"dlu_mbist\s+u_mbist\s*\((?:(?!\);).)*\.fail\s*\(mbist_fail\)", top, "controller fail bits on mbist_fail")
search(r"dlu_tap\s+u_tap\s*\((?:(?!\);).)*\.mbist_fail\s*\(mbist_fail\)", top, "TAP fail bits on mbist_fail")
search(r"fail <= fail \| \(bist_error & bist_en\);", mbist, "fail bit m from error line m")

low_half = number(search(r"LOW_HALF\s*=\s*(\d+'[bdh][0-9a-fA-F_]+)", mbist, "LOW_HALF").group(1))
high_half = number(search(r"HIGH_HALF\s*=\s*(\d+'[bdh][0-9a-fA-F_]+)", mbist, "HIGH_HALF").group(1))
if low_half & high_half or (low_half | high_half) != 0xFFF:
    fail("the two halves do not split the twelve memories")

# --------------------------------------------------------------
#  March elements
# --------------------------------------------------------------

last_element = number(search(r"LAST_ELEMENT\s*=\s*(\d+'[bdh]\d+)", mbist, "LAST_ELEMENT").group(1))
down_line = search(r"assign down\s*=([^;]*);", mbist, "address order").group(1)
down = {number(value) for value in re.findall(r"element == (\d+'d\d+)", down_line)}
single_line = search(r"assign two_ops\s*=([^;]*);", mbist, "operation count").group(1)
single = {number(value) if "'" in value else last_element
          for value in re.findall(r"element != (\d+'d\d+|LAST_ELEMENT)", single_line)}
search(r"assign bist_data\s*=\s*element\[0\];", mbist, "write data element[0]")
search(r"expect_delayed\s*<=\s*bist_read & ~element\[0\];", mbist, "read expectation ~element[0]")
address_width = int(search(r"output logic \[(\d+):0\]\s+bist_addr", mbist, "address width").group(1)) + 1

elements = []
for element in range(last_element + 1):
    data = element & 1
    if element == 0:
        operations = [f"w{data}"]
    elif element in single:
        operations = [f"r{1 - data}"]
    else:
        operations = [f"r{1 - data}", f"w{data}"]
    order = "down" if element in down else "up"
    elements.append((element, order, operations))

march_c_minus = [["w0"], ["r0", "w1"], ["r1", "w0"], ["r0", "w1"], ["r1", "w0"], ["r0"]]
if [operations for _, _, operations in elements] != march_c_minus or down != {3, 4}:
    fail("the controller's elements are not March C-")

# --------------------------------------------------------------
#  TAP registers
# --------------------------------------------------------------

instructions = {}
for name, literal in re.findall(r"localparam logic \[3:0\] IR_(\w+)\s*=\s*(4'b[01]{4});", tap):
    instructions[name] = literal[3:]
if set(instructions) != {"IDCODE", "MBIST_CTRL", "MBIST_STATUS"}:
    fail(f"instructions {sorted(instructions)} found")
ir_width = int(search(r"logic \[(\d+):0\]\s+ir_shift;", tap, "instruction register width").group(1)) + 1
capture_ir = search(r"state == CAPTURE_IR\) begin\s*ir_shift <= IR_(\w+);", tap, "Capture-IR value").group(1)
search(r"ir_shift <= \{tdi, ir_shift\[\d+:1\]\};", tap, "Shift-IR towards bit 0")
idcode = number(search(r"IDCODE_VALUE\s*=\s*(32'h[0-9A-Fa-f_]+)", tap, "IDCODE value").group(1))
shift = search(r"state == SHIFT_DR\) begin\s*case \(ir\)(.*?)endcase", tap, "Shift-DR case").group(1)
idcode_width = int(search(r"IR_IDCODE:\s*begin\s*dr <= \{tdi, dr\[(\d+):1\]\}", shift, "IDCODE shift").group(1)) + 1
status_width = int(search(r"IR_MBIST_STATUS:\s*begin\s*dr\[(\d+):0\]", shift, "status shift").group(1)) + 1
search(r"default:\s*begin\s*dr\[0\] <= tdi;", shift, "one-bit default register")
capture = search(r"state == CAPTURE_DR\) begin\s*case \(ir\)(.*?)endcase", tap, "Capture-DR case").group(1)
search(r"IR_MBIST_STATUS:\s*begin\s*dr <= \{19'd0, mbist_fail & \{12\{done_sync\}\}, done_sync\};", capture, "status capture")
search(r"IR_MBIST_CTRL:\s*begin\s*dr <= \{31'd0, request\};", capture, "control capture")
search(r"default:\s*begin\s*dr <= '0;", capture, "one-bit default capture")
search(r"state == UPDATE_DR && ir == IR_MBIST_CTRL\) begin\s*request <= dr\[0\];", tap, "request set in Update-DR")
search(r"state == UPDATE_IR\) begin\s*ir <= ir_shift;", tap, "instruction set in Update-IR")
reset_ir = search(r"ir <= IR_(\w+);\s*end else if \(state == TEST_LOGIC_RESET\)", tap, "reset instruction").group(1)
search(r"assign request_rise = mbist_request & ~request_delayed;", store, "run start on a rising request")

# tdo is launched on the falling edge of tck outside test mode
search(r"dlu_clock_mux\s+u_tdo_clock\s*\(\s*\.clk_in\s*\(tck\)", tap, "tdo clock mux on tck")
search(r"always_ff @\(posedge tck_out or negedge trst_n\)(?:(?!end\s+endmodule).)*tdo <= tdo_next;", tap, "tdo register on tck_out")
search(r"\.A0\s*\(clk_inverted\)", clock_mux, "inverted clock outside test mode")
search(r"\.S\s*\(test_mode\)", clock_mux, "test_mode select")
bypass_codes = [format(code, "04b") for code in range(16) if format(code, "04b") not in instructions.values()]

# --------------------------------------------------------------
#  TAP controller
# --------------------------------------------------------------

state_names = {
    "TEST_LOGIC_RESET": "Test-Logic-Reset", "RUN_TEST_IDLE": "Run-Test/Idle",
    "SELECT_DR": "Select-DR-Scan", "CAPTURE_DR": "Capture-DR", "SHIFT_DR": "Shift-DR",
    "EXIT1_DR": "Exit1-DR", "PAUSE_DR": "Pause-DR", "EXIT2_DR": "Exit2-DR", "UPDATE_DR": "Update-DR",
    "SELECT_IR": "Select-IR-Scan", "CAPTURE_IR": "Capture-IR", "SHIFT_IR": "Shift-IR",
    "EXIT1_IR": "Exit1-IR", "PAUSE_IR": "Pause-IR", "EXIT2_IR": "Exit2-IR", "UPDATE_IR": "Update-IR",
}
transitions = {}
for state, high, low in re.findall(r"^\s*(\w+):\s*state_next = tms \? (\w+)\s*: (\w+);", tap, re.M):
    transitions[state] = {1: high, 0: low}
if set(transitions) != set(state_names) or any(target not in state_names for moves in transitions.values() for target in moves.values()):
    fail(f"TAP states {sorted(transitions)} are not the sixteen of IEEE 1149.1")


def moves(start, goal):
    """Shortest TMS sequence from one state to another."""
    paths = {start: []}
    queue = collections.deque([start])
    while queue:
        state = queue.popleft()
        if state == goal:
            return paths[state]
        for tms in (0, 1):
            target = transitions[state][tms]
            if target not in paths:
                paths[target] = paths[state] + [tms]
                queue.append(target)
    fail(f"no path from {start} to {goal}")


def visited(start, sequence):
    states = [start]
    for tms in sequence:
        states.append(transitions[states[-1]][tms])
    return states


# TMS at 1 for this many tck cycles reaches Test-Logic-Reset from any state
reset_cycles = 0
for state in transitions:
    current, count = state, 0
    while current != "TEST_LOGIC_RESET":
        current, count = transitions[current][1], count + 1
        if count > 16:
            fail(f"TMS at 1 does not lead from {state} to Test-Logic-Reset")
    reset_cycles = max(reset_cycles, count)

# --------------------------------------------------------------
#  Run length from the netlist check
# --------------------------------------------------------------

clean_log = os.path.join(args.check_dir, "clean.log")
clean_list = os.path.join(args.check_dir, "clean.f")
try:
    log_lines = open(clean_log).read().splitlines()
    listed = open(clean_list).read().split()
except OSError as error:
    fail(f"{error}; run make mbist-check on the netlist first")
figures = [int(match.group(1)) for line in log_lines if (match := re.fullmatch(r"FIGURE mbist_cycles (\d+)", line))]
if len(figures) != 1 or "MBIST PASS" not in log_lines:
    fail(f"{clean_log} holds {len(figures)} cycle figures and {'a' if 'MBIST PASS' in log_lines else 'no'} MBIST PASS")
cycles = figures[0]
if not any(os.path.isfile(path) and os.path.samefile(path, args.netlist) for path in listed):
    fail(f"{clean_list} does not simulate {args.netlist}")
if os.path.getmtime(args.netlist) > os.path.getmtime(clean_log):
    fail(f"{args.netlist} is newer than {clean_log}")
netlist_hash = hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()[:12]
cycle_limit = int(search(r"CYCLE_LIMIT\s*=\s*(\d+);", bench, "cycle limit of the bench").group(1))

periods = {clock["port"]: float(clock["period_ns"]) for clock in design.get("clocks", [])}
if not {"clk", "tck"} <= set(periods):
    fail(f"no clk and tck periods in {args.design}")
run_us = cycles * periods["clk"] / 1000
limit_tck = math.ceil(cycle_limit * periods["clk"] / periods["tck"])

# --------------------------------------------------------------
#  Document
# --------------------------------------------------------------

lines = []
out = lines.append


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    out(f".. table:: {title}")
    out("")
    out(rule)
    out("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    out(rule)
    for row in rows:
        out("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out(rule)
    out("")


def bits(sequence):
    return " ".join(str(bit) for bit in sequence)


def lsb_first(code):
    return [int(bit) for bit in reversed(code)]


def state_path(start, sequence):
    return " > ".join(state_names[state] for state in visited(start, sequence))


out(".. ============================================================")
out("..  dlu_bist.rst   Memory BIST of the DLU block")
out(".. ============================================================")
out("")
out("===============")
out("DLU Memory BIST")
out("===============")
out("")
out("This file is generated by ``scripts/bist_description.py`` from the routed")
out("layout, the RTL of the TAP, the BIST controller and the top level, and the")
out("output of the netlist BIST check. It is not edited by hand.")
out("")
out("1 Memories")
out("==========")
out("")
out(f"The block contains twelve two-port memories ({args.macro}) of")
out(f"{2 ** address_width} words. Memory number m is the macro of ``g_bank[m]``. Its error line is")
out("fail bit m of the controller and bit m + 1 of the status register. The table")
out("below gives each memory as placed, with its lower-left corner in microns, its")
out("half of the test and its status bit.")
out("")
rows = []
for index in range(12):
    path, x, y, orientation = memories[index]
    rows.append((index, f"``{path}``", f"{x:.2f}", f"{y:.2f}", orientation, 1 if low_half >> index & 1 else 2, index + 1))
table("Memories", ["Memory", "Instance", "x (um)", "y (um)", "Orient", "Half", "Status bit"], rows)
out("2 Algorithm")
out("===========")
out("")
out(f"The controller runs March C- on the memories of half 1 (mask 0x{low_half:03X}) and then on")
out(f"those of half 2 (mask 0x{high_half:03X}), all memories of a half in parallel. Every word is")
out("written with the all-zero or all-one background of the element. The table below")
out(f"lists the elements in order, over addresses 0 to {2 ** address_width - 1} (up) or {2 ** address_width - 1} to 0 (down).")
out("")
table("March elements", ["Element", "Order", "Operations"], [(element, order, ", ".join(operations)) for element, order, operations in elements])
operations = sum(len(operations) for _, _, operations in elements)
out(f"Each half takes {operations} operations a word. A read is compared two clock cycles after")
out("it is issued, and a mismatch sets the memory's fail bit until the next run starts.")
out("")
out("3 TAP Instructions")
out("==================")
out("")
out(f"The TAP has a {ir_width}-bit instruction register, which holds ``{reset_ir}`` after ``trst_n``")
out(f"and in Test-Logic-Reset. Capture-IR loads the code of ``{capture_ir}``. TMS and TDI are sampled")
out("on the rising edge of ``tck``. In functional mode ``tdo`` changes on the falling edge,")
out("so bit k of a register can be read on the rising edge that shifts TDI bit k in.")
out("Registers shift towards bit 0, which leaves first. The instructions are listed")
out("below.")
out("")
table("Instructions", ["Code", "Instruction", "Length", "Content"], [
    (f"``{instructions['IDCODE']}``", "IDCODE", idcode_width, f"0x{idcode:08X}, loaded in Capture-DR"),
    (f"``{instructions['MBIST_CTRL']}``", "MBIST_CTRL", 1, "run request, loaded in Capture-DR and set in Update-DR"),
    (f"``{instructions['MBIST_STATUS']}``", "MBIST_STATUS", status_width, "done and fail bits, loaded in Capture-DR"),
    ("others", "BYPASS", 1, "0 loaded in Capture-DR"),
])
out(f"BYPASS is selected by every other code ({', '.join(bypass_codes[:3])} ... {bypass_codes[-1]}).")
out("")
out("4 Status Register")
out("=================")
out("")
out("The status register is loaded in Capture-DR and shifted out bit 0 first. Its")
out("layout is given below. The fail bits read 0 until the run is done, and are valid")
out("in the same read that first shows done at 1, because both are taken from the")
out("synchronized done bit.")
out("")
table("MBIST_STATUS", ["Bit", "Name", "Meaning"],
      [(0, "done", "the last run has finished")] +
      [(index + 1, f"fail[{index}]", f"memory {index} (``{memories[index][0]}``) failed") for index in range(12)])

out("5 Run Sequence")
out("==============")
out("")
out("A run starts when the core sees the request rise, so a request left at 1 by a")
out("previous run must be written 0 first. The sequence below starts a run from")
out(f"Test-Logic-Reset, which ``trst_n`` or {reset_cycles} ``tck`` cycles with TMS at 1 reach from any")
out("state, and reads the result. TMS and TDI are listed in the order of the ``tck``")
out("cycles, and register values are shifted bit 0 first.")
out("")
ctrl, status = instructions["MBIST_CTRL"], instructions["MBIST_STATUS"]
to_shift_ir = moves("RUN_TEST_IDLE", "SHIFT_IR")
to_shift_dr = moves("RUN_TEST_IDLE", "SHIFT_DR")
from_exit_ir = moves("EXIT1_IR", "RUN_TEST_IDLE")
from_exit_dr = moves("EXIT1_DR", "RUN_TEST_IDLE")
to_idle = moves("TEST_LOGIC_RESET", "RUN_TEST_IDLE")
for sequence, goal in ((from_exit_ir, "UPDATE_IR"), (from_exit_dr, "UPDATE_DR")):
    if goal not in visited("EXIT1_IR" if goal == "UPDATE_IR" else "EXIT1_DR", sequence):
        fail(f"the way back to Run-Test/Idle passes no {state_names[goal]}")


def shift_tms(length):
    return [0] * (length - 1) + [1]


steps = [
    ("1", state_path("TEST_LOGIC_RESET", to_idle), bits(to_idle), bits([0] * len(to_idle)), "-", "leave reset"),
    ("2", state_path("RUN_TEST_IDLE", to_shift_ir), bits(to_shift_ir), bits([0] * len(to_shift_ir)), "-", ""),
    ("3", "Shift-IR > Exit1-IR", bits(shift_tms(ir_width)), bits(lsb_first(ctrl)), bits(lsb_first(instructions[capture_ir])),
     f"IR {ctrl} (MBIST_CTRL), {ir_width} bits"),
    ("4", state_path("EXIT1_IR", from_exit_ir), bits(from_exit_ir), bits([0] * len(from_exit_ir)), "-", "instruction set in Update-IR"),
    ("5", state_path("RUN_TEST_IDLE", to_shift_dr), bits(to_shift_dr), bits([0] * len(to_shift_dr)), "-", ""),
    ("6", "Shift-DR > Exit1-DR", "1", "1", "request", "DR 1, 1 bit"),
    ("7", state_path("EXIT1_DR", from_exit_dr), bits(from_exit_dr), bits([0] * len(from_exit_dr)), "-", "request set in Update-DR"),
    ("8", "Run-Test/Idle", "0 ...", "0 ...", "-", "wait for the run"),
    ("9", "as steps 2 to 4", "", bits(lsb_first(status)), "", f"IR {status} (MBIST_STATUS)"),
    ("10", state_path("RUN_TEST_IDLE", to_shift_dr), bits(to_shift_dr), bits([0] * len(to_shift_dr)), "-", "status loaded in Capture-DR"),
    ("11", "Shift-DR > Exit1-DR", bits(shift_tms(status_width)), bits([0] * status_width), "bits 0 to 12",
     f"DR {status_width} bits, done first, then fail[0] to fail[11]"),
    ("12", state_path("EXIT1_DR", from_exit_dr), bits(from_exit_dr), bits([0] * len(from_exit_dr)), "-", ""),
    ("13", "as steps 2 to 7", "", "", "", f"IR {ctrl}, DR 0: request cleared for the next run"),
]
out("The steps are listed below.")
out("")
table("Run sequence", ["Step", "TAP states", "TMS", "TDI", "TDO", "Effect"], steps)
out(f"Steps 10 to 12 can be repeated until done reads 1. Where they are not, the wait of")
out(f"step 8 must cover the run. On the routed netlist the run took {cycles:,} ``clk`` cycles")
out(f"({run_us:.1f} us at {periods['clk']} ns) from the rising ``tck`` edge into Update-DR to the return of")
out(f"``s_axis_tready``, with the block idle. The limit is {cycle_limit:,} cycles, which is {limit_tck}")
out(f"``tck`` cycles at {periods['tck']:g} ns, and traffic at the request delays the grant to the next")
out("packet boundary.")
out("")
out(f"The cycle count is the one that ``make mbist-check`` printed (``{clean_log}``)")
out(f"for ``{args.netlist}`` with SHA-256 {netlist_hash}.")
out("")

open(args.out, "w").write("\n".join(lines))
print(f"bist-description PASS: {args.out}, 12 memories, {len(elements)} March C- elements, "
      f"{len(instructions)} instructions and BYPASS, {cycles} cycles from {clean_log}")
