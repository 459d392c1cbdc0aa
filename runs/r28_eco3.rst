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
