#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slack_compare.py: flow setup or hold slack against sign-off's
# ---------------------------------------------------------------------------
# Joins the flow's per-endpoint setup or hold slack (slack_compare.tcl) with
# the sign-off timing facts of one mode and corner (sta.tsv) and prints the
# distribution of flow minus sign-off over sign-off's worst endpoints. A
# positive difference means the flow is optimistic. --check hold compares
# hold (sign-off's min rows, the flow's hold file); setup is the default.
# --terms A B splits the slack difference of two flow runs that wrote
# SLACK_TERMS (a flow run against one with sign-off's parasitics, say) into
# launch clock, data path, capture clock, reconvergence credit, check time
# and the rest, each as its share of A minus B. Exits 1 on an unparsed
# line, an empty input, a flow row of the other check, or a worst sign-off
# endpoint that the flow's or a terms file does not hold.

import argparse
import math
import os
import sys

# The path classes of the sign-off record (scripts/path_classes.py)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import path_classes  # noqa: E402


# Check roles of the timer by the side of the analysis that times them
CHECK_SIDES = {
    "setup": "max",
    "output setup": "max",
    "recovery": "max",
    "gated setup": "max",
    "latch setup": "max",
    "data check setup": "max",
    "hold": "min",
    "output hold": "min",
    "removal": "min",
    "gated hold": "min",
    "latch hold": "min",
    "data check hold": "min",
}

# Side of the analysis by the compared check
SIDES = {"setup": "max", "hold": "min"}


class InputError(Exception):
    pass


