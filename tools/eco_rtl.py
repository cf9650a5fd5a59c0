import argparse
import json
import re
import sys

REGISTER = re.compile(r"(\\\$(?:a?dff|adffe|dffe|sdffc?e?|aldffe?|dffsre?)\s+#\((?:[^()]|\([^()]*\))*\)\s+)(\S+)"
                      r"(\s+\([^;]*?\.Q\(([^;]*?)\)\s*\);)")
ONE_BIT = re.compile(r"^(\s*\\\$_(?:DFF|DFFE|SDFF|SDFFE|DFFSR|ALDFF)\w*\s+)(?:\\(\S+)|([A-Za-z_]\w*))(\s+/\*)", re.M)


# REGISTER NAMES
# The reference numbers its cells in order, so one change renumbers every
# register after it. Each register is named after what it drives instead
# (a net, or a slice as net_high_low), which both releases share.
def name_registers(args):
    text = open(args.input).read()
    names = []

    def rename(match):
        net = match.group(4).strip()
        if re.fullmatch(r"[A-Za-z_]\w*", net):
            cell = f"{net}_reg"
        else:
            net = re.sub(r"[^\w.$]+", "_", net.lstrip("\\")).strip("_")
            cell = f"\\{net}_reg "
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", match.group(1))
        names.append(f"{net} {width.group(1) if width else 1}")
        return match.group(1) + cell + match.group(3)

    text, count = REGISTER.subn(rename, text)
    cells = len(re.findall(r"^\s*\\\$(?:a?dff|adffe|dffe|sdffc?e?|aldffe?|dffsre?)\s", text, re.M))
    if count != cells or len({name.split()[0] for name in names}) != count:
        sys.exit(f"{args.input}: {count} of {cells} registers named, {len(set(names))} names")
    open(args.output, "w").write(text)
    open(args.registers, "w").write("".join(f"{net}\n" for net in sorted(names)))


# ONE-SIDED REGISTERS
# A register that only one release has becomes an input of both, named
# cut_NAME: its output is driven by that input where it exists, and the input
# is read by nothing in the other release.
def add_input(text, port, width):
    header = re.search(r"^module\s+\S+\s*\(", text, re.M)
    end = text.index(");", header.end())
    declaration = f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{port};\n"
    return text[:end] + f", {port}" + text[end:end + 3] + declaration + text[end + 3:]


def cut_register(text, name, width):
    cell = re.escape(name + "_reg") if re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape("\\" + name + "_reg ")
    pattern = re.compile(r"^\s*\\\$\w+\s+#\((?:[^()]|\([^()]*\))*\)\s+" + cell + r"\s+\([^;]*?\.Q\(([^;]*?)\)\s*\);\n", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"register {name} not found")
    port = "cut_" + re.sub(r"\W", "_", name)
    text = text[:match.start()] + f"  assign {match.group(1)} = {port};\n" + text[match.end():]
    return add_input(text, port, width)


def pair_registers(args):
    released = dict(line.split() for line in open(args.released_registers))
    patched = dict(line.split() for line in open(args.patched_registers))
    texts = {side: open(path).read() for side, path in (("released", args.released), ("patched", args.patched))}
    lines = []
    for name in sorted(set(released) ^ set(patched)):
        side, other = ("released", "patched") if name in released else ("patched", "released")
        width = int((released if name in released else patched)[name])
        texts[side] = cut_register(texts[side], name, width)
        texts[other] = add_input(texts[other], "cut_" + re.sub(r"\W", "_", name), width)
        lines.append(f"input {name} (register of {'1.0' if side == 'released' else '1.1'} only)")
    for side, path in (("released", args.released), ("patched", args.patched)):
        open(path, "w").write(texts[side])
    open(args.output, "w").write("".join(f"{line}\n" for line in lines))


# The bit of a one-bit register is called [0] on the reference's side.
def name_bits(args):
    text = open(args.input).read()
    text = ONE_BIT.sub(lambda match: f"{match.group(1)}\\{match.group(2) or match.group(3)}[0] {match.group(4)}", text)
    open(args.output, "w").write(text)


# POINTS OF ONE RUN
def point_line(name, outputs):
    if name.endswith(":data"):
        return "next " + re.sub(r"_reg(\[\d+\])$", r"\1", name[:-5])
    if name in outputs or name.split("[")[0] in outputs:
        return f"output {name}"
    raise ValueError(f"point not understood: {name}")


def verdict(args):
    module = args.module
    status = int(open(args.status).read())
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        return f"FAIL {module} (no report, exit {status}: {error})", []
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+);", open(args.golden).read(), re.M))
    found = report.get("diagnosis", {}).get("failing", [])
    points = sorted((point_line(entry["golden"], outputs) for entry in found),
                    key=lambda line: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", line)])
    complete = (report.get("diagnosis", {}).get("undecided", 1) == 0
                and report["diagnosis"].get("failing_found") == len(found))
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        return f"PASS {module} (equal)", []
    if status == 1 and report.get("verdict") == "NOT-EQUIVALENT" and complete and points:
        return f"FAIL {module} (not equal at {len(points)} points)", points
    return f"FAIL {module} (no answer, exit {status}: {report.get('why', '')})", points


def summary(args):
    lines = []
    failed = False
    for module in args.modules:
        folder = f"{args.folder}/{module}"
        try:
            line, points = verdict(argparse.Namespace(module=module, status=f"{folder}/status",
                                                      report=f"{folder}/report.json", golden=f"{folder}/in/released.v"))
        except (OSError, ValueError, KeyError) as error:
            line, points = f"FAIL {module} (not read: {error})", []
        try:
            one_sided = [f"  {line.strip()}" for line in open(f"{folder}/one_sided.txt")]
        except OSError:
            one_sided = []
        if module == args.changed:
            if line.startswith("PASS"):
                lines.append(f"DIFF {module}: {len(one_sided)} points")
            elif line.startswith("FAIL") and "not equal" in line:
                lines.append(f"DIFF {module}: {len(points) + len(one_sided)} points")
                lines += [f"  {point}" for point in points]
            else:
                lines.append(line)
                failed = True
        else:
            if one_sided:
                line = f"FAIL {module} (registers on one side only, made inputs)"
            lines.append(line)
            failed |= not line.startswith("PASS")
        lines += one_sided
    open(args.output, "w").write("".join(f"{line}\n" for line in lines))
    print("".join(f"{line}\n" for line in lines if not line.startswith("  ")), end="")
    return 1 if failed else 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("names")
command.add_argument("input")
command.add_argument("output")
command.add_argument("registers")
command = commands.add_parser("pair")
for name in ("released", "patched", "released_registers", "patched_registers", "output"):
    command.add_argument(name)
command = commands.add_parser("bits")
command.add_argument("input")
command.add_argument("output")
command = commands.add_parser("summary")
command.add_argument("--folder", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--output", required=True)
command.add_argument("modules", nargs="+")
args = parser.parse_args()
if args.command == "names":
    name_registers(args)
elif args.command == "pair":
    pair_registers(args)
elif args.command == "bits":
    name_bits(args)
else:
    sys.exit(summary(args))
