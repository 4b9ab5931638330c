Run r20: the first timing ECO round with the clock nets' wires kept
===================================================================

Run r19's first timing ECO round drew every wire again, the clock nets' too,
and signoff's clocks check then failed at the four clock pins of net8280 (86.2
ps at TT), whose wire the route had drawn three and a half times as long as on
the base (runs/baboon_adf_r19.rst). ``9774a2f`` keeps the clock nets' wires in
that route. Run r20 is ``make top-eco-vt`` at ``9774a2f`` on a clone of main,
with a build folder copied from r18's and r19's (the slice and the top's stages
to the routed base, by their stamps; the ECO variants left out), started at
03:07 on the same machine as r19, beside r19's signoff run and own checks.
Figures that involve the SRAMs rest on the typical-only fakeram Liberty with a
10% derate and are estimates.

The first timing ECO round
--------------------------

The round repaired as on r18 and r19 (316 cells added, 36 changed or moved) and
dropped the wires of 23,037 nets, none of them clock nets:

.. code-block:: text

   eco: 316 cells added, 36 changed or moved, wires of 23037 nets dropped, 0 of them clock nets

Its route, in a session of its own at 12 threads, had no overflow at the global
route (380,497 um).
