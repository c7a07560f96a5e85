#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import statistics
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # odb lives inside the layout tool's own python, so run again there
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

UTILIZATION = 0.52
ASPECT = 1.4
ASPECT_TOLERANCE = 0.1
CHAIN_LIMIT = 512
PLAIN_CHANNEL_UM = 12.0
PARTITION_GAP_UM = (2.0, 4.0)
NORTH_CHANNEL_UM = 4.0
STRIP_REACH_UM = 2.0
STRIPE_PITCH_SPREAD = 0.25
SLICES = 4
SRAM = "fakeregfile_128x64"
PARTITION = "lagos_slice"

SLICE_SIDES = [
    (["rx_clk", "rx_rst_n", "rx_data[*]", "rx_valid", "scan_in[*]", "scan_out[*]"], "west"),
    (["core_clk", "core_rst_n", "scan_en", "sl_*", "st_*", "cf_*"], "east"),
]

TOP_SIDES = [
    (["rx_*"], "west"),
    ([f"scan_{way}[{chain}]" for way in ("in", "out") for chain in range(9 * SLICES)], "west"),
    (["cl_*"], "east"),
    (["reg_*", "core_clk", "core_rst_n", "scan_en", "scan_in[*]", "scan_out[*]"], "north"),
]

LEVELS = {
    "lagos_slice": {"sides": SLICE_SIDES, "top_layer": "M6", "supply_layer": "M6",
                    "chains": {chain: "rx_clk" for chain in range(8)} | {8: "core_clk"}},
    "lagos_dmx": {"sides": TOP_SIDES, "top_layer": "M7", "supply_layer": "M9",
                  "chains": {chain: "core_clk" for chain in range(36, 51)} | {51: "reg_clk"}},
}

PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
            "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}


class Report:
    def __init__(self):
        self.passed, self.failed = 0, 0

    def check(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} found")
            for fault in faults[:12]:
                print(f"     {fault}")
            if len(faults) > 12:
                print(f"     and {len(faults) - 12} more")
        else:
            self.passed += 1
            print(f"ok   {name}: {summary}")


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
    return found


def load(def_path, lefs):
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), str(def_path))
    return database, database.getChip().getBlock()


def label(instance):
    return instance.getName().replace("\\", "")


def microns(block, value):
    return value / block.getDefUnits()


def box_of(block, rect):
    return tuple(microns(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def grown(box, halo):
    return (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])


def is_physical(master):
    return master.getType() in PHYSICAL or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def is_sequential(master):
    return re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)", master.getName()) is not None


def is_scan(master):
    names = {terminal.getName() for terminal in master.getMTerms()}
    return {"SI", "SE"} <= names


def level_of(block):
    name = block.getName()
    if name not in LEVELS:
        sys.exit(f"the design {name} is neither {' nor '.join(LEVELS)}")
    return name


# west, south, east and north: the halo, else a hard placement blockage around the macro, else the setting
def keep_out(block, instance, configured):
    halo = instance.getHalo()
    if halo is not None:
        return (microns(block, halo.xMin()), microns(block, halo.yMin()), microns(block, halo.xMax()), microns(block, halo.yMax()))
    box = box_of(block, instance.getBBox())
    die = box_of(block, block.getDieArea())
    best = None
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        cover = box_of(block, blockage.getBBox())
        if not (cover[0] <= box[0] and cover[1] <= box[1] and cover[2] >= box[2] and cover[3] >= box[3]):
            continue
        margins = [box[0] - cover[0], box[1] - cover[1], cover[2] - box[2], cover[3] - box[3]]
        # a side on the die's edge needs none, nor a partition's west side, which faces the strip of its port buffers
        edges = [box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]]
        if instance.getMaster().getName() == PARTITION and edges[0] <= PLAIN_CHANNEL_UM:
            edges[0] = 0.0
        margins = [float("inf") if edge < 0.01 else margin for margin, edge in zip(margins, edges)]
        if best is None or min(margins) > min(best):
            best = margins
    if best is not None and 0 < min(best) < float("inf"):
        return tuple(min(margin, min(best)) for margin in best)
    return configured


