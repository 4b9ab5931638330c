#!/usr/bin/env python3
"""Four-state reset check of the top and the slice in Icarus."""

import argparse
import glob
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(REPO, "scripts", "checks", "xreset")
BENCHES = {"slice": "xreset_slice_tb", "top": "xreset_top_tb"}

# Icarus 13 warns once per constant select in an always_* process. The
# process only becomes sensitive to more bits, so the warning is harmless.
HARMLESS_SORRY = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")


def say(text):
    print(f"check-xreset: {text}", flush=True)


def package_constants(package_text):
    return sorted(set(re.findall(r"\blocalparam\b[^=;]*?\b(\w+)\s*=", package_text)))


def qualify_ports(text, package, names):
    """Scope-qualify package constants inside port connections."""
    count = 0
    pattern = re.compile(r"(?<![\w:])(" + "|".join(names) + r")\b")
    lines = text.split("\n")
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*\.\w+\s*\()(.*)$", line)
        if not match:
            continue
        body, hits = pattern.subn(f"{package}::\\1", match.group(2))
        if hits:
            count += hits
            lines[index] = match.group(1) + body
    return "\n".join(lines), count


def prepare_sources(build, rtl):
    # Icarus 13 evaluates a wildcard-imported package constant wrongly inside a
    # port connection (rtl/adf_slice.sv row staging gate). The run-time copy
    # names the package explicitly there, which has the same meaning.
    package_path = os.path.join(rtl, "adf_pkg.sv")
    if not os.path.isfile(package_path):
        raise RuntimeError(f"missing {package_path}")
    with open(package_path) as handle:
        package_text = handle.read()
    package_name = re.search(r"^\s*package\s+(\w+)\s*;", package_text, re.M)
    if not package_name:
        raise RuntimeError(f"no package declaration in {os.path.relpath(package_path, REPO)}")
    names = package_constants(package_text)
    copy_folder = os.path.join(build, "rtl")
    os.makedirs(copy_folder, exist_ok=True)
    sources = [package_path]
    total = 0
    for path in sorted(glob.glob(os.path.join(rtl, "*.sv"))):
        if path == package_path:
            continue
        with open(path) as handle:
            text = handle.read()
        text, count = qualify_ports(text, package_name.group(1), names)
        if count:
            say(f"{os.path.relpath(path, REPO)}: {count} package constant(s) in port connections named with {package_name.group(1)}::")
            total += count
        copy = os.path.join(copy_folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        sources.append(copy)
    return sources, total


def run_level(level, sources, models, plusargs, build, timeout):
    top = BENCHES[level]
    image = os.path.join(build, f"{level}.vvp")
    log_path = os.path.join(build, f"{level}.log")
    files = sources + models + [os.path.join(BENCH, "icg_model.v"), os.path.join(BENCH, f"{top}.sv")]
    for path in files:
        if not os.path.isfile(path):
            say(f"{level}: missing {path}")
            return False

    # compile
    say(f"{level}: compiling {top} with {len(files)} files")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", top] + files
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        say("iverilog not found")
        return False
    except subprocess.TimeoutExpired:
        say(f"{level}: iverilog timed out after {timeout} s")
        return False
    messages = (result.stdout + result.stderr).splitlines()
    other = [line for line in messages if line.strip() and not HARMLESS_SORRY.search(line)]
    for line in other[:30]:
        say(f"{level}: iverilog: {line}")
    if result.returncode != 0 or any("sorry" in line or "error" in line.lower() for line in other):
        say(f"{level}: iverilog failed (exit {result.returncode})")
        return False

    # simulate
    say(f"{level}: simulating, log {os.path.relpath(log_path, REPO)}")
    command = ["vvp", "-n", image] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=REPO)
    except subprocess.TimeoutExpired:
        say(f"{level}: simulation timed out after {timeout} s")
        return False
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("xreset") or line.startswith("XRESET"):
            print(f"  {line}", flush=True)
    verdicts = [line for line in lines if line.startswith("XRESET ")]
    finished = [line for line in lines if "$finish called" in line]
    if result.returncode != 0:
        say(f"{level}: vvp exit {result.returncode}")
        return False
    if verdicts != ["XRESET PASS"] or not finished:
        say(f"{level}: no clean XRESET PASS at the end of the run")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "top", "both"], default="both")
    parser.add_argument("--sram-models", nargs="+",
                        default=[os.path.join(REPO, "sim", "fakeram_256x64.v"),
                                 os.path.join(REPO, "sim", "fakeram_256x128.v")])
    parser.add_argument("--core-reset-cycles", type=int, default=8)
    parser.add_argument("--reg-reset-cycles", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=os.path.join(REPO, "rtl"),
                        help="RTL folder, such as the ECO revision's patched copy")
    parser.add_argument("--build", default=os.path.join(REPO, "build", "checks", "xreset"))
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    arguments.build = os.path.abspath(arguments.build)
    rtl = os.path.abspath(arguments.rtl)
    os.makedirs(arguments.build, exist_ok=True)
    models = [os.path.abspath(path) for path in arguments.sram_models]
    say(f"RTL: {os.path.relpath(rtl, REPO)}")
    say(f"SRAM models: {', '.join(os.path.relpath(path, REPO) for path in models)}")
    try:
        if not os.path.isdir(rtl):
            raise RuntimeError(f"missing RTL folder {rtl}")
        sources, _ = prepare_sources(arguments.build, rtl)
    except (OSError, RuntimeError) as error:
        say(str(error))
        say("FAIL")
        return 1

    # run the slice first, then the top
    levels = ["slice", "top"] if arguments.level == "both" else [arguments.level]
    plusargs = [f"+core_reset_cycles={arguments.core_reset_cycles}",
                f"+reg_reset_cycles={arguments.reg_reset_cycles}",
                f"+seed={arguments.seed}"]
    failed = []
    for level in levels:
        if run_level(level, sources, models, plusargs, arguments.build, arguments.timeout):
            say(f"{level}: pass")
        else:
            say(f"{level}: FAIL")
            failed.append(level)

    if failed:
        say(f"FAIL ({', '.join(failed)})")
        return 1
    say(f"PASS ({', '.join(levels)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
