# ---------------------------------------------------------------------------
# sram_edges_verdict.py: edges against accesses over the steady window
# ---------------------------------------------------------------------------
# Usage: python3 tests/sram_edges/sram_edges_verdict.py EVENTS LOG PINS [--held-open FILE]
#
# The check "edges against accesses" of the specification, section 12.8,
# judged on the files of one workload run of run_sram_edges.tcl: EVENTS, the
# watch's events (tests/sram_edges/lmm_sram_edges_watch.sv), and LOG, the
# bench's log, whose lines "FIGURE steady_from_ns X" and "FIGURE
# steady_to_ns Y" give the workload's steady window.
#
# For each watched clock pin the script counts, at times within [X, Y]
# (ns as the bench prints them, to 0.1 ns), the rising edges at the pin and
# the accesses of its port, and prints one table row a pin. The simulation
# runs without delays, so a gated edge comes at the time of the core clock
# edge that it passes: each edge is paired with the access at its own time.
# An extra edge is one with no access at its time, a missed access one with
# no edge at its time. The check passes when every pin has as many edges as
# accesses and no extra edge or missed access. It fails on a pin with an
# extra edge or a missed access, on an unknown value at a pin's edge or at
# its enable within the window, and it cannot pass when the window is
# missing, repeated or empty, when an events line does not parse, when the
# run watched other than PINS pins, or when the window holds no access at
# all.
#
# With --held-open FILE the run is of the bad input, a copy whose gate ahead
# of one pin is held open; FILE, which held_open_gate.py writes with the
# copy, names that pin as "PATH PIN" (PATH is the macro instance below the
# bench's device, as the table prints it). The script then passes only
# when the check fails at that pin alone, with extra edges, and on nothing
# else.
#
# Exit status: 0 pass, 1 fail.

import argparse
import collections
import re
import sys

VERDICT = "sram-edges"


