"""Compare the signal wiring of two DEF files net by net."""

import argparse
import re
import sys


def read_wiring(path):
    wiring = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;\s*$(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"wire_diff: {path} has no NETS section")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"wire_diff: unread statement in {path}: {statement[:80]}")
        name = statement[2:].split(None, 1)[0]
        routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b(.*)", statement, re.S)
        wiring[name] = " ".join(routed.group(0).split()) if routed else ""
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", help="file for the names of the nets whose wiring differs")
    args = parser.parse_args()

    before = read_wiring(args.before)
    after = read_wiring(args.after)
    changed = sorted(name for name in after if name in before and before[name] != after[name])
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(f"{name}\n" for name in changed + added))
    print(f"wiring: {len(after)} nets, {len(changed)} with other wiring, {len(added)} new, "
          f"{len(removed)} gone, {len(after) - len(changed) - len(added)} unchanged")


if __name__ == "__main__":
    main()
