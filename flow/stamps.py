#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_PATH = "asap7/hdr_to_sdr/base"
STAGES = ["synth", "floorplan", "place", "cts", "route", "final"]

# what each stage leaves, and what removing it takes, under results, logs and reports
OUTPUTS = {
    "synth": ["results/1_2_yosys.v", "results/1_synth.odb", "results/1_synth.sdc"],
    "floorplan": ["results/2_floorplan.odb", "results/2_floorplan.sdc"],
    "place": ["results/3_place.odb", "results/3_place.sdc"],
    "cts": ["results/4_cts.odb", "results/4_cts.sdc"],
    "route": ["results/5_route.odb", "results/5_route.sdc"],
    "final": ["results/6_final.odb", "results/6_final.v", "results/6_final.sdc", "results/6_final.gds",
              "logs/6_report.log"],
}
RESULTS = {
    "synth": ["results/1_*", "results/mem*.json", "results/clock_period.txt", "logs/1_*", "reports/synth_*"],
    "floorplan": ["results/2_*", "logs/2_*", "reports/2_*"],
    "place": ["results/3_*", "logs/3_*", "reports/3_*"],
    "cts": ["results/4_*", "logs/4_*", "reports/4_*"],
    "route": ["results/5_*", "results/route.guide", "results/output_guide.mod", "results/updated_clks.sdc",
              "logs/5_*", "reports/5_*", "reports/congestion.rpt"],
    "final": ["results/6_*", "logs/6_*", "reports/6_*"],
}

