#!/usr/bin/env python3
# ==========================================================================
# stamp.py    Content stamps that tell make a stage is current
# ==========================================================================

import argparse
import hashlib
import os
import sys


def digest(files, texts):
    total = hashlib.sha256()
    for path in files:
        total.update(path.encode())
        if os.path.isfile(path):
            with open(path, "rb") as source:
                for block in iter(lambda: source.read(1 << 20), b""):
                    total.update(block)
        else:
            total.update(b"missing")
    for text in texts:
        total.update(b"\0" + text.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--text", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args()

    # The stamp holds the hash of the inputs and that of the outputs, so a
    # stage also runs again when one of its results was removed or changed.
    value = digest(args.files, args.text) + " " + digest(args.outputs, [])
    if args.action == "write":
        with open(args.stamp, "w") as out:
            out.write(value + "\n")
        return 0
    try:
        with open(args.stamp) as source:
            return 0 if source.read().strip() == value else 1
    except FileNotFoundError:
        return 1


if __name__ == "__main__":
    sys.exit(main())
