#!/usr/bin/env python3
"""SLVT share of the standard cells at each level."""

import argparse
import os
import re
import sys

from openroad_run import (BUILD, CHECKS, LEVELS, REPO, CheckError, cell_lefs, latest_database,
                          run_openroad, say)

CHECK = "check-vt"
SLVT_MAX_PERCENT = 28.0
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb", "3_5_place_dp.odb",
          "3_4_place_resized.odb", "3_3_place_gp.odb", "3_2_place_iop.odb", "2_floorplan.odb",
          "1_synth.odb"]

# physical-only cells, left out of the count
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNA", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count_level(name, environment):
    log = os.path.join(BUILD, "vt", f"{name}.log")
    lines = run_openroad(os.path.join(CHECKS, "count_masters.tcl"), environment, log)
    masters = []
    ended = False
    for line in lines:
        if line.startswith("MASTER "):
            fields = line.split()
            if len(fields) != 4 or not fields[3].isdigit():
                raise CheckError(f"unparsed line: {line}")
            masters.append((fields[1], fields[2], int(fields[3])))
        elif line == "END":
            ended = True
    if not ended:
        raise CheckError("the master list has no END line")
    if not masters:
        raise CheckError("the database holds no instance")

    flavours = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    macros = []
    for master, kind, count in masters:
        if kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master):
            physical += count
        elif kind.startswith("BLOCK") or kind.startswith("PAD"):
            macros.append(f"{master} x{count}")
        else:
            match = FLAVOUR.search(master)
            if not match:
                raise CheckError(f"standard cell {master} ({kind}) has no flavour suffix")
            flavours[match.group(1)] += count
    return flavours, physical, macros


def judge(name, source, environment):
    say(CHECK, f"{name}: reading {os.path.relpath(source, REPO)}")
    flavours, physical, macros = count_level(name, environment)
    total = sum(flavours.values())
    if total == 0:
        raise CheckError(f"{name}: no standard cell counted")
    shares = {flavour: 100.0 * count / total for flavour, count in flavours.items()}
    say(CHECK, f"{name}: {total} standard cells: SLVT {flavours['SL']} ({shares['SL']:.1f}%), "
               f"LVT {flavours['L']} ({shares['L']:.1f}%), RVT {flavours['R']} ({shares['R']:.1f}%)")
    say(CHECK, f"{name}: left out: {physical} tap, fill and decap cells; macros {', '.join(macros) or 'none'}")
    passed = shares["SL"] <= SLVT_MAX_PERCENT
    say(CHECK, f"{name}: SLVT {shares['SL']:.1f}% against at most {SLVT_MAX_PERCENT:.0f}%: "
               f"{'pass' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=ODB",
                        help="database of a level (default: the latest stage in build/LEVEL)")
    parser.add_argument("--netlist", help="judge a gate-level netlist instead of the levels")
    parser.add_argument("--top", help="top module of --netlist")
    parser.add_argument("--level", choices=list(LEVELS) + ["both"], default="both")
    parser.add_argument("--require-top", action="store_true",
                        help="fail when the top has no database yet")
    arguments = parser.parse_args()

    jobs = []
    if arguments.netlist:
        if not arguments.top:
            parser.error("--netlist needs --top")
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist):
            say(CHECK, f"missing {netlist}")
            say(CHECK, "FAIL")
            return 1
        jobs.append((arguments.top, netlist, {"CHECK_NETLIST": netlist, "CHECK_TOP": arguments.top,
                                              "CHECK_LEFS": " ".join(cell_lefs())}))
    else:
        given = dict(item.split("=", 1) for item in arguments.db)
        for level in LEVELS if arguments.level == "both" else [arguments.level]:
            source = given.get(level) or latest_database(level, STAGES)
            if source is None:
                if level == "baboon_adf" and not arguments.require_top:
                    say(CHECK, f"{level}: no database yet, not judged")
                    continue
                say(CHECK, f"{level}: no database under build/{level}")
                say(CHECK, "FAIL")
                return 1
            jobs.append((level, os.path.abspath(source), {"CHECK_DB": os.path.abspath(source)}))

    failed = []
    for name, source, environment in jobs:
        try:
            if not judge(name, source, environment):
                failed.append(name)
        except CheckError as error:
            say(CHECK, f"{name}: {error}")
            failed.append(name)

    if failed:
        say(CHECK, f"FAIL ({', '.join(failed)})")
        return 1
    say(CHECK, f"PASS ({', '.join(name for name, _, _ in jobs)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
