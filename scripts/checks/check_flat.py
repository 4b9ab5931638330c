#!/usr/bin/env python3
"""Flat timing of the top with every slice copy."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

from openroad_run import CHECKS, PLATFORM, REPO, CheckError, say

CHECK = "check-flat"
BUILD = os.path.join(REPO, "build", "flat")
THREADS = 3
CORNERS = {"slow": ("SS", "WC_NLDM_LIB_FILES_T"), "fast": ("FF", "BC_NLDM_LIB_FILES_T"),
           "typ": ("TT", "TC_NLDM_LIB_FILES_T")}
SLACK_CORNERS = ("slow", "fast")
# signoff's clock-pin slew limit for ASAP7, which the tree must meet at the
# slow corner too
SLEW_LIMIT_PS = 60.0
FLAVOURS = ("LVT", "RVT", "SLVT")
MACRO_LIBS = ("fakeram_256x64.lib", "fakeram_256x128.lib")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLICE_COUNT = 8
GROUPS = {"all": "all paths", "into_block": "top to slice", "out_of_block": "slice to top",
          "inside_block": "slice to slice"}


# Libraries

def platform_list(name):
    """A library list of the platform's config.mk, for one Vt flavour at a time."""
    path = os.path.join(PLATFORM, "config.mk")
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^export\s+{name}\s*=\s*((?:[^\n]*\\\n)*[^\n]*)$", text, re.M)
    if not match:
        raise CheckError(f"no {name} in {path}")
    return match.group(1).replace("\\\n", " ").split()


def fix_clock_gates(source, folder):
    """Copy a sequential library without the enable condition on the clock gates' falling arc.

    OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
    which would leave every register behind a gate untimed in shift mode.
    """
    target = os.path.join(folder, os.path.basename(source))
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r'(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')
    text, count = pattern.subn(r"\1", text)
    cells = len(re.findall(r"^\s*cell \(ICG", text, re.M))
    if count != cells:
        raise CheckError(f"{os.path.basename(source)}: {count} gate arcs changed for {cells} ICG cells")
    with open(f"{target}.{os.getpid()}", "w") as handle:
        handle.write(text)
    os.replace(f"{target}.{os.getpid()}", target)
    return target


def corner_libraries(corner):
    code, template = CORNERS[corner]
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    copies = os.path.join(BUILD, "liberty")
    os.makedirs(copies, exist_ok=True)
    libraries = []
    for flavour in FLAVOURS:
        for entry in platform_list(template):
            path = entry.replace("$(LIB_DIR)", folder).replace("PLACEHOLDER", flavour[:-2])
            if not os.path.isfile(path):
                raise CheckError(f"missing library {path}")
            if "_SEQ_" in path:
                path = fix_clock_gates(path, copies)
            libraries.append(path)
    for name in MACRO_LIBS:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing library {path}")
        libraries.append(path)
    if not any(f"_{code}_" in path for path in libraries):
        raise CheckError(f"no {code} library in the platform's {template}")
    return libraries


# Inputs

def spef_design(path):
    """The design name in a SPEF header, which also shows that the file is SPEF."""
    with open(path, errors="replace") as handle:
        head = [handle.readline() for _ in range(20)]
    if not head[0].startswith("*SPEF"):
        raise CheckError(f"{path} is not SPEF")
    for line in head:
        match = re.match(r'^\*DESIGN\s+"?([^"\s]+)"?', line)
        if match:
            return match.group(1)
    raise CheckError(f"{path} names no design")


