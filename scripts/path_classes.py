# ---------------------------------------------------------------------------
# path_classes.py: setup and hold endpoints of sign-off timing by path class
# ---------------------------------------------------------------------------
# Usage: python3 scripts/path_classes.py [--within PS] [--mode MODE]
#            [--checks setup,hold] [--setup-corner SS] [--hold-corner FF]
#            [--prefix INSTANCE.]
#            LABEL=FOLDER[@SHIFT_PS] ...
#
# FOLDER is the output folder of a sign-off run. Setup rows are read from
# FOLDER/timing/MODE/SETUP_CORNER/sta.tsv and hold rows from
# FOLDER/timing/MODE/HOLD_CORNER/sta.tsv, one row per endpoint and path
# group; an endpoint of two groups keeps its worst row in each class.
# SHIFT_PS is added to every setup slack of that run: -129.2 puts a layout
# timed at 1,066.7 ps at 937.5 ps to first order, since a register-to-
# register or fixed-budget port path loses the whole difference of the
# periods. Hold slacks are not shifted. One folder may stand in several runs.
#
# Each endpoint falls in the first class of CLASSES whose rule it meets. For
# each check, class and run the table gives the endpoints, the worst slack,
# the endpoints within PS of that class's worst, and the endpoints with
# negative slack. With two runs or more, the last column is the worst slack
# of the last run less that of the run before it. --prefix takes a wrapping
# top's instance path (u_stepper. in lmm_stepper_f60) off every instance
# name before it is classed and listed.
#
# Exit status: 0 with the table printed; 2 on a bad input: a missing or
# empty file, a line of a kind that the script does not read, a slack row
# that does not parse, an endpoint in no class, a file without its closing
# 'end' row, a worst row that the slack rows do not give, or no slack row
# of a check.

import argparse
import os
import re
import sys

# Row kinds of sta.tsv that the script reads or passes over
SLACK_KIND = "slack"
WORST_KIND = "worst"
END_KIND = "end"
PASSED_KINDS = {"sdc", "call", "cell", "cell_arc", "clock", "loaded", "macro_pin", "nearest", "port",
                "reference", "register", "sink", "width"}

# Check of each slack row, by its side and check fields
CHECKS = {
    ("max", "setup"): "setup",
    ("max", "output setup"): "setup",
    ("min", "hold"): "hold",
    ("min", "output hold"): "hold",
}

# Ports and instances of the apb_pclk domain; every other name is on clk
APB_DOMAIN = re.compile(r"^(u_apb\.|u_reset\.u_apb_sync\.|apb_|scan_(in|out)\[0\]$)")
RESET_PORTS = {"rst_n", "apb_presetn"}

# Instance path of a wrapping top, taken off every name (--prefix)
name_prefix = ""


class BadInput(Exception):
    pass


# ---------------------------------------------------------------------------
# Endpoint and startpoint kinds
# ---------------------------------------------------------------------------

def is_port(name):
    return "/" not in name


def is_instance_pin(name):
    return re.match(r"^\S+/[A-Za-z_][\w\[\]]*$", name) is not None


def domain(name):
    if APB_DOMAIN.match(name):
        return "apb_pclk"
    return "clk"


def crosses(row):
    return domain(row["end"]) != domain(row["start"])


# ---------------------------------------------------------------------------
# Classes, in the order in which they take an endpoint
# ---------------------------------------------------------------------------

