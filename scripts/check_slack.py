#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="timing report of flow/common/report.tcl")
    parser.add_argument("--key", required=True, help="row key in the pending list, such as slack_place_fbc_top")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--checks", default="setup,hold", help="checks to judge, such as setup at placement")
    args = parser.parse_args()
    checks = args.checks.split(",")
    unknown = [check for check in checks if check not in ("setup", "hold")]
    if unknown or not checks:
        print(f"CHECK {args.key} FAIL unknown checks {unknown or args.checks}")
        return 1

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"CHECK {args.key} FAIL cannot read the report: {error}")
        return 1

    # SLACKS
    # One line per check and corner: "setup slow: worst slack -243.3, tns ..., 899 failing endpoints".
    slacks = {}
    for check in checks:
        found = re.findall(rf"^{check} (\w+): worst slack (\S+), tns", text, re.M)
        if not found:
            print(f"CHECK {args.key} FAIL the report has no '{check}' slack line")
            return 1
        try:
            slacks[check] = min(float(value) for corner, value in found)
        except ValueError:
            print(f"CHECK {args.key} FAIL unparsed {check} slack in {found}")
            return 1

    # PENDING ROWS
    try:
        rows = [line.split(None, 1) for line in open(args.pending) if line.strip()]
    except OSError as error:
        print(f"CHECK {args.key} FAIL cannot read the pending list: {error}")
        return 1
    listed = {row[0] for row in rows}

    figure = ", ".join(f"{check} {slack:.1f} ps" for check, slack in slacks.items())
    missed = [check for check, slack in slacks.items() if slack < 0]
    if not missed:
        if args.key in listed:
            print(f"CHECK {args.key} FAIL slack is met ({figure}) but the pending list still has the row")
            return 1
        print(f"CHECK {args.key} PASS {figure}")
        return 0
    if args.key in listed:
        print(f"CHECK {args.key} PASS {figure}, listed as open in {args.pending}")
        return 0
    print(f"CHECK {args.key} FAIL {figure}, not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
