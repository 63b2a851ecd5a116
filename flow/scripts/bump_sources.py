#!/usr/bin/env python3
import re
import sys

PAD_UM = 16.0
POINT_STEP_UM = 2.0
BUMP_PITCH_UM = 43.2
LAYER = "M9"
NETS = ("VDD", "VSS")


class Failure(Exception):
    pass


def read_def(path):
    with open(path) as text:
        content = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", content, re.S | re.M)
    if not units or not die or not special:
        raise Failure(f"{path}: no units, die area or special nets")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    straps = {net: [] for net in NETS}
    for block in special.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or name.group(1) not in NETS:
            continue
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", block):
            layer, width, x1, y1, x2, y2 = segment.groups()
            if layer != LAYER:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            if y1 == y2:
                straps[name.group(1)].append(("x", y1, min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                straps[name.group(1)].append(("y", x1, min(y1, y2), max(y1, y2)))
    for net in NETS:
        if len(straps[net]) < 2:
            raise Failure(f"{path}: fewer than two {LAYER} straps on {net}")
    return die_box, straps


# Each rail's 16 um bumps stand 43.2 um apart both ways, centred on its own
# straps, with the other rail's bumps halfway between. A bump feeds every
# strap of its net under it at points 2 um apart.
def bumps(die_box, straps):
    directions = {strap[0] for net in NETS for strap in straps[net]}
    if len(directions) != 1:
        raise Failure(f"{LAYER} straps run both ways")
    centres = {net: sorted({strap[1] for strap in straps[net]}) for net in NETS}
    pitch = round(centres["VDD"][1] - centres["VDD"][0], 3)
    steps = BUMP_PITCH_UM / 2 / pitch
    if abs(steps - round(steps)) > 1e-6:
        raise Failure(f"bump pitch {BUMP_PITCH_UM} um is not an even multiple of the strap pitch {pitch} um")
    along = (die_box[0], die_box[2]) if directions == {"x"} else (die_box[1], die_box[3])
    sources = {}
    for rank, net in enumerate(NETS):
        points = []
        across = centres[net][0] + rank * BUMP_PITCH_UM / 2
        while across <= centres[net][-1] + 1e-6:
            under = [strap for strap in straps[net] if abs(strap[1] - across) <= PAD_UM / 2]
            position = along[0] + PAD_UM / 2 + rank * BUMP_PITCH_UM / 2
            while position + PAD_UM / 2 <= along[1]:
                for strap in under:
                    step = -PAD_UM / 2
                    while step <= PAD_UM / 2 + 1e-6:
                        point = position + step
                        if strap[2] <= point <= strap[3]:
                            points.append((point, strap[1]) if directions == {"x"} else (strap[1], point))
                        step += POINT_STEP_UM
                position += BUMP_PITCH_UM
            across += BUMP_PITCH_UM
        if not points:
            raise Failure(f"no feed points on {net}")
        sources[net] = sorted(set(points))
    return sources


def main(arguments):
    if len(arguments) != 1:
        raise Failure("usage: bump_sources.py FINAL.def")
    die_box, straps = read_def(arguments[0])
    for net, points in bumps(die_box, straps).items():
        print(f"# {len(points)} points on {net}")
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{entries}]")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (Failure, OSError) as error:
        print(f"bump_sources: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
