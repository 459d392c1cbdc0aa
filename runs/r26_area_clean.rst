R26: release 2.2 from clean checkouts
=====================================

R26 is ``make area`` from a clean checkout of commit 7a4598d into an empty
build folder: release 1.0's layout and views, release 2.1's patched sources
and synthesis with unit names, release 2.2's layout and last stage, then
sign-off, the own checks (the floorplan check among them), the tables, the
hand-off views with their read-back, the LEF comparison by edge and order,
the ready bound on the final netlist and the picture. It took 2,658 s. A
second clean checkout of the same commit, run beside it, built the layouts
of releases 1.0 to 2.1 in 1,335 s. Each configuration then ran ``signoff
run --release`` with its own output folder, two at a time.

Verdicts
--------

- Release 2.2's final DEF is byte-identical to that of R25's last trial
  (``fe81af8f...``), so R26 reproduces T6.
- Sign-off in ``make area``: 29 checks passed, and the record check failed
  because ``runs/signoff.csv`` had no release 2.2 rows yet. The ``rtl``
  check, which failed once in R25 under heavier load, passed. A run with
  ``--record`` wrote the rows, and the release run is below.
- Own checks: cell mix PASS (54.1% at the start, hold buffers 5.76%, SLVT
  4.5%), clock plan PASS at both corners in both modes, scan shift PASS
  (8 chains of 7,408 flops), four-state reset PASS, spare check PASS
  (every standard cell within 22.6 um of each spare type, bound 26 um),
  flow gate and floorplan check PASS on the placed layout.
- Hand-off views written one corner a session, and read back: PASS, with
  every port within 0.000 ps of the flow's timing and the largest residual
  of the trial top 3.69, 3.92 and 3.67 ps at SS, TT and FF (bound 4.0).
- LEF comparison by edge and order: PASS, 615 pins (west 66, east 66,
  north 376, south 105, and the two supply pins), 614 of them at new
  positions (``scan_clk`` keeps its place 10 tracks from the core's
  south-west corner).
- Ready bound on the final netlist: 13 cases as expected (the undamaged
  netlist within 3 cycles and 3 beats).
- Final DEFs of the earlier releases, byte-identical to their reference
  runs:

.. code-block:: text

   cba8d7bce34c...  eco/6_final.def           (release 1.0, as R10)
   ea364146de42...  eco1/6_final.def          (release 1.1, as R13)
   ca98d8098c0a...  spare_eco/6_final.def     (release 1.2, as R16)
   b4103787e390...  eco2/6_final.def          (release 1.3, as R17)
   1db05d8647d3...  grade_eco/6_final.def     (release 2.0, as R20)
   a2665b6205f6...  lowpower_eco/6_final.def  (release 2.1, as R24)
   fe81af8f1192...  area_eco/6_final.def      (release 2.2, as R25 T6)

- ``signoff run --release``, each configuration with its own output
  folder and never more than two at a time, all PASS with ``release:
  true`` and nothing not run:

  - ``dipladenia_wb_area`` (R26, after the record run): 30 passed
  - ``dipladenia_wb_lowpower`` (R26 second checkout): 30 passed
  - ``dipladenia_wb_1200mhz``: 30 passed
  - ``dipladenia_wb_eco2``: 30 passed
  - ``dipladenia_wb_spare``: 30 passed
  - ``dipladenia_wb_eco1``: 30 passed
  - ``dipladenia_wb``: 29 passed

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        6 of 6 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: bench_pixels_per_cycle=1.9974 synth_cells=27301 die_area_um2=32361
            core_area_um2=30793 cell_area_um2=5587.7 wire_length_um=3.2407e+05
            power_mw=67.036 period_ns=0.833 setup_slack_ns=0.022049
   SIGNOFF PASS dipladenia_wb_area: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

- ``.ci/run`` in a fresh clone of 5ae48d6 with an empty ``HOME``, only
  ``PATH`` in its environment and an empty build folder: exit 0 after
  5,049 s, beside the release runs (R24's took 2,846 s on an idle
  machine). It ran release 2.2's lock and design checks, the LEF
  comparison by edge and order with its 11 damage cases, and the
  floorplan check with its three failure cases, the new off-chain case
  among them.

Release 2.1 against release 2.2
-------------------------------

