#!/usr/bin/env python3
import gzip
import glob
import os
import re
import sys

from doc_table import list_table, replace_block

instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def cell_areas():
    areas = {}
    libraries = glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "lib/NLDM/*SS*"))
    libraries += glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "lib/NLDM/fakeram*.lib"))
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as text:
            cell = None
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def flat_count(report):
    with open(report) as text:
        for line in text:
            match = re.match(r"\s*(\d+)\s+[0-9.]+\s+cells\s*$", line)
            if match:
                return int(match.group(1))
    raise SystemExit(f"{report} gives no cell count")


def units(netlist, areas):
    found = {}
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if not match or match.group(1) in keywords:
                continue
            cell, name = match.groups()
            name = name.lstrip("\\")
            first = name.split(".")[0]
            unit = first if first.startswith("u_") and "." in name else "(Outside any unit)"
            entry = found.setdefault(unit, {"cells": 0, "registers": 0, "area": 0.0, "macros": 0, "macro_area": 0.0})
            if cell not in areas:
                if cell == "attn_part":
                    entry["macros"] += 1
                    continue
                raise SystemExit(f"no area for cell {cell} of {name}")
            if cell.startswith("fakeram"):
                entry["macros"] += 1
                entry["macro_area"] += areas[cell]
                continue
            entry["cells"] += 1
            entry["area"] += areas[cell]
            if re.match(r"(DFF|SDF)", cell):
                entry["registers"] += 1
    return found


def level_table(level, netlist, report, areas):
    found = units(netlist, areas)
    # clock gates and reset synchronizers of a few cells share one row
    small = sorted(unit for unit, entry in found.items() if entry["cells"] < 10 and not entry["macros"])
    if len(small) > 1:
        merged = {key: sum(found[unit][key] for unit in small) for key in found[small[0]]}
        for unit in small:
            del found[unit]
        found["(" + ", ".join(small) + ")"] = merged
    total = sum(entry["cells"] + entry["macros"] for entry in found.values())
    cells = sum(entry["cells"] for entry in found.values())
    rows = []
    for unit, entry in sorted(found.items(), key=lambda item: -item[1]["cells"]):
        macros = str(entry["macros"]) if entry["macros"] else ""
        name = unit.strip("()") if unit.startswith("(") else f"``{unit}``"
        if unit.startswith("(u_"):
            name = ", ".join(f"``{part}``" for part in unit.strip("()").split(", "))
        rows.append([name, f"{entry['cells']:,}", f"{entry['registers']:,}", f"{entry['area']:,.0f}",
                     macros, f"{100.0 * entry['cells'] / cells:.1f}%"])
    rows.append(["Total", f"{cells:,}", f"{sum(e['registers'] for e in found.values()):,}",
                 f"{sum(e['area'] for e in found.values()):,.0f}",
                 str(sum(e["macros"] for e in found.values())), "100%"])
    flat = flat_count(report)
    lines = [f"``{level}``: {cells:,} standard cells and {total - cells} macros or partitions, "
             f"{total:,} in all, against {flat:,} in the level's own flat synthesis."]
    lines.append("")
    lines += list_table(["Unit", "Cells", "Registers", "Cell area (um2)", "Macros", "Share of cells"], rows,
                        [30, 14, 14, 16, 10, 16])
    return lines


def main(arguments):
    if len(arguments) < 5 or (len(arguments) - 2) % 3:
        sys.exit("usage: unit_sizes.py DOCUMENT COMMIT LEVEL NETLIST FLAT_REPORT [LEVEL NETLIST FLAT_REPORT ...]")
    document, commit = arguments[:2]
    areas = cell_areas()
    lines = [f"Made by ``make unit-sizes`` at commit {commit}, from a synthesis of each level "
             "at SS that keeps every module, with logic optimised across the modules' borders."]
    for start in range(2, len(arguments), 3):
        level, netlist, report = arguments[start:start + 3]
        lines.append("")
        lines += level_table(level, netlist, report, areas)
    replace_block(document, "unit sizes", lines)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
