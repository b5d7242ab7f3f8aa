#!/usr/bin/env python3
"""Check the committed vectors of tests/cases against a fresh run of the generator."""

import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import rdc_model

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def first_difference(committed, fresh):
    with open(committed) as handle:
        old = handle.read().splitlines()
    with open(fresh) as handle:
        new = handle.read().splitlines()
    for number, (left, right) in enumerate(zip(old, new), 1):
        if left != right:
            return f"line {number}: committed '{left}', generated '{right}'"
    return f"committed {len(old)} lines, generated {len(new)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", nargs="?", default=ROOT, help="folder of case folders")
    arguments = parser.parse_args()
    failures = []

    for problem in rdc_model.self_test():
        failures.append(f"model self-test: {problem}")

    cases = sorted(name for name in os.listdir(arguments.root)
                   if os.path.isdir(os.path.join(arguments.root, name)))
    if not cases:
        failures.append(f"no case folders in {arguments.root}")

    with tempfile.TemporaryDirectory(prefix="rdc_cases_") as scratch:
        for name in cases:
            folder = os.path.join(arguments.root, name)
            if not os.path.isfile(os.path.join(folder, "scenario.json")):
                failures.append(f"{name}: no scenario.json")
                continue
            try:
                gen_cases.generate(folder, os.path.join(scratch, name))
            except (gen_cases.ScenarioError, rdc_model.ModelError, KeyError, ValueError) as error:
                failures.append(f"{name}: generator failed: {error}")
                continue

            present = set(os.listdir(folder))
            for extra in sorted(present - set(gen_cases.OUTPUT_FILES) - {"scenario.json"}):
                failures.append(f"{name}: {extra} is not a generated file")
            for file in gen_cases.OUTPUT_FILES:
                committed = os.path.join(folder, file)
                fresh = os.path.join(scratch, name, file)
                if file not in present:
                    failures.append(f"{name}: {file} missing")
                    continue
                with open(committed, "rb") as left, open(fresh, "rb") as right:
                    if left.read() != right.read():
                        failures.append(f"{name}: {file} differs, {first_difference(committed, fresh)}")
            print(f"{name}: compared {len(gen_cases.OUTPUT_FILES)} files")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"{len(cases)} cases match their scenarios")


if __name__ == "__main__":
    main()
