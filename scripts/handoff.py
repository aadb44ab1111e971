#!/usr/bin/env python3
# Hand-off views of one revision

import argparse
import datetime
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

import liberty_arcs

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["mme_top", "mme_seq", "mme_bank"]
PARTITIONS = ["mme_seq", "mme_bank"]
VIEW_CORNERS = ["slow", "typical", "fast"]
SIGNOFF_CORNERS = ["SS", "TT", "FF"]
CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ["func", "shift"]


def relative(path):
    path = Path(path).absolute()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    moment = datetime.datetime.fromtimestamp(Path(path).stat().st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


# Count the signal pins of a Liberty view that have no timing arc
def pins_without_arcs(path):
    _, pins, timed = liberty_arcs.arcs(path)
    return len([pin for pin in pins if pin not in timed]), len(pins)


def pairs(items):
    table = {}
    for item in items or []:
        name, _, value = item.partition("=")
        if name not in LEVELS or not value:
            sys.exit(f"handoff: FAIL expected LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}, got {item}")
        table[name] = Path(value)
    return table


class Handoff:
    def __init__(self, arguments):
        self.arguments = arguments
        self.results = pairs(arguments.results)
        self.views = pairs(arguments.views)
        self.runs = pairs(arguments.signoff)
        self.out = Path(arguments.out)
        self.failures = []
        self.reports = {}
        for level in LEVELS:
            if level not in self.results or level not in self.runs:
                sys.exit(f"handoff: FAIL {level} needs --results and --signoff")
        for level in PARTITIONS:
            if level not in self.views:
                sys.exit(f"handoff: FAIL {level} needs --views")

    def fail(self, text):
        print(f"handoff: FAIL {text}")
        self.failures.append(text)

    def need(self, path):
        if not Path(path).is_file():
            self.fail(f"missing {relative(path)}")
            return False
        return True

    # Read each level's sign-off run
    def read_reports(self):
        for level in LEVELS:
            path = self.runs[level] / "report.json"
            if not self.need(path):
                continue
            with open(path) as stream:
                report = json.load(stream)
            self.reports[level] = report
            print(f"handoff: {level} sign-off run {relative(self.runs[level])}: {report.get('verdict', '?')}")

    # Hold a file to the copy that a sign-off run read
    def read_by(self, level, path, check_name):
        report = self.reports.get(level)
        if report is None or not self.need(path):
            return
        recorded = report.get("inputs", {}).get(relative(path))
        if recorded is None:
            self.fail(f"{check_name}: sign-off run {relative(self.runs[level])} did not read {relative(path)}")
        elif recorded != sha256(path):
            self.fail(f"{check_name}: {relative(path)} has changed since sign-off run {relative(self.runs[level])} read it")

    # Check every input before anything is written
    def check(self):
        self.read_reports()
        for level in LEVELS:
            results = self.results[level]
            self.need(results / "6_final.v")
            self.read_by(level, results / "6_final.odb", f"{level} layout")
            for corner in SIGNOFF_CORNERS:
                self.need(self.runs[level] / "parasitics" / f"{corner}.spef")
                for mode in MODES:
                    self.need(self.runs[level] / "timing" / mode / corner / "effective.sdc")
        self.read_by("mme_top", self.results["mme_top"] / "6_final.gds", "top GDS")

        # The top was judged with these partition views and merged with the
        # partition layouts that their own runs read
        for level in PARTITIONS:
            views = self.views[level]
            self.read_by("mme_top", views / f"{level}.lef", f"{level} LEF")
            for corner in VIEW_CORNERS:
                self.read_by("mme_top", views / f"{level}_{corner}.lib", f"{level} Liberty")
            gds = relative(self.results[level] / "6_final.gds")
            in_top = self.reports.get("mme_top", {}).get("inputs", {}).get(gds)
            in_level = self.reports.get(level, {}).get("inputs", {}).get(gds)
            if in_top is None or in_top != in_level:
                self.fail(f"{level} GDS: the top's run did not merge the {gds} that {level}'s run read")
        for path in self.arguments.eco or []:
            self.need(path)
        return not self.failures

    # Copy one file and note it for the manifest
    def put(self, source, name, contents, built_by):
        if not self.need(source):
            return
        target = self.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        self.entries.append((name, contents, built_by, sha256(target)))

    def run_note(self, level):
        report = self.reports[level]
        return f"sign-off run {relative(self.runs[level])} ({report.get('verdict', '?')})"

    def flow_note(self, level, path):
        return f"flow {relative(path)}, {stamp(path)}, judged by {self.run_note(level)}"

    def write(self):
        self.entries = []
        top_views = Path(self.arguments.top_views)
        top_odb = relative(self.results["mme_top"] / "6_final.odb")

        # Layout
        print("handoff: copying the top's GDS")
        gds = self.results["mme_top"] / "6_final.gds"
        self.put(gds, "gds/mme_top.gds", "top layout with both partitions merged", self.flow_note("mme_top", gds))

        # Abstracts and timing views
        print("handoff: copying LEF and Liberty of every level")
        self.put(top_views / "mme_top.lef", "lef/mme_top.lef", "top abstract",
                 f"make handoff from {top_odb} (flow/scripts/abstract.tcl)")
        for level in PARTITIONS:
            lef = self.views[level] / f"{level}.lef"
            self.put(lef, f"lef/{level}.lef", f"{level} abstract, as the top read it", self.flow_note("mme_top", lef))
        for corner in VIEW_CORNERS:
            top_lib = top_views / f"mme_top_{corner}.lib"
            missing, signals = pins_without_arcs(top_lib) if top_lib.is_file() else (0, 0)
            self.put(top_lib, f"lib/mme_top_{corner}.lib",
                     f"top timing view, {corner} corner, a session of its own, {missing} of {signals} signal pins without an arc",
                     f"make handoff from {top_odb} (flow/scripts/abstract.tcl)")
            for level in PARTITIONS:
                lib = self.views[level] / f"{level}_{corner}.lib"
                self.put(lib, f"lib/{level}_{corner}.lib", f"{level} timing view, {corner} corner, a session of its own",
                         self.flow_note("mme_top", lib))

        # Netlists, parasitics and constraints
        print("handoff: copying netlists, parasitics and constraints")
        for level in LEVELS:
            netlist = self.results[level] / "6_final.v"
            self.put(netlist, f"netlist/{level}.v", f"{level} netlist after routing",
                     f"flow {relative(netlist)}, {stamp(netlist)}, written with {relative(self.results[level] / '6_final.odb')}")
            for corner in SIGNOFF_CORNERS:
                spef = self.runs[level] / "parasitics" / f"{corner}.spef"
                contents = f"{level} parasitics, {corner} ({CORNER_NAMES[corner]}) corner"
                first = self.runs[level] / "parasitics" / f"{SIGNOFF_CORNERS[0]}.spef"
                if corner != SIGNOFF_CORNERS[0] and spef.is_file() and first.is_file() and sha256(spef) == sha256(first):
                    contents += f", the same extraction as {SIGNOFF_CORNERS[0]}"
                self.put(spef, f"spef/{level}_{corner}.spef", contents, self.run_note(level))
                for mode in MODES:
                    self.put(self.runs[level] / "timing" / mode / corner / "effective.sdc",
                             f"sdc/{level}_{mode}_{corner}.sdc",
                             f"{level} constraints, {mode} mode, as read at {corner}", self.run_note(level))

        # Arcs of every view
        self.put(top_views / "liberty_arcs.txt", "lib/liberty_arcs.txt",
                 "pins of every view without a timing arc", "make handoff (scripts/liberty_arcs.py)")

        # Change order
        if self.arguments.eco:
            print("handoff: copying the ECO scripts and patches")
        for path in self.arguments.eco or []:
            path = Path(path)
            self.put(path, f"eco/{path.name}", "change order script or patch", f"{relative(path)}, {stamp(path)}")
        if self.failures:
            return False
        self.manifest()
        return True

    def commit(self):
        try:
            head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                                  capture_output=True, text=True, check=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError):
            return "no commit (not a git checkout)"
        changed = subprocess.run(["git", "-C", str(ROOT), "diff", "--quiet", "HEAD"]).returncode != 0
        return head + (" with changes" if changed else "")

    def manifest(self):
        summary = ROOT / "build" / "signoff" / "summary.txt"
        built = "no summary of make signoff in build/signoff"
        if summary.is_file():
            lines = summary.read_text().splitlines()
            built = "make signoff, " + ", ".join(lines[:2]) + " (build/signoff/summary.txt)"
        now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        verdicts = ", ".join(f"{level} {self.reports[level].get('verdict', '?')}" for level in LEVELS)
        width = max(len(entry[0]) for entry in self.entries) + 2
        contents_width = max(len(entry[1]) for entry in self.entries) + 2
        lines = [
            f"Design-memory engine hand-off, {self.arguments.revision} revision",
            "",
            f"Run        {self.arguments.run or 'not named (give HANDOFF_RUN)'}",
            f"Built by   {built}",
            f"Written    {now} by make handoff at commit {self.commit()}",
            f"Sign-off   {verdicts}",
            "",
            "File".ljust(width) + "Contents".ljust(contents_width) + "Built by",
        ]
        for name, contents, built_by, _ in self.entries:
            lines.append(name.ljust(width) + contents.ljust(contents_width) + built_by)
        lines += ["", "SHA-256"]
        lines += [f"{digest}  {name}" for name, _, _, digest in self.entries]
        (self.out / "manifest.txt").write_text("\n".join(lines) + "\n")
        print(f"handoff: wrote {relative(self.out / 'manifest.txt')} with {len(self.entries)} files")


def main():
    parser = argparse.ArgumentParser(description="Check and collect one revision's hand-off views.")
    parser.add_argument("step", choices=["check", "write"])
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--results", action="append", help="LEVEL=folder of its final database")
    parser.add_argument("--views", action="append", help="PARTITION=folder of its LEF and Liberty")
    parser.add_argument("--signoff", action="append", help="LEVEL=folder of its sign-off run")
    parser.add_argument("--top-views", help="folder of the top's LEF and Liberty from this hand-off")
    parser.add_argument("--eco", action="append", help="an ECO script or patch")
    arguments = parser.parse_args()
    handoff = Handoff(arguments)

    print(f"handoff: checking the {arguments.revision} revision's inputs")
    if not handoff.check():
        sys.exit(f"handoff: FAIL {len(handoff.failures)} inputs missing or unlike their sign-off runs")
    if arguments.step == "check":
        print("handoff: PASS every input is in place")
        return
    if not handoff.write():
        sys.exit(f"handoff: FAIL {len(handoff.failures)} files not written")
    print(f"handoff: PASS {arguments.revision} revision in {relative(arguments.out)}")


if __name__ == "__main__":
    main()
