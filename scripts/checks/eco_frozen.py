#!/usr/bin/env python3
"""The ECO configuration's frozen exceptions against the base gates that the ECO script replaced."""

import argparse
import re
import sys
import tomllib

CHECK = "eco-frozen"


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the ECO script's log (6_0_eco_function.log)")
    parser.add_argument("config", help="the ECO revision's signoff configuration")
    arguments = parser.parse_args()

    # Replaced gates from the log
    folded = []
    count = None
    try:
        with open(arguments.log) as handle:
            for line in handle:
                found = re.match(r"^eco_function: (?:hold bit|drained flag) \d+ \(.*\) folded into (\S+)$", line)
                if found:
                    folded.append(found.group(1))
                found = re.match(r"^eco_function: (\d+) base gates replaced by a form with one more input$", line)
                if found:
                    count = int(found.group(1))
    except OSError as error:
        return fail(f"cannot read {arguments.log}: {error}")
    if count is None:
        return fail(f"no count of replaced gates in {arguments.log}")
    if count != len(folded):
        return fail(f"the log counts {count} replaced gates but names {len(folded)}")

    # Exceptions from the configuration
    try:
        with open(arguments.config, "rb") as handle:
            frozen = tomllib.load(handle).get("frozen")
    except (OSError, tomllib.TOMLDecodeError) as error:
        return fail(f"cannot read {arguments.config}: {error}")
    if frozen is None:
        return fail(f"no [frozen] table in {arguments.config}")
    listed = frozen.get("except", [])

    say(f"replaced by the ECO script: {' '.join(folded) or 'none'}")
    say(f"listed under [frozen] except: {' '.join(listed) or 'none'}")
    missing = sorted(set(folded) - set(listed))
    extra = sorted(set(listed) - set(folded))
    if missing:
        say(f"not listed: {' '.join(missing)}")
    if extra:
        say(f"listed but not replaced: {' '.join(extra)}")
    if missing or extra:
        say(f"FAIL (set except = {sorted(folded)!r} in {arguments.config} for this layout)".replace("'", '"'))
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