def configured_halo(flow):
    words = flow.get("MACRO_PLACE_HALO", "").split()
    if not words:
        return None
    horizontal, vertical = (float(words[0]), float(words[-1]))
    return (horizontal, vertical, horizontal, vertical)


def side_of(die, box):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def ports_by_pattern(names, patterns):
    return [name for name in names if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)]


def clipped(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


# area covered by any of the boxes, counted once where they overlap
def union_area(boxes):
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def check_utilization(report, block, start_block, level, halo):
    core = box_of(block, block.getCoreArea())
    source = start_block or block
    cells, macros = 0.0, 0.0
    footprints = []
    for instance in source.getInsts():
        master = instance.getMaster()
        size = microns(source, master.getWidth()) * microns(source, master.getHeight())
        if master.getName() == PARTITION:
            box = box_of(source, instance.getBBox())
            footprints.append(grown(box, keep_out(source, instance, halo) or (0, 0, 0, 0)))
        elif master.isBlock():
            macros += size
        elif not is_physical(master):
            cells += size
    # the partitions' keep-out is each footprint with its halo, and every hard placement blockage that
    # covers part of a partition, which is how the floorplan keeps cells out of the gaps of the column
    keep = list(footprints)
    for blockage in source.getBlockages():
        cover = box_of(source, blockage.getBBox())
        if not blockage.isSoft() and any(overlap(cover, footprint) > 0 for footprint in footprints):
            keep.append(cover)
    partitions = union_area([clipped(box, core) for box in keep])
    free = area(core) - partitions
    share = (cells + macros) / free if free > 0 else 0.0
    stage = "the floorplan" if start_block else "this layout"
    # the die is drawn on the site and row grid, so the target is met to within one step of each edge that
    # sizing sets: the partition's width and height, and the top's width, since its height is the column's
    site = block.getRows()[0].getSite() if block.getRows() else None
    if site is None:
        report.check("utilization", ["no rows, so no site grid for the tolerance"], "")
        return
    step = microns(block, site.getWidth()) * (core[3] - core[1])
    steps = "one site of the die's width"
    if level != "lagos_dmx":
        step += microns(block, site.getHeight()) * (core[2] - core[0])
        steps = "one site and one row of the die"
    tolerance = UTILIZATION * step / free if free > 0 else 0.0
    faults = []
    if abs(share - UTILIZATION) > tolerance + 1e-9:
        faults.append(f"{100 * share:.2f}% at {stage}, wanted {100 * UTILIZATION:.0f}% +/- {100 * tolerance:.2f} points, {steps}"
                      f" (cells {cells:.0f} um2, macros {macros:.0f} um2, free core {free:.0f} um2)")
    report.check("utilization", faults, f"{100 * share:.2f}% at {stage} (52% +/- {100 * tolerance:.2f}), cells {cells:.0f} um2"
                 f" and macros {macros:.0f} um2 in {free:.0f} um2 of core")


def check_outline(report, block, level):
    die = box_of(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    if level == "lagos_dmx" and abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"the die is {width:.1f} x {height:.1f} um, {width / height:.2f}:1, wanted {ASPECT}:1 +/- {ASPECT_TOLERANCE}")
    report.check("outline", faults, f"{width:.1f} x {height:.1f} um")


def check_pins(report, block, level, partitions):
    die = box_of(block, block.getDieArea())
    top_layer = block.getTech().findLayer(LEVELS[level]["top_layer"]).getRoutingLevel()
    names = {}
    faults = []
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(terminal.getBPins())
        if not pins or terminal.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            faults.append(f"{terminal.getName()} is not placed")
            continue
        boxes = [shape for pin in pins for shape in pin.getBoxes()]
        for shape in boxes:
            if shape.getTechLayer().getRoutingLevel() > top_layer:
                faults.append(f"{terminal.getName()} is on {shape.getTechLayer().getName()}, above {LEVELS[level]['top_layer']}")
        names[terminal.getName()] = box_of(block, terminal.getBBox())
    planned = {}
    for patterns, side in LEVELS[level]["sides"]:
        for name in ports_by_pattern(names, patterns):
            planned.setdefault(name, side)
    for name, box in sorted(names.items()):
        if name not in planned:
            faults.append(f"{name} has no planned side")
        elif side_of(die, box) != planned[name]:
            faults.append(f"{name} is on the {side_of(die, box)} edge, wanted {planned[name]}")
    if level == "lagos_dmx":
        faults += latitude_faults(names, partitions)
        if "core_clk" in names:
            middle = (names["core_clk"][0] + names["core_clk"][2]) / 2
            centre, width = (die[0] + die[2]) / 2, die[2] - die[0]
            if abs(middle - centre) > 0.1 * width:
                faults.append(f"core_clk is at x = {middle:.1f} um, not within 10% of the die's width from the middle ({centre:.1f} um)")
    report.check("pins", faults, f"{len(names)} signal pins on their planned edges")


def latitude_faults(names, partitions):
    faults = []
    for slice_index, instance_box in enumerate(partitions):
        if instance_box is None:
            continue
        chains = [f"scan_{way}[{9 * slice_index + chain}]" for way in ("in", "out") for chain in range(9)]
        group = ports_by_pattern(names, [f"rx_*{slice_index}", f"rx_data{slice_index}[*]", *chains])
        for name in group:
            middle = (names[name][1] + names[name][3]) / 2
            if not instance_box[1] <= middle <= instance_box[3]:
                faults.append(f"{name} is at y = {middle:.1f} um, outside partition {slice_index} ({instance_box[1]:.1f} to {instance_box[3]:.1f} um)")
    return faults


def partition_boxes(block):
    found = [None] * SLICES
    for instance in block.getInsts():
        if instance.getMaster().getName() == PARTITION:
            match = re.search(r"(\d+)$", instance.getName())
            if match and int(match[1]) < SLICES:
                found[int(match[1])] = box_of(block, instance.getBBox())
    return found


def check_partitions(report, block, partitions, start_block):
    die = box_of(block, block.getDieArea())
    source = start_block or block
    built = partition_boxes(source)
    stage = "the floorplan" if start_block else "this layout"
    faults = [f"u_slice{index} is missing" for index, box in enumerate(built) if box is None]
    placed = [(index, box) for index, box in enumerate(built) if box is not None]
    for index, box in placed:
        if partitions[index] is not None and max(abs(a - b) for a, b in zip(box, partitions[index])) > 1e-6:
            faults.append(f"u_slice{index} moved after {stage}, from ({box[0]:.3f}, {box[1]:.3f}) to"
                          f" ({partitions[index][0]:.3f}, {partitions[index][1]:.3f}) um")
    for (upper, above), (lower, below) in zip(placed, placed[1:]):
        gap = above[1] - below[3]
        if not PARTITION_GAP_UM[0] <= gap <= PARTITION_GAP_UM[1]:
            faults.append(f"u_slice{upper} stands {gap:.2f} um above u_slice{lower}, wanted {PARTITION_GAP_UM[0]:g} to {PARTITION_GAP_UM[1]:g} um")
    north = die[3] - placed[0][1][3] if placed else 0.0
    if placed and north < NORTH_CHANNEL_UM - 1e-6:
        faults.append(f"the north channel over u_slice{placed[0][0]} is {north:.3f} um at {stage}, wanted {NORTH_CHANNEL_UM:g} um at least")
    faults += track_faults(source, stage)
    report.check("partitions", faults, f"a column at {stage}, slice 0 at the north, on the M4 track grid,"
                 f" north channel {north:.3f} um")


# every M4 pin of a partition must sit on one of the top's M4 tracks
def track_faults(block, stage):
    grid = block.findTrackGrid(block.getTech().findLayer("M4"))
    tracks = set(grid.getGridY()) if grid is not None else set()
    if not tracks:
        return [f"M4 has no horizontal tracks at {stage}"]
    pitch = microns(block, grid.getGridPatternY(0)[2])
    faults = []
    for instance in block.getInsts():
        if instance.getMaster().getName() != PARTITION:
            continue
        missed = []
        for terminal in instance.getITerms():
            if terminal.getSigType() in ("POWER", "GROUND"):
                continue
            layers = {box.getTechLayer().getName() for pin in terminal.getMTerm().getMPins() for box in pin.getGeometry()}
            if layers != {"M4"}:
                continue
            box = terminal.getBBox()
            if (box.yMin() + box.yMax()) % 2 or (box.yMin() + box.yMax()) // 2 not in tracks:
                missed.append(terminal.getMTerm().getName())
        if missed:
            origin = microns(block, instance.getLocation()[1])
            faults.append(f"{label(instance)} stands at y = {origin:.3f} um, off the M4 track grid (pitch {pitch:g} um):"
                          f" {len(missed)} of its M4 pins miss the top's tracks, such as {', '.join(missed[:3])}")
    return faults


def west_ports(names):
    found = {}
    for name in names:
        match = re.fullmatch(r"rx_(data|valid|rst_n|clk)(\d)(\[\d+\])?", name)
        if match:
            found[name] = (int(match[2]), f"rx_{match[1]}{match[3] or ''}")
            continue
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if match and int(match[2]) < 9 * SLICES:
            found[name] = (int(match[2]) // 9, f"scan_{match[1]}[{int(match[2]) % 9}]")
    return found


def is_buffer(instance):
    return is_repeater(instance) and instance.getMaster().getName().startswith("BUF")


def other_terms(net, instance):
    return [terminal for terminal in net.getITerms() if terminal.getInst().getName() != instance.getName()]


# the buffer between a west port and its partition pin, or the reason why there is none
def strip_buffer(port, partition, pin):
    net = port.getNet()
    if net is None:
        return None, "is not connected"
    terms = list(net.getITerms())
    if len(terms) != 1 or len(list(net.getBTerms())) != 1:
        return None, f"net {net.getName()} joins {len(terms)} cell pins, wanted one buffer"
    buffer = terms[0].getInst()
    if not is_buffer(buffer):
        return None, f"reaches {label(buffer)}/{terms[0].getMTerm().getName()} ({buffer.getMaster().getName()}), not a buffer"
    inside = [terminal.getNet() for terminal in buffer.getITerms()
              if terminal.getNet() is not None and terminal.getNet().getName() != net.getName()
              and terminal.getSigType() not in ("POWER", "GROUND")]
    if len(inside) != 1:
        return None, f"buffer {label(buffer)} has no net on its other side"
    served = other_terms(inside[0], buffer)
    wanted = (partition, pin)
    found = [(terminal.getInst().getName(), terminal.getMTerm().getName()) for terminal in served]
    if found != [wanted]:
        return None, f"buffer {label(buffer)} serves {', '.join('/'.join(item) for item in found) or 'nothing'}, wanted {'/'.join(wanted)} alone"
    return (buffer, net, inside[0], served[0]), None


def check_strip(report, block, partitions):
    die = box_of(block, block.getDieArea())
    faults = []
    edges = {index: box[0] for index, box in enumerate(partitions) if box is not None}
    for index, edge in sorted(edges.items()):
        strip = edge - die[0]
        if strip <= 1e-6:
            faults.append(f"u_slice{index} abuts the die's west edge, leaving no strip for the port buffers")
        elif strip > PLAIN_CHANNEL_UM + 1e-6:
            faults.append(f"u_slice{index} stands {strip:.3f} um off the west edge, over the {PLAIN_CHANNEL_UM:g} um channel limit")
    ports = {port.getName(): port for port in block.getBTerms()}
    wanted = west_ports(ports)
    reach = 0.0
    for name, (index, pin) in sorted(wanted.items()):
        if index not in edges:
            continue
        found, reason = strip_buffer(ports[name], f"u_slice{index}", pin)
        if found is None:
            faults.append(f"{name} {reason}")
            continue
        buffer, outer, inner, served = found
        box = box_of(block, buffer.getBBox())
        if box[0] < die[0] - 1e-6 or box[2] > edges[index] + 1e-6:
            faults.append(f"buffer {label(buffer)} of {name} stands at x = {box[0]:.3f} to {box[2]:.3f} um, outside the strip"
                          f" ({die[0]:.3f} to {edges[index]:.3f} um)")
        pin_box = box_of(block, served.getBBox())
        offset = abs((box[1] + box[3]) / 2 - (pin_box[1] + pin_box[3]) / 2)
        reach = max(reach, offset)
        if offset > STRIP_REACH_UM + 1e-6:
            faults.append(f"buffer {label(buffer)} of {name} stands {offset:.2f} um from u_slice{index}/{pin}, wanted {STRIP_REACH_UM:g} um at most")
        if pin == "rx_clk" and (outer.getSigType() != "CLOCK" or inner.getSigType() != "CLOCK"):
            faults.append(f"buffer {label(buffer)} of {name} is not a clock buffer: its nets are {outer.getSigType()} and {inner.getSigType()}")
    covered = set(wanted.values())
    for instance in block.getInsts():
        match = re.fullmatch(r"u_slice(\d)", instance.getName())
        if instance.getMaster().getName() != PARTITION or not match:
            continue
        west = ports_by_pattern([terminal.getMTerm().getName() for terminal in instance.getITerms()], SLICE_SIDES[0][0])
        faults += [f"u_slice{match[1]}/{pin} has no west port" for pin in sorted(west) if (int(match[1]), pin) not in covered]
    width = min(edges.values()) - die[0] if edges else 0.0
    report.check("west strip", faults, f"{len(wanted)} west ports, each through one buffer in the {width:.3f} um strip,"
                 f" at most {reach:.2f} um from its partition pin")


def pin_side(block, instance):
    box = box_of(block, instance.getBBox())
    centre = (box[0] + box[2]) / 2
    places = []
    for terminal in instance.getITerms():
        if terminal.getSigType() in ("POWER", "GROUND") or not terminal.getMTerm().getMPins():
            continue
        pin = box_of(block, terminal.getBBox())
        places.append((pin[0] + pin[2]) / 2)
    if not places:
        return None
    return "east" if statistics.mean(places) > centre else "west"


def check_macros(report, block, level, halo, partitions):
    srams = [instance for instance in block.getInsts() if instance.getMaster().getName() == SRAM]
    blocks = srams + [instance for instance in block.getInsts() if instance.getMaster().getName() == PARTITION]
    faults = []
    keep = {}
    for instance in blocks:
        if instance.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            faults.append(f"{label(instance)} is not placed")
        margin = keep_out(block, instance, halo)
        if margin is None or min(margin) <= 0:
            faults.append(f"{label(instance)} has no keep-out: give it a halo or a placement blockage around it")
            continue
        keep[label(instance)] = (box_of(block, instance.getBBox()), margin)
    intruders = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or is_physical(master) or instance.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = box_of(block, instance.getBBox())
        for name, (outline, margin) in keep.items():
            if overlap(box, grown(outline, margin)) > 1e-6:
                intruders.append(f"{label(instance)} lies in the keep-out of {name}")
                break
    report.check("keep-outs", faults + intruders, f"{len(keep)} macros with keep-outs, no cell inside them")
    if level == "lagos_dmx":
        report.check("sram rows", sram_faults(block, srams, partitions), f"{len(srams)} srams in facing pairs, one row a slice")


def sram_faults(block, srams, partitions):
    if len(srams) != 4 * SLICES:
        return [f"{len(srams)} srams, wanted {4 * SLICES}"]
    boxes = {label(instance): box_of(block, instance.getBBox()) for instance in srams}
    sides = {label(instance): pin_side(block, instance) for instance in srams}
    ordered = sorted(boxes, key=lambda name: -(boxes[name][1] + boxes[name][3]) / 2)
    faults = []
    for row_index in range(SLICES):
        row = sorted(ordered[4 * row_index:4 * row_index + 4], key=lambda name: boxes[name][0])
        heights = {round((boxes[name][1] + boxes[name][3]) / 2, 1) for name in row}
        if max(heights) - min(heights) > 1.0:
            faults.append(f"row {row_index} is not level: {', '.join(row)}")
        middle = statistics.mean(heights)
        band = partitions[row_index]
        if band is not None and not band[1] - PARTITION_GAP_UM[1] <= middle <= band[3] + PARTITION_GAP_UM[1]:
            faults.append(f"row {row_index} is at y = {middle:.1f} um, outside slice {row_index}'s band ({band[1]:.1f} to {band[3]:.1f} um)")
        for left, right in (row[0:2], row[2:4]):
            if sides[left] != "east" or sides[right] != "west":
                faults.append(f"{left} ({sides[left]}) and {right} ({sides[right]}) do not face each other")
        channel = boxes[row[2]][0] - boxes[row[1]][2]
        if sides[row[1]] == "west" and sides[row[2]] == "east" and channel > PLAIN_CHANNEL_UM:
            faults.append(f"the plain channel between {row[1]} and {row[2]} is {channel:.1f} um, wanted {PLAIN_CHANNEL_UM:g} at most")
    return faults


def check_layers(report, block, level, flow, def_text):
    wanted = LEVELS[level]["top_layer"]
    faults = []
    if flow.get("MAX_ROUTING_LAYER") != wanted:
        faults.append(f"MAX_ROUTING_LAYER is {flow.get('MAX_ROUTING_LAYER') or 'unset'}, wanted {wanted}")
    tech = block.getTech()
    ceiling = tech.findLayer(wanted).getRoutingLevel()
    supply = tech.findLayer(LEVELS[level]["supply_layer"]).getRoutingLevel()
    for section, limit in (("NETS", ceiling), ("SPECIALNETS", supply)):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", def_text, re.M | re.S)
        used = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", match[1])) if match else set()
        for layer in sorted(used):
            found = tech.findLayer(layer)
            if found is not None and found.getRoutingLevel() > limit:
                faults.append(f"{section.lower()} are drawn on {layer}, above {tech.findLayer(LEVELS[level]['top_layer' if section == 'NETS' else 'supply_layer']).getName()}")
    report.check("routing layers", faults, f"signals up to {wanted}")


# the stripes come from the floorplan's blockages, which the final layout no longer holds
def reserved_stripes(block):
    die = box_of(block, block.getDieArea())
    stripes = []
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M7":
            box = box_of(block, shape)
            if box[3] - box[1] >= 0.9 * (die[3] - die[1]):
                stripes.append(box)
    return sorted(stripes)


def m7_shapes(block):
    path, segment = odb.dbWirePath(), odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {shape.getTechLayer().getName()}
                if "M7" in layers:
                    yield net.getName(), box_of(block, shape)


def check_reservation(report, block, start_block):
    if start_block is None:
        report.check("m7 reservation", ["the floorplan's DEF (--start) is needed for the reserved stripes"], "")
        return
    stripes = reserved_stripes(start_block)
    if not stripes:
        report.check("m7 reservation", ["no routing blockage at the floorplan reserves M7 tracks for the chip's wiring"], "")
        return
    die = box_of(block, block.getDieArea())
    faults = []
    grid = start_block.findTrackGrid(start_block.getTech().findLayer("M7"))
    tracks = [microns(start_block, x) for x in grid.getGridX()] if grid is not None else []
    if not tracks:
        faults.append("M7 has no vertical tracks to count")
    blocked = sum(1 for x in tracks if any(box[0] <= x <= box[2] for box in stripes))
    share = blocked / len(tracks) if tracks else 0.0
    if blocked * 3 < len(tracks):
        faults.append(f"{blocked} of {len(tracks)} M7 tracks ({100 * share:.1f}%) are reserved, wanted a third at least")
    centres = [(box[0] + box[2]) / 2 for box in stripes]
    pitches = [second - first for first, second in zip(centres, centres[1:])]
    if pitches and (max(pitches) - min(pitches)) > STRIPE_PITCH_SPREAD * statistics.mean(pitches):
        faults.append(f"the M7 stripes are not evenly spaced (pitches {min(pitches):.2f} to {max(pitches):.2f} um)")
    if centres and (centres[0] - die[0] > 2 * max(pitches or [0]) or die[2] - centres[-1] > 2 * max(pitches or [0])):
        faults.append("the M7 stripes do not span the die")
    wires = 0
    for net, box in m7_shapes(block):
        wires += 1
        for stripe in stripes:
            if overlap(box, stripe) > 0:
                faults.append(f"net {net} has M7 metal at x = {box[0]:.3f} to {box[2]:.3f} um, y = {box[1]:.3f} to {box[3]:.3f} um,"
                              f" inside the stripe at x = {stripe[0]:.3f} to {stripe[2]:.3f} um")
                break
    report.check("m7 reservation", faults, f"{len(stripes)} stripes hold {blocked} of {len(tracks)} M7 tracks ({100 * share:.1f}%),"
                 f" and none of {wires} routed M7 shapes of signal nets lies in them")


def driver_of(net):
    for terminal in net.getITerms():
        if terminal.isOutputSignal():
            return terminal
    return None


def input_terms(instance):
    return [terminal for terminal in instance.getITerms()
            if terminal.isInputSignal() and terminal.getSigType() not in ("POWER", "GROUND")]


def clock_root(terminal, seen=None):
    seen = seen if seen is not None else set()
    net = terminal.getNet()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        instance = driver.getInst()
        if is_sequential(instance.getMaster()):
            return instance.getName()
        inputs = {term.getMTerm().getName(): term for term in input_terms(instance)}
        follow = inputs.get("CLK") if "CLK" in inputs else (next(iter(inputs.values())) if len(inputs) == 1 else None)
        if follow is None:
            return None
        net = follow.getNet()
    return None


def is_repeater(instance):
    master = instance.getMaster()
    outputs = [term for term in master.getMTerms() if term.getIoType() == "OUTPUT" and term.getSigType() not in ("POWER", "GROUND")]
    return not is_sequential(master) and not master.isBlock() and len(input_terms(instance)) == 1 and len(outputs) == 1


def next_links(net):
    found, waiting, seen = [], [net], set()
    while waiting:
        current = waiting.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        found += [("port", port.getName()) for port in current.getBTerms()
                  if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out")]
        for terminal in current.getITerms():
            if not terminal.isInputSignal():
                continue
            instance = terminal.getInst()
            pin = terminal.getMTerm().getName()
            if instance.getMaster().getName() == PARTITION and pin.startswith("scan_in"):
                found.append(("partition", instance.getName(), pin))
            elif pin == "SI" and is_scan(instance.getMaster()):
                found.append(("flop", instance))
            elif is_repeater(instance):
                outputs = [term for term in instance.getITerms() if term.isOutputSignal()]
                waiting += [term.getNet() for term in outputs]
    return found


def output_net(instance):
    for terminal in instance.getITerms():
        if terminal.isOutputSignal() and terminal.getMTerm().getName() in ("Q", "QN"):
            return terminal.getNet()
    return None


def check_chains(report, block, level):
    planned = LEVELS[level]["chains"]
    ports = {port.getName(): port for port in block.getBTerms()}
    faults, on_chain, lengths = [], set(), []
    for index, clock in planned.items():
        start = ports.get(f"scan_in[{index}]")
        if start is None:
            faults.append(f"there is no port scan_in[{index}]")
            continue
        flops, clocks, net, end = [], set(), start.getNet(), None
        while net is not None:
            links = next_links(net)
            flop_links = [link for link in links if link[0] == "flop"]
            if len(links) != 1:
                end = f"a fork to {len(links)} places" if links else "nothing"
                break
            if not flop_links:
                end = links[0][1]
                break
            instance = flop_links[0][1]
            if instance.getName() in on_chain:
                end = f"a loop at {instance.getName()}"
                break
            on_chain.add(instance.getName())
            flops.append(instance)
            clock_pin = next((term for term in instance.getITerms() if term.getMTerm().getName() == "CLK"), None)
            clocks.add(clock_root(clock_pin) if clock_pin is not None else None)
            net = output_net(instance)
        lengths.append(len(flops))
        chain_name = f"chain {index}"
        if end != f"scan_out[{index}]":
            faults.append(f"{chain_name} ends at {end} after {len(flops)} flops, wanted scan_out[{index}]")
        if len(flops) > CHAIN_LIMIT:
            faults.append(f"{chain_name} holds {len(flops)} flops, over {CHAIN_LIMIT}")
        if not flops:
            faults.append(f"{chain_name} holds no flop")
        if clocks and clocks != {clock}:
            faults.append(f"{chain_name} is clocked by {', '.join(sorted(str(name) for name in clocks))}, wanted {clock} alone")
        if flops and "stage1" in flops[-1].getName():
            faults.append(f"{chain_name} ends on the synchronizer stage {label(flops[-1])}")
    if level == "lagos_dmx":
        faults += partition_chain_faults(block, ports)
    outside = [label(instance) for instance in block.getInsts()
               if is_sequential(instance.getMaster()) and instance.getName() not in on_chain]
    if outside:
        faults.append(f"{len(outside)} flops are on no chain, such as {', '.join(sorted(outside)[:4])}")
    summary = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, one clock each"
    report.check("scan chains", faults, summary)


def partition_chain_faults(block, ports):
    faults = []
    for index in range(9 * SLICES):
        slice_index, chain = divmod(index, 9)
        wanted = (f"u_slice{slice_index}", f"scan_in[{chain}]")
        start = ports.get(f"scan_in[{index}]")
        links = next_links(start.getNet()) if start is not None and start.getNet() is not None else []
        if [link[1:] for link in links] != [wanted]:
            faults.append(f"scan_in[{index}] reaches {links[0][1:] if links else 'nothing'}, wanted {'/'.join(wanted)}")
        end = ports.get(f"scan_out[{index}]")
        driver = driver_of(end.getNet()) if end is not None and end.getNet() is not None else None
        while driver is not None and is_repeater(driver.getInst()):
            driver = driver_of(input_terms(driver.getInst())[0].getNet())
        found = (driver.getInst().getName(), driver.getMTerm().getName()) if driver is not None else None
        if found != (f"u_slice{slice_index}", f"scan_out[{chain}]"):
            faults.append(f"scan_out[{index}] is driven by {'/'.join(found) if found else 'nothing'}, wanted u_slice{slice_index}/scan_out[{chain}]")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout and its flow settings to the floorplan and scan plan.")
    parser.add_argument("def_file", help="the placed layout, as DEF")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--start", help="the floorplan's DEF, whose cells are the synthesized netlist's, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="another LEF, such as the partition's abstract")
    arguments = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / "asap7_tech_1x_201209.lef", *(platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
            platform / f"{SRAM}.lef", *map(Path, arguments.lef)]
    lefs = [str(path) for path in lefs]
    flow = settings(arguments.config)
    # the databases must outlive their blocks, or odb frees them under us
    database, block = load(arguments.def_file, lefs)
    start_database, start_block = load(arguments.start, lefs) if arguments.start else (None, None)
    level = level_of(block)
    halo = configured_halo(flow)
    report = Report()
    print(f"floorplan of {level}: {arguments.def_file}, settings {arguments.config}")

    partitions = partition_boxes(block) if level == "lagos_dmx" else []
    check_outline(report, block, level)
    check_utilization(report, block, start_block, level, halo)
    check_pins(report, block, level, partitions)
    if level == "lagos_dmx":
        check_partitions(report, block, partitions, start_block)
        check_strip(report, block, partitions)
    check_macros(report, block, level, halo, partitions)
    check_layers(report, block, level, flow, Path(arguments.def_file).read_text())
    if level == "lagos_dmx":
        check_reservation(report, block, start_block)
    check_chains(report, block, level)

    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
