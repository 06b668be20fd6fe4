#!/usr/bin/env python3
# ==========================================================================
# apply.py    Patched copy of the sources for the ECO
# ==========================================================================

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests", "designs", "design.json"]


def rebase(path, root):
    head = path.split("/", 1)[0]
    if head in COPIED:
        return os.path.join(root, path)
    return path


def rebase_design(source, target, root):
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [rebase(path, root) for path in design["files"]]
    design["inc"] = [rebase(path, root) for path in design["inc"]]
    if design.get("model"):
        design["model"] = rebase(design["model"], root)
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [rebase(path, root) for path in bench.get(key) or []]
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--patches", nargs="*", default=[])
    parser.add_argument("--designs", nargs="*", default=[],
                        help="SOURCE=TARGET pairs of design descriptions to rebase")
    args = parser.parse_args()

    # Fresh copy of the released sources
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(args.out, name))
        else:
            shutil.copy2(name, os.path.join(args.out, name))

    # Patches in name order, each exactly as written
    for patch in sorted(args.patches):
        result = subprocess.run(
            ["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch",
             "-d", args.out, "-i", os.path.abspath(patch)],
            capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            print(f"eco: {patch} does not apply to the released sources", file=sys.stderr)
            return 1
        print(f"eco: {patch} applied")
    rejects = glob.glob(os.path.join(args.out, "**", "*.rej"), recursive=True)
    if rejects:
        print(f"eco: rejected hunks in {' '.join(rejects)}", file=sys.stderr)
        return 1

    # Design descriptions that name the patched copy
    for pair in args.designs:
        source, target = pair.split("=", 1)
        rebase_design(os.path.join(args.out, source), target, args.out)
        print(f"eco: {target} names the patched copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
