Dipladenia-WB clock plan
========================

Each functional clock has one tree, built from the output of its
``clock_mux`` beside the clock pin. Insertion is at most 350 ps in each
domain, and skew at most 80 ps among the sinks outside the scheduled groups.
A scheduled group is clocked at a planned offset from its domain's mean of
at most 150 ps, with the reason written below, and the routed tree must
meet each offset within 20 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - tree cells
     - planned mean insertion
   * - ``clk_core``
     - SLVT
     - 280 ps or less
   * - ``clk_fab``
     - LVT
     - 350 ps or less
   * - ``clk_pix``
     - LVT
     - 350 ps or less
   * - ``clk_cfg``
     - LVT
     - 350 ps or less

Scheduled groups
----------------

All three groups are in ``clk_core``. The budgets behind the offsets are
derived in *Dipladenia-WB block plan*, Sizes and margins.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - planned offset
   * - bank clocks
     - clock pins of the eight ``fakeram_256x128``, behind their clock gates
     - 70 ps early
   * - blender port flops
     - the flops that take ``bl_*`` and the ``bl_ready`` flop
     - 140 ps early
   * - occupancy loop
     - the free-word and margin registers of ``occupancy_counter`` and the
       room flag of ``frame_admission``
     - not scheduled

*Bank clocks.* The plan first set the banks 120 ps early for the bank read
into the drain FIFO write register. The RTL registers the pair select, and
in the first routed layout both the bank reads and the bank writes had over
430 ps of setup slack at SS, so setup binds in neither direction. The
offset now serves hold at the bank inputs, which need 50 ps of hold and
10 ps of uncertainty at every corner. At 70 ps early (about 45 ps at FF)
the enable, address and data registers in the pin channels need few delay
buffers. A larger offset would need the main tree delayed until the
blender port group passed its 150 ps cap.

*Blender port flops.* The ``bl_ready`` output has 943 - 615 - 28 = 300 ps
from the ``clk_core`` pin, 285 ps after the late derate, for the flop's
insertion, clock to output and the port buffer, and the ``bl_*`` inputs
share the same pin budget into the input register. In the first routed
layout, with the group at 121 ps of insertion, ``bl_ready`` had 82 ps of
slack and the worst input 66 ps. The two balance near 130 ps of insertion,
which is 140 ps before a mean of about 270 ps. The group is listed to
sign-off as registers clocked apart for pin timing, so that the port skew
check does not hold it to the mean.

*Occupancy loop.* The count update and the threshold compare into the room
flag had 96 ps of setup slack at SS in the first routed layout, so the loop
stays on the main tree.

The offsets and their reasons are kept for the flow in one place
(``flow/clock_plan.tcl``), from which the clock schedule builds the groups
and the clock-plan script reads the plan.

Hold buffers
------------

The hold repair names every buffer that it inserts ``hold<N>``. The
clock-plan script traces each of them through the layout to the endpoints
that it feeds and back to the start points of those paths, and gives them by
cause in the last table below. Their total must equal the cell mix, or the
clock plan fails. In the final layout (runs R8 and R9) the 2,928 hold
buffers (232.6 um2, 4.08% of the standard-cell area) sit as follows.

- None is on a bank input, so the 70 ps bank offset does what it was set
  for.
- 1,172 belong to the blender port group. They are on the ``bl_*`` input
  paths, whose minimum input delay of 0 counts from the ``clk_core`` pin,
  and on the paths that the group's flops launch 140 ps early into the main
  tree and into the scan chains. A change of offset moves buffers between
  the two, because the early clock eases hold at the inputs and tightens it
  on the launches.
- 875 are on scan paths.
- 728 are on functional paths between trees, which are timed for hold only
  in scan shift. 610 of them also lie on paths within one tree, so this row
  is an upper bound on what better balanced trees in scan shift would save.
- The other 153 are on paths within one tree, at the ports and at the
  resets.

A buffer on paths of several causes is counted under the first of them in
the order of the table.

Achieved latency
----------------

The tables below are generated from the routed layout by the clock-plan
script (``scripts/clock_plan_table.tcl``), which writes them anew at each
run. The constraints set no slew limit on clock paths, so the script holds
every pin of every tree, from the clock ports to the register and macro
clock pins, to 60 ps, the limit that sign-off sets on ASAP7 clock pins at
the typical corner, in each mode at the slow and the fast corner.

