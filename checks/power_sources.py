#!/usr/bin/env python3
# ==========================================================================
# power_sources.py    Committed supply points against the bump plan
# ==========================================================================

import argparse
import sys
import tomllib
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))

from bumps import supply_points  # noqa: E402

NETS = ("VDD", "VSS")


def file_points(path):
    with open(path, "rb") as source:
        sources = tomllib.load(source).get("power", {}).get("sources", {})
    return {net: Counter((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []))
            for net in NETS}


def plan_points(path):
    points = {net: Counter() for net in NETS}
    bumps = {net: 0 for net in NETS}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["net", "x", "y", "pad"]:
        sys.exit(f"power sources: FAIL {path} has no bump plan header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in NETS:
            sys.exit(f"power sources: FAIL {path} line {number} is not a bump: {line!r}")
        net, x, y, pad = fields[0], *map(float, fields[1:])
        points[net].update(supply_points(round(x, 3), y, pad))
        bumps[net] += 1
    return points, bumps


def differences(label, have, want):
    """Lines for each point that one side holds more often than the other."""
    lines = []
    for net in NETS:
        for (layer, x, y), count in sorted((have[net] - want[net]).items()):
            lines.append(f"{label}: {net} point {layer} ({x:.3f}, {y:.3f}) is not in the plan"
                         + (f" ({count} times)" if count > 1 else ""))
        for (layer, x, y), count in sorted((want[net] - have[net]).items()):
            lines.append(f"{label}: {net} point {layer} ({x:.3f}, {y:.3f}) of the plan is missing"
                         + (f" ({count} times)" if count > 1 else ""))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True)
    parser.add_argument("--built", required=True)
    parser.add_argument("--bumps", required=True)
    args = parser.parse_args()

    if not Path(args.committed).is_file():
        sys.exit(f"power sources: FAIL {args.committed} is missing")
    for path in (args.built, args.bumps):
        if not Path(path).is_file():
            sys.exit(f"power sources: FAIL {path} is missing (written by the top's pdn stage, "
                     f"make pdn-top)")

    plan, bumps = plan_points(args.bumps)
    if not any(plan.values()):
        sys.exit(f"power sources: FAIL {args.bumps} holds no bumps")
    try:
        built = file_points(args.built)
        committed = file_points(args.committed)
    except (tomllib.TOMLDecodeError, ValueError, TypeError) as error:
        sys.exit(f"power sources: FAIL unreadable points: {error}")

    # Points first, then the text around them
    failures = differences(args.built, built, plan)
    failures += differences(args.committed, committed, plan)
    if not failures:
        built_lines = Path(args.built).read_text().splitlines()
        committed_lines = Path(args.committed).read_text().splitlines()
        if built_lines != committed_lines:
            number = next((index + 1 for index, pair in enumerate(zip(built_lines, committed_lines))
                           if pair[0] != pair[1]), min(len(built_lines), len(committed_lines)) + 1)
            failures.append(f"{args.committed}: line {number} differs from {args.built}")

    for line in failures[:40]:
        print(f"power sources: FAIL {line}")
    if len(failures) > 40:
        print(f"power sources: FAIL and {len(failures) - 40} more")

    counts = ", ".join(f"{bumps[net]} {net} bumps with {sum(plan[net].values())} points"
                       for net in NETS)
    verdict = "FAIL" if failures else "PASS"
    print(f"power sources: {verdict} {args.committed} against the bump plan {args.bumps} "
          f"({counts})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
