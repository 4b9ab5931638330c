Run r13: the ECO revision's slew repair on run r12's base
=========================================================

Run r12 (runs/baboon_adf_r12.rst) left the ECO revision one pin over the slew
limit: 328.2 ps at SS at eco_function_cell_44/B, against the specification's
320 ps. Commit ``0c130d3`` adds a stage after the ECO script,
flow/baboon_adf/eco_slew.tcl (``make top-eco-rev-slew``), and makes the Vt-swap
stage (flow/baboon_adf/eco_timing.tcl) fail on any cell pin over 320 ps. Run r13
is ``make top-eco-rev`` on run r12's clone, brought to ``0c130d3``, in r12's build
folder: every stamp up to the ECO script's stage (``eco_rev``) held, since their
inputs had not changed, so the base top and the ECO script's layout are r12's,
and only the two new or changed stages ran. The ECO revision was then judged as
make signoff judges it, step by step by hand in the same order: ``make
eco-count``, ``make eco-rev-equiv``, its ``signoff run`` at 7 jobs beside its
release run (``signoff run --release``, 7 jobs, its own folder), ``make
checks-eco-rev`` and ``make handoff-eco-rev``. Figures that involve the SRAMs rest
on the typical-only fakeram Liberty with a 10% derate and are estimates.

Cause
-----

The ECO script buffers the register taps of the held job bits whose
global-route slew is highest while four cells of the 200 are left, and after the
route swaps the driver of each net over 315 ps to SLVT. On r12 the taps ran out
at job_qn_13 (345.9 ps on the global route); routed, its net read 371.6 ps at
eco_function_cell_44/B, and the swap of u_maint.job[13] brought it only to
328.2 ps. That net runs from the register at (141.3, 203.0) um to the port-0 drain
compare at (68.9, 150.4) um, 125 um away, driven by an SDFHx1. The global route's
slews had put it below five other unbuffered taps (378.7 to 362.0 ps), four of
which routed under 315 ps, so that ranking could not pick it out before the
route.

The new stage times the routed layout on the final report's extraction and gives
each net with a cell pin over 315 ps a BUFx4f at its driver that takes the
patch's loads (cells eco_function_* and spare_*). A driver that the ECO script
swapped to SLVT goes back to its base master, which takes that cell off the
count, so one buffer costs no cell. The buffers are legalized with every other
cell held, and the wires of the changed nets and of the signal nets of cells
within 2 um of a buffer are dropped and routed again (a net under 50 ps of setup
slack keeps its wire, as in the ECO script; none was).

Stages
------

From 05:43, at 12 threads: the final report of the ECO script's layout (4
minutes), the count against the base, then the stage, 34 minutes (detailed
routing 33, 25.8 GB peak), the final report again (4 minutes), the Vt-swap stage
and the GDS, ending at 06:31 (48 minutes):

.. code-block:: text

   eco_slew: 1 nets with a cell pin over 315 ps
   eco_slew: u_maint.job\[13\]$_SDFF_PN0_ back from SDFHx1_ASAP7_75t_SL to its base master SDFHx1_ASAP7_75t_L
   eco_slew: eco_function_cell_44/B at 328.2 ps on net _00169_, 2 patch loads to a buffer at u_maint.job\[13\]$_SDFF_PN0_
   eco_slew: 1 buffers placed, wires of 67 nets dropped: ...; 0 nets beside them with less than 50 ps of setup slack kept:
   [INFO DRT-0199]   Number of violations = 666.   (then 196, 194, 0)
   eco_slew: 1 nets buffered, 1 drivers back to their base master, 199 cells changed
   eco_timing: worst setup slack 10.2 ps, worst hold slack 11.8 ps, 1 swaps at most
   eco_timing: worst cell pin slew 314.4 ps, 0 pins over 320 ps
   eco_timing: 0 cells swapped, worst setup slack 10.2 ps, worst hold slack 11.8 ps

The stage's slew check was seen to fail once on a bad input, r12's ECO layout
(the same stage run by hand on a copy of it, before the slew stage existed in
the flow):

.. code-block:: text

   eco_timing: eco_function_cell_44/B slew 328.2 ps, over 320 ps
   eco_timing: worst cell pin slew 328.2 ps, 1 pins over 320 ps
   Error: eco_timing.tcl, 140 eco_timing: 1 cell pins over the slew limit

Judging
-------

