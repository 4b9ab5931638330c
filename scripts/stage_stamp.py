#!/usr/bin/env python3
# Flow stage stamps

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import yaml

STAGES = ["synth", "floorplan", "place", "cts", "route", "finish"]

# ORFS stage names in its variables.yaml, mapped to the make stages
YAML_STAGES = {
    "All stages": "synth",
    "synth": "synth",
    "floorplan": "floorplan",
    "place": "place",
    "cts": "cts",
    "grt": "route",
    "route": "route",
    "final": "finish",
}

# Flow inputs that the ORFS table does not assign to a stage
SYNTH_INPUTS = [
    "VERILOG_FILES",
    "SDC_FILE",
    "ADDITIONAL_LEFS",
    "ADDITIONAL_LIBS",
    "LIB_FILES",
    "SLOW_LIB_FILES",
    "FAST_LIB_FILES",
    "SYNTH_SCRIPT",
]

# The GDS of blocks merged into the final layout
FINISH_INPUTS = ["ADDITIONAL_GDS"]

SOURCE_LINE = re.compile(r"^\s*source\s+(?:-echo\s+)?(\S+)", re.MULTILINE)
ENV_REFERENCE = re.compile(r"\$(?:::)?env\((\w+)\)")
CONFIG_NAME = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?::|\?|\+)?=", re.MULTILINE)


class StampError(Exception):
    pass


def hook_variables(flow_home):
    table = yaml.safe_load(Path(flow_home, "scripts/variables.yaml").read_text())
    hooks = {}
    for name, entry in table.items():
        if not (name.endswith("_TCL") or name.endswith("_FILE")):
            continue
        stages = [YAML_STAGES[s] for s in (entry or {}).get("stages") or [] if s in YAML_STAGES]
        if stages:
            hooks[name] = min(stages, key=STAGES.index)
    return hooks