CLASSES = [
    ("scan_inputs", "scan inputs of the scan flops",
     lambda r: r["end"].endswith("/SI")),
    ("ready_gates", "stream-ready input to the output unit's clock gates",
     lambda r: r["start"] == "m_axis_fwd_tready" and re.match(r"^u_fwd_out\..*/ENA$", r["end"])),
    ("reset_crossing", "reset and crossing bounds",
     lambda r: r["start"] in RESET_PORTS or r["start"].startswith("u_reset.")
     or r["end"].startswith("u_reset.") or crosses(r)),
    ("sram_inputs", "SRAM address, data and enables (macro pins)",
     lambda r: ".u_macro/" in r["end"]),
    ("sram_read", "SRAM read data",
     lambda r: ".u_macro/" in r["start"]),
    ("drift_accumulators", "drift accumulators (one-cycle loop)",
     lambda r: re.match(r"^u_drift_(predictor|corrector)\.gen_factor\[\d+\]\.accumulator\[", r["end"])),
    ("factor_multipliers", "factor multipliers (u_update_*, u_drift_*)",
     lambda r: re.match(r"^u_(update|drift)_(predictor|corrector)\.", r["end"])),
    ("drift_weight", "drift-weight interpolation (u_dwu_*)",
     lambda r: re.match(r"^u_dwu_(predictor|corrector)\.", r["end"])),
    ("output_ports", "output ports",
     lambda r: r["output"]),
    ("input_ports", "other input ports",
     lambda r: is_port(r["start"]) and is_instance_pin(r["end"])),
    ("gate_enables", "other clock-gate enables",
     lambda r: r["end"].endswith("/ENA") and is_instance_pin(r["start"])),
    ("register_to_register", "other register-to-register",
     lambda r: r["end"].endswith("/D") and re.search(r"/QN?$", r["start"])),
    ("other", "other paths between instance pins",
     lambda r: is_instance_pin(r["end"]) and is_instance_pin(r["start"])),
]


def classify(row, where):
    for name, _title, rule in CLASSES:
        if rule(row):
            return name
    raise BadInput(f"{where}: endpoint {row['end']} from {row['start']} falls in no class")


# ---------------------------------------------------------------------------
# Reading one sta.tsv
# ---------------------------------------------------------------------------

def read_slacks(path, check):
    """Worst row of every class and endpoint of one check, from one sta.tsv."""
    if not os.path.isfile(path):
        raise BadInput(f"{path}: no such file")
    slacks = {}
    worst_row = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise BadInput(f"{where}: line after the 'end' row")
            if kind == END_KIND:
                ended = True
            elif kind == SLACK_KIND:
                row = parse_slack(fields, where)
                for side in ("end", "start"):
                    if name_prefix and row[side].startswith(name_prefix):
                        row[side] = row[side][len(name_prefix):]
                if row["check"] != check:
                    continue
                # One row per endpoint and path group: an endpoint of two
                # groups keeps its worst row in each class
                row["class"] = classify(row, where)
                key = (row["class"], row["end"])
                if key not in slacks or row["slack"] < slacks[key]["slack"]:
                    slacks[key] = row
            elif kind == WORST_KIND:
                side = {"setup": "max", "hold": "min"}[check]
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise BadInput(f"{where}: unparsed worst row: {line.strip()}")
                if fields[1] == side:
                    worst_row = to_ps(fields[2], where)
            elif kind in PASSED_KINDS:
                continue
            else:
                raise BadInput(f"{where}: unparsed line: {line.strip()[:120]}")
    if os.path.getsize(path) == 0:
        raise BadInput(f"{path}: empty file")
    if not ended:
        raise BadInput(f"{path}: no closing 'end' row, the file is cut short")
    if not slacks:
        raise BadInput(f"{path}: no {check} slack row")
    if worst_row is None:
        raise BadInput(f"{path}: no worst row of the {check} check")
    worst = min(row["slack"] for row in slacks.values())
    if abs(worst - worst_row) > 0.05:
        raise BadInput(f"{path}: worst {check} row {worst_row:.1f} ps, slack rows give {worst:.1f} ps")
    return slacks


def parse_slack(fields, where):
    if len(fields) != 7:
        raise BadInput(f"{where}: slack row with {len(fields)} fields, not 7")
    side, check_field, port_flag, slack, end, start = fields[1:]
    check = CHECKS.get((side, check_field))
    if check is None:
        raise BadInput(f"{where}: slack row of unknown check '{side} {check_field}'")
    if port_flag not in ("0", "1") or not end or not start:
        raise BadInput(f"{where}: unparsed slack row")
    return {
        "check": check,
        "output": check_field.startswith("output"),
        "slack": to_ps(slack, where),
        "end": end,
        "start": start,
    }


def to_ps(text, where):
    try:
        return float(text) * 1000.0
    except ValueError:
        raise BadInput(f"{where}: '{text}' is not a slack in ns")


# ---------------------------------------------------------------------------
# Class figures and the table
# ---------------------------------------------------------------------------

def class_figures(slacks, shift, within):
    figures = {}
    for name, _title, _rule in CLASSES:
        values = [row["slack"] + shift for row in slacks.values() if row["class"] == name]
        if not values:
            figures[name] = None
            continue
        worst = min(values)
        figures[name] = {
            "ends": len(values),
            "worst": worst,
            "near": sum(1 for value in values if value <= worst + within),
            "failing": sum(1 for value in values if value < 0.0),
        }
    return figures


