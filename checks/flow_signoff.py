#!/usr/bin/env python3
"""The flow's final slack against the sign-off's, endpoint by endpoint, at each corner."""

import argparse
import os
import statistics
import sys

CORNERS = ("slow", "typ", "fast")
SIDES = ("setup", "hold")


def fail(text):
    raise SystemExit(f"flow_signoff: {text}")


# SIGN-OFF SIDE
def signoff_corner_dirs(folder):
    dirs = {}
    for entry in sorted(os.listdir(folder)):
        corner = entry.split("_", 1)[0]
        if corner in CORNERS:
            if corner in dirs:
                fail(f"two {corner} corners in {folder}")
            dirs[corner] = os.path.join(folder, entry)
    missing = [corner for corner in CORNERS if corner not in dirs]
    if missing:
        fail(f"no {missing[0]} corner in {folder}")
    return dirs


def read_signoff(folder):
    """Worst slack of every endpoint, by corner and side, from the sign-off's timing facts."""
    found = {}
    for corner, path in signoff_corner_dirs(folder).items():
        facts = os.path.join(path, "sta.tsv")
        if not os.path.isfile(facts):
            fail(f"no {facts}")
        for side in SIDES:
            found[corner, side] = {}
        with open(facts) as lines:
            for number, line in enumerate(lines, 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6 or fields[1] not in ("max", "min"):
                    fail(f"{facts} line {number}: cannot read '{line.strip()}'")
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"{facts} line {number}: cannot read '{line.strip()}'")
                side = "setup" if fields[1] == "max" else "hold"
                ends = found[corner, side]
                ends[fields[5]] = min(slack, ends.get(fields[5], slack))
        for side in SIDES:
            if not found[corner, side]:
                fail(f"{facts} holds no {side} slack")
    return found


def worst(ends, count):
    return sorted(ends.items(), key=lambda item: item[1])[:count]


def write_asked(args):
    found = read_signoff(args.signoff)
    with open(args.out, "w") as out:
        for corner in CORNERS:
            for side in SIDES:
                for name, _ in worst(found[corner, side], args.count):
                    out.write(f"{corner}\t{side}\t{name}\n")


# FLOW SIDE
def read_flow(path):
    own = {(corner, side): {} for corner in CORNERS for side in SIDES}
    asked = {(corner, side): {} for corner in CORNERS for side in SIDES}
    heading = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                heading = heading or line[1:].strip()
                continue
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in ("own", "asked") or (fields[1], fields[2]) not in own:
                fail(f"{path} line {number}: cannot read '{line}'")
            table = own if fields[0] == "own" else asked
            if fields[4] in ("missing", "unconstrained"):
                table[fields[1], fields[2]][fields[3]] = fields[4]
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path} line {number}: cannot read '{line}'")
            previous = table[fields[1], fields[2]].get(fields[3])
            table[fields[1], fields[2]][fields[3]] = slack if not isinstance(previous, float) else min(previous, slack)
    if heading is None:
        fail(f"{path} has no heading")
    return heading, own, asked


# COMPARISON
def compare(args):
    signoff = read_signoff(args.signoff)
    heading, own, asked = read_flow(args.flow)
    lines = []
    summary = []
    for corner in CORNERS:
        for side in SIDES:
            ranked = worst(signoff[corner, side], args.count)
            if len(ranked) < args.count:
                fail(f"the sign-off has {len(ranked)} {side} endpoints at {corner}, not {args.count}")
            differences = []
            lost = []
            for rank, (name, slack) in enumerate(ranked, 1):
                flow = asked[corner, side].get(name)
                if not isinstance(flow, float):
                    lost.append(f"{name} ({flow or 'not asked'})")
                    continue
                differences.append((flow - slack, rank, name, slack, flow))
            if lost:
                fail(f"{corner} {side}: {len(lost)} of the sign-off's worst endpoints have no flow slack, {lost[0]} first")

            # The flow's own worst endpoints, looked up in the sign-off's facts.
            flow_worst = worst({name: value for name, value in own[corner, side].items() if isinstance(value, float)},
                               args.count)
            unseen = [name for name, _ in flow_worst if name not in signoff[corner, side]]
            within = sum(abs(item[0]) <= args.aim for item in differences)
            spread = [item[0] for item in differences]
            largest = max(differences, key=lambda item: abs(item[0]))
            kindest = max(item[0] for item in differences)
            flow_wns = min(value for _, value in flow_worst) if flow_worst else float("nan")
            summary.append(f"{corner:5} {side:5} {ranked[0][1]:+8.3f} {flow_wns:+8.3f} {statistics.mean(spread):+8.3f} "
                           f"{statistics.pstdev(spread):7.3f} {largest[0]:+8.3f} {kindest:+8.3f} {within:4d}/{len(differences)}")
            lines.append(f"\n{corner} {side}: largest difference {largest[0]:+.3f} ns at rank {largest[1]}, {largest[2]} "
                         f"(sign-off {largest[3]:+.3f}, flow {largest[4]:+.3f})")
            for difference, rank, name, slack, flow in sorted(differences, key=lambda item: -abs(item[0]))[:args.show]:
                lines.append(f"  {rank:4d} {slack:+8.3f} {flow:+8.3f} {difference:+8.3f}  {name}")
            if unseen:
                lines.append(f"  {len(unseen)} of the flow's worst {side} endpoints are not in the sign-off's facts, "
                             f"{unseen[0]} first")

    with open(args.report, "w") as report:
        report.write(f"{heading}\nagainst the sign-off's timing facts in {args.signoff}\n")
        report.write(f"Worst {args.count} endpoints of the sign-off at each corner and side; difference is flow less "
                     f"sign-off, in ns; largest is the difference of most size, highest the one where the flow reads "
                     f"most slack over the sign-off; aim {1000 * args.aim:.0f} ps.\n\n")
        report.write("corner side   signoff     flow     mean   stdev  largest  highest  within\n")
        report.write("\n".join(summary) + "\n")
        report.write("\n".join(lines) + "\n")
    print(open(args.report).read())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("asked", help="the sign-off's worst endpoints, for the flow to time")
    command.add_argument("--signoff", required=True, help="the sign-off's timing folder of the main mode")
    command.add_argument("--count", type=int, default=200)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="the comparison table")
    command.add_argument("--signoff", required=True)
    command.add_argument("--flow", required=True)
    command.add_argument("--count", type=int, default=200)
    command.add_argument("--aim", type=float, default=0.025)
    command.add_argument("--show", type=int, default=10)
    command.add_argument("--report", required=True)
    args = parser.parse_args()
    {"asked": write_asked, "compare": compare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
