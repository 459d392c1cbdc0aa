R24: release 2.1 from clean checkouts
=====================================

R24 is ``make lowpower`` from a clean checkout of commit 6e83a16 into an
empty build folder: release 1.0's layout and views, the four sets of
patches, the synthesis with unit names, release 2.1's layout and last
stage, then sign-off, the own checks, the tables, the hand-off views with
their read-back, the LEF comparison and the picture. A second clean
checkout of the same commit, run beside it, built the layouts of releases
1.0 to 2.0 (``signoff-layout``, ``eco1-layout``, ``spare-layout``,
``eco2-layout`` and ``grade-layout`` with their synthesis). Each
configuration then ran ``signoff run --release`` with its own output
folder.

Verdicts
--------

- Release 2.1's final DEF is byte-identical to that of R23's last trial
  (``a2665b62...``), so R24 reproduces T3.
- Sign-off in ``make lowpower``: 29 checks passed, and the record check
  failed because ``runs/signoff.csv`` had no release 2.1 rows yet. The
  release run wrote them (``--record``) and is below.
- Own checks: clock plan PASS at both corners in both modes, scan shift
  PASS (8 chains of 7,408 flops), four-state reset PASS on 4 seeds, spare
  check PASS (every standard cell within 23.9 um of each spare type, bound
  26 um). The cell mix check FAILS on the starting utilization alone
  (52.5% against 54%, below).
