#!/usr/bin/env python3
import argparse
import sys

# Timing-check notifiers of the kit's cell and macro models start unknown and hold no state
IGNORED = ("notifier",)


def first_values(path):
    """Signal names and their values at the first time stamp of a value change dump."""
    scope = []
    names = {}
    values = {}
    stamp = None
    with open(path) as dump:
        defining = True
        for line in dump:
            words = line.split()
            if not words:
                continue
            if defining:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
                elif words[0] == "$enddefinitions":
                    defining = False
                continue
            if words[0].startswith("#"):
                if stamp is not None and int(words[0][1:]) != stamp:
                    break
                stamp = int(words[0][1:])
            elif words[0][0] in "bBrR":
                values[words[1]] = words[0][1:]
            elif not words[0].startswith("$"):
                values[words[0][1:]] = words[0][0]
    if stamp is None:
        sys.exit(f"unknown_state: no values in {path}")
    return names, values, stamp


def main():
    parser = argparse.ArgumentParser(description="List unknown state of one instance that its twin does not have.")
    parser.add_argument("--instance", required=True, help="hierarchical name judged")
    parser.add_argument("--twin", required=True, help="hierarchical name of the instance compared with")
    parser.add_argument("--report", required=True)
    parser.add_argument("dump")
    arguments = parser.parse_args()

    names, values, stamp = first_values(arguments.dump)
    unknown = {"instance": set(), "twin": set()}
    seen = {"instance": 0, "twin": 0}
    for code, value in values.items():
        for name in names.get(code, []):
            for side, prefix in (("instance", arguments.instance + "."), ("twin", arguments.twin + ".")):
                if name.startswith(prefix):
                    seen[side] += 1
                    if any(bit in "xXzZ" for bit in value) and not name.endswith(IGNORED):
                        unknown[side].add(name[len(prefix):])
    if seen["instance"] == 0 or seen["twin"] == 0:
        sys.exit(f"unknown_state: {arguments.instance} or {arguments.twin} not in {arguments.dump}")

    extra = sorted(unknown["instance"] - unknown["twin"])
    with open(arguments.report, "w") as report:
        report.write(f"time {stamp / 1000.0:.1f} ns, {seen['instance']} signals of {arguments.instance}, "
                     f"{len(unknown['instance'])} unknown, {len(unknown['twin'])} unknown in {arguments.twin}\n")
        for name in sorted(unknown["instance"] & unknown["twin"]):
            report.write(f"both {name}\n")
        for name in extra:
            report.write(f"UNKNOWN {name}\n")
    print(f"unknown_state: {len(unknown['instance'])} unknown signals in {arguments.instance}, "
          f"{len(extra)} of them known in {arguments.twin}")
    for name in extra[:10]:
        print(f"unknown_state: UNKNOWN {name}")
    sys.exit(1 if extra else 0)


if __name__ == "__main__":
    main()
