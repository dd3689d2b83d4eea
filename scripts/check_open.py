#!/usr/bin/env python3
# A flow step held to the pending list

import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--":
        sys.exit("usage: check_open.py KEY PENDING -- COMMAND...")
    key, pending, command = sys.argv[1], Path(sys.argv[2]), sys.argv[4:]
    if not pending.is_file():
        sys.exit(f"check_open: FAIL, pending list {pending} is missing")
    rows = {line.split()[0]: line for line in pending.read_text().splitlines() if line.strip() and not line.startswith("#")}

    # Run the step and judge its exit against the pending list
    print(f"check_open: running {' '.join(command)}", flush=True)
    status = subprocess.call(command)
    if status == 0:
        if key in rows:
            sys.exit(f"check_open: FAIL, {key} passed but is still listed as pending, so the row must go")
        print(f"check_open: {key} PASS")
        return
    if key in rows:
        print(f"check_open: {key} OPEN, exit {status}, listed: {rows[key]}")
        return
    sys.exit(f"check_open: FAIL, {key} exited {status} and is not listed in {pending}")


if __name__ == "__main__":
    main()
