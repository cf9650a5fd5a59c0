#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

GENERATOR = "checks/margin_table.py"

# STAGES
# folder, title, report, flow script, database written
STAGES = [
    ("place", "Placement", "timing.rpt", "place.tcl", "place.odb"),
    ("cts", "Clock tree", "timing.rpt", "cts.tcl", "cts.odb"),
    ("route", "Global route", "global_timing.rpt", "route.tcl", "route.odb"),
    ("finish", "Finish", "timing.rpt", "finish.tcl", "final.odb"),
]
NUMBER = r"-?\d+(?:\.\d+)?"


class Problems(list):
    def add(self, where, text):
        self.append(f"{where}: {text}")


def read_text(path, where, problems):
    if not os.path.isfile(path):
        problems.add(where, f"no report at {path}")
        return None
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if not text.strip():
        problems.add(where, f"empty report {path}")
        return None
    return text


# FLOW SETTINGS
def flow_margins(config_path, problems):
    text = read_text(config_path, "settings", problems)
    margins = {}
    for key in ("setup_margin", "hold_margin"):
        match = text and re.search(rf"^\s*set\s+fbc\({key}\)\s+({NUMBER})\b", text, re.M)
        if match:
            margins[key] = float(match.group(1))
        else:
            problems.add("settings", f"fbc({key}) not found in {config_path}")
    return margins


def sdc_uncertainty(sdc_path, problems):
    text = read_text(sdc_path, "constraints", problems)
    found = {}
    for kind in ("setup", "hold"):
        values = set(re.findall(rf"^\s*set_clock_uncertainty\s+-{kind}\s+({NUMBER})\s", text or "", re.M))
        if len(values) != 1:
            problems.add("constraints", f"{len(values)} different {kind} uncertainties in {sdc_path}, one expected")
        else:
            found[kind] = float(values.pop())
    return found


# REPAIR AIMS
# The margin each stage's repair is given, read from its script: a
# repair_timing call for setup or hold with no margin aims at zero slack.
def repair_aims(script_path, margins, where, problems):
    text = read_text(script_path, where, problems)
    aims = {}
    for line in (text or "").splitlines():
        line = line.split("#", 1)[0].strip()
        if not re.match(r"repair_timing\b", line):
            continue
        words = line.split()
        kinds = [kind for kind in ("setup", "hold") if f"-{kind}" in words] or ["setup", "hold"]
        for kind in kinds:
            value = 0.0
            if f"-{kind}_margin" in words:
                given = words[words.index(f"-{kind}_margin") + 1] if words[-1] != f"-{kind}_margin" else ""
                setting = re.fullmatch(r"\$(?:::)?fbc\((\w+)\)", given)
                if setting and setting.group(1) in margins:
                    value = margins[setting.group(1)]
                elif re.fullmatch(NUMBER, given):
                    value = float(given)
                else:
                    problems.add(where, f"repair margin '{given}' not understood in {script_path}")
                    continue
            aims[kind] = value
    return aims


# STAGE REPORTS
def stage_report(path, where, problems):
    text = read_text(path, where, problems)
    if text is None:
        return None
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    head = re.fullmatch(r"(?:corner (\w+), )?(.+ parasitics), (ideal|propagated) clocks", lines[0])
    if not head:
        problems.add(where, f"unparsed first line of {path}: '{lines[0]}'")
        return None
    found = {"corner": head.group(1), "parasitics": head.group(2), "clocks": head.group(3)}
    for line in lines[1:]:
        pair = re.fullmatch(rf"(setup|hold) wns ({NUMBER}) ns, tns ({NUMBER}) ns(?: \(([\w ]+)\))?", line)
        single = re.fullmatch(rf"(wns|tns) ({NUMBER}) ns", line)
        corner = re.fullmatch(rf"(setup|hold) (slow|typ|fast) wns ({NUMBER}) ns, tns ({NUMBER}) ns", line)
        if corner:
            found.setdefault("corners", {})[(corner.group(1), corner.group(2))] = (float(corner.group(3)), float(corner.group(4)))
        elif pair:
            kind = pair.group(1)
            found[kind] = (float(pair.group(2)), float(pair.group(3)))
            found[f"{kind}_corner"] = pair.group(4) or found["corner"]
        elif single:
            found[single.group(1)] = float(single.group(2))
        else:
            problems.add(where, f"unparsed line in {path}: '{line}'")
    # The placement report gives setup alone, on two lines.
    if "setup" not in found and "wns" in found and "tns" in found:
        found["setup"] = (found["wns"], found["tns"])
        found["setup_corner"] = found["corner"]
    if "setup" not in found:
        problems.add(where, f"no setup WNS and TNS in {path}")
        return None
    return found


