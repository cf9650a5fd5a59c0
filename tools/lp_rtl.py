import argparse
import json
import re
import sys

PIN = re.compile(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)")


# READ PORT MODEL
# A macro read port whose enable differs between the releases cannot be compared at its pins. The
# port is taken apart in both designs alike: the macro stays a box, compared at every other pin,
# with its enable tied high, so that its output is the word at the address in every cycle, and a
# register on the port's clock loads that word when the enable and the read enable are high, as
# the kit's model of the macro loads its output register. The word at an address follows from the
# writes on the other pins alone, which are compared in every cycle, so it is the same free value
# in both designs whenever the addresses agree, and the releases are then compared only where they
# use the read data.
def find_instance(text, name):
    start = re.search(r"^\s*(\w+)\s+" + re.escape("\\" + name) + r"\s+\(", text, re.M)
    if not start:
        start = re.search(r"^\s*(\w+)\s+" + re.escape(name) + r"\s+\(", text, re.M)
    if not start:
        sys.exit(f"macro {name} not found")
    end = text.index(");", start.end())
    return start, end


def net_width(text, net):
    bare = net.strip()
    if bare.startswith("\\"):
        pattern = r"^\s*wire\s+(?:\[(\d+):0\]\s+)?" + re.escape(bare) + r"\s*;"
    else:
        pattern = r"^\s*wire\s+(?:\[(\d+):0\]\s+)?" + re.escape(bare) + r";"
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"net {bare} of a read port is not a plain wire")
    return int(match.group(1)) + 1 if match.group(1) else 1


def model_port(text, name, port):
    start, end = find_instance(text, name)
    body = text[start.end():end]
    pins = {pin: value.strip() + " " for pin, value in PIN.findall(body)}
    for pin, value in ((f"{port}_WEN", "1'h0"), (f"{port}_BIST_EN", "1'h0")):
        if (pins.get(pin) or "").strip() != value:
            sys.exit(f"{name}: {pin} is {pins.get(pin)}, the model takes a read-only port")
    dout = pins.get(f"{port}_DOUT")
    if not dout:
        sys.exit(f"{name}: {port}_DOUT is not read")
    width = net_width(text, dout)
    base = re.sub(r"\W", "_", name)
    word = f"\\{base}_{port}_word "
    read = f"\\{base}_{port}_read "
    body = re.sub(r"\." + port + r"_MEN\(((?:[^()]|\([^()]*\))*)\)", lambda match: f".{port}_MEN(1'h1)", body)
    body = re.sub(r"\." + port + r"_DOUT\(((?:[^()]|\([^()]*\))*)\)", lambda match: f".{port}_DOUT({word})", body)
    cells = (f"  wire [{width - 1}:0] {word};\n"
             f"  wire {read};\n"
             f"  \\$and  #(.A_SIGNED(32'd0), .A_WIDTH(32'd1), .B_SIGNED(32'd0), .B_WIDTH(32'd1), .Y_WIDTH(32'd1))"
             f" \\{base}_{port}_enable  (.A({pins[port + '_MEN']}), .B({pins[port + '_REN']}), .Y({read}));\n"
             f"  \\$dffe  #(.CLK_POLARITY(1'h1), .EN_POLARITY(1'h1), .WIDTH(32'd{width}))"
             f" \\{base}_{port}_dout_reg  (.CLK({pins[port + '_CLK']}), .EN({read}), .D({word}), .Q({dout}));\n")
    return text[:start.start()] + cells + text[start.start():start.end()] + body + text[end:]


def read_ports(args):
    text = open(args.input).read()
    lines = []
    for entry in args.port:
        name, port = entry.rsplit(":", 1)
        text = model_port(text, name, port)
        lines.append(f"{name} port {port}: enable and output register modelled, other pins compared")
    open(args.output, "w").write(text)
    open(args.list, "w").write("".join(f"{line}\n" for line in lines))


# INPUTS THAT ONLY 2.0 HAS
# A unit that takes scan_en in 2.0 alone is given the same input, unread, in 1.2, and a box of
# such a unit the same pin on the same top input, so that both sides have one set of ports. The
# input is held low in every proof.
def ports_of(header):
    return re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\S+?)\s*;", header, re.M)


def add_module_input(text, module, port, width):
    header = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"module {module} not found")
    end = text.index(");", header.end())
    declaration = f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{port};\n"
    return text[:end] + f", {port}" + text[end:end + 3] + declaration + text[end + 3:]


