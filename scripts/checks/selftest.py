#!/usr/bin/env python3
"""Each check on its bad input must fail, and for the stated reason."""

import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES_FOLDER = "tests/cases/checks"
PYTHON = sys.executable
TIMEOUT = 1800

FLAT_PARTS = ["check_flat.py", "--only", "top", "--top-module", "flat_small", "--slice-module", "flat_part",
              "--slices", "2", "--top-sdc", f"{CASES_FOLDER}/flat_small.sdc"]
FLAT_SMALL = FLAT_PARTS + ["--top-out", f"{CASES_FOLDER}/flat_small/top"]

CASES = [
    ("xreset: SRAM models that OR each write",
     ["check_xreset.py", "--sram-models", f"{CASES_FOLDER}/fakeram_or_256x64.v", f"{CASES_FOLDER}/fakeram_or_256x128.v"],
     ["vrd0_data = ", "while valid", "slice: FAIL", "top: FAIL"]),
    ("vt: netlist with 37.5% SLVT",
     ["check_vt.py", "--netlist", f"{CASES_FOLDER}/vt_slvt_heavy.v", "--top", "vt_slvt_heavy"],
     ["left out: 6 tap, fill and decap cells", "SLVT 37.5% against at most 28%: FAIL"]),
    ("util: slice floorplan at 3%",
     ["check_util.py", "--only", "slice", "--slice-db", f"{CASES_FOLDER}/util_slice_sparse.def"],
     ["utilization (cells + macros) / core = 3.0%", "FAIL (slice)"]),
    ("util: 14 um channel at the top",
     ["check_util.py", "--only", "top", "--top-db", f"{CASES_FOLDER}/util_wide_channel.def"],
     ["u_slice3 .. u_slice4: channel 14.00 um: FAIL", "FAIL (top)"]),
    ("scan: chain with a missing link",
     ["check_scan.py", "--netlist", f"{CASES_FOLDER}/scan_broken_link.v", "--top", "scan_broken_link", "--chains", "0", "1"],
     ["chain 1 is broken after u_c1_1"]),
    ("scan: flop with its scan enable tied low",
     ["check_scan.py", "--netlist", f"{CASES_FOLDER}/scan_se_tied.v", "--top", "scan_se_tied", "--chains", "0", "1"],
     ["chain 0: 4 flops, non-inverting, 0 of 96 bits wrong", "chain 1: 4 flops, inverting, 48 of 96 bits wrong",
      "shift simulation did not pass"]),
    ("scan: slice copies with a flop that never shifts",
     ["check_scan.py", "--netlist", f"{CASES_FOLDER}/scan_slice_se_tied.v", "--top", "scan_slice_se_tied",
      "--slice-netlist", f"{CASES_FOLDER}/scan_slice_se_tied.v", "--chains"] + [str(index) for index in range(16)],
     ["chains 0 to 15 are shifted through the slice netlist in each copy",
      "chain 0: 2 flops, non-inverting, 0 of 96 bits wrong", "chain 1: 2 flops, non-inverting, 49 of 96 bits wrong",
      "shift simulation did not pass"]),
    ("flat: a clock too fast for the paths through two part copies",
     FLAT_SMALL + ["--slice-out", f"{CASES_FOLDER}/flat_small/part", "--corners", "slow"],
     ["0 unannotated nets with loads", "setup WNS -214.5 ps",
      "top to slice: -158.1 ps from r_launch to u_slice0/r_first", "FAIL"]),
    ("flat: top without its fast-corner SPEF",
     FLAT_SMALL + ["--slice-out", f"{CASES_FOLDER}/flat_small/part", "--corners", "fast"],
     [f"missing {CASES_FOLDER}/flat_small/top/parasitics/FF.spef", "FAIL"]),
    ("flat: part copies without extracted nets",
     FLAT_SMALL + ["--slice-out", f"{CASES_FOLDER}/flat_small/part_unextracted", "--corners", "slow"],
     ["unannotated: u_slice0/r_first/QN", "at most 5 allowed", "FAIL"]),
    ("flat: top without its typical SPEF",
     FLAT_SMALL + ["--slice-out", f"{CASES_FOLDER}/flat_small/part", "--corners", "typ"],
     [f"missing {CASES_FOLDER}/flat_small/top/parasitics/TT.spef", "FAIL"]),
    ("flat: clock net too heavy for the slew limit at typical",
     FLAT_PARTS + ["--top-out", f"{CASES_FOLDER}/flat_small/top_heavy_clock",
                   "--slice-out", f"{CASES_FOLDER}/flat_small/part", "--corners", "typ"],
     ["clk: skew 0.1 ps over all registers", "u_slice0            1     60.8     60.8     60.8      0.1",
      "clock tree slew at 5 pins (4 register clock pins)", "5 clock tree pins over 60 ps",
      "u_slice0/r_first/CLK (DFFHQNx1_ASAP7_75t_R) 113.3 ps", "FAIL"]),
    ("clocks: slew limit below every clock pin",
     ["check_clocks.py", "--level", "clocks_small", "--db", f"{CASES_FOLDER}/clocks_small.def",
      "--sdc", f"{CASES_FOLDER}/clocks_small.sdc"],
     ["over the limit", "FAIL"]),
    ("clocks: slew within the limit at typical and over it at slow",
     ["check_clocks.py", "--level", "clocks_slow", "--db", f"{CASES_FOLDER}/clocks_slow.def",
      "--sdc", f"{CASES_FOLDER}/clocks_slow.sdc"],
     ["worst slew 56.4 ps at u_flop0/CLK (DFFHQNx1_ASAP7_75t_R): pass",
      "clocks_slow clocks_slow slow: 5 pins over the limit of 60 ps", "FAIL (clocks_slow)"]),
    ("flat: budgets from a clock arrival helper without a register list",
     FLAT_PARTS + ["--top-sdc", f"{CASES_FOLDER}/flat_helper_unknown.sdc", "--top-out", f"{CASES_FOLDER}/flat_small/top",
                   "--slice-out", f"{CASES_FOLDER}/flat_small/part", "--corners", "slow"],
     ["no register list to narrow", "FAIL"]),
    ("eco-frozen: exceptions of an earlier layout",
     ["eco_frozen.py", f"{CASES_FOLDER}/eco_frozen_function.log", f"{CASES_FOLDER}/eco_frozen_stale.toml"],
     ["not listed: _36727_", "listed but not replaced: _36728_", "FAIL"]),
    ("eco-count: 210 cells moved, resized, removed or added",
     ["eco_count.py", f"{CASES_FOLDER}/eco_count_base.def", f"{CASES_FOLDER}/eco_count_changed.def"],
     ["added: 10", "removed: 20", "resized: 30", "moved: 150", "210 cells changed in all, at most 200: FAIL"]),
]

