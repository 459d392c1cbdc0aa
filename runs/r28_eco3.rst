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

Equivalence and the RTL check
-----------------------------

Sign-off's ``equiv`` and ``rtl`` checks gave different results on the
same final netlist and resynthesis (the final DEF, 76908b1a..., and the
synthesized netlist were byte-identical in the work build and the clean
checkout):

.. list-table::
   :header-rows: 1

   * - run
     - ``equiv``
     - ``rtl``
   * - trial 3's layout, work build
     - 287 of 7,439 registers undecided (2,050 s)
     - not run
   * - trial 2's map on a synthesis told to follow release 2.1's choices
     - 284 of 7,434 undecided (2,269 s)
     - not run
   * - final layout, work build, full run
     - 287 undecided (4,564 s)
     - PASS, 456 of 24,586 points on random cycles
   * - final layout, clean ``make eco3``
     - PASS, 7,439 of 7,439 proved (4,497 s)
     - PASS, 456 points on random cycles
   * - final layout, work build, ``--record``
     - PASS
     - FAIL: 1,062 RTL and 1,063 netlist registers unpaired, 368 differ
   * - final layout, clean checkout, ``--release``
     - PASS (2,323 s)
     - PASS

Every undecided or unpaired register is a partial product or output of the
colour converter:

.. code-block:: text

   error registers: 287 of 7439 registers' next states are undecided:
           u_color_converter.lower_product[0][0][0][10], ... and 282 more
   fail registers: 368 of 6372 registers' next states differ from the RTL:
           u_color_converter.out_pixel[0], ... and 363 more
   note: 1062 registers of the RTL have no partner: u_color_converter.product[1][196], ...

The converter's RTL and cells are release 2.2's, whose checks passed in
R26 and R27. The resynthesis builds its 36 sums of 10 x 6 products in AND
rows where release 2.1's synthesis, whose gates the layout keeps, built
them in radix-4 digits, so ``equiv`` proves products built otherwise, and
does so in some runs only. The ``rtl`` failure is the one of run R25 on
release 2.2's netlist: the check left the converter's partial products
unpaired. The spare flop raised nothing in either check: ``equiv`` took it
as a clone of the request. Synthesis told to follow release 2.1's choices
kept only 69 of 106 operators, and an equivalence run of the final netlist
against the RTL outside sign-off was inconclusive (``tools/README.rst``,
Release 2.3 and the equivalence). The cause of the run-to-run difference
was not found. Both items stand in ``signoff/pending`` as ``tool:`` rows,
with the runs above.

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

Sign-off and the clean runs
---------------------------

``make eco3`` from a clean checkout of commit e9fd7ed into an empty build
folder ran for 6,862 s beside other runs (load average 20 to 36 on 15
cores). It rebuilt release 1.0's and release 2.2's layouts byte-identical
to R10 and R26 (``cba8d7bc...``, ``fe81af8f...``) and release 2.3's equal
to the work build's (``76908b1a...``). Every part passed but its sign-off,
which failed only ``record``, because ``runs/signoff.csv`` had no release
2.3 rows yet: 29 checks passed, ``equiv`` and ``rtl`` among them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 4497 s
   PASS  rtl          7 of 7 items passed, 3154 s
           note: not a full proof: 456 of 24586 compare points rest on 20000 random cycles
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dipladenia_wb_eco3 (not signed off): 29 passed; failed: record

The parts: the own checks (cell mix, clock plan at SS and FF in both modes,
scan shift through 8 chains of 7,408 flops, four-state reset, the spare
check with the 12 used spares and the 26 um reserve, worst 22.6 um, the
cone comparison with the clone, the flow gate and the floorplan check),
the integration tables, the hand-off views and their read-back (largest
residual 3.70, 4.01 and 3.67 ps at SS, TT and FF, within the view's
10 ps on the pessimistic side), the LEF by edge and order (615 pins), the
ready bound on the final netlist (13 cases as expected) and the picture.

