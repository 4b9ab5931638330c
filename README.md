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

The routed top of run r2 (runs/baboon_adf_r2.rst), drawn by
flow/common/save_picture.tcl with the supply nets hidden: the eight slices in rose,
the receive packet buffer's quarter in purple, the top's logic between the slices at
the inner corner of the L. runs/adf_slice_routed.png shows the routed slice.

The design is not signed off. Run r2 is `make signoff` on a clean clone of commit
`d69bc2e`: it rebuilt both levels from RTL to GDS, judged each with a whole
`signoff run`, ran the project's own checks and wrote the hand-off views, in 2 h 37
min. The slice passes its whole sign-off run (SIGNOFF PASS). The top's whole run
gives SIGNOFF OPEN: slack, electrical and ir stay open with the rows of
signoff/pending, and every other check passes. The table gives what is measured and
what is still open.

## Targets against measured results

Figures come from run r2 (commit `d69bc2e`, runs/baboon_adf_r2.rst), judged by
`signoff run signoff/adf_slice.toml` and `signoff run signoff/baboon_adf.toml` on
its databases, with signoff/pending and runs/signoff.csv as committed beside this
table. A later commit rearranged the tree step's scripts (`16f9d73`; on r2's
placement they print the same slice and port clock lines), so `make signoff` at the
head rebuilds the top from its tree. Figures
that involve the SRAMs rest on the typical-only fakeram Liberty with a 10% derate
and are estimates.

| Target (the specification's) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained verdict rate, uniformly hashed traffic | at least 1.6 per cycle | 1.6355 (RTL, workload run); model 1.645 | signoff bench and goals, r2, `d69bc2e` | met on RTL |
| Latency without conflicts | at most 12 cycles | 10 cycles | signoff goals, r2, `d69bc2e` | met on RTL |
| Grant sequence against the reference model | cycle for cycle | 6 traces, 0 mismatching cycles | bench run `grant_seq`, r2, `d69bc2e` | met on RTL |
| Setup at 1,111 ps, SS, 5% OCV, slice | slack at least 0 | +113.9 ps routed, both modes | slice signoff run, r2 | signed off (slice level) |
| Setup at 1,111 ps, SS, 5% OCV, top | slack at least 0 | -27.6 ps (82 endpoints, in the issue loop) | top signoff run, r2 | open (pending) |
| Hold at SS, TT and FF | slack at least 0 | slice +18.8 ps; top -15.9 ps SS, -9.1 ps TT, -4.3 ps FF (scan_in[17] into its chain's first flop) | signoff runs, r2 | slice met; top open (pending) |
| Flat timing across both levels | slack at least 0 | paths between the levels: setup +48.8 ps into the slices, +168.1 ps out; hold +60.1 ps (FF) into, +14.1 ps (FF) out. The top's own paths: setup -27.6 ps, hold -27.2 ps SS (1 endpoint), -7.8 ps FF (9) | `make check-flat`, r2 | open with the top's misses |
| Clock-pin slew at TT (register clock pins) | at most 60 ps | slice 26.8 ps; top 59.1 ps | signoff clocks, r2 | met |
| Clock slew at every tree pin, TT | at most 60 ps | slice 39.6 ps; top 24 pins over, worst 149.2 ps at the slice clock pin of u_slice3 | `make check-clocks`, r2 | slice met; top open |
| Port registers against the mean clock arrival | within 5% of the period (55.5 ps) | slice 32.0 ps; top 49.9 ps | signoff clocks, r2 | met |
| Uncertainty 33 ps setup, 8 ps hold; port budgets 440 / 550 / 2,250 ps | as stated | in the SDCs; signoff sdc and constrained pass at both levels | signoff runs, r2 | met |
| SLVT share | at most 28% of cells | slice 0.5%, top 9.7% | `make check-vt`, r2 | met |
| Slice starting utilization | 53% | 52.9% | `make check-util`, r2 | met |
| Channels between slices | at most 12 um | 10.8 um | `make check-util`, r2 | met |
| Static IR drop per rail | 0.5% slice, 1.5% top | slice 0.144%; top 5.85% VDD, 5.75% VSS at the slices, 3.0% at the top's own cells | signoff ir, r2 | slice met; top open (pending) |
| Cells | slice 40,000 and top 30,000 planned at most | slice 4,993; top 22,269 own cells | signoff size, r2 | met |
| Coverage | 90% of lines and branches | slice 100% / 100%; top 100% of lines, 98.6% of branches | signoff coverage, r2 and CI | met |
| Mutants | 26 of 30 and 14 of 20 | both levels pass | signoff mutants, r2 | met |
| Scan shift through every chain | no mismatch | slice 2 chains, top 20 chains (16 through the slice netlists) | `make check-scan`, r2 | met |
| Reset with four-state simulation | no unknown control output | slice and top pass | `make check-xreset`, r2 | met |
| DRC, LVS, equivalence, gate simulation | no error | both levels pass | signoff runs, r2 | met |
| Power at 1.111 ns, workload | reported | slice 22.2 mW; top 185.6 mW with the slices (estimate) | signoff power, r2 | reported |
| ECO revision | signed off like the base | not built | | open |

## Status

Closed: the specification and interface (doc/), the reference model, the RTL of
both levels, frozen at commit `f62a51d` with one change after freeze (`3407c44`, an
assertion guard; the specification, section RTL freeze), the testbenches with
coverage and mutants, the constraints of both modes, the floorplans, the clock
trees, scan, routing and GDS of both levels, the slice's sign-off (SIGNOFF PASS),
`make signoff` from a clean checkout, flat timing, and the project's own checks on
the routed levels.

Open, each with its row in signoff/pending where signoff judges it:

- The top's setup (-27.6 ps, 82 endpoints in the issue loop), hold (-15.9 ps at
  one scan input) and slew (46 pins over 320 ps at SS). `make top-eco` repairs the
  routed top on signoff's parasitics. On r2 its repair reached +11.4 ps of setup
  and +10.1 ps of hold on its own timing (148 cells resized, 39 hold buffers), but
  its detailed route stopped on a scan enable pin without an access point
  (DRT-1231), so no repaired layout has been judged (runs/baboon_adf_r2.rst, ECO
  stage trials).
- IR drop at the top: 5.85% on VDD and 5.75% on VSS against 1.5%, at the slices,
  whose whole current enters the grid at one node in the analysis; the top's own
  cells reach 3.0%. The bump feed model and the strap widths are not yet revisited.
- The project's clock check at the top: 24 tree pins over 60 ps at TT, the worst
  the clock pins of slices 3 and 4 (149 and 118 ps) and leaf buffer inputs.
- Flat hold is 11 ps worse than signoff's at the same scan input (-27.2 ps at SS).
- The ECO revision is not built.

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
flat timing and the IR check) and the hand-off views. The targets are listed under Make targets below, and `make help` prints them.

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

