#!/usr/bin/env python3
# ==========================================================================
# run_models.py    Build and run the Murphi models
# ==========================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
TIME_LIMIT = 300
THREADS = 4

# Run name, model, constants, error the run must end with (None: no error)
RUNS = [
    ("order_messages", "order_messages", {}, None),
    ("frame_loop_gates", "frame_loop", {"CONFIG": 1}, None),
    ("frame_loop_loads", "frame_loop", {"CONFIG": 2}, None),

    # Known-bad rules, each seen to fail
    ("order_messages_release_wire", "order_messages", {"VARIANT": 1},
     "pulse left its lane ahead of an earlier one"),
    ("order_messages_credit_at_issue", "order_messages", {"VARIANT": 2}, "deadlock"),
    ("order_messages_last_issued", "order_messages", {"VARIANT": 3},
     "pulse left its lane ahead of an earlier one"),
    ("frame_loop_bus_highest", "frame_loop", {"CONFIG": 1, "VARIANT": 1},
     "release time never passes a pulse still to come"),
    ("frame_loop_no_delay", "frame_loop", {"CONFIG": 1, "VARIANT": 2},
     "release time never passes a pulse still to come"),
    ("frame_loop_early_clear", "frame_loop", {"CONFIG": 1, "VARIANT": 3},
     "second write in flight on one frame"),
    ("frame_loop_load_first", "frame_loop", {"CONFIG": 2, "VARIANT": 4},
     "frame load overtook a gate accepted before it"),
    ("frame_loop_last_issued", "frame_loop", {"CONFIG": 1, "VARIANT": 5},
     "release time decreased"),
]


def configure(model, constants, path):
    text = (HERE / (model + ".m")).read_text()
    for name, value in constants.items():
        text, count = re.subn(r"^(\s*%s\s*:\s*)\d+;" % name, r"\g<1>%d;" % value, text,
                              count=1, flags=re.M)
        if count != 1:
            raise SystemExit("%s.m has no constant %s" % (model, name))
    path.write_text(text)


def run(name, model, constants, expected, build):
    source = build / (name + ".m")
    binary = build / name
    log = build / (name + ".log")
    configure(model, constants, source)

    # One thread keeps the first error of a known-bad rule the same from run to run
    threads = THREADS if expected is None else 1
    subprocess.run(["rumur", "--deadlock-detection", "stuttering", "--threads", str(threads),
                    "--output", str(binary) + ".c", str(source)], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(binary), str(binary) + ".c",
                    "-lpthread"], check=True)

    begin = time.monotonic()
    with open(log, "w") as handle:
        try:
            subprocess.run([str(binary)], stdout=handle, stderr=subprocess.STDOUT,
                           timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            return "time-out", None, time.monotonic() - begin
    seconds = time.monotonic() - begin

    text = "\n".join(line for line in log.read_text().splitlines()
                     if not line.lstrip().startswith("thread"))
    counts = re.search(r"(\d+) states, (\d+) rules fired", text)
    states = int(counts.group(1)) if counts else None
    if "No error found." in text:
        return ("pass" if expected is None else "missed"), states, seconds
    found = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
    message = found.group(1).strip() if found else "no result"
    if expected is not None and expected in message:
        return "failed as expected", states, seconds
    return "error: " + message, states, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/model/murphi"))
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()

    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            raise SystemExit("%s not found (apt-get install -y rumur gcc)" % tool)
    args.build.mkdir(parents=True, exist_ok=True)

    selected = [entry for entry in RUNS if not args.runs or entry[0] in args.runs]
    if not selected:
        raise SystemExit("no such run")
    failures = 0
    lines = ["%-32s %-20s %10s %8s" % ("run", "result", "states", "seconds")]
    print(lines[0], flush=True)
    for name, model, constants, expected in selected:
        result, states, seconds = run(name, model, constants, expected, args.build)
        good = result in ("pass", "failed as expected")
        failures += not good
        lines.append("%-32s %-20s %10s %8.1f" % (name, result, states if states else "-", seconds))
        print(lines[-1], flush=True)

    (args.build / "summary.txt").write_text("\n".join(lines) + "\n")
    print("%d passed, %d failed" % (len(selected) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
