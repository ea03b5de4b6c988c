#!/usr/bin/env python3
"""Run the landing checks in order and print one line per step and a closing count."""

import subprocess
import sys
import time

STEPS = [
    ("model", ["make", "model-test"]),
    ("function", ["make", "function"]),
    ("assertions", ["make", "assertions"]),
    ("place", ["make", "place"]),
    ("stitch", ["make", "stitch"]),
    ("equivalence", ["make", "equivalence-place"]),
    ("early", ["make", "early"]),
    ("floorplan", ["make", "check-floorplan"]),
    ("utilization", ["make", "utilization"]),
    ("mode switch", ["make", "mode-switch"]),
    ("reset unknowns", ["make", "reset-x"]),
    ("unpadded path", ["make", "unpadded-path"]),
]


def main():
    only = sys.argv[1:]
    passed = 0
    failed = 0
    for name, command in STEPS:
        if only and name not in only:
            continue
        start = time.monotonic()
        print(f"== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command)
        minutes = (time.monotonic() - start) / 60
        if result.returncode == 0:
            passed += 1
            print(f"== {name}: PASS ({minutes:.1f} min)", flush=True)
        else:
            failed += 1
            print(f"== {name}: FAIL, exit {result.returncode} ({minutes:.1f} min)", flush=True)
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