``signoff run --record`` in the work build wrote the release 2.3 rows of
``runs/signoff.csv`` (28 passed, ``rtl`` failed as above). With the rows
committed, the clean checkout was brought to commit 0e40162 (which changed
the panel clear test, documents and records only) and ``signoff run
--release`` passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 2323 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dipladenia_wb_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every release run, each with its own output folder and never more than
two at a time, passed with ``release: true``: ``dipladenia_wb`` 29 checks,
``dipladenia_wb_eco1``, ``_spare``, ``_eco2``, ``_1200mhz``, ``_lowpower``
and ``_area`` 30 each (the first six from the second checkout, the last
from the first), and ``dipladenia_wb_eco3`` 30. Releases 1.0 to
2.1 were rebuilt in a second clean checkout (commit 49a9e7d, whose inputs
for those releases equal the final commit's) in 1,138 s, every final DEF
byte-identical to R10, R13, R16, R17, R20 and R24.

Release 2.2 against release 2.3
-------------------------------

Release 2.2's figures are R26's, release 2.3's R28's (sign-off in the
clean run, and the work build's full run for the figures that the clean
run shares byte for byte).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (R26)
     - release 2.3 (R28)
   * - setup at SS, func
     - +22.0 ps (``bl_ready``)
     - +18.9 ps (``pending_settings[239]`` to ``line_count[11]``); ``bl_ready`` +22.0 ps
   * - setup at SS, shift
     - +4,994.6 ps
     - +4,975.9 ps (``cfg_addr[5]`` to ``rdata_q[1]``)
   * - hold at FF, func / shift
     - +10.0 / +10.0 ps
     - +10.0 / +10.0 ps
   * - power at TT on the workload
     - 67.04 mW
     - 67.04 mW
   * - static drop, worst rail
     - 1.72%
     - 1.72%
   * - die, utilization at start / final
     - 32,361 um2, 54.1% / 59.1%
     - the same
   * - cells, SLVT, hold buffers
     - 35,233, 4.5%, 3,989 (5.76%)
     - the same, 12 spares used
   * - wire length
     - 324,067 um
     - 324,387 um
   * - ``clk_core`` insertion at SS, skew, offsets
     - 252.9 ps, 33.0 ps, banks 76.6 and blender 124.0 ps
     - the same
   * - clock tree pin slew, clock-pin slew at TT
     - 54.4 ps, 28.1 ps
     - 54.4 ps, 28.1 ps
   * - coverage, mutants
     - 99.7% / 99.8%, 90% / 95%
     - 99.7% / 99.8%, 90% / 95%
   * - hand-off residual at SS / TT / FF
     - 3.69 / 3.92 / 3.67 ps
     - 3.70 / 4.01 / 3.67 ps
   * - cells added, removed, moved, resized
     - \-
     - 0, 0, 0, 0
   * - nets rerouted
     - \-
     - 30 (goal at most 30)
   * - wiring layers changed
     - \-
     - M1, V1, M2, V2, M3, V3, M4
   * - spares used by type
     - \-
     - INVx2 3, NOR2x1 2, SDFHx1, BUFx8, BUFx2, NAND2x1, AOI21x1, OAI21x1, OAI22x1 1 each

What got worse, and why:

- Setup at SS in ``func``: the guard adds an OAI21 and an INVx2 to the
  pending leg of the take, whose worst path now starts at the pending panel
  bit; the ``bl_ready`` port path is unchanged.
- Setup in ``shift``: the ID's NAND2 and INV lengthen the read path of
  ``rdata_q[1]``, which has 5 ns.
- Wire length: the 30 rerouted nets, the 110 um run of the clear's next
  state among them.
- The hand-off residual at TT: 4.01 ps where the view reads less slack
  than the block, within the read-back's 10 ps on that side.

What failed or went unchecked:

- ``equiv`` and ``rtl`` decide the converter's registers in some runs
  only (above); both stand as ``tool:`` rows.
- The panel clear test's coverage checks were not seen to fail on a bad
  input. In many trials the swept UPDATE is the first register access after
  a reset, and the ID is read in the access after it.
- The spare flop is a non-scan flop, and ATPG was not run. Test patterns
  must be made again.
- Sign-off's own mutants left four survivors in release 2.3's draw: the
  token queue's ``!full``, a descriptor FIFO entry bit stuck at 1, the
  ``clk_fab`` reset synchronizer's first stage without reset and
  ``frame_admission``'s ``!mark``; the second is new to this draw. None is
  in the changed logic, and no test was added for them in this round.
- No hold buffer was added or needed: every new path keeps at least
  +26.8 ps of hold at FF by the pre-route timing, and sign-off's hold is
  release 2.2's +10.0 ps at another path.

CI
--

``.ci/run`` in a fresh clone of commit 8ad22a6, with an empty ``HOME`` and
only ``PATH`` in its environment, beside the clean runs and three sign-off
runs: exit 0 after 6,730 s. It ran the release 2.3 function checks, the
lockstep and its cases and the first version of the panel clear test. The
final version of the test passed on the final commit in the work build
(``make test-panel-clear``, seeds of 23 to 26 s under load, and ``make
test-panel-clear-loss``).
