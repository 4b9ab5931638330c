Window and reorder-buffer depth
===============================

The first synthesis of the top, with the plan's 24-entry window and the 42-slot
reorder buffers that the model's depth run gave at 24 entries, counted about 24,300
cells of the top's own logic against the customer's estimate of 15,000. The issue
window alone took 13,400 (``adf_issue`` synthesized alone with the kit's ABC speed
script, LVT at SS). At 16 entries it took 8,000 and at 20 entries 11,300.

The window depth therefore had to come down as far as the rate allows. The rate
rule (at least 1.6 verdicts per cycle) and the reorder-buffer rule (the smallest
depth within 1% of an unlimited buffer) were applied together with the reference
model:

.. code-block:: text

   python3 model/adf_model.py --rob-depth --window 16 --low 24 --high 56 --cycles 60000 --warmup 5000 --seeds 1 2 3
   chosen ROB depth 31: rate 1.6115 against 1.6245 unlimited
   python3 model/adf_model.py --rob-depth --window 18 --low 24 --high 56 --cycles 200000 --warmup 5000 --seeds 1 2 3
   ROB  33: rate 1.6424 (98.95% of unlimited)
   ROB  34: rate 1.6448 (99.10% of unlimited)
   chosen ROB depth 34: rate 1.6448 against 1.6598 unlimited

.. list-table::
   :header-rows: 1

   * - Window
     - Reorder buffer
     - Model rate
     - Top cells after synthesis
   * - 24
     - 42
     - 1.715
     - 26,877 (flow synthesis, with 8 slice instances)
   * - 18
     - 34
     - 1.645
     - 22,227 (flow synthesis, with 8 slice instances)
   * - 16
     - 31
     - 1.612
     - not synthesized

Sixteen entries meet 1.6 in the model by 0.7% once the buffer is sized by its rule,
and the testbench's workload run measures about 1% below the model, so 16 was
rejected. Eighteen entries with 34 slots give 1.645 in the model and 1.636 in the
testbench's workload run (``signoff run signoff/baboon_adf.toml --only
lock,design,bench``). The package constants, the model and the port traces were
changed together, and the bench's grant-sequence run replays all six traces without a
mismatch.

A shorter run (60,000 cycles) first gave 33 slots at 18 entries; the 200,000-cycle
run moved it to 34, which is the value in the RTL.

Not done: the top's own cell count without the slices is not reported by the flow
directly; the figures above include the eight slice instances as single cells.
