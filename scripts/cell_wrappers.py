#!/usr/bin/env python3
"""Writes LVT and SLVT wrappers around the kit's RVT cell models, for gate-level simulation."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            name = match.group(1)
            ports = [p.strip() for p in (match.group(3) or "").split(",") if p.strip()]
            body = text[match.end():text.index("endmodule", match.end())]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [p for p in ports if p not in directions]
            if missing:
                sys.exit(f"{path}: {name} declares no direction for {', '.join(missing)}")
            if name in cells and cells[name] != (ports, directions):
                sys.exit(f"{path}: {name} is modelled twice with different ports")
            cells[name] = (ports, directions)
    return cells


def wrapper(name, vt, ports, directions):
    lines = [f"module {name}_ASAP7_75t_{vt} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {directions[port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in ports)
    if ports:
        lines.append(f"  {name}_ASAP7_75t_R rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="the kit's RVT Verilog models")
    parser.add_argument("-o", "--output", required=True, help="Verilog file to write")
    parser.add_argument("--vt", nargs="+", default=["L", "SL"], help="flavours to wrap")
    args = parser.parse_args()

    cells = read_models(args.models)
    if not cells:
        sys.exit("no RVT cell models in " + " ".join(args.models))
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for vt in args.vt:
            for name in sorted(cells):
                ports, directions = cells[name]
                handle.write(wrapper(name, vt, ports, directions) + "\n\n")
    print(f"{len(cells)} cells wrapped for {' '.join(args.vt)} in {args.output}")


if __name__ == "__main__":
    main()
