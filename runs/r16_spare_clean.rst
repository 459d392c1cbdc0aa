R16: release 1.2 from a clean checkout
======================================

R16 is ``make spare`` and then ``make eco1`` from a clean checkout of
commit d10dd35 into an empty build folder (``/var/cache`` link, 8 threads
for the layout). Commit f78f492, which changes only the reason text of the
scan entry in the release 1.2 sign-off configuration, was pulled into the
checkout before the sign-off step ran. ``signoff run --release`` then ran on
the R16 build for all three configurations, each with its own output
folder.

Results
-------

``make spare`` took 36 minutes (04:16 to 04:52, with a CI run beside it)
and ended with:

.. code-block:: text

   SIGNOFF PASS dipladenia_wb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: PASS, 8 chains of 7408 flops
   own checks: PASS
   spare check: PASS 62 groups, 1116 spare cells in place, 38914 standard cells within 26 um of every type (worst 24.192 um, TIEHIx1)
   handoff check: FAIL 3 faults, see /work/r16/build/handoff_spare/readback.rst
   make spare: FAIL spare-handoff-check

- The revision's final DEF equals R15's, and the release 1.0 DEF that the
  build made first equals R10's, byte for byte.
- Sign-off passed every check, ``record`` against the R15 rows and
  ``frozen`` against release 1.0's ports, pins, pin order and outline
  included.
- The own checks passed: the clock plan, the cell mix, scan shift through
  all 8 chains and 7,408 flops, the four-state power-up runs with the
  release 1.1 RTL, and the spare check.
- The integration tables, the clock plan table and the picture were
  written (``doc/integration_tables_spare.rst``,
  ``doc/clock_plan_table_spare.rst``, ``doc/layout_spare.png``).
- The hand-off views were written. Their netlist, SPEF and resolved
  constraints agree with sign-off to 0.00 ps in every mode and corner, and
  the LEF with the final DEF. The trial top with the Liberty views failed
  on three port arcs:

  .. code-block:: text

     handoff check: FAIL timing view slow cfg_wdata[21] input hold: top 63.90, block 64.39 ps, -14.48 ps beyond the reference pin's derated arrival
     handoff check: FAIL timing view typical bl_sof input hold: top 51.55, block 47.26 ps, +4.29 ps beyond the reference pin's derated arrival
     handoff check: FAIL timing view typical cfg_wdata[21] input hold: top 41.11, block 42.06 ps, -10.94 ps beyond the reference pin's derated arrival

  Two are pessimistic (the view reads less slack than the block, the safe
  side) by more than the 10 ps bound, and one optimistic by 0.29 ps more
  than the 4 ps bound, all in input hold at SS and TT. FF passes. In release
  1.1 the largest residual was 9.42 ps at SS. Timing the hand-off netlist,
  SPEF and constraints at SS, and the trial top, showed that both read the
  falling input, that the block's worst endpoint is
  ``u_register_port.soft_q[220]`` with no reconvergence credit, and that
  the view's fall hold constraint for the port (88.82 ps at 22.6 ps input
  slew) is 14.5 ps larger than the block's own path implies. The port
  reaches four flops through a port buffer, while ``cfg_wdata[31]``, which
  reaches one flop directly, agrees within 2.3 ps. At ``bl_sof`` at TT the
  block's worst is the falling input through the input buffer, an AND and
  seven hold buffers (47.26 ps), while the view's worst is the rising one
  (51.55 ps), so the view's falling arc reads at least 4.3 ps more than the
  block's path. We did not trace either difference into the view writer,
  and the miss stands in ``signoff/pending``. The check's bounds were not
  changed.
- The failed read-back stopped the recipe before the LEF pin comparison, so
  ``make spare`` now runs that comparison as a part of its own. Run on its
  own in the same build, it passed:

  .. code-block:: text

     lef compare: PASS 615 pins of dipladenia_wb equal the reference's (nothing else differs)

