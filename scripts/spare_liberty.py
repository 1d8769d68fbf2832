#!/usr/bin/env python3
"""Liberty of the spare masters alone, so that synthesis of a metal-only patch can use nothing else."""

import argparse
import gzip
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--masters", nargs="+", required=True, help="cell names without the library suffix")
    parser.add_argument("--suffix", default="_ASAP7_75t_R")
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    wanted = {name + args.suffix for name in args.masters}
    header = None
    found = {}
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)]
        if not starts:
            continue
        if header is None:
            header = text[:starts[0]]
        end_of_library = text.rstrip().rfind("}")
        for index, start in enumerate(starts):
            end = starts[index + 1] if index + 1 < len(starts) else end_of_library
            block = text[start:end]
            name = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", block).group(1)
            if name in wanted:
                found[name] = block
    missing = sorted(wanted - set(found))
    if missing or header is None:
        raise SystemExit(f"no Liberty cell for {missing}")
    with open(args.output, "w") as handle:
        handle.write(header + "".join(found[name] for name in sorted(found)) + "\n}\n")
    print(f"spare liberty: {len(found)} cells")


if __name__ == "__main__":
    main()
