#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        fail("cannot read the commit")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    state = "clean" if not status.stdout.strip() else "with uncommitted changes"
    return head.stdout.strip(), state


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def placement(def_path, instance):
    # The instance's origin and orientation in microns, from the DEF's own units.
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(rf"\s*-\s+{re.escape(instance)}\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and units:
                cell, x, y, orient = match.groups()
                return cell, int(x) / units, int(y) / units, orient
    fail(f"{def_path} places no {instance}")


def hierarchy(gds_path, top):
    # Instances of the top cell by cell, and the cells of the whole layout that carry no geometry.
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds_path} has no cell {top}")
    counts = {}
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        counts[name] = counts.get(name, 0) + inst.size()
    empty = sorted(each.name for each in layout.each_cell() if each.is_empty())
    return counts, empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--rows", required=True, help="file, level, role, view, corner, source, build")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sensor", required=True, help="instance of the analog block")
    parser.add_argument("--partitions", required=True, help="cells whose layout must be in the GDS")
    args = parser.parse_args()

    rows = []
    with open(args.rows) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{args.rows}:{number}: {len(fields)} fields, expected 7")
            rows.append(fields)

    sha, state = commit()
    cell, x, y, orient = placement(args.def_path, args.sensor)
    gds = os.path.join(args.folder, args.top, f"{args.top}.gds")
    counts, empty = hierarchy(gds, args.top)
    for partition in args.partitions.split(","):
        if partition not in counts:
            fail(f"{gds}: {args.top} has no instance of {partition}")
        if partition in empty:
            fail(f"{gds}: {partition} has no layout, so its GDS was not merged")
    if cell not in empty:
        fail(f"{gds}: {cell} is not empty")

    orientations = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
    lines = [
        f"# commit {sha} ({state})",
        f"# {args.top}.gds holds the layouts of " + " and ".join(
            f"{counts[name]} {name}" for name in args.partitions.split(",")) + ".",
        f"# Cells without layout: {', '.join(empty)}. The analog GDS must fill cell {cell}, placed as {args.sensor}"
        f" in {orientations.get(orient, orient)} with its origin at ({x:.3f}, {y:.3f}) um in {args.top}.",
        "file\tlevel\trole\tview\tcorner\tbytes\tsha256\tsource\tbuild",
    ]
    for name, level, role, view, corner, source, build in rows:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        lines.append("\t".join([name, level, role, view, corner, str(os.path.getsize(path)), digest(path), source, build]))

    with open(os.path.join(args.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, commit {sha[:7]} ({state}); {cell} to be filled at ({x:.3f}, {y:.3f}) um")


if __name__ == "__main__":
    main()
