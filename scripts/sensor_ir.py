#!/usr/bin/env python3
import argparse
import csv
import re
import sys


class CheckError(Exception):
    pass


def column(header, pattern, path, required=True):
    found = [index for index, name in enumerate(header) if re.search(pattern, name, re.I)]
    if len(found) > 1:
        raise CheckError(f"{path}: more than one column matches {pattern}: {header}")
    if not found:
        if required:
            raise CheckError(f"{path}: no column matches {pattern}: {header}")
        return None
    return found[0]


def read_voltages(path, instance):
    # Columns are found by name, so the order and extra columns of the sign-off's files do not matter.
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            raise CheckError(f"{path}: empty file")
        header = [name.strip() for name in header]
        instance_column = column(header, r"^inst", path)
        voltage_column = column(header, r"^volt", path)
        pin_column = column(header, r"^(term|pin)", path, required=False)
        layer_column = column(header, r"^layer", path, required=False)

        voltages = []
        pins = []
        for number, row in enumerate(rows, start=2):
            if not row or all(not field.strip() for field in row):
                continue
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: {len(row)} fields, header has {len(header)}")
            try:
                voltage = float(row[voltage_column])
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable voltage {row[voltage_column]!r}")
            voltages.append(voltage)
            if row[instance_column].strip() == instance:
                pin = row[pin_column].strip() if pin_column is not None else "?"
                layer = row[layer_column].strip() if layer_column is not None else "?"
                pins.append((voltage, pin, layer, number))
    if not voltages:
        raise CheckError(f"{path}: no voltages")
    if not pins:
        raise CheckError(f"{path}: no node of instance {instance}")
    return voltages, pins


def main():
    parser = argparse.ArgumentParser(description="static drop at the sensor's supply pins")
    parser.add_argument("--power", required=True, help="voltage file of the power net (ir/VDD.voltage.csv)")
    parser.add_argument("--ground", required=True, help="voltage file of the ground net (ir/VSS.voltage.csv)")
    parser.add_argument("--instance", default="u_tsense")
    parser.add_argument("--supply", type=float,
                        help="supply in volts; default: the highest node of the power file, which is its feed")
    parser.add_argument("--limit", type=float, default=1.0, help="percent of the supply")
    options = parser.parse_args()

    try:
        power, power_pins = read_voltages(options.power, options.instance)
        ground, ground_pins = read_voltages(options.ground, options.instance)
        supply = options.supply if options.supply is not None else max(power)
        if supply <= 0:
            raise CheckError(f"supply of {supply} V")
        if max(power) > supply * 1.0001:
            raise CheckError(f"{options.power} holds {max(power):.4f} V, above the supply of {supply:.4f} V")
    except CheckError as error:
        print(f"FAIL {error}")
        print("CHECK sensor_ir FAIL no result")
        return 1

    # Drop on the power pins from the supply, rise on the ground pins from the ground feeds
    reference = min(ground)
    power_worst = min(power_pins)
    ground_worst = max(ground_pins)
    results = [
        ("power", supply - power_worst[0], power_worst, len(power_pins)),
        ("ground", ground_worst[0] - reference, ground_worst, len(ground_pins)),
    ]
    print(f"supply {supply * 1000:.1f} mV, ground feed {reference * 1000:.2f} mV, instance {options.instance}")
    failures = []
    worst = 0.0
    for rail, drop, (voltage, pin, layer, line), count in results:
        percent = 100.0 * drop / supply
        worst = max(worst, percent)
        print(f"{rail:<6} {count:>5} nodes, worst {pin} on {layer} at {voltage * 1000:.2f} mV: "
              f"{drop * 1000:.2f} mV, {percent:.3f}%")
        if percent > options.limit:
            failures.append(f"{rail} pin {pin} of {options.instance} drops {drop * 1000:.2f} mV, "
                            f"{percent:.3f}% of {supply * 1000:.1f} mV, above {options.limit:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"CHECK sensor_ir {verdict} {worst:.3f}% worst drop at {options.instance} "
          f"of {supply * 1000:.1f} mV (limit {options.limit:g}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
