#!/usr/bin/env python3
# Compares a testbench run's PASS/FAIL lines with the committed list of known misses.
import argparse
import re
import sys

RESULT = re.compile(r"^(PASS|FAIL) (\S+)(?: \((.*)\))?$")
NETLIST = "netlist_"
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_list(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = [part.strip() for part in text.split("|")]
            if len(parts) != 3 or not all(parts):
                sys.exit(f"{path}:{number}: a known miss needs 'scenario | failure it shows | reason'")
            if parts[0] in known:
                sys.exit(f"{path}:{number}: {parts[0]} is listed twice")
            known[parts[0]] = (parts[1], parts[2])
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    # Runs on the synthesized netlist report their scenarios as netlist_<name>.
    # Such a run is judged only against the list entries of that form, and
    # every other run only against the others.
    parser.add_argument("--netlist", action="store_true")
    parser.add_argument("log")
    args = parser.parse_args()

    known = {name: entry for name, entry in read_list(args.list).items()
             if name.startswith(NETLIST) == args.netlist}

    results = {}
    closing = None
    with open(args.log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = RESULT.match(line)
            if match:
                results[match.group(2)] = (match.group(1), match.group(3) or "")
            match = CLOSING.match(line)
            if match:
                closing = (int(match.group(1)), int(match.group(2)))
    if closing is None:
        sys.exit(f"{args.log}: no closing 'N passed, N failed' line, the run did not finish")
    if not results:
        sys.exit(f"{args.log}: no scenario result")
    verdicts = [verdict for verdict, _ in results.values()]
    if closing != (verdicts.count("PASS"), verdicts.count("FAIL")):
        sys.exit(f"{args.log}: closing line {closing} disagrees with the scenario lines")

    # A listed miss must fail with the failure it is listed for, so that a
    # new fault in the same scenario is not waived under the old name.
    errors = []
    for name, (verdict, detail) in sorted(results.items()):
        if verdict == "FAIL" and name not in known:
            errors.append(f"{name} failed and is not a known miss")
        if verdict == "PASS" and name in known:
            errors.append(f"{name} is listed as a known miss but passed: take it off the list")
    for name, (failure, reason) in sorted(known.items()):
        if name not in results:
            errors.append(f"known miss {name} did not run")
        elif results[name][0] == "FAIL":
            detail = results[name][1]
            if failure in detail:
                print(f"KNOWN MISS {name}: {reason}")
            else:
                errors.append(f"{name} failed with '{detail}', not with the listed '{failure}'")
    for error in errors:
        print("ERROR:", error)
    print(f"scenarios: {closing[0]} passed, {closing[1]} failed")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
