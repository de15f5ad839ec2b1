import argparse
import pathlib
import re
import sys
import tomllib

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


def fail(message):
    print(f"power windows: FAIL, {message}")
    sys.exit(1)


def read_window(output, window):
    log = output / f"{window}.sim.log"
    if not log.is_file():
        fail(f"no simulation log {log}")
    found = re.search(r"^WINDOW (\S+) frame (\d+) from cycle (\d+), (\d+) cycles, (\d+) with a pixel taken$",
                      log.read_text(), re.MULTILINE)
    if not found or found.group(1) != window:
        fail(f"the {window} window never opened in {log}")
    first, cycles, pixels = (int(found.group(index)) for index in (3, 4, 5))
    if cycles == 0:
        fail(f"the {window} window has no cycles")
    return {"first": first, "cycles": cycles, "pixels": pixels, "frame": int(found.group(2))}


def read_report(output, window):
    report = output / f"{window}.power.rpt"
    if not report.is_file():
        fail(f"no power report {report}")
    power = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            values = re.fullmatch(rf"\s*\S+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+\S+%\s*", line)
            if not values:
                fail(f"cannot read the line '{line.strip()}' of {report}")
            power[fields[0]] = [float(value) * 1e3 for value in values.groups()]
    missing = [group for group in GROUPS if group not in power]
    if missing:
        fail(f"no {', '.join(missing)} row in {report}")
    return power


def assumed_macro_power(output, limits):
    table = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    macros = output / "macros.txt"
    if not macros.is_file():
        fail(f"no macro list {macros}")
    total = 0.0
    count = 0
    for line in macros.read_text().splitlines():
        instance, master = line.split()
        if master not in table:
            fail(f"{limits} gives no macro_mw for {master} ({instance})")
        total += table[master]
        count += 1
    if count == 0:
        fail(f"no memory in {macros}")
    return total, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--limits", type=pathlib.Path, required=True)
    parser.add_argument("--windows", nargs="+", required=True)
    parser.add_argument("--skip", type=int, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--frame-cycles", type=int, required=True)
    parser.add_argument("--pixel-cycles", type=int, required=True)
    arguments = parser.parse_args()

    assumed, memories = assumed_macro_power(arguments.output, arguments.limits)
    rows = []
    totals = {}
    for window in arguments.windows:
        timing = read_window(arguments.output, window)
        power = read_report(arguments.output, window)
        total = power["Total"][3] + assumed
        totals[window] = total
        rows.append((window, timing, power, total))

    lines = [
        f"Power at the typical corner, with the specification's assumed macro power ({assumed:.1f} mW over "
        f"{memories} memories) added to the memory views'.",
        "",
        f"{'window':<9} {'from cycle':>10} {'cycles':>7} {'pixels':>7} {'clock':>7} {'registers':>9} {'logic':>7} "
        f"{'mem views':>9} {'mem total':>9} {'leakage':>7} {'total mW':>9}",
    ]
    for window, timing, power, total in rows:
        lines.append(
            f"{window:<9} {timing['first']:>10} {timing['cycles']:>7} {timing['pixels']:>7} "
            f"{power['Clock'][3]:>7.2f} {power['Sequential'][3]:>9.2f} {power['Combinational'][3]:>7.2f} "
            f"{power['Macro'][3]:>9.2f} {power['Macro'][3] + assumed:>9.2f} {power['Total'][2]:>7.2f} {total:>9.2f}")

    lines.append("")
    for window, timing, _, _ in rows:
        frame = timing["frame"]
        if window == "active":
            lines.append(f"active: frame {frame} of the workload after its first {arguments.skip} pixels, while "
                         "every cycle takes a pixel (s_pix_tvalid and s_pix_tready high).")
        elif window == "gap":
            lines.append(f"gap: the cycles with s_pix_tready low between frame {frame - 1} and frame {frame}.")
        else:
            lines.append("workload: the whole bench run, as sign-off's power check takes it.")

    if "active" in totals and "gap" in totals:
        gap_cycles = arguments.frame_cycles - arguments.pixel_cycles
        if gap_cycles < 0:
            fail(f"{arguments.pixel_cycles} pixel cycles do not fit in a frame period of {arguments.frame_cycles}")
        weighted = (arguments.pixel_cycles * totals["active"] + gap_cycles * totals["gap"]) / arguments.frame_cycles
        lines += [
            "",
            f"Weighted over a frame period of {arguments.frame_cycles} cycles at {arguments.period_ns:g} ns: "
            f"{arguments.pixel_cycles} cycles at the active window's power and {gap_cycles} at the gap's, "
            f"{weighted:.2f} mW. The gap window holds the work between frames, and the rest of a longer gap, "
            "with s_pix_tready high and no pixel, is counted at the same power.",
        ]

    text = "\n".join(lines) + "\n"
    (arguments.output / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