def read_flow(path, side="max"):
    """Endpoint to (slack in ps, start point) from the flow's TSV."""
    slacks = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n")
        if header != "endpoint\tslack_ps\tcheck\tstartpoint":
            raise InputError(f"{path}:1: unexpected header: {header!r}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise InputError(f"{path}:{number}: expected 4 fields, got {len(fields)}")
            endpoint, slack, check, start = fields
            if CHECK_SIDES.get(check) != side:
                name = "setup" if side == "max" else "hold"
                raise InputError(f"{path}:{number}: check {check!r} is no {name} check")
            try:
                value = float(slack)
            except ValueError:
                raise InputError(f"{path}:{number}: slack is no number: {slack!r}")
            if not math.isfinite(value):
                raise InputError(f"{path}:{number}: slack is not finite: {slack!r}")
            # An endpoint in two path groups keeps its worse slack.
            if endpoint not in slacks or value < slacks[endpoint][0]:
                slacks[endpoint] = (value, start)
    if not slacks:
        raise InputError(f"{path}: no endpoint")
    return slacks


def read_signoff(path, side="max", checks=None):
    """Endpoint to (slack in ps, start point) of one side from sign-off's facts.

    checks, where given, takes each endpoint's check field (hold, output
    hold, ...) of its worst row."""
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{path}:{number}: unparsed slack line: {line.rstrip()!r}")
            _kind, row_side, check, _port, slack, endpoint, start = fields
            if row_side != side:
                continue
            try:
                value = float(slack) * 1000.0
            except ValueError:
                raise InputError(f"{path}:{number}: slack is no number: {slack!r}")
            if not math.isfinite(value):
                raise InputError(f"{path}:{number}: slack is not finite: {slack!r}")
            if endpoint not in slacks or value < slacks[endpoint][0]:
                slacks[endpoint] = (value, start)
                if checks is not None:
                    checks[endpoint] = check
    if not slacks:
        name = "setup" if side == "max" else "hold"
        raise InputError(f"{path}: no {name} slack line")
    return slacks


def percentile(values, share):
    """Linear interpolation between the closest ranks of sorted values."""
    position = share * (len(values) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return values[low] + (values[high] - values[low]) * (position - low)


TERMS_HEADER = "endpoint\tslack_ps\tlaunch_clock_ps\tdata_arrival_ps\tcapture_clock_ps\tcrpr_ps\tcheck_time_ps"


def read_terms(path):
    """Endpoint to its slack terms in ps (launch clock None for a port)."""
    terms = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n")
        if header != TERMS_HEADER:
            raise InputError(f"{path}:1: unexpected header: {header!r}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: expected 7 fields, got {len(fields)}")
            values = []
            for field in fields[1:]:
                if field == "" and len(values) == 1:
                    values.append(None)
                    continue
                try:
                    values.append(float(field))
                except ValueError:
                    raise InputError(f"{path}:{number}: term is no number: {field!r}")
            slack, launch, arrival, capture, crpr, check = values
            terms[fields[0]] = {"slack": slack, "launch": launch, "arrival": arrival,
                                "capture": capture, "crpr": crpr, "check": check}
    if not terms:
        raise InputError(f"{path}: no endpoint")
    return terms


def print_terms(endpoints, first, second, check):
    """Shares of first minus second slack: launch clock, data, capture, credit, check time, rest.

    Hold slack is arrival - capture - uncertainty - credit - check time,
    setup slack capture - uncertainty + credit - check time - arrival; the
    credit carries its sign."""
    sign = 1.0 if check == "hold" else -1.0
    shares = {name: [] for name in ("slack", "launch clock", "data path", "capture clock", "both clocks", "credit",
                                    "check time", "rest")}
    for endpoint in endpoints:
        a, b = first[endpoint], second[endpoint]
        total = a["slack"] - b["slack"]
        shares["slack"].append(total)
        if a["launch"] is not None and b["launch"] is not None:
            launch = sign * (a["launch"] - b["launch"])
            shares["launch clock"].append(launch)
        else:
            launch = 0.0
        data = sign * (a["arrival"] - b["arrival"]) - launch
        shares["data path"].append(data)
        capture = -sign * (a["capture"] - b["capture"])
        shares["capture clock"].append(capture)
        if a["launch"] is not None and b["launch"] is not None:
            shares["both clocks"].append(launch + capture)
        credit = -sign * (a["crpr"] - b["crpr"])
        shares["credit"].append(credit)
        check_time = -(a["check"] - b["check"])
        shares["check time"].append(check_time)
        shares["rest"].append(total - launch - data - capture - credit - check_time)
    print("slack terms, first minus second run, ps (positive: the first reads more slack):")
    print(f"  {'term':<14} {'ends':>5} {'min':>7} {'p5':>7} {'p50':>7} {'p95':>7} {'max':>7}")
    for name, values in shares.items():
        if not values:
            continue
        values = sorted(values)
        print(f"  {name:<14} {len(values):5d} {values[0]:+7.2f} {percentile(values, 0.05):+7.2f} "
              f"{percentile(values, 0.5):+7.2f} {percentile(values, 0.95):+7.2f} {values[-1]:+7.2f}")


def unprefixed(name, prefix):
    """A name without the instance prefix of a wrapping top (u_stepper. in the derivative)."""
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


def print_classes(rows, checks, prefix=""):
    """Flow minus sign-off by the path class of sign-off's start and end."""
    by_class = {}
    for row in rows:
        difference, endpoint, _flow, _signoff, _flow_start, signoff_start = row
        fields = {"end": unprefixed(endpoint, prefix), "start": unprefixed(signoff_start, prefix),
                  "output": checks[endpoint].startswith("output")}
        name = path_classes.classify(fields, endpoint)
        by_class.setdefault(name, []).append(difference)
    print("by path class: endpoints, flow - sign-off min / median / max in ps, optimistic by more than 2 ps")
    for name, _title, _rule in path_classes.CLASSES:
        if name not in by_class:
            continue
        values = sorted(by_class[name])
        print(f"  {name:<22} {len(values):6d}  {values[0]:+6.1f} / {percentile(values, 0.5):+6.1f} / "
              f"{values[-1]:+6.1f}  {sum(1 for value in values if value > 2.0):5d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="flow TSV of slack_compare.tcl")
    parser.add_argument("signoff", help="sign-off sta.tsv of the same mode and corner")
    parser.add_argument("--worst", type=int, default=300, help="sign-off endpoints compared (300)")
    parser.add_argument("--outliers", type=int, default=15, help="most optimistic endpoints listed (15)")
    parser.add_argument("--joined", help="write the joined table to this TSV")
    parser.add_argument("--check", choices=sorted(SIDES), default="setup", help="check compared (setup)")
    parser.add_argument("--classes", action="store_true",
                        help="also print the difference by path class (scripts/path_classes.py)")
    parser.add_argument("--class-prefix", default="",
                        help="instance prefix taken off the names before they are classed (u_stepper.)")
    parser.add_argument("--terms", nargs=2, metavar=("FIRST", "SECOND"),
                        help="also split FIRST minus SECOND slack by term (two SLACK_TERMS files)")
    options = parser.parse_args()

    if options.worst < 1:
        print(f"FAIL --worst must be 1 or more, got {options.worst}")
        return 1

    try:
        side = SIDES[options.check]
        flow = read_flow(options.flow, side)
        signoff_checks = {}
        signoff = read_signoff(options.signoff, side, signoff_checks)
    except (InputError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # Every endpoint of the flow's file must be one that sign-off times.
    strangers = [endpoint for endpoint in flow if endpoint not in signoff]
    if strangers:
        print(f"FAIL {len(strangers)} flow endpoints not in sign-off's file, first {strangers[0]}")
        return 1

    # Sign-off's worst endpoints, each of which the flow's file must hold.
    worst = sorted(signoff, key=lambda endpoint: signoff[endpoint][0])[: options.worst]
    missing = [endpoint for endpoint in worst if endpoint not in flow]
    if missing:
        print(f"FAIL {len(missing)} of sign-off's worst {len(worst)} endpoints not in the flow's file, "
              f"first {missing[0]} (sign-off {signoff[missing[0]][0]:.1f} ps); write more endpoints")
        return 1

    rows = []
    for endpoint in worst:
        flow_slack, flow_start = flow[endpoint]
        signoff_slack, signoff_start = signoff[endpoint]
        rows.append((flow_slack - signoff_slack, endpoint, flow_slack, signoff_slack, flow_start, signoff_start))

    differences = sorted(row[0] for row in rows)
    count = len(differences)
    print(f"endpoints compared: {count} (sign-off's worst, {signoff[worst[0]][0]:.1f} to {signoff[worst[-1]][0]:.1f} ps)")
    print(f"flow worst: {min(row[2] for row in rows):.1f} ps, sign-off worst: {min(row[3] for row in rows):.1f} ps")
    print("flow - sign-off, ps:")
    print(f"  min     {differences[0]:8.1f}")
    for share in (0.05, 0.25, 0.50, 0.75, 0.95):
        print(f"  p{int(share * 100):<6d}{percentile(differences, share):8.1f}")
    print(f"  max     {differences[-1]:8.1f}")
    print(f"  mean    {sum(differences) / count:8.1f}")
    for limit in (2.0, 5.0, 10.0):
        optimistic = sum(1 for value in differences if value > limit)
        print(f"  optimistic by more than {limit:4.0f} ps: {optimistic}")
    same_start = sum(1 for row in rows if row[4] == row[5])
    print(f"same start point: {same_start} of {count}")

    print(f"most optimistic {options.outliers}:")
    for row in sorted(rows, reverse=True)[: options.outliers]:
        print(f"  {row[0]:+7.1f}  flow {row[2]:7.1f}  sign-off {row[3]:7.1f}  {row[1]}  from {row[5]}")

    if options.classes:
        try:
            print_classes(rows, signoff_checks, options.class_prefix)
        except path_classes.BadInput as error:
            print(f"FAIL {error}")
            return 1

    if options.terms:
        try:
            first = read_terms(options.terms[0])
            second = read_terms(options.terms[1])
        except (InputError, OSError) as error:
            print(f"FAIL {error}")
            return 1
        for path, terms in zip(options.terms, (first, second)):
            missing = [endpoint for endpoint in worst if endpoint not in terms]
            if missing:
                print(f"FAIL {len(missing)} of the compared endpoints not in {path}, first {missing[0]}")
                return 1
        print_terms(worst, first, second, options.check)

    if options.joined:
        with open(options.joined, "w") as table:
            table.write("endpoint\tflow_ps\tsignoff_ps\tdifference_ps\tflow_start\tsignoff_start\n")
            for row in sorted(rows, key=lambda row: row[3]):
                table.write(f"{row[1]}\t{row[2]:.3f}\t{row[3]:.3f}\t{row[0]:.3f}\t{row[4]}\t{row[5]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
