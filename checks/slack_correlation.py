#!/usr/bin/env python3
"""Setup slack estimated from global routing against extracted slack, endpoint by endpoint."""

import argparse
import sys


def fail(text):
    raise SystemExit(f"slack_correlation: {text}")


def read_slacks(path):
    """Endpoints in file order, each with its slack in ns or the word that the timer gave in its place."""
    heading = None
    endpoints = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("#"):
                heading = heading or line[1:].strip()
                continue
            fields = line.split("\t")
            if len(fields) < 2:
                fail(f"{path} line {number}: cannot read '{line}'")
            name, value = fields[0], fields[1]
            if value in ("missing", "unconstrained"):
                endpoints.append((name, value))
                continue
            try:
                endpoints.append((name, float(value)))
            except ValueError:
                fail(f"{path} line {number}: cannot read '{line}'")
    if heading is None:
        fail(f"{path} has no heading")
    return heading, endpoints


def compare(args):
    extracted_heading, extracted = read_slacks(args.extracted)
    estimated_heading, estimated = read_slacks(args.estimated)
    if len(extracted) < args.count:
        fail(f"{args.extracted} holds {len(extracted)} endpoints, not the {args.count} worst")
    extracted = extracted[:args.count]
    if any(not isinstance(slack, float) for _, slack in extracted):
        fail(f"{args.extracted} holds an endpoint without a slack")
    if [slack for _, slack in extracted] != sorted(slack for _, slack in extracted):
        fail(f"{args.extracted} is not in order of slack")
    names = [name for name, _ in extracted]
    if len(set(names)) != len(names):
        fail(f"{args.extracted} names an endpoint twice")
    estimates = dict(estimated)
    if len(estimates) != len(estimated):
        fail(f"{args.estimated} names an endpoint twice")

    rows = []
    for rank, (name, slack) in enumerate(extracted, 1):
        estimate = estimates.get(name, "missing")
        if isinstance(estimate, float):
            difference = estimate - slack
            rows.append((rank, name, estimate, slack, difference, abs(difference) <= args.limit))
        else:
            rows.append((rank, name, estimate, slack, None, False))
    matched = [row for row in rows if row[4] is not None]
    unmatched = [row for row in rows if row[4] is None]
    within = [row for row in matched if row[5]]

    lines = []
    lines.append(f"{'PASS' if not unmatched else 'FAIL'} endpoints: {len(matched)} of the {args.count} worst extracted "
                 f"endpoints have an estimate, {len(unmatched)} unmatched")
    for rank, name, estimate, slack, _, _ in unmatched:
        reason = "not in the global-route database" if estimate == "missing" else "no timed path in the estimate"
        lines.append(f"FAIL endpoint {name}: extracted {slack:+.3f} ns, {reason}")
    if matched:
        differences = [row[4] for row in matched]
        largest = max(differences, key=abs)
        mean = sum(differences) / len(differences)
        mean_size = sum(abs(value) for value in differences) / len(differences)
        lines.append(f"{'PASS' if len(within) == len(matched) else 'FAIL'} correlation: {len(within)} of {len(matched)} "
                     f"matched endpoints within {args.limit:.2f} ns; largest difference {largest:+.3f} ns, mean "
                     f"{mean:+.3f} ns, mean size {mean_size:.3f} ns (estimated less extracted)")
    else:
        lines.append("FAIL correlation: no endpoint matched")
    failures = len(unmatched) + len(matched) - len(within)
    closing = (f"check-slack-correlation: {'PASS' if failures == 0 else 'FAIL'} "
               f"({failures} of {args.count} endpoints fail)")
    if args.figure_only:
        closing = f"figure only, no verdict: {failures} of {args.count} endpoints outside {args.limit:.2f} ns"

    worst = sorted(matched, key=lambda row: -abs(row[4]))[:10]
    table = [f"{'rank':>4} {'estimated':>9} {'extracted':>9} {'diff':>7}  endpoint"]
    table += [f"{rank:4d} {estimate:+9.3f} {slack:+9.3f} {difference:+7.3f}  {name}"
              for rank, name, estimate, slack, difference, _ in worst]

    print("\n".join(lines))
    print("ten largest differences, ns:")
    print("\n".join("  " + line for line in table))
    print(closing)

    with open(args.report, "w") as report:
        report.write(f"extracted: {args.extracted} ({extracted_heading})\n")
        report.write(f"estimated: {args.estimated} ({estimated_heading})\n")
        report.write(f"the {args.count} worst late endpoints of the extraction at the slow corner, limit {args.limit:.2f} ns; "
                     f"an endpoint without an estimate fails\n\n")
        report.write("\n".join(lines) + "\n\nten largest differences, ns:\n")
        report.write("\n".join("  " + line for line in table) + "\n\nevery endpoint, ns:\n")
        for rank, name, estimate, slack, difference, ok in rows:
            if difference is None:
                report.write(f"FAIL {rank:4d} {name} extracted {slack:+.3f} estimated {estimate}\n")
            else:
                report.write(f"{'PASS' if ok else 'FAIL'} {rank:4d} {name} extracted {slack:+.3f} "
                             f"estimated {estimate:+.3f} difference {difference:+.3f}\n")
        report.write(closing + "\n")
    return 0 if failures == 0 or args.figure_only else 1


def shift(args):
    """The estimated file with the changes of a test case: lines of RANK OFFSET or RANK drop."""
    _, extracted = read_slacks(args.extracted)
    changes = {}
    for line in open(args.case):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or not words[0].isdigit():
            fail(f"{args.case}: cannot read '{line.strip()}'")
        rank = int(words[0])
        if not 1 <= rank <= len(extracted):
            fail(f"{args.case}: rank {rank} is outside {args.extracted}")
        changes[extracted[rank - 1][0]] = (extracted[rank - 1][1], words[1])
    with open(args.estimated) as source, open(args.out, "w") as out:
        for line in source:
            name = line.split("\t")[0]
            if name in changes:
                slack, change = changes[name]
                if change == "drop":
                    continue
                line = f"{name}\t{slack + float(change):.4f}\tcase\n"
            out.write(line)
    for name, (_, change) in changes.items():
        print(f"{name}: " + ("taken out" if change == "drop" else f"estimate set to the extracted slack {change} ns"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    judge = commands.add_parser("compare", help="judge the estimate at the worst extracted endpoints")
    judge.add_argument("--extracted", required=True)
    judge.add_argument("--estimated", required=True)
    judge.add_argument("--count", type=int, required=True)
    judge.add_argument("--limit", type=float, required=True)
    judge.add_argument("--report", required=True)
    judge.add_argument("--figure-only", action="store_true", help="report the comparison without a verdict")
    broken = commands.add_parser("shift", help="an estimated file with the changes of a test case")
    broken.add_argument("--extracted", required=True)
    broken.add_argument("--estimated", required=True)
    broken.add_argument("--case", required=True)
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "compare":
        return compare(args)
    shift(args)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        fail(f"{error.filename}: {error.strerror}")
