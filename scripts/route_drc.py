#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's violation report of the last routing step")
    parser.add_argument("--key", required=True, help="row key in the pending list, such as route_drc_fbc_top")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"CHECK {args.key} FAIL cannot read the report: {error}")
        return 1

    # VIOLATIONS
    # Each starts with its type, followed by its sources and its box with the layer.
    kinds = collections.Counter()
    places = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        found = re.match(r"violation type: (.+)$", text)
        if found:
            kinds[found.group(1)] += 1
            continue
        found = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$", text)
        if found:
            places.append(f"{found.group(5)} at ({found.group(1)}, {found.group(2)})")
            continue
        if text.startswith("srcs:"):
            continue
        print(f"CHECK {args.key} FAIL unparsed line {number}: {text}")
        return 1
    if len(places) != sum(kinds.values()):
        print(f"CHECK {args.key} FAIL {sum(kinds.values())} violations but {len(places)} boxes")
        return 1

    total = sum(kinds.values())
    if total == 0:
        print(f"CHECK {args.key} PASS 0 violations")
        return 0
    for place in places[:20]:
        print(f"FAIL {place}")
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"CHECK {args.key} FAIL {total} violations ({summary})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
