import pathlib
import re
import sys


# The timer gives an output with a rising_edge arc and no register function an unknown activity, whatever
# the dump says, and so to every pin that it drives. The copies leave that arc out. Power does not use it,
# and the clock pins keep their energy tables.
def without_read_arcs(text):
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        start = match.start()
        if start < position:
            continue
        depth = 0
        end = match.end() - 1
        while end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        block = text[start:end + 1]
        if re.search(r"timing_type\s*:\s*rising_edge\s*;", block):
            kept.append(text[position:start])
            position = end + 1
            removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: macro_views.py OUTPUT_DIR LIBERTY...")
    output = pathlib.Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        if not source.is_file():
            sys.exit(f"power windows: FAIL, cannot read the memory view {source}")
        text, removed = without_read_arcs(source.read_text())
        if removed == 0:
            sys.exit(f"power windows: FAIL, no clock-to-output arc in {source}")
        (output / source.name).write_text(text)
        print(f"power windows: {source.name}, {removed} read arcs left out")


if __name__ == "__main__":
    main()
