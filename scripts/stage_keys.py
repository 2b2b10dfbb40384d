#!/usr/bin/env python3
"""Compare the stage keys that make computes now with the stamps of an existing build.

Usage: stage_keys.py [--make-arg ARG]... TARGET...

make -n lists every content stamp (flow/stamp.sh) on the way to the targets. Each one is computed again into a
scratch folder, from the files as they are now and the build's own outputs (the synthesized netlist, earlier
stamps), and compared with the stamp that the build holds. A stamp that differs or is missing in the build fails,
as does a make that lists no stamp or a line that cannot be read.
"""
import argparse
import os
import pathlib
import shlex
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make-arg", action="append", default=[])
    parser.add_argument("targets", nargs="+")
    arguments = parser.parse_args()

    listing = subprocess.run(["make", "-n", *arguments.make_arg, *arguments.targets], capture_output=True, text=True)
    if listing.returncode != 0:
        print(listing.stderr)
        print("stage_keys: FAIL make -n failed")
        return 1
    joined = listing.stdout.replace("\\\n", " ")
    lines = [line.strip() for line in joined.splitlines() if line.strip().startswith("flow/stamp.sh ")]
    if not lines:
        print("stage_keys: FAIL make listed no stage stamp")
        return 1

    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for line in lines:
            try:
                words = shlex.split(line)
            except ValueError as error:
                print(f"stage_keys: FAIL unreadable line ({error}): {line}")
                failed += 1
                continue
            stamp = words[1]
            fresh = os.path.join(scratch, stamp.replace("/", "_"))
            run = subprocess.run(["flow/stamp.sh", fresh, *words[2:]], capture_output=True, text=True)
            if run.returncode != 0:
                print(f"stage_keys: FAIL {stamp}: {run.stderr.strip()}")
                failed += 1
                continue
            key = pathlib.Path(fresh).read_text().strip()
            held = pathlib.Path(stamp)
            if not held.is_file():
                print(f"stage_keys: FAIL {stamp}: not in the build (now {key[:16]})")
                failed += 1
            elif held.read_text().strip() != key:
                print(f"stage_keys: FAIL {stamp}: {held.read_text().strip()[:16]} in the build, {key[:16]} now")
                failed += 1
            else:
                print(f"stage_keys: equal {stamp} {key[:16]}")
    print(f"STAGE KEYS {'PASS' if failed == 0 else 'FAIL'} ({len(lines)} stamps, {failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