def flow_values(args, names):
    command = ["make", "--no-print-directory", "-C", args.flow_home,
               f"DESIGN_CONFIG={args.config}", f"WORK_HOME={args.work}"]
    if args.views:
        command.append(f"SLICE_VIEWS={args.views}")
    command += [f"print-{name}" for name in sorted(names)]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        raise StampError(f"reading the flow settings failed:\n{run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, separator, value = line.partition(": ")
        if name in names:
            values[name] = value.strip() if separator else ""
    missing = sorted(set(names) - set(values))
    if missing:
        raise StampError(f"the flow printed no value for {' '.join(missing)}")
    return values


def inside(path, folder):
    return os.path.commonpath([path, folder]) == folder


def project_file(path, args):
    path = os.path.normpath(os.path.abspath(path))
    if not inside(path, args.root) or inside(path, args.work):
        return None
    return path


def sourced_files(path, values, args, seen):
    # Follow source lines of Tcl and SDC files into the project's own scripts
    if not path.endswith((".tcl", ".sdc")) or path in seen:
        return []
    seen.add(path)
    found = []
    for target in SOURCE_LINE.findall(Path(path).read_text()):
        for name in ENV_REFERENCE.findall(target):
            if name not in values:
                raise StampError(f"{path}: cannot resolve $::env({name}) in 'source {target}'")
        resolved = ENV_REFERENCE.sub(lambda match: values[match.group(1)], target)
        if "$" in resolved or "[" in resolved:
            raise StampError(f"{path}: cannot resolve 'source {target}'")
        resolved = project_file(resolved, args)
        if resolved is None:
            continue
        if not os.path.isfile(resolved):
            raise StampError(f"{path} sources {resolved}, which does not exist")
        found.append(resolved)
        found += sourced_files(resolved, values, args, seen)
    return found


def stage_inputs(args):
    inputs = {}

    def add(path, origin):
        path = project_file(path, args)
        if path is None:
            return
        if not os.path.isfile(path):
            raise StampError(f"input {path} ({origin}) does not exist")
        inputs.setdefault(path, origin)

    for path in args.input:
        add(path, "--input")

    config_text = Path(args.config).read_text()
    hooks = hook_variables(args.flow_home)
    # ORFS sources the routing layer settings at the floorplan, whose database
    # keeps them for the global route
    hooks["FASTROUTE_TCL"] = "floorplan"
    names = set(hooks) | set(SYNTH_INPUTS) | set(FINISH_INPUTS) | set(CONFIG_NAME.findall(config_text))
    names |= set(ENV_REFERENCE.findall(config_text)) | {"PLATFORM_DIR", "SCRIPTS_DIR"}
    for tcl in Path(args.root, "flow").rglob("*.tcl"):
        names |= set(ENV_REFERENCE.findall(tcl.read_text()))
    values = flow_values(args, names)

    if args.stage in STAGES:
        owners = dict(hooks)
        owners.update({name: "synth" for name in SYNTH_INPUTS})
        owners.update({name: "finish" for name in FINISH_INPUTS})
        if args.stage == "synth":
            add(args.config, "config")
        for name, stage in sorted(owners.items()):
            if stage == args.stage:
                for path in values[name].split():
                    add(path, name)

    seen = set()
    for path in list(inputs):
        for found in sourced_files(path, values, args, seen):
            inputs.setdefault(found, f"sourced by {os.path.relpath(path, args.root)}")
    return inputs


def digest_file(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def compute(args):
    record = {"stage": args.stage, "values": args.value, "inputs": {}, "previous": None}
    if args.after:
        previous = Path(args.work, "stamps", f"{args.after}.json")
        if not previous.is_file():
            raise StampError(f"{args.stage} follows {args.after}, which has no stamp ({previous})")
        record["previous"] = json.loads(previous.read_text())["digest"]
    for path, origin in sorted(stage_inputs(args).items()):
        record["inputs"][os.path.relpath(path, args.root)] = {"sha256": digest_file(path), "from": origin}
    summary = json.dumps({key: record[key] for key in ("stage", "values", "previous")}, sort_keys=True)
    hasher = hashlib.sha256(summary.encode())
    for path, entry in record["inputs"].items():
        hasher.update(f"{path} {entry['sha256']}\n".encode())
    record["digest"] = hasher.hexdigest()
    return record


def differences(old, new):
    changes = []
    if old.get("previous") != new["previous"]:
        changes.append("the previous stage was rebuilt")
    if old.get("values") != new["values"]:
        changes.append(f"settings {old.get('values')} -> {new['values']}")
    for path in sorted(set(old["inputs"]) | set(new["inputs"])):
        if path not in new["inputs"]:
            changes.append(f"{path} dropped")
        elif path not in old["inputs"]:
            changes.append(f"{path} added")
        elif old["inputs"][path]["sha256"] != new["inputs"][path]["sha256"]:
            changes.append(f"{path} changed")
    return changes


def check(args):
    label = f"{Path(args.work).name} {args.stage}"
    stamps = Path(args.work, "stamps")
    stamps.mkdir(parents=True, exist_ok=True)
    record = compute(args)
    Path(stamps, f"{args.stage}.pending.json").write_text(json.dumps(record, indent=1) + "\n")

    stamp = Path(stamps, f"{args.stage}.json")
    missing = [path for path in args.result if not os.path.isfile(path)]
    if not stamp.is_file():
        print(f"stamp: {label}: no stamp, building")
        return 1
    old = json.loads(stamp.read_text())
    if old["digest"] != record["digest"]:
        print(f"stamp: {label}: inputs changed, rebuilding from here")
        for change in differences(old, record):
            print(f"stamp:   {change}")
        return 1
    if missing:
        print(f"stamp: {label}: {os.path.relpath(missing[0], args.root)} is missing, rebuilding from here")
        return 1
    print(f"stamp: {label}: up to date ({len(record['inputs'])} inputs)")
    return 0


def write(args):
    stamps = Path(args.work, "stamps")
    pending = Path(stamps, f"{args.stage}.pending.json")
    if not pending.is_file():
        raise StampError(f"no pending stamp {pending}; run check first")
    missing = [path for path in args.result if not os.path.isfile(path)]
    if missing:
        raise StampError(f"{args.stage} finished without {' '.join(missing)}")
    pending.replace(Path(stamps, f"{args.stage}.json"))
    print(f"stamp: {Path(args.work).name} {args.stage}: stamp written")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare or write the stamp of one flow stage.")
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stage", help="synth, floorplan, place, cts, route, finish, or a stage of the project's own")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--work", required=True, help="the level's WORK_HOME")
    parser.add_argument("--views", help="SLICE_VIEWS, passed to the flow")
    parser.add_argument("--after", help="the stage whose stamp this one includes")
    parser.add_argument("--input", action="append", default=[], help="a further input file")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
    parser.add_argument("--result", action="append", default=[], help="a file that the stage leaves")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    args.root = os.getcwd()
    args.config = os.path.abspath(args.config)
    args.work = os.path.normpath(os.path.abspath(args.work))
    args.result = [os.path.abspath(path) for path in args.result]

    try:
        return check(args) if args.action == "check" else write(args)
    except (StampError, OSError, yaml.YAMLError) as error:
        print(f"stamp: {Path(args.work).name} {args.stage}: ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
