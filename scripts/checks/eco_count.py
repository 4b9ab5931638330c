#!/usr/bin/env python3
"""Cells that an ECO adds, removes, resizes or moves at the top."""

import argparse
import os
import sys

from openroad_run import BUILD, CHECKS, REPO, CheckError, cell_lefs, run_openroad, say

CHECK = "eco-count"
MAX_CHANGED = 200
# Filling follows the changed cells, so fill and decap cells are not counted
FILL_TYPES = {"CORE_SPACER"}
FILL_PREFIXES = ("FILLER", "DECAP", "FILLCELL")


def read_instances(path, label):
    environment = {"CHECK_LEFS": " ".join(cell_lefs())}
    if path.endswith(".def"):
        environment["CHECK_DEF"] = path
    else:
        environment["CHECK_DB"] = path
    lines = run_openroad(os.path.join(CHECKS, "eco_instances.tcl"), environment,
                         os.path.join(BUILD, "eco_count", f"{label}.log"))
    instances = {}
    ended = False
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in ("INST", "END"):
            continue
        if fields[0] == "END":
            ended = True
            break
        if len(fields) != 7:
            raise CheckError(f"unparsed line in {label}: {line}")
        name, master, kind, x, y, orient = fields[1:]
        if kind in FILL_TYPES or master.upper().startswith(FILL_PREFIXES):
            continue
        instances[name] = (master, int(x), int(y), orient)
    if not ended:
        raise CheckError(f"no instance list from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base revision's routed database (or DEF)")
    parser.add_argument("eco", help="the ECO's routed database (or DEF)")
    parser.add_argument("--max", type=int, default=MAX_CHANGED, help="most cells changed in all")
    parser.add_argument("--list", type=int, default=20, help="changed cells to print of each kind")
    arguments = parser.parse_args()

    try:
        for path in (arguments.base, arguments.eco):
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        say(CHECK, f"base {os.path.relpath(arguments.base, REPO)}, ECO {os.path.relpath(arguments.eco, REPO)}")
        base = read_instances(os.path.abspath(arguments.base), "base")
        eco = read_instances(os.path.abspath(arguments.eco), "eco")
    except CheckError as error:
        say(CHECK, f"ERROR: {error}")
        say(CHECK, "FAIL")
        return 1

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])
    moved = sorted(name for name in set(base) & set(eco)
                   if base[name][0] == eco[name][0] and base[name][1:] != eco[name][1:])
    say(CHECK, f"{len(base)} cells in the base and {len(eco)} in the ECO, fill and decap cells left out")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        say(CHECK, f"{kind}: {len(names)}")
        for name in names[:arguments.list]:
            before = base.get(name, ("",))[0]
            after = eco.get(name, ("",))[0]
            say(CHECK, f"  {name} {before} {after}".rstrip())
    changed = len(added) + len(removed) + len(resized) + len(moved)
    verdict = "PASS" if changed <= arguments.max else "FAIL"
    say(CHECK, f"{changed} cells changed in all, at most {arguments.max}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