# SIGN-OFF REPORT
def signoff_report(path, problems):
    text = read_text(path, "signoff", problems)
    if text is None:
        return None
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        problems.add("signoff", f"{path} is not JSON ({error})")
        return None
    checks = report.get("checks")
    if not isinstance(checks, dict) or "slack" not in checks or "slack" in report.get("not_run", []):
        problems.add("signoff", f"{path} holds no slack check (run it with --only slack or in full)")
        return None
    figures = dict(report.get("figures") or {})
    figures.update(checks["slack"].get("figures") or {})
    found = {"verdict": report.get("verdict"), "inputs": report.get("inputs") or {}}
    # A figure is a bare number, or a table with its value (version 1.6).
    figures = {name: entry.get("value") if isinstance(entry, dict) else entry for name, entry in figures.items()}
    for kind in ("setup", "hold"):
        value = figures.get(f"{kind}_slack_ns")
        if not isinstance(value, (int, float)):
            problems.add("signoff", f"no figure {kind}_slack_ns in {path}")
            return None
        found[kind] = float(value)
    # The sign-off's figures hold no total negative slack; a figure of that
    # name is taken where a later version gives one.
    total = figures.get("setup_tns_ns")
    found["tns"] = float(total) if isinstance(total, (int, float)) else None
    return found


# RUN CHAIN
# Each stage's inputs.sha holds the checksum of the database it started
# from; where that is not the previous stage's database in the same folder,
# the rows come from different runs.
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# The ECO stage has no row of its own; the finish stage starts from its
# database, and it from the routed one.
BETWEEN = {"finish": ("eco", "eco.odb")}


def stamp_sums(stamp):
    sums = {}
    with open(stamp, encoding="utf-8") as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                sums[parts[1]] = parts[0]
    return sums


def chain_notes(run_dir, signoff_inputs):
    notes = []
    for before, after in zip(STAGES[:-1], STAGES[1:]):
        links = [(after[0], before[0], before[4])]
        if after[0] in BETWEEN:
            middle, middle_database = BETWEEN[after[0]]
            links = [(after[0], middle, middle_database), (middle, before[0], before[4])]
        for stamp_dir, database_dir, database_name in links:
            stamp = os.path.join(run_dir, stamp_dir, "inputs.sha")
            database = os.path.join(run_dir, database_dir, database_name)
            if not (os.path.isfile(stamp) and os.path.isfile(database)):
                notes.append(f"Whether the {after[1].lower()} stage started from this {before[1].lower()} database was "
                             f"not checked, since {stamp_dir}/inputs.sha or {database_dir}/{database_name} is absent.")
                break
            if stamp_sums(stamp).get(database_name) != sha256(database):
                notes.append(f"The {after[1].lower()} stage did not start from the {before[1].lower()} database in "
                             f"this folder ({stamp_dir}/inputs.sha names another {database_name}), so the "
                             f"{before[1].lower()} row belongs to another run.")
                break
    if signoff_inputs is not None:
        finish_dir = os.path.join(run_dir, "finish")
        # A file is this run's only at the same path: an ECO's report also
        # names the released layout's final.def, its frozen start.
        matched = [(name, digest) for name, digest in signoff_inputs.items()
                   if os.path.isfile(os.path.join(finish_dir, os.path.basename(name)))
                   and os.path.realpath(name) == os.path.realpath(os.path.join(finish_dir, os.path.basename(name)))]
        if not matched:
            notes.append("The sign-off report names no file of this run's finish stage, so its row was not tied to the run.")
        for name, digest in matched:
            if sha256(os.path.join(finish_dir, os.path.basename(name))) != digest:
                notes.append(f"The sign-off read another {os.path.basename(name)} than this run's, "
                             "so its row belongs to another layout.")
    return notes


# DOCUMENT
def ns(value, sign=True):
    return "\\-" if value is None else (f"{value:+.3f}" if sign else f"{value:.3f}")