def level_inputs(folder, module, code):
    netlist = os.path.join(folder, "layout", "final.v")
    spef = os.path.join(folder, "parasitics", f"{code}.spef")
    missing = [path for path in (netlist, spef) if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise CheckError("missing " + ", ".join(os.path.relpath(path, REPO) for path in missing))
    design = spef_design(spef)
    if design != module:
        raise CheckError(f"{os.path.relpath(spef, REPO)} is for {design}, not {module}")
    return netlist, spef


# Sessions

def run_sta(environment, log_path, timeout, threads):
    script = os.path.join(CHECKS, "flat_timing.tcl")
    env = dict(os.environ)
    env.pop("ADF_SCAN_EN_FREE", None)
    env.update(environment)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except FileNotFoundError:
        raise CheckError("sta not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta timed out after {timeout} s")
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    log = os.path.relpath(log_path, REPO)
    errors = [line for line in lines if line.startswith("Error")]
    if result.returncode != 0 or errors:
        tail = "\n".join((errors or lines)[-10:])
        raise CheckError(f"sta exit {result.returncode}, log {log}:\n{tail}")

    # Physical cells have no Liberty and link as empty boxes. No other cell may.
    boxes = sorted({match.group(1) for match in (re.search(r"module (\S+) not found", line) for line in lines)
                    if match} - {""})
    logic = [name for name in boxes if not PHYSICAL_CELL.match(name)]
    if logic:
        raise CheckError(f"no Liberty cell for {', '.join(logic[:5])}, log {log}")

    # A name in the SPEF that the netlist lacks means that the two do not match.
    spef_warnings = [line for line in lines if re.match(r"^Warning \d+: .*\.spef line", line)]
    if spef_warnings:
        raise CheckError(f"{len(spef_warnings)} SPEF warnings, log {log}, first: {spef_warnings[0]}")
    if "END" not in lines:
        raise CheckError(f"the session ended early, log {log}")
    return lines


def parse_session(lines):
    figures = {"unannotated": [], "counts": {}, "registers": [], "tree": []}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "BLOCKS":
            figures["blocks"] = fields[2:]
        elif fields[0] == "BLOCK":
            figures.setdefault("block_cells", {})[fields[1]] = int(fields[2])
        elif fields[0] == "REFERENCE":
            if len(fields) != 3:
                raise CheckError(f"unparsed line: {line}")
            figures.setdefault("references", []).append((fields[1], fields[2]))
        elif fields[0] == "ANNOTATION":
            figures["counts"][fields[1]] = int(fields[2])
        elif fields[0] == "UNANNOTATED":
            figures["unannotated"].append((fields[1], fields[2], int(fields[3])))
        elif fields[0] == "SLACK":
            if len(fields) != 5:
                raise CheckError(f"unparsed line: {line}")
            figures[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
        elif fields[0] == "REGISTER":
            if len(fields) != 6:
                raise CheckError(f"unparsed line: {line}")
            early, late = (None, None) if "none" in fields[4:] else (float(fields[4]), float(fields[5]))
            figures["registers"].append((fields[1], fields[2], fields[3], early, late))
        elif fields[0] == "TREE":
            if len(fields) != 6:
                raise CheckError(f"unparsed line: {line}")
            slew = None if fields[4] == "none" else float(fields[4])
            figures["tree"].append((fields[1], fields[2], fields[3], slew, fields[5] == "1"))
    for key in ("blocks", "max", "min"):
        if key not in figures:
            raise CheckError(f"no {key} figures in the session")
    if "unannotated" not in figures["counts"]:
        raise CheckError("no parasitic annotation report")
    return figures


def parse_paths(path):
    """Worst slack, start and end of each group in the path report."""
    if not os.path.isfile(path):
        raise CheckError(f"no path report {path}")
    with open(path) as handle:
        text = handle.read()
    groups = {}
    for section in re.split(r"^GROUP ", text, flags=re.M)[1:]:
        group, side = section.split("\n", 1)[0].split()
        if "No paths found." in section:
            groups[(group, side)] = None
            continue
        start = re.search(r"^Startpoint: (\S+)", section, re.M)
        end = re.search(r"^Endpoint: (\S+)", section, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", section, re.M)
        if not (start and end and slack):
            raise CheckError(f"unparsed {group} {side} section in {os.path.basename(path)}")
        groups[(group, side)] = (float(slack.group(1)), start.group(1), end.group(1))
    return groups


# Clocks

def clock_figures(figures, top):
    """Arrival statistics per clock and group, and the clock tree slews."""
    macros = {os.path.splitext(name)[0] for name in MACRO_LIBS}
    blocks = figures["blocks"]
    clocks = {}
    unclocked, shared, macro_pins = [], [], []
    for clock, pin, cell, early, late in figures["registers"]:
        if cell in macros:
            macro_pins.append(pin)
        elif clock == "none" or early is None:
            unclocked.append(pin)
        elif "," in clock:
            shared.append(pin)
        else:
            group = next((block for block in blocks if pin.startswith(block + "/")), top)
            clocks.setdefault(clock, {}).setdefault(group, []).append(((early + late) / 2, pin))
    if not clocks:
        raise CheckError("no register with a clock arrival")

    table = {}
    for clock, groups in clocks.items():
        every = [arrival for members in groups.values() for arrival in members]
        rows = []
        own = groups.get(top)
        own_mean = sum(value for value, _ in own) / len(own) if own else None
        for group in [top] + blocks:
            if group not in groups:
                continue
            values = [value for value, _ in groups[group]]
            mean = sum(values) / len(values)
            offset = mean - own_mean if group != top and own_mean is not None else None
            rows.append((group, len(values), min(values), mean, max(values), offset))
        low, high = min(every), max(every)
        table[clock] = {"rows": rows, "skew": high[0] - low[0], "earliest": low, "latest": high}

    judged = [pin for pin in figures["tree"] if not pin[4]]
    return {"clocks": table, "unclocked": unclocked, "shared": shared, "macro_pins": macro_pins,
            "register_pins": {pin for _, pin, cell, _, _ in figures["registers"] if cell not in macros},
            "slews": sorted(judged, key=lambda pin: -(pin[3] or 0.0)),
            "boundary": sorted((pin for pin in figures["tree"] if pin[4]), key=lambda pin: -(pin[3] or 0.0))}


def clock_lines(clock_report):
    lines = []
    for clock, found in sorted(clock_report["clocks"].items()):
        lines.append(f"{clock}: skew {found['skew']:.1f} ps over all registers, earliest {found['earliest'][0]:.1f} ps "
                     f"at {found['earliest'][1]}, latest {found['latest'][0]:.1f} ps at {found['latest'][1]}")
        lines.append(f"    {'registers':<14} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'offset':>8}")
        for group, count, low, mean, high, offset in found["rows"]:
            offset_text = f"{offset:>8.1f}" if offset is not None else f"{'':>8}"
            lines.append(f"    {group:<14} {count:>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {offset_text}")
    return lines


def write_clock_report(path, clock_report):
    lines = ["", "CLOCKS", "",
             "Clock arrival (ps) at the clock pin of every register, midway between early and late,",
             "from the clock's rising edge. The offset is a group's mean less the mean of the",
             "top's own registers.", ""]
    lines += clock_lines(clock_report)
    lines += ["", f"Registers without a clock: {len(clock_report['unclocked'])}",
              f"Registers with several clocks: {len(clock_report['shared'])}",
              f"Macro clock pins, left out: {len(clock_report['macro_pins'])}"]
    lines += [f"    {pin}" for pin in clock_report["unclocked"] + clock_report["shared"]]
    lines += ["", "Slew (ps) at every pin of the clock trees, worst first", ""]
    for name, cell, direction, slew, _ in clock_report["slews"]:
        lines.append(f"{'none' if slew is None else f'{slew:.1f}':>8}  {name} ({cell}, {direction})")
    for name, cell, direction, slew, _ in clock_report["boundary"]:
        lines.append(f"{'none' if slew is None else f'{slew:.1f}':>8}  {name} ({cell}, {direction}, "
                     f"load of a clock port, not judged)")
    with open(path, "a") as handle:
        handle.write("\n".join(lines) + "\n")


# Levels

def mode_name(sdc):
    parts = os.path.basename(sdc).split(".")
    return parts[-2] if len(parts) >= 3 else parts[0]


def time_session(environment, log, timeout, threads):
    started = time.time()
    lines = run_sta(environment, log, timeout, threads)
    figures = parse_session(lines)
    figures["groups"] = parse_paths(environment["FLAT_REPORT"])
    figures["clock_report"] = clock_figures(figures, environment["FLAT_TOP"])
    write_clock_report(environment["FLAT_REPORT"], figures["clock_report"])
    figures["warnings"] = [line for line in lines if line.startswith("Warning") and "Creating black box" not in line]
    figures["seconds"] = time.time() - started
    return figures


def judge_session(label, corner, figures, jobs, arguments):
    problems = []

    # slice copies
    if jobs["block"] and len(figures["blocks"]) != jobs["count"]:
        problems.append(f"{label}: {len(figures['blocks'])} copies of {jobs['block']}, expected {jobs['count']}")
    empty = [name for name, cells in figures.get("block_cells", {}).items() if cells == 0]
    if empty:
        problems.append(f"{label}: {', '.join(empty)} linked without cells")

    if figures["warnings"]:
        say(CHECK, f"{label}: {len(figures['warnings'])} tool warnings, first: {figures['warnings'][0]}")

    # parasitics
    unannotated = [item for item in figures["unannotated"] if item[0] == "unannotated"]
    dangling = [item for item in unannotated if item[2] == 0]
    loaded = [item for item in unannotated if item[2] > 0]
    partial = figures["counts"].get("partial", 0)
    figures["loaded"] = len(loaded)
    say(CHECK, f"{label}: {len(loaded)} unannotated nets with loads, {len(dangling)} dangling outputs "
               f"left out, {partial} partly annotated")
    for _, name, loads in loaded[:5]:
        say(CHECK, f"    unannotated: {name} ({loads} loads)")
    if len(loaded) + partial > arguments.max_unannotated:
        problems.append(f"{label}: {len(loaded)} unannotated and {partial} partly annotated nets, "
                        f"at most {arguments.max_unannotated} allowed")

    # slack
    for side, check in (("max", "setup"), ("min", "hold")):
        worst, total, count = figures[side]
        verdict = "pass" if worst >= 0 else "FAIL"
        if corner not in SLACK_CORNERS:
            verdict = "reported, judged at the slow and fast corners"
        say(CHECK, f"{label}: {check} WNS {worst:.1f} ps, TNS {total:.1f} ps, {count} violating endpoints: {verdict}")
        if worst < 0 and corner in SLACK_CORNERS:
            problems.append(f"{label}: {check} WNS {worst:.1f} ps")
        for group, title in GROUPS.items():
            if (group, side) not in figures["groups"]:
                continue
            found = figures["groups"][(group, side)]
            if found is None:
                say(CHECK, f"    {check}, {title}: no path")
            else:
                say(CHECK, f"    {check}, {title}: {found[0]:.1f} ps from {found[1]} to {found[2]}")

    # input and output reference pins
    for clock, pin in figures.get("references", []):
        say(CHECK, f"{label}: {clock} budgets count from {pin}, the level's own register nearest the mean")

    # clock arrival across the levels
    clock_report = figures["clock_report"]
    for line in clock_lines(clock_report):
        say(CHECK, f"{label}: {line}" if not line.startswith(" ") else line)
    for kind, pins in (("without a clock", clock_report["unclocked"]), ("with several clocks", clock_report["shared"])):
        if pins:
            say(CHECK, f"{label}: {len(pins)} registers {kind}, left out, e.g. {pins[0]}")

    # clock tree slew
    slews = clock_report["slews"]
    untimed = [pin for pin in slews if pin[3] is None]
    over = [pin for pin in slews if pin[3] is not None and pin[3] > SLEW_LIMIT_PS]
    worst = next((pin for pin in slews if pin[3] is not None), None)
    registers = [pin for pin in slews if pin[3] is not None and pin[0] in clock_report["register_pins"]]
    worst_text = f"worst {worst[3]:.1f} ps at {worst[0]} ({worst[1]})" if worst else "no slew"
    if registers:
        worst_text += f", at a register {registers[0][3]:.1f} ps ({registers[0][0]})"
    verdict = "pass" if worst and not over and not untimed else "FAIL"
    say(CHECK, f"{label}: clock tree slew at {len(slews)} pins ({len(registers)} register clock pins), {worst_text}, "
               f"limit {SLEW_LIMIT_PS:g} ps: {verdict}")
    if over:
        say(CHECK, f"{label}: {len(over)} clock tree pins over {SLEW_LIMIT_PS:g} ps, worst:")
        for name, cell, _, slew, _ in over[:5]:
            say(CHECK, f"    {name} ({cell}) {slew:.1f} ps")
    if untimed:
        say(CHECK, f"{label}: {len(untimed)} clock tree pins without a slew, e.g. {untimed[0][0]}")
    for name, cell, _, slew, _ in clock_report["boundary"][:3]:
        slew_text = "no slew" if slew is None else f"{slew:.1f} ps"
        say(CHECK, f"{label}: clock port load {name} ({cell}) {slew_text}, set by the SDC's driving cell, not judged")
    if not worst:
        problems.append(f"{label}: no clock tree pin with a slew")
    if over:
        names = ", ".join(f"{name} {slew:.1f} ps" for name, _, _, slew, _ in over[:3])
        problems.append(f"{label}: {len(over)} clock tree pins over {SLEW_LIMIT_PS:g} ps, worst {names}")
    if untimed:
        problems.append(f"{label}: {len(untimed)} clock tree pins without a slew")
    return problems


def check_level(level, jobs, arguments, rows):
    """Time one level in every mode and corner; return the problems found."""
    sessions = []
    for sdc in jobs["sdc"]:
        mode = mode_name(sdc)
        for corner in arguments.corners:
            code = CORNERS[corner][0]
            report = os.path.join(BUILD, f"{level}.{mode}.{corner}.rpt")
            if os.path.exists(report):
                os.remove(report)
            environment = {
                "FLAT_LIBS": " ".join(corner_libraries(corner)),
                "FLAT_NETLISTS": " ".join(jobs["netlists"]),
                "FLAT_TOP": jobs["top"],
                "FLAT_SPEF": jobs["spef"][code],
                "FLAT_BLOCK": jobs["block"],
                "FLAT_BLOCK_SPEF": jobs["block_spef"].get(code, ""),
                "FLAT_SDC": sdc,
                "FLAT_REPORT": report,
                "FLAT_PATHS": str(arguments.paths),
            }
            sessions.append((mode, corner, environment, os.path.join(BUILD, f"{level}.{mode}.{corner}.log")))

    # Run the sessions side by side. Each takes one thread, since sta gains
    # little from more in a single session.
    say(CHECK, f"{level}: timing {len(sessions)} modes and corners, {arguments.jobs} at a time")
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(time_session, environment, log, arguments.timeout, max(1, THREADS // arguments.jobs))
                   for _, _, environment, log in sessions]
        for (mode, corner, environment, _), future in zip(sessions, futures):
            label = f"{level} {mode} {corner}"
            try:
                figures = future.result()
            except CheckError as error:
                say(CHECK, f"{label}: {error}")
                problems.append(f"{label}: {error}")
                continue
            problems += judge_session(label, corner, figures, jobs, arguments)
            say(CHECK, f"{label}: paths in {os.path.relpath(environment['FLAT_REPORT'], REPO)} "
                       f"({figures['seconds']:.0f} s)")
            rows.append((level, mode, corner, figures))
    return problems


def write_summary(rows, failures, inputs, path):
    lines = ["Flat timing", "",
             "Made by scripts/checks/check_flat.py. The SRAM views are typical only, so every figure",
             "on a path through an SRAM is an estimate.", ""]
    lines += [f"{name}: {os.path.relpath(folder, REPO)}" for name, folder in inputs]
    lines += ["", f"{'level':<11} {'mode':<6} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'viol':>6} "
                  f"{'hold WNS':>9} {'TNS':>10} {'viol':>6} {'unannotated':>12}"]
    for level, mode, corner, figures in rows:
        setup, hold, loaded = figures["max"], figures["min"], figures["loaded"]
        lines.append(f"{level:<11} {mode:<6} {corner:<6} {setup[0]:>10.1f} {setup[1]:>10.1f} {setup[2]:>6} "
                     f"{hold[0]:>9.1f} {hold[1]:>10.1f} {hold[2]:>6} {loaded:>12}")
    if any(group != "all" for _, _, _, figures in rows for group, _ in figures["groups"]):
        lines += ["", "Worst slack (ps) of paths that start or end inside a slice", ""]
    for level, mode, corner, figures in rows:
        for side, check in (("max", "setup"), ("min", "hold")):
            for group, title in GROUPS.items():
                found = figures["groups"].get((group, side))
                if group != "all" and found is not None:
                    lines.append(f"{level} {mode} {corner} {check:<5} {title:<15} {found[0]:>8.1f}  "
                                 f"{found[1]} -> {found[2]}")
    if rows:
        lines += ["", "Clock arrival (ps) at the register clock pins, midway between early and late.",
                  "The offset is a group's mean less the mean of the top's own registers.", ""]
    for level, mode, corner, figures in rows:
        lines += [f"{level} {mode} {corner} {line}" if not line.startswith(" ") else line
                  for line in clock_lines(figures["clock_report"])]
    if rows:
        lines += ["", f"Clock tree slew (ps), judged against {SLEW_LIMIT_PS:g} ps at every corner", "",
                  f"{'level':<11} {'mode':<6} {'corner':<6} {'pins':>6} {'over':>5} {'worst':>7}  pin"]
    for level, mode, corner, figures in rows:
        slews = [pin for pin in figures["clock_report"]["slews"] if pin[3] is not None]
        over = sum(1 for pin in slews if pin[3] > SLEW_LIMIT_PS)
        worst = f"{slews[0][3]:>7.1f}  {slews[0][0]}" if slews else f"{'none':>7}"
        lines.append(f"{level:<11} {mode:<6} {corner:<6} {len(figures['clock_report']['slews']):>6} {over:>5} {worst}")
    lines += ["", "Result: " + ("FAIL" if failures else "PASS")] + [f"  {problem}" for problem in failures]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    global BUILD
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", choices=["slice", "top"], help="time one level (default: both)")
    parser.add_argument("--slice-out", default=os.path.join(REPO, "build", "signoff", "adf_slice"),
                        help="signoff's output folder of the slice")
    parser.add_argument("--top-out", help="signoff's output folder of the top (default: build/signoff/baboon_adf)")
    parser.add_argument("--slice-sdc", nargs="+", help="slice modes (default: constraints/adf_slice.*.sdc)")
    parser.add_argument("--top-sdc", nargs="+", help="top modes (default: constraints/baboon_adf.*.sdc)")
    parser.add_argument("--slice-module", default="adf_slice")
    parser.add_argument("--top-module", default="baboon_adf")
    parser.add_argument("--slices", type=int, default=SLICE_COUNT, help="slice copies in the top")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--max-unannotated", type=int, default=5)
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--require-top", action="store_true")
    parser.add_argument("--jobs", type=int, choices=range(1, THREADS + 1), default=THREADS,
                        help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--build", default=BUILD, help="folder for logs and reports (default: build/flat)")
    arguments = parser.parse_args()

    BUILD = os.path.abspath(arguments.build)
    os.makedirs(BUILD, exist_ok=True)
    slice_out = os.path.abspath(arguments.slice_out)
    top_out = os.path.abspath(arguments.top_out or os.path.join(REPO, "build", "signoff", "baboon_adf"))
    levels = ["slice", "top"] if not arguments.only else [arguments.only]
    failures = []
    rows = []
    judged = []
    inputs = []
    for level in levels:
        name = arguments.slice_module if level == "slice" else arguments.top_module
        try:
            if level == "top" and not os.path.isdir(top_out) and not (arguments.require_top or arguments.top_out):
                say(CHECK, f"{name}: no signoff output yet ({os.path.relpath(top_out, REPO)}), not judged")
                continue

            # netlists and parasitics of every corner asked for
            codes = [CORNERS[corner][0] for corner in arguments.corners]
            slice_files = {code: level_inputs(slice_out, arguments.slice_module, code) for code in codes}
            slice_netlist = slice_files[codes[0]][0]
            if level == "slice":
                jobs = {"top": name, "block": "", "count": 0, "block_spef": {}, "netlists": [slice_netlist],
                        "spef": {code: files[1] for code, files in slice_files.items()},
                        "sdc": arguments.slice_sdc}
            else:
                top_files = {code: level_inputs(top_out, name, code) for code in codes}
                jobs = {"top": name, "block": arguments.slice_module, "count": arguments.slices,
                        "block_spef": {code: files[1] for code, files in slice_files.items()},
                        "netlists": [slice_netlist, top_files[codes[0]][0]],
                        "spef": {code: files[1] for code, files in top_files.items()},
                        "sdc": arguments.top_sdc}

            # one SDC for each mode
            if not jobs["sdc"]:
                jobs["sdc"] = [os.path.join(REPO, "constraints", f"{name}.{mode}.sdc") for mode in ("func", "shift")]
            jobs["sdc"] = [os.path.abspath(path) for path in jobs["sdc"]]
            if len({mode_name(path) for path in jobs["sdc"]}) != len(jobs["sdc"]):
                raise CheckError("two SDC files of one mode")
            for path in jobs["sdc"]:
                if not os.path.isfile(path):
                    raise CheckError(f"missing {os.path.relpath(path, REPO)}")
            for path in jobs["netlists"]:
                say(CHECK, f"{name}: netlist {os.path.relpath(path, REPO)}")

            judged.append(name)
            inputs.append((name, slice_out if level == "slice" else top_out))
            problems = check_level(name, jobs, arguments, rows)
            for problem in problems:
                say(CHECK, problem)
            failures += problems
            say(CHECK, f"{name}: {'FAIL' if problems else 'pass'}")
        except CheckError as error:
            say(CHECK, f"{name}: {error}")
            say(CHECK, f"{name}: FAIL")
            failures.append(f"{name}: {error}")

    summary = os.path.join(BUILD, f"{judged[-1] if judged else arguments.top_module}.rpt")
    write_summary(rows, failures, inputs, summary)
    say(CHECK, f"summary in {os.path.relpath(summary, REPO)}; the SRAM views are typical only, so the figures "
               f"are estimates")
    if failures:
        say(CHECK, "FAIL")
        return 1
    if not judged:
        say(CHECK, "FAIL (nothing to judge)")
        return 1
    say(CHECK, f"PASS ({', '.join(judged)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