- Hand-off views: written and read back. The first read-back in ``make
  lowpower`` failed on 12 shift-mode items (up to 9.1 ps from sign-off):
  its sessions read the kit's sequential libraries, whose clock gate arc
  holds only when ENA or SE, and passed no edge through the gates with
  ``scan_en`` held at 1, so the 3,721 gated flops went untimed in scan
  shift, and the hand-off constraints' shift-mode port references were
  taken over the other flops alone. Sign-off reads a copy without that
  condition. With the same copy in the constraint writer and the read-back
  (commit 3727377), ``make lowpower-handoff`` and
  ``make lowpower-handoff-check`` in R24's build PASS: every endpoint kind
  within 0.03 ps of sign-off, largest residual of the trial top 2.91, 2.35
  and 2.16 ps at SS, TT and FF. The LEF comparison passes (615 pins equal
  to release 1.0's).
- Final DEFs of the earlier releases, byte-identical to their reference
  runs:

.. code-block:: text

   cba8d7bce34cf4ea52b08f26fae0d06f  eco/6_final.def        (release 1.0, as R10)
   ea364146de421c6424401f41824af542  eco1/6_final.def       (release 1.1, as R13)
   ca98d8098c0a0d9aed155a7cd8168936  spare_eco/6_final.def  (release 1.2, as R16)
   b4103787e390729a28d499be310f8302  eco2/6_final.def       (release 1.3, as R17)
   1db05d8647d3096468c554901fc22edb  grade_eco/6_final.def  (release 2.0, as R20)
   a2665b6205f613122b12a13429b768d9  lowpower_eco/6_final.def  (release 2.1)

- ``signoff run --release``, each configuration with its own output
  folder, all PASS with ``release: true`` and nothing not run. The first
  runs of ``dipladenia_wb``, ``dipladenia_wb_eco2`` and release 2.1 ended
  when the machine ran out of memory or disk beside them (exit 137, and
  "No space left on device"), and were run again unchanged:

  - ``dipladenia_wb_lowpower`` (R24, with the record rows): 30 passed
  - ``dipladenia_wb_1200mhz`` (R24 second checkout): 30 passed
  - ``dipladenia_wb_eco2``: 30 passed
  - ``dipladenia_wb_spare``: 30 passed
  - ``dipladenia_wb_eco1``: 30 passed
  - ``dipladenia_wb``: 29 passed

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        6 of 6 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: bench_pixels_per_cycle=1.9974 power_mw=67.368 period_ns=0.833
            setup_slack_ns=0.017977 hold_slack_ns=0.009987
   SIGNOFF PASS dipladenia_wb_lowpower: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

- ``.ci/run`` in a fresh clone of f6e4078 with an empty ``HOME`` and an
  empty build folder: exit 0 after 2,846 s. It ran release 2.1's function
  checks, the lockstep bench (24 runs) and its 5 cases, the ready bound on
  release 2.1's RTL with its cases, the gated storage test and the power
  tables' cases. Two earlier attempts failed: at 5e16f8a when the disk
  filled beside the release runs, and at a80720e on the power tables' cases,
  whose grouping log was not committed (log files are ignored), fixed in
  f6e4078.

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are run R21's, release 2.1's run R24's. Slack is
sign-off's worst in each mode and corner, clock figures come from the clock
plan (mean over the ``clk_core`` flops), power by unit and domain from the
power tables (``doc/power_table_grade.rst``, ``doc/power_table_lowpower.rst``)
and cells, Vt and hold buffers from the cell mix.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 2.0 (R21)
     - release 2.1 (R24)
   * - power at TT on the workload
     - 72.69 mW
     - 67.37 mW
   * - energy over the workload run (27,078 ns)
     - 1,968.3 nJ
     - 1,824.2 nJ
   * - flops (sequential group)
     - 9.84 mW
     - 5.47 mW
   * - clock network
     - 4.59 mW
     - 4.17 mW
   * - combinational logic
     - 2.58 mW
     - 2.07 mW
   * - macros with their allowance
     - 55.68 mW
     - 55.67 mW
   * - leakage, all cells and macros
     - 1.75 mW
     - 1.77 mW
   * - ``clk_core`` cells / ``clk_fab`` / ``clk_pix`` / ``clk_cfg``
     - 14.18 / 2.46 / 0.15 / 0.22 mW
     - 9.85 / 1.49 / 0.14 / 0.22 mW
   * - ``u_write_buffer`` / ``u_drain_fifo`` / ``u_descriptor_fifo`` cells
     - 4.21 / 0.83 / 1.27 mW
     - 2.19 / 0.41 / 0.08 mW
   * - ``u_axi_write_master`` / ``u_pixel_input`` / ``u_pixel_packer`` cells
     - 1.07 / 1.34 / 0.35 mW
     - 0.68 / 0.83 / 0.20 mW
   * - ``u_color_converter`` cells
     - 2.39 mW
     - 2.43 mW
   * - setup, func, SS / TT / FF
     - +32.1 / +93.6 / +127.5 ps
     - +18.0 / +87.8 / +123.4 ps
   * - hold, func, SS / TT / FF
     - +30.9 / +18.1 / +10.3 ps
     - +32.2 / +18.5 / +10.0 ps
   * - setup, shift, SS / TT / FF
     - +4,894.0 / +5,125.4 / +5,252.9 ps
     - +4,956.0 / +5,168.4 / +5,287.7 ps
   * - hold, shift, SS / TT / FF
     - +23.2 / +13.9 / +6.5 ps
     - +20.8 / +15.7 / +10.0 ps
   * - ``clk_core`` insertion, SS / FF, mean
     - 243.9 / 155.6 ps
     - 248.7 / 159.3 ps
   * - skew outside groups, SS: ``clk_core`` / ``clk_fab``
     - 36.5 / 8.2 ps
     - 31.4 / 17.8 ps
   * - ``clk_fab`` insertion, SS, mean
     - 146.8 ps
     - 164.2 ps
   * - banks offset, SS / FF
     - 67.9 / 45.5 ps (plan 70)
     - 74.3 / 50.7 ps (plan 70 / 45)
   * - blender ports offset, SS / FF
     - 126.8 / 86.6 ps (plan 140)
     - 123.2 / 84.2 ps (plan 140 / 90)
   * - clock tree pin slew, worst at SS and FF
     - 53.7 ps
     - 59.4 ps (``clk_pix``)
   * - clock-pin slew at TT
     - 28.5 ps
     - 28.3 ps
   * - hold buffers (share of cell area)
     - 3,936 (5.18%)
     - 3,942 (5.63%)
   * - SLVT cells
     - 3.6%
     - 5.6%
   * - static IR drop, worst rail
     - 1.57%
     - 1.50%
   * - cells as placed (spares)
     - 38,937 (1,116)
     - 35,407 (1,116)
   * - utilization, start / final
     - 53.8% / 58.4%
     - 52.5% / 57.3%
   * - coverage, lines / branches
     - 99.7% / 99.8%
     - 99.7% / 99.8%
   * - mutants, all / control
     - 93.3% / 95%
     - 90% / 95%

Figures that got worse
----------------------

- Setup in ``func`` at SS, +32.1 to +18.0 ps. The worst path is now the
  ``bl_pixel[21]`` input into the blender port group, which carries 12
  hold buffers (264 ps at SS) where release 2.0's worst input carried 9.
  The group's clock comes 6.1 ps later at FF (76.2 against 70.1 ps), and
  hold at the inputs, whose minimum delay is 0 ps, is repaired at FF in
  three stages. ``bl_ready`` keeps +23.8 ps (+32.1 in release 2.0).
- ``clk_core`` insertion rose by 4.8 ps at SS and ``clk_fab``'s by 17.4 ps,
  since the root trees balance the gated flops, which sit behind a gate
  and its own tree. ``clk_fab``'s skew rose from 8.2 to 17.8 ps for the
  same reason (limit 80 ps).
- The bank group is 74.3 ps early at SS (plan 70) and the blender group
  123.2 ps (plan 140, 3.2 ps inside its tolerance). Both count from the
  main tree's mean, which the gated trees moved.
- The worst clock tree pin slew, 59.4 ps at SS, is on ``clk_pix`` at the
  clock pin of the panel FIFO's read gate, a tree that release 2.1 did not
  change but placed anew. It is 0.6 ps below the limit, and it was not
  analysed further.
- Hold buffers are 6 more, but their share rose from 5.18 to 5.63% because
  the rest of the cell area fell by 5.7%.
- SLVT rose from 3.6 to 5.6% of cells (1,390 to 1,974). The clock trees
  hold 279 more SLVT buffers, the 75 register gates end as SLVT cells after
  repair, other logic has 219 more, and the cell count fell by 3,530.
- Mutants: 27 of 30 caught against 28, on a new draw (the draw follows the
  text of each expression, and the gated storage is new text). The new
  survivor, bit 12 of descriptor entry 5 stuck at 1, is caught by the
  gated storage test (``make test-gated-storage``). The others are release
  2.0's.
- The starting utilization fell to 52.5%, below the specification's 54%.

What failed or went unchecked
-----------------------------

- The cell mix check fails on the starting utilization. Release 2.1 must
  keep release 1.0's outline, and its synthesized area is 2.4% below
  release 2.0's because the enable muxes went, so the floorplan starts at
  52.5%. No cell was added to reach 54%.
- The flow's timer does not time shift-mode paths into the gated flops
  (review P3). Sign-off does, and reads +10.0 ps of hold at FF in scan
  shift.
- The lockstep bench compares release 2.0 and 2.1 in simulation on the
  locked bench's runs. No formal check of the two RTL releases against
  each other was run.
- The ready bound's test ran on release 2.1's RTL and on R24's final
  netlist (10 cases, 3 cycles and 3 beats after every crossing, and the
  two-cycle-late damage caught), with the netlist's flops and gates on own
  models and without delays.
