#!/usr/bin/env python3
"""Floorplan and scan check of a placed slice or top."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef"]
TECH_LEF = "asap7_tech_1x_201209.lef"

# targets
SLICE_START_UTILIZATION = 53.0
SLICE_START_TOLERANCE = 3.0
CHANNEL_MAX_UM = 12.0
TOP_LAYER = {"slice": "M5", "top": "M7"}
SUPPLY_TOP_LAYER = {"slice": "M5", "top": "M9"}
TOP_CORE_CHAINS = [16, 17, 18]
TOP_REGISTER_CHAINS = [19]
SLICE_CHAINS = [0, 1]
BOTTOM_SLOTS = ["u_slice0", "u_slice1", None, "u_slice2", "u_slice3", "u_slice4"]
NORTHWEST_SLOTS = ["u_slice5", "u_slice6", "u_slice7"]

CHECKS = ["settings", "utilization", "keepouts", "pins", "macros", "scan", "layers"]


class ReadError(Exception):
    pass


def say(text):
    print(text, flush=True)


# LEF reading

def read_lef(path, library):
    if not os.path.isfile(path):
        raise ReadError(f"cannot read LEF {path}")
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"TYPE\s+(\S+)\s*;", body)
        if kind and kind.group(1) == "ROUTING" and name not in library["routing"]:
            library["routing"].append(name)
    for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            library["sites"][match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\S+)", body)
        if not size or not kind:
            raise ReadError(f"{path}: macro {name} has no SIZE or CLASS")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\S+)", pin.group(2))
            use = re.search(r"USE\s+(\S+)", pin.group(2))
            rects = [tuple(float(v) for v in r.groups()) for r in
                     re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "INOUT",
                "use": use.group(1) if use else "SIGNAL",
                "rects": rects,
            }
        library["macros"][name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1),
            "pins": pins,
        }


# DEF reading

def def_statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.M | re.S)
    if not match:
        return []
    body = re.sub(r"#[^\n]*", "", match.group(1))
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    if not os.path.isfile(path):
        raise ReadError(f"cannot read DEF {path}")
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    design["die"] = (min(xs), min(ys), max(xs), max(ys))

    design["rows"] = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design["rows"].append({
            "site": row.group(1), "x": int(row.group(2)) / scale, "y": int(row.group(3)) / scale,
            "count": int(row.group(4)) * int(row.group(5)), "step": int(row.group(6)) / scale,
        })

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = words[1].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    design["blockages"] = []
    for statement in def_statements(text, "BLOCKAGES"):
        layer = re.match(r"-\s+LAYER\s+(\S+)", statement)
        kind = "placement" if statement.startswith("- PLACEMENT") else "routing"
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = tuple(int(v) / scale for v in rect.groups())
            design["blockages"].append({"kind": kind, "layer": layer.group(1) if layer else None, "box": box})

    design["nets"] = {}
    design["net_layers"] = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        name = words[1].replace("\\", "")
        head = statement.split("+")[0]
        terminals = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in
                     re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name] = terminals
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement))
    design["special_layers"] = set()
    for statement in def_statements(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", statement))
    return design


def def_from_odb(odb, folder):
    target = os.path.join(folder, os.path.splitext(os.path.basename(odb))[0] + ".def")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_def {{{target}}}\nexit\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReadError(f"cannot run openroad to read {odb}: {error}")
    if result.returncode != 0 or not os.path.isfile(target):
        raise ReadError(f"openroad could not write a DEF from {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return target


# flow settings

def read_config(path):
    if not os.path.isfile(path):
        raise ReadError(f"cannot read flow settings {path}")
    settings = {}
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    for line in lines:
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*(?::=|\?=|=)\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# geometry

def transform(point, master, orient):
    x, y = point
    width, height = master["width"], master["height"]
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    raise ValueError(orient)


def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def signal_pin_centre(master, orient):
    points = []
    for pin in master["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK") or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        points.append(transform(((x1 + x2) / 2, (y1 + y2) / 2), master, orient))
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def edge_of(x, y, die, tolerance=1.0):
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(x - die[2]), "north": abs(y - die[3])}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else None


class Checker:
    def __init__(self, level, design, library, settings):
        self.level = level
        self.design = design
        self.library = library
        self.settings = settings
        self.misses = []

    def miss(self, check, text):
        self.misses.append((check, text))
        say(f"  MISS {check}: {text}")

    def note(self, text):
        say(f"  {text}")

    def master(self, name):
        if name not in self.library["macros"]:
            raise ReadError(f"no LEF macro {name}")
        return self.library["macros"][name]

    def quarter(self):
        die = self.design["die"]
        return (die[2] - die[0]) / 2.0

    def notch(self):
        die = self.design["die"]
        q = self.quarter()
        return (die[0] + q, die[1] + q, die[2], die[3])

    def blocks(self):
        return {name: c for name, c in self.design["components"].items()
                if self.master(c["master"])["class"] == "BLOCK"}

    # settings

    def check_settings(self):
        top_layer = self.settings.get("MAX_ROUTING_LAYER")
        self.note(f"MAX_ROUTING_LAYER = {top_layer}")
        if top_layer != TOP_LAYER[self.level]:
            self.miss("settings", f"MAX_ROUTING_LAYER is {top_layer}, the {self.level} routes to {TOP_LAYER[self.level]}")
        corners = (self.settings.get("CORNERS") or "").split()
        if sorted(corners) != ["fast", "slow"]:
            self.miss("settings", f"CORNERS is '{' '.join(corners)}', expected slow and fast")
        dont_use = self.settings.get("DONT_USE_CELLS") or ""
        if "DFFHQx4" not in dont_use:
            self.miss("settings", "DONT_USE_CELLS lacks DFFHQx4, which has no scan twin")
        if self.level == "slice":
            utilization = self.settings.get("CORE_UTILIZATION")
            self.note(f"CORE_UTILIZATION = {utilization}")
            try:
                if abs(float(utilization) - SLICE_START_UTILIZATION) > 1e-6:
                    self.miss("settings", f"CORE_UTILIZATION is {utilization}, the slice starts at {SLICE_START_UTILIZATION:g}%")
            except (TypeError, ValueError):
                self.miss("settings", f"CORE_UTILIZATION '{utilization}' is not a number")

    # utilization

    def check_utilization(self):
        rows = self.design["rows"]
        if not rows:
            self.miss("utilization", "the DEF has no rows")
            return
        row_area = 0.0
        for row in rows:
            site = self.library["sites"].get(row["site"])
            if site is None:
                raise ReadError(f"no LEF site {row['site']}")
            row_area += row["count"] * row["step"] * site[1]
        cell_area = 0.0
        macro_area = 0.0
        for component in self.design["components"].values():
            master = self.master(component["master"])
            area = master["width"] * master["height"]
            if master["class"] == "BLOCK":
                macro_area += area
            else:
                cell_area += area
        if self.level == "slice":
            core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
                    max(r["x"] + r["count"] * r["step"] for r in rows), max(r["y"] for r in rows) + self.library["sites"][rows[0]["site"]][1])
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            utilization = 100.0 * (cell_area + macro_area) / core_area
            density = 100.0 * float(self.settings.get("PLACE_DENSITY", "0") or 0)
            self.note(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2)")
            low = SLICE_START_UTILIZATION - SLICE_START_TOLERANCE
            high = max(density, SLICE_START_UTILIZATION + SLICE_START_TOLERANCE)
            if not low <= utilization <= high:
                self.miss("utilization", f"{utilization:.1f}% lies outside {low:g}% to {high:g}% (start {SLICE_START_UTILIZATION:g}%, density {density:g}%)")
        else:
            utilization = 100.0 * cell_area / row_area
            density = 100.0 * float(self.settings.get("PLACE_DENSITY", "0") or 0)
            self.note(f"cells fill {utilization:.1f}% of the rows ({cell_area:.0f} of {row_area:.0f} um2), slices {macro_area:.0f} um2")
            if utilization > density:
                self.miss("utilization", f"cells fill {utilization:.1f}% of the rows, over the placement density {density:g}%")

    # keep-outs

    def check_keepouts(self):
        halo = float(self.settings.get("MACRO_ROWS_HALO_X", "0") or 0)
        blocks = self.blocks()
        boxes = {name: placed_box(c, self.master(c["master"])) for name, c in blocks.items() if c["x"] is not None}
        row_height = self.library["sites"][self.design["rows"][0]["site"]][1] if self.design["rows"] else 0.0
        for row in self.design["rows"]:
            row_box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + row_height)
            for block, box in boxes.items():
                keep = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                if overlaps(row_box, keep):
                    self.miss("keepouts", f"a row at y {row['y']:g} reaches within {halo:g} um of {block}")
                    break
        cells = [(name, c) for name, c in self.design["components"].items() if name not in blocks]
        for name, component in cells:
            if component["x"] is None:
                self.miss("keepouts", f"{name} is not placed")
                continue
            box = placed_box(component, self.master(component["master"]))
            for block, block_box in boxes.items():
                if overlaps(box, block_box):
                    self.miss("keepouts", f"{name} overlaps {block}")
                    break
        self.note(f"{len(self.design['rows'])} rows keep {halo:g} um from {len(boxes)} macros, {len(cells)} cells clear of them")
        if self.level != "top":
            return
        notch = self.notch()
        inside = [name for name, c in self.design["components"].items()
                  if c["x"] is not None and overlaps(placed_box(c, self.master(c["master"])), notch)]
        for name in inside[:20]:
            self.miss("keepouts", f"{name} is placed in the receive packet buffer's quarter")
        placement = [b for b in self.design["blockages"] if b["kind"] == "placement" and covers(b["box"], notch)]
        if not placement:
            self.miss("keepouts", "no placement blockage covers the northeast quarter")
        blocked = {b["layer"] for b in self.design["blockages"] if b["kind"] == "routing" and covers(b["box"], notch)}
        for layer in self.library["routing"]:
            if layer not in blocked and re.match(r"M\d+$", layer):
                self.miss("keepouts", f"no routing blockage on {layer} covers the northeast quarter")
        self.note(f"northeast quarter {notch}: {len(inside)} cells, placement blockage {'yes' if placement else 'no'}, routing blockages on {len(blocked)} layers")

    # pin sides

    def check_pins(self):
        die = self.design["die"]
        pins = {n: p for n, p in self.design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
        if not pins:
            self.miss("pins", "the DEF has no signal pins")
            return
        for name, pin in sorted(pins.items()):
            if pin["x"] is None:
                self.miss("pins", f"pin {name} is not placed")
                continue
            edge = edge_of(pin["x"], pin["y"], die)
            expected = self.pin_side(name)
            if edge is None:
                self.miss("pins", f"pin {name} at ({pin['x']:g}, {pin['y']:g}) is not on the die edge")
            elif expected is not None and edge != expected:
                self.miss("pins", f"pin {name} is on the {edge} edge, expected {expected}")
            if self.level == "top":
                q = self.quarter()
                if pin["x"] >= die[0] + q - 1e-6 and pin["y"] >= die[1] + q - 1e-6:
                    self.miss("pins", f"pin {name} at ({pin['x']:g}, {pin['y']:g}) is on the receive packet buffer's quarter")
                elif edge == "west" and pin["y"] > die[1] + q and name.startswith("ing"):
                    self.miss("pins", f"ingress pin {name} is on the northwest quarter")
                elif edge == "north" and pin["x"] > die[0] + q:
                    self.miss("pins", f"pin {name} is on the notch's north edge")
        self.note(f"{len(pins)} signal pins checked")

    def pin_side(self, name):
        if self.level == "slice":
            return "north"
        if name.startswith("ing"):
            return "west"
        if name.startswith("reg_"):
            return "north"
        if name.startswith(("vrd", "scan_", "core_clk", "core_rst_n")):
            return "south"
        return None

    # macros

    def check_macros(self):
        blocks = self.blocks()
        for name, component in blocks.items():
            if component["status"] not in ("FIXED", "FIRM", "PLACED"):
                self.miss("macros", f"{name} is {component['status']}")
            if component["orient"] not in ("N", "S", "FN", "FS"):
                self.miss("macros", f"{name} is rotated ({component['orient']})")
        if any(m["orient"] not in ("N", "S", "FN", "FS") or m["x"] is None for m in blocks.values()):
            return
        if self.level == "top":
            self.check_slices(blocks)
        else:
            self.check_srams(blocks)

    def check_slices(self, blocks):
        die = self.design["die"]
        q = self.quarter()
        boundary = die[1] + q
        missing = [n for n in BOTTOM_SLOTS + NORTHWEST_SLOTS if n and n not in blocks]
        for name in missing:
            self.miss("macros", f"slice {name} is missing")
        if missing:
            return
        boxes = {}
        for name, component in blocks.items():
            master = self.master(component["master"])
            box = placed_box(component, master)
            boxes[name] = box
            if not covers(die, box):
                self.miss("macros", f"{name} leaves the die")
            if overlaps(box, self.notch()):
                self.miss("macros", f"{name} overlaps the receive packet buffer's quarter")
            centre = signal_pin_centre(master, component["orient"])
            if centre is None:
                self.miss("macros", f"{name} has no signal pins in its LEF")
                continue
            pin_y = box[1] + centre[1]
            middle = (box[1] + box[3]) / 2
            facing = (pin_y > middle) == (middle < boundary)
            self.note(f"{name} at ({box[0]:g}, {box[1]:g}) {component['orient']}, pins at y {pin_y:.1f}, {'facing' if facing else 'away from'} the band boundary")
            if not facing:
                self.miss("macros", f"{name} ({component['orient']}) turns its pins away from the band boundary at y {boundary:g}")
        bottom = [boxes[n] for n in BOTTOM_SLOTS if n]
        northwest = [boxes[n] for n in NORTHWEST_SLOTS]
        for name in BOTTOM_SLOTS:
            if name and boxes[name][3] > boundary + 1e-6:
                self.miss("macros", f"{name} reaches above the band boundary")
        for name in NORTHWEST_SLOTS:
            if boxes[name][1] < boundary - 1e-6 or boxes[name][2] > die[0] + q + 1e-6:
                self.miss("macros", f"{name} is not inside the northwest quarter")
        names = [n for n in BOTTOM_SLOTS if n]
        for west, east in zip(names, names[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if west == "u_slice1":
                width = boxes[west][2] - boxes[west][0]
                if gap < width:
                    self.miss("macros", f"the top region between u_slice1 and u_slice2 is {gap:.1f} um wide, less than a slot")
                continue
            self.check_channel(west, east, gap)
        for west, east in zip(NORTHWEST_SLOTS, NORTHWEST_SLOTS[1:]):
            self.check_channel(west, east, boxes[east][0] - boxes[west][2])
        for lower, upper in zip(["u_slice0", "u_slice1"], ["u_slice5", "u_slice6"]):
            self.check_channel(lower, upper, boxes[upper][1] - boxes[lower][3])

    def check_channel(self, first, second, gap):
        if gap < -1e-6:
            self.miss("macros", f"{first} and {second} overlap")
        elif gap > CHANNEL_MAX_UM + 1e-6:
            self.miss("macros", f"the channel between {first} and {second} is {gap:.2f} um, over {CHANNEL_MAX_UM:g} um")
        else:
            self.note(f"channel {first} to {second}: {gap:.2f} um")

    def check_srams(self, blocks):
        rows = self.design["rows"]
        core_x = (min(r["x"] for r in rows) + max(r["x"] + r["count"] * r["step"] for r in rows)) / 2
        for name, component in sorted(blocks.items()):
            master = self.master(component["master"])
            box = placed_box(component, master)
            centre = signal_pin_centre(master, component["orient"])
            pin_x = box[0] + centre[0]
            middle = (box[0] + box[2]) / 2
            facing = (pin_x > middle) == (middle < core_x)
            self.note(f"{name} {component['master']} at ({box[0]:g}, {box[1]:g}) {component['orient']}, pins {'face' if facing else 'turn away from'} the logic")
            if not facing:
                self.miss("macros", f"{name} ({component['orient']}) turns its pins away from the logic between the columns")

    # scan chains

    def check_scan(self):
        nets = self.design["nets"]
        pin_net = {}
        for net, terminals in nets.items():
            for inst, pin in terminals:
                pin_net[(inst, pin)] = net
        self.pin_net = pin_net
        flops = {name for name, c in self.design["components"].items() if c["master"].startswith("SDFH")}
        plain = [name for name, c in self.design["components"].items() if re.match(r"DFF", c["master"])]
        for name in plain[:20]:
            self.miss("scan", f"{name} is a {self.design['components'][name]['master']}, not a scan flop")
        chained = {}
        if self.level == "top":
            groups = [("core_clk", TOP_CORE_CHAINS), ("reg_clk", TOP_REGISTER_CHAINS)]
        else:
            groups = [("core_clk", SLICE_CHAINS)]
        for clock, indices in groups:
            for index in indices:
                chain = self.trace_chain(index)
                if chain is None:
                    continue
                for flop in chain:
                    if flop in chained:
                        self.miss("scan", f"{flop} is on chains {chained[flop]} and {index}")
                    chained[flop] = index
                roots = {}
                for flop in chain:
                    roots.setdefault(self.clock_root(flop), []).append(flop)
                for root, members in roots.items():
                    if root != clock:
                        self.miss("scan", f"chain {index}: {len(members)} flops are clocked from {root or 'no port'}, not {clock} (e.g. {members[0]})")
                self.check_synchronizers(index, chain)
                self.note(f"chain {index}: {len(chain)} flops on {clock}")
        for flop in sorted(flops - set(chained))[:20]:
            self.miss("scan", f"{flop} is on no chain")
        if self.level == "top":
            self.check_slice_chains()

    def drivers_and_sinks(self, net):
        drivers, sinks = [], []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                port = self.design["pins"].get(pin)
                if port is None:
                    raise ReadError(f"net {net} names unknown port {pin}")
                (sinks if port["direction"] == "OUTPUT" else drivers).append((inst, pin))
                continue
            component = self.design["components"].get(inst)
            if component is None:
                raise ReadError(f"net {net} names unknown instance {inst}")
            direction = self.master(component["master"])["pins"].get(pin, {}).get("direction", "INOUT")
            (drivers if direction == "OUTPUT" else sinks).append((inst, pin))
        return drivers, sinks

    def is_buffer(self, inst):
        master = self.design["components"][inst]["master"]
        return re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master) is not None

    def trace_chain(self, index):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if start not in self.design["pins"] or end not in self.design["pins"]:
            self.miss("scan", f"chain {index}: port {start} or {end} is missing")
            return None
        net = self.pin_net.get(("PIN", start))
        chain = []
        for _ in range(100000):
            if net is None:
                self.miss("scan", f"chain {index}: breaks after {len(chain)} flops")
                return None
            reached = self.follow_buffers(net)
            if ("PIN", end) in reached:
                if not chain:
                    self.miss("scan", f"chain {index}: {start} reaches {end} through no flop")
                    return None
                return chain
            steps = [(inst, pin) for inst, pin in reached if pin == "SI"]
            if len(steps) != 1:
                self.miss("scan", f"chain {index}: net {net} after {len(chain)} flops leads to {len(steps)} scan inputs, expected one")
                return None
            inst, pin = steps[0]
            chain.append(inst)
            net = self.pin_net.get((inst, "QN"))
        self.miss("scan", f"chain {index}: does not end")
        return None

    def clock_root(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers, _ = self.drivers_and_sinks(net)
            if not drivers:
                return None
            inst, pin = drivers[0]
            if inst == "PIN":
                return pin
            if pin == "GCLK":
                net = self.pin_net.get((inst, "CLK"))
            elif self.is_buffer(inst):
                net = self.pin_net.get((inst, "A"))
            else:
                return None
        return None

    def check_synchronizers(self, index, chain):
        for position, flop in enumerate(chain):
            if "first_stage" not in flop:
                continue
            prefix = flop.rsplit(".", 1)[0]
            following = chain[position + 1] if position + 1 < len(chain) else None
            if following is None:
                self.miss("scan", f"chain {index} ends on the synchronizer first stage {flop}")
            elif not following.startswith(prefix + "."):
                self.miss("scan", f"chain {index}: synchronizer first stage {flop} feeds {following}, not its own second stage")

    def check_slice_chains(self):
        for index in range(16):
            slice_name = f"u_slice{index // 2}"
            pin = f"scan_in[{index % 2}]"
            found = self.follow_buffers(self.pin_net.get(("PIN", f"scan_in[{index}]")))
            if (slice_name, pin) not in found:
                self.miss("scan", f"scan_in[{index}] does not reach {slice_name}/{pin}")
            source = self.trace_back(self.pin_net.get(("PIN", f"scan_out[{index}]")))
            if source != (slice_name, f"scan_out[{index % 2}]"):
                self.miss("scan", f"scan_out[{index}] is not driven by {slice_name}/scan_out[{index % 2}]")
        self.note("slice chains 0 to 15 pass through to the slices")

    def follow_buffers(self, net):
        found = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current is None:
                continue
            _, sinks = self.drivers_and_sinks(current)
            for inst, pin in sinks:
                if inst != "PIN" and self.is_buffer(inst):
                    master = self.master(self.design["components"][inst]["master"])
                    output = [p for p, d in master["pins"].items() if d["direction"] == "OUTPUT"][0]
                    pending.append(self.pin_net.get((inst, output)))
                else:
                    found.add((inst, pin))
        return found

    def trace_back(self, net):
        for _ in range(64):
            if net is None:
                return None
            drivers, _ = self.drivers_and_sinks(net)
            if not drivers:
                return None
            inst, pin = drivers[0]
            if inst != "PIN" and self.is_buffer(inst):
                net = self.pin_net.get((inst, "A"))
                continue
            return (inst, pin)
        return None

    # routing layers

    def check_layers(self):
        order = self.library["routing"]
        limit = TOP_LAYER[self.level]
        supply_limit = SUPPLY_TOP_LAYER[self.level]
        if limit not in order or supply_limit not in order:
            raise ReadError(f"layer {limit} or {supply_limit} is not in the technology LEF")
        for name, pin in self.design["pins"].items():
            if pin["layer"] is None or pin["layer"] not in order:
                continue
            bound = supply_limit if pin["use"] in ("POWER", "GROUND") else limit
            if order.index(pin["layer"]) > order.index(bound):
                self.miss("layers", f"pin {name} is on {pin['layer']}, above {bound}")
        high = [(net, layers) for net, layers in self.design["net_layers"].items()
                if any(l in order and order.index(l) > order.index(limit) for l in layers)]
        for net, layers in high[:20]:
            self.miss("layers", f"net {net} is routed on {' '.join(sorted(layers))}, above {limit}")
        supply = [l for l in self.design["special_layers"] if l in order and order.index(l) > order.index(supply_limit)]
        if supply:
            self.miss("layers", f"supply wiring on {' '.join(sorted(supply))}, above {supply_limit}")
        routed = sum(1 for layers in self.design["net_layers"].values() if layers)
        self.note(f"signals up to {limit} ({routed} nets with wires), supplies up to {supply_limit}")

    def run(self, only):
        for check in CHECKS:
            if only and check not in only:
                continue
            say(f"check {check}")
            getattr(self, "check_" + check)()


def run_case(path):
    with open(path) as handle:
        header = handle.read(4000)
    level = re.search(r"#\s*level:\s*(\S+)", header)
    only = re.search(r"#\s*checks:\s*(.+)", header)
    expect = re.findall(r"#\s*expect:\s*(.+)", header)
    if not level or not expect:
        raise ReadError(f"{path}: the case names no level or expected miss")
    settings = read_config(os.path.join(REPO, "flow", "baboon_adf" if level.group(1) == "top" else "adf_slice", "config.mk"))
    library = load_library(None)
    design = read_def(path)
    checker = Checker(level.group(1), design, library, settings)
    checker.run(only.group(1).split() if only else None)
    texts = [t for _, t in checker.misses]
    for wanted in expect:
        if not any(wanted.strip() in t for t in texts):
            say(f"  case {os.path.basename(path)}: expected a miss '{wanted.strip()}', not reported")
            return False
    say(f"  case {os.path.basename(path)} fails as expected ({len(texts)} misses)")
    return True


def load_library(extra_lef):
    library = {"routing": [], "sites": {}, "macros": {}}
    read_lef(os.path.join(PLATFORM_LEF, TECH_LEF), library)
    for name in CELL_LEFS:
        read_lef(os.path.join(PLATFORM_LEF, name), library)
    if extra_lef:
        read_lef(extra_lef, library)
    return library


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top", "cases"])
    parser.add_argument("layout", nargs="?", help="placed .odb or .def")
    parser.add_argument("--config", help="flow settings (config.mk)")
    parser.add_argument("--slice-lef", help="slice abstract for the top")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    args = parser.parse_args()

    try:
        if args.level == "cases":
            cases = sorted(os.path.join(REPO, "tests", "cases", f) for f in os.listdir(os.path.join(REPO, "tests", "cases"))
                           if f.startswith("floorplan_") and f.endswith(".def"))
            if not cases:
                raise ReadError("no floorplan_*.def case in tests/cases")
            results = []
            for case in cases:
                say(f"case {os.path.relpath(case, REPO)}")
                results.append(run_case(case))
            failed = results.count(False)
            say(f"{len(results) - failed} passed, {failed} failed")
            return 1 if failed else 0

        if not args.layout:
            raise ReadError("name the placed .odb or .def")
        config = args.config or os.path.join(REPO, "flow", "baboon_adf" if args.level == "top" else "adf_slice", "config.mk")
        say(f"read flow settings {os.path.relpath(config, REPO)}")
        settings = read_config(config)
        extra = None
        if args.level == "top":
            extra = args.slice_lef or os.path.join(os.environ.get("SLICE_VIEWS", os.path.join(REPO, "build", "adf_slice", "views")), "adf_slice.lef")
        say("read LEF")
        library = load_library(extra)
        with tempfile.TemporaryDirectory() as folder:
            layout = args.layout
            if layout.endswith(".odb"):
                say(f"write a DEF from {layout}")
                layout = def_from_odb(os.path.abspath(layout), folder)
            say(f"read {layout}")
            design = read_def(layout)
        say(f"die {design['die']}, {len(design['components'])} instances, {len(design['pins'])} pins, {len(design['nets'])} nets")
        checker = Checker(args.level, design, library, settings)
        checker.run(args.only.split(",") if args.only else None)
    except (ReadError, OSError, KeyError, ValueError, IndexError) as error:
        say(f"ERROR {error}")
        say("floorplan check FAILED (input not readable)")
        return 2
    if checker.misses:
        say(f"floorplan check FAILED: {len(checker.misses)} misses")
        return 1
    say("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