def write_table(rows, args, margins, uncertainty, notes):
    run = f"run {args.run}, " if args.run else ""
    lines = [
        f".. Generated by {GENERATOR} (make margin-table) from the timing reports of one run; edit the generator, not this file.",
        "",
        "Setup margins by stage",
        "======================",
        "",
        f"The table follows the setup slack of LANNER-FBC through the layout stages of {run}commit {args.commit}, "
        f"run on {args.date}. Each row is read from the timing report that the stage wrote.",
        "",
        f"Every check holds back the setup uncertainty of the constraints, {uncertainty['setup']:.2f} ns "
        f"(hold {uncertainty['hold']:.2f} ns). A stage that repairs setup aims at that uncertainty plus the setup margin "
        f"of the flow settings ({margins['setup_margin']:.2f} ns), and one that repairs hold at the hold uncertainty plus "
        f"the hold margin ({margins['hold_margin']:.2f} ns). The margin carried is the uncertainty plus the WNS reached, "
        "which is the slack against the clock edge itself that the stage hands on to the next.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Stage", "Timed with", "Setup aim ns", "WNS ns", "TNS ns", "Carried ns", "Hold aim ns", "Hold WNS ns"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    if notes:
        lines += ["Notes", "-----", ""]
        lines += [f"- {note}" for note in notes]
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the setup margin table of a layout run.")
    parser.add_argument("--run-dir", required=True, help="build folder of the run, holding place/, cts/, route/, finish/")
    parser.add_argument("--report", action="append", default=[], metavar="STAGE=PATH",
                        help="a stage's timing report from elsewhere")
    parser.add_argument("--signoff", required=True, help="sign-off report.json, or 'none' to leave that row out")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--date", required=True)
    parser.add_argument("--run", default="", help="name of the run")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--sdc", default="constraints/fbc.sdc")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    problems = Problems()
    for given, what in ((args.commit, "commit"), (args.date, "date")):
        if not given.strip():
            problems.add("run", f"no {what} given")
    overrides = {}
    for item in args.report:
        stage, _, path = item.partition("=")
        if stage not in [s[0] for s in STAGES] or not path:
            problems.add("arguments", f"--report {item} names no stage")
        overrides[stage] = path

    margins = flow_margins(os.path.join(args.flow, "config.tcl"), problems)
    uncertainty = sdc_uncertainty(args.sdc, problems)

    # ROWS
    stages = []
    for name, title, report, script, _ in STAGES:
        path = overrides.get(name, os.path.join(args.run_dir, name, report))
        aims = repair_aims(os.path.join(args.flow, script), margins, name, problems)
        stages.append((name, title, stage_report(path, name, problems), aims))
    signoff = None if args.signoff == "none" else signoff_report(args.signoff, problems)

    if problems or len(margins) < 2 or len(uncertainty) < 2:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"margin-table: FAIL ({len(problems)} problems), {args.output} not written")
        return 1

    rows = []
    for name, title, found, aims in stages:
        corner = {None: "worst corner", "all corners": "worst of the slow, typical and fast corners"}.get(
            found["setup_corner"], f"{found['setup_corner']} corner")
        timed = f"{found['parasitics']}, {found['clocks']} clocks, {corner}"
        setup_aim = ns(uncertainty["setup"] + aims["setup"], False) if "setup" in aims else "no repair"
        hold_aim = ns(uncertainty["hold"] + aims["hold"], False) if "hold" in aims else "no repair"
        wns, tns = found["setup"]
        hold = ns(found["hold"][0]) if "hold" in found else "not timed"
        rows.append([title, timed, setup_aim, ns(wns), ns(tns, False), ns(uncertainty["setup"] + wns), hold_aim, hold])
        print(f"{name}: WNS {wns:+.3f} ns, TNS {tns:+.3f} ns, carried {uncertainty['setup'] + wns:+.3f} ns")
    if signoff is None:
        rows.append(["Sign-off", "not run for this table", "\\-", "\\-", "\\-", "\\-", "\\-", "\\-"])
    else:
        tns = ns(signoff["tns"], False) if signoff["tns"] is not None else "not reported"
        rows.append(["Sign-off", "parasitics extracted by the sign-off, propagated clocks, every mode and corner",
                     ns(uncertainty["setup"], False), ns(signoff["setup"]), tns, "\\-",
                     ns(uncertainty["hold"], False), ns(signoff["hold"])])
        print(f"signoff: WNS {signoff['setup']:+.3f} ns, verdict {signoff['verdict']}")

    notes = chain_notes(args.run_dir, None if signoff is None else signoff["inputs"])
    if signoff is None:
        notes.append("No sign-off report was given for this run, so the sign-off row is empty.")
    else:
        if signoff["tns"] is None:
            notes.append("The sign-off report gives the worst slack only, so its TNS is not reported.")
        notes.append("The sign-off row's WNS is the worst over every mode and corner.")
        notes.append(f"The sign-off run's verdict was {signoff['verdict']}.")
    for note in notes:
        print(f"note: {note}")

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(write_table(rows, args, margins, uncertainty, notes))
    print(f"margin-table: PASS, {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
