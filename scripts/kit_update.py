#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVORS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
WEAKEST_RATING = 0.33

# capacitance factor of each conductor layer in the update, resistance unchanged
LAYER_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# layers that the flow routes on, for the layerless wire averages of the layer RC
SIGNAL_LAYERS = range(2, 8)
CLOCK_LAYERS = range(4, 8)

CELL_NAME = re.compile(r"^(?P<function>[A-Z0-9]+?)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?:f|DC)?_ASAP7_75t_(?P<flavor>L|R|SL)$")
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}


class KitError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error}")


# liberty
# Only the cell level is kept: its pins with direction and function, and whether it stores state. Strings and
# comments are taken out before braces are counted, so a statetable body cannot upset the depth.
def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    pin = None
    for number, line in enumerate(text.split("\n"), 1):
        bare = re.sub(r'"[^"]*"', '""', line).strip()
        if bare.count('"') % 2:
            raise KitError(f"{path}:{number}: unterminated string")
        inline = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{[^{}]*\}$", bare)
        if inline:
            if inline.group(1) in SEQUENTIAL_GROUPS and len(stack) == 2 and cell is not None:
                cell["sequential"] = True
            continue
        opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", bare)
        if opened:
            group, argument = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "sequential": False, "clock_gate": False}
                cells[argument] = cell
            elif group == "pin" and len(stack) == 3 and cell is not None:
                pin = {"direction": None, "function": None}
                cell["pins"][argument] = pin
            elif group in SEQUENTIAL_GROUPS and len(stack) == 3 and cell is not None:
                cell["sequential"] = True
            continue
        if bare == "}":
            if not stack:
                raise KitError(f"{path}:{number}: closing brace outside any group")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group == "pin" and len(stack) == 2:
                pin = None
            continue
        if "{" in bare or "}" in bare:
            raise KitError(f"{path}:{number}: cannot parse '{line.strip()}'")
        attribute = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line.strip())
        if attribute and cell is not None:
            name, value = attribute.group(1), attribute.group(2).strip().strip('"')
            if name == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["clock_gate"] = True
                cell["sequential"] = True
            elif pin is not None and len(stack) == 3 and name in ("direction", "function"):
                pin[name] = value
    if stack:
        raise KitError(f"{path}: {len(stack)} groups left open at the end")
    if not cells:
        raise KitError(f"{path}: no cell groups")
    return cells


def drive_rating(name):
    match = CELL_NAME.match(name)
    if not match:
        return None
    whole = int(match.group("whole") or 0)
    fraction = match.group("fraction")
    return whole + (float("0." + fraction) if fraction else 0.0)


def banned_masters(platform):
    library_dir = platform / "lib" / "NLDM"
    banned = {}
    weak = {}
    sequential = {}
    for flavor, suffix in FLAVORS.items():
        paths = sorted(library_dir.glob(f"asap7sc7p5t_*_{flavor}_TT_nldm_*.lib*"))
        if not paths:
            raise KitError(f"no {flavor} Liberty at TT in {library_dir}")
        cells = {}
        for path in paths:
            cells.update(read_liberty(path))
        weak[flavor] = []
        sequential[flavor] = []
        for name, cell in cells.items():
            if not name.endswith(f"_ASAP7_75t_{suffix}"):
                raise KitError(f"cell {name} in the {flavor} Liberty has no _{suffix} suffix")
            outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
            rating = drive_rating(name)
            logic = not cell["sequential"] and any(pin["function"] for pin in outputs)
            if logic and rating is not None and rating <= WEAKEST_RATING:
                weak[flavor].append(name)
                banned[name] = "weakest drive"
            elif cell["sequential"] and flavor == "SLVT":
                sequential[flavor].append(name)
                banned[name] = "SLVT clock gate" if cell["clock_gate"] else "SLVT sequential"
        print(f"kit_update: {flavor}: {len(cells)} cells in {len(paths)} Liberty files, "
              f"{len(weak[flavor])} rated x0.33 or weaker, {len(sequential[flavor])} sequential banned")
    for flavor in FLAVORS:
        ratings = {}
        for name in weak[flavor]:
            ratings.setdefault(f"x{drive_rating(name):g}", []).append(name)
        for rating in sorted(ratings):
            print(f"kit_update: {flavor} {rating}: {' '.join(sorted(n.split('_')[0] for n in ratings[rating]))}")
    return banned


