#!/usr/bin/env python3
"""Power of two layouts side by side, by class of cell, unit, clock domain and hold-buffer cause, from the
tables of power_breakdown.py."""

import argparse
import collections
import sys

SECTIONS = [
    ("class", "total_mw", "Power by class of cell (mW)"),
    ("unit", "total_mw", "Power by unit (mW)"),
    ("domain", "total_mw", "Power by clock domain (mW)"),
    ("hold_cause", "buffers", "Hold buffers by cause"),
]


def read_table(path):
    table = collections.defaultdict(dict)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["table", "key", "field", "value"]:
            raise SystemExit(f"{path}: not a breakdown table (header {header})")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: {len(fields)} fields in place of 4")
            table[(fields[0], fields[1])][fields[2]] = fields[3]
    return table


def number(text):
    return float(text) if text not in ("", "n/a") else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="breakdown TSV of the reference layout")
    parser.add_argument("--reference-name", required=True)
    parser.add_argument("--head", required=True, help="breakdown TSV of the layout under study")
    parser.add_argument("--head-name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reference = read_table(args.reference)
    head = read_table(args.head)
    lines = []
    for kind, field, title in SECTIONS:
        keys = [key for table, key in list(reference) + list(head) if table == kind]
        keys = list(dict.fromkeys(keys))
        if not keys:
            raise SystemExit(f"no rows of {kind} in either table")
        lines += [f".. list-table:: {title}", "   :header-rows: 1", "",
                  f"   * - {kind.replace('_', ' ')}", f"     - {args.reference_name}", f"     - {args.head_name}",
                  "     - change"]
        totals = [0.0, 0.0]
        for key in keys:
            values = [number(table.get((kind, key), {}).get(field, "")) for table in (reference, head)]
            totals = [total + value for total, value in zip(totals, values)]
            digits = 0 if field == "buffers" else 3
            lines += [f"   * - {key}"] + [f"     - {value:,.{digits}f}" for value in values] + \
                     [f"     - {values[1] - values[0]:+,.{digits}f}"]
        digits = 0 if field == "buffers" else 3
        lines += ["   * - total"] + [f"     - {value:,.{digits}f}" for value in totals] + \
                 [f"     - {totals[1] - totals[0]:+,.{digits}f}", ""]
    for name, table in ((args.reference_name, reference), (args.head_name, head)):
        reported = table.get(("signoff", "total"), {}).get("signoff_mw")
        if reported is None:
            raise SystemExit(f"the table of {name} has no sign-off total")
        lines.append(f"The sign-off total of {name} is {float(reported):.3f} mW; the tables above leave out the "
                     "fixed macro power of the specification, which the sign-off adds on top.")
        lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power compare: {len(SECTIONS)} tables written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