def stop(reason):
    """A check that cannot judge fails."""
    print(f"{VERDICT}: FAIL: {reason}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Window from the bench's log
# ---------------------------------------------------------------------------

def read_window(log_path):
    figures = {"steady_from_ns": [], "steady_to_ns": []}
    try:
        with open(log_path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        stop(f"cannot read the log {log_path}: {error}")
    for line in lines:
        match = re.match(r"FIGURE (steady_from_ns|steady_to_ns) (\S+)\s*$", line.strip())
        if match:
            try:
                figures[match.group(1)].append(float(match.group(2)))
            except ValueError:
                stop(f"unparsed window figure in {log_path}: {line.strip()}")
    for name, values in figures.items():
        if len(values) != 1:
            stop(f"{log_path} holds {len(values)} lines 'FIGURE {name}', not one")
    start_ns = figures["steady_from_ns"][0]
    end_ns = figures["steady_to_ns"][0]
    if not start_ns < end_ns:
        stop(f"the steady window {start_ns} ns to {end_ns} ns is empty")
    return start_ns, end_ns


# ---------------------------------------------------------------------------
# Events of the watches
# ---------------------------------------------------------------------------

def macro_name(watch_path):
    """The macro instance below the bench's device, from the watch's path.
    A netlist's flat instance name is escaped; its backslash and the
    trailing blank are dropped, so that the RTL and a netlist read alike."""
    path = watch_path.replace("\\", "").replace(" ", "")
    path = path.rsplit(".", 1)[0]
    prefix = "lmm_tb.dut."
    if path.startswith(prefix):
        path = path[len(prefix):]
    return path


def read_events(events_path, start_ps, end_ps):
    pins = {}
    try:
        handle = open(events_path)
    except OSError as error:
        stop(f"cannot read the events {events_path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "PIN" and fields[1].isdigit():
                index = int(fields[1])
                if index in pins:
                    stop(f"{events_path}:{number}: pin {index} is listed twice")
                pins[index] = {"macro": macro_name(" ".join(fields[2:-1])), "pin": fields[-1],
                               "edges": collections.Counter(), "accesses": collections.Counter(),
                               "unknown": 0}
                continue
            if len(fields) not in (3, 4) or fields[0] not in ("E", "A", "X") \
                    or not fields[1].isdigit() or not fields[2].isdigit():
                stop(f"{events_path}:{number}: unparsed line: {line.strip()}")
            index = int(fields[1])
            if index not in pins:
                stop(f"{events_path}:{number}: event of pin {index}, which no PIN line lists")
            time_ps = int(fields[2])
            if not start_ps <= time_ps <= end_ps:
                continue
            if fields[0] == "E":
                pins[index]["edges"][time_ps] += 1
            elif fields[0] == "A":
                pins[index]["accesses"][time_ps] += 1
            else:
                pins[index]["unknown"] += 1
    return pins


# ---------------------------------------------------------------------------
# Table and verdict
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SRAM clock edges against port accesses")
    parser.add_argument("events")
    parser.add_argument("log")
    parser.add_argument("pins", type=int)
    parser.add_argument("--held-open", metavar="FILE")
    arguments = parser.parse_args()

    start_ns, end_ns = read_window(arguments.log)
    start_ps = round(start_ns * 1000.0)
    end_ps = round(end_ns * 1000.0)
    pins = read_events(arguments.events, start_ps, end_ps)

    # Counts, and the edges and accesses left without a partner at their time
    for entry in pins.values():
        entry["extra"] = sum((entry["edges"] - entry["accesses"]).values())
        entry["missed"] = sum((entry["accesses"] - entry["edges"]).values())
        entry["edges"] = sum(entry["edges"].values())
        entry["accesses"] = sum(entry["accesses"].values())

    print(f"{VERDICT}: steady window {start_ns:.1f} ns to {end_ns:.1f} ns ({arguments.log})")
    width = max([len(entry["macro"]) for entry in pins.values()] + [len("Macro instance")])
    print(f"{'Macro instance':<{width}}  {'Pin':<4}  {'Edges':>8}  {'Accesses':>8}  {'Extra':>6}  "
          f"{'Missed':>6}  {'Unknown':>7}  Result")
    faults = []
    for index in sorted(pins, key=lambda index: (pins[index]["macro"], pins[index]["pin"])):
        entry = pins[index]
        results = []
        if entry["unknown"] > 0:
            results.append(f"{entry['unknown']} unknown values")
        if entry["extra"] > 0:
            results.append(f"{entry['extra']} extra edges")
        if entry["missed"] > 0:
            results.append(f"{entry['missed']} missed accesses")
        result = ", ".join(results) if results else "equal"
        if results:
            faults.append((entry["macro"], entry["pin"], result))
        print(f"{entry['macro']:<{width}}  {entry['pin']:<4}  {entry['edges']:>8}  {entry['accesses']:>8}  "
              f"{entry['extra']:>6}  {entry['missed']:>6}  {entry['unknown']:>7}  {result}")
    edges = sum(entry["edges"] for entry in pins.values())
    accesses = sum(entry["accesses"] for entry in pins.values())
    print(f"{'Total':<{width}}  {'':<4}  {edges:>8}  {accesses:>8}")

    # The check's own verdict
    reasons = []
    if len(pins) != arguments.pins:
        reasons.append(f"{len(pins)} pins watched, not {arguments.pins}")
    if accesses == 0:
        reasons.append("no access in the window")
    for macro, pin, result in faults:
        reasons.append(f"{macro} {pin}: {result}")
    for reason in reasons:
        print(f"{VERDICT}: FAIL: {reason}")
    if reasons:
        print(f"{VERDICT}: FAIL, {len(faults)} of {len(pins)} pins differ, {edges} edges and {accesses} accesses")
    else:
        print(f"{VERDICT}: PASS, {len(pins)} of {arguments.pins} pins with edges equal to accesses, "
              f"{edges} edges and {accesses} accesses")

    # The bad input: the check must fail at the held-open pin alone
    if arguments.held_open is not None:
        try:
            with open(arguments.held_open) as handle:
                path, pin = handle.read().split()
        except (OSError, ValueError) as error:
            stop(f"cannot read the held-open pin from {arguments.held_open}: {error}")
        expected = [(path, pin)]
        extra_edges = [(macro, name) for macro, name, result in faults if re.fullmatch(r"\d+ extra edges", result)]
        if len(pins) == arguments.pins and accesses > 0 and extra_edges == expected and len(faults) == 1:
            print(f"{VERDICT}-bad: PASS: the check fails on the bad input, the gate of {path} {pin} held open, "
                  f"at that pin alone")
            sys.exit(0)
        print(f"{VERDICT}-bad: FAIL: the check does not fail at {path} {pin} alone on the bad input")
        sys.exit(1)

    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