- ``make eco1`` then passed every part in the same build in 27 minutes
  (SIGNOFF PASS dipladenia_wb_eco1 with 30 checks, own checks, read-back of
  its views, its LEF equal to release 1.0's). Its generated tables differ
  from the committed ones only in their date lines.


Release
-------

``signoff run --release`` ran on the R16 build from commit b015832 (which
adds the generated tables, the picture and the ``signoff/pending`` row of
the read-back miss), the three configurations side by side, each with its
own output folder. All three passed, with ``release: true`` in each report:

.. code-block:: text

   SIGNOFF PASS dipladenia_wb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dipladenia_wb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dipladenia_wb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``signoff/pending`` row has a key of the project's own, which the
sign-off command does not judge.

Before and after
----------------

Release 1.1 is run R13, release 1.2 run R16. Slacks are sign-off's worst
per mode and corner, clock figures the clock plan's at SS, the hold buffers
and Vt shares the cell mix's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (R13)
     - release 1.2 (R16)
   * - setup func SS / TT / FF
     - +39.7 / +120.6 / +156.6 ps
     - +36.3 / +107.7 / +147.0 ps
   * - hold func SS / TT / FF
     - +31.3 / +17.6 / +9.9 ps
     - +31.6 / +16.6 / +9.8 ps
   * - setup shift SS / TT / FF
     - +5,083 / +5,262 / +5,356 ps
     - +5,004 / +5,212 / +5,323 ps
   * - hold shift SS / TT / FF
     - +22.4 / +17.4 / +4.2 ps
     - +16.1 / +11.8 / +7.2 ps
   * - insertion func, min / mean / max (``clk_core``)
     - 124.0 / 253.6 / 262.9 ps
     - 125.1 / 253.3 / 259.5 ps
   * - insertion func, max (``clk_fab``, ``clk_pix``, ``clk_cfg``)
     - 155.7, 131.2, 168.1 ps
     - 164.5, 139.2, 171.5 ps
   * - insertion shift, max (``clk_core``, ``clk_fab``, ``clk_pix``,
       ``clk_cfg``)
     - 301.8, 296.0, 286.5, 287.8 ps
     - 298.4, 286.8, 293.5, 290.6 ps
   * - skew outside groups (``clk_core``; others)
     - 34.5 ps; 5.7 ps or less
     - 19.7 ps; 8.8 ps or less
   * - offsets at SS (banks for 70, blender ports for 140 ps early)
     - 78.3, 129.6 ps
     - 76.6, 129.1 ps
   * - offsets at FF, not judged
     - 52.3, 87.1 ps
     - 51.2, 87.4 ps
   * - clock-pin slew at TT (sign-off)
     - 28.3 ps
     - 26.8 ps
   * - clock tree pin slew, worst of SS and FF in both modes (clock plan,
       after R16)
     - 57.3 ps
     - 53.1 ps
   * - hold buffers
     - 2,928 and 1 on a new path, 4.07%
     - 3,662, 280.3 um2, 4.72%
   * - SLVT share
     - 2.8%
     - 1.3%
   * - IR drop VDD / VSS
     - 1.39% / 1.37%
     - 1.40% / 1.44%
   * - power at TT on the workload
     - 64.94 mW
     - 64.83 mW
   * - placed cells (standard-cell area)
     - 36,482 (5,716.5 um2)
     - 40,030 with 1,116 spares (5,936.6 um2)
   * - final utilization
     - 57.7%
     - 58.4%
   * - scan chains, flops
     - 5 x 1,017 (``clk_core``), 1,535 (``clk_fab``), 232 (``clk_pix``),
       545 (``clk_cfg``): 7,397, and 11 flops off chain
     - 5 x 1,018, 1,541, 232, 545: 7,408
   * - spare cells
     - none
     - 62 groups: 124 each of ``SDFHx1``, ``INVx2``, ``NAND2x1``,
       ``NOR2x1``, ``BUFx2``; 62 each of ``AOI21x1``, ``OAI21x1``,
       ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``BUFx8``, ``TIELOx1``,
       ``TIEHIx1``; 141.9 um2
   * - largest distance to a spare of each type
     - none
     - 24.2 um (``TIEHIx1``), bound 26 um

Figures worse than release 1.1
------------------------------

- Setup at SS: the worst path is now the ``bl_ready`` output, +36.3 ps,
  against +39.7 ps on release 1.1's worst path (``input_sof`` through the
  ECO's load buffer) and +56.1 ps on release 1.1's ``bl_ready``. The flop
  stands at its pin (``runs/r14_spare_first_layout.rst``), but the last
  stage's hold repair, which times both modes, put a ``BUFx2`` (``hold6092``,
  25.3 ps) after the shift mux, on the segment that both modes share:

  .. code-block:: text

     0.1316 ^ u_pixel_input.bl_ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
     0.1941 v _35213_/Y (INVx2_ASAP7_75t_SL)
     0.2184 v bl_ready_shift_mux/Y (AO22x2_ASAP7_75t_SL)
     0.2437 v hold6092/Y (BUFx2_ASAP7_75t_L)
     0.2634 v bl_ready (out)

  In scan shift the delayed copy runs from the flop, now beside the pin,
  through the 8 delay buffers, which the hook keeps out of repair, so the
  repair took the shared segment for the rest of the hold it wanted. Between
  registers the revision has +62.1 ps.
- Hold buffers: 3,662 against 2,929, still within the 10% bound. The
  repair logs show more in every stage (1,259, 951, 1,554 and 1 against
  1,087, 699, 1,218 and 11 in release 1.0) and the clock plan more for
  every cause: blender port group 1,317 (1,172), scan 1,048 (875), between
  trees in shift 856 (728), banks 60 (0) and other 381 (153). The revision
  is a new global placement of a larger netlist, which moved the input
  pipeline and the converter from the west side to the middle of the north
  band (compare the two pictures), so the chains, the blender port flops'
  paths and the paths between trees run differently. We did not trace the
  buffers path by path.
- IR drop on VSS: 1.44% against 1.37%, at a ``clk_core`` leaf buffer beside
  the drain FIFO (89.4, 124.7 um) where the new placement puts more of the
  converter. VDD is at 1.40% against 1.39%.
- Hold in func at FF and in shift at SS and TT is up to 6 ps lower, and
  every slack stays positive. Shift at FF, the thinnest, rose from +4.2 to
  +7.2 ps.

Not checked
-----------

- The clock-plan check of R16 measured no clock slew, because the SDC sets
  no clock-path limit. It now holds every clock tree pin to 60 ps at each
  corner and mode when the SDC sets none, and was run again on the R16
  build for all three releases after R16 (``make own-checks``,
  ``make eco1-own-checks``, ``make spare-own-checks``, all PASS). The
  worst pin is on ``scan_clk`` in shift at SS: 57.3 ps in releases 1.0 and
  1.1, 53.1 ps in release 1.2. The clock plan's seven failure cases, one of
  them a default limit of 20 ps, were all caught on the release 1.2 layout
  (``make test-own-clock-plan``).
- No trial ECO route was made with the spares.
- A trial layout with the spare flops ``dont_touch`` (a copy of the hook
  that sets the flag, not committed) ran through the tree builder without
  error, against the plan's first reason for leaving them free, but its
  routed DEF held 100 fewer components than R16's. The flag was not
  adopted.
- The revision's hand-off views were read back in a trial top and against
  the sign-off report as for the earlier releases. No chip top has read
  them.
