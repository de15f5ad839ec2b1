import argparse
import hashlib
import json
import os
import re
import sys

BLOCK = re.compile(r"^#+ IR report #+\n(.*?)^#+\n", re.M | re.S)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def blocks(log):
    found = {}
    for text in BLOCK.findall(open(log).read()):
        net = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
        if net:
            found[net.group(1)] = text
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff", help="a sign-off run's folder, whose ir check read this database")
    source.add_argument("--log", help="the log of an analyze_power_grid session on this database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    lines = []

    if args.signoff:
        report = json.load(open(os.path.join(args.signoff, "report.json")))
        digest = sha256(args.odb)
        if digest not in report.get("inputs", {}).values():
            sys.exit(f"handoff ir: FAIL, the sign-off run in {args.signoff} did not read {args.odb}")
        check = report.get("checks", {}).get("ir")
        if not check or not check.get("items"):
            sys.exit(f"handoff ir: FAIL, no ir check in {args.signoff}/report.json")
        lines.append(f"static IR drop of {args.odb}")
        lines.append(f"from the ir check of the sign-off run in {args.signoff} (verdict {report.get('verdict')}), "
                     f"check status {check['status']}")
        lines += [f"  {item['name']}: {item['status']}, {item['text']}" for item in check["items"]]
        lines += [f"  note: {note}" for note in check.get("notes", [])]
        logs = {net: os.path.join(args.signoff, "ir", f"{net}.log") for net in args.nets}
    else:
        lines.append(f"static IR drop of {args.odb}")
        lines.append(f"from analyze_power_grid in {args.log}, with the timer's default activity and the tool's default "
                     "sources; this is not sign-off's figure, which takes the workload's activity")
        logs = {net: args.log for net in args.nets}

    for net, log in logs.items():
        if not os.path.isfile(log):
            sys.exit(f"handoff ir: FAIL, no log {log}")
        found = blocks(log)
        if net not in found or "Percentage drop" not in found[net]:
            sys.exit(f"handoff ir: FAIL, no IR report of {net} in {log}")
        lines.append("")
        lines.append(f"{net}, from {log}")
        lines += ["  " + line for line in found[net].rstrip().splitlines()]

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
