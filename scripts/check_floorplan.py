#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Placed gundi_evs against its floorplan rules
# ============================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
ASPECT           = 1.3
ASPECT_TOLERANCE = 0.05
UTILIZATION      = 62.0
PIN_HALO_UM      = 40.0
SIDE_HALO_UM     = 5.0
SRAM_1P          = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_2P          = "RM_IHPSG13_2P_256x16_c2_bm_bist"
MACRO_COUNTS     = {SRAM_1P: 15, SRAM_2P: 8}
MACRO_ORIENTS    = {"N", "FS"}
SIGNAL_LAYERS    = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
REGION_DENSITY   = 70.0
PORT_SHARE       = 95.0

# Slices 0 to 3 stand in rows in the south half, slice 4 in the north-west
# quarter, each SRAM named by slice and role
SLICE_SRAM       = re.compile(r"^gen_slice\[(\d)\]\.u_slice\.u_(ctx|eva|evb)\.u_macro$")
QUEUE_SRAM       = re.compile(r"^u_queue\.gen_sram\[(\d)\]\.u_sram\.u_macro$")
SOUTH_SLICES     = [0, 1, 2, 3]
NORTH_SLICES     = [4]

# Port name patterns and the edge each must sit on
PIN_SIDES = [
    (r"^(disp|rel)_", "west"),
    (r"^add_pkt_", "notch_west"),
    (r"^add_noc_", "notch_south"),
    (r"^(ahb_|scan_|test_|sched_|fabric_)", "south"),
]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: MACRO {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise CheckError("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [(x / scale, y / scale) for x, y in points(die.group(1))]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise CheckError("DEF has no ROW")
    design["rows"] = rows
    design["scale"] = scale

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            if entry.strip():
                raise CheckError(f"unparsed component: {entry.strip()[:80]}")
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise CheckError(f"component {name} is not placed")
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "x": int(place.group(2)) / scale,
            "y": int(place.group(3)) / scale,
            "orient": place.group(4),
        })
    design["components"] = components

    pins = []
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            if entry.strip():
                raise CheckError(f"unparsed pin: {entry.strip()[:80]}")
            continue
        name = match.group(1).replace("\\", "")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+(\(.*?\)\s*\(.*?\))", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not layer or not place:
            raise CheckError(f"pin {name} has no layer or place")
        (x1, y1), (x2, y2) = points(layer.group(2))
        if place.group(4) != "N":
            raise CheckError(f"pin {name} has orientation {place.group(4)}, which this check does not read")
        x, y = int(place.group(2)), int(place.group(3))
        pins.append({
            "name": name,
            "layer": layer.group(1),
            "box": ((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale),
        })
    design["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for entry in section(text, "BLOCKAGES").split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                for (x1, y1), (x2, y2) in zip(*[iter(points(entry))] * 2):
                    blockages.append((x1 / scale, y1 / scale, x2 / scale, y2 / scale))
    design["blockages"] = blockages

    wires = set()
    if re.search(r"^NETS \d+ ;", text, re.M):
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section(text, "NETS")):
            wires.add(layer)
    design["wire_layers"] = wires
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def outline(die):
    if len(die) != 6:
        raise CheckError(f"die has {len(die)} vertices, an L has 6")
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(xs) != 3 or len(ys) != 3:
        raise CheckError("die is not an L")
    x0, notch_x, x1 = xs
    y0, notch_y, y1 = ys
    if (x1, y1) in die or (notch_x, notch_y) not in die:
        raise CheckError("the notch of the die is not at its north-east corner")
    return x0, y0, x1, y1, notch_x, notch_y


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def covered(box, boxes):
    area = (box[2] - box[0]) * (box[3] - box[1])
    return sum(overlap(box, other) for other in boxes) / area if area > 0 else 1.0


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(design, sizes, blocks, setup_path, tolerance):
    failures = []
    x0, y0, x1, y1, notch_x, notch_y = outline(design["die"])

    # Outline
    aspect = (x1 - x0) / (y1 - y0)
    print(f"outline        {x1 - x0:.1f} x {y1 - y0:.1f} um, notch corner {notch_x:.1f} {notch_y:.1f}, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"aspect {aspect:.3f}, not {ASPECT}")
    for share, name in ((notch_x - x0) / (x1 - x0), "x"), ((notch_y - y0) / (y1 - y0), "y"):
        if abs(share - 0.5) > 0.03:
            failures.append(f"notch corner at {share:.2f} of the width in {name}, not at the middle")

    # Utilization over the core L
    scale = design["scale"]
    row_x1 = min(int(row[0]) for row in design["rows"]) / scale
    row_y1 = min(int(row[1]) for row in design["rows"]) / scale
    margin_x, margin_y = row_x1 - x0, row_y1 - y0
    core_width = x1 - x0 - 2 * margin_x
    core_height = y1 - y0 - 2 * margin_y
    notch_area = (x1 - margin_x - (notch_x - margin_x)) * (y1 - margin_y - (notch_y - margin_y))
    l_area = core_width * core_height - notch_area
    used = 0.0
    for component in design["components"]:
        if component["master"] not in sizes:
            raise CheckError(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        used += width * height
    utilization = 100.0 * used / l_area
    print(f"utilization    {utilization:.1f}% over the L ({used:.0f} of {l_area:.0f} um2)")
    if abs(utilization - UTILIZATION) > tolerance:
        failures.append(f"utilization {utilization:.1f}%, not {UTILIZATION} +- {tolerance}%")

    # Macros
    macros = [c for c in design["components"] if c["master"] in blocks]
    cells = [c for c in design["components"] if c["master"] not in blocks]
    print(f"macros         {len(macros)}")
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for macro in macros if macro["master"] == master)
        if found != count:
            failures.append(f"{found} SRAMs {master}, not {count}")
    if len(macros) != sum(MACRO_COUNTS.values()):
        failures.append(f"{len(macros)} SRAMs, not {sum(MACRO_COUNTS.values())}")
    notch = (notch_x, notch_y, x1, y1)
    boxes = []
    for macro in macros:
        box = macro_box(macro, sizes)
        boxes.append((macro, box))
        if macro["orient"] not in MACRO_ORIENTS:
            failures.append(f"{macro['name']} stands in {macro['orient']}, only R0 (N) and MX (FS) reach the grid")
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1 or overlap(box, notch) > 0:
            failures.append(f"{macro['name']} lies outside the L")
    for index, (first, box) in enumerate(boxes):
        for second, other in boxes[index + 1:]:
            if overlap(box, other) > 0:
                failures.append(f"{first['name']} overlaps {second['name']}")

    # Keep-outs: the pin side is the south edge in R0 and the north edge in MX
    intruders = 0
    for macro, box in boxes:
        pins_south = macro["orient"] == "N"
        below = PIN_HALO_UM if pins_south else SIDE_HALO_UM
        above = SIDE_HALO_UM if pins_south else PIN_HALO_UM
        keepout = (box[0] - SIDE_HALO_UM, box[1] - below, box[2] + SIDE_HALO_UM, box[3] + above)
        if pins_south:
            strip = (box[0], max(y0 + margin_y, box[1] - PIN_HALO_UM), box[2], box[1])
        else:
            strip = (box[0], box[3], box[2], min(y1 - margin_y, box[3] + PIN_HALO_UM))
        if covered(strip, design["blockages"]) < 0.99:
            failures.append(f"{macro['name']} has no placement blockage over its pin side")
        for cell in cells:
            width, height = sizes[cell["master"]]
            if overlap(keepout, (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)) > 1e-6:
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{cell['name']} lies in the keep-out of {macro['name']}")
    if intruders > 5:
        failures.append(f"{intruders} cells lie in SRAM keep-outs in all")

    # Pin sides face a channel: nothing but the keep-out within the halo
    for macro, box in boxes:
        if macro["orient"] == "N":
            side = (box[0], box[1] - PIN_HALO_UM, box[2], box[1])
        else:
            side = (box[0], box[3], box[2], box[3] + PIN_HALO_UM)
        if side[1] < y0 + margin_y - 0.01 or side[3] > y1 - margin_y + 0.01:
            failures.append(f"{macro['name']} has its pins on the edge of the core")
        for other, other_box in boxes:
            if other is not macro and overlap(side, other_box) > 0:
                failures.append(f"{macro['name']} has its pins against {other['name']}")

    failures += check_regions(design, boxes, cells, sizes, x0, y0, x1, y1, notch_x, notch_y, margin_x, margin_y)

    # Pin sides and layers
    sides = {}
    for pin in design["pins"]:
        bx1, by1, bx2, by2 = pin["box"]
        if bx1 <= x0 + 0.01:
            side = "west"
        elif by1 <= y0 + 0.01:
            side = "south"
        elif abs(bx2 - notch_x) <= 0.01 and by1 >= notch_y:
            side = "notch_west"
        elif abs(by2 - notch_y) <= 0.01 and bx1 >= notch_x:
            side = "notch_south"
        else:
            side = "other"
        wanted = next((edge for pattern, edge in PIN_SIDES if re.search(pattern, pin["name"])), None)
        if wanted is None:
            failures.append(f"pin {pin['name']} belongs to no interface")
        elif side != wanted:
            failures.append(f"pin {pin['name']} is on the {side} edge, not {wanted}")
        if pin["layer"] not in SIGNAL_LAYERS:
            failures.append(f"pin {pin['name']} is on {pin['layer']}")
        sides[side] = sides.get(side, 0) + 1
    print("pins           " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))

    # Dispatch cores in order from the south
    centres = []
    for core in range(16):
        ys = [(p["box"][1] + p["box"][3]) / 2 for p in design["pins"]
              if re.match(rf"^(disp_valid|disp_ready|rel_valid|rel_ready)\[{core}\]$", p["name"])]
        if len(ys) != 4:
            failures.append(f"core {core} has {len(ys)} of its 4 handshake pins")
            continue
        centres.append(sum(ys) / 4)
    if len(centres) == 16 and centres != sorted(centres):
        failures.append("dispatch cores are not in order from the south")

    # Routing layers of the design and of the flow's settings
    extra = sorted(design["wire_layers"] - set(SIGNAL_LAYERS))
    if extra:
        failures.append(f"signal wires on {', '.join(extra)}")
    with open(setup_path) as handle:
        setting = re.search(r"^set\s+signal_layers\s+(\S+)", handle.read(), re.M)
    if not setting:
        raise CheckError(f"{setup_path} sets no signal_layers")
    print(f"signal layers  {setting.group(1)}")
    if setting.group(1) != f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}":
        failures.append(f"flow routes signals on {setting.group(1)}")

    return failures


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
def check_regions(design, boxes, cells, sizes, x0, y0, x1, y1, notch_x, notch_y, margin_x, margin_y):
    failures = []
    core_x1, core_y1 = x0 + margin_x, y0 + margin_y
    core_x2, core_y2 = x1 - margin_x, y1 - margin_y
    core_nx, core_ny = notch_x - margin_x, notch_y - margin_y

    roles = {}
    queue = {}
    for macro, box in boxes:
        slice_match = SLICE_SRAM.match(macro["name"])
        queue_match = QUEUE_SRAM.match(macro["name"])
        if slice_match:
            roles.setdefault(int(slice_match.group(1)), {})[slice_match.group(2)] = box
        elif queue_match:
            queue[int(queue_match.group(1))] = box
        else:
            failures.append(f"SRAM {macro['name']} has no known role")
    if sorted(roles) != SOUTH_SLICES + NORTH_SLICES or any(len(r) != 3 for r in roles.values()):
        return failures + [f"slice SRAMs found: {sorted((s, sorted(r)) for s, r in roles.items())}"]
    if sorted(queue) != list(range(8)):
        return failures + [f"queue SRAMs found: {sorted(queue)}"]

    # Columns: west strip up to the queue SRAMs, queue column up to the slices
    strip_x2 = min(box[0] for box in queue.values()) - SIDE_HALO_UM
    column_x2 = max(box[2] for box in queue.values()) + SIDE_HALO_UM
    for index, box in queue.items():
        ys = [(p["box"][1] + p["box"][3]) / 2 for p in design["pins"]
              if re.match(rf"^(disp|rel)_(valid|ready)\[({2 * index}|{2 * index + 1})\]$", p["name"])]
        centre = (box[1] + box[3]) / 2
        if not ys or not min(ys) - 100 <= centre <= max(ys) + 100:
            failures.append(f"queue SRAM {index} is not level with cores {2 * index} and {2 * index + 1}")

    # Slices: a row of three each in the south half, a stack in the north-west
    for slice_index in SOUTH_SLICES:
        row = roles[slice_index].values()
        if len({round(box[1], 2) for box in row}) != 1:
            failures.append(f"slice {slice_index} SRAMs are not in one row")
        if any(box[3] > core_ny or box[0] < column_x2 for box in row):
            failures.append(f"slice {slice_index} SRAMs lie outside the south half")
    for slice_index in NORTH_SLICES:
        stack = roles[slice_index].values()
        if len({round(box[0], 2) for box in stack}) != 1:
            failures.append(f"slice {slice_index} SRAMs are not stacked")
        if any(box[1] < core_ny or box[2] > core_nx or box[0] < column_x2 for box in stack):
            failures.append(f"slice {slice_index} SRAMs lie outside the north-west quarter")

    # Dispatch ports in the west strip
    ports = [c for c in cells if c["name"].startswith("gen_port[")]
    inside = sum(1 for c in ports if c["x"] < strip_x2)
    share = 100.0 * inside / len(ports) if ports else 0.0
    print(f"port cells     {inside} of {len(ports)} in the west strip ({share:.1f}%)")
    if share < PORT_SHARE:
        failures.append(f"{share:.1f}% of the dispatch port cells lie in the west strip, not {PORT_SHARE}%")

    # Local density of each region, cells by their lower left corner
    back_y = roles[2]["ctx"][1] - SIDE_HALO_UM
    regions = [
        ("west_strip", (core_x1, core_y1, strip_x2, core_y2)),
        ("queue_column", (strip_x2, core_y1, column_x2, core_y2)),
        ("south_pair_a", (column_x2, core_y1, core_x2, back_y)),
        ("south_pair_b", (column_x2, back_y, core_x2, core_ny)),
        ("nw_quarter", (column_x2, core_ny, core_nx, core_y2)),
    ]
    print(f"{'region':14s} {'free_um2':>10s} {'cells_um2':>10s} {'density':>8s}")
    for name, region in regions:
        area = (region[2] - region[0]) * (region[3] - region[1])
        taken = sum(overlap(region, box) for _, box in boxes)
        taken += sum(overlap(region, blockage) for blockage in design["blockages"])
        used = 0.0
        for cell in cells:
            if region[0] <= cell["x"] < region[2] and region[1] <= cell["y"] < region[3]:
                width, height = sizes[cell["master"]]
                used += width * height
        free = area - taken
        density = 100.0 * used / free if free > 0 else 100.0
        print(f"{name:14s} {free:10.0f} {used:10.0f} {density:7.1f}%")
        if density > REGION_DENSITY:
            failures.append(f"region {name} at {density:.1f}% local density, over {REGION_DENSITY}%")
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    parser = argparse.ArgumentParser(description="Check a placed gundi_evs DEF against its floorplan rules.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[
        os.path.join(platform, "sg13g2_stdcell.lef"),
        os.path.join(srams, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
        os.path.join(srams, "RM_IHPSG13_2P_256x16_c2_bm_bist.lef")])
    parser.add_argument("--setup", default=os.path.join(root, "flow", "gundi_evs", "setup.tcl"))
    parser.add_argument("--tolerance", type=float, default=5.0, help="utilization tolerance in points")
    args = parser.parse_args()

    try:
        sizes, blocks = read_lef_sizes(args.lef)
        failures = check(read_def(args.def_file), sizes, blocks, args.setup, args.tolerance)
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        print("FLOORPLAN CHECK FAIL")
        return 2

    for failure in failures:
        print(f"FAIL: {failure}")
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
