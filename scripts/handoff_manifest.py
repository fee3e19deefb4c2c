#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The kit has one set of extraction rules, so one SPEF serves every corner
SPEF_NOTE = "one SPEF for every corner, since the kit has one set of extraction rules"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def expected(level, corners, modes):
    """Each file of a level with its view, corners and mode."""
    every = list(corners)
    files = [
        (f"{level}.gds", "layout", every, None),
        (f"{level}.lef", "abstract", every, None),
        (f"{level}.v", "netlist", every, None),
        (f"{level}.lvs.v", "netlist with supplies and physical cells", every, None),
        (f"{level}.spef", "parasitics", every, None),
    ]
    files += [(f"{level}_{corner}.lib", "timing model", [corner], "func") for corner in corners]
    files += [(f"{level}_shift_{corner}.lib", "timing model", [corner], "shift") for corner in corners]
    files += [(f"{level}.{mode}.{corner}.sdc", "constraints", [corner], mode) for mode in modes for corner in corners]
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--level", action="append", required=True, help="LEVEL=FOLDER of its routed database")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Name the commit
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain")
    print(f"handoff manifest: commit {commit}{', with uncommitted changes' if changed else ''}")

    # List every file of each level
    manifest = {"commit": commit, "uncommitted_changes": bool(changed), "levels": {}, "files": []}
    missing = []
    for entry in arguments.level:
        level, _, source = entry.partition("=")
        database = os.path.join(source, "6_final.odb")
        if not level or not os.path.isfile(database):
            sys.exit(f"handoff manifest: no routed database for {entry}")
        manifest["levels"][level] = {"database": os.path.abspath(database), "database_sha256": sha256(database)}
        for name, view, corners, mode in expected(level, arguments.corners, arguments.modes):
            path = os.path.join(arguments.folder, level, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(path)
                continue
            item = {"path": os.path.relpath(path, arguments.folder), "level": level, "view": view,
                    "corners": corners, "mode": mode, "bytes": os.path.getsize(path), "sha256": sha256(path)}
            if view == "parasitics":
                item["note"] = SPEF_NOTE

            # Name the check that the constraints passed
            if view == "constraints":
                check = os.path.join(arguments.folder, "checks", f"{level}.{mode}.{corners[0]}.pass")
                text = open(check).read().strip() if os.path.isfile(check) else ""
                if "PASS" not in text:
                    missing.append(check)
                    continue
                item["check"] = text.split("handoff check: ", 1)[-1]
            manifest["files"].append(item)
            print(f"handoff manifest: {item['path']}, {item['bytes']} bytes")

    # Stop on anything missing
    if missing:
        for path in missing:
            print(f"handoff manifest: missing or empty {path}")
        sys.exit(f"handoff manifest: {len(missing)} files missing")
    with open(arguments.output, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"handoff manifest: {len(manifest['files'])} files listed in {arguments.output}")


if __name__ == "__main__":
    main()
