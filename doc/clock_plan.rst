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
     - 120 ps early
   * - blender port flops
     - the flops that take ``bl_*`` and the ``bl_ready`` flop
     - 140 ps early
   * - occupancy loop
     - the free-word and margin registers of ``occupancy_counter`` and the
       room flag of ``frame_admission``
     - from the placed timing

*Bank clocks.* The bank read and the pair select into the drain FIFO write
register are one cycle, across the wire from the far banks of the row.
Clocking the banks early gives that path 1035 ps instead of 915. The bank
inputs lose the same time, which is why their enable and address registers
sit in the pin channels, and in return their hold against the macros'
50 ps requirement needs few buffers.

*Blender port flops.* The ``bl_ready`` output has 285 ps after derate from
the ``clk_core`` pin to the port, which leaves 175 ps of insertion at its
flop. At a mean of 280 ps the group must be at least 105 ps early. We plan
140 ps to keep 35 ps in hand. The port group must be listed to sign-off as
registers clocked apart for pin timing, so that the port skew check does
not hold it to the mean.

*Occupancy loop.* The count update and the threshold compare form a
one-cycle loop, fed by the beat register of ``pixel_input`` through the
admission logic. Its offset is chosen once the placed timing shows which
side is short, and it is entered here with its reason. A late offset is
bounded by the path from the room flag to the ``bl_ready`` flop, which
loses both this offset and the port group's 140 ps.

Achieved latency
----------------

The tables below are generated from the routed layout by the clock-plan
script (``scripts/clock_plan_table.tcl``), which writes them anew at each
run.

.. include:: clock_plan_table.rst
