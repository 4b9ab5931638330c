#!/usr/bin/env python3
"""Register-by-register equivalence of the top's ECO netlist with a synthesized netlist."""

import argparse
import os
import re
import subprocess
import sys
import time

# Cells without a signal function, left out of the compared netlist
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|FILLERxp5|DECAP)\w*\s")
# Pins whose function the comparison leaves out: clocks, and scan in
# functional mode
DROPPED_PINS = ("CLK", "SE", "SI", "core_clk", "scan_en", "scan_in")
# Registers, clock gates and hardened blocks, cut at their pins
CUT_CELLS = ("DFF*", "SDF*", "ICG*", "adf_slice")
# The ECO revision names the window entries' vnet registers after the hold
# function's alias; the base keeps the lookup's flattened bits, entry i at
# bits 43*(17-i) to 43*(17-i)+42 with the vnet at offset 15
VNET_ALIAS = re.compile(r"^u_issue\.g_hold\[(\d+)\]\.stored_vnet\[(\d+)\](\$.*)$")


def say(message):
    print(f"eco-equiv: {message}", flush=True)


def strip_physical(source, target):
    dropped = 0
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if PHYSICAL.match(line):
                dropped += 1
                continue
            out.write(line)
    say(f"{os.path.basename(source)}: {dropped} tap, fill and decap cells left out")


def register_names(netlist):
    names = set()
    pattern = re.compile(r"^\s*(?:DFF|SDF)\w+\s+\\(\S+)")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                names.add(match.group(1))
    return names


def vnet_renames(gold_registers, window_depth, lookup_width, vnet_offset):
    renames = []
    for name in sorted(gold_registers):
        match = VNET_ALIAS.match(name)
        if not match:
            continue
        entry, bit, suffix = int(match.group(1)), int(match.group(2)), match.group(3)
        index = lookup_width * (window_depth - 1 - entry) + vnet_offset + bit
        renames.append((name, f"u_issue.entry_lookup[{index}]{suffix}"))
    return renames


def prepare(design, netlist, renames):
    lines = [f"read_verilog {netlist}", f"rename baboon_adf {design}", f"flatten {design}", f"cd {design}"]
    for old, new in renames:
        lines.append(f"rename \\{old} \\{new}")
    lines.append("expose -evert " + " ".join(f"t:{cell}" for cell in CUT_CELLS))
    lines.append("cd ..")
    for pin in DROPPED_PINS:
        lines.append(f"delete -port {design}/w:*.{pin} {design}/w:{pin}")
    lines.append(f"delete -port {design}/w:scan_out")
    # keep only port names public, so that equiv_make pairs ports alone
    lines.append(f"rename -hide {design}/w:* {design}/x:* %d")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gold", help="netlist synthesized from the ECO revision's RTL (1_2_yosys.v)")
    parser.add_argument("gate", help="netlist written from the ECO database (write_verilog)")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--boxes", nargs="*", default=[], help="Liberty files of hardened blocks")
    parser.add_argument("--out", required=True, help="work folder")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()
    for path in [arguments.gold, arguments.gate] + arguments.libs + arguments.boxes:
        if not os.path.isfile(path):
            say(f"ERROR: missing {path}")
            say("FAIL")
            return 1

    gate = os.path.join(arguments.out, "gate.v")
    strip_physical(arguments.gate, gate)
    gold_registers = register_names(arguments.gold)
    gate_registers = register_names(gate)
    renames = vnet_renames(gold_registers, 18, 43, 15)
    renamed = {old: new for old, new in renames}
    gold_mapped = {renamed.get(name, name) for name in gold_registers}
    say(f"{len(gold_registers)} registers in the synthesized netlist, {len(gate_registers)} in the ECO's, "
        f"{len(renames)} renamed")
    only_gold = sorted(gold_mapped - gate_registers)
    only_gate = sorted(gate_registers - gold_mapped)
    if only_gold or only_gate:
        say(f"ERROR: registers unmatched: {only_gold[:5]} in the synthesized netlist only, "
            f"{only_gate[:5]} in the ECO's only")
        say("FAIL")
        return 1

    sequential = [lib for lib in arguments.libs if "SEQ" in os.path.basename(lib)]
    combinational = [lib for lib in arguments.libs if lib not in sequential]
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in combinational]
    script += [f"read_liberty -lib {lib}" for lib in sequential + arguments.boxes]
    script += prepare("gold", arguments.gold, renames)
    script += prepare("gate", gate, [])
    aiger = os.path.join(arguments.out, "miter.aig")
    script += [
        "select -count gold/o:*",
        "select -count gate/o:*",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "opt_clean -purge",
        "techmap",
        "opt -fast",
        "aigmap",
        "stat",
        f"write_aiger -zinit {aiger}",
    ]
    script_file = os.path.join(arguments.out, "equiv.ys")
    with open(script_file, "w") as stream:
        stream.write("\n".join(script) + "\n")
    log_file = os.path.join(arguments.out, "equiv.log")
    say(f"running yosys, log in {log_file}")
    result = subprocess.run(["yosys", "-q", "-l", log_file, "-s", script_file],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(aiger):
        say(result.stdout[-2000:])
        say("ERROR: yosys did not write the miter")
        say("FAIL")
        return 1
    with open(log_file) as stream:
        log = stream.read()
    counts = re.findall(r"(\d+) objects", log)
    if len(counts) < 2 or counts[0] != counts[1]:
        say(f"ERROR: the netlists have different compared points: {counts}")
        say("FAIL")
        return 1
    say(f"{counts[0]} compared points (register and clock-gate inputs, block inputs, outputs), "
        f"miter written after {time.time() - start:.0f} s, proving with ABC")

    # prove the miter's one output constant zero
    abc_log = os.path.join(arguments.out, "abc.log")
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger}; print_stats; strash; iprove -v"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(abc_log, "w") as stream:
        stream.write(result.stdout)
    say(f"ABC took {time.time() - start:.0f} s in all, log in {abc_log}")
    size = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", result.stdout)
    if size:
        say(f"miter: {size.group(1)} inputs, {size.group(4)} AND nodes")
    # A miter that synthesis folded to a constant proves nothing
    if not size or int(size.group(4)) == 0:
        say("ERROR: the miter has no logic")
        say("FAIL")
        return 1
    if re.search(r"^UNSATISFIABLE", result.stdout, re.M):
        say("the miter output is proved constant 0: every compared point is equivalent")
        say("PASS")
        return 0
    say(result.stdout[-1500:])
    say("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
