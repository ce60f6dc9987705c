#!/usr/bin/env python3
"""Patched copy of the design for an ECO: the RTL, bench and model with the patches of eco/ applied."""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "design.json"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", default="build/eco/src", help="folder of the copy, below the project's root")
parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in this order")
arguments = parser.parse_args()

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
for patch in arguments.patches:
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
