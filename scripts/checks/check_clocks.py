#!/usr/bin/env python3
"""Clock tree skew, insertion delay and slew at each corner and mode."""

import argparse
import glob
import os
import re
import sys

from openroad_run import (BUILD, CHECKS, PLATFORM, REPO, CheckError, cell_lefs, latest_database,
                          results_folder, run_openroad, say)

CHECK = "check-clocks"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb"]
CORNERS = {"slow": "SS", "fast": "FF", "typ": "TT"}
# signoff's clock-pin slew limit for ASAP7, which the tree must meet at the
# slow corner too
SIGNOFF_SLEW_PS = 60.0
ROOTS = {"adf_slice": ["core_clk"], "baboon_adf": ["core_clk", "reg_clk"]}


def corner_libraries(level, corner):
    code = CORNERS[corner]
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    libraries = []
    for flavour in ("R", "L", "SL"):
        found = [path for path in glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}VT_{code}_*.lib*"))
                 if "FAKE" not in path]
        if len(found) < 5:
            raise CheckError(f"only {len(found)} {flavour}VT {code} libraries in {folder}")
        libraries += sorted(found)
    libraries += [os.path.join(folder, "fakeram_256x64.lib"), os.path.join(folder, "fakeram_256x128.lib")]
    if level == "baboon_adf":
        libraries.append(os.path.join(REPO, "build", "adf_slice", "views", f"adf_slice_{corner}.lib"))
    for path in libraries:
        if not os.path.isfile(path):
            raise CheckError(f"missing library {path}")
    return libraries


def clock_path_limit(sdc_files):
    """The SDC's set_max_transition -clock_path value in ps, if any."""
    limits = []
    for path in sdc_files:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                if "set_max_transition" in line and "-clock_path" in line:
                    value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", line)
                    if not value:
                        raise CheckError(f"unparsed limit in {os.path.basename(path)}: {line.strip()}")
                    limits.append(float(value.group(1)))
    return min(limits) if limits else None


def parse_session(lines):
    figures = {"pins": [], "roots": {}, "loads": set(), "parasitics": None}
    section = None
    latency = []
    for line in lines:
        fields = line.split()
        if line.startswith("PARASITICS "):
            figures["parasitics"] = fields[1]
        elif line.startswith("REPORT "):
            section = fields[1]
        elif line.startswith("PIN "):
            if len(fields) != 6:
                raise CheckError(f"unparsed line: {line}")
            slew = None if fields[5] == "none" else float(fields[5])
            figures["pins"].append((fields[1], fields[2], fields[3], fields[4], slew))
        elif line.startswith("LOAD "):
            figures["loads"].add(fields[2])
        elif line.startswith("ROOT "):
            if fields[2] == "missing":
                raise CheckError(f"no clock port {fields[1]}")
            figures["roots"][fields[1]] = float(fields[2])
        elif section == "skew_setup" and line.strip().endswith("setup skew"):
            figures.setdefault("setup_skew", []).append(float(fields[0]))
        elif section == "skew_hold" and line.strip().endswith("hold skew"):
            figures.setdefault("hold_skew", []).append(float(fields[0]))
        elif section == "latency":
            if re.match(r"^\s*[-0-9.]+\s+[-0-9.]+\s+latency\s*$", line):
                latency.append((float(fields[0]), float(fields[1])))
            elif re.match(r"^\s*[-0-9.]+\s+skew\s*$", line):
                figures.setdefault("latency_skew", []).append(float(fields[0]))
    if not any(line.strip() == "END" for line in lines):
        raise CheckError("the session ended early")
    if not latency or "latency_skew" not in figures:
        raise CheckError("no latency report for the clock")
    figures["latency"] = (min(low for low, _ in latency), max(high for _, high in latency))
    figures["skew"] = max(figures["latency_skew"])
    return figures