# Cases that read the top's whole signoff run in build/signoff, which only
# make signoff has
SIGNOFF_CASES = [
    ("ir: one bump a rail, at the die's corner",
     ["check_ir.py", "--sources", f"{CASES_FOLDER}/ir_corner_bumps.toml", "--out", "build/checks/ir_selftest"],
     ["VDD: solving with 1 feed points", "VDD: worst", "VSS: worst", "FAIL (VDD, VSS)"]),
]


def main():
    cases = CASES + (SIGNOFF_CASES if "--signoff" in sys.argv[1:] else [])
    failures = 0
    for title, command, expected in cases:
        print(f"checks-selftest: {title}", flush=True)
        script = os.path.join(REPO, "scripts", "checks", command[0])
        try:
            result = subprocess.run([PYTHON, script] + command[1:], capture_output=True, text=True,
                                    timeout=TIMEOUT, cwd=REPO)
        except subprocess.TimeoutExpired:
            print(f"checks-selftest:   timed out after {TIMEOUT} s: FAIL", flush=True)
            failures += 1
            continue
        output = result.stdout + result.stderr
        missing = [text for text in expected if text not in output]
        if result.returncode == 0:
            print("checks-selftest:   the check passed on its bad input: FAIL", flush=True)
            failures += 1
        elif missing:
            print(f"checks-selftest:   failed, but without: {'; '.join(missing)}: FAIL", flush=True)
            for line in output.splitlines()[-10:]:
                print(f"    {line}", flush=True)
            failures += 1
        else:
            last = [line for line in output.splitlines() if line.strip()][-1]
            print(f"checks-selftest:   failed as expected ({last.strip()})", flush=True)

    if failures:
        print(f"checks-selftest: FAIL ({failures} of {len(cases)} cases)", flush=True)
        return 1
    print(f"checks-selftest: PASS ({len(cases)} cases)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
