#!/usr/bin/env python3
# Hand-off folder and manifest

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
LIBERTY_CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
LIBERTY_VIEWS = ("setup", "hold")
# The view of each corner that the top's signoff configuration reads
SIGNOFF_VIEWS = {"slow": "setup", "typical": "setup", "fast": "hold"}
MODES = ("func", "scan_shift")
FULL_VERDICTS = ("PASS", "OPEN", "FAIL")
IR_SUM = re.compile(r"^ir_drop_sum: (VDD|VSS) block ([0-9.]+)% \+ top ([0-9.]+)% = ([0-9.]+)% "
                    r"\(limit ([0-9.]+)%\) (ok|over)$")


def fail(message, details=()):
    for line in details:
        print(f"handoff:   {line}")
    print(f"handoff: FAIL {message}")
    sys.exit(1)


# Hash a file once, by content
hashes = {}


def file_hash(path):
    if path not in hashes:
        md5 = hashlib.md5()
        sha256 = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 22), b""):
                md5.update(chunk)
                sha256.update(chunk)
        hashes[path] = (md5.hexdigest(), sha256.hexdigest())
    return hashes[path]


# Paths of both levels' runs
class Levels:
    def __init__(self, options):
        self.block_run = options.block_run
        self.block_views = f"{options.block_run}/views"
        self.top_run = options.top_run
        self.signoff = {"block": options.block_signoff, "top": options.top_signoff}
        self.views_sdc = options.views_sdc

    # Files that each level's sign-off run must have read as they are now
    def signoff_inputs(self, level):
        if level == "block":
            return [f"{self.block_run}/final.odb", f"{self.block_run}/final.gds"]
        views = [f"{self.block_views}/{name}" for name in ("tpa.lef", "tpa.gds")]
        views += [f"{self.block_views}/tpa_{corner}_{view}.lib" for corner, view in SIGNOFF_VIEWS.items()]
        return [f"{self.top_run}/final.odb", f"{self.top_run}/final.gds"] + views


# Read a level's sign-off report and list what keeps it from serving the hand-off
# A run serves only if it ran every check and every file it read is unchanged since.
def signoff_problems(levels, level):
    folder = levels.signoff[level]
    path = f"{folder}/report.json"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, [f"cannot read {path}: {error}"]
    problems = []
    verdict = report.get("verdict")
    if verdict not in FULL_VERDICTS:
        problems.append(f"{path} has verdict {verdict}, not that of a full run")
    for check in ("parasitics", "ir"):
        if not report.get("checks", {}).get(check, {}).get("items"):
            problems.append(f"{path} has no {check} check")
    for corner in CORNERS:
        spef = f"{folder}/parasitics/{corner}.spef"
        if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
            problems.append(f"{spef} is missing or empty")
    inputs = report.get("inputs") or {}
    for name in levels.signoff_inputs(level):
        if name not in inputs:
            problems.append(f"{path} did not read {name}")
    for name, sha256 in sorted(inputs.items()):
        if not os.path.isfile(name):
            problems.append(f"{name}, read by that run, is missing")
        elif file_hash(name)[1] != sha256:
            problems.append(f"{name} changed after that run")
    return report, problems


# Check a flow stage's input stamp against the files as they are now
# A stamp holds md5sum lines with the paths of the checkout that ran the stage, so a
# line is matched by its path relative to the project.
def stamp_problems(stamp, output, inputs):
    if not os.path.isfile(stamp):
        return [f"{stamp} is missing"]
    recorded = {}
    with open(stamp) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 2:
                return [f"{stamp} has an unreadable line: {line.strip()}"]
            recorded[words[1]] = words[0]
    problems = []
    if os.path.getmtime(output) < os.path.getmtime(stamp):
        problems.append(f"{output} is older than its stamp {stamp}, so its stage did not finish")
    for name in inputs:
        matches = [md5 for path, md5 in recorded.items() if path == name or path.endswith("/" + name)]
        if len(matches) != 1:
            problems.append(f"{stamp} does not name {name}")
        elif matches[0] != file_hash(name)[0]:
            problems.append(f"{output} was made from another {name}")
    return problems


