R20: release 2.0 trial and first layout
=======================================

R20 built the 1.2 GHz speed grade in a new build folder holding only the
grade and copies of run R19's release 1.0 final DEF and hand-off views
(the frozen start and the LEF reference). It synthesized the release 2.0
sources at 833 ps, placed them on release 1.2's floorplan and spare plan,
judged the placed and clock-tree timing, and then ran the flow to GDS and
the last stage. The same layout is the grade's release candidate, since
every class closed without a change to the RTL, the constraints or the
clock plan. One change followed the first sign-off: a hold step for the
crossings in scan shift (below).

Synthesis
---------

Synthesis at 833 ps gave 30,922 cells (7,416 registers, 7.5% SLVT) against
32,012 and 4.5% at 943 ps for release 1.3. Its layout estimate met the
clock, with the ``bl_ready`` output at -0.2 ps and the worst path between
registers, the pixel settings into a colour matrix product, at +0.1 ps.

Placement and clock tree
------------------------

.. code-block:: text

   === clk_core: worst setup paths at slow            (3_place_report.txt)
   u_pixel_input.line_count[11]$_SDFFE_PP0P_/D          779.43  748.47   30.97 (MET)
   u_color_converter.upper_product[1][2][0][15]/D       771.47  727.75   43.72 (MET)
   worst slack max 30.97
   worst slack min -16.66

- Placed timing at SS, ideal clocks: +31.0 ps, well inside 5% of the
  period. Hold is left to the tree.
- Global routing at placement left 21 gcell edges one track over the
  adjusted capacity on M6, all with free tracks and no area above 100%.
  Release 1.2 had 5 at the same point. Detailed routing ended with no
  violation, so we routed without a change.
- The clock schedule met its plan at the tree: banks 71.8 ps early for 70,
  blender port flops 143.8 ps for 140, with the main tree at 271.4 ps.
  Repair after the tree reached +25.1 ps with 1,261 hold buffers.

Routed layout and last stage
----------------------------

The last stage started at +24.5 ps of setup and -62.0 ps of hold over both
modes, inserted 1,156 hold buffers and ended at +29.7 ps and +10.7 ps. The
routed layout, timed at 833 ps on sign-off's parasitics by the budget
sessions (``scripts/grade_budget.tcl``), against release 1.3's layout at
the same constraints:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - class, setup at SS (ps)
     - release 1.3 at 833
     - R20
   * - ``bl_ready`` output
     - +1.6
     - +30.5
   * - ``bl_*`` inputs
     - +50.6
     - +46.3
   * - bank read into registers
     - +284.1
     - +312.0
   * - registers into bank data pins
     - +354.2
     - +290.8
   * - occupancy loop
     - -26.3
     - +58.4
   * - register to register, ``clk_core``
     - -44.6 (110 failing)
     - +40.8
   * - ``u_pixel_input`` to ``u_color_converter``
     - -44.6 (77 failing)
     - +40.8
   * - ``u_pixel_input`` to ``u_pixel_input``
     - -41.7 (10 failing)
     - +45.0
   * - ``u_write_buffer`` to ``u_write_buffer``
     - -39.8 (7 failing)
     - +49.4
   * - ``u_color_converter`` to ``u_color_converter``
     - -34.0 (16 failing)
     - +49.9
   * - worst crossing (``clk_core`` to ``clk_fab``)
     - +517.6
     - +420.1

``bl_ready`` gained 28.9 ps because no hold buffer sits behind the shift mux
this time (the flop drives an inverter, the mux and the port buffer), and
the flop's clock to output is 7 ps shorter on a lighter load. The four
failing classes of release 1.3 closed by synthesis at the new period and by
repair, with no RTL change and no new schedule.

Sign-off
--------

The whole sign-off run passed 29 checks and failed only ``record``, whose
rows were not yet written. Its figures:

.. code-block:: text

   pass setup/func/SS: 0.040761 ns, frame_settings[238] to lower_product[1][1][0][15]
   pass output_setup/func/SS: 0.03051 ns, u_pixel_input.bl_ready to bl_ready
   pass hold/func/FF: 0.010065 ns, soft_q[88] to transfer_q[82]/SI
   pass hold/shift/FF: 0.002857 ns, u_drain_fifo.u_read_pointer.gray[0] to u_read_pointer_sync.stage1[0]/D
   figures: power_mw=72.663 ir_drop_pct=1.5689 placed_cells=38025 utilisation_pct=58.129
            bench_pixels_per_cycle=1.9974 router_violations=0 drc_violations=0

Hold in scan shift
------------------

The worst hold at FF is +2.9 ps in scan shift, on the Gray read pointer of
the drain FIFO into the first stage of its synchronizer. In shift both ends
run on ``scan_clk``, launched through the ``clk_fab`` branch (155 ps) and
captured at the end of the ten-level ``clk_core`` tree (198 ps). The
synchronizer stages are off chain, so they capture their D input in shift.
The flow's session reads the path about 8 ps better than sign-off. We tried
the last stage's hold margin twice:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - hold margin
     - hold buffers added
     - worst hold in the session
     - worst hold at sign-off, FF shift
   * - 12 ps (kept)
     - 1,156
     - +10.7 ps
     - +2.9 ps
   * - 15 ps
     - 3,397
     - +12.7 ps
     - +3.7 ps (``--only slack``)
   * - 20 ps
     - 6,249
     - +16.8 ps
     - not run

Neither paid for its buffers. The session ranks the whole stage's hold
against one margin, while only the crossings read worse at sign-off. The
last stage therefore keeps 12 ps, as release 1.2, and gives only the
capture registers of the functional crossings (synchronizer first stages,
``pending_settings``, ``cfg_events`` and ``head_q``, 352 registers) 10 ps
more hold uncertainty in scan shift (``flow/shift_crossing_hold.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - last stage
     - hold buffers added
     - hold at FF, shift
     - hold at FF, func
   * - 12 ps, first layout
     - 1,156
     - +2.9 ps (crossing)
     - +10.1 ps
   * - 12 ps and the crossing step
     - 1,998
     - +6.5 ps (``scan_in[1]``)
     - +10.3 ps

The crossings now sit above the ``scan_in`` ports, which the stage already
leaves about 8 ps short of its margin. The stage ran twice with the step
and wrote byte-identical DEFs (MD5 1db05d86...), which is the final layout
of R20.

Final sign-off
--------------

The whole sign-off run of the final layout passed every check and wrote the
release 2.0 rows of ``runs/signoff.csv`` (``--record``):

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_func_SS_ns=0.032077 hold_slack_func_FF_ns=0.01033 hold_slack_shift_FF_ns=0.006546
            power_mw=72.689 ir_drop_pct=1.5691 placed_cells=38937 utilisation_pct=58.382
   SIGNOFF PASS dipladenia_wb_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks
----------

``make grade-own-checks`` passed on the first layout and again on the
final one. On the final layout: cell mix (38,937 cells, SLVT 3.57%, hold
buffers 3,936 of 307.0 um2, 5.18% of cell area, utilization 53.8% to
58.4%), clock plan at SS and FF in both modes (``clk_core`` 243.9 ps in
func and 283.6 ps in shift at SS, skew 36.5 ps, blender group 126.8 ps
early for 140, banks 67.9 for 70, worst tree slew 53.7 ps), scan shift
through eight chains of 7,408 flops, the four-state power-up at four seeds,
and the spare check (62 groups, 1,116 cells, every standard cell within
24.0 um of each type). The LEF equals release 1.0's (615 pins).

Not done in R20: ``signoff run --release``, and the build from a clean
checkout, which R21 makes.
