#!/usr/bin/env python3
"""Run the project's own sign-off checks and hold their misses to the pending list.

Usage: own_checks.py OUTPUT_DIR KEY:TARGET...

Each target runs under make with its log in OUTPUT_DIR/KEY.log. A failed target whose key stands in
signoff/pending (a key without a colon) is open, any other failure fails the run.
"""
import os
import pathlib
import subprocess
import sys


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    output = pathlib.Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    pending = pending_keys("signoff/pending")
    # Files that make must not remake, as its -o option, which a recursive make does not hand down.
    keep_old = [flag for name in os.environ.get("OLD_FILES", "").split() for flag in ("-o", name)]
    verdicts = []
    for entry in sys.argv[2:]:
        key, _, target = entry.partition(":")
        if not target or ":" in key:
            sys.exit(f"own_checks: bad entry {entry}")
        log = output / f"{key}.log"
        with log.open("w") as handle:
            result = subprocess.run(["make", "--no-print-directory", *keep_old, target], stdout=handle,
                                    stderr=subprocess.STDOUT)
        if result.returncode == 0:
            verdict = "PASS"
        elif key in pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
        verdicts.append(verdict)
        print(f"{verdict:5} {key:12} make {target}  ({log})")

    if "FAIL" in verdicts:
        print("OWN CHECKS FAIL")
        return 1
    print("OWN CHECKS OPEN" if "OPEN" in verdicts else "OWN CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