Release 2.1's figures are run R24's, release 2.2's run R26's. Slack is
sign-off's worst in each mode and corner, clock figures come from the clock
plan (mean over the ``clk_core`` flops), power by group, unit and domain
from the power tables (``doc/power_table_lowpower.rst``,
``doc/power_table_area.rst``), and cells, Vt and hold buffers from the cell
mix.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 2.1 (R24)
     - release 2.2 (R26)
   * - die (um2)
     - 223.56 x 149.04 (33,319)
     - 220.32 x 146.88 (32,361)
   * - core (um2)
     - 219.24 x 144.72 (31,728)
     - 216.00 x 142.56 (30,793)
   * - utilization, start / final
     - 52.5% / 57.3%
     - 54.1% / 59.1%
   * - wire length / vias
     - 322,688 um / 346,111
     - 324,067 um / 346,346
   * - power at TT on the workload
     - 67.37 mW
     - 67.04 mW
   * - energy over the workload run (27,078 ns)
     - 1,824.2 nJ
     - 1,815.2 nJ
   * - clock network / sequential / combinational, dynamic
     - 4.13 / 5.45 / 2.03 mW
     - 3.80 / 5.47 / 2.01 mW
   * - macros with their allowance / leakage of all cells
     - 55.67 / 1.77 mW
     - 55.67 / 1.77 mW
   * - ``clk_core`` cells / ``clk_fab`` / ``clk_pix`` / ``clk_cfg``
     - 9.85 / 1.49 / 0.14 / 0.22 mW
     - 9.47 / 1.53 / 0.14 / 0.22 mW
   * - setup, func, SS / TT / FF
     - +18.0 / +87.8 / +123.4 ps
     - +22.0 / +86.3 / +122.3 ps
   * - ``bl_pixel`` inputs' setup at SS / ``bl_ready``
     - +18.0 / +23.8 ps
     - +81.6 / +22.0 ps
   * - hold, func, SS / TT / FF
     - +32.2 / +18.5 / +10.0 ps
     - +31.8 / +18.4 / +10.0 ps
   * - setup, shift, SS / TT / FF
     - +4,956.0 / +5,168.4 / +5,287.7 ps
     - +4,994.6 / +5,185.7 / +5,288.9 ps
   * - hold, shift, SS / TT / FF
     - +20.8 / +15.7 / +10.0 ps
     - +22.9 / +17.1 / +10.0 ps
   * - ``clk_core`` insertion, SS / FF, mean
     - 248.7 / 159.3 ps
     - 252.9 / 161.3 ps
   * - skew outside groups, SS: ``clk_core`` / ``clk_fab``
     - 31.4 / 17.8 ps
     - 33.0 / 8.2 ps
   * - ``clk_fab`` insertion, SS, mean
     - 164.2 ps
     - 167.6 ps
   * - banks offset, SS / FF
     - 74.3 / 50.7 ps (plan 70 / 45)
     - 76.6 / 51.5 ps (plan 70 / 47)
   * - blender ports offset, SS / FF
     - 123.2 / 84.2 ps (plan 140 / 90)
     - 124.0 / 83.8 ps (plan 125 / 85)
   * - clock tree pin slew, worst at SS and FF
     - 59.4 ps (``clk_pix``)
     - 54.4 ps (``clk_core``), ``clk_pix`` 47.3 ps
   * - clock-pin slew at TT
     - 28.3 ps
     - 28.1 ps
   * - hold buffers (share of cell area)
     - 3,942 (5.63%)
     - 3,989 (5.76%)
   * - hold buffers by cause: scan / blender / crossings / macros / other
     - 1,257 / 622 / 839 / 432 / 792
     - 1,136 / 546 / 848 / 638 / 821
   * - blender port group's hold buffers, power
     - 122.9 uW (39.1% of the hold buffers')
     - 103.4 uW (33.0%)
   * - SLVT cells
     - 5.6%
     - 4.5%
   * - static IR drop, worst rail
     - 1.50%
     - 1.72%
   * - cells as placed (spares)
     - 35,407 (1,116)
     - 35,233 (1,116)
   * - hand-off read-back, largest residual SS / TT / FF
     - 2.91 / 2.35 / 2.16 ps
     - 3.69 / 3.92 / 3.67 ps
   * - coverage, lines / branches
     - 99.7% / 99.8%
     - 99.7% / 99.8%
   * - mutants, all / control
     - 90% / 95%
     - 90% / 95%

Figures that got worse
----------------------

- ``bl_ready`` at SS, +23.8 to +22.0 ps. Its flop's clock arrives 2.4 ps
  later on its leaf of the blender group's tree, which the tree builder
  clusters anew in each layout. It is now the worst setup path, since the
  inputs gained 63.6 ps.
- Setup at TT and FF and hold at SS fell by 1.5 ps or less, with the new
  placement.
- ``clk_core`` insertion rose 4.2 ps at SS and skew 1.6 ps: the two far
  clock pins now have repeaters, and the main tree is built anew.
- Hold buffers rose by 47. Scan paths took 121 fewer and the blender port
  group 76 fewer, but the macro inputs took 206 more and the other paths
  38 more. The bank group is 2.3 ps earlier at SS and 0.8 ps at FF than in
  release 2.1, and the panel FIFO's read clock now passes a repeater.
  Which of these, or the new placement, sets the macro inputs' count was
  not traced here; R27 traced it. The hold buffers' power fell from 314.3 to 312.9 uW.
- Static drop, 1.50% to 1.72% on the worst rail: the smaller core loses the
  easternmost VSS strap on M9 and the top VSS strap on M8, and the cells
  stand 5% denser under the same bumps.
- The hand-off read-back's largest residual rose to 3.92 ps at TT, within
  its 4.0 ps bound.
- Wire length rose 0.4% in a core 3% smaller.

What failed or went unchecked
-----------------------------

- The first release run of release 2.2 was started with ``--record`` and
  ``--release`` together, which the sign-off command refuses ("CI and
  releases compare figures with the record; write it in a run of your
  own"); the record and the release were then run apart.
- The placer was not guided, and no trial measured whether a region for
  the colour converter nearer the pixel input would gain (R27's trial T7
  measured it: no figure gained).
- Synthesis settings that cut area were not tried (the plan now shows why
  none can reach the next smaller outline on its grid).
