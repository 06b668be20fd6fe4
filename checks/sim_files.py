#!/usr/bin/env python3
# ==========================================================================
# sim_files.py    Simulator file list from a design description
# ==========================================================================

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json or designs/NAME.json")
    parser.add_argument("--extra", nargs="*", default=[], help="files read after the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    lines = [f"+incdir+{folder}" for folder in design.get("inc") or []]
    lines += design["files"] + args.extra

    missing = [name for name in design["files"] + args.extra if not pathlib.Path(name).is_file()]
    if missing:
        raise SystemExit("missing: " + " ".join(missing))

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