.. code-block:: text

   eco-count: added: 178
   eco-count: removed: 0
   eco-count: resized: 21
   eco-count: moved: 0
   eco-count: 199 cells changed in all, at most 200: PASS
   eco-equiv: the miter output is proved constant 0: every compared point is equivalent

The signoff run (06:33 to 07:02, 7 jobs, beside the release run):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 89 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        30 of 30 items passed, 120 s
   OPEN  ir           0 of 2 items passed, 586 s
           fail drop/VDD: 1.9676 % (at most 1.75), 13.8 mV at u_slice4 (384.372, 120.42) [open: tool: ...]
           fail drop/VSS: 2.0626 % (at most 1.75), 14.4 mV at u_slice5 (38.58, 301.855) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1747 s
   figures: ... power_mw=185.37 period_ns=1.111 setup_slack_ns=0.01022 hold_slack_ns=0.000895 ...
   SIGNOFF OPEN baboon_adf_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

Setup +10.2 ps at SS (u_issue.g_entry[2].stored_slice[3] to
u_issue.grant_b[30]), +165.5 ps at TT; hold +13.2 ps at SS, +4.6 ps at TT and
+0.9 ps at FF (ing1_hdr[63] into u_ingress1.port_job[23]); the worst slew at SS
is the base's, 314.4 ps at _37218_/Y. The release run gave, as an open row does
under the release bars:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 590 s
   SIGNOFF FAIL baboon_adf_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Own checks (``make checks-eco-rev``, 07:02 to 07:11), all passing:

.. code-block:: text

   check-flat: baboon_adf func slow: setup WNS 10.2 ps, TNS 0.0 ps, 0 violating endpoints: pass
   check-flat: baboon_adf func fast: hold WNS 0.9 ps, TNS 0.0 ps, 0 violating endpoints: pass
   check-clocks: baboon_adf func typ: 6304 tree pins (4152 clock pins), parasitics spef, latency 172.6 .. 470.8 ps, skew 291.5 ps, worst slew 57.8 ps at slice_trunk_reg_316_pins/A (BUFx12f_ASAP7_75t_L): pass
   check-vt: baboon_adf: SLVT 10.8% against at most 28%: pass
   check-ir: VDD: worst 4.72 mV = 0.674% against at most 1.75%: pass
   check-ir: VSS: worst 4.88 mV = 0.697% against at most 1.75%: pass

check-xreset, check-scan (20 chains) and check-util passed too, and the hand-off
views were written at 07:13.

Port hold in the ECO rounds
---------------------------

The timing ECO rounds read more hold on the input-port paths than signoff's FF
corner does (r12: 10.3 ps against 1.7 ps on ing1_hdr[43] into
u_ingress1.port_job[3]). The port budgets are set from the register nearest the
mean clock arrival (``at_mean_arrival`` in signoff's SDC helper), chosen over
every corner that the session has loaded. A session on r12's base layout with
signoff's FF and SS parasitics, the flow's libraries and the functional SDC:

.. code-block:: text

   slow and fast loaded: reference u_maint.armed, at 303.12 ps at FF; hold +20.07 ps on ing1_hdr[43]
   fast alone:           reference u_issue.entry_lookup[46], at 281.81 ps at FF; hold -1.25 ps there

Signoff's FF run, with its own libraries, takes u_rob1.g_slot[32].stored_verdict[11]
at 284.8 ps and reads +1.7 ps. So a session with both corners starts the ports'
data about 20 ps later at FF than signoff does, and the ECO rounds' hold repair
does not see those paths' true margin. The flow's FF libraries also differ from
signoff's (the flow's SIMPLE RVT FF view is dated 250407, signoff's 211120),
which accounts for the rest between -1.25 and +1.7 ps. The rounds were left as
they are: judging port hold with the fast corner alone changes the base's
stages and needs a full rebuild.

What failed or is unchecked
---------------------------

- The ECO revision gives SIGNOFF OPEN on the IR row alone, the 'tool:' row of
  signoff/pending, and its release run SIGNOFF FAIL on that row alone.
- Run r13 is not one make signoff on a clean clone: the base top and the ECO
  script's layout are r12's, kept by their stamps, and only the slew and Vt-swap
  stages ran; the judging steps were run by hand in make signoff's order. A
  clean rebuild is a new top layout (runs/baboon_adf_r12.rst), which this run
  does not cover.
- Hold at FF meets by 0.9 ps (ing1_hdr[63] into u_ingress1.port_job[23]).
- The slew stage's route retry (a pin without an access point) repeats the ECO
  script's; it did not run here.
