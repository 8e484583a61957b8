#!/usr/bin/env python3
"""Merge the results of testbench groups and weigh them against the known misses."""

import re
import sys


def main():
    misses_file, logs = sys.argv[1], sys.argv[2:]
    misses = {}
    for line in open(misses_file):
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition(" ")
            misses[name] = reason.strip()

    results = {}
    for log in logs:
        text = open(log).read()
        if not re.search(r"^\d+ passed, \d+ failed$", text, re.M):
            results[f"group {log}"] = False
            print(f"FAIL group {log}: the run ended without a result")
        for match in re.finditer(r"^(PASS|FAIL) (\w+)", text, re.M):
            name, passed = match[2], match[1] == "PASS"
            results[name] = results.get(name, True) and passed

    passed = failed = 0
    for name, ok in results.items():
        if name in misses:
            if ok:
                print(f"FAIL {name}: passes but is listed as a known miss, update the list")
                failed += 1
            else:
                print(f"KNOWN MISS {name}: {misses[name]}")
        elif ok:
            passed += 1
        else:
            print(f"FAIL {name}")
            failed += 1
    for name in misses:
        if name not in results:
            print(f"FAIL {name}: listed as a known miss but did not run")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
