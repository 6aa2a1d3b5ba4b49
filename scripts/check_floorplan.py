#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# pin sides of each level, by port name pattern
PIN_SIDES = {
    "line_slice": {
        "west": [r"core_clk", r"rst_n", r"scan_.*", r"wr_.*", r"rt_.*"],
        "east": [r"iw_.*", r"go_.*", r"sn_.*", r"sr_.*", r"sq_.*", r"err_go", r"occupancy.*"],
    },
    "epoch_engine": {
        "west": [r"desc_.*", r"fc_.*"],
        "east": [r"is_.*", r"fr_.*", r"flag_inside", r"rt_.*", r"err_desc_.*"],
        "south": [r"core_clk", r"rst_n", r"scan_.*", r"query_.*"],
    },
    "fence_tracker": {
        "west": [r"desc_.*", r"fc_.*"],
        "east": [r"iw_.*", r"go_.*", r"snp_.*", r"sr_.*"],
        "south": [r"core_clk", r"core_rst_n", r"hclk", r"hresetn", r"h.*", r"scan_.*", r"test_mode"],
        "north": [r"err_link", r"err_descriptor"],
    },
}

# highest signal layer, supply pin layer and scan chains of each level
LIMITS = {
    "line_slice": {"signal_layer": 6, "supply_pin_layer": 6, "chains": 2},
    "epoch_engine": {"signal_layer": 6, "supply_pin_layer": 6, "chains": 2},
    "fence_tracker": {"signal_layer": 7, "supply_pin_layer": 9, "chains": 2},
}

# utilization may lie a point under the floorplan target, where placement removed synthesis
# buffers, and up to ten points over it, where repair added cells
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 10.0

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
FILL = re.compile(r"^(FILLER|DECAP)")
PARTITIONS = ("line_slice", "epoch_engine")
SLVT_SHARE = 35.0
CHANNEL_MAX = 12.0
CORRIDOR_WIDTH = 6.48
ROW_HEIGHT = 0.27
SCAN_FLOP = re.compile(r"^SDF")
RESET_SYNC = re.compile(r"u_(core|hclk|hclk_core)_reset[./]")
SYNC_FIRST_STAGE = re.compile(r"u_\w*sync[./]meta")


def read_config(path):
    settings = {}
    for line in open(path):
        included = re.match(r"^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$(PROJECT_DIR)", PROJECT_DIR)
    return settings


