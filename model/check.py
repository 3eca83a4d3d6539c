#!/usr/bin/env python3
import argparse
import gc
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from checks import CHECKS, MAX_SHOWN, load_case, reject


def run_checks(names):
    failed = 0
    for name in names:
        began = time.time()
        try:
            report = CHECKS[name]()
        except Exception as error:
            print("%-10s ERROR %s: %s" % (name, type(error).__name__, error))
            failed += 1
            continue
        counts = ", ".join("%d %s" % (value, key) for key, value in report.counts.items())
        status = "FAIL" if report.failures else "PASS"
        print("%-10s %s  %d failures  (%s)  %.1f s" % (name, status, len(report.failures),
                                                     counts, time.time() - began))
        for note in report.notes:
            print("           %s" % note)
        for text in report.failures[:MAX_SHOWN]:
            print("    %s" % text)
        if len(report.failures) > MAX_SHOWN:
            print("    ... %d more" % (len(report.failures) - MAX_SHOWN))
        failed += bool(report.failures)
    print("%d of %d checks failed" % (failed, len(names)))
    return failed


def run_bad(directory):
    paths = sorted(Path(directory).glob("*.json"))
    if not paths:
        print("no bad cases in %s" % directory)
        return 1
    missed = 0
    for path in paths:
        try:
            case, passes = load_case(path)
            failures = reject(case, passes)
        except Exception as error:
            print("%-36s ERROR %s: %s" % (path.name, type(error).__name__, error))
            missed += 1
            continue
        if failures:
            print("%-36s rejected by %s: %s" % (path.name, case["check"], failures[0]))
        else:
            print("%-36s NOT REJECTED by %s" % (path.name, case["check"]))
            missed += 1
    print("%d of %d bad cases rejected" % (len(paths) - missed, len(paths)))
    return missed


def main():
    # The tables are millions of small objects with no cycles, and the
    # collector's repeated scans of them cost more than the checks.
    gc.disable()
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", metavar="DIRECTORY", help="expect every case in it to be rejected")
    parser.add_argument("--only", action="append", choices=sorted(CHECKS))
    arguments = parser.parse_args()
    if arguments.bad:
        return 1 if run_bad(arguments.bad) else 0
    return 1 if run_checks(arguments.only or list(CHECKS)) else 0


if __name__ == "__main__":
    sys.exit(main())
