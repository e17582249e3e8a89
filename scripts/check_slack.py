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
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"CHECK {args.key} FAIL cannot read the report: {error}")
        return 1

    # SLACKS
    slacks = {}
    for check in ("max", "min"):
        found = re.findall(rf"^worst slack {check} (\S+)$", text, re.M)
        if len(found) != 1:
            print(f"CHECK {args.key} FAIL the report has {len(found)} 'worst slack {check}' lines")
            return 1
        try:
            slacks[check] = float(found[0])
        except ValueError:
            print(f"CHECK {args.key} FAIL unparsed slack '{found[0]}'")
            return 1

    # PENDING ROWS
    try:
        rows = [line.split(None, 1) for line in open(args.pending) if line.strip()]
    except OSError as error:
        print(f"CHECK {args.key} FAIL cannot read the pending list: {error}")
        return 1
    listed = {row[0] for row in rows}

    figure = f"setup {slacks['max']:.1f} ps, hold {slacks['min']:.1f} ps"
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
