#!/usr/bin/env python3
"""Writes the manifest of the hand-off views: release, commit, and the size, SHA-256, corner, parasitics and mode
of each file."""

import argparse
import hashlib
import os
import subprocess
import sys

# Corner, parasitics and mode of each view, with "-" where one does not apply
VIEWS = {
    "pipal_tja.gds": ("none", "-", "-"),
    "pipal_tja.lef": ("none", "-", "-"),
    "pipal_tja_ss.lib": ("SS", "pipal_tja.spef", "func"),
    "pipal_tja_ff.lib": ("FF", "pipal_tja.spef", "func"),
    "pipal_tja.v": ("none", "-", "-"),
    "pipal_tja.spef": ("all", "-", "-"),
    "pipal_tja_func.sdc": ("all", "-", "func"),
    "pipal_tja_shift.sdc": ("all", "-", "shift"),
    "pipal_tja_scan.json": ("none", "-", "shift"),
    "pipal_tja_spares.csv": ("none", "-", "-"),
    "pipal_tja_changed_layers.txt": ("none", "-", "-"),
}
COLUMNS = ("file", "bytes", "sha256", "corner", "parasitics", "mode")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(folder):
    """HEAD of the repository, marked -dirty when tracked files have changed."""
    try:
        head = subprocess.run(["git", "-C", folder, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "-C", folder, "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", default=None)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    out = args.out or os.path.join(args.views, "MANIFEST.txt")

    unknown = [name for name in args.files if name not in VIEWS]
    missing = [name for name in args.files if not os.path.isfile(os.path.join(args.views, name))]
    if unknown or missing:
        for name in unknown:
            print("manifest: no corner, parasitics and mode known for %s" % name, file=sys.stderr)
        for name in missing:
            print("manifest: %s is missing in %s" % (name, args.views), file=sys.stderr)
        return 1

    rows = [COLUMNS]
    for name in sorted(args.files):
        path = os.path.join(args.views, name)
        rows.append((name, str(os.path.getsize(path)), sha256(path)) + VIEWS[name])
    widths = [max(len(row[column]) for row in rows) for column in range(len(COLUMNS))]
    built_from = commit(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    lines = ["design  pipal_tja", "release  %s" % args.release, "commit  %s" % built_from, ""]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    text = "\n".join(lines) + "\n"

    current = None
    if os.path.isfile(out):
        with open(out) as existing:
            current = existing.read()
    if current != text:
        with open(out + ".new", "w") as manifest:
            manifest.write(text)
        os.replace(out + ".new", out)
    print("manifest: %d views, release %s, commit %s, %s" % (len(rows) - 1, args.release, built_from, out))
    return 0 if built_from != "unknown" else 1


if __name__ == "__main__":
    sys.exit(main())
