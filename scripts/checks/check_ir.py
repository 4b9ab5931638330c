#!/usr/bin/env python3
"""Static IR drop of the top with each slice's current spread over its supply pins."""

import argparse
import csv
import os
import re
import sys
import tomllib

from openroad_run import BUILD, CHECKS, REPO, CheckError, run_openroad, say

CHECK = "check-ir"
CONFIG = os.path.join(REPO, "signoff", "baboon_adf.toml")
SLICE_MASTER = "adf_slice"
PIN_LAYER = "M5"
SINK_NAME = re.compile(r"^ir_sink_(.+)_\d+$")


def shown(path):
    inside = os.path.relpath(path, REPO)
    return path if inside.startswith("..") else inside


def read_toml(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{shown(path)}: {error}")


def merge(into, table, origin):
    for key, value in table.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, origin)
        else:
            raise CheckError(f"{origin} sets {key} again")


def read_config(path):
    """The configuration with its included files, as signoff adds them up."""
    config = read_toml(path)
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        merge(config, read_toml(os.path.join(REPO, name)), name)
    return config


def read_sources(table, origin):
    sources = table.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise CheckError(f"{origin} has no [power] sources")
    rails = {}
    for net, points in sources.items():
        if not isinstance(points, list) or not points:
            raise CheckError(f"{origin}: sources.{net} is empty")
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                raise CheckError(f"{origin}: sources.{net} holds {point!r}, not [layer, x, y]")
        rails[net] = points
    return rails


def parse_session(lines):
    figures = {"slices": {}, "sources": 0}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "SUPPLY":
                figures["volts"] = float(fields[1])
            elif fields[0] == "TOP_POWER":
                figures["top_watts"] = float(fields[1])
            elif fields[0] == "SLICE":
                figures["slices"][fields[1]] = (int(fields[2]), int(fields[3]), float(fields[4]))
            elif fields[0] == "UNMATCHED":
                figures["unmatched"] = (int(fields[1]), fields[2] if len(fields) > 2 else "")
            elif fields[0] == "SOURCE":
                figures["sources"] += 1
            elif line.startswith("Worstcase IR drop:"):
                figures["worst"] = float(fields[-2])
            elif line.startswith("Total power"):
                figures["total_watts"] = float(fields[-2])
            elif fields[0] == "END":
                figures["ended"] = True
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line: {line}")
    for key in ("volts", "top_watts", "unmatched", "worst", "total_watts", "ended"):
        if key not in figures:
            raise CheckError(f"the solver's report has no {key.replace('_', ' ')}")
    if not figures["slices"]:
        raise CheckError("the report names no slice")
    return figures


def read_voltages(path, net, volts, slices):
    """Worst drop at the top's cells and at each slice's landings."""
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    worst = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{os.path.basename(path)} has an unknown header")
        for row in rows:
            try:
                name, x, y, voltage = row[0], float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise CheckError(f"unparsed line in {os.path.basename(path)}: {','.join(row)}")
            if name in slices:
                continue
            sink = SINK_NAME.match(name)
            group = sink.group(1) if sink else "top cells"
            drop = volts - voltage if net != "VSS" else voltage
            if group not in worst or drop > worst[group][0]:
                worst[group] = (drop, x, y, name)
    missing = [name for name in slices if name not in worst]
    if "top cells" not in worst or missing:
        raise CheckError(f"{os.path.basename(path)} lacks {', '.join(missing) or 'the top cells'}")
    return worst