`make signoff` rebuilds what has changed of both levels to GDS, writes the slice's
views from the routed slice, and runs the top's post-route timing ECO (`make
top-eco`, its own stamped stage, flow variant `eco`). It then compares the bump feed
points with the top's floorplan (`make bumps-check`), runs `signoff run` on the slice
and then on the top (whose levels check needs the slice's run), runs the project's
own checks with `CHECKS_TOP=--require-top`, and collects the hand-off views. A failing build step stops it. The signoff runs, the checks and the hand-off
run even after one of them fails, and make then fails at the end, naming them; a
verdict of SIGNOFF OPEN exits 0. You read each level's verdict on the last line of
its run. Run r2, from a clean clone, took 2 h 37 min.

The hand-off views of each level are collected in build/handoff/LEVEL/ by
`make handoff`, after a signoff run of that level:

| File | Source |
|---|---|
| LEVEL.gds | ORFS 6_final.gds (the top's of variant `eco`) |
| LEVEL.lef, LEVEL_CORNER.lib | views from 6_final (slow, fast, typ), one session per corner, from the functional SDC without its driving cells |
| LEVEL.v, LEVEL_synth.v | ORFS 6_final.v and the synthesized 1_2_yosys.v |
| LEVEL_CORNER.spef | build/signoff/LEVEL/parasitics/ |
| LEVEL.func.sdc, LEVEL.shift.sdc | constraints/ |

## Make targets

| Target | Does |
|---|---|
| `make ci` | the landing checks |
| `make signoff` | both levels to GDS, `signoff run` of each, the project's own checks, hand-off |
| `make slice-synth` ... `make slice-finish` | the slice up to that stage (synth, floorplan, place, cts, route, finish) |
| `make slice-gp` | the slice's global placement on a current floorplan |
| `make slice-views` | the slice's LEF and Liberty per corner, from `SLICE_VIEW_SOURCE` (3_place or 6_final) |
| `make top-synth` ... `make top-finish` | the top up to that stage, reading the slice's views |
| `make top-gp` | the top's global placement on a current floorplan |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff/ |
| `make top-eco` | the top's post-route timing ECO (variant `eco`, flow/baboon_adf/eco.tcl) on the parasitics that signoff extracts from the routed base; signoff, the checks and the hand-off judge its result |
| `make bumps`, `make bumps-check` | write or compare signoff/baboon_adf.bumps.toml, the supply bump feed points, from the top's floorplan |
| `make eco-source`, `make eco-bench` | the functional ECO revision: the patches of eco/ applied to a copy in build/eco, and its bench and goals |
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
