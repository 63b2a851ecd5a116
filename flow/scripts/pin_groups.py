#!/usr/bin/env python3
import re
import sys

from doc_table import list_table, replace_block

alone = {"core_clk", "core_rst", "core_rst_n", "hclk", "scan_en"}


def read_pins(lef):
    with open(lef) as text:
        content = text.read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", content)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, body in re.findall(r"\n\s*PIN (?P<name>\S+)\n(.*?)\n\s*END (?P=name)(?=\s)", content, re.S):
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        use = re.search(r"USE (\w+)", body)
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT ([-\d. ]+) ;", body)
        pins.append((name, direction, use.group(1) if use else "SIGNAL", shapes, body))
    return width, height, pins


def edge(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in alone or "_" not in base:
        return base
    return base.split("_")[0] + "_*"


def table(lef):
    width, height, pins = read_pins(lef)
    groups = {}
    supplies = []
    for name, direction, use, shapes, body in pins:
        if use in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in shapes})
            straps = len(re.findall(r"RECT", body))
            supplies.append([f"``{name}``", f"{straps} shapes", "over the core", ", ".join(layers), "", use.lower()])
            continue
        layer, rect = shapes[0]
        x1, y1, x2, y2 = map(float, rect.split())
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        side = edge(x, y, width, height)
        along = y if side in ("east", "west") else x
        entry = groups.setdefault((group_of(name), side), {"pins": 0, "layers": set(), "low": along, "high": along,
                                                            "directions": set()})
        entry["pins"] += 1
        entry["layers"].add(layer)
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
        entry["directions"].add({"input": "in", "output": "out"}.get(direction, direction))
    rows = []
    for (group, side), entry in sorted(groups.items(), key=lambda item: item[1]["low"]):
        axis = "y" if side in ("east", "west") else "x"
        rows.append([f"``{group}``", str(entry["pins"]), side, ", ".join(sorted(entry["layers"])),
                     f"{axis} {entry['low']:.1f} to {entry['high']:.1f}", ", ".join(sorted(entry["directions"]))])
    return width, height, rows + supplies


def main(arguments):
    if len(arguments) < 4 or len(arguments) % 2:
        sys.exit("usage: pin_groups.py DOCUMENT BLOCK LEVEL LEF [LEVEL LEF ...]")
    document, block = arguments[:2]
    lines = []
    for level, lef in zip(arguments[2::2], arguments[3::2]):
        width, height, rows = table(lef)
        if lines:
            lines.append("")
        lines.append(f"``{level}``, {width:.3f} by {height:.3f} um, from its LEF view:")
        lines.append("")
        lines += list_table(["Pins", "Count", "Edge", "Layer", "Position (um)", "Direction"], rows,
                            [24, 10, 12, 12, 28, 14])
    replace_block(document, block, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
