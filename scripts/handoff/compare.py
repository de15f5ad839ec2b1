import argparse
import re
import statistics
import sys

ARRIVAL = re.compile(r"^set (\w+)_arrival \[at_mean_arrival (\w+)\]$")
DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$(\w+)_arrival -(max|min) (\S+) (.+)$")
PORT = re.compile(r"^port (\S+) (input|output) (\S+) (\S+)$")
NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")
KINDS = ("inputs", "functional outputs", "scan outputs")


class Failure(Exception):
    pass


# The budgets of the functional SDC count from a reference register that sign-off picks near the mean arrival.
# A top netlist with the view has no registers, so both sessions take the budgets from the ideal clock edge
# plus the block's mean arrival, which port_reference gives in the session.
def write_sdc(arguments):
    prefixes = {}
    delays = 0
    output = []
    with open(arguments.sdc) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if match := ARRIVAL.match(text):
            prefix, clock = match.groups()
            prefixes[prefix] = clock
            output.append(f"set {prefix}_arrival [list -clock {clock}]")
            output.append(f"set {prefix}_reference [port_reference {clock}]")
            continue
        if match := DELAY.match(text):
            direction, prefix, side, value, ports = match.groups()
            if prefix not in prefixes:
                raise Failure(f"{arguments.sdc}:{number}: ${prefix}_arrival is used before it is set")
            if not NUMBER.match(value) and not re.match(r"^\$\w+$", value):
                raise Failure(f"{arguments.sdc}:{number}: unparsed delay {value}")
            sign = "+" if direction == "input" else "-"
            output.append(f"set_{direction}_delay {{*}}${prefix}_arrival -{side} "
                          f"[expr {{{value} {sign} ${prefix}_reference}}] {ports}")
            delays += 1
            continue
        if not text.startswith("#") and re.search(r"set_(input|output)_delay|at_mean_arrival|-reference_pin", text):
            raise Failure(f"{arguments.sdc}:{number}: unparsed line: {text}")
        output.append(line)
    if not prefixes or not delays:
        raise Failure(f"{arguments.sdc}: no budget counts from at_mean_arrival")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"handoff compare: {delays} budgets of {', '.join(sorted(prefixes.values()))} from the ideal edge")


# the ports of the hand-off netlist's module, on one instance in a top module of the same ports
def write_top(arguments):
    with open(arguments.verilog) as stream:
        text = stream.read()
    header = re.search(r"^module\s+" + re.escape(arguments.design) + r"\s*\(([^)]*)\);(.*?)^\s*(wire|\w+\s+\w+\s*\()",
                       text, re.MULTILINE | re.DOTALL)
    if not header:
        raise Failure(f"{arguments.verilog}: no module {arguments.design} with its port declarations")
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = [line.strip() for line in header.group(2).splitlines() if line.strip()]
    declared = []
    for line in declarations:
        match = re.match(r"^(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);$", line)
        if not match:
            raise Failure(f"{arguments.verilog}: unparsed declaration: {line}")
        declared.append(match.group(3))
    if sorted(declared) != sorted(names):
        raise Failure(f"{arguments.verilog}: the port list and the declarations differ")
    connections = ", ".join(f".{name}({name})" for name in names)
    with open(arguments.output, "w") as stream:
        stream.write(f"module top ({', '.join(names)});\n")
        stream.write("".join(f" {line}\n" for line in declarations))
        stream.write(f" {arguments.design} u_block ({connections});\nendmodule\n")
    print(f"handoff compare: top netlist with {len(names)} ports")


def read_slacks(path):
    session = {"ports": {}, "references": {}, "sources": []}
    ended = False
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if ended:
                raise Failure(f"{path}:{number}: line after the end: {line}")
            words = line.split()
            if match := PORT.match(line):
                name, direction, setup, hold = match.groups()
                figures = []
                for value in (setup, hold):
                    if value != "none" and not NUMBER.match(value):
                        raise Failure(f"{path}:{number}: unparsed slack {value}")
                    figures.append(None if value == "none" else float(value))
                if name in session["ports"]:
                    raise Failure(f"{path}:{number}: port {name} given twice")
                session["ports"][name] = (direction, *figures)
            elif len(words) == 3 and words[0] == "reference" and NUMBER.match(words[2]):
                session["references"][words[1]] = float(words[2])
            elif len(words) == 2 and words[0] == "corner":
                session["corner"] = words[1]
            elif len(words) >= 2 and words[0] in ("database", "parasitics", "liberty", "constraints"):
                session["sources"].append((words[0], " ".join(words[1:])))
            elif line == "end":
                ended = True
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise Failure(f"{path}: no end line, the session stopped early")
    if not session["ports"]:
        raise Failure(f"{path}: no port")
    return session