def database_environment(source):
    if source.endswith(".def"):
        lefs = cell_lefs() + [os.path.join(PLATFORM, "lef", name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
        return {"CHECK_DEF": source, "CHECK_LEFS": " ".join(lefs)}
    return {"CHECK_DB": source}


def check_level(level, source, sdc_files, clock, roots, limit, arguments):
    passed = True
    rows = []
    spef = None
    if source.endswith("6_final.odb") and os.path.isfile(source.replace(".odb", ".spef")):
        spef = source.replace(".odb", ".spef")
    for sdc in sdc_files:
        mode = os.path.basename(sdc).split(".")[-2]
        for corner in CORNERS:
            environment = database_environment(source)
            environment.update({"CHECK_LIBS": " ".join(corner_libraries(level, corner)), "CHECK_SDC": sdc,
                                "CHECK_CLOCK": clock, "CHECK_ROOTS": " ".join(roots), "PLATFORM_DIR": PLATFORM})
            if spef:
                environment["CHECK_SPEF"] = spef
            log = os.path.join(BUILD, "clocks", f"{level}.{mode}.{corner}.log")
            lines = run_openroad(os.path.join(CHECKS, "clock_tree.tcl"), environment, log, timeout=arguments.timeout)
            figures = parse_session(lines)

            # pins fed by the port carry the SDC's driving cell, not the tree
            boundary = [pin for pin in figures["pins"] if pin[3] == "input" and pin[1] in figures["loads"]]
            tree = [pin for pin in figures["pins"] if pin not in boundary]
            untimed = [pin for pin in tree if pin[4] is None]
            worst = max(tree, key=lambda pin: pin[4] or 0.0)
            judged_limit = limit if limit is not None else SIGNOFF_SLEW_PS
            over = [pin for pin in tree if judged_limit is not None and pin[4] is not None and pin[4] > judged_limit]
            leaves = sum(1 for pin in tree if pin[3] == "input" and re.search(r"/(CLK|clk)$", pin[1]))
            verdict = "reported"
            if judged_limit is not None:
                verdict = "pass" if not over and not untimed else "FAIL"
                passed &= verdict == "pass"
            say(CHECK, f"{level} {mode} {corner}: {len(tree)} tree pins ({leaves} clock pins), parasitics "
                       f"{figures['parasitics']}, latency {figures['latency'][0]:.1f} .. {figures['latency'][1]:.1f} ps, "
                       f"skew {figures['skew']:.1f} ps, worst slew {worst[4]:.1f} ps at {worst[1]} ({worst[2]}): {verdict}")
            if judged_limit is not None and over:
                say(CHECK, f"{level} {mode} {corner}: {len(over)} pins over the limit of {judged_limit:g} ps, worst:")
                for pin in sorted(over, key=lambda pin: -pin[4])[:5]:
                    say(CHECK, f"    {pin[1]} ({pin[2]}) {pin[4]:.1f} ps")
            if untimed:
                say(CHECK, f"{level} {mode} {corner}: {len(untimed)} tree pins without a slew, e.g. {untimed[0][1]}")
            for pin in boundary:
                say(CHECK, f"{level} {mode} {corner}: boundary pin {pin[1]} ({pin[2]}) {pin[4]:.1f} ps, set by the "
                           f"SDC's driving cell, not judged")
            rows.append((mode, corner, figures, worst, len(over), judged_limit))
    return passed, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="both", help="adf_slice, baboon_adf or both, or a name for --db")
    parser.add_argument("--db", help="database or DEF after clock tree synthesis")
    parser.add_argument("--sdc", nargs="+", help="mode constraints (default: constraints/LEVEL.*.sdc)")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--require-top", action="store_true")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    jobs = []
    failed = []
    if arguments.db:
        name = arguments.level if arguments.level != "both" else os.path.splitext(os.path.basename(arguments.db))[0]
        jobs.append((name, os.path.abspath(arguments.db)))
    else:
        levels = ["adf_slice", "baboon_adf"] if arguments.level == "both" else [arguments.level]
        for level in levels:
            source = latest_database(level, STAGES)
            if source is None:
                if level == "baboon_adf" and not arguments.require_top:
                    say(CHECK, f"{level}: no database after clock tree synthesis yet, not judged")
                    continue
                say(CHECK, f"{level}: no database after clock tree synthesis (4_cts.odb or later)")
                failed.append(level)
                continue
            jobs.append((level, source))

    summary = []
    for level, source in jobs:
        try:
            sdc_files = [os.path.abspath(path) for path in arguments.sdc] if arguments.sdc else \
                sorted(glob.glob(os.path.join(REPO, "constraints", f"{level}.*.sdc")))
            if not sdc_files:
                raise CheckError(f"no constraints for {level}")
            for path in sdc_files:
                if not os.path.isfile(path):
                    raise CheckError(f"missing {path}")
            limit = clock_path_limit(sdc_files)
            if limit is None:
                say(CHECK, f"{level}: the SDCs set no clock-path slew limit (set_max_transition -clock_path); "
                           f"slews are judged against signoff's {SIGNOFF_SLEW_PS:g} ps at every corner and mode")
            else:
                say(CHECK, f"{level}: the SDCs limit clock-path slew to {limit:g} ps, judged at every corner and mode")
            roots = ROOTS.get(level, [arguments.clock])
            say(CHECK, f"{level}: reading {os.path.relpath(source, REPO)}")
            passed, rows = check_level(level, source, sdc_files, arguments.clock, roots, limit, arguments)
            summary += [(level,) + row for row in rows]
            if not passed:
                failed.append(level)
        except CheckError as error:
            say(CHECK, f"{level}: {error}")
            failed.append(level)

    # summary table
    if summary:
        say(CHECK, f"{'level':<11} {'mode':<6} {'corner':<6} {'latency ps':>17} {'skew ps':>8} {'setup/hold skew ps':>19} "
                   f"{'worst slew ps':>14} {'over':>5}")
        for level, mode, corner, figures, worst, over, judged in summary:
            setup = max(figures.get("setup_skew", [float("nan")]))
            hold = min(figures.get("hold_skew", [float("nan")]))
            limit_text = f"/{judged:g}" if judged is not None else ""
            say(CHECK, f"{level:<11} {mode:<6} {corner:<6} {figures['latency'][0]:>8.1f}..{figures['latency'][1]:<7.1f} "
                       f"{figures['skew']:>8.1f} {setup:>9.1f}/{hold:<9.1f} {worst[4]:>8.1f}{limit_text:<6} {over:>5}")

    if failed:
        say(CHECK, f"FAIL ({', '.join(failed)})")
        return 1
    if not jobs:
        say(CHECK, "FAIL (nothing to judge)")
        return 1
    say(CHECK, f"PASS ({', '.join(level for level, _ in jobs)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
