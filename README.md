# Baboon-ADF

Baboon-ADF is the secure-domain admission filter of an 800G NIC. It takes packet
headers from the two 400G receive parsers, looks up each header's job and virtual
network in a four-way SEC-DED-protected domain table and the target endpoint's
domain bitmap, and returns a 16-bit verdict per header to receive DMA, in each
port's order. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts as two
levels: the lookup slice `adf_slice` (five SRAMs), hardened once and placed eight
times, and the top `baboon_adf`, which holds the ingress ports, the 18-entry issue
window, dispatch, two reorder buffers, maintenance and the register port.

![Placed top](runs/baboon_adf_placed.png)

The placed top (run 4 in runs/runs.rst, drawn by scripts/layout_picture.py): the
eight slices in rose, the receive packet buffer's quarter in purple, the issue window
in red, the reorder buffers in blue, ingress in green, maintenance in cyan, the
register port in yellow and dispatch in orange.

The design is not signed off. The slice `adf_slice` passes its whole sign-off run
at its own level (SIGNOFF PASS, runs/adf_slice_signoff.rst). The top is placed on
its designed floorplan at full size (eight slices, 40 SRAMs), and its clock tree,
routing and sign-off are still to come. The table gives what is measured and what is
still open.

## Targets against measured results

| Target (the specification's) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained verdict rate, uniformly hashed traffic | at least 1.6 per cycle | 1.636 (RTL, workload run); model 1.645 | `make bench-top` (signoff bench and goals), `35acdb9` | met on RTL |
| Latency without conflicts | at most 12 cycles | 10 cycles | `make bench-top`, `35acdb9` | met on RTL |
| Grant sequence against the reference model | cycle for cycle | 6 traces, 0 mismatching cycles | bench run `grant_seq`, `35acdb9` | met on RTL |
| Setup at 1,111 ps, SS, 5% OCV, slice | slack at least 0 | +150 ps routed, both modes | signoff run, runs/adf_slice_signoff.rst, `f83f8cb` | signed off (slice level) |
| Setup at 1,111 ps, SS, 5% OCV, top | slack at least 0 | -6.2 ps after detailed placement, 0.0 ps after placement's setup repair (placed, ideal clock) | runs/baboon_adf_placement.rst, run 4, `35acdb9` | open: no clock tree yet |
| Hold at SS and FF | slack at least 0 | slice +11.3 ps (SS), +13.5 ps (FF); top not measured with a tree | signoff run, runs/adf_slice_signoff.rst, `f83f8cb` | slice signed off; top open |
| Uncertainty 33 ps setup, 8 ps hold; port budgets 440 / 550 / 2,250 ps | as stated | in the SDCs; signoff sdc and constrained pass | `make early` (CI), `8d17b71` | met before routing |
| SLVT share | at most 28% of cells | slice 0.5%, top 12.7% | `make check-vt` on the placed levels (top run 2) | met so far |
| Slice starting utilization | 53% | 52.9% (CORE_UTILIZATION 53) | `make check-util`, slice placement | met |
| Channels between slices | at most 12 um | 10.8 um | `make check-util`, top placement | met |
| Static IR drop per rail | 0.5% slice, 1.5% top | slice 0.136% VDD, 0.121% VSS (estimate: typical-only SRAM power); top not run | signoff run, `f83f8cb` | slice signed off; top open |
| Cells | slice 40,000 and top 30,000 planned at most | slice 4,935; top 22,347 own cells | flow synthesis (slice sign-off run, top run 4), `f83f8cb`, `35acdb9` | met |
| Coverage | 90% of lines and branches | slice 100% / 100%; top 100% / 98.6% | `signoff run ... --only coverage`, `2935244` | met |
| Mutants | 26 of 30 and 14 of 20 | slice passes; top 27 of 30 and 18 of 20 | `make mutants`, `2536bf2` | met |
| Outline, pin edges, slots, chains | as planned | check_floorplan passes on both placed levels | `make check-floorplan` | met |
| DRC, LVS, equivalence, gate simulation, power | no error | slice: all pass, 22.2 mW at TT (estimate); top: not run | signoff run, `f83f8cb` | slice signed off; top open |
| ECO revision | signed off like the base | not built | | open |

## Status

Closed at this point: the specification and interface (doc/), the reference model
with the window depth (18 entries) and reorder-buffer depth (34 slots) it sets, the RTL
of both levels, the testbenches (all runs pass on the RTL at both levels; coverage
and mutants meet their bars), the constraints of both modes, and the floorplans of
both levels through placement.

The slice is signed off at its level: `signoff run signoff/adf_slice.toml` gives
SIGNOFF PASS in both modes, and runs/signoff.csv holds its figures.

Open: the top's clock tree, routing and GDS and its whole `signoff run` (at the top
only lock, design, bench, goals, coverage, mutants and the early constraint checks
have been run); flat timing across the hierarchy; the scan shift simulation and clock
checks on the top's final database; `make signoff`; RTL freeze; the ECO revision.
A first clock-tree trial of the top (runs/baboon_adf_cts_trial.rst) routes globally
without overflow, but on global-route parasitics it leaves -245 ps of setup and
-145 ps of hold: gated and free clock branches arrive 125 ps apart, scan chains
stitched by location hop between them, and the slices' clock balance does not
survive routing. The SRAM figures rest on the typical-only fakeram Liberty with a
10% derate and are estimates.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the locked limits, the design description, the testbenches and the goals
of both levels with `signoff` (with mutants), the reference model and its traces,
takes the slice through placement with the floorplan check and signoff's placement,
macro and supply checks, writes the slice's views, synthesizes the top, runs
`signoff --early` on both levels and the project's own checks that need no routed
database. It takes about 10 minutes on 15 cores and ends with a line
`ci: N passed, N failed`.

Other targets: `make model`, `make traces`, `make bench`, `make mutants`,
`make slice-place`, `make slice-views`, `make top-place`, `make check-floorplan`,
`make checks` (the project's own checks) and `make early`. `make help` lists them.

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
views from the routed slice, runs `signoff run` on the slice and then on the top
(whose levels check needs the slice's run), runs the project's own checks with
`CHECKS_TOP=--require-top` and the flat timing check, and collects the hand-off
views. Any failing step stops it. A signoff verdict of SIGNOFF OPEN exits 0 and
lets the run go on, so you read each level's verdict on the last line of its run.
A full run takes hours.

The hand-off views of each level are collected in build/handoff/LEVEL/ by
`make handoff`, after a signoff run of that level:

| File | Source |
|---|---|
| LEVEL.gds | ORFS 6_final.gds |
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
| `make bench`, `make coverage`, `make mutants` | signoff's function checks at both levels |
| `make early` | `signoff run --early` on both levels |
| `make checks`, `make check-floorplan` | the project's own checks |
| `make model`, `make traces` | the reference model's checks and the port traces |
| `make clean-slice`, `make clean-top` | remove a level's build and stamps |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.11.
`scripts/install.sh` installs the Debian packages that the scripts use and checks
that the EDA tools of the machine image are present.
