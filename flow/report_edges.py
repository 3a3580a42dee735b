"""Nearest shapes of the routed block to each edge of the die, for the integration notes.

Reads the final DEF with the kit's technology and LEF files, as the GDS stage does, but without the
special (supply) routing, so that the shapes of the top cell and its vias are the signal wires. For each
edge it prints, layer by layer, the distance from the edge to the nearest signal wire or via shape, the
nearest pin shape and the nearest placed instance (standard cell, tap cell or macro).

    klayout -zz -r flow/report_edges.py -rd def=build/rate_est/6_final.def -rd out=REPORT
"""
import os
import re
import sys

import pya

config = {name: globals().get(name) for name in ("def", "out")}
if not config["def"] or not os.path.isfile(config["def"]):
    print(f"report_edges: cannot read the DEF '{config['def']}'")
    sys.exit(1)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef", "fakeram7_128x64.lef")]
for name in lefs:
    if not os.path.isfile(name):
        print(f"report_edges: cannot read {name}")
        sys.exit(1)

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
layout = pya.Layout()
layout.read(config["def"], options)
top = layout.top_cell()
dbu = layout.dbu

die = None
for info in layout.layer_infos():
    if info.name == "DIEAREA" or (info.layer, info.datatype) == (235, 0):
        box = top.bbox_per_layer(layout.layer(info))
        if not box.empty():
            die = box
if die is None:
    print("report_edges: no die area in the DEF")
    sys.exit(1)


def distances(box):
    return {"west": box.left - die.left, "east": die.right - box.right,
            "south": box.bottom - die.bottom, "north": die.top - box.top}


edges = ("west", "north", "east", "south")
lines = [f"die {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um, from {config['def']}"]

# signal wires and vias: the top cell's own routing shapes and its via cells, by metal layer
metals = [f"M{number}" for number in range(1, 10)]
for kind, datatype in (("signal wires", 0), ("pins", 251)):
    for metal in metals:
        index = layout.find_layer(pya.LayerInfo(int(metal[1:]) * 10 if metal != "M1" else 19, datatype))
        if index is None:
            continue
        nearest = {edge: None for edge in edges}
        count = 0
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_all_cells()
        # the tech LEF's vias (VIA_VIA12 and so on) are those of signal nets; the supply grid's vias are
        # generated (VIA_via1_2_... and so on), and the DEF's supply wiring is not read
        iterator.select_cells("VIA_VIA*")
        iterator.select_cells(top.name)
        iterator.max_depth = 1
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            count += 1
            for edge, value in distances(box).items():
                if nearest[edge] is None or value < nearest[edge]:
                    nearest[edge] = value
            iterator.next()
        if count:
            text = ", ".join(f"{edge} {nearest[edge] * dbu:.3f}" for edge in edges)
            lines.append(f"{kind:12s} {metal}: {count:7d} shapes, nearest to the edge (um): {text}")

# placed instances by kind, from the DEF's components and the sizes in the LEF files
sizes = {}
for name in lefs:
    macro = None
    with open(name) as channel:
        for line in channel:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
units = None
kinds = {"standard cells": [], "tap cells": [], "macros": []}
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
section = False
with open(config["def"]) as channel:
    for line in channel:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = placed.match(line)
            if match:
                instance, master, x, y, orient = match.groups()
                if master not in sizes:
                    print(f"report_edges: no size for {master}")
                    sys.exit(1)
                width, height = sizes[master]
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                left, bottom = int(x) / units / dbu, int(y) / units / dbu
                box = pya.Box(round(left), round(bottom), round(left + width / dbu), round(bottom + height / dbu))
                kind = "macros" if master.startswith("fakeram") else "tap cells" if master.startswith("TAPCELL") \
                    else "standard cells"
                kinds[kind].append(box)
for kind, boxes in kinds.items():
    if not boxes:
        print(f"report_edges: no {kind} placed")
        sys.exit(1)
    nearest = {edge: min(distances(box)[edge] for box in boxes) for edge in edges}
    text = ", ".join(f"{edge} {nearest[edge] * dbu:.3f}" for edge in edges)
    lines.append(f"{kind:14s} {len(boxes):7d}, nearest to the edge (um): {text}")

report = "\n".join(lines)
print(report)
if config["out"]:
    with open(config["out"], "w") as channel:
        channel.write(report + "\n")
