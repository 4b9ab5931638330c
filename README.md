# Baboon-ADF

Baboon-ADF is the secure-domain admission filter of an 800G NIC. It takes packet
headers from the two 400G receive parsers, looks up each header's job and virtual
network in a four-way SEC-DED-protected domain table and the target endpoint's
domain bitmap, and returns a 16-bit verdict per header to receive DMA, in each
port's order. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts as two
levels: the lookup slice `adf_slice` (five SRAMs), hardened once and placed eight
times, and the top `baboon_adf`, which holds the ingress ports, the 18-entry issue
window, dispatch, two reorder buffers, maintenance and the register port.

![Routed top](runs/baboon_adf_routed.png)

The routed top of run r14 after its threshold-voltage round (runs/baboon_adf_r14.rst),
drawn by flow/common/save_picture.tcl with the supply nets hidden: the eight slices
in rose, the receive packet buffer's quarter in purple, the top's logic between the
slices at the inner corner of the L, and the slices' clock trunk along the bottom
band and up the channels. runs/adf_slice_routed.png shows the routed slice,
runs/baboon_adf_eco_routed.png the ECO revision's layout, and
runs/baboon_adf_vdd_drop.png the top's VDD drop from the project's IR check, on a
scale from 0 to the 1.75% limit, all of run r14.

This commit is not a release, and it is not signed off. Release 1.0 was `be2add5`.
Since then two top units' RTL changed (the maintenance reservation at a count of
16, and the register operands held through a register reset; the specification,
section RTL freeze), and the ECO revision moves a drain point when a vnet-7 header
is written into the window (the specification, section ECO revision).

The slice gives SIGNOFF PASS. Neither revision of the top is signed off, and no
signed-off layout of the top holds the three mends above: the register operands
held through a register reset, the maintenance reservation, and the ECO
revision's drain point. The last finished layout of the top is run r14's (stage
inputs of commit `9eee4d6`), which holds them but missed the clock-tree slew
limit at SS and failed signoff's rtl check. The top's synthesis now keeps the
issue window's busy counts in the RTL's order, so that the rtl check pairs the
netlist's registers with the RTL's, and its global route repairs the clock nets
for slew at SS. Both change the top's layout, which `make signoff` on a clean
clone has routed (runs r17 and r18, runs/baboon_adf_r18.rst) but not taken
through its timing ECO rounds or judged. The top's figures in the table are therefore those
of run r14, or those that later runs reached before the judged layout, and each
row names its run. The IR drop that signoff reads at the top stays open on its
'tool:' row in signoff/pending, with the project's IR check standing in.

## Targets against measured results

Figures come from run r14 (runs/baboon_adf_r14.rst), whose stage inputs are those
of commit `9eee4d6`: each level's signoff run and the project's checks on the base
top's layout of variant `eco_vt`, and the ECO revision's signoff run, count, proof
and own checks on variant `eco_rev`. The slice's layout is the same at this commit
(runs r15 to r18 repeat its figures). A row that names run r15 or r17 gives
this commit's top at the stage that it names (r15 to r18 agree to the line up
to the global route); a row that names run r4 (runs/baboon_adf_r4.rst) or CI
says so. Figures that involve the SRAMs rest on the typical-only fakeram Liberty
with a 10% derate and are estimates.