# layer RC
def parse_options(words, line, where):
    command, options = words[0], {}
    index = 1
    while index < len(words):
        if not words[index].startswith("-"):
            raise KitError(f"{where}: cannot parse '{line}'")
        if words[index] in ("-signal", "-clock"):
            options[words[index]] = True
            index += 1
            continue
        if index + 1 >= len(words):
            raise KitError(f"{where}: option {words[index]} without a value in '{line}'")
        options[words[index]] = words[index + 1]
        index += 2
    return command, options


def number(value, where):
    try:
        return float(value)
    except ValueError:
        raise KitError(f"{where}: '{value}' is not a number")


def layer_number(name, where):
    match = re.match(r"^M(\d+)$", name)
    if not match:
        raise KitError(f"{where}: unknown layer {name}")
    return int(match.group(1))


def mean_factor(capacitances, layers, where):
    missing = [layer for layer in layers if layer not in capacitances]
    if missing:
        raise KitError(f"{where}: no capacitance for M{missing[0]}")
    kit = sum(capacitances[layer] for layer in layers)
    return sum(capacitances[layer] * LAYER_FACTORS[layer] for layer in layers) / kit


def scale_layer_rc(setrc, final_report, output):
    lines = read_text(setrc).split("\n")
    parsed = []
    capacitances = {}
    for number_, line in enumerate(lines, 1):
        where = f"{setrc}:{number_}"
        text = line.strip()
        if not text or text.startswith("#"):
            parsed.append((line, None, None))
            continue
        command, options = parse_options(text.split(), text, where)
        if command == "set_layer_rc" and "-layer" in options and "-capacitance" in options:
            layer = layer_number(options["-layer"], where)
            capacitances[layer] = number(options["-capacitance"], where)
        elif command == "set_layer_rc" and "-via" in options and set(options) == {"-via", "-resistance"}:
            pass
        elif command == "set_wire_rc" and ("-signal" in options or "-clock" in options):
            pass
        else:
            raise KitError(f"{where}: cannot parse '{text}'")
        parsed.append((line, command, options))

    # M8 and M9 resistance as the flow's final report sets it
    top_resistance = {}
    for number_, line in enumerate(read_text(final_report).split("\n"), 1):
        words = line.split()
        if words[:1] == ["set_layer_rc"]:
            command, options = parse_options(words, line.strip(), f"{final_report}:{number_}")
            layer = layer_number(options.get("-layer", ""), f"{final_report}:{number_}")
            if layer in (8, 9) and "-resistance" in options:
                top_resistance[layer] = number(options["-resistance"], f"{final_report}:{number_}")
    if sorted(top_resistance) != [8, 9]:
        raise KitError(f"{final_report}: no set_layer_rc -resistance for both M8 and M9")

    signal_factor = mean_factor(capacitances, SIGNAL_LAYERS, setrc)
    clock_factor = mean_factor(capacitances, CLOCK_LAYERS, setrc)
    written = [f"# generated by scripts/kit_update.py from {setrc}",
               "# capacitance x1.10 on M1 to M3 and x1.06 on M4 to M7, resistance as the kit gives it",
               f"# layerless wire averages x{signal_factor:.4f} (signal, mean over M2 to M7) "
               f"and x{clock_factor:.4f} (clock, M4 to M7)"]
    for line, command, options in parsed:
        if command is None:
            written.append(line)
            continue
        if command == "set_layer_rc" and "-layer" in options:
            layer = layer_number(options["-layer"], setrc)
            factor = LAYER_FACTORS.get(layer, 1.0)
            old = number(options["-capacitance"], setrc)
            options["-capacitance"] = f"{old * factor:.6g}"
            print(f"kit_update: layer RC {options['-layer']}: capacitance {old:g} -> {options['-capacitance']} (x{factor:.2f})")
        elif command == "set_wire_rc":
            factor = signal_factor if "-signal" in options else clock_factor
            old = number(options["-capacitance"], setrc)
            options["-capacitance"] = f"{old * factor:.6g}"
            kind = "signal" if "-signal" in options else "clock"
            print(f"kit_update: wire RC {kind}: capacitance {old:g} -> {options['-capacitance']} (x{factor:.4f})")
        words = [command]
        for key, value in options.items():
            words += [key] if value is True else [key, value]
        written.append(" ".join(words))
    written.append("")
    written.append(f"# M8 and M9 resistance as in {final_report.name}")
    for layer in (8, 9):
        written.append(f"set_layer_rc -layer M{layer} -resistance {top_resistance[layer]:g}")
        print(f"kit_update: layer RC M{layer}: resistance {top_resistance[layer]:g} from {final_report.name}")
    output.write_text("\n".join(written).rstrip("\n") + "\n")