# Settings of ORFS and its platform that no stage before the named one reads, after the stage lists of
# ORFS's variables.yaml. Every other ORFS setting counts from synthesis on.
FIRST_READER = {
    "floorplan": ["FOOTPRINT_TCL", "MACRO_PLACEMENT_TCL", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "PDN_TCL",
                  "PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                  "PLACE_DENSITY", "HOLD_SLACK_MARGIN", "SETUP_SLACK_MARGIN"],
    "place": ["POST_GLOBAL_PLACE_TCL", "POST_DETAIL_PLACE_TCL"],
    "cts": ["PRE_CTS_TCL", "CTS_BUF_LIST", "CTS_CLUSTER_DIAMETER", "CTS_CLUSTER_SIZE", "CTS_BUF_DISTANCE",
            "SKIP_CTS_REPAIR_TIMING", "POST_CTS_TCL"],
    "route": ["PRE_GLOBAL_ROUTE_TCL"],
    "final": ["PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL"],
}
ORFS_SOURCES = ["Makefile", "scripts/*.mk", "scripts/*.tcl", "scripts/*.py", "scripts/*.sh", "scripts/*.yaml",
                "platforms/asap7/*.mk", "platforms/asap7/*.tcl"]
ASSIGNMENT = re.compile(r"^(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(?::{1,3}|\?|\+|!)?=\s*(.*)$")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def config_lines(config):
    """Joined statements of config.mk without comments, each with the variable it sets."""
    lines, pending = [], ""
    for raw in config.read_text().splitlines():
        line = pending + raw
        if line.endswith("\\"):
            pending = line[:-1].rstrip() + " "
            continue
        pending = ""
        line = " ".join(line.split("#", 1)[0].split())
        if line:
            match = ASSIGNMENT.match(line)
            lines.append((match.group(1) if match else None, line, match.group(2) if match else ""))
    return lines


def stage_of_settings(statements, flow_home):
    """The first stage that reads each setting of config.mk.

    A setting that ORFS does not know, named only in the hooks and files that settings name, counts from the
    first stage of those, and from the first stage of any setting whose value uses it. All else counts
    from synthesis on.
    """
    known = "\n".join(path.read_text(errors="replace") for pattern in ORFS_SOURCES
                      for path in sorted(Path(flow_home).glob(pattern)))
    stages = {name: stage for stage, names in FIRST_READER.items() for name in names}
    own = {name for name, _, _ in statements if name and name not in stages and
           not re.search(rf"\b{name}\b", known)}
    for name, _, _ in statements:
        if name not in own:
            stages.setdefault(name, "synth")

    for _ in range(len(statements)):
        files = {}
        for name, _, value in statements:
            for path in named_files(value):
                if name in stages:
                    files[path] = min(files.get(path, "final"), stages[name], key=STAGES.index)
        texts = {path: (PROJECT / path).read_text(errors="replace") for path in files}
        settled = dict(stages)
        for name in own:
            readers = [stage for path, stage in files.items() if re.search(rf"\b{name}\b", texts[path])]
            readers += [stages.get(other, "synth") for other, _, value in statements
                        if other != name and re.search(rf"\$[({{]{name}[)}}]", value)]
            if readers:
                settled[name] = min(readers, key=STAGES.index)
        if settled == stages:
            break
        stages = settled
    return {name: stages.get(name, "synth") for name, _, _ in statements}


def named_files(value):
    """Files of the project that a setting names, as flow/ or project-relative paths."""
    files = []
    for word in value.split():
        match = re.fullmatch(r"\$\((flow_dir|project_dir)\)/([^$()]+)", word)
        if not match:
            continue
        word = ("flow/" if match.group(1) == "flow_dir" else "") + match.group(2)
        if not (PROJECT / word).is_file():
            sys.exit(f"stamps: {word}, named in flow/config.mk, does not exist")
        files.append(word)
    return files


class Flow:
    def __init__(self, args):
        self.work = Path(args.work_home).resolve()
        self.stamps = self.work / "stamps"
        self.design_json = Path(args.design_json)
        self.variables = {}
        for item in args.variable:
            first, setting = item.split(":", 1)
            name, value = setting.split("=", 1)
            self.variables[first, name] = value
        self.overrides = dict(item.split("=", 1) for item in args.override)
        self.dry_run = args.dry_run
        self.lenient = args.dry_run or args.action == "status"
        self.manifests = {}
        self.statements = config_lines(PROJECT / "flow/config.mk")
        self.stage_of = stage_of_settings(self.statements, args.flow_home)

    def path(self, entry):
        folder, pattern = entry.split("/", 1)
        return self.work / folder / FLOW_PATH / pattern

    def file_line(self, name, path=None):
        path = path or PROJECT / name
        if not path.is_file() and self.lenient:
            return f"file missing {name}"
        if not path.is_file():
            sys.exit(f"stamps: {name} does not exist")
        return f"file {digest(path)} {name}"

    def manifest(self, stage):
        if stage in self.manifests:
            return self.manifests[stage]
        index = STAGES.index(stage)
        lines = [f"stage {stage}"]
        if index:
            previous = STAGES[index - 1]
            lines.append(f"after {previous} {hashlib.sha256(self.manifest(previous).encode()).hexdigest()}")
        lines += [f"variable {name}={value}" for (first, name), value in sorted(self.variables.items())
                  if first == stage]

        files = []
        for name, line, value in self.statements:
            if self.stage_of[name] == stage:
                lines.append(f"config {line}")
                files += named_files(value)
        for name, value in sorted(self.overrides.items()):
            if name in self.stage_of and self.stage_of[name] == stage:
                lines.append(f"command line {name}={value}")
                files += named_files(value)

        if stage == "synth":
            design = json.loads(self.design_json.read_text())
            lines.append(self.file_line("design.json", self.design_json))
            files += design["files"] + design.get("inc", []) + design.get("flow", {}).get("sdc", [])
        if stage == "floorplan":
            files.append("flow/floorplan.py")
            lines.append(self.file_line("floorplan.mk", self.work / "floorplan.mk"))
        lines += [self.file_line(name) for name in sorted(set(files) - {"design.json"})]

        self.manifests[stage] = "\n".join(lines) + "\n"
        return self.manifests[stage]

    def stamp(self, stage, suffix=""):
        path = self.stamps / (stage + suffix)
        return path.read_text() if path.is_file() else None

    def missing(self, stage):
        return [entry for entry in OUTPUTS[stage] if not self.path(entry).is_file()]

    def changes(self, stage):
        old = self.stamp(stage)
        if old is None:
            return ["no stamp"]
        before, after = set(old.splitlines()), set(self.manifest(stage).splitlines())
        changes = [f"- {line}" for line in old.splitlines() if line not in after] + \
                  [f"+ {line}" for line in self.manifest(stage).splitlines() if line not in before]
        return [re.sub(r"\b([0-9a-f]{12})[0-9a-f]{52}\b", r"\1", change) for change in changes]

    def remove_from(self, stage):
        for later in STAGES[STAGES.index(stage):]:
            for entry in RESULTS[later]:
                folder = self.path(entry).parent
                for path in folder.glob(Path(entry).name) if folder.is_dir() else []:
                    shutil.rmtree(path) if path.is_dir() else path.unlink()
            for suffix in ("", ".new"):
                (self.stamps / (later + suffix)).unlink(missing_ok=True)

    def begin(self, stage):
        """0 when the stage is up to date, 3 when ORFS must run it."""
        manifest = self.manifest(stage)
        missing = self.missing(stage)
        if self.stamp(stage) == manifest and not missing:
            print(f"flow: {stage} inputs unchanged, results kept")
            return 0
        if self.stamp(stage) is None and self.stamp(stage, ".new") is None and \
                len(missing) < len(OUTPUTS[stage]):
            print(f"flow: {self.work} holds {stage} results without a stamp, from a run before stamps or by hand.\n"
                  f"flow: make flow-adopt stamps them from the present inputs, make flow-clean removes them.")
            return 1
        if self.stamp(stage) == manifest:
            print(f"flow: {stage} inputs unchanged, results missing ({', '.join(missing)})")
        elif self.stamp(stage, ".new") == manifest:
            print(f"flow: {stage} inputs as in its unfinished run, which ORFS continues")
        else:
            verb = "would be" if self.dry_run else "are"
            print(f"flow: {stage} inputs changed, results from {stage} on {verb} removed:")
            for change in self.changes(stage)[:20]:
                print(f"  {change}")
            if not self.dry_run:
                self.remove_from(stage)
        if not self.dry_run:
            self.stamps.mkdir(parents=True, exist_ok=True)
            (self.stamps / f"{stage}.new").write_text(manifest)
        return 3

    def end(self, stage):
        if self.dry_run:
            return 0
        pending = self.stamps / f"{stage}.new"
        if not pending.is_file():
            sys.exit(f"stamps: {stage} has no run under way")
        missing = self.missing(stage)
        if missing:
            sys.exit(f"stamps: {stage} left no {', '.join(missing)}")
        pending.replace(self.stamps / stage)
        return 0

    def adopt(self, stage):
        """Stamps the finished stages up to the given one as made from the present inputs."""
        self.stamps.mkdir(parents=True, exist_ok=True)
        for each in STAGES[:STAGES.index(stage) + 1]:
            if self.missing(each):
                break
            (self.stamps / each).write_text(self.manifest(each))
            (self.stamps / f"{each}.new").unlink(missing_ok=True)
            print(f"flow: {each} stamped from the present inputs")
        return 0

    def status(self, stage):
        stale = False
        for each in STAGES:
            changes = self.changes(each)
            missing = self.missing(each)
            if stale or changes or missing:
                stale = True
                reason = "; ".join(changes[:6] + [f"no {name}" for name in missing[:2]]) or "an earlier stage runs"
                print(f"{each:10s} runs: {reason}")
            else:
                print(f"{each:10s} up to date")
            if each == stage:
                break
        return 0


def main():
    parser = argparse.ArgumentParser(description="content stamps of the flow's stages")
    parser.add_argument("action", choices=["begin", "end", "adopt", "status", "manifest", "settings"])
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("--work-home", required=True)
    parser.add_argument("--design-json", default=str(PROJECT / "design.json"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--variable", action="append", default=[], help="STAGE:NAME=VALUE that make passes to ORFS from STAGE on")
    parser.add_argument("--override", action="append", default=[], help="NAME=VALUE given on make's command line")
    parser.add_argument("--dry-run", action="store_true")
    args = parser.parse_args()
    flow = Flow(args)
    if args.action == "settings":
        for name, _, _ in flow.statements:
            if name:
                print(f"{flow.stage_of[name]:10s} {name}")
        return 0
    if args.action == "manifest":
        sys.stdout.write(flow.manifest(args.stage))
        return 0
    return getattr(flow, args.action)(args.stage)


if __name__ == "__main__":
    sys.exit(main())
