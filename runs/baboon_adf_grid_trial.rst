Top: power grid and bump pads on run r2's layout
================================================

Run r2's top read 5.85% of static drop on VDD and 5.75% on VSS in signoff's IR
check, against the top's share of 1.75%. These trials rebuilt only the supply
grid of r2's routed database (``layout/final.odb`` of its signoff run) and ran
signoff's own IR script (``ir/VDD.tcl`` and ``ir/VSS.tcl``) on the result, with
the same per-instance power and layer resistances and other feed points. The
signal wiring was left in place and not checked against the new grid, so these
are figures for the drop alone.

Diagnosis
---------

r2's feed points were one 1.6 um square on the nearest M9 strap for each bump.
The largest currents sat on the M9 straps next to those points::

    M9,178.5800,327.8710,M9,178.5800,328.6710,8.582e-03
    M9,124.5800,327.8710,M9,124.5800,328.6710,7.960e-03

Each slice draws about 32 mA, and the straps of 1.6 um at a pitch of 10.8 um
(0.4 ohm a square) carried it in a few strips of metal from each point. The
worst top cell, a buffer at (36.9, 206.8) um, sat on the first VSS rail of the
horizontal channel, where the top's M5 straps stopped at the slices' 1.08 um
grid halo. That rail was fed only along M1 from the die's edge, and read 2.8% to
3.0% in every trial until the halo changed.

Fixes
-----

- The bump pad became a requirement on the package: a 20 um square landing pad
  for each bump, joining every M9 strap of its rail that runs wholly under it
  (the integration notes, section Supply bumps and pads).
  ``scripts/bump_sources.tcl`` tiles each such strap with feed points one strap
  width apart.
- M8 and M9 straps of 1.8 um at a 5.4 um pitch for each pair, two thirds of each
  layer, below the deck's 2 um width limit (M8.W.5, M9.W.5).
- A slices' grid halo of 0.54 um instead of 1.08 um, so that the top's M5 straps
  cross the first rail of each channel.

Results
-------

Worst drop in % of 0.7 V. "Slices" is each slice's single node in signoff's
analysis, "top cells" the top's own instances.

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - VDD, slices
     - VDD, top cells
     - VSS, slices
     - VSS, top cells
   * - r2: 1.6 um at 10.8 um, one point a bump
     - 5.85
     - 3.0
     - 5.75
     - not read
   * - r2 grid, 20 um pads
     - 4.26
     - 1.66
     - 3.85
     - 2.98
   * - 1.8 um at 5.4 um, 20 um pads
     - 1.97
     - 0.87
     - 2.06
     - 2.81 (the channel buffer)
   * - as above, halo 0.54 um
     - 1.97
     - 0.86
     - 2.06
     - 0.79

The last row went into commit ``8d316eb`` and run r3. The slices' nodes still
read up to 2.06%. How signoff's analysis feeds a hardened block's current into
the grid is settled in the run r3 record.