# extraction rules
# A table row is a distance followed by coupling, fringe and resistance. RESOVER rows hold two distances and
# a resistance, and carry no capacitance. Tables of Metal 1 to 7 are the conductor's own, wherever the
# neighbours lie.
def scale_rules(rules, output):
    lines = read_text(rules).split("\n")
    written = []
    scaled = {}
    metal = None
    pattern = None
    remaining = 0
    for number_, line in enumerate(lines, 1):
        where = f"{rules}:{number_}"
        text = line.strip()
        if remaining:
            fields = text.split()
            if len(fields) != 4:
                raise KitError(f"{where}: table row with {len(fields)} fields: '{text}'")
            values = [number(field, where) for field in fields]
            remaining -= 1
            factor = LAYER_FACTORS.get(metal, 1.0)
            if pattern != "RESOVER" and factor != 1.0:
                fields[1] = f"{values[1] * factor:.6g}"
                fields[2] = f"{values[2] * factor:.6g}"
                scaled[metal] = scaled.get(metal, 0) + sum(1 for value in values[1:3] if value != 0.0)
                written.append(" ".join(fields))
            else:
                written.append(line)
            continue
        header = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)(?: \d+)?(?: UNDER \d+)?$", text)
        table = re.match(r"^DIST count (\d+) width [\d.eE+-]+$", text)
        if header:
            metal, pattern = int(header.group(1)), header.group(2)
        elif table:
            if metal is None:
                raise KitError(f"{where}: table before any Metal header")
            remaining = int(table.group(1))
        elif not (text == "" or text == "END DIST" or text == "Extraction Rules for OpenRCX" or text == "DIAGMODEL ON"
                  or re.match(r"^WIDTH Table \d+ entries:(\s+[\d.eE+-]+)*$", text)
                  or re.match(r"^(LayerCount|DensityModel|END DensityModel) \d+$", text)
                  or re.match(r"^DensityRate( +[\d.eE+-]+)+$", text)):
            raise KitError(f"{where}: cannot parse '{text}'")
        written.append(line)
    if remaining:
        raise KitError(f"{rules}: the file ends inside a table")
    for layer in sorted(LAYER_FACTORS):
        if not scaled.get(layer):
            raise KitError(f"{rules}: no capacitance entry for Metal {layer}")
        print(f"kit_update: extraction rules Metal {layer}: {scaled[layer]} capacitance entries x{LAYER_FACTORS[layer]:.2f}")
    output.write_text("\n".join(written))


# kit files that the platform gives the flow
def platform_file(platform, variable):
    config = platform / "config.mk"
    for line in read_text(config).split("\n"):
        match = re.match(rf"^\s*export\s+{variable}\s*\??=\s*(\S+)\s*$", line)
        if match:
            path = Path(match.group(1).replace("$(PLATFORM_DIR)", str(platform)))
            if not path.is_file():
                raise KitError(f"{variable} in {config} names {path}, which is not a file")
            return path
    raise KitError(f"no {variable} in {config}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--final-report", type=Path, default=Path("flow/pre_final_report.tcl"))
    parser.add_argument("--output", type=Path, default=Path("build/kit_update"))
    args = parser.parse_args()

    try:
        args.output.mkdir(parents=True, exist_ok=True)
        banned = banned_masters(args.platform)
        names = sorted(banned)
        header = [f"# generated by scripts/kit_update.py from the Liberty in {args.platform / 'lib' / 'NLDM'}",
                  "# masters rated x0.33 or weaker in every flavor, and every SLVT flip-flop, latch and clock gate"]
        (args.output / "banned_masters.txt").write_text("\n".join(header + names) + "\n")
        classes = {}
        for reason in banned.values():
            classes[reason] = classes.get(reason, 0) + 1
        print(f"kit_update: {len(names)} banned masters ("
              + ", ".join(f"{count} {reason}" for reason, count in sorted(classes.items())) + ")")

        scale_layer_rc(platform_file(args.platform, "SET_RC_TCL"), args.final_report, args.output / "setRC_scaled.tcl")
        scale_rules(platform_file(args.platform, "RCX_RULES"), args.output / "rcx_patterns_scaled.rules")
    except KitError as error:
        print(f"kit_update: FAIL, {error}")
        sys.exit(1)
    print(f"kit_update: wrote banned_masters.txt, setRC_scaled.tcl and rcx_patterns_scaled.rules in {args.output}")


if __name__ == "__main__":
    main()
