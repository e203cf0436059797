#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py  files, sizes and checksums of one hand-off folder
# ==============================================================================

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def corner_of(name):
    """Process corner and conditions of a Liberty or SPEF file, from its name."""
    match = re.search(r"_(slow|typical|fast)\.(lib|spef)$", name)
    if not match:
        return ""
    return CORNERS[match.group(1)]


def conditions(path):
    with open(path) as file:
        text = file.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    if not voltage or not temperature:
        raise ValueError(f"{path}: no nom_voltage or nom_temperature")
    return f"{float(voltage.group(1)):.2f} V {float(temperature.group(1)):.0f} C"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stamp", action="append", default=[],
                        help="a stage stamp that the checkout expects for these files")
    parser.add_argument("folder")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except RuntimeError as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    entries = []
    for root, folders, files in os.walk(args.folder):
        folders.sort()
        for name in sorted(files):
            if name == "MANIFEST" or name.startswith("MANIFEST."):
                continue
            path = os.path.join(root, name)
            entries.append(os.path.relpath(path, args.folder))
    if not entries:
        print(f"handoff_manifest: {args.folder} holds no files", file=sys.stderr)
        return 1

    lines = [
        f"revision  {args.revision}",
        f"level     {args.level}",
        f"commit    {commit}",
        f"tree      {'clean' if not changes else f'{len(changes)} files changed or untracked'}",
        f"written   {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
    ]
    # A stage's stamp is named after the content of its inputs, so a stamp
    # that the checkout expects and that is absent means that these files were
    # built from other scripts or sources than the commit above.
    matched = True
    for stamp in args.stamp:
        present = os.path.exists(stamp)
        matched = matched and present
        lines.append(f"stamp     {os.path.basename(stamp)}  {'present' if present else 'absent'}")
    if args.stamp:
        lines.append(f"source    {'stage keys of this checkout' if matched else 'other stage keys than this checkout'}")
    else:
        lines.append("source    no stage keys, taken by file date")
    lines.append("")

    rows = []
    for entry in entries:
        path = os.path.join(args.folder, entry)
        corner = corner_of(entry)
        if corner and entry.endswith(".lib"):
            try:
                corner = f"{corner} {conditions(path)}"
            except ValueError as error:
                print(f"handoff_manifest: {error}", file=sys.stderr)
                return 1
        rows.append((entry, str(os.path.getsize(path)), checksum(path), corner))
    width = max(len(row[0]) for row in rows)
    size_width = max(len(row[1]) for row in rows)
    for entry, size, digest, corner in rows:
        lines.append(f"{entry:<{width}}  {size:>{size_width}}  {digest}  {corner}".rstrip())

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