| Target (the specification's) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained verdict rate, uniformly hashed traffic | at least 1.6 per cycle | 1.6355 (RTL, workload run) on both revisions; model 1.645 | signoff bench and goals, r14; the model and the ECO bench in CI | met on RTL |
| Latency without conflicts | at most 12 cycles | 10 cycles, both revisions | signoff goals, r14 | met on RTL |
| Grant sequence against the reference model | cycle for cycle | 8 traces (2 with register commands), 0 mismatching cycles, both revisions | bench run `grant_seq`, signoff bench of r14 and CI | met on RTL |
| Outline (die area) | at most 178,400 um2 | 178,320 um2 (422.28 um square) | signoff goals, r14 and CI | met |
| Setup at 1,111 ps, SS, 5% OCV, slice | slack at least 0 | +113.9 ps routed, both modes | slice signoff runs, r14, r15, r16 and r17 (release run r12, the same layout figures) | signed off (slice level) |
| Setup at 1,111 ps, SS, 5% OCV, top | slack at least 0 | +18.9 ps at SS (u_issue.g_entry[14].stored_slice[6] to u_issue.grant_b[30]), +150.2 ps at TT | top signoff run, r14 | met |
| Hold at SS, TT and FF | slack at least 0 | slice +38.8 / +30.8 / +18.8 ps; top +25.0 / +16.4 / +9.2 ps (reg_wdata[30] into u_regport.g_staging[7].value[30] at FF) | signoff runs and `make check-flat`, r14 | met |
| Slew at SS | at most 320 ps | 0 pins over, worst 308.9 ps at _36788_/Y | top signoff run, r14 | met |
| Flat timing across both levels | slack at least 0, clock-tree slew at most 60 ps at every corner | setup +18.9 ps SS and hold +9.2 ps FF, as signoff; clock-tree slew 87.6 ps at SS (74.9 ps at TT) at clkbuf_leaf_0_core_clk/A, over | `make check-flat`, r14 | open (clock-tree slew) |
| Clock-pin slew at TT (register clock pins) | at most 60 ps | slice 26.8 ps; top 50.4 ps (u_ingress0.landing_second[7]) | signoff clocks and `make check-flat`, r14 | met |
| Clock slew at every tree pin, every corner | at most 60 ps | slice 58.6 ps at SS (sram_clock_3_buffer/Y); top at SS 87.6 ps at clkbuf_leaf_0_core_clk/A (wire8158, a BUFx4f, over about 150 um of routed wire), 62.1 ps at slice_trunk_119_pins/A and 60.2 ps at clkbuf_2_3_1_core_clk_regs/A, 4 pins over; r15's, r16's and r17's global route after the repair (estimate at SS): at most 40.9 ps over every clock net; r17's routed base before the timing ECO rounds (flow's SPEF): 40.4 ps at SS, 37.4 at FF, 37.6 at TT at u_ingress0.landing_first[15]'s clock pin, pass; r19's judged layout (stage inputs of `6dd8d59`, every wire drawn again by the first timing ECO round): 88.2 ps at SS, 86.2 at TT, 86.0 at FF at u_ingress1.port_arrival[2]'s clock pin (net8280), 4 pins over, fail | `make check-clocks`, r14; r17 on the routed base (check_clocks.py by hand); r19 | open (this commit's layout not yet measured) |
| Port registers against the mean clock arrival | within 5% of the period (55.5 ps) | slice and top pass | signoff clocks, r14 (figures not read out) | met |
| Uncertainty 33 ps setup, 8 ps hold; port budgets 440 / 550 / 2,250 ps | as stated | in the SDCs; signoff sdc and constrained pass at both levels | signoff runs, r14 | met |
| SLVT share | at most 28% of cells | slice 0.5%, top 11.3% | `make check-vt`, r14 | met |
| Slice starting utilization | 53% | 52.9% | `make check-util`, r14 | met |
| Channels between slices | at most 12 um | 10.8 um | `make check-util`, r14 | met |
| Static IR drop per rail, slice | 0.25% | 0.144% | slice signoff ir, r14 | met |
| Static IR drop per rail, top | 1.75% | signoff: 1.97% VDD / 2.06% VSS at the slices' single nodes (the same on every run since r6, r14 included); check-ir, with each slice's current at its via landings, 0.675% VDD / 0.822% VSS (top cells; slices at most 0.33%), pass | top signoff runs and `make check-ir`, r14 | open (pending, 'tool:'); the top's cells met |
| Cells | slice 10,000 and top 30,000 at most | slice 4,993; top 21,625 synthesized | signoff size, r14 | met |
| Coverage | 90% of lines and branches | both levels pass | signoff coverage, r14 (figures not read out) | met |
| Mutants | 26 of 30 and 14 of 20 | both levels pass | signoff mutants, r14 | met |
| Scan shift through every chain | no mismatch | slice 2 chains, top 20 chains (16 through the slice netlists) | `make check-scan`, r14 | met |
| Reset with four-state simulation | no unknown control output | slice and top pass, and the ECO revision's patched RTL | `make check-xreset`, r14 | met |
| Register operands while the core can still take the request | no change | no change in any issue-check run, both revisions; `reset_take` wrote the entry in every trial whose take edge followed the register reset's first edge by less than a core cycle (2 of 13 trials at 1.111 ns, 10 of 13 at 20 ns) | `make issue-check`, `make eco-issue-check` (RTL), CI | met on RTL |
| ECO revision: teardown with a vnet-7 header of the job in a stalled port's landing queue behind held headers | completes, no deadlock | acknowledged 16 and 15 cycles after DMA resumes (case 11, on each port) | `make eco-issue-check` (RTL), CI | met on RTL |
| DRC, LVS, equivalence, gate simulation | no error | both levels pass | signoff runs, r14 | met |
| Netlist against the RTL, top | matches | r14: signoff rtl failed on 46 registers (62 at the ECO revision), with busy_count's flops named by bit before slice; r15, placed base (3_place): rtl passes, 4,095 of 4,103 next states proved and the other 8 (bits of u_regport.g_staging[2].value) with no difference in 64 random runs of 20,000 cycles; r17, routed base before the timing ECO rounds (6_final): rtl passes with the same counts; r19, the judged layout after the three rounds (stage inputs of `6dd8d59`): rtl passes, 7 of 7 items | signoff rtl, r14; r15 at placement; r17 on the routed base (`--only rtl`); r19 | open (this commit's layout not yet judged) |
| Power at 1.111 ns, workload | reported | slice 22.2 mW; top 185.4 mW with the slices (estimate) | signoff power, r14 | reported |
| ECO revision: cells added, removed, resized or moved | at most 200 | 154 (145 added, 9 resized) | `make eco-count`, r14 | met |
| ECO revision: netlist against the patched RTL | equivalent | proved (miter constant 0); signoff equiv passes | `make eco-rev-equiv` and signoff equiv, r14 | met |
| ECO revision: setup, hold and slew | as the base | setup +7.5 ps at SS (u_ingress0.landing_count[0] to u_maint.drained[0]), +148.6 ps at TT; hold +24.6 / +16.0 / +9.8 ps (u_ingress1.port_job[15] to landing_second[48]); slew 0 pins over, worst 308.1 ps at the base's _36788_/Y | ECO signoff run, r14 | met |
| ECO revision: sign-off | SIGNOFF PASS like the base | SIGNOFF FAIL, 28 passed, on record alone (wire length 369,415 um against r13's 356,933; written again with `--record --only routing`); rtl (62 registers) and ir open on their then 'tool:' rows | ECO signoff run, r14 | open (pending, 'tool:') |
| ECO revision: own checks | pass | xreset, scan (20 chains), vt (SLVT 11.5%), util and ir (0.675% / 0.822%) pass; flat meets setup +7.5 ps SS and hold +9.8 ps FF; clocks and flat fail on the base's clock net (74.8 ps at TT at clkbuf_leaf_0_core_clk/A, over 60 ps at SS too) | `make checks-eco-rev`, r14 | open (clock-tree slew) |

## Status

Not a release, and not signed off (the open items below). Release 1.0 was `be2add5`.

Closed: the specification, interface and integration notes (doc/), the reference
model, the RTL of both levels, frozen at commit `f62a51d` with three changes after
freeze (`3407c44`, an assertion guard; `28eeb8e` and `0097e95`, the maintenance
reservation and the register operands through a register reset; the
specification, section RTL freeze), the testbenches with coverage and mutants, the
constraints of both modes, the floorplans, the power grid and bump pads, scan,
routing and GDS of both levels, the slice's sign-off (SIGNOFF PASS), and at the
top setup, hold, slew, port skew, DRC, LVS, equivalence with the synthesis, gate
simulation and flat timing of setup and hold (run r14, make signoff's steps on a
clean clone). The functional ECO revision of the window-write move changes 154
cells of the 200 allowed, keeps the clock tree and the base's placement but for
its three folded gates (signoff frozen), and is proved against the patched RTL.
The hand-off views of both revisions are written from r14's layouts.

Open, each with its row in signoff/pending where signoff judges it:

- The top's layout from this commit's stage inputs is unfinished, and `make
  signoff` has not yet run through on it. The timing ECO rounds now route in
  OpenROAD sessions of their own (`dfdf9be`, `0ab3b09`): a detailed route
  after a stopped one in the same session carried the stopped route's
  violations, which it never checked again, and that was r18's stall at 4,835.
  The first round's route of part of the layout stopped at pins of kept nets
  without an access point (DRT-1231) on r2, r6, r17 and r18. On run r19
  (runs/baboon_adf_r19.rst, `6dd8d59`) the round routed every net again, the
  clock nets too, with no violation, and `make signoff` went through the three
  rounds to signoff's judgement of the base: SIGNOFF FAIL, 28 passed, slack
  met at every corner (setup +5.69 ps at SS, hold +0.013 ps at FF), clocks
  failed at four register clock pins of net8280 (86.2 ps at TT against 60),
  which the route had drawn three and a half times as long, record failed on
  wire length, ir open on its 'tool:' rows. `9774a2f` keeps the clock nets'
  wires in that route; on run r20 (runs/baboon_adf_r20.rst, `9774a2f`) the
  round's route ended with no violation and no stop, the flow's final report
  read setup +6.66 ps and hold +0.34 ps, and `check_clocks.py` on that layout
  (flow's SPEF) passed at every corner, worst 42.1 ps at SS. r20 had not
  reached signoff when this was written. The ECO revision of these layouts has
  not been built, so neither revision of this commit's top is judged; the top's
  figures in the table are r14's.
- Clock-tree slew at the top. On r14 four tree pins read over 60 ps at SS, so
  `make check-clocks` and `make check-flat` fail on both revisions (register
  clock pins read at most 50.4 ps at TT, and signoff's clocks check passes). The
  global route now repairs every clock net for slew at SS (the specification,
  section Floorplan and clocking). On r15's, r16's and r17's global route it sized up 11
  clock buffers and added 44, and a new session on the stage's database reads at most
  40.9 ps at SS over every clock net (r14's global route: 112.3 ps at net8157).
  On r17's routed base, before the timing ECO rounds, `check_clocks.py` reads at
  most 40.4 ps at SS with the flow's SPEF and passes at every corner; the judged
  layout, after the rounds, is not yet checked. The trunk's new repeaters clock slices 3 and 4 137 and 140 ps after
  the top's register mean at SS (58 and 66 ps on r14), which setup and hold meet
  on the global route; the extracted timing is not yet known.
- The netlist against the RTL. On r14 signoff's rtl check failed on 46 registers
  at the base and 62 at the ECO revision, because synthesis merged `busy_count`'s
  eight words and named its flops by bit before slice. With this commit's
  synthesis the check passes on r15's placed base and on r17's routed base before
  the timing ECO rounds (4,095 of 4,103 next states proved, the other 8 with no
  difference over signoff's random runs). The final netlists of both revisions,
  after the timing ECO rounds, are not yet judged.
- IR drop at the top in signoff's analysis, in both revisions: 1.97% and 2.06% at
  the slices' single nodes, against 1.75%, on every run since r6, r14 included,
  with signoff 1.6d. The rows are marked 'tool:': the analysis puts each slice's
  whole current on the middle of the slice's own M5 pin strips
  (runs/baboon_adf_r3.rst). The project's check-ir stands in and passes (0.675% /
  0.822% on r14). Under `--release` the open rows fail, so no release run was
  made on r14, and neither revision is signed off.
- The frozen exceptions in signoff/baboon_adf_eco.toml name r14's three replaced
  gates. The ECO script picks the gates it replaces from the base's final
  layout, so a new base can give it others; `make signoff` then stops before the
  ECO revision's signoff run until the list is set for that layout
  (`make eco-frozen-check` prints it).
- The margins are thin: setup meets by 7.5 ps at the ECO revision, on a path
  through the patch (u_ingress0.landing_count[0] to u_maint.drained[0]), after
  six Vt swaps of base cells beside the patch's taps; hold at FF by 9.2 ps at the
  base and 9.8 ps at the ECO revision; slew at SS by 11.1 ps (308.9 ps at
  _36788_/Y). The timing ECO rounds and the ECO stages time both corners in one
  session and read the port paths' hold differently from signoff's FF run (r14:
  -0.92 ps at ing0_hdr[38] into u_ingress0.port_vnet[2] in the flow's final
  report of both revisions, where signoff's worst hold at FF is +9.2 ps and
  +9.8 ps); the port budgets then count from another register nearest the mean
  clock arrival (runs/baboon_adf_r13.rst).
- The ECO script's proof of its taps runs yosys on every candidate net and took
  about 7 minutes on r14; a net that it can't prove stops the script, so a base
  whose synthesis merges a term into a larger gate needs the script extended.
  The ECO's detailed route took 105 minutes at 12 threads, most of the revision's
  build time.
- A rebuild does not repeat the top's layout exactly. The post-tree repair clones
  two gates, and on runs r7, r10 and r12 (clean clones, 12 threads) their nets and
  instances took their names and database order differently, though the tree
  step's DEF is the same, and detailed routing then parts. Runs r16 to r18 (the
  same stage inputs up to the route but for a log line of the tree step, 12
  threads, three machines) agree to the line
  through the global route, and their detailed routes part in the first pass. Each rebuild's
  layout must be judged again; the slice's figures repeated exactly on r12 and r14.
- The register crossing's assertion and `reset_take` run only in the issue-check
  build, on RTL. Signoff's bench does not run `reset_take`, and no netlist is
  checked for the crossing. `reset_take` requires the entry only where the take
  edge follows the reset's first edge by less than one core cycle, from take edges
  that it predicts without metastability; a take up to two cycles after it may
  write or not. A cleared operand bundle is op 0, which writes nothing, so further
  from the reset the old fault looked like no take at all and only the assertion
  sees it.
- Case 11 places the held headers about 120 cycles into the drain by a count from
  the COMMAND request, since the drain's start is not seen at the ports. It checks
  that the other port is not ready before DMA resumes, but not that the vnet-7
  header is still outside the window.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the locked limits, the design description, the testbenches and coverage
of both levels with `signoff` (with mutants), the reference model and its traces,
and the issue window's and the register crossing's assertions on both revisions. It
takes the slice through placement with the floorplan check and signoff's placement,
macro and supply checks, writes the slice's views, synthesizes and places the top,
and judges the top's bench and goals, the outline among them, on the placed top for both revisions. It runs
`signoff --early` on both levels and the project's own checks that need no routed
database, each with its bad input. It takes about 19 minutes on 15 cores and ends
with a line `ci: N passed, N failed`.

`make signoff` is the full pass: both levels to GDS, the top's post-route timing
ECO, a `signoff run` of each, the project's own checks on the final databases (with
flat timing and the IR check) and the hand-off views, then the same for the
functional ECO revision's top, built from the base's final database. The targets are listed under Make targets below, and `make help` prints them.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | the project's SRAM models (a write replaces the stored word) |
| tb/ | self-checking testbenches of the top and the slice |
| model/ | the cycle-accurate reference model, its rate and depth runs, the trace generator |
| tests/cases/ | inputs written by the project: port traces and bad inputs for the checks |
| constraints/ | SDC per level and mode (`func`, `shift`) |
| flow/ | ORFS settings and Tcl hooks per level, scan insertion and stitching |
| eco/ | the functional ECO's patches, which `make eco-source` applies in name order; eco/release_1.0/ keeps release 1.0's accept-time patch and ECO script, which run at commit `be2add5` and are outside the build and CI |
| scripts/ | the floorplan check, the project's own checks, CI |
| signoff/ | sign-off configurations; `*.limits.toml` are the specification's limits |
| designs/ | the design descriptions that `signoff` reads |
| doc/ | specification, interface, design review (reStructuredText) |
| runs/ | the runs table, run records and layout pictures |

## Building

Both levels are built with OpenROAD-flow-scripts in six stages (synth, floorplan,
place, cts, route and finish), the slice in build/adf_slice and the top in
build/baboon_adf. The top reads the slice's LEF and Liberty from
build/adf_slice/views, so you build the slice and its views first:

    make slice-finish
    make slice-views SLICE_VIEW_SOURCE=6_final
    make top-finish

A stage is rebuilt when the content of one of its inputs changes, never because of
a file's date. This matters because a fresh checkout gives every file a new date
while build/ may survive from an earlier one. Before each stage, make hashes the
stage's inputs together with the previous stage's stamp (scripts/stage_stamp.py) and
compares the result with the stamp kept in build/LEVEL/stamps/. When they differ,
or the stage's database is missing, the stage and every later one are cleared and
rebuilt, and make prints which inputs changed. When they match, the stage is not
touched. A missing input file stops make with an error.

| Stage | Inputs hashed, besides the previous stage's stamp |
|---|---|
| synth | config.mk, the RTL files, the SDC, the slice's LEF and Liberty and flow/baboon_adf/synth.tcl (top only) |
| floorplan | floorplan hooks (`FOOTPRINT_TCL`, `MACRO_PLACEMENT_TCL`, `PDN_TCL`, `POST_FLOORPLAN_TCL` and the like) and `FASTROUTE_TCL` |
| place | placement hooks (`POST_GLOBAL_PLACE_TCL`, `POST_DETAIL_PLACE_TCL` and the like) |
| cts | `PRE_CTS_TCL`, `POST_CTS_TCL` |
| route | global and detailed routing hooks (the top's clock slew repair, flow/baboon_adf/clock_slew.tcl, among them) |
| finish | fill and final report hooks |
| views (slice) | flow/common/write_views.tcl and `SLICE_VIEW_SOURCE` |

A hook belongs to the stage that ORFS gives its variable in
`$FLOW_HOME/scripts/variables.yaml`, and every project file that a hook or an SDC
sources (flow/scan/, flow/common/) counts with that stage. Platform files are not
hashed. Note that config.mk belongs to synth, so any change in it rebuilds the whole
level.

To build somewhere other than build/, set `WORK_ROOT`, for example
`make slice-place WORK_ROOT=build/trial NUM_CORES=4`. The signoff configurations read
only build/.

`make signoff` (scripts/make_signoff.sh) rebuilds what has changed of both levels
to GDS, writes the slice's views from the routed slice, and runs the top's
post-route timing ECO in two stamped stages: `make top-eco` (flow variant `eco`) and
its last round, `make top-eco-final` (variant `eco_final`), and then a
threshold-voltage round, `make top-eco-vt` (variant `eco_vt`), whose layout is judged.
The slice's `signoff run` goes on beside the top's flow, at `SLICE_JOBS` (3) jobs.
Once the top's last round is done, two branches run side by side. The base branch
compares the bump feed points with the top's floorplan (`make bumps-check`), runs
`signoff run` on the top at `TOP_JOBS` (4), whose levels check reads the slice's run,
the project's own checks with `CHECKS_TOP=--require-top`, and the hand-off views.
The ECO branch builds the ECO revision's top (`make top-eco-rev`, variant `eco_rev`,
whose two last stages, `make top-eco-rev-slew` and `make top-eco-rev-timing`, buffer
the patch's loads of a net still over 315 ps of slew after routing and repair setup
by Vt swaps, each failing on a pin over the 320 ps limit), counts the
cells that it changed (`make eco-count`, at most 200), proves it against the patched
RTL (`make eco-rev-equiv`), checks the frozen exceptions of signoff/baboon_adf_eco.toml against the base gates that the ECO script replaced (`make eco-frozen-check`, which prints the list that the layout needs; the signoff run starts only if it passes), runs `signoff run` on signoff/baboon_adf_eco.toml at
`ECO_JOBS` (8), the own checks on it (`make checks-eco-rev`) and its hand-off
(`make handoff-eco-rev`). The two branches share no folder. Each step's output goes
to a log in build/signoff/logs/, and the console shows when each step started and
ended. A failing build step stops its branch. The signoff runs, the checks and the
hand-off run even after one of them fails, and make then fails at the end, naming
them; a verdict of SIGNOFF OPEN exits 0. Each level's verdict is the last line of
its log, and the script prints them at the end. A route of the top or of the ECO revision peaks at about 25 GB, so run no other
large job beside one; for that reason the base branch holds its own checks until
the revision's route has ended. Each step's duration on a run is in that run's
record in runs/.

The hand-off views of each level are collected in build/handoff/LEVEL/ by
`make handoff`, after a signoff run of that level:

| File | Source |
|---|---|
| LEVEL.gds | ORFS 6_final.gds (the top's of variant `eco_vt`) |
| LEVEL.lef, LEVEL_CORNER.lib | views from 6_final (slow, fast, typ), one session per corner, from the functional SDC without its driving cells |
| LEVEL.v, LEVEL_synth.v | ORFS 6_final.v and the synthesized 1_2_yosys.v |
| LEVEL_CORNER.spef | build/signoff/LEVEL/parasitics/ |
| LEVEL.func.sdc, LEVEL.shift.sdc | constraints/ |

## Make targets

| Target | Does |
|---|---|
| `make ci` | the landing checks |
| `make signoff` | both levels to GDS, `signoff run` of each, the project's own checks, hand-off, then the ECO revision's top, count, proof, `signoff run`, checks and hand-off |
| `make slice-synth` ... `make slice-finish` | the slice up to that stage (synth, floorplan, place, cts, route, finish) |
| `make slice-gp` | the slice's global placement on a current floorplan |
| `make slice-views` | the slice's LEF and Liberty per corner, from `SLICE_VIEW_SOURCE` (3_place or 6_final) |
| `make top-synth` ... `make top-finish` | the top up to that stage, reading the slice's views |
| `make top-gp` | the top's global placement on a current floorplan |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff/ |
| `make top-eco` | the top's post-route timing ECO (variant `eco`, flow/baboon_adf/eco.tcl) on the parasitics that signoff extracts from the routed base |
| `make top-eco-final` | the last round (variant `eco_final`, flow/baboon_adf/eco_final.tcl) on signoff's parasitics of the `eco` layout: late port registers, drivers and long wires over 315 ps, setup and hold misses |
| `make top-eco-vt` | the threshold-voltage round (variant `eco_vt`, flow/baboon_adf/eco_vt.tcl) on signoff's parasitics of the `eco_final` layout: the clock-buffer loads of a clock net over 57 ps swapped to RVT, then cells on paths under 5 ps of setup slack swapped to SLVT, no wire changed; signoff, the checks, the hand-off and the ECO revision take its result |
| `make bumps`, `make bumps-check` | write or compare signoff/baboon_adf.bumps.toml, the supply bump feed points, from the top's floorplan |
| `make eco-source`, `make eco-bench` | the functional ECO revision: the patches of eco/ applied to a copy in build/eco, and its bench and goals |
| `make top-eco-rev`, `make eco-count`, `make eco-rev-equiv`, `make eco-frozen-check` | the ECO revision's top (variant `eco_rev`) patched from the base's final database, with its slew repair stage (`make top-eco-rev-slew`, flow/baboon_adf/eco_slew.tcl) and setup repair stage (`make top-eco-rev-timing`), the cells it changed (at most 200), its netlist against the patched RTL, and the frozen exceptions in signoff/baboon_adf_eco.toml against the base gates that the ECO script replaced |
| `make checks-eco-rev`, `make handoff-eco-rev`, `make handoff-all` | the own checks on the ECO revision (build/checks/eco_rev), its hand-off views (build/handoff/baboon_adf_eco), both revisions' hand-off |
| `make release` | `signoff run --release` of the slice, the top and the ECO revision, after `make signoff`, each in build/signoff/release/ |
| `make issue-check`, `make eco-issue-check` | the bound assertions of the issue window (tb/adf_issue_check.sv) and the register crossing (tb/adf_crossing_check.sv) on the RTL of each revision, in the bench runs of `ISSUE_CHECK_RUNS` |
| `make bench`, `make coverage`, `make mutants` | signoff's function checks at both levels |
| `make early` | `signoff run --early` on both levels |
| `make checks`, `make check-floorplan` | the project's own checks (reset, Vt share, utilization, scan shift, clock tree, flat timing, IR with the slices' current at their pins) |
| `make model`, `make traces` | the reference model's checks and the port traces |
| `make clean-slice`, `make clean-top` | remove a level's build and stamps |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.11.
`scripts/install.sh` installs the Debian packages that the scripts use and checks
that the EDA tools of the machine image are present.