def print_table(check, corner, mode, runs, tables, within):
    print(f"{check.capitalize()} at {corner}, mode {mode}: slack in ps; near = endpoints within "
          f"{within:g} ps of the class's worst; fail = endpoints under 0 ps")
    header = f"{'class':<22}"
    for label, _folder, _shift in runs:
        header += f" | {label:>31}"
    if len(runs) > 1:
        header += f" | {'difference':>10}"
    print(header)
    sub = f"{'':<22}"
    for _run in runs:
        sub += f" | {'ends':>6} {'worst':>8} {'near':>6} {'fail':>7}"
    if len(runs) > 1:
        sub += f" | {'worst':>10}"
    print(sub)
    for name, _title, _rule in CLASSES:
        line = f"{name:<22}"
        for run_figures in tables:
            cell = run_figures[name]
            if cell is None:
                line += f" | {'-':>6} {'-':>8} {'-':>6} {'-':>7}"
            else:
                line += f" | {cell['ends']:>6} {cell['worst']:>+8.1f} {cell['near']:>6} {cell['failing']:>7}"
        if len(runs) > 1:
            last, before = tables[-1][name], tables[-2][name]
            if last is None or before is None:
                line += f" | {'-':>10}"
            else:
                line += f" | {last['worst'] - before['worst']:>+10.1f}"
        print(line)
    print()


def print_worst(check, corner, mode, run, slacks, count):
    """The worst endpoints of one run, one row each, with class and startpoint."""
    label, _folder, shift = run
    rows = {}
    for row in slacks.values():
        if row["end"] not in rows or row["slack"] < rows[row["end"]]["slack"]:
            rows[row["end"]] = row
    ordered = sorted(rows.values(), key=lambda row: row["slack"])[:count]
    print(f"{len(ordered)} worst {check} endpoints of run {label} at {corner}, mode {mode}: slack in ps")
    for rank, row in enumerate(ordered, 1):
        slack = row["slack"] + (shift if check == "setup" else 0.0)
        print(f"  {rank:>3}  {slack:+8.1f}  {row['class']:<22} {row['start']} -> {row['end']}")
    print()


def parse_run(text):
    match = re.match(r"^([^=]+)=([^@]+)(@([-+]?\d+(\.\d+)?))?$", text)
    if not match:
        raise BadInput(f"run '{text}' is not LABEL=FOLDER or LABEL=FOLDER@SHIFT_PS")
    label, folder, shift = match.group(1), match.group(2), match.group(4)
    return label, folder, float(shift) if shift else 0.0


def main():
    parser = argparse.ArgumentParser(description="Sign-off endpoints by path class")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER[@SHIFT_PS]")
    parser.add_argument("--within", type=float, default=20.0, help="near band in ps (20)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--checks", default="setup,hold")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--list", type=int, default=0,
                        help="also list this many worst endpoints of the last run, with their class")
    parser.add_argument("--prefix", default="",
                        help="instance path of a wrapping top, taken off every name (u_stepper.)")
    args = parser.parse_args()
    global name_prefix
    name_prefix = args.prefix

    try:
        runs = [parse_run(text) for text in args.runs]
        checks = args.checks.split(",")
        for check in checks:
            if check not in ("setup", "hold"):
                raise BadInput(f"check '{check}' is neither setup nor hold")
        print("Classes:")
        for name, title, _rule in CLASSES:
            print(f"  {name:<22} {title}")
        print("Runs:")
        for label, folder, shift in runs:
            print(f"  {label:<14} {folder}, setup slacks {shift:+.1f} ps")
        print()
        for check in checks:
            corner = args.setup_corner if check == "setup" else args.hold_corner
            tables = []
            for _label, folder, shift in runs:
                path = os.path.join(folder, "timing", args.mode, corner, "sta.tsv")
                slacks = read_slacks(path, check)
                tables.append(class_figures(slacks, shift if check == "setup" else 0.0, args.within))
            print_table(check, corner, args.mode, runs, tables, args.within)
            if args.list > 0:
                print_worst(check, corner, args.mode, runs[-1], slacks, args.list)
    except BadInput as error:
        print(f"path_classes.py: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
