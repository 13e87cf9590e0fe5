# ---------------------------------------------------------------------------
# held_open_gate.py: the bad input of the SRAM edges check, a gate held open
# ---------------------------------------------------------------------------
# Usage: python3 tests/sram_edges/held_open_gate.py rtl DESIGN_JSON OUT_DIR
#        python3 tests/sram_edges/held_open_gate.py netlist NETLIST OUT_DIR
#
# Writes a copy of the design in which one SRAM clock gate is held open:
# the write clock gate of state macro 3, whose enable pin ENA is tied to 1,
# so that the macro's wclk rises at every edge of the core clock. The
# function is unchanged, since the macro writes only at an edge with its
# write enable at 1; only the check "edges against accesses" (make
# sram-edges-bad-f60) tells the copy from the design.
#
# rtl: copies the design file's RTL to OUT_DIR/rtl and writes
# OUT_DIR/files.f in the design file's order. lmm_ram_state is shared by the
# eight state macros, so its copy takes a parameter HELD_OPEN that ties its
# write gate's ENA to 1, and lmm_state sets it for macro 3 alone.
# netlist: copies NETLIST to OUT_DIR with the ENA pin of that one gate
# instance tied to 1'b1.
#
# Both write OUT_DIR/held_open.txt, the held-open pin as "PATH PIN", which
# sram_edges_verdict.py --held-open reads.
#
# Every edit must match its text exactly once, or the copy is refused. The
# repository's files are only read. Exit status: 0 with the copy written, 1
# when an edit does not match or a file is missing.

import json
import os
import re
import sys

# The held-open gate, its macro and pin as the check's table names them
HELD_MACRO = 3
GATE_PATH = f"u_stepper.u_state.gen_macro[{HELD_MACRO}].u_ram.gen_clock_gates.u_write_clock_gate"
MACRO_PATH = f"u_stepper.u_state.gen_macro[{HELD_MACRO}].u_ram.u_macro"
MACRO_PIN = "wclk"
GATE_CELL = "ICGx2_ASAP7_75t_"

# RTL edits, as (file, text before, text after)
RTL_EDITS = [
    ("rtl/lmm_ram_state.sv",
     "  parameter bit CLOCK_GATE = 1'b0\n",
     "  parameter bit CLOCK_GATE = 1'b0,\n"
     "  parameter bit HELD_OPEN  = 1'b0  // bad input of the SRAM edges check\n"),
    ("rtl/lmm_ram_state.sv",
     "      .ENA  (write_enable),\n",
     "      .ENA  (HELD_OPEN ? 1'b1 : write_enable),\n"),
    ("rtl/lmm_state.sv",
     "    lmm_ram_state #(\n      .CLOCK_GATE (SRAM_CLOCK_GATES)\n",
     "    lmm_ram_state #(\n      .CLOCK_GATE (SRAM_CLOCK_GATES),\n"
     f"      .HELD_OPEN  (m == {HELD_MACRO})\n"),
]


def fail(message):
    print(f"held_open_gate: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def replace_once(text, before, after, path):
    count = text.count(before)
    if count != 1:
        fail(f"{path}: the text to change occurs {count} times, not once: {before.strip()}")
    return text.replace(before, after)


# ---------------------------------------------------------------------------
# RTL copy
# ---------------------------------------------------------------------------

def copy_rtl(design_json, out_dir):
    with open(design_json) as handle:
        sources = json.load(handle)["files"]
    texts = {path: read_text(path) for path in sources}
    for path, before, after in RTL_EDITS:
        if path not in texts:
            fail(f"{path} is not in {design_json}")
        texts[path] = replace_once(texts[path], before, after, path)

    rtl_dir = os.path.join(out_dir, "rtl")
    os.makedirs(rtl_dir, exist_ok=True)
    listed = []
    for path in sources:
        target = os.path.join(rtl_dir, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(texts[path])
        listed.append(target)
    list_path = os.path.join(out_dir, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(listed) + "\n")
    return list_path


# ---------------------------------------------------------------------------
# Netlist copy
# ---------------------------------------------------------------------------

def copy_netlist(netlist, out_dir):
    text = read_text(netlist)

    # Each instance of the gate cell, from its cell name to its ';'. A flat
    # name is escaped, and a layout's netlist may also escape its brackets.
    statement = re.compile(rf"\b{GATE_CELL}\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL)
    found = [match for match in statement.finditer(text)
             if match.group(1).lstrip("\\").replace("\\", "") == GATE_PATH]
    if len(found) != 1:
        fail(f"{netlist}: {len(found)} instances of {GATE_CELL}* named {GATE_PATH}, not one")
    match = found[0]
    pins = match.group(2)
    enable = re.compile(r"\.ENA\s*\((.*?)\)", re.DOTALL)
    if len(enable.findall(pins)) != 1:
        fail(f"{netlist}: the gate {GATE_PATH} has no single ENA connection")
    pins = enable.sub(".ENA(1'b1)", pins)
    text = text[:match.start(2)] + pins + text[match.end(2):]

    os.makedirs(out_dir, exist_ok=True)
    target = os.path.join(out_dir, os.path.basename(netlist))
    with open(target, "w") as handle:
        handle.write(text)
    return target


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("rtl", "netlist"):
        fail("usage: held_open_gate.py rtl DESIGN_JSON OUT_DIR | netlist NETLIST OUT_DIR")
    kind, source, out_dir = sys.argv[1:]
    if kind == "rtl":
        written = copy_rtl(source, out_dir)
    else:
        written = copy_netlist(source, out_dir)
    with open(os.path.join(out_dir, "held_open.txt"), "w") as handle:
        handle.write(f"{MACRO_PATH} {MACRO_PIN}\n")
    print(f"held_open_gate: the bad input: {GATE_PATH} with ENA tied to 1, so {MACRO_PATH} {MACRO_PIN} "
          f"rises at every core clock edge; copy of {source} in {written}")


if __name__ == "__main__":
    main()