def module_block(module):
    return r"^module\s+" + re.escape(module) + r"\s*\(.*?^endmodule"


def module_ports(text, module):
    header = re.search(r"^module\s+" + re.escape(module) + r"\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        sys.exit(f"module {module} not found")
    return {name: (direction, int(high) + 1 if high else 1) for direction, high, name in ports_of(header.group(1))}


def added_ports(golden, candidate, module, allowed):
    old = module_ports(golden, module)
    new = module_ports(candidate, module)
    if any(name not in new or new[name] != old[name] for name in old):
        sys.exit(f"{module}: a port of 1.2 is missing or changed in 2.0")
    added = {name: new[name] for name in new if name not in old}
    for name, (direction, width) in added.items():
        if direction != "input" or name not in allowed:
            sys.exit(f"{module}: {direction} {name} is new in 2.0 and is not one of {', '.join(allowed)}")
    return added


def match_inputs(args):
    golden = open(args.golden).read()
    candidate = open(args.candidate).read()
    lines = []
    for name, (_, width) in added_ports(golden, candidate, args.top, args.allow).items():
        golden = add_module_input(golden, args.top, name, width)
        lines.append(f"input {name} of {args.top}: 2.0 only, unread in 1.2")
    if args.golden_boxes:
        boxes = open(args.golden_boxes).read()
        candidate_boxes = open(args.candidate_boxes).read()
        for module in re.findall(r"^module\s+(\w+)", candidate_boxes, re.M):
            if not re.search(r"^module\s+" + module + r"\b", boxes, re.M):
                sys.exit(f"box {module} is in 2.0 only")
            added = added_ports(boxes, candidate_boxes, module, args.allow)
            if added:
                boxes = re.sub(module_block(module), lambda match: re.search(module_block(module), candidate_boxes,
                                                                            re.M | re.S).group(0), boxes, flags=re.M | re.S)
            for name in added:
                golden, count = re.subn(r"^(\s*" + module + r"\s+(?:\\\S+|\w+)\s+\()", lambda match: match.group(1) + f"\n    .{name}({name}),", golden, flags=re.M)
                if not count:
                    sys.exit(f"no instance of box {module}")
                lines.append(f"pin {name} of box {module} ({count} instances): 2.0 only, on the input {name} in 1.2")
        open(args.golden_boxes, "w").write(boxes)
    open(args.golden, "w").write(golden)
    open(args.list, "w").write("".join(f"{line}\n" for line in lines))


# JOB OF ONE PROOF
# The clocks, resets and held inputs are those of the top that the part has.
def write_job(args):
    ports = module_ports(open(args.golden).read(), args.top)
    clocks = [name for name in ("clk", "reg_clk") if name in ports]
    resets = [name for name in ("rst_n", "reg_rst_n") if name in ports]
    held = [name for name in ("scan_en", "test_mode") if name in ports]
    if not clocks or not resets:
        sys.exit(f"{args.top}: no clock or no reset among its ports")
    quoted = ", ".join(f"'{name}'" for name in clocks)
    lines = ["input_paths:",
             "  - ['in/golden.v', 'in/golden.v.boxes']",
             "  - ['in/candidate.v', 'in/candidate.v.boxes']",
             f"verilog_design1_top: '{args.top}'",
             f"verilog_design2_top: '{args.top}'",
             "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
             "coarse_cells: true",
             "fine_cells: both",
             "golden_x: free",
             "mode: reset",
             "reset: {" + ", ".join(f"{name}: 0" for name in resets) + "}",
             "reset_cycles: 2",
             f"clock: [{quoted}]",
             "control_rule: off",
             "constants: {" + ", ".join(f"{name}: 0" for name in held) + "}",
             f"budget_wall_s: {args.budget}",
             f"threads: {args.threads}",
             "report_json: 'report.json'"]
    if not held:
        lines.remove("constants: {}")
    print("\n".join(lines))


# VERDICT OF ONE PROOF
# Only an exit of 0 with the verdict EQUIVALENT passes. A difference counts only where the prover
# refuted the claim with a trace from reset, and is reported with the ports that the trace tells apart and the points and cells
# that the diagnosis names. Anything else is undecided.
def verdict(folder):
    try:
        status = int(open(f"{folder}/status").read())
    except (OSError, ValueError) as error:
        return "UNDECIDED", [f"no exit status: {error}"]
    try:
        report = json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError) as error:
        return "UNDECIDED", [f"no report, exit {status}: {error}"]
    wall = report.get("resources", {}).get("wall_s") or 0
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        return "EQUIVALENT", [f"{wall:.0f} s", report.get("claim", "")]
    if status == 1 and report.get("verdict") == "NOT-EQUIVALENT":
        lines = [f"{wall:.0f} s", report.get("why", "")]
        for difference in report.get("comparison", {}).get("differences", []):
            frames = difference.get("frames")
            lines.append(f"port {difference.get('golden')}" + (f" (frame {frames})" if frames else ""))
        diagnosis = report.get("diagnosis", {})
        lines += [f"point {entry.get('golden')} / {entry.get('candidate')}" for entry in diagnosis.get("failing", [])]
        lines += [f"suspect {entry.get('cell')} ({entry.get('type')}) net {entry.get('net')}"
                  for entry in diagnosis.get("suspects", [])]
        comparison = report.get("comparison", {})
        if comparison.get("difference_kind") == "refuted" and comparison.get("differences"):
            return "NOT EQUIVALENT", lines
        return "UNDECIDED", lines + ["no trace from reset shows the difference"]
    return "UNDECIDED", [f"{wall:.0f} s", f"exit {status}, {report.get('verdict')}: {report.get('why', '')}"]


