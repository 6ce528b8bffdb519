import hashlib
import json
import os
import shutil
import subprocess
import sys

settings = dict(argument.split("=", 1) for argument in sys.argv[1:])
out = settings["out"]
report_path = settings["report"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# copies, never links, because the views are rewritten in place by the next build
files = []
for pair in settings["files"].split():
    source, name = pair.split(":") if ":" in pair else (pair, os.path.basename(pair))
    target = os.path.join(out, name)
    if not os.path.isfile(source):
        sys.exit(f"handoff: {source} is missing")
    if os.path.exists(target):
        sys.exit(f"handoff: {name} is given twice")
    shutil.copyfile(source, target)
    files.append({"name": name, "from": source})
for pair in settings.get("made", "").split():
    name, source = pair.split(":")
    if not os.path.isfile(os.path.join(out, name)):
        sys.exit(f"handoff: {name} is missing from {out}")
    files.append({"name": name, "from": source})
for entry in files:
    target = os.path.join(out, entry["name"])
    entry["bytes"] = os.path.getsize(target)
    entry["sha256"] = sha256(target)
    if entry["bytes"] == 0:
        sys.exit(f"handoff: {entry['name']} is empty")
files.sort(key=lambda entry: entry["name"])

# the spare cells that a metal-only change can use, counted from their list
spares = None
if "spares" in settings:
    name = settings["spares"]
    if name not in [entry["name"] for entry in files]:
        sys.exit(f"handoff: the spare list {name} is not among the files")
    groups = set()
    cells = 0
    with open(os.path.join(out, name)) as spare_list:
        lines = [line.rstrip("\n") for line in spare_list if not line.startswith("#")]
    if not lines or lines[0] != "group,instance,master,x_um,y_um,orientation,region,state":
        sys.exit(f"handoff: {name} does not start with the spare list's columns")
    used = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            group, instance, master, x, y, orientation, region, state = fields
            float(x), float(y)
        except ValueError:
            sys.exit(f"handoff: {name} line {number} is not a spare cell: {line}")
        if not instance.startswith(group + "_") or not region or state not in ("free", "used"):
            sys.exit(f"handoff: {name} line {number} is not a spare cell of a group and region: {line}")
        groups.add(group)
        cells += 1
        used += state == "used"
    if not cells:
        sys.exit(f"handoff: {name} lists no spare cells")
    spares = {"list": name, "groups": len(groups), "cells": cells, "used": used}

# the commit, and every path that differs from it
commit = git("rev-parse", "HEAD").strip()
changes = [line[3:] for line in git("status", "--porcelain").splitlines()]

# The sign-off verdict holds for these files only when the run read the same
# layout, stream and netlist that they were made from.
sources = settings["sources"].split()
found = {source: sha256(source) for source in sources}
verdict = None
checked = {}
if not os.path.isfile(report_path):
    reason = f"there is no sign-off report {report_path}"
else:
    with open(report_path) as report_file:
        report = json.load(report_file)
    inputs = report.get("inputs", {})
    for source in sources:
        checked[source] = {"sha256": found[source], "report_sha256": inputs.get(source)}
    differing = [source for source, entry in checked.items() if entry["sha256"] != entry["report_sha256"]]
    if differing:
        reason = f"{' and '.join(differing)} differ from the files that {report_path} was run on"
    elif "verdict" not in report:
        reason = f"{report_path} holds no verdict"
    else:
        verdict = report["verdict"]
        reason = f"{report_path} was run on these sources"

manifest = {
    "design": settings["design"],
    "commit": commit,
    "clean": not changes,
    "changes": changes,
    "signoff": {"report": report_path, "verdict": verdict, "reason": reason, "sources": checked},
    "files": files,
}
if spares:
    manifest["spares"] = spares
with open(os.path.join(out, "manifest.json"), "w") as output:
    json.dump(manifest, output, indent=2)
    output.write("\n")

state = "clean" if not changes else f"not clean, {len(changes)} paths differ"
lines = [
    f"Hand-off of {settings['design']}",
    "",
    f"commit    {commit} ({state})",
    f"sign-off  {verdict if verdict else 'no verdict for these files'}",
    f"          {reason}",
]
if spares:
    lines.append(f"spares    {spares['groups']} groups, {spares['cells']} cells, in {spares['list']}")
lines.append("")
width = max(len(entry["name"]) for entry in files)
lines.append(f"{'file':<{width}}  {'bytes':>12}  sha256")
for entry in files:
    lines.append(f"{entry['name']:<{width}}  {entry['bytes']:>12}  {entry['sha256']}")
if changes:
    lines += ["", "paths that differ from the commit:"] + [f"  {path}" for path in changes]
with open(os.path.join(out, "manifest.txt"), "w") as output:
    output.write("\n".join(lines) + "\n")

print(f"handoff: {len(files)} files in {out}, commit {commit[:12]} ({state})")
if verdict:
    print(f"handoff: sign-off verdict {verdict}, from {report_path}")
else:
    print(f"handoff: these files have no sign-off verdict, because {reason}")
