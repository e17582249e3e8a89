#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tomllib

CHECK = "top_ir"


class CheckError(Exception):
    pass


# ARGUMENTS
def arguments():
    parser = argparse.ArgumentParser(allow_abbrev=False)
    parser.add_argument("--config", action="append", required=True,
                        help="sign-off configuration and limits: [power] feed points and macro shares, [limits]")
    parser.add_argument("--power", help="the sign-off's power/instances.tsv")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="hardened block and the report.json of its own sign-off run")
    parser.add_argument("--def", dest="def_file", help="routed layout of the top")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--tech-lef", help="technology LEF, for the layers' widths")
    parser.add_argument("--rc", help="the platform's set_layer_rc file")
    parser.add_argument("--piece", type=float, default=2.16, help="longest piece of a block's supply pin, um")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--voltages", help="judge NET.voltage.csv files in this folder, without solving")
    return parser.parse_args()


# SUPPLY PINS IN PIECES
# The solver takes a macro's current at the centre of each of its supply pin shapes. A partition draws
# its current all along its straps, so each strap is written as abutting pieces of the same metal.
def split_pins(source, target, piece):
    lines = []
    net = None
    pieces = 0
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                net = words[1] if len(words) > 1 and words[1] in ("VDD", "VSS") else None
            elif words[:1] == ["END"] and len(words) > 1 and words[1] in ("VDD", "VSS"):
                net = None
            if net and words[:1] == ["RECT"]:
                try:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                except ValueError:
                    raise CheckError(f"{source}: unreadable pin shape {line.strip()!r}")
                horizontal = x1 - x0 > y1 - y0
                low, high = (x0, x1) if horizontal else (y0, y1)
                count = max(1, math.ceil((high - low) / piece - 1e-9))
                indent = line[: len(line) - len(line.lstrip())]
                for index in range(count):
                    start = low + (high - low) * index / count
                    end = low + (high - low) * (index + 1) / count
                    box = (start, y0, end, y1) if horizontal else (x0, start, x1, end)
                    lines.append(indent + "RECT %.4f %.4f %.4f %.4f ;\n" % box)
                pieces += count
                continue
            lines.append(line)
    if not pieces:
        raise CheckError(f"{source}: no supply pin shapes")
    with open(target, "w") as handle:
        handle.writelines(lines)
    return pieces


def macros(lef):
    with open(lef) as handle:
        return {line.split()[1] for line in handle if line.startswith("MACRO ")}


# INSTANCE POWER
# Each instance as the sign-off's power run gives it, each macro with its added share, and each copy of a
# hardened block with its own run's power.
def instance_power(path, macro_mw, blocks):
    watts = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if not header or "instance" not in header or "cell" not in header or "total_w" not in header:
            raise CheckError(f"{path}: no instance, cell and total_w columns")
        instance_column = header.index("instance")
        cell_column = header.index("cell")
        total_column = header.index("total_w")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: {len(row)} fields, header has {len(header)}")
            try:
                total = float(row[total_column])
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable power {row[total_column]!r}")
            cell = row[cell_column]
            total += macro_mw.get(cell, 0.0) / 1000
            if cell in blocks:
                total += blocks[cell] / 1000
            watts[row[instance_column]] = (cell, total)
    for cell in blocks:
        if not any(entry[0] == cell for entry in watts.values()):
            raise CheckError(f"{path}: no instance of {cell}")
    return watts


