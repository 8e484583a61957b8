#!/usr/bin/env python3
"""Merge the results of testbench groups and weigh them against the known misses."""

import re
import sys

RESULT = re.compile(r"^(PASS|FAIL) (\w+)(.*)$")
ERROR = re.compile(r"^\s*error at \d+ ps: (.*)$|^(.*%Error.*)$")
HIDDEN = "further errors of this case are not shown"
COUNT = re.compile(r"\((\d+) errors\)$")


class ListError(Exception):
    pass


# KNOWN MISSES
# Every line of a listed case starts with its name and one of these fields:
#   reason TEXT    why it fails, printed with it
#   error REGEX    an error line that the miss accepts, matched whole
#   total N        the case's count of errors, when it has more than the
#                  testbench shows; the unshown ones are accepted only then
# A listed case needs a reason and at least one error.
def read_misses(path):
    misses = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or fields[1] not in ("reason", "error", "total"):
            raise ListError(f"{path}:{number}: not NAME reason|error|total VALUE")
        name, field, value = fields
        miss = misses.setdefault(name, {"reason": None, "errors": [], "total": None})
        if field == "reason":
            miss["reason"] = value
        elif field == "error":
            try:
                miss["errors"].append(re.compile(value))
            except re.error as error:
                raise ListError(f"{path}:{number}: {error}") from None
        elif not value.isdigit():
            raise ListError(f"{path}:{number}: total must be a count")
        else:
            miss["total"] = int(value)
    for name, miss in misses.items():
        if miss["reason"] is None or not miss["errors"]:
            raise ListError(f"{path}: {name} needs a reason and at least one accepted error")
    return misses


# RESULTS
# A case's error lines are those printed after the previous result line.
def read_log(path, runs):
    text = open(path).read()
    ended = bool(re.search(r"^\d+ passed, \d+ failed$", text, re.M))
    errors, hidden = [], False
    for line in text.splitlines():
        match = RESULT.match(line)
        if match:
            name, passed = match[2], match[1] == "PASS"
            count = COUNT.search(match[3])
            runs.setdefault(name, []).append({"passed": passed, "errors": errors, "hidden": hidden,
                                              "count": int(count[1]) if count else None})
            errors, hidden = [], False
            continue
        match = ERROR.match(line)
        if match:
            errors.append(match[1] if match[1] is not None else match[2].strip())
        elif line.strip() == HIDDEN:
            hidden = True
    return ended


# Why a failing run of a listed case is not its known miss, or None.
def unaccepted(miss, run):
    for error in run["errors"]:
        if not any(pattern.fullmatch(error) for pattern in miss["errors"]):
            return f"error not accepted: {error}"
    if run["count"] is None:
        return "its result line gives no count of errors"
    if run["count"] < len(run["errors"]):
        return f"{len(run['errors'])} error lines for {run['count']} errors"
    if run["count"] > len(run["errors"]):
        if not run["hidden"]:
            return f"{run['count']} errors and only {len(run['errors'])} printed"
        if miss["total"] != run["count"]:
            listed = "none" if miss["total"] is None else miss["total"]
            return (f"{run['count'] - len(run['errors'])} of its {run['count']} errors not shown, "
                    f"and the listed total is {listed}")
    return None


def main():
    misses_file, logs = sys.argv[1], sys.argv[2:]
    try:
        misses = read_misses(misses_file)
    except (OSError, ListError) as error:
        print(f"FAIL known misses: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    runs, results = {}, {}
    for log in logs:
        if not read_log(log, runs):
            results[f"group {log}"] = False
            print(f"FAIL group {log}: the run ended without a result")
    for name, case_runs in runs.items():
        results[name] = all(run["passed"] for run in case_runs)

    passed = failed = 0
    for name, ok in results.items():
        if name in misses:
            reasons = [unaccepted(misses[name], run) for run in runs[name] if not run["passed"]]
            if ok:
                print(f"FAIL {name}: passes but is listed as a known miss, update the list")
                failed += 1
            elif any(reasons):
                print(f"FAIL {name}: fails otherwise than its known miss, {next(r for r in reasons if r)}")
                failed += 1
            else:
                print(f"KNOWN MISS {name}: {misses[name]['reason']}")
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
