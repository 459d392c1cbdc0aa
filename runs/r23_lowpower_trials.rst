R23: release 2.1 trials
=======================

R23 built release 2.1 in a new build folder holding release 2.0's and
release 2.1's sources only. Each trial ran synthesis or the layout from the
stage that changed, then sign-off's timing, clock and power checks
(``signoff run ... --only slack,clocks,electrical,power``) and the clock
plan and cell mix checks. Three trials were needed. The first showed that
register clock gating alone meets the power goal, and the other two
mended the clock tree and the scan chains that the gates had disturbed.

Synthesis
---------

Synthesis at 833 ps with unit names gave 27,314 cells (7,416 registers, 93
clock gates, 7.8% SLVT) against 30,922 for release 2.0. The enable muxes in
front of 3,717 flops went, and the layout estimate met the clock with
0.3 ps to spare, where release 2.0's missed by 24.7 ps. The same synthesis
of release 2.0's RTL with unit names gave release 2.0's netlist cell for
cell in count, area and slack, so the names cost nothing.

T1: gates alone
---------------

Placed at +41.1 ps (ideal clocks), the tree built with the gates' output
nets listed beside the root, routed and repaired as in release 2.0.

.. code-block:: text

   power total   pass  66.85 mW on the run test=workload,seed=1, mode func, corner TT
   cell mix: 9614 hold buffers ... 13.16% of 6113.1 um2 of standard cells (at most 10%)
   clock plan: FAIL clk_core skew outside the scheduled groups is 155.7 ps, over 80 ps
   clock plan: FAIL clk_core clock slew is over 60.0 ps at 40 pins, worst 71.1 ps

Power fell by 5.84 mW, but the tree builder gave the gated flops no share
of its balance. At SS the ungated ``clk_core`` flops were clocked at a mean
of 215 ps and the gated ones at 310 ps (272 to 348), because each gate
hung on the root tree as a plain sink and drove one to three levels of its
own behind an ``ICGx1``. Hold repair then filled every path from an
ungated flop into a gated one.

T2: gate trees first
--------------------

Before the tree, ``flow/cts_pre.tcl`` sizes each register gate to
``ICGx5`` in its domain's tree flavour and builds the trees behind the
gates first, in calls of their own. The root trees, built next, take the
time behind each gate as its insertion delay. At the tree, gated flops came
to a mean of 252 ps against 246 ps for the others.

- Skew outside the groups 25.3 ps at SS, clock slew within 60 ps, every
  clock plan run passed.
- Power 67.29 mW: the gates and their trees cost 0.44 mW more than T1's.
- Hold buffers 6,529 (8.95%). By cause, scan paths took 3,523 against
  1,196 in release 2.0. The chains were stitched by location alone, and
  2,634 of their 7,400 links joined flops of different gates or a gated
  and an ungated flop, each a hold path in scan shift between two subtrees.

T3: chains by gate
------------------

``flow/scan_stitch.tcl`` now keeps the flops of each register gate
together in the chain, at the place of the first of them in the
serpentine. Without register gates the order is as before, so the earlier
releases' layouts do not move.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - release 2.0 (R21)
     - T1
     - T2
     - T3
   * - power at TT (mW)
     - 72.69
     - 66.85
     - 67.29
     - 67.37
   * - setup, func, SS (ps)
     - +32.1
     - +4.1
     - +25.8
     - +18.0
   * - ``bl_ready`` output, SS (ps)
     - +32.1
     - +4.1
     - +25.8
     - +23.8
   * - hold, func, FF (ps)
     - +10.3
     - +9.3
     - +9.5
     - +10.0
   * - hold, shift, FF (ps)
     - +6.5
     - +7.5
     - +9.5
     - +10.0
   * - ``clk_core`` skew outside groups, SS (ps)
     - 36.5
     - 155.7
     - 25.3
     - 31.4
   * - hold buffers (share of cell area)
     - 3,936 (5.18%)
     - 9,614 (13.16%)
     - 6,529 (8.95%)
     - 3,942 (5.63%)
   * - hold buffers for scan paths
     - 1,196
     - not counted
     - 3,523
     - 1,104

T3 is release 2.1's layout. Its worst setup is the ``bl_pixel[21]`` input
into the blender port group (+18.0 ps), whose group came 123.2 ps early
against 140 planned (126.8 in release 2.0).

What failed or went unchecked
-----------------------------

- The starting utilization is 52.5% against the specification's 54%.
  Release 2.1 keeps release 1.0's outline, and its netlist is 2.4% smaller
  in area than release 2.0's since the enable muxes went. The cell mix
  check fails on it in every trial.
- The trials ran sign-off's timing, clock and power checks only. The full
  sign-off is R24's.
