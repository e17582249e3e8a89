#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_([A-Z]+)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(?:#\s*\(.*\)\s*)?(" + IDENTIFIER + r")\s*\(.*\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1|assign|parameter|localparam)\b")


class CheckError(Exception):
    pass


def statements(text):
    # Escaped names can hold ';', so statements are cut outside them only.
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
        index += 1
    rest = "".join(current).strip()
    if rest:
        yield rest


def read_netlist(path, modules):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    module = None
    for statement in statements(text):
        words = statement.split()
        # endmodule carries no semicolon, so it leads the statement after it
        while words and words[0] == "endmodule":
            if module is None:
                raise CheckError(f"{path}: endmodule outside a module")
            module = None
            statement = statement.split(None, 1)[1] if len(words) > 1 else ""
            words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            name = re.match(r"module\s+(" + IDENTIFIER + ")", statement)
            if module is not None or name is None:
                raise CheckError(f"{path}: cannot read module header: {statement[:80]}")
            module = name.group(1)
            if module in modules:
                raise CheckError(f"{path}: module {module} defined twice")
            modules[module] = []
            continue
        if module is None:
            raise CheckError(f"{path}: statement outside a module: {statement[:80]}")
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise CheckError(f"{path}: unparsed statement in {module}: {statement[:80]}")
        modules[module].append(match.group(1))
    if module is not None:
        raise CheckError(f"{path}: module {module} has no endmodule")


def flavour_counts(masters):
    counts = {}
    for master in masters:
        match = CELL.match(master)
        if match and not master.startswith(PHYSICAL):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level and of the whole design")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=35.0, help="percent of cells")
    parser.add_argument("--blackbox", action="append", default=["fakeram*", "fakeregfile*", "fbc_tsense"],
                        help="masters that hold no standard cells (glob)")
    options = parser.parse_args()

    modules = {}
    try:
        for path in options.netlists:
            read_netlist(path, modules)
        if not modules:
            raise CheckError("no module found")

        # Instances of modules of our own, and masters that are neither cells nor known macros
        children = {}
        for name, masters in modules.items():
            for master in masters:
                if master in modules:
                    children.setdefault(name, []).append(master)
                elif not CELL.match(master) and not any(fnmatch.fnmatch(master, glob) for glob in options.blackbox):
                    raise CheckError(f"{name} instantiates {master}, which has no netlist here")
        instantiated = {child for names in children.values() for child in names}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise CheckError(f"expected one top module, found {', '.join(sorted(tops)) or 'none'}")
    except CheckError as error:
        print(f"FAIL {error}")
        print("CHECK vt_share FAIL no result")
        return 1

    # PER LEVEL
    failures = []
    print(f"{'level':<24} {'cells':>9} {'R':>9} {'L':>9} {'SL':>9} {'other':>7} {'SLVT %':>7}")
    own = {}
    for name in sorted(modules):
        counts = flavour_counts(modules[name])
        own[name] = counts
        total = sum(counts.values())
        if total == 0:
            continue
        other = total - sum(counts.get(flavour, 0) for flavour in ("R", "L", "SL"))
        share = 100.0 * counts.get("SL", 0) / total
        print(f"{name:<24} {total:>9} {counts.get('R', 0):>9} {counts.get('L', 0):>9} "
              f"{counts.get('SL', 0):>9} {other:>7} {share:>7.2f}")
        if share > options.limit:
            failures.append(f"{name} has {share:.2f}% SLVT cells, above {options.limit:g}%")

    # WHOLE DESIGN
    def expand(name, depth=0):
        if depth > 32:
            raise RecursionError(name)
        counts = dict(own[name])
        for child in children.get(name, []):
            for flavour, count in expand(child, depth + 1).items():
                counts[flavour] = counts.get(flavour, 0) + count
        return counts

    top = tops[0]
    whole = expand(top)
    total = sum(whole.values())
    if total == 0:
        print(f"FAIL no standard cells found under {top}")
        print("CHECK vt_share FAIL no cells")
        return 1
    share = 100.0 * whole.get("SL", 0) / total
    print(f"{top + ' (flat)':<24} {total:>9} {whole.get('R', 0):>9} {whole.get('L', 0):>9} "
          f"{whole.get('SL', 0):>9} {'':>7} {share:>7.2f}")
    if share > options.limit:
        failures.append(f"{top} flat has {share:.2f}% SLVT cells, above {options.limit:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"CHECK vt_share {verdict} {share:.2f}% SLVT of {total} cells under {top} (limit {options.limit:g}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