.. include:: clock_plan_table.rst

Release 1.2
-----------

Release 1.2 is laid out anew with the same trees, schedule and scripts, so
the groups and offsets above hold for it. Its spare flops have their clock
pins tied low and are sinks of no tree. A fix that uses one connects it to
a leaf of the schedule group of the flops that it works with
(*Dipladenia-WB release 1.2 plan*, Connections). The tables of the revision's
routed layout follow.

.. include:: clock_plan_table_spare.rst

Release 1.3
-----------

Release 1.3 keeps release 1.2's trees, cells and sinks, and its change
uses no spare flop and touches no clock net (*Dipladenia-WB release 1.3
change plan*). The tables of its routed layout follow, and they equal
release 1.2's but for their sources.

.. include:: clock_plan_table_eco2.rst

Release 2.0
-----------

Release 2.0, the 1.2 GHz grade, is synthesized and laid out anew with the
same trees, tree builder settings and scripts, and its own plan file
(``flow/clock_plan_1200mhz.tcl``) keeps the three groups and offsets. The
reasons change with the period (*Dipladenia-WB release 2.0 plan*, Budgets
at 833 ps):

- ``bl_ready`` has 833 - 543 - 25 = 265 ps from the ``clk_core`` pin. On
  the grade's layout the path takes 234.5 ps with the blender port flops'
  clock at 127.6 ps, and the inputs keep +46.3 ps, so the group stays
  140 ps before the mean. An earlier group gains the output and costs the
  inputs.
- The bank read and the bank inputs keep more than 290 ps of setup at SS,
  so the banks stay 70 ps early for hold at their inputs.
- The occupancy loop stays on the main tree. It closes by synthesis at
  833 ps and repair (+58.4 ps at SS), and an offset on its registers would
  only move slack around the loop.

The last stage of the grade also gives the capture registers of the
functional crossings 10 ps more hold uncertainty in scan shift, where they
take data launched through another clock's tree. The tables of the grade's
routed layout follow.

.. include:: clock_plan_table_grade.rst

Release 2.1
-----------

Release 2.1 adds 75 register clock gates, 59 on ``clk_core`` and 16 on
``clk_fab``, none of them in the scheduled groups. Its plan file
(``flow/clock_plan_lowpower.tcl``) keeps release 2.0's groups, offsets and
reasons, and gives each group its offset at FF as well. Every tree delay
shrinks at FF by the ratio of the domain's mean insertion there to that at
SS, 0.64 on the trials and in release 2.0, so the banks are planned 45 ps
and the blender ports 90 ps early at FF, held to 13 ps (20 ps at that
ratio). SS stays the corner that sets the offsets, for ``bl_ready``'s
budget, and FF the corner that judges hold at the groups' inputs.

Two changes keep the gated flops in the tree's balance
(*Dipladenia-WB release 2.1 plan*, Clock tree):

- Before the tree, each register gate is sized to ``ICGx5`` in its
  domain's tree flavour, and the trees behind the gates are built first.
  The root trees then take the time behind each gate as its insertion
  delay. Built in one call with the root, the gated flops came 95 ps late.
- The scan chains keep the flops of each gate together, so that a chain
  changes clock branch about once a gate.

The tables of release 2.1's routed layout follow.

.. include:: clock_plan_table_lowpower.rst

Release 2.2
-----------

Release 2.2 is release 2.1's netlist at a smaller outline
(*Dipladenia-WB release 2.2 plan*). Its plan file
(``flow/clock_plan_area.tcl``) keeps the banks at 70 ps early and puts the
blender port flops at 125 ps, where their own tree lands: the ``clk_core``
mux, the group's root and two levels. Building them further ahead only
holds the whole main tree back (18 ps on the first trial, for 140 ps). At
FF the groups come to 0.68 of their SS offsets, so the plan gives 47 and
85 ps there, held to 13 ps. The tree step builds the blender group 137 ps
early at placement estimates (``flow_offset``), since routing takes about
12 ps off it.

After the tree is built, each clock gate and each buffer of a tree behind
a gate whose clock pin reads slower than 55 ps at placement estimates and
lies more than 30 um from its net's driver gets a repeater halfway along.
On release 2.2 that is the panel FIFO's read gate and one leaf of the word
queue's gated tree.

The tables of release 2.2's routed layout follow.

.. include:: clock_plan_table_area.rst
