#!/usr/bin/env python3
# ==========================================================================
# manifest.py    Size and SHA-256 of every hand-off file
# ==========================================================================

import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    out = Path(args.out)
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path != out)
    if not files:
        sys.exit(f"manifest: no files in {folder}")

    lines = ["path\tbytes\tsha256"]
    for path in files:
        lines.append(f"{path.relative_to(folder)}\t{path.stat().st_size}\t{sha256(path)}")
    out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files in {out}")


if __name__ == "__main__":
    main()