def block_power(spec):
    cell, _, report = spec.partition("=")
    try:
        with open(report) as handle:
            figures = json.load(handle)["figures"]
        return cell, float(figures["power_mw"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise CheckError(f"{report}: no power_mw of {cell} ({error})")


# LAYER RESISTANCE
# Ohms per square from the platform's ohms per um at each layer's width; M8 and M9, which the file does
# not give, take M7's sheet resistance, and V9 takes V8's.
def resistances(rc_file, tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = float(words[1])
    ohms = {}
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)")
    with open(rc_file) as handle:
        for line in handle:
            match = pattern.search(line)
            if not match:
                continue
            kind, name, value = match.groups()
            kilohms = float(value)
            if kind == "layer":
                if name not in widths:
                    raise CheckError(f"{tech_lef}: no width of {name}")
                ohms[name] = kilohms * 1000 * widths[name]
            else:
                ohms[name] = kilohms * 1000
    for needed in ("M1", "M7", "V8"):
        if needed not in ohms:
            raise CheckError(f"{rc_file}: no resistance of {needed}")
    ohms.setdefault("M8", ohms["M7"])
    ohms.setdefault("M9", ohms["M7"])
    ohms.setdefault("V9", ohms["V8"])
    return ohms


# FEED POINTS AND LIMIT
def configuration(paths):
    power = {}
    limit = None
    for path in paths:
        try:
            with open(path, "rb") as handle:
                table = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        for key, value in table.get("power", {}).items():
            if isinstance(value, dict):
                power.setdefault(key, {}).update(value)
            else:
                power[key] = value
        limit = table.get("limits", {}).get("ir_drop_pct", limit)
    sources = power.get("sources", {})
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            raise CheckError(f"no [power] sources.{net} in {' '.join(paths)}")
    if limit is None:
        raise CheckError(f"no [limits] ir_drop_pct in {' '.join(paths)}")
    return sources, power.get("macro_mw", {}), float(limit)


# SOLVE
def solve(args, sources, macro_mw):
    os.makedirs(args.work, exist_ok=True)
    blocks = dict(block_power(spec) for spec in args.block)
    lefs = []
    for lef in args.lef:
        if not os.path.exists(lef):
            raise CheckError(f"cannot read {lef}")
        hardened = macros(lef) & set(blocks)
        if hardened:
            target = os.path.join(args.work, os.path.basename(lef))
            pieces = split_pins(lef, target, args.piece)
            print(f"{' '.join(sorted(hardened))}: supply pins in {pieces} pieces of at most {args.piece} um")
            lefs.append(target)
        else:
            lefs.append(lef)
    watts = instance_power(args.power, macro_mw, blocks)
    with open(os.path.join(args.work, "power.txt"), "w") as handle:
        for instance, (cell, total) in sorted(watts.items()):
            if total > 0:
                handle.write(f"{instance} {total!r}\n")
    for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
        with open(os.path.join(args.work, f"{net}.sources.txt"), "w") as handle:
            for point in sources[net]:
                handle.write(f"{point[1]}, {point[2]}, 2.0, {volts}\n")
    ohms = resistances(args.rc, args.tech_lef)
    environment = dict(os.environ, TOP_IR_LEFS=" ".join(lefs), TOP_IR_DEF=args.def_file,
                       TOP_IR_WORK=args.work, TOP_IR_VOLTS=str(args.volts),
                       TOP_IR_OHMS=" ".join(f"{name} {value!r}" for name, value in ohms.items()))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "top_ir.tcl")
    log = os.path.join(args.work, "solve.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log) as handle:
        finished = any(line.startswith("TOP_IR DONE") for line in handle)
    if status != 0 or not finished:
        raise CheckError(f"the solver stopped (exit {status}), see {log}")
    return {instance: cell for instance, (cell, _) in watts.items()}


# JUDGE
def judge(folder, volts, limit, cells, blocks):
    worst_all = {}
    failed = False
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, f"{net}.voltage.csv")
        try:
            handle = open(path, newline="")
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        with handle:
            rows = csv.reader(handle)
            header = [name.strip() for name in next(rows, [])]
            if "Instance" not in header or "Voltage" not in header:
                raise CheckError(f"{path}: no Instance and Voltage columns")
            instance_column = header.index("Instance")
            voltage_column = header.index("Voltage")
            worst = {}
            for number, row in enumerate(rows, start=2):
                if not row:
                    continue
                if len(row) != len(header):
                    raise CheckError(f"{path}:{number}: {len(row)} fields, header has {len(header)}")
                try:
                    voltage = float(row[voltage_column])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unreadable voltage {row[voltage_column]!r}")
                drop = volts - voltage if net == "VDD" else voltage
                instance = row[instance_column].replace("\\", "")
                group = instance if cells.get(instance) in blocks else "top cells"
                if drop > worst.get(group, (-1.0, ""))[0]:
                    worst[group] = (drop, instance)
        if not worst:
            raise CheckError(f"{path}: no voltages")
        for group, (drop, instance) in sorted(worst.items()):
            percent = 100 * drop / volts
            verdict = "FAIL" if percent > limit else "pass"
            failed |= percent > limit
            where = "" if group == instance else f" ({instance})"
            print(f"{verdict} {net} {group}{where}: {1000 * drop:.2f} mV, {percent:.2f}%")
        worst_all[net] = max(worst.values())
    summary = ", ".join(f"{net} {100 * drop / volts:.2f}%" for net, (drop, _) in worst_all.items())
    return failed, summary


def main():
    args = arguments()
    try:
        sources, macro_mw, limit = configuration(args.config)
        blocks = [spec.partition("=")[0] for spec in args.block]
        if args.voltages:
            cells = {}
            if args.power:
                cells = {instance: cell for instance, (cell, _) in
                         instance_power(args.power, macro_mw, dict(block_power(spec) for spec in args.block)).items()}
            folder = args.voltages
        else:
            for name in ("power", "def_file", "tech_lef", "rc"):
                if not getattr(args, name):
                    raise CheckError(f"--{name.replace('_file', '').replace('_', '-')} is needed to solve")
            cells = solve(args, sources, macro_mw)
            folder = args.work
        failed, summary = judge(folder, args.volts, limit, cells, blocks)
    except CheckError as error:
        print(f"FAIL {error}")
        print(f"CHECK {CHECK} FAIL could not run")
        return 1
    if failed:
        print(f"CHECK {CHECK} FAIL worst drop {summary}, limit {limit}%")
        return 1
    print(f"CHECK {CHECK} PASS worst drop {summary}, limit {limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