def kind(name, direction):
    if direction == "input":
        return "inputs"
    return "scan outputs" if name.startswith("scan_out[") else "functional outputs"


def span(differences, side):
    values = sorted((difference[side], name) for name, difference in differences.items())
    return values[0], values[-1], statistics.median(value for value, _ in values)


def write_report(arguments):
    block = read_slacks(arguments.block)
    view = read_slacks(arguments.view)
    problems = []
    for name, session in (("block", block), ("view", view)):
        if session.get("corner") != arguments.corner:
            problems.append(f"the {name} session is of corner {session.get('corner')}, not {arguments.corner}")
    if block["references"] != view["references"] or not block["references"]:
        problems.append(f"budget references differ: block {block['references']}, view {view['references']}")
    for name in sorted(set(block["ports"]) ^ set(view["ports"])):
        problems.append(f"port {name} is only in the {'block' if name in block['ports'] else 'view'} session")

    untimed = set(arguments.untimed)
    groups = {kind_name: {} for kind_name in KINDS}
    worst = {kind_name: [None, None] for kind_name in KINDS}
    for name in sorted(set(block["ports"]) & set(view["ports"])):
        direction, block_setup, block_hold = block["ports"][name]
        view_direction, view_setup, view_hold = view["ports"][name]
        if direction != view_direction:
            problems.append(f"port {name} is an {direction} of the block and an {view_direction} of the view")
            continue
        figures = (block_setup, block_hold, view_setup, view_hold)
        if name in untimed:
            if any(figure is not None for figure in figures):
                problems.append(f"port {name} is listed as untimed but has a path")
            continue
        if any(figure is None for figure in figures):
            missing = [label for label, figure in zip(("block setup", "block hold", "view setup", "view hold"),
                                                      figures) if figure is None]
            problems.append(f"port {name} has no figure for {', '.join(missing)}")
            continue
        group = kind(name, direction)
        groups[group][name] = (view_setup - block_setup, view_hold - block_hold)
        for side, figure in enumerate((block_setup, block_hold)):
            current = worst[group][side]
            worst[group][side] = figure if current is None else min(current, figure)
    for name in sorted(untimed - set(block["ports"])):
        problems.append(f"untimed port {name} is not a port of the block")
    for kind_name in KINDS:
        if not groups[kind_name]:
            problems.append(f"no timed port among the {kind_name}")

    if problems:
        for problem in problems:
            print(f"handoff compare: {problem}")
        print("handoff compare: FAIL")
        return 1

    lines = [f"view against block, {arguments.level}, {arguments.corner} corner", ""]
    for label, session in (("block", block), ("view", view)):
        for source, value in session["sources"]:
            lines.append(f"{label:<6} {source:<12} {value}")
    references = ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(block["references"].items()))
    lines.append(f"budgets from the ideal edge plus the mean arrival over every register: {references}")
    lines.append(f"untimed on both sides: {' '.join(sorted(untimed))}")
    lines += ["", "slack through the view less slack on the block (ps), with the port at each end of the range", ""]
    lines.append(f"{'kind':<19} {'ports':>5}  {'side':<5} {'lowest':>7} {'':<18} {'highest':>7} {'':<18} "
                 f"{'median':>7} {'block worst':>11}")
    for kind_name in KINDS:
        for side, label in enumerate(("setup", "hold")):
            (low, low_port), (high, high_port), median = span(groups[kind_name], side)
            lines.append(f"{kind_name:<19} {len(groups[kind_name]):>5}  {label:<5} {low:>7.1f} {low_port:<18} "
                         f"{high:>7.1f} {high_port:<18} {median:>7.1f} {worst[kind_name][side]:>11.1f}")
    lines += ["", "handoff compare: PASS"]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--output", required=True)
    top = commands.add_parser("top")
    top.add_argument("--verilog", required=True)
    top.add_argument("--design", required=True)
    top.add_argument("--output", required=True)
    report = commands.add_parser("report")
    report.add_argument("--level", required=True)
    report.add_argument("--corner", required=True)
    report.add_argument("--block", required=True)
    report.add_argument("--view", required=True)
    report.add_argument("--untimed", nargs="*", default=[])
    report.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "sdc":
            write_sdc(arguments)
        elif arguments.command == "top":
            write_top(arguments)
        else:
            return write_report(arguments)
    except (Failure, OSError) as error:
        print(f"handoff compare: {error}")
        print("handoff compare: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
