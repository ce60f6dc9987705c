#!/usr/bin/env python3
"""Patched copy of the design for an ECO: the RTL, bench and model with the patches of eco/ applied.

A patch given with --rtl-only may change RTL files under rtl/ alone, and in design.json only add RTL
files to the list of the design's files; the copy is refused if any of its hunks does more.
"""

import argparse
import json
import os
import shutil
import re
import subprocess
import sys
import tempfile

COPIED = ["rtl", "tb", "model", "design.json"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", default="build/eco/src", help="folder of the copy, below the project's root")
parser.add_argument("--rtl-only", action="append", default=[], metavar="PATCH",
                    help="a patch held to RTL hunks, applied after the others in the order given")
parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in this order")
arguments = parser.parse_args()
if not arguments.patches and not arguments.rtl_only:
    sys.exit("eco source: no patch given")
RTL_FILE = re.compile(r"^rtl/[A-Za-z0-9_]+\.sv$")


def refuse(patch, reason):
    shutil.rmtree(arguments.out, ignore_errors=True)
    sys.exit("eco source: %s is refused: %s" % (patch, reason))


def check_rtl_only(patch, base):
    """Refuses a patch with a hunk outside rtl/*.sv, or one in design.json beyond added RTL files.
    base is the copy that the patch will be applied to."""
    with open(patch) as source:
        lines = source.read().splitlines()
    touched = []
    for number, line in enumerate(lines):
        if line.startswith("--- ") and number + 1 < len(lines) and lines[number + 1].startswith("+++ "):
            old = line[4:].split("\t")[0].strip()
            new = lines[number + 1][4:].split("\t")[0].strip()
            names = {name.split("/", 1)[1] if "/" in name else name for name in (old, new) if name != "/dev/null"}
            if len(names) != 1:
                refuse(patch, "a hunk renames %s to %s" % (old, new))
            touched.append(names.pop())
    if not touched:
        refuse(patch, "it holds no file")
    for name in touched:
        if name == "design.json" or RTL_FILE.match(name):
            continue
        refuse(patch, "a hunk changes %s, which is not an RTL file under rtl/" % name)
    if "design.json" in touched:
        # The description may only gain RTL files in its list of the design's files.
        with tempfile.TemporaryDirectory() as scratch:
            shutil.copyfile(os.path.join(base, "design.json"), os.path.join(scratch, "design.json"))
            with open(patch) as source:
                # Only the description's hunks are applied here; the others name files that the
                # scratch folder lacks.
                text = source.read()
            sections = re.split(r"(?m)^(?=diff |--- )", text)
            own = "".join(section for section in sections
                          if re.search(r"(?m)^\+\+\+ [^/\s]+/design\.json\b", section))
            result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", scratch],
                                    input=own, capture_output=True, text=True)
            if result.returncode != 0:
                refuse(patch, "its design.json hunk does not apply\n" + result.stdout + result.stderr)
            with open(os.path.join(base, "design.json")) as source:
                before = json.load(source)
            with open(os.path.join(scratch, "design.json")) as source:
                after = json.load(source)
        for key in sorted(set(before) | set(after)):
            if key != "files" and before.get(key) != after.get(key):
                refuse(patch, "its design.json hunk changes '%s'" % key)
        removed = [name for name in before["files"] if name not in after["files"]]
        added = [name for name in after["files"] if name not in before["files"]]
        if removed:
            refuse(patch, "its design.json hunk removes %s" % ", ".join(removed))
        if [name for name in after["files"] if name in before["files"]] != before["files"]:
            refuse(patch, "its design.json hunk reorders the design's files")
        for name in added:
            if not RTL_FILE.match(name):
                refuse(patch, "its design.json hunk adds %s, which is not an RTL file under rtl/" % name)
    print("eco source: %s holds RTL hunks alone (%s)" % (patch, ", ".join(sorted(set(touched)))))

if os.path.isabs(arguments.out) or arguments.out.startswith(".."):
    sys.exit("eco source: --out must be a folder below the project's root")

# Fresh copy
shutil.rmtree(arguments.out, ignore_errors=True)
os.makedirs(arguments.out)
for name in COPIED:
    if os.path.isdir(name):
        shutil.copytree(name, os.path.join(arguments.out, name))
    else:
        shutil.copyfile(name, os.path.join(arguments.out, name))

# Patches
# A patch that does not apply exactly, fuzz and offsets included, stops the copy.
for patch in arguments.patches + arguments.rtl_only:
    if patch in arguments.rtl_only:
        check_rtl_only(patch, arguments.out)
    with open(patch) as source:
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", arguments.out], stdin=source, capture_output=True, text=True)
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        shutil.rmtree(arguments.out, ignore_errors=True)
        sys.exit("eco source: %s does not apply cleanly\n%s%s" % (patch, result.stdout, result.stderr))
    print("eco source: %s applied" % patch)

# Design description
# Sign-off reads every path from the project's root, so the copy's files get
# the copy's folder in front. The specification stays the project's own.
design_path = os.path.join(arguments.out, "design.json")
with open(design_path) as source:
    design = json.load(source)


def moved(path):
    if path.split("/")[0] in COPIED:
        return os.path.join(arguments.out, path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if design.get("model"):
    design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(path):
        sys.exit("eco source: %s is named in %s but missing" % (path, design_path))
with open(design_path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")

changed = subprocess.run(["diff", "-rq", "rtl", os.path.join(arguments.out, "rtl")],
                         capture_output=True, text=True).stdout.splitlines()
print("eco source: %d RTL files differ from rtl/" % len(changed))
