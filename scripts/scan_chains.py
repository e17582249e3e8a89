#!/usr/bin/env python3
import argparse
import os
import re
import sys

HEADER = ["chain", "clock", "flops", "first", "last"]


class CheckError(Exception):
    pass


def top_ports(paths, top):
    # Port declarations of the top module, as "input [72:0] scan_in;" or "input clk;"
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if match is None:
            continue
        ports = {}
        for direction, high, low, names in re.findall(
                r"\b(input|output)\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", match.group(1)):
            width = abs(int(high) - int(low)) + 1 if high else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
        return ports
    raise CheckError(f"no module {top} in {', '.join(paths)}")


def read_chains(specification):
    offset, _, path = specification.rpartition(":")
    offset = int(offset) if offset else 0
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: header is not {' '.join(HEADER)}")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: unreadable line {line!r}")
        if int(fields[2]) == 0:
            raise CheckError(f"{path}:{number}: chain {fields[0]} is empty")
        chains.append((offset + int(fields[0]), int(fields[2]), path))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chain lengths and a wrapper for the scan shift testbench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="[OFFSET:]FILE, OFFSET being the top's scan port of the list's chain 0")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        ports = top_ports(options.netlist, options.top)
        for name in ("clk", "scan_en", "scan_in", "scan_out"):
            if name not in ports:
                raise CheckError(f"{options.top} has no port {name}")
        count = ports["scan_in"][1]
        if ports["scan_out"][1] != count:
            raise CheckError(f"{options.top} has {count} scan inputs and {ports['scan_out'][1]} scan outputs")

        # Every scan port carries exactly one listed chain.
        lengths = {}
        for specification in options.chains:
            for port, length, path in read_chains(specification):
                if port in lengths:
                    raise CheckError(f"scan port {port} listed twice, again in {path}")
                if not 0 <= port < count:
                    raise CheckError(f"{path} lists scan port {port}, but {options.top} has {count}")
                lengths[port] = length
        missing = [port for port in range(count) if port not in lengths]
        if missing:
            raise CheckError(f"no chain listed for scan ports {missing}")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(lengths[port]) for port in range(count))}}};\n")
        handle.write(f"localparam int LONGEST = {max(lengths.values())};\n")

    # Both clocks run from the tester's clock in shift mode.
    clocks = [".clk(clk)"] + ([".ring_clk(clk)"] if "ring_clk" in ports else [])
    connections = ",\n    ".join(clocks + [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"])
    with open(os.path.join(options.out, "scan_dut.sv"), "w") as handle:
        handle.write(f"""module scan_dut (
  input wire clk,
  input wire scan_en,
  input wire [{count - 1}:0] scan_in,
  output wire [{count - 1}:0] scan_out
);
  {options.top} u_top (
    {connections}
  );
endmodule
""")
    print(f"{count} chains of {options.top}, {min(lengths.values())} to {max(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
