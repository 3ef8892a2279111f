#!/usr/bin/env python3
# ==============================================================
#  bist_description.py   Memory BIST description from the design
# ==============================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tap", required=True)
parser.add_argument("--mbist", required=True)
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
except OSError as error:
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
#  TAP
# --------------------------------------------------------------

instructions = {}
for name, literal in re.findall(r"localparam logic \[3:0\] IR_(\w+)\s*=\s*(4'b[01]{4});", tap):
    instructions[name] = literal[3:]
if set(instructions) != {"IDCODE", "MBIST_CTRL", "MBIST_STATUS"}:
    fail(f"instructions {sorted(instructions)} found")
idcode = number(search(r"IDCODE_VALUE\s*=\s*(32'h[0-9A-Fa-f_]+)", tap, "IDCODE value").group(1))
shift = search(r"state == SHIFT_DR\) begin\s*case \(ir\)(.*?)endcase", tap, "Shift-DR case").group(1)
idcode_width = int(search(r"IR_IDCODE:\s*begin\s*dr <= \{tdi, dr\[(\d+):1\]\}", shift, "IDCODE shift").group(1)) + 1
status_width = int(search(r"IR_MBIST_STATUS:\s*begin\s*dr\[(\d+):0\]", shift, "status shift").group(1)) + 1
search(r"default:\s*begin\s*dr\[0\] <= tdi;", shift, "one-bit default register")
search(r"IR_MBIST_STATUS:\s*begin\s*dr <= \{19'd0, mbist_fail & \{12\{done_sync\}\}, done_sync\};", tap, "status capture")
search(r"IR_MBIST_CTRL:\s*begin\s*dr <= \{31'd0, request\};", tap, "control capture")
reset_ir = search(r"ir <= IR_(\w+);\s*end else if \(state == TEST_LOGIC_RESET\)", tap, "reset instruction").group(1)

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


out(".. ============================================================")
out("..  dlu_bist.rst   Memory BIST of the DLU block")
out(".. ============================================================")
out("")
out("===============")
out("DLU Memory BIST")
out("===============")
out("")
out("This file is generated by ``scripts/bist_description.py`` from the routed")
out("layout and the RTL of the TAP and the BIST controller. It is not edited by hand.")
out("")
out("1 Memories")
out("==========")
out("")
out(f"The block contains twelve two-port memories ({args.macro}) of")
out(f"{2 ** address_width} words. Memory number m is the macro of ``g_bank[m]`` and owns fail")
out("bit m of the controller. The table below gives each memory as placed, with its")
out("lower-left corner in microns and its half of the test.")
out("")
rows = []
for index in range(12):
    path, x, y, orientation = memories[index]
    rows.append((index, f"``{path}``", f"{x:.2f}", f"{y:.2f}", orientation, 1 if low_half >> index & 1 else 2))
table("Memories", ["Memory", "Instance", "x (um)", "y (um)", "Orient", "Half"], rows)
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
out(f"The TAP has a 4-bit instruction register, which holds ``{reset_ir}`` after ``trst_n``")
out("and in Test-Logic-Reset. The instructions are listed below.")
out("")
table("Instructions", ["Code", "Instruction", "Length", "Content"], [
    (f"``{instructions['IDCODE']}``", "IDCODE", idcode_width, f"0x{idcode:08X}, loaded in Capture-DR"),
    (f"``{instructions['MBIST_CTRL']}``", "MBIST_CTRL", 1, "run request, set in Update-DR"),
    (f"``{instructions['MBIST_STATUS']}``", "MBIST_STATUS", status_width, "done and fail bits, loaded in Capture-DR"),
])
out("4 Status Register")
out("=================")
out("")
out("The status register is shifted out bit 0 first. Its layout is given below. The")
out("fail bits read 0 until the run is done.")
out("")
table("MBIST_STATUS", ["Bit", "Name", "Meaning"],
      [(0, "done", "the last run has finished")] +
      [(index + 1, f"fail[{index}]", f"memory {index} (``{memories[index][0]}``) failed") for index in range(12)])

open(args.out, "w").write("\n".join(lines))
print(f"bist-description PASS: {args.out}, 12 memories, {len(elements)} March C- elements, {len(instructions)} instructions")