# BOXED LANES
# fbc_top is proved with its lanes as boxes, one for each set of parameters,
# so every set that fbc_top gives a lane must be one that a lane part proved.
def lane_check(folder, lanes):
    try:
        boxes = open(f"{folder}/fbc_top/in/golden.v.boxes").read()
    except OSError as error:
        return [f"lanes not checked: {error}"]
    given = {frozenset((name, int(value, 16)) for name, value in re.findall(r"\.(\w+)\(32'sh([0-9a-f]+)\)", found))
             for found in re.findall(r"^// fbc_lane__\w+: fbc_lane #\((.*)\)$", boxes, re.M)}
    proved = {frozenset((name, int(value)) for name, value in (item.split("=") for item in lane.split(":")[1].split("/")))
              for lane in lanes}
    if not given:
        return ["no lane box in fbc_top"]
    return [f"lane parameters not proved: {dict(sorted(missing))}" for missing in given - proved]


def summary(args):
    lines = []
    failed = False
    for part in args.parts:
        result, details = verdict(f"{args.folder}/{part}")
        if part == "fbc_top" and args.lane:
            unproved = lane_check(args.folder, args.lane)
            if unproved and result == "EQUIVALENT":
                result = "UNDECIDED"
            details += unproved
        lines.append(f"{result} {part}")
        lines += [f"  {detail}" for detail in details if detail]
        for name in ("inputs.txt", "read_ports.txt"):
            try:
                lines += [f"  {line.strip()}" for line in open(f"{args.folder}/{part}/{name}")]
            except OSError:
                pass
        failed |= result != "EQUIVALENT"
    open(args.output, "w").write("".join(f"{line}\n" for line in lines))
    for line in lines:
        if not line.startswith("  ") or re.match(r"  (port |lane|no lane|\d+ s$)", line):
            print(line)
    return 1 if failed else 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("read-ports")
command.add_argument("--port", action="append", default=[], help="INSTANCE:A or INSTANCE:B")
command.add_argument("--list", required=True)
command.add_argument("input")
command.add_argument("output")
command = commands.add_parser("inputs")
command.add_argument("--top", required=True)
command.add_argument("--allow", action="append", default=[])
command.add_argument("--list", required=True)
command.add_argument("--golden-boxes")
command.add_argument("--candidate-boxes")
command.add_argument("golden")
command.add_argument("candidate")
command = commands.add_parser("job")
command.add_argument("--top", required=True)
command.add_argument("--lib", action="append", default=[])
command.add_argument("--budget", required=True)
command.add_argument("--threads", required=True)
command.add_argument("golden")
command = commands.add_parser("summary")
command.add_argument("--lane", action="append", default=[], help="NAME:PARAMETER=VALUE/..")
command.add_argument("--folder", required=True)
command.add_argument("--output", required=True)
command.add_argument("parts", nargs="+")
args = parser.parse_args()
if args.command == "read-ports":
    read_ports(args)
elif args.command == "inputs":
    match_inputs(args)
elif args.command == "job":
    write_job(args)
else:
    sys.exit(summary(args))
