import argparse
import gzip
import re
import statistics
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")


def parse(path):
    opener = gzip.open if path.endswith(".gz") else open
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.strip().startswith(("/*", "*")):
                continue
            if match := GROUP.match(line):
                group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {},
                         "children": []}
                stack[-1]["children"].append(group)
                stack.append(group)
            elif line.strip() == "}":
                stack.pop()
                if not stack:
                    raise SyntaxError(f"{path}:{number}: unbalanced brace")
            elif match := ATTRIBUTE.match(line) or COMPLEX.match(line):
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip().strip('"')
            else:
                raise SyntaxError(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(stack) != 1:
        raise SyntaxError(f"{path}: {len(stack) - 1} groups left open")
    return root


def children(group, kind):
    return [child for child in group["children"] if child["kind"] == kind]


def pins_of(cell):
    pins = {pin["name"]: pin for pin in children(cell, "pin")}
    for bus in children(cell, "bus"):
        pins.update({pin["name"]: pin for pin in children(bus, "pin")})
    return pins


def first_value(table):
    return float(table["attributes"]["values"].split(",")[0].strip('" '))


def arcs(pin, timing_type):
    return [timing for timing in children(pin, "timing") if timing["attributes"].get("timing_type") == timing_type]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True, help="the abstract, whose signal pins the views must have")
    parser.add_argument("--untimed", nargs="*", default=[], help="pins that may have no arc in the functional mode")
    parser.add_argument("--view", action="append", required=True, dest="views", help="CORNER=VOLTAGE=FILE, slowest first")
    args = parser.parse_args()
    faults = []

    lef = open(args.lef).read()
    expected = dict(re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+) ;\s*\n\s*USE SIGNAL ;", lef, re.M))
    if not expected:
        sys.exit(f"handoff liberty: FAIL, no signal pins in {args.lef}")

    summary = {}
    for view in args.views:
        corner, voltage, path = view.split("=", 2)
        try:
            library = children(parse(path), "library")[0]
        except (OSError, SyntaxError, IndexError) as error:
            faults.append(f"{corner}: cannot read {path}: {error}")
            continue
        if abs(float(library["attributes"].get("nom_voltage", "nan")) - float(voltage)) > 1e-6:
            faults.append(f"{corner}: nom_voltage {library['attributes'].get('nom_voltage')}, expected {voltage}, "
                          "so other corners' Liberty was loaded")
        cells = [cell for cell in children(library, "cell") if cell["name"] == args.design]
        if len(cells) != 1:
            faults.append(f"{corner}: {len(cells)} cells named {args.design}")
            continue
        cell = cells[0]
        supplies = sorted(pin["name"] for pin in children(cell, "pg_pin"))
        if supplies != ["VDD", "VSS"]:
            faults.append(f"{corner}: pg_pins {supplies}, expected VDD and VSS")

        pins = pins_of(cell)
        for name in sorted(set(expected) - set(pins)):
            faults.append(f"{corner}: pin {name} of the abstract is missing")
        for name in sorted(set(pins) - set(expected)):
            faults.append(f"{corner}: pin {name} is not in the abstract")

        clocks = sorted(name for name, pin in pins.items() if pin["attributes"].get("clock") == "true")
        setup = hold = outputs = 0
        figures = {}
        for name, pin in sorted(pins.items()):
            direction = pin["attributes"].get("direction", "").upper()
            if name in expected and expected[name] != direction:
                faults.append(f"{corner}: pin {name} is {direction}, the abstract {expected[name]}")
            if name in clocks:
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    found = arcs(pin, kind)
                    if len(found) != 1:
                        faults.append(f"{corner}: clock {name} has {len(found)} {kind} arcs")
                    else:
                        figures[f"{name} {kind}"] = first_value(children(found[0], "cell_rise")[0])
                continue
            if direction == "INPUT":
                has_setup, has_hold = bool(arcs(pin, "setup_rising")), bool(arcs(pin, "hold_rising"))
                setup += has_setup
                hold += has_hold
                if not (has_setup and has_hold) and name not in args.untimed:
                    faults.append(f"{corner}: input {name} lacks a setup or hold arc")
            elif direction == "OUTPUT":
                found = arcs(pin, "rising_edge")
                outputs += bool(found)
                if not found and name not in args.untimed:
                    faults.append(f"{corner}: output {name} has no clock-to-output arc")
                for timing in found:
                    figures[f"{name} clock to output"] = first_value(children(timing, "cell_rise")[0])
        summary[corner] = figures
        delays = [value for key, value in figures.items() if key.endswith("clock to output")]
        print(f"handoff liberty {corner}: {len(pins)} pins, clocks {', '.join(clocks)}, {setup} inputs with setup and "
              f"{hold} with hold, {outputs} outputs with clock to output (median {statistics.median(delays):.1f}), "
              + ", ".join(f"{key} {value:.1f}" for key, value in figures.items() if "tree" in key))

    # A view written with a slower corner's Liberty in the session shows that corner's delays.
    corners = [view.split("=", 1)[0] for view in args.views]
    for slower, faster in zip(corners, corners[1:]):
        if slower not in summary or faster not in summary:
            continue
        wrong = [key for key in summary[faster] if key in summary[slower] and summary[faster][key] >= summary[slower][key]]
        if wrong:
            faults.append(f"{len(wrong)} arcs are not faster at {faster} than at {slower}: {wrong[:3]}")

    for fault in faults:
        print(f"handoff liberty: {fault}")
    if faults:
        print("handoff liberty: FAIL")
        sys.exit(1)
    print("handoff liberty: PASS")


if __name__ == "__main__":
    main()
