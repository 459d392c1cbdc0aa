R28: release 2.3, the panel clear hold as a metal-only revision
==============================================================

Release 2.3 is release 2.2's routed database with the panel clear hold
(review finding V5) and the ID 0x5742_0203, made from twelve of its spare
cells (*Dipladenia-WB release 2.3 change plan*). R28 covers the mapping
trials in the work build, the metal-only stage, sign-off and the clean
runs of every release.

Mapping trials
--------------

Each trial applied a spare map to release 2.2's final placement and timed
it with release 2.2's extracted parasitics and the new nets estimated
(``make eco3-plan-timing``), or ran the stage (``make eco3-layout``, 80 to
170 s) and sign-off's slack check on it.

.. list-table::
   :header-rows: 1

   * - trial
     - clear term
     - guard on the take
     - worst setup at SS, func
   * - 1
     - the request's next state (D net), carried 110 um west
     - NAND2 pair at the take's OR3
     - -419 ps by placement estimate, through the reset tree into the
       request's next state and on through the take
   * - 2
     - the registered request (QN), carried 110 um west
     - OAI21 at the OR3
     - -160 ps by placement estimate
   * - 3
     - spare flop copying the request beside the OR3
     - OAI21, ``pending_q`` from its existing INV
     - +8.9 ps at sign-off (``pending_q`` to ``line_count[11]``)
   * - 4, 5
     - as 3
     - NOR2 and INV, or INV and NAND2, with the pending panel bit
       inverted far from its flop
     - -28 ps estimated, the pending panel bit's INV slowed by the load
   * - 6 (released)
     - as 3
     - OAI21 with ``pending_q`` from an INVx2 of its own
     - +18.9 ps at sign-off (``pending_settings[239]`` to
       ``line_count[11]``)

The placement estimate first used for trials 1 and 2 put the clock tree up
to 75 ps late at the panel FIFO and the pixel input, so later trials kept
release 2.2's extraction on every net that it holds. The take has 30 to 70
ps at SS on its three legs, which is why the clear term could not come
from the far request flop.

Equivalence
-----------

Sign-off's ``equiv`` proved every output, clock, reset and macro input of
trial 3's layout equal to the resynthesis of release 2.3's RTL, and left
287 of 7,439 registers' next states undecided, all of them partial
products of the colour converter:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2050 s
           error registers: 287 of 7439 registers' next states are undecided:
           u_color_converter.lower_product[0][0][0][10], ... and 282 more

The spare flop raised nothing: the check took it as a clone of the
request. The converter's RTL and cells are release 2.2's, but the
resynthesis builds its 36 sums of 10 x 6 products in AND rows where
release 2.1's run, whose gates the layout keeps, built them in radix-4
digits, and the check does not decide products built otherwise. Synthesis
told to build the operators as release 2.1's run did kept only 69 of 106
operators, and an equivalence run of the final netlist against the RTL was
inconclusive (``tools/README.rst``, Release 2.3 and the equivalence). The
item stands in ``signoff/pending`` as a ``tool:`` row, so release 2.3's
sign-off ends OPEN with every other check passed.

The metal-only stage
--------------------

``make eco3-layout`` took 76 s in the clean run. The patch session
applied the 39 connections of the map and wrote the changed nets by kind
(12 new, 8 that gained a load, 10 that lost a pin, six of them tie nets).
The scratch session held the 37,082 other nets as special wiring, blocked
V4 over the change with openings at the cuts already there, and routed the
30 nets on M2 to M4 with no violation and no antenna. The splice and the
comparison with release 2.2's DEF passed:

.. code-block:: text

   def compare: every section but NETS equals the start's (102457 components, 2 special nets)
   def compare: 37082 of 37082 nets outside the list keep the start's entry, 30 nets listed as changed
   def compare: M5 93221 shapes at the start, 93221 now, 0 gone, 0 new
   ...
   def compare: V8 520 shapes at the start, 520 now, 0 gone, 0 new

The stage's own timing of the routed change (both modes from one
extraction) gave +10.8 ps of setup and +10.7 ps of hold in ``func`` and
+4,951.5 and +10.0 ps in ``shift``. Sign-off's figures are below.

Tests of the change
-------------------

The panel clear test (a patch on the locked bench, ``make
test-panel-clear``) sweeps the pending set's arrival at ``clk_core`` over
every cycle of the clear, with ``rst_pix_n`` alone at its minimum length
and longer, in a core reset's drain clear and with ``rst_core_n``, from
three seeds, and adds trials with the active set's panel on, a panel-off
set arriving in the clear and a panel-on set left in the bank after a core
reset. Seed 1 on release 2.3:

.. code-block:: text

   rst_pix_n alone: 62 trials, clear of 56 to 56 cycles, arrival in 56 of 56 cycles, 165 frames checked, 0 lost
   rst_pix_n alone, longer: 71 trials, clear of 63 to 64 cycles, arrival in 63 of 63 cycles, 205 frames checked, 0 lost
   rst_pix_n in the drain clear of rst_core_n: 62 trials, ... arrival in 55 of 55 cycles, 171 frames checked, 0 lost
   rst_pix_n with rst_core_n: 58 trials, ... arrival in 45 of 45 cycles, 174 frames checked, 0 lost

On release 2.2's RTL with the same bench every seed fails, with some 140
``PANEL LOSS`` lines each (``make test-panel-clear-loss``):

.. code-block:: text

   PANEL LOSS: rst_pix_n alone: frame 3 reached the panel with 30 of its 32 beats, from beat 2 without SOF

All 19 mutants of the new logic (stuck terms, swapped operators, dropped
and inverted terms of the hold, the guard and the ID) are killed (``make
test-panel-clear-mutants``, 38 min); three survived the first version of
the test and were killed by the trials added for them.

The lockstep of release 2.3 beside release 2.2 on every run of the locked
bench, from all-zero and all-one starts (``make test-lockstep-eco3``):
16 runs identical, 6 differ only in ID reads, and the two runs of
``reset_sweep`` end at the first hold difference (51,365 ns, release 2.3's
``panel_hold`` high); none fails. Its three failure cases are caught.

Sign-off's design check holds the bench to the locked list of 12 runs and
keeps it from reaching inside the design, so the panel clear test runs by
its own targets with a probe bound in beside the bench, not in sign-off's
bench check.
