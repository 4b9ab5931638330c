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

The routed top of run r11 after its threshold-voltage round (runs/baboon_adf_r11.rst),
drawn by flow/common/save_picture.tcl with the supply nets hidden: the eight slices
in rose, the receive packet buffer's quarter in purple, the top's logic between the
slices at the inner corner of the L, and the slices' clock trunk along the bottom
band and up the channels. runs/adf_slice_routed.png shows the routed slice,
runs/baboon_adf_eco_routed.png the ECO revision's layout of run r11, and
runs/baboon_adf_vdd_drop.png the top's VDD drop from the project's IR check (run
r11), on a scale from 0 to the 1.75% limit.

The design is not signed off, and release 1.0 is not called. The figures come
from two runs. Run r10 (runs/baboon_adf_r10.rst) is `make signoff` on a clean clone
of `9ba9b03` with an empty build folder and the specification's lock compared,
moved during the run to `4538477` (an open net that the timing ECO left after a pin
swap) and to `69e1f8c` (a threshold-voltage round after the last ECO round), with
the stamps keeping every stage whose inputs had not changed. Run r11 (runs/baboon_adf_r11.rst) is `make signoff` on a
clone of `6fc30a5`, whose threshold-voltage round also swaps the loads of a clock
net near the clock-slew limit to RVT, begun from a copy of r10's build folder, so
that only that round and the judging ran again; the stage inputs of this commit
are those of `6fc30a5`. Each configuration's release run (`signoff run --release`)
was made on r11's layouts. The slice gives SIGNOFF PASS on both runs, and under the
release bars on both. The base top and the functional ECO revision pass every signoff
check but one, static IR drop, whose row stays 'tool:': signoff 1.6d puts each
slice's whole current on one node (1.97% VDD and 2.06% VSS there, against 1.75%),
while the project's IR check, with each slice's current at its via landings,
passes (0.67% and 0.71%). Each top therefore gives SIGNOFF OPEN, and SIGNOFF FAIL
under the release bars (r10 and r11), on that row alone. Every own check passes on both
revisions (r11); on r10 the ECO revision's clock-tree slew at TT had read 60.1 ps,
against 60 ps. A whole `make signoff` from a clean clone of this commit was not
run; by r10's stage times it takes about six and a half hours. The table gives
what is measured and what is still open; every open item that signoff judges
stands in signoff/pending with its cause.

## Targets against measured results

Figures come from run r11 (runs/baboon_adf_r11.rst): each level's signoff run in
make signoff and the project's checks, on the base top's layout of variant
`eco_vt` and the ECO revision's of variant `eco_rev`, and the release runs
(`signoff run --release`, each in its own folder) on r11's layouts, unless a row
names run r4
(runs/baboon_adf_r4.rst) or CI. Figures that involve the SRAMs rest on the typical-only
fakeram Liberty with a 10% derate and are estimates.

