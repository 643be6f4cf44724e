#!/usr/bin/env python3
import fnmatch
import re
import sys


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        print("usage: pending_gate.py PREFIX LOG PENDING")
        return 2
    prefix, log_path, pending_path = sys.argv[1:]
    try:
        keys = [key for key in pending_keys(pending_path) if ":" not in key]
        with open(log_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read: {error}")
        return 1

    results = [re.match(r"^(PASS|FAIL) (\S+?):", line) for line in lines]
    results = [match for match in results if match]
    if not results:
        print(f"FAIL {log_path} holds no PASS or FAIL line")
        return 1

    # A log that stops before the script's last line is a check that did not run to its end
    if not any(line.startswith("END ") for line in lines):
        print(f"FAIL {log_path} has no END line: the check stopped before its end")
        return 1

    failed = 0
    for match in results:
        verdict, name = match.groups()
        key = prefix + name
        covered = [pattern for pattern in keys if fnmatch.fnmatch(key, pattern)]
        if verdict == "FAIL" and not covered:
            print(f"FAIL {key}: not listed in {pending_path}")
            failed += 1
        elif verdict == "FAIL":
            print(f"PENDING {key}: listed as {covered[0]}")
        else:
            print(f"PASS {key}")

    print("PASS" if failed == 0 else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