def read_pin_file(path):
    pins = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("port,"):
            continue
        port, layer, x, y, width, height, edge = line.strip().split(",")
        pins[port] = {"layer": layer, "x": float(x), "y": float(y), "height": float(height), "edge": edge}
    return pins


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("SITE", "LAYER", "VIA") and name is None or words[0] == "SITE" and len(words) > 2:
                name = None
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pin_x": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "RECT" and pin is not None:
                macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_tech(paths):
    widths = {}
    vias = {}
    block = None
    routing = False
    via = None
    layer = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                break
            if words[0] == "LAYER" and via is None and len(words) == 2:
                block = words[1]
                routing = False
            elif words[0] == "TYPE" and block:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and block and routing and block not in widths and len(words) > 2 and words[2] == ";":
                widths[block] = float(words[1])
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = {"layers": [], "rects": []}
            elif words[0] == "LAYER" and via is not None:
                layer = words[1]
                vias[via]["layers"].append(layer)
            elif words[0] == "RECT" and via is not None:
                vias[via]["rects"].append((layer, *(float(v) for v in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] in (via, block):
                block = via = None
    return widths, vias


def statements(text, section, missing=None):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        if missing is not None:
            missing.append(section)
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins.setdefault(words[1], []).append({
            "layer": layer.group(1) if layer else None,
            "layers": re.findall(r"\+ LAYER (\S+)", statement),
            "x": float(placed.group(1)) / units if placed else None,
            "y": float(placed.group(2)) / units if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)

    special_layers = set(re.findall(r"^\s*(?:\+ ROUTED|NEW) (M\d+)", "\n".join(
        statements(text, "SPECIALNETS")), re.M))
    return die, rows, components, pins, nets, special_layers


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
TOKEN = re.compile(r"[()]|[^\s()]+")
ROUTE_START = re.compile(r"^\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s", re.M)


def read_def_vias(text, tech_vias, units):
    vias = {name: {"layers": via["layers"], "rects": [(r[0], *(v * units for v in r[1:])) for r in via["rects"]]}
            for name, via in tech_vias.items()}
    unparsed = []
    for statement in statements(text, "VIAS"):
        name = statement.split()[1]
        rects = [(layer, *(float(v) for v in box)) for layer, *box in re.findall(
            r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)]
        rule = re.search(r"\+ VIARULE \S+\s+\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+"
                         r"\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)\s*$", statement)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
            half_x = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / 2
            half_y = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / 2
            rects = [(bottom, -half_x - int(bottom_x), -half_y - int(bottom_y), half_x + int(bottom_x), half_y + int(bottom_y)),
                     (top, -half_x - int(top_x), -half_y - int(top_y), half_x + int(top_x), half_y + int(top_y))]
        elif not rects or "VIARULE" in statement:
            unparsed.append(statement.split("\n")[0])
            continue
        vias[name] = {"layers": sorted({r[0] for r in rects}), "rects": rects}
    return vias, unparsed


def route_shapes(statement, special, widths, rules, vias, unparsed):
    # a signal wire reaches half its width beyond each end unless the DEF gives the extension, and a
    # special wire ends at its points, as OpenDB reads them
    shapes = []
    header = ROUTE_START.split(statement)[0]
    rule = rules.get(re.search(r"\+ NONDEFAULTRULE (\S+)", header).group(1), {}) if "NONDEFAULTRULE" in header else {}
    for element in ROUTE_START.split(statement)[1:]:
        tokens = TOKEN.findall(element)
        layer = tokens.pop(0)
        width = float(tokens.pop(0)) if special and tokens and re.fullmatch(r"\d+", tokens[0]) else None
        taper = False
        point = None
        previous = None
        while tokens:
            token = tokens.pop(0)
            if token == "+" and len(tokens) > 1 and tokens[0] in ("SHAPE", "MASK"):
                del tokens[:2]
                continue
            if token == "MASK" and tokens:
                tokens.pop(0)
                continue
            if token == "TAPER":
                taper = True
                continue
            if not special:
                width = (None if taper else rule.get(layer)) or widths.get(layer)
            if width is None:
                unparsed.append(element.strip())
                break
            if token == "(" and ")" in tokens:
                values = tokens[:tokens.index(")")]
                del tokens[:len(values) + 1]
                if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+", v) for v in values if v != "*") \
                        or point is None and "*" in values[:2] or values[-1] == "*" and len(values) == 3:
                    unparsed.append(element.strip())
                    break
                previous = point
                point = (point[0] if values[0] == "*" else float(values[0]),
                         point[1] if values[1] == "*" else float(values[1]),
                         float(values[2]) if len(values) == 3 else 0.0 if special else width / 2)
                if previous is not None:
                    low, high = sorted((previous, point))
                    if low[1] == high[1]:
                        shapes.append((layer, (low[0] - low[2], low[1] - width / 2, high[0] + high[2], low[1] + width / 2)))
                    elif low[0] == high[0]:
                        low, high = sorted((previous, point), key=lambda p: p[1])
                        shapes.append((layer, (low[0] - width / 2, low[1] - low[2], low[0] + width / 2, high[1] + high[2])))
                    else:
                        unparsed.append(element.strip())
                        break
                elif not tokens:
                    shapes.append((layer, (point[0] - width / 2, point[1] - width / 2, point[0] + width / 2, point[1] + width / 2)))
            elif token == "RECT" and point is not None and len(tokens) >= 6 and tokens[0] == "(" and tokens[5] == ")":
                dx1, dy1, dx2, dy2 = (float(v) for v in tokens[1:5])
                del tokens[:6]
                shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            elif token in vias and point is not None:
                for cut_layer, x1, y1, x2, y2 in vias[token]["rects"]:
                    shapes.append((cut_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
                # a path goes on from a via on the via's other metal
                metals = [l for l in vias[token]["layers"] if l in widths and l != layer]
                layer = metals[0] if len(metals) == 1 else layer
                width = width if special else (None if taper else rule.get(layer)) or widths.get(layer)
                point = (point[0], point[1], 0.0 if special else width / 2)
                previous = None
            else:
                unparsed.append(element.strip())
                break
    return shapes


def pin_shapes(statement, unparsed):
    shapes = []
    for port in re.split(r"\+ PORT\b", statement):
        rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                           r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if re.search(r"\+ (POLYGON|VIA)\b", port) or len(rects) != port.count("+ LAYER"):
            unparsed.append(statement.split("\n")[0])
        if not rects or not placed:
            continue
        turn = ORIENTATIONS.get(placed.group(3))
        if turn is None:
            unparsed.append(statement.split("\n")[0])
            continue
        for layer, *box in rects:
            corners = [turn(float(box[0]), float(box[1])), turn(float(box[2]), float(box[3]))]
            shapes.append((layer, (float(placed.group(1)) + min(c[0] for c in corners), float(placed.group(2)) + min(c[1] for c in corners),
                                   float(placed.group(1)) + max(c[0] for c in corners), float(placed.group(2)) + max(c[1] for c in corners))))
    return shapes


def read_shapes(path, widths, tech_vias):
    # every shape of the layout in um, by net, pin or blockage, with whatever could not be read
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    missing = []
    vias, unparsed = read_def_vias(text, tech_vias, units)
    widths = {layer: width * units for layer, width in widths.items()}
    rules = {}
    for statement in statements(text, "NONDEFAULTRULES"):
        rules[statement.split()[1]] = {layer: float(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}

    def scaled(box):
        return tuple(v / units for v in box)

    found = {"signal": [], "special": [], "pins": [], "blockages": []}
    for section, kind, special in (("NETS", "signal", False), ("SPECIALNETS", "special", True)):
        for statement in statements(text, section, missing):
            net = statement.split()[1]
            found[kind].extend((net, layer, scaled(box))
                               for layer, box in route_shapes(statement, special, widths, rules, vias, unparsed))
    for statement in statements(text, "PINS", missing):
        words = statement.split()
        use = re.search(r"\+ USE (\S+)", statement)
        found["pins"].extend((words[1], use.group(1) if use else "SIGNAL", layer, scaled(box))
                             for layer, box in pin_shapes(statement, unparsed))
    for statement in statements(text, "BLOCKAGES"):
        blocked = re.fullmatch(r"- LAYER (\S+)(?: [^()]*?)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(statement.split()))
        if blocked:
            found["blockages"].append((blocked.group(1), scaled(float(v) for v in blocked.groups()[1:])))
        elif not statement.startswith("- PLACEMENT"):
            unparsed.append(statement.split("\n")[0])
    found["missing"] = missing
    found["unparsed"] = unparsed
    return found


def corridors(blockages, layers, band):
    # the stretches of the band along x that a layer's blockages leave open
    open_spans = {}
    for layer in layers:
        spans = sorted((b[0], b[2]) for l, b in blockages if l == layer and b[1] <= band[1] + 1e-3 and b[3] >= band[3] - 1e-3)
        edge = band[0]
        gaps = []
        for left, right in spans:
            if left > edge + 1e-3:
                gaps.append((edge, left))
            edge = max(edge, right)
        if edge < band[2] - 1e-3:
            gaps.append((edge, band[2]))
        open_spans[layer] = gaps
    return open_spans


def offenders(found):
    # the highest of what was found, and how many
    return " (%s to %.3f um, %d in all)" % (found[-1][1], found[-1][0], len(found)) if found else ""


def layer_number(name):
    return int(re.sub(r"\D", "", name or "0") or 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    level = settings["DESIGN_NAME"]
    cells = read_lefs(args.lef)
    die, rows, components, pins, nets, special_layers = read_def(args.def_path)
    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # utilization
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, component in components.items():
        master = cells.get(component["master"])
        check(master is not None, "%s has a LEF view (%s)" % (name, component["master"])) if master is None else None
        if master is None:
            continue
        if FILL.match(component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
            macros[name] = component
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["CORE_UTILIZATION"])
    if level == "fence_tracker":
        print("info  top utilization %.1f%% (own cells and partitions over the core)" % utilization)
    else:
        low = target - UTILIZATION_BELOW
        high = target + UTILIZATION_ABOVE
        check(low <= utilization <= high, "utilization %.1f%% lies between %.0f%% and %.0f%%" % (utilization, low, high))
    check(all(c["status"] != "UNPLACED" for c in components.values()), "every instance is placed")

    # threshold voltage mix
    logic = [c["master"] for c in components.values()
             if c["master"] in cells and cells[c["master"]]["class"] != "BLOCK" and not FILL.match(c["master"])]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(logic), 1)
    check(logic and share <= SLVT_SHARE, "SLVT cells are %.1f%% of %d cells (at most %.0f%%)" % (share, len(logic), SLVT_SHARE))

    # channels between partitions
    # two partitions face each other where their outlines overlap along the gap, and the gap
    # between them must stay a plain channel
    if level == "fence_tracker":
        outlines = {}
        for name, component in components.items():
            if component["master"] in PARTITIONS and component["x"] is not None:
                width, height = cells[component["master"]]["size"]
                if component["orient"] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                outlines[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        check(len(outlines) == 5, "five partitions placed (%d)" % len(outlines))
        widest = 0.0
        for first in sorted(outlines):
            for second in sorted(outlines):
                a, b = outlines[first], outlines[second]
                if first >= second:
                    continue
                overlap_y = min(a[3], b[3]) - max(a[1], b[1])
                overlap_x = min(a[2], b[2]) - max(a[0], b[0])
                if overlap_y > 0 and overlap_x <= 0:
                    gap = -overlap_x
                    space = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                elif overlap_x > 0 and overlap_y <= 0:
                    gap = -overlap_y
                    space = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                else:
                    continue
                between = [n for n, o in outlines.items() if n not in (first, second)
                           and o[0] < space[2] and o[2] > space[0] and o[1] < space[3] and o[3] > space[1]]
                if between:
                    continue
                widest = max(widest, gap)
                check(gap <= CHANNEL_MAX, "channel between %s and %s is %.2f um (at most %.0f um)"
                      % (first, second, gap, CHANNEL_MAX))
        print("info  widest channel between partitions %.2f um" % widest)

    # macros, keep-outs and pin channels
    halo = float(settings.get("MACRO_HALO", "0"))
    channel = float(settings.get("MACRO_CHANNEL", "0"))
    boxes = {}
    for name, macro in macros.items():
        width, height = cells[macro["master"]]["size"]
        boxes[name] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
    for name, macro in sorted(macros.items()):
        box = boxes[name]
        check(macro["status"] in ("FIXED", "FIRM", "COVER"), "%s is fixed" % name)
        check(macro["orient"] in ("N", "FN"), "%s is R0 or MY (%s)" % (name, macro["orient"]))
        check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3], "%s lies in the core" % name)
        pin_x = cells[macro["master"]]["pin_x"]
        if pin_x and level != "fence_tracker" and channel > 0:
            west = sum(pin_x) / len(pin_x) < cells[macro["master"]]["size"][0] / 2
            if macro["orient"] == "FN":
                west = not west
            front = (box[0] - channel, box[1], box[0], box[3]) if west else (box[2], box[1], box[2] + channel, box[3])
            blocked = [other for other, b in boxes.items() if other != name
                       and max(front[0], b[0]) < min(front[2], b[2]) and max(front[1], b[1]) < min(front[3], b[3])]
            check(not blocked and core[0] <= front[0] and front[2] <= core[2],
                  "%s has a clear %.2f um pin channel on its %s edge" % (name, channel, "west" if west else "east"))
        intruders = []
        for other, component in components.items():
            if other in macros or component["x"] is None:
                continue
            width, height = cells[component["master"]]["size"]
            if (component["x"] < box[2] + halo - 1e-3 and component["x"] + width > box[0] - halo + 1e-3
                    and component["y"] < box[3] + halo - 1e-3 and component["y"] + height > box[1] - halo + 1e-3):
                intruders.append(other)
        check(not intruders, "no cell within the %.2f um keep-out of %s%s" % (halo, name, (" (%s ...)" % intruders[0]) if intruders else ""))

    # north reserve of the top, which the second revision has ceded
    if level == "fence_tracker":
        widths, tech_vias = read_tech(args.lef)
        layout = read_shapes(args.def_path, widths, tech_vias)
        unread = ["no %s section" % section for section in layout["missing"]]
        if layout["unparsed"]:
            unread.append("%d unread, first %s" % (len(layout["unparsed"]), " ".join(layout["unparsed"][0].split())[:80]))
        check(not unread, "every route, strap and pin shape of the layout is read%s" % "".join(" (%s)" % u for u in unread))
        boxes = {}
        for name, component in components.items():
            if component["x"] is not None and component["master"] in cells:
                width, height = cells[component["master"]]["size"]
                if component["orient"] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        error_nets = {net for net, terminals in nets.items() if ("PIN", "err_link") in terminals or ("PIN", "err_descriptor") in terminals}

    if level == "fence_tracker" and settings.get("NORTH_RESERVE") == "0":
        margin = float(settings["CORE_MARGIN"])
        check(die[3] - core[3] <= margin + 1e-3, "the outline ends %.2f um above the core (at most the margin, %.2f um)" % (die[3] - core[3], margin))

        # the base revision's outline follows from the settings by the floorplan's rule: the core holds
        # the south strip, the engine and a row of headroom, and the reserve is a ninth of the rest
        engine_height = cells["epoch_engine"]["size"][1]
        base_core = math.ceil((float(settings["SOUTH_STRIP"]) + engine_height + ROW_HEIGHT) / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
        base_rest = base_core + 2 * margin
        base_height = base_rest + math.ceil(base_rest / 9 / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
        ceded_line = 0.9 * base_height
        kept = read_pin_file(settings["PIN_FILE"]) if "PIN_FILE" in settings else {}
        base_north = max((p["y"] + p["height"] / 2 for p in kept.values() if p["edge"] == "north"), default=0.0)
        check(abs(base_north - base_height) < 1e-3, "the base outline from the settings (%.3f um) ends at the pin file's north edge (%.3f um)"
              % (base_height, base_north))
        check(die[3] <= ceded_line + 1e-3, "the outline ends at %.3f um, at or below the base revision's 90%% line (%.3f um of %.3f um)"
              % (die[3], ceded_line, base_height))

        edge = die[3] + 1e-3
        above = sorted((box[3], name) for name, box in boxes.items() if box[3] > edge)
        check(not above, "no instance reaches above the north edge at %.3f um%s" % (die[3], offenders(above)))
        above = sorted((box[3], "%s %s" % (pin, layer)) for pin, use, layer, box in layout["pins"] if box[3] > edge)
        check(not above, "no pin shape reaches above the north edge%s" % offenders(above))
        above = sorted((box[3], "%s %s" % (net, layer)) for net, layer, box in layout["signal"] if box[3] > edge)
        check(not above, "no signal wire or via reaches above the north edge%s" % offenders(above))
        above = sorted((box[3], "%s %s" % (net, layer)) for net, layer, box in layout["special"] if box[3] > edge)
        check(not above, "no supply strap or via reaches above the north edge%s" % offenders(above))
    elif level == "fence_tracker":
        reserve = die[1] + 0.9 * (die[3] - die[1])
        inside = sorted((box[3], name) for name, box in boxes.items() if box[3] > reserve + 1e-3)
        check(not inside, "no cell in the north tenth%s" % offenders(inside))
        stray = sorted((box[3], pin) for pin, use, layer, box in layout["pins"]
                       if use == "SIGNAL" and pin not in ("err_link", "err_descriptor") and box[3] > reserve + 1e-3)
        check(not stray, "no pin but the error outputs in the north tenth%s" % offenders(stray))

        # the reserve's routing blockages leave a corridor above the east strip for the error outputs
        layers = ["M%d" % n for n in range(1, LIMITS[level]["signal_layer"] + 1)]
        band = (die[0], reserve, die[2], die[3])
        gaps = corridors(layout["blockages"], layers, band)
        corridor = gaps[layers[0]][0] if all(len(g) == 1 and g == gaps[layers[0]] for g in gaps.values()) else None
        check(corridor is not None and corridor[1] - corridor[0] <= CORRIDOR_WIDTH + 1e-3,
              "the blockages on %s to %s leave one corridor over the north tenth, at most %.2f um wide (%s)"
              % (layers[0], layers[-1], CORRIDOR_WIDTH, "%.3f to %.3f um" % corridor if corridor else
                 "; ".join("%s %d" % (l, len(g)) for l, g in sorted(gaps.items()))))
        routed = [(net, layer, box) for net, layer, box in layout["signal"] if box[3] > reserve + 1e-3]
        outside = sorted((box[3], "%s %s at x %.3f um" % (net, layer, box[0])) for net, layer, box in routed
                         if corridor is None or box[0] < corridor[0] - 1e-3 or box[2] > corridor[1] + 1e-3)
        check(not outside, "no signal route in the north tenth outside the corridor%s" % offenders(outside))
        foreign = sorted((box[3], "%s %s" % (net, layer)) for net, layer, box in routed if net not in error_nets)
        check(not foreign, "no net but the error outputs' is routed in the north tenth%s" % offenders(foreign))
        straps = sorted([(box[3], "%s %s" % (net, layer)) for net, layer, box in layout["special"] if box[3] > reserve + 1e-3]
                        + [(box[3], "pin %s %s" % (pin, layer)) for pin, use, layer, box in layout["pins"]
                           if use != "SIGNAL" and box[3] > reserve + 1e-3])
        check(not straps, "no supply strap, via or pin in the north tenth%s" % offenders(straps))

    # pin sides
    sides = PIN_SIDES[level]
    tolerance = 0.5
    for pin, shapes in sorted(pins.items()):
        shape = shapes[0]
        if shape["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        expected = [side for side, patterns in sides.items() if any(re.fullmatch(p, base) for p in patterns)]
        if shape["x"] is None:
            check(False, "pin %s is placed" % pin)
            continue
        actual = ("west" if abs(shape["x"] - die[0]) < tolerance else
                  "east" if abs(shape["x"] - die[2]) < tolerance else
                  "south" if abs(shape["y"] - die[1]) < tolerance else
                  "north" if abs(shape["y"] - die[3]) < tolerance else "inside")
        if not expected or actual != expected[0]:
            check(False, "pin %s is on the %s edge, planned %s" % (pin, actual, expected[0] if expected else "nowhere"))
    signal_pins = [p for p, s in pins.items() if s[0]["use"] not in ("POWER", "GROUND")]
    print("info  %d signal pins checked against their planned edges" % len(signal_pins))

    # pins kept from an earlier revision, the north edge's along the new edge
    if "PIN_FILE" in settings:
        kept = read_pin_file(settings["PIN_FILE"])
        check(sorted(kept) == sorted(signal_pins), "the pin file names every signal port (%d in the file, %d in the layout)" % (len(kept), len(signal_pins)))
        moved = []
        for port, planned in sorted(kept.items()):
            shape = pins.get(port, [{}])[0]
            if shape.get("x") is None:
                moved.append(port)
                continue
            y = die[3] - planned["height"] / 2 if planned["edge"] == "north" else planned["y"]
            if abs(shape["x"] - planned["x"]) > 1e-3 or abs(shape["y"] - y) > 1e-3 or shape["layer"] != planned["layer"]:
                moved.append(port)
        check(not moved, "every pin stands where the pin file puts it%s" % ((" (%s moved, %d in all)" % (moved[0], len(moved))) if moved else ""))

    # routing layers
    limits = LIMITS[level]
    top = settings.get("MAX_ROUTING_LAYER", "M%d" % limits["signal_layer"])
    check(layer_number(top) <= limits["signal_layer"], "signal routing ends at %s (at most M%d)" % (top, limits["signal_layer"]))
    wrong = [p for p in signal_pins if layer_number(pins[p][0]["layer"]) > limits["signal_layer"]]
    check(not wrong, "signal pins lie on M%d or below" % limits["signal_layer"])
    supply = [l for p, shapes in pins.items() for s in shapes if s["use"] in ("POWER", "GROUND") for l in s["layers"]]
    if level != "fence_tracker":
        check(supply and all(layer_number(l) == limits["supply_pin_layer"] for l in supply),
              "supply pins lie on M%d (%d shapes)" % (limits["supply_pin_layer"], len(supply)))
    check(special_layers and all(layer_number(l) <= limits["supply_pin_layer"] for l in special_layers),
          "supply straps end at M%d (%s)" % (limits["supply_pin_layer"], " ".join(sorted(special_layers))))

    # scan chains
    flops = {n: c for n, c in components.items() if FLOP.match(c["master"])}
    # the reset synchronizers assert asynchronously, and no scan flop of the kit has an asynchronous reset;
    # test_mode bypasses them, so they stay off the chains
    scan = {n for n, c in flops.items() if SCAN_FLOP.match(c["master"])}
    reset_sync = {n for n in flops if RESET_SYNC.search(n)}
    plain = sorted(set(flops) - scan - reset_sync)
    check(not plain, "every flop outside the reset synchronizers is a scan flop (%d of %d)%s"
          % (len(scan), len(flops) - len(reset_sync), (" e.g. %s" % plain[0]) if plain else ""))
    si_loads = {}
    qn_net = {}
    buffer_outputs = {}
    port_net = {}
    buffer_pins = {}
    for net, terminals in nets.items():
        for component, pin in terminals:
            if component == "PIN":
                port_net[pin] = net
            elif component in scan and pin == "SI":
                si_loads.setdefault(net, []).append(component)
            elif component in scan and pin == "QN":
                qn_net[component] = net
            elif component in components and components[component]["master"].startswith("BUF"):
                buffer_pins.setdefault(component, {})[pin] = net
    for pins_of in buffer_pins.values():
        if "A" in pins_of and "Y" in pins_of:
            buffer_outputs.setdefault(pins_of["A"], []).append(pins_of["Y"])

    def reach(net):
        # the nets that a net reaches through buffers, which repair and port buffering insert
        found = [net]
        for hop in found:
            found.extend(n for n in buffer_outputs.get(hop, []) if n not in found)
        return found

    if not si_loads:
        print("info  scan chains unstitched")
    else:
        chained = set()
        for chain in range(limits["chains"]):
            scan_out = port_net.get("scan_out[%d]" % chain)
            net = port_net.get("scan_in[%d]" % chain)
            length = 0
            ends = False
            last = None
            while net is not None:
                reached = reach(net)
                if length > 0 and scan_out in reached:
                    ends = True
                    break
                nexts = [flop for n in reached for flop in si_loads.get(n, [])]
                if len(nexts) != 1 or nexts[0] in chained:
                    break
                chained.add(nexts[0])
                last = nexts[0]
                length += 1
                net = qn_net.get(nexts[0])
            check(ends, "scan chain %d runs from scan_in[%d] to scan_out[%d] through %d flops"
                  % (chain, chain, chain, length))
            check(last is None or not SYNC_FIRST_STAGE.search(last),
                  "scan chain %d ends on %s, not on a synchronizer's first stage" % (chain, last))
        check(chained == scan, "every scan flop is on a chain (%d of %d)" % (len(chained), len(scan)))

    print("%s: %d failures" % (level, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
