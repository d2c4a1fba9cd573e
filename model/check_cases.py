#!/usr/bin/env python3
"""Hand-worked case check"""

import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ljpme_model as model

CASE_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def check_reciprocal_weights():
    failures = []
    for fraction in range(model.ONE):
        direct = model.weights(fraction)
        if model.weights_by_reciprocal(fraction) != direct:
            failures.append(f"reciprocal weights differ at F = {fraction}")
        if max(direct) > 43691:
            failures.append(f"weight above 43691 at F = {fraction}")
    return failures


def check_third():
    # The weight unit divides by 3 as a multiply by 174763 and a 19-bit shift.
    failures = []
    for high in range(1 << 19):
        if (high * 174763) >> 19 != high // 3:
            failures.append(f"reciprocal of 3 wrong at H = {high}")
            break
    return failures


def check_increment_width():
    largest = max(model.weights(0)) ** 3
    failures = []
    for coefficient in (-2048, 2047):
        increment = model.product_increment(coefficient, largest)
        if abs(increment) >= 1 << 24:
            failures.append(f"increment {increment} needs more than 25 bits")
    return failures


def run_case(path):
    checker = model.Checker(model.Case(path))
    checker.run()
    return checker.checked, checker.failures


def main(arguments):
    paths = [pathlib.Path(argument) for argument in arguments] or sorted(CASE_FOLDER.glob("*.case"))
    if not paths:
        print(f"no case files in {CASE_FOLDER}")
        return 1

    passed = 0
    failed = 0

    for name, check in (
        ("reciprocal weights at every fraction", check_reciprocal_weights),
        ("reciprocal of 3 below 2^19", check_third),
        ("increment width", check_increment_width),
    ):
        failures = check()
        print(f"{'FAIL' if failures else 'ok  '} {name}")
        for failure in failures[:10]:
            print(f"     {failure}")
        failed += bool(failures)
        passed += not failures

    for path in paths:
        try:
            checked, failures = run_case(path)
        except (OSError, model.CaseError) as error:
            print(f"FAIL {path.name}: {error}")
            failed += 1
            continue
        if checked == 0:
            failures = ["no expectation in the case"]
        print(f"{'FAIL' if failures else 'ok  '} {path.name} ({checked} values)")
        for failure in failures:
            print(f"     {failure}")
        failed += bool(failures)
        passed += not failures

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
