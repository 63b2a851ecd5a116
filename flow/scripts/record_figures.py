#!/usr/bin/env python3
"""Write runs/signoff.csv, the figures that the sign-off command's record
check compares a whole run against, from the reports of each level's whole
run. The rows already in the file name the figures; only their values are
written. With --partial a report of a run that left checks out is taken
too, as long as it holds every figure that the file names for its level,
and a level may then be given several reports, a later one's figures taking
the place of an earlier one's. --keep LEVEL:FIGURE leaves that row's value
as it stands, for a figure that a partial report gives on another basis
(a top's power without its partitions', which only a run with the levels
check adds).
Usage: record_figures.py [--partial] [--keep LEVEL:FIGURE ...] CSV LEVEL=REPORT [LEVEL=REPORT ...]"""
import csv
import json
import sys


def main():
    arguments = sys.argv[1:]
    partial = arguments[:1] == ["--partial"]
    if partial:
        arguments = arguments[1:]
    kept = set()
    while arguments[:1] == ["--keep"] and len(arguments) > 1:
        if not partial:
            sys.exit("record figures: --keep needs --partial")
        kept.add(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit(__doc__)
    path = arguments[0]
    figures = {}
    for argument in arguments[1:]:
        level, report = argument.split("=", 1)
        with open(report) as handle:
            data = json.load(handle)
        if data.get("not_run") and not partial:
            sys.exit(f"record figures: {report} is not a whole run (not run: {', '.join(data['not_run'])})")
        if level in figures and not partial:
            sys.exit(f"record figures: two reports for {level}")
        figures.setdefault(level, {}).update(data["figures"])
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record figures: {path} has no header name,figure,value")
    out = [rows[0]]
    for row in rows[1:]:
        if len(row) != 3:
            sys.exit(f"record figures: unparsed row {row}")
        level, figure, value = row
        if f"{level}:{figure}" in kept:
            kept.discard(f"{level}:{figure}")
            out.append(row)
            continue
        if level not in figures:
            sys.exit(f"record figures: no report given for {level}")
        if figure not in figures[level]:
            sys.exit(f"record figures: {level} report has no figure {figure}")
        out.append([level, figure, f"{figures[level][figure]:.6g}"])
    if kept:
        sys.exit(f"record figures: no row for {', '.join(sorted(kept))}")
    with open(path, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(out)
    print(f"record figures: {len(out) - 1} figures written to {path}")


if __name__ == "__main__":
    main()
