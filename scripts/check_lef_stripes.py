#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STRIPE_LAYER = "M7"
SUPPLY_LAYER = "M9"
NUMBER = r"-?\d+(?:\.\d+)?"
DEF_POINT = re.compile(rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)")
LEF_RECT = re.compile(rf"^RECT\s+(?:MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")


class Unreadable(Exception):
    pass


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-6 and height > 1e-6


def read_floorplan(path):
    units = None
    die = None
    stripes = []
    in_blockages = False
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = DEF_POINT.findall(text)
                if len(points) != 2:
                    raise Unreadable(f"{path}:{number}: die area is not a rectangle: {text}")
                die = [int(value) for point in points for value in point]
            elif text.startswith("BLOCKAGES"):
                in_blockages = True
            elif text.startswith("END BLOCKAGES"):
                break
            elif in_blockages:
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if "LAYER" not in words or words[words.index("LAYER") + 1] != STRIPE_LAYER:
                    continue
                if "RECT" not in words:
                    raise Unreadable(f"{path}:{number}: {STRIPE_LAYER} blockage without a rectangle")
                for rect in re.findall(rf"RECT\s*({DEF_POINT.pattern})\s*({DEF_POINT.pattern})", " ".join(words)):
                    stripes.append([int(rect[index]) for index in (1, 2, 4, 5)])
    if units is None or die is None:
        raise Unreadable(f"{path}: no units or die area")
    scale = 1.0 / units
    origin_x, origin_y = die[0], die[1]
    size = ((die[2] - die[0]) * scale, (die[3] - die[1]) * scale)
    boxes = [((x0 - origin_x) * scale, (y0 - origin_y) * scale, (x1 - origin_x) * scale, (y1 - origin_y) * scale)
             for x0, y0, x1, y1 in stripes]
    return size, sorted(boxes)


def read_abstract(path, macro):
    size = None
    supplies = {}
    obstructions = []
    section = None
    pin = None
    use = "SIGNAL"
    layer = None
    found = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            words = text.split()
            if not words or text.startswith("#"):
                continue
            if words[0] == "MACRO":
                found = words[1] == macro
                continue
            if not found:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin, use, layer = "pin", words[1], "SIGNAL", None
            elif words[0] == "USE" and section == "pin":
                use = words[1].rstrip(";")
            elif words[0] == "OBS":
                section, layer = "obs", None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "POLYGON" and layer == STRIPE_LAYER and section == "obs":
                raise Unreadable(f"{path}:{number}: {STRIPE_LAYER} obstruction given as a polygon: {text}")
            elif words[0] == "RECT":
                match = LEF_RECT.match(text)
                if not match:
                    raise Unreadable(f"{path}:{number}: unreadable rectangle: {text}")
                box = tuple(float(value) for value in match.groups())
                if section == "obs" and layer == STRIPE_LAYER:
                    obstructions.append(box)
                elif section == "pin" and layer == SUPPLY_LAYER and use in ("POWER", "GROUND"):
                    supplies.setdefault((use, pin), []).append(box)
    if not found:
        raise Unreadable(f"{path}: no macro {macro}")
    if size is None:
        raise Unreadable(f"{path}: macro {macro} has no size")
    return size, supplies, obstructions


def main():
    parser = argparse.ArgumentParser(description="Reserved M7 stripes and M9 supply pins in a block's LEF abstract.")
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("--floorplan", required=True, help="the block's floorplan as DEF, with the stripes as M7 blockages")
    parser.add_argument("--macro", default="lagos_dmx")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.floorplan):
        if not Path(path).is_file():
            print(f"FAIL lef stripes: {path} is missing")
            sys.exit(1)
    try:
        die, stripes = read_floorplan(arguments.floorplan)
        size, supplies, obstructions = read_abstract(arguments.lef, arguments.macro)
    except Unreadable as problem:
        print(f"FAIL lef stripes: {problem}")
        sys.exit(1)

    failures = 0
    print(f"{len(stripes)} reserved {STRIPE_LAYER} stripes in the floorplan, {len(obstructions)} {STRIPE_LAYER} "
          f"obstruction rectangles in the abstract")

    # stripes from another outline would prove nothing
    if abs(die[0] - size[0]) > 1e-3 or abs(die[1] - size[1]) > 1e-3:
        print(f"FAIL outline: abstract {size[0]:.3f} x {size[1]:.3f} um, floorplan {die[0]:.3f} x {die[1]:.3f} um")
        failures += 1
    if not stripes:
        print(f"FAIL reserved stripes: no {STRIPE_LAYER} blockage in {arguments.floorplan}")
        failures += 1
    if not obstructions:
        print(f"FAIL {STRIPE_LAYER} obstructions: none, though the block routes on {STRIPE_LAYER}")
        failures += 1

    blocked = 0
    for stripe in stripes:
        hits = [box for box in obstructions if overlap(stripe, box)]
        if hits:
            blocked += 1
            if blocked <= 5:
                first = hits[0]
                print(f"  stripe x {stripe[0]:.3f} to {stripe[2]:.3f} um: {len(hits)} obstructions, first "
                      f"{first[0]:.3f} {first[1]:.3f} {first[2]:.3f} {first[3]:.3f}")
    if blocked:
        print(f"FAIL reserved stripes: {blocked} of {len(stripes)} overlap an {STRIPE_LAYER} obstruction")
        failures += 1
    elif stripes:
        print(f"PASS reserved stripes: all {len(stripes)} free of {STRIPE_LAYER} obstructions")

    for use in ("POWER", "GROUND"):
        pins = {pin: boxes for (kind, pin), boxes in supplies.items() if kind == use}
        if pins:
            described = ", ".join(f"{pin} ({len(boxes)} shapes)" for pin, boxes in sorted(pins.items()))
            print(f"PASS {use.lower()} pins on {SUPPLY_LAYER}: {described}")
        else:
            print(f"FAIL {use.lower()} pins on {SUPPLY_LAYER}: none")
            failures += 1

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
