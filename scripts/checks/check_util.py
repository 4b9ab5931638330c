#!/usr/bin/env python3
"""Slice starting utilization and the channels between slices at the top."""

import argparse
import os
import re
import sys

from openroad_run import (BUILD, CHECKS, REPO, CheckError, cell_lefs, latest_database, run_openroad,
                          say)

CHECK = "check-util"
START_UTILIZATION = 53.0
# The flow rounds the core to whole sites and row pairs, which moves the
# measured figure by up to about a point.
UTILIZATION_TOLERANCE = 1.5
CHANNEL_MAX_UM = 12.0
SLICE_NAME = re.compile(r"^u_slice\d+$")
SLICE_FLOORPLAN = ["2_floorplan.odb"]
TOP_FLOORPLAN = ["2_floorplan.odb", "3_place.odb", "4_cts.odb", "5_route.odb", "6_final.odb",
                 "2_4_floorplan_pdn.odb", "2_3_floorplan_tapcell.odb", "2_2_floorplan_macro.odb"]


def read_geometry(name, environment):
    log = os.path.join(BUILD, "util", f"{name}.log")
    lines = run_openroad(os.path.join(CHECKS, "floorplan_geometry.tcl"), environment, log)
    core = None
    area = None
    macros = []
    ended = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "CORE":
                core = [float(value) for value in fields[1:5]]
            elif fields[0] == "AREA":
                area = (int(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]))
            elif fields[0] == "MACRO":
                macros.append((fields[1], fields[2], fields[3], [float(value) for value in fields[4:8]]))
            elif fields[0] == "END":
                ended = True
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line: {line}")
    if core is None or area is None or not ended:
        raise CheckError("the geometry report is incomplete")
    return core, area, macros


def database_environment(path):
    if path.endswith(".def"):
        lefs = cell_lefs() + [os.path.join(os.path.dirname(cell_lefs()[0]), name)
                              for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
        return {"CHECK_DEF": path, "CHECK_LEFS": " ".join(lefs)}
    return {"CHECK_DB": path}


def config_utilization(config):
    if not os.path.isfile(config):
        raise CheckError(f"missing {config}")
    with open(config) as handle:
        values = re.findall(r"^\s*(?:export\s+)?CORE_UTILIZATION\s*[:?]?=\s*(\S+)", handle.read(), re.M)
    if len(values) != 1:
        raise CheckError(f"{os.path.relpath(config, REPO)} sets CORE_UTILIZATION {len(values)} times")
    try:
        return float(values[0])
    except ValueError:
        raise CheckError(f"CORE_UTILIZATION = {values[0]} is not a number")


def check_slice(config, database):
    passed = True

    # the setting
    setting = config_utilization(config)
    ok = setting == START_UTILIZATION
    say(CHECK, f"slice: CORE_UTILIZATION = {setting:g} in {os.path.relpath(config, REPO)}, "
               f"target {START_UTILIZATION:g}: {'pass' if ok else 'FAIL'}")
    passed &= ok

    # the floorplan as built
    say(CHECK, f"slice: reading {os.path.relpath(database, REPO)}")
    core, (cells, cell_area, macro_area, physical_area), macros = read_geometry("adf_slice", database_environment(database))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        raise CheckError("the core has no area")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    logic_share = 100.0 * cell_area / (core_area - macro_area) if core_area > macro_area else float("nan")
    say(CHECK, f"slice: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area:.1f} um2, "
               f"{cells} cells {cell_area:.1f} um2, {len(macros)} macros {macro_area:.1f} um2, "
               f"taps and fill {physical_area:.1f} um2 left out")
    ok = abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE
    say(CHECK, f"slice: utilization (cells + macros) / core = {utilization:.1f}% "
               f"(cells alone over the free area {logic_share:.1f}%), target {START_UTILIZATION:g} "
               f"+- {UTILIZATION_TOLERANCE:g}: {'pass' if ok else 'FAIL'}")
    return passed and ok


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_channels(database):
    say(CHECK, f"top: reading {os.path.relpath(database, REPO)}")
    _, _, macros = read_geometry("baboon_adf", database_environment(database))
    slices = sorted((name, box) for name, _, _, box in macros if SLICE_NAME.match(name))
    if len(slices) != 8:
        raise CheckError(f"found {len(slices)} slice macros (u_sliceN), expected 8")
    width = max(box[2] - box[0] for _, box in slices)
    height = max(box[3] - box[1] for _, box in slices)
    passed = True
    slots = 0

    # group the slices into bands by their rows
    bands = []
    for name, box in sorted(slices, key=lambda item: (item[1][1], item[1][0])):
        for band in bands:
            if overlap(box[1], box[3], band[0][1][1], band[0][1][3]) > 0:
                band.append((name, box))
                break
        else:
            bands.append([(name, box)])

    # gaps between neighbours in a band
    for band in bands:
        band.sort(key=lambda item: item[1][0])
        say(CHECK, f"top: band at y {band[0][1][1]:.2f}: {' '.join(name for name, _ in band)}")
        for (left, left_box), (right, right_box) in zip(band, band[1:]):
            gap = right_box[0] - left_box[2]
            if gap >= width:
                slots += 1
                say(CHECK, f"top:   {left} .. {right}: {gap:.2f} um, a slot of its own (wider than a slice)")
                continue
            ok = 0 <= gap <= CHANNEL_MAX_UM
            passed &= ok
            say(CHECK, f"top:   {left} .. {right}: channel {gap:.2f} um: {'pass' if ok else 'FAIL'}")

    # gaps between bands, where slices stand over each other
    for lower, upper in zip(bands, bands[1:]):
        for name, box in lower:
            for other, other_box in upper:
                if overlap(box[0], box[2], other_box[0], other_box[2]) <= 0:
                    continue
                gap = other_box[1] - box[3]
                if gap >= height:
                    continue
                ok = 0 <= gap <= CHANNEL_MAX_UM
                passed &= ok
                say(CHECK, f"top:   {name} .. {other} (between bands): channel {gap:.2f} um: "
                           f"{'pass' if ok else 'FAIL'}")

    if slots > 1:
        say(CHECK, f"top: {slots} gaps wider than a slice, the floorplan has one top region: FAIL")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-config", default=os.path.join(REPO, "flow", "adf_slice", "config.mk"))
    parser.add_argument("--slice-db", help="slice floorplan database or DEF")
    parser.add_argument("--top-db", help="top floorplan database or DEF")
    parser.add_argument("--only", choices=["slice", "top"])
    parser.add_argument("--require-top", action="store_true")
    arguments = parser.parse_args()

    failed = []
    if arguments.only != "top":
        database = arguments.slice_db or latest_database("adf_slice", SLICE_FLOORPLAN)
        try:
            if database is None:
                raise CheckError("no slice floorplan database (2_floorplan.odb)")
            if not check_slice(os.path.abspath(arguments.slice_config), os.path.abspath(database)):
                failed.append("slice")
        except CheckError as error:
            say(CHECK, f"slice: {error}")
            failed.append("slice")

    if arguments.only != "slice":
        database = arguments.top_db or latest_database("baboon_adf", TOP_FLOORPLAN)
        try:
            if database is None:
                if arguments.require_top:
                    raise CheckError("no top floorplan database")
                say(CHECK, "top: no floorplan database yet, channels not judged")
            elif not check_channels(os.path.abspath(database)):
                failed.append("top")
        except CheckError as error:
            say(CHECK, f"top: {error}")
            failed.append("top")

    if failed:
        say(CHECK, f"FAIL ({', '.join(failed)})")
        return 1
    say(CHECK, "PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
