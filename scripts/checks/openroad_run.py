"""OpenROAD sessions and database lookup for the checks."""

import os
import subprocess

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CHECKS = os.path.join(REPO, "scripts", "checks")
# CHECKS_BUILD keeps a revision's logs and outputs apart from the base's
BUILD = os.path.join(REPO, os.environ.get("CHECKS_BUILD") or os.path.join("build", "checks"))
THREADS = 2

LEVELS = ("adf_slice", "baboon_adf")


class CheckError(Exception):
    pass


def say(check, text):
    print(f"{check}: {text}", flush=True)


# The top's post-route timing ECO rounds (flow variants eco, eco_final, then eco_vt)
# follow its base flow.
# CHECKS_TOP_VARIANTS replaces the top's list (eco_rev for the ECO revision),
# and an empty list finds no top database at all.
VARIANTS = {"adf_slice": ["base"], "baboon_adf": ["eco_vt", "eco_final", "eco", "base"]}
if "CHECKS_TOP_VARIANTS" in os.environ:
    VARIANTS["baboon_adf"] = os.environ["CHECKS_TOP_VARIANTS"].split()


def results_folder(level, variant="base"):
    return os.path.join(REPO, "build", level, "results", "asap7", level, variant)


def latest_database(level, stages):
    """Return the first existing database of the stages, latest first."""
    for stage in stages:
        for variant in VARIANTS[level]:
            path = os.path.join(results_folder(level, variant), stage)
            if os.path.isfile(path):
                return path
    return None


def cell_lefs():
    lef = os.path.join(PLATFORM, "lef")
    return [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]


def run_openroad(script, environment, log_path, timeout=900):
    """Run one Tcl script in OpenROAD and return its output lines."""
    if not os.path.isfile(script):
        raise CheckError(f"missing script {script}")
    env = dict(os.environ)
    env.update({key: str(value) for key, value in environment.items()})
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), script]
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except FileNotFoundError:
        raise CheckError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out after {timeout} s ({os.path.basename(script)})")
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(output)
    if result.returncode != 0:
        tail = "\n".join(output.splitlines()[-15:])
        raise CheckError(f"openroad exit {result.returncode}, log {os.path.relpath(log_path, REPO)}:\n{tail}")
    return output.splitlines()