# List the views: name in the folder, source, and the run that made it
def view_table(levels, verdicts):
    block, views, top = levels.block_run, levels.block_views, levels.top_run
    block_signoff, top_signoff = levels.signoff["block"], levels.signoff["top"]
    table = [
        ("tpa.gds", f"{views}/tpa.gds", f"block finish stage, streamed from {block}/final.def"),
        ("tpa.lef", f"{views}/tpa.lef", f"block views, flow/scripts/write_lef.tcl on {block}/final.odb"),
        ("tpa.v", f"{views}/tpa.v", f"block finish stage, {block}/final.v of {block}/final.odb"),
    ]
    for corner, process in LIBERTY_CORNERS:
        for view in LIBERTY_VIEWS:
            table.append((f"tpa_{corner}_{view}.lib", f"{views}/tpa_{corner}_{view}.lib",
                          f"block {view} view at {process} alone, flow/scripts/write_liberty.tcl on "
                          f"{block}/final.odb and {views}/tpa.spef with flow/constraints/tpa_views.sdc, "
                          f"written by flow/scripts/derate_liberty.py"))
    for corner in CORNERS:
        table.append((f"tpa_{corner}.spef", f"{block_signoff}/parasitics/{corner}.spef",
                      f"signoff run {block_signoff} (verdict {verdicts['block']}) on {block}/final.odb"))
    for mode in MODES:
        table.append((f"tpa_{mode}.sdc", f"{views}/tpa_{mode}.sdc",
                      f"flow/constraints/tpa_{mode}.sdc resolved on {block}/final.odb at SS by "
                      f"flow/scripts/write_handoff_sdc.tcl"))
    table += [
        ("tpa_dual.gds", f"{top}/final.gds",
         f"top gds stage, streamed from {top}/final.def with {views}/tpa.gds merged"),
        ("tpa_dual.v", f"{top}/final.v", f"top finish stage, {top}/final.v of {top}/final.odb"),
    ]
    for corner in CORNERS:
        table.append((f"tpa_dual_{corner}.spef", f"{top_signoff}/parasitics/{corner}.spef",
                      f"signoff run {top_signoff} (verdict {verdicts['top']}) on {top}/final.odb"))
    for mode in MODES:
        table.append((f"tpa_dual_{mode}.sdc", f"{top}/views/tpa_dual_{mode}.sdc",
                      f"flow/constraints/tpa_dual_{mode}.sdc resolved on {top}/final.odb at SS by "
                      f"flow/scripts/write_handoff_sdc.tcl"))
    return table


# Copy a file and hash the copy
def copy_view(source, target):
    md5 = hashlib.md5()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for chunk in iter(lambda: reader.read(1 << 22), b""):
            md5.update(chunk)
            writer.write(chunk)
    shutil.copymode(source, target)
    return md5.hexdigest()