def check_rail(net, points, arguments, database, limit):
    power = os.path.join(arguments.power_dir, f"{net}.tcl")
    if not os.path.isfile(power):
        raise CheckError(f"missing signoff's power of {net}: {power}")

    # write the feed points
    out = arguments.out
    sources = os.path.join(out, f"{net}.sources")
    with open(sources, "w") as handle:
        for layer, x, y in points:
            handle.write(f"{layer} {x} {y}\n")

    # solve the rail
    say(CHECK, f"{net}: solving with {len(points)} feed points, slice power x{arguments.slice_scale:g}")
    voltages = os.path.join(out, f"{net}.voltage.csv")
    environment = {"IR_DB": database, "IR_NET": net, "IR_POWER": power, "IR_SOURCES": sources,
                   "IR_VOLTAGES": voltages, "IR_SINK_LEF": os.path.join(out, f"{net}.sinks.lef"),
                   "IR_SLICE_MASTER": arguments.slice_master, "IR_PIN_LAYER": arguments.pin_layer,
                   "IR_SLICE_SCALE": arguments.slice_scale}
    if os.path.exists(voltages):
        os.remove(voltages)
    lines = run_openroad(os.path.join(CHECKS, "ir_grid.tcl"), environment, os.path.join(out, f"{net}.log"),
                         timeout=arguments.timeout)
    figures = parse_session(lines)
    missing, example = figures["unmatched"]
    if missing:
        raise CheckError(f"{missing} instances with power are not in the database (e.g. {example}), "
                         f"so the power belongs to another layout")
    if figures["sources"] != len(points):
        raise CheckError(f"{figures['sources']} of {len(points)} feed points were placed")
    volts = figures["volts"]
    slices = figures["slices"]
    worst = read_voltages(voltages, net, volts, slices)

    # report
    landings = sorted({count for _, count, _ in slices.values()})
    slice_watts = sum(watts for _, _, watts in slices.values())
    say(CHECK, f"{net}: supply {volts:g} V, {figures['total_watts'] * 1e3:.1f} mW: top cells "
               f"{figures['top_watts'] * 1e3:.2f} mW, {len(slices)} slices {slice_watts * 1e3:.2f} mW over "
               f"{'/'.join(str(count) for count in landings)} via landings each")
    say(CHECK, f"{net}:   {'where':<12} {'drop mV':>8} {'%':>6}  at (um)")
    for group in ["top cells"] + sorted(slices):
        drop, x, y, name = worst[group]
        place = f"({x:.2f}, {y:.2f})" + (f" {name}" if group == "top cells" else "")
        say(CHECK, f"{net}:   {group:<12} {drop * 1e3:8.2f} {100 * drop / volts:6.3f}  {place}")
    rail = max(drop for drop, _, _, _ in worst.values())

    # The solver prints its worst drop to three digits, over every node.
    if figures["worst"] > rail * 1.006 + 1e-6:
        say(CHECK, f"{net}: the solver's worst {figures['worst'] * 1e3:.1f} mV lies off every instance, and counts")
        rail = figures["worst"]
    percent = 100 * rail / volts
    ok = percent <= limit
    say(CHECK, f"{net}: worst {rail * 1e3:.2f} mV = {percent:.3f}% against at most {limit:g}%: "
               f"{'pass' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=CONFIG, help="signoff configuration of the top")
    parser.add_argument("--sources", help="a TOML file whose [power] sources replace the configuration's")
    parser.add_argument("--build", default=os.path.join(REPO, "build"), help="build folder to read")
    parser.add_argument("--db", help="routed database (default: signoff's copy beside the ir folder)")
    parser.add_argument("--power-dir", help="signoff's ir folder with NET.tcl (default: BUILD/signoff/baboon_adf/ir)")
    parser.add_argument("--out", default=os.path.join(BUILD, "ir"), help="folder for logs and voltages")
    parser.add_argument("--slice-master", default=SLICE_MASTER)
    parser.add_argument("--pin-layer", default=PIN_LAYER)
    parser.add_argument("--slice-scale", type=float, default=1.0, help="factor on each slice's power")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    failed = []
    try:
        config_path = os.path.abspath(arguments.config)
        config = read_config(config_path)
        origin = shown(config_path)
        if arguments.sources:
            origin = shown(os.path.abspath(arguments.sources))
            rails = read_sources(read_toml(os.path.abspath(arguments.sources)), origin)
        else:
            rails = read_sources(config, origin)
        limit = config.get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit, (int, float)):
            raise CheckError(f"{shown(config_path)} and its includes set no [limits] ir_drop_pct")
        build = os.path.abspath(arguments.build)
        arguments.power_dir = os.path.abspath(arguments.power_dir or os.path.join(build, "signoff", "baboon_adf", "ir"))
        database = os.path.abspath(arguments.db or os.path.join(os.path.dirname(arguments.power_dir), "layout",
                                                                "final.odb"))
        if not os.path.isfile(database):
            raise CheckError(f"missing {database}")
        arguments.out = os.path.abspath(arguments.out)
        os.makedirs(arguments.out, exist_ok=True)
        say(CHECK, f"reading {database}")
        say(CHECK, f"power from {arguments.power_dir}, sources from {origin}, limit {limit:g}% a rail")
    except CheckError as error:
        say(CHECK, str(error))
        say(CHECK, "FAIL")
        return 1

    for net in sorted(rails):
        try:
            if not check_rail(net, rails[net], arguments, database, limit):
                failed.append(net)
        except CheckError as error:
            say(CHECK, f"{net}: {error}")
            failed.append(net)

    if failed:
        say(CHECK, f"FAIL ({', '.join(failed)})")
        return 1
    say(CHECK, "PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