| Target (the specification's) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained verdict rate, uniformly hashed traffic | at least 1.6 per cycle | 1.6355 (RTL, workload run) on both revisions; model 1.645 | signoff bench and goals, r11; the model and the ECO bench in CI | met on RTL |
| Latency without conflicts | at most 12 cycles | 10 cycles, both revisions | signoff goals, r11 | met on RTL |
| Grant sequence against the reference model | cycle for cycle | 6 traces, 0 mismatching cycles, both revisions | bench run `grant_seq`, r4 and CI | met on RTL |
| Outline (die area) | at most 178,400 um2 | 178,320 um2 (422.28 um square) | signoff goals, r11 and CI | met |
| Setup at 1,111 ps, SS, 5% OCV, slice | slack at least 0 | +113.9 ps routed, both modes | slice signoff and release runs, r10 and r11 | signed off (slice level) |
| Setup at 1,111 ps, SS, 5% OCV, top | slack at least 0 | +5.1 ps at SS (u_maint.command_start to u_maint.operand[18]), +183.1 ps at TT; the last ECO round left -1.0 ps, which the threshold-voltage round's one SLVT swap closed (r10) | top signoff run, r11 (`6fc30a5`) | met |
| Hold at SS, TT and FF | slack at least 0 | slice +38.8 / +30.8 / +18.8 ps; top +17.5 / +18.9 / +7.8 ps (ing0_hdr[60] into u_ingress0.port_job[20]) | signoff runs, r11 | met |
| Slew at SS | at most 320 ps | 0 pins over, worst 307.6 ps at _37196_/Y | top signoff run, r11 | met |
| Flat timing across both levels | slack at least 0 | setup +5.1 ps SS and hold +7.8 ps FF, as signoff; shift mode met | `make check-flat`, r11 | met |
| Clock-pin slew at TT (register clock pins) | at most 60 ps | slice 26.8 ps; top 35.9 ps | signoff clocks, r11 | met |
| Clock slew at every tree pin, TT | at most 60 ps | slice 39.6 ps; top 58.2 ps at clkbuf_leaf_4_core_clk/A, 0 pins over (r10: 59.9 ps, before its nine leaves were set to RVT) | `make check-clocks`, r11 | met |
| Port registers against the mean clock arrival | within 5% of the period (55.5 ps) | slice 32.0 ps; top 31.0 ps at SS (u_rob0.filled[15]), 0 of 399 over | signoff clocks, r11 | met |
| Uncertainty 33 ps setup, 8 ps hold; port budgets 440 / 550 / 2,250 ps | as stated | in the SDCs; signoff sdc and constrained pass at both levels | signoff runs, r11 | met |
| SLVT share | at most 28% of cells | slice 0.5%, top 10.5% | `make check-vt`, r11 | met |
| Slice starting utilization | 53% | 52.9% | `make check-util`, r11 | met |
| Channels between slices | at most 12 um | 10.8 um | `make check-util`, r11 | met |
| Static IR drop per rail, slice | 0.25% | 0.144% | slice signoff ir, r11 | met |
| Static IR drop per rail, top | 1.75% | signoff: 1.97% VDD / 2.06% VSS at the slices' single nodes (the same on r6, r7, r9, r10 and r11, and in the release runs of r10 and r11); check-ir, with each slice's current at its via landings, 0.67% VDD / 0.71% VSS (top cells; slices at most 0.38%), pass | top signoff and release runs and `make check-ir`, r10 and r11 | open (pending, 'tool:'); the top's cells met |
| Cells | slice 10,000 and top 30,000 at most | slice 4,993; top 22,269 synthesized (18,855 logic cells) | signoff size, r11 | met |
| Coverage | 90% of lines and branches | slice 100% / 100%; top 100% of lines, 98.6% of branches | signoff coverage, r11 | met |
| Mutants | 26 of 30 and 14 of 20 | both levels pass (top 90% and 90% of control) | signoff mutants, r11 | met |
| Scan shift through every chain | no mismatch | slice 2 chains, top 20 chains (16 through the slice netlists) | `make check-scan`, r11 | met |
| Reset with four-state simulation | no unknown control output | slice and top pass, and the ECO revision's patched RTL | `make check-xreset`, r11 | met |
| DRC, LVS, equivalence, gate simulation | no error | both levels pass | signoff runs, r11 | met |
| Power at 1.111 ns, workload | reported | slice 22.2 mW; top 185.3 mW with the slices (estimate) | signoff power, r11 | reported |
| ECO revision: cells added, removed, resized or moved | at most 200 | 199 (177 added, 22 resized), as on r10 | `make eco-count`, r11 | met |
| ECO revision: netlist against the patched RTL | equivalent | proved (miter constant 0); signoff equiv passes | `make eco-rev-equiv` and signoff equiv, r11 | met |
| ECO revision: setup, hold and slew | as the base | setup +3.2 ps at SS (u_maint.command_start to u_maint.operand[18]), +177.7 ps at TT; hold +12.9 / +7.6 / +2.2 ps (ing1_hdr[63] into u_ingress1.port_job[23]); slew 0 pins over, worst 308.2 ps | ECO signoff run, r11 | met |
| ECO revision: sign-off | SIGNOFF PASS like the base | SIGNOFF OPEN, 30 passed, ir open on its 'tool:' row (1.97% / 2.06% at the slices' single nodes, as the base); release run SIGNOFF FAIL on ir alone, 30 passed | ECO signoff and release runs, r11 | open (pending, 'tool:'), all else met |
| ECO revision: own checks | pass | xreset, scan (20 chains), vt (SLVT 10.8%), util, ir (0.670% / 0.711%), clocks (58.4 ps at TT at clkbuf_leaf_4_core_clk/A) and flat (setup +3.2 ps SS, hold +1.0 ps FF) pass | `make checks-eco-rev`, r11 (r10: 60.1 ps clock-tree slew at TT, over 60 ps) | met |

## Status

Closed: the specification, interface and integration notes (doc/), the reference
model, the RTL of both levels, frozen at commit `f62a51d` with one change after
freeze (`3407c44`, an assertion guard; the specification, section RTL freeze), the
testbenches with coverage and mutants, the constraints of both modes, the floorplans,
the power grid and bump pads, the clock trees (the top's with the slices' own
trunk), scan, routing and GDS of both levels, the slice's sign-off (SIGNOFF PASS,
also under the release bars), and at the top setup, hold, slew, port skew, the
clock checks, DRC, LVS, equivalence and flat timing (runs r10 and r11). The project's own
checks pass on both routed levels of the base, the IR check among them (run r11).
The functional ECO revision's layout on run r11 changes 199 cells of the 200
allowed, is proved against the patched RTL, passes every signoff check but IR, and
every own check. The hand-off views of the base are written from run r11's
layout, and the ECO revision's from its r11 layout.

Open, each with its row in signoff/pending where signoff judges it:

- IR drop at the top in signoff's analysis, in both revisions: 1.97% and 2.06% at
  the slices' single nodes, against 1.75%, on r6, r7, r9, r10 and r11 with
  signoff 1.6d. The rows are marked 'tool:': the analysis puts each slice's whole current
  on the middle of the slice's own M5 pin strips (runs/baboon_adf_r3.rst). The
  project's check-ir stands in and passes (0.67% / 0.71% on both revisions). Under
  `--release` the open row fails, so each revision's top release run gives SIGNOFF
  FAIL on this row alone, and neither revision is signed off.
- The clock-tree slew at TT has 1.6 ps of margin on the ECO revision (58.4 ps at
  clkbuf_leaf_4_core_clk/A, r11) and 1.8 ps at the base (58.2 ps). On r10 the ECO
  revision read 60.1 ps there, over the 60 ps limit: net7886 drives nine BUFx24
  leaf inputs, the ECO's new wires beside it add 0.09 fF, and the ECO keeps the
  tree frozen. Since `6fc30a5` the threshold-voltage round sets such loads to RVT,
  whose input capacitance is the least; a larger margin needs a second driver on
  that net, which means routing the base's tree again.
- Release 1.0 is not called: the top gives SIGNOFF PASS in neither revision while
  the IR row stands, and no single `make signoff` of one commit on a clean clone
  has judged both revisions: r10's clone moved twice during the run, and r11 began
  from a copy of r10's build folder. Such a run takes about six and a half hours.
  The release runs on r11's layouts give SIGNOFF PASS at the slice and SIGNOFF
  FAIL at both tops, on the IR row alone (runs/baboon_adf_r11.rst).
- Hold at FF meets by 7.8 ps at the base top and by 2.2 ps at the ECO revision's
  top (r11; ing1_hdr[63] into u_ingress1.port_job[23], 2.2 ps in flat timing too);
  setup at SS by 5.1 ps and 3.2 ps. Flat hold at FF on the ECO revision is worst,
  1.0 ps, on another path, u_slice0's rsp_maint into u_dispatch.rsp_maint[0],
  where signoff reads 4.4 ps: through the slice's own tree and flop, flat timing
  reaches that slice output 3.8 ps sooner than the slice's FF view gives. The
  threshold-voltage round keeps 5 ps of setup; the ECO revision's own Vt stage
  keeps 3 ps and may swap at most one cell under the 200-cell limit.
- A rebuild does not repeat the top's layout exactly. The post-tree repair clones
  two gates, and on runs r7, r10 and r12 (clean clones, 12 threads) their nets and
  instances took their names and database order differently (net7958 and net7959
  swapped between r10 and r12), though the tree step's DEF is the same. From the
  same route guide, detailed routing then parts (13,148, 13,344 and 13,256
  violations after its first pass). Two tree steps at 2 threads from one placed
  database gave byte-identical databases, and so did two with address
  randomization off, but the two pairs differ, so the order follows memory layout.
  Each rebuild's layout must be judged again; the slice's figures repeated
  exactly on r12.
- The base RTL reserves a waiting maintenance slice one cycle earlier after a
  teardown's decode (c+17) than the reference model and the specification's rule
  (c+18). The port traces have no register commands, so grant_seq does not see it.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the locked limits, the design description, the testbenches and coverage
of both levels with `signoff` (with mutants), the reference model and its traces,
and the issue window's assertions on both revisions. It takes the slice through
placement with the floorplan check and signoff's placement, macro and supply checks,
writes the slice's views, synthesizes and places the top, and judges the top's bench
and goals, the outline among them, on the placed top for both revisions. It runs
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
| synth | config.mk, the RTL files, the SDC, the slice's LEF and Liberty (top only) |
| floorplan | floorplan hooks (`FOOTPRINT_TCL`, `MACRO_PLACEMENT_TCL`, `PDN_TCL`, `POST_FLOORPLAN_TCL` and the like) |
| place | placement hooks (`POST_GLOBAL_PLACE_TCL`, `POST_DETAIL_PLACE_TCL` and the like) |
| cts | `PRE_CTS_TCL`, `POST_CTS_TCL` |
| route | global and detailed routing hooks |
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
whose last stage, `make top-eco-rev-timing`, repairs setup by Vt swaps), counts the
cells that it changed (`make eco-count`, at most 200), proves it against the patched
RTL (`make eco-rev-equiv`), runs `signoff run` on signoff/baboon_adf_eco.toml at
`ECO_JOBS` (8), the own checks on it (`make checks-eco-rev`) and its hand-off
(`make handoff-eco-rev`). The two branches share no folder. Each step's output goes
to a log in build/signoff/logs/, and the console shows when each step started and
ended. A failing build step stops its branch. The signoff runs, the checks and the
hand-off run even after one of them fails, and make then fails at the end, naming
them; a verdict of SIGNOFF OPEN exits 0. Each level's verdict is the last line of
its log, and the script prints them at the end. In run r7 the top took 1 h 35 min from synthesis to GDS at 12 threads
(detailed routing 62 minutes), the timing ECO stage about 70 minutes, its last round
6 minutes, and the top's signoff run about an hour at 4 jobs, most of it in drc.
Run no other large job beside a route of the top, which peaks at about 25 GB: on r7
the ECO revision's route was killed for lack of memory, and on r11 again, when a
release run started beside it and the top's signoff run. In run r8 the ECO
revision's route, alone, took 73 to 77 minutes at 12 threads (25.3 GB peak), and its
signoff run 45 minutes at 7 jobs, most of it in drc. In run r9 its route took 79
minutes at 12 threads beside a signoff run at 6 jobs (25.2 GB peak), its setup
stage 9 minutes, and its signoff run about 55 minutes at 7 jobs beside its release
run. In run r10, on a clean clone, the slice took 20 minutes and its signoff run 10
beside the top; the top took 2 h 16 min from synthesis to GDS (detailed routing 97
minutes, 23.0 GB peak, partly beside a niced CI run), the timing ECO stage 80
minutes (its route 66), its last round 42 minutes and the threshold-voltage round
6; then the top's signoff run took 57 minutes at 4 jobs, beside the ECO revision's
build (71 minutes, its route 56 at 24.4 GB peak), whose signoff run took 28 minutes
at 8 jobs. By these times a whole `make signoff` from a clean clone takes about six
and a half hours.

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
| `make top-eco-vt` | the threshold-voltage round (variant `eco_vt`, flow/baboon_adf/eco_vt.tcl) on signoff's parasitics of the `eco_final` layout: the clock-buffer loads of a clock net over 61 ps swapped to RVT, then cells on paths under 5 ps of setup slack swapped to SLVT, no wire changed; signoff, the checks, the hand-off and the ECO revision take its result |
| `make bumps`, `make bumps-check` | write or compare signoff/baboon_adf.bumps.toml, the supply bump feed points, from the top's floorplan |
| `make eco-source`, `make eco-bench` | the functional ECO revision: the patches of eco/ applied to a copy in build/eco, and its bench and goals |
| `make top-eco-rev`, `make eco-count`, `make eco-rev-equiv` | the ECO revision's top (variant `eco_rev`) patched from the base's final database, with its setup repair stage (`make top-eco-rev-timing`), the cells it changed (at most 200), and its netlist against the patched RTL |
| `make checks-eco-rev`, `make handoff-eco-rev`, `make handoff-all` | the own checks on the ECO revision (build/checks/eco_rev), its hand-off views (build/handoff/baboon_adf_eco), both revisions' hand-off |
| `make release` | `signoff run --release` of the slice, the top and the ECO revision, after `make signoff`, each in build/signoff/release/ |
| `make issue-check`, `make eco-issue-check` | the issue window's bound assertions (tb/adf_issue_check.sv) on the RTL of each revision |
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
