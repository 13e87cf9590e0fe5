#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slack_compare.py: flow setup slack against sign-off's, per endpoint
# ---------------------------------------------------------------------------
# Joins the flow's per-endpoint setup slack (slack_compare.tcl) with the
# sign-off timing facts of one mode and corner (sta.tsv) and prints the
# distribution of flow minus sign-off over sign-off's worst endpoints. A
# positive difference means the flow is optimistic. Exits 1 on an unparsed
# line, an empty input, or a worst sign-off endpoint that the flow's file
# does not hold.

import argparse
import math
import sys


class InputError(Exception):
    pass


def read_flow(path):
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
            endpoint, slack, _check, start = fields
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


def read_signoff(path):
    """Endpoint to (setup slack in ps, start point) from sign-off's facts."""
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{path}:{number}: unparsed slack line: {line.rstrip()!r}")
            _kind, side, _check, _port, slack, endpoint, start = fields
            if side != "max":
                continue
            try:
                value = float(slack) * 1000.0
            except ValueError:
                raise InputError(f"{path}:{number}: slack is no number: {slack!r}")
            if not math.isfinite(value):
                raise InputError(f"{path}:{number}: slack is not finite: {slack!r}")
            if endpoint not in slacks or value < slacks[endpoint][0]:
                slacks[endpoint] = (value, start)
    if not slacks:
        raise InputError(f"{path}: no setup slack line")
    return slacks


def percentile(values, share):
    """Linear interpolation between the closest ranks of sorted values."""
    position = share * (len(values) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return values[low] + (values[high] - values[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="flow TSV of slack_compare.tcl")
    parser.add_argument("signoff", help="sign-off sta.tsv of the same mode and corner")
    parser.add_argument("--worst", type=int, default=300, help="sign-off endpoints compared (300)")
    parser.add_argument("--outliers", type=int, default=15, help="most optimistic endpoints listed (15)")
    parser.add_argument("--joined", help="write the joined table to this TSV")
    options = parser.parse_args()

    if options.worst < 1:
        print(f"FAIL --worst must be 1 or more, got {options.worst}")
        return 1

    try:
        flow = read_flow(options.flow)
        signoff = read_signoff(options.signoff)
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

    if options.joined:
        with open(options.joined, "w") as table:
            table.write("endpoint\tflow_ps\tsignoff_ps\tdifference_ps\tflow_start\tsignoff_start\n")
            for row in sorted(rows, key=lambda row: row[3]):
                table.write(f"{row[1]}\t{row[2]:.3f}\t{row[3]:.3f}\t{row[0]:.3f}\t{row[4]}\t{row[5]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