def git_text(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


# Judge one level's sign-off run alone
def current(levels, level):
    report, problems = signoff_problems(levels, level)
    if problems:
        print(f"handoff: the {level} sign-off run in {levels.signoff[level]} cannot serve the hand-off")
        for line in problems:
            print(f"handoff:   {line}")
        sys.exit(1)
    print(f"handoff: the {level} sign-off run in {levels.signoff[level]} read the current files "
          f"(verdict {report['verdict']})")


def collect(levels, out):
    partial = out.rstrip("/") + ".partial"
    for folder in (out, partial):
        shutil.rmtree(folder, ignore_errors=True)

    # Read both sign-off runs
    reports = {}
    problems = []
    for level in ("block", "top"):
        print(f"handoff: reading the {level} sign-off run in {levels.signoff[level]}")
        reports[level], level_problems = signoff_problems(levels, level)
        problems += level_problems
    verdicts = {level: (report or {}).get("verdict", "missing") for level, report in reports.items()}

    # Find every source before anything is copied
    table = view_table(levels, verdicts)
    missing = [source for _, source, _ in table if not os.path.isfile(source) or os.path.getsize(source) == 0]
    track_log = f"{levels.block_run}/logs/check_reserved_tracks.log"
    for path in (levels.views_sdc, track_log, f"{levels.block_run}/final.odb", f"{levels.top_run}/final.odb"):
        if not os.path.isfile(path):
            missing.append(path)
    if missing:
        plural = "s" if len(missing) > 1 else ""
        fail(f"the hand-off lacks {len(missing)} input{plural}", [f"missing {path}" for path in missing] + problems)
    if problems:
        fail("the sign-off runs do not match the databases", problems)

    # Check the timing views' constraints
    # A driving cell on a port counts into the model's arcs, and on a clock into every arc.
    with open(levels.views_sdc) as stream:
        drivers = [line.strip() for line in stream
                   if re.match(r"\s*set_driving_cell\b", line.split("#", 1)[0])]
    if drivers:
        fail(f"{levels.views_sdc} sets a driving cell, which write_timing_model counts into the views", drivers)
    print(f"handoff: {levels.views_sdc} sets no driving cell")

    # Check that the LEF passed the reserved track check after it was written
    with open(track_log) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    lef = f"{levels.block_views}/tpa.lef"
    if not lines or lines[-1] != "check_reserved_tracks: pass" or os.path.getmtime(track_log) < os.path.getmtime(lef):
        fail(f"{track_log} gives no pass for {lef}")
    print(f"handoff: {lef} passed the reserved M7 track check")

    # Check each view against its stage's stamp
    block, views, top = levels.block_run, levels.block_views, levels.top_run
    stamps = [(f"{block}/views_lef.sum", lef, [f"{block}/final.odb"])]
    for corner, _ in LIBERTY_CORNERS:
        for view in LIBERTY_VIEWS:
            stamps.append((f"{block}/views_liberty.sum", f"{views}/tpa_{corner}_{view}.lib",
                           [f"{block}/final.odb", levels.views_sdc]))
    for mode in MODES:
        stamps.append((f"{block}/views_sdc.sum", f"{views}/tpa_{mode}.sdc",
                       [f"{block}/final.odb", f"flow/constraints/tpa_{mode}.sdc"]))
        stamps.append((f"{top}/handoff_sdc.sum", f"{top}/views/tpa_dual_{mode}.sdc",
                       [f"{top}/final.odb", f"flow/constraints/tpa_dual_{mode}.sdc"]))
    top_views = [f"{views}/tpa_{corner}_{view}.lib" for corner in ("slow", "fast") for view in LIBERTY_VIEWS]
    stamps += [
        (f"{top}/finish.sum", f"{top}/final.odb", [f"{views}/tpa.lef"] + top_views),
        (f"{top}/gds.sum", f"{top}/final.gds", [f"{top}/final.def", f"{views}/tpa.gds", f"{views}/tpa.lef"]),
    ]
    problems = []
    for stamp, output, inputs in stamps:
        problems += stamp_problems(stamp, output, inputs)
    for copy, original in ((f"{views}/tpa.gds", f"{block}/final.gds"), (f"{views}/tpa.v", f"{block}/final.v")):
        if not os.path.isfile(original) or file_hash(copy) != file_hash(original):
            problems.append(f"{copy} differs from {original}")
    if problems:
        fail("the views do not follow from the final databases", problems)
    print("handoff: every view follows from the final database of its level")

    # Copy the views
    os.makedirs(partial)
    files = []
    for name, source, run in table:
        md5 = copy_view(source, f"{partial}/{name}")
        size = os.path.getsize(f"{partial}/{name}")
        files.append({"name": name, "bytes": size, "md5": md5, "source": source, "run": run})
        print(f"handoff: {name} {size} bytes from {source}")

    # Write each level's IR results
    for level, design in (("block", "tpa"), ("top", "tpa_dual")):
        name = f"{design}_ir.json"
        report_path = f"{levels.signoff[level]}/report.json"
        with open(f"{partial}/{name}", "w") as stream:
            json.dump({"report": report_path, "verdict": verdicts[level], "ir": reports[level]["checks"]["ir"]},
                      stream, indent=1)
            stream.write("\n")
        files.append({"name": name, "source": report_path,
                      "run": f"check ir of signoff run {levels.signoff[level]} (verdict {verdicts[level]})"})

    # Add the levels' drops rail by rail
    # An unread report stops the hand-off. A sum over the limit is handed off and
    # marked over, as the sign-off verdicts are.
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_drop_sum.py")
    result = subprocess.run([sys.executable, script, f"{levels.signoff['block']}/report.json",
                             f"{levels.signoff['top']}/report.json"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(f"{partial}/ir_drop_sum.txt", "w") as stream:
        stream.write(output)
    ir_sum = {}
    for line in output.splitlines():
        match = IR_SUM.match(line)
        if match:
            rail, block_pct, top_pct, total, limit, verdict = match.groups()
            ir_sum[rail] = {"block_pct": float(block_pct), "top_pct": float(top_pct), "sum_pct": float(total),
                            "limit_pct": float(limit), "verdict": verdict}
    if sorted(ir_sum) != ["VDD", "VSS"]:
        fail("scripts/ir_drop_sum.py gave no sum for both rails", output.splitlines())
    files.append({"name": "ir_drop_sum.txt", "source": script,
                  "run": f"scripts/ir_drop_sum.py on {levels.signoff['block']}/report.json "
                         f"and {levels.signoff['top']}/report.json"})
    for entry in files:
        if "md5" not in entry:
            entry["bytes"] = os.path.getsize(f"{partial}/{entry['name']}")
            entry["md5"] = file_hash(f"{partial}/{entry['name']}")[0]
    for rail, figures in sorted(ir_sum.items()):
        print(f"handoff: {rail} summed IR drop {figures['sum_pct']:.3f}% ({figures['verdict']})")

    # Record the commit and the databases
    commit = git_text("rev-parse", "HEAD").strip()
    changes = git_text("status", "--porcelain").splitlines()
    databases = []
    for path in (f"{block}/final.odb", f"{top}/final.odb"):
        databases.append({"path": path, "bytes": os.path.getsize(path), "md5": file_hash(path)[0]})
    manifest = {
        "design": "Parana-TPA",
        "written_by": "scripts/handoff_manifest.py",
        "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
        "commit": commit,
        "dirty": bool(changes),
        "changes": changes,
        "databases": databases,
        "signoff": {level: {"folder": levels.signoff[level], "verdict": verdicts[level]} for level in verdicts},
        "ir_drop_sum": ir_sum,
        "files": files,
    }
    with open(f"{partial}/manifest.json", "w") as stream:
        json.dump(manifest, stream, indent=1)
        stream.write("\n")

    # Write the short manifest
    width = max(len(entry["name"]) for entry in files)
    lines = [
        "Parana-TPA hand-off, written by scripts/handoff_manifest.py",
        f"commit {commit}" + (f", working tree dirty ({len(changes)} changed files)" if changes else ", clean"),
        f"written {manifest['written_utc']} UTC",
        "",
        "Final databases",
    ]
    lines += [f"  {entry['path']}  {entry['bytes']} bytes  md5 {entry['md5']}" for entry in databases]
    lines += ["", "Sign-off runs"]
    lines += [f"  {level:5}  {levels.signoff[level]}  verdict {verdicts[level]}" for level in ("block", "top")]
    lines += ["", "Summed static IR drop"]
    lines += [f"  {rail}  block {f['block_pct']:.3f}% + top {f['top_pct']:.3f}% = {f['sum_pct']:.3f}% "
              f"(limit {f['limit_pct']:.1f}%) {f['verdict']}" for rail, f in sorted(ir_sum.items())]
    lines += ["", "Files"]
    lines += [f"  {entry['name']:{width}}  {entry['bytes']:>11}  {entry['md5']}  {entry['run']}" for entry in files]
    with open(f"{partial}/manifest.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")

    os.rename(partial, out)
    print(f"handoff: {len(files)} files and the manifest in {out}")


parser = argparse.ArgumentParser(description="Collect the hand-off views of both levels")
parser.add_argument("--block-run", default="build/flow/base")
parser.add_argument("--top-run", default="build/tpa_dual/base")
parser.add_argument("--block-signoff", default="build/signoff/tpa")
parser.add_argument("--top-signoff", default="build/signoff/tpa_dual")
parser.add_argument("--views-sdc", default="flow/constraints/tpa_views.sdc")
commands = parser.add_subparsers(dest="command", required=True)
commands.add_parser("current", help="exit 0 if a level's sign-off run read the current files").add_argument(
    "level", choices=("block", "top"))
commands.add_parser("collect", help="copy the views into a folder and write its manifest").add_argument("out")
options = parser.parse_args()
if options.command == "current":
    current(Levels(options), options.level)
else:
    collect(Levels(options), options.out)
