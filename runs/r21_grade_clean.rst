R21 and R22: release 2.0 from clean checkouts
=============================================

R21 is ``make grade`` from a clean checkout of commit a72253c into an
empty build folder: release 1.0's layout and views, the three sets of
patches, the synthesis at 833 ps, the grade's layout and last stage, then
sign-off, the own checks, the tables, the hand-off views with their
read-back, the LEF comparison and the picture. R22 is ``make eco2`` and
``make eco1-layout`` from a second clean checkout of the same commit, run
beside it, which rebuilds releases 1.0 to 1.3 with the flow as the grade
left it. Each configuration then ran ``signoff run --release`` with its own
output folder.

Verdicts
--------

- R21 ``make grade``: PASS on every part, with SIGNOFF PASS on 30 checks
  (the frozen check against release 1.0 and the record included), the own
  checks, the hand-off read-back (largest residual 2.40, 3.47 and 2.88 ps
  at SS, TT and FF), the LEF comparison (615 pins equal to release 1.0's),
  the tables and the picture.
- R22 ``make eco2``: PASS on every part, and ``make eco1-layout`` ended
  without error.
- Final DEFs, byte-identical to their reference runs:

.. code-block:: text

   cba8d7bce34cf4ea52b08f26fae0d06f  eco/6_final.def        (release 1.0, as R10)
   ea364146de421c6424401f41824af542  eco1/6_final.def       (release 1.1, as R13)
   ca98d8098c0a0d9aed155a7cd8168936  spare_eco/6_final.def  (release 1.2, as R16)
   b4103787e390729a28d499be310f8302  eco2/6_final.def       (release 1.3, as R17)
   1db05d8647d3096468c554901fc22edb  grade_eco/6_final.def  (release 2.0, as R20)

- ``signoff run --release``, each configuration with its own output
  folder, all PASS with ``release: true`` and nothing not run:

  - ``dipladenia_wb`` (R22): 29 passed
  - ``dipladenia_wb_eco1`` (R22): 30 passed
  - ``dipladenia_wb_spare`` (R22): 30 passed
  - ``dipladenia_wb_eco2`` (R22): 30 passed
  - ``dipladenia_wb_1200mhz`` (R21): 30 passed

- ``.ci/run`` in a fresh clone of 43c313a with an empty ``HOME`` and an
  empty build folder: exit 0 after 2,514 s, with two sign-off runs beside
  it. It ran the ready bound's test (3 cycles and 3 beats in all 10 cases)
  and its 9 expected results, and the grade's function checks at 833 ps.

Release 1.3 against release 2.0
-------------------------------

Release 1.3's figures are run R19's, release 2.0's run R21's. Slack is the
sign-off's worst in each mode and corner, clock figures come from the clock
plan (SS, mean over the ``clk_core`` flops), and cells, Vt and hold buffers
from the cell mix.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - figure
     - release 1.3 (R19)
     - release 2.0 (R21)
     - note
   * - ``clk_core`` period
     - 943 ps
     - 833 ps
     -
   * - setup, func, SS / TT / FF
     - +36.3 / +107.7 / +147.0 ps
     - +32.1 / +93.6 / +127.5 ps
     - worse by 4.2 ps at SS: ``bl_ready`` keeps its share of a shorter
       period
   * - hold, func, SS / TT / FF
     - +31.6 / +16.6 / +9.8 ps
     - +30.9 / +18.1 / +10.3 ps
     -
   * - setup, shift, SS / TT / FF
     - +5,003.6 / +5,211.3 / +5,322.7 ps
     - +4,894.0 / +5,125.4 / +5,252.9 ps
     - shift runs at 10 ns, so margins of this size are normal
   * - hold, shift, SS / TT / FF
     - +16.1 / +11.8 / +7.2 ps
     - +23.2 / +13.9 / +6.5 ps
     - worse by 0.7 ps at FF: the ``scan_in`` ports, which the flow's
       session reads about 8 ps better than sign-off
   * - ``clk_core`` insertion, func / shift
     - 253.3 / 292.2 ps
     - 243.9 / 283.6 ps
     -
   * - skew outside the groups, ``clk_core``
     - 19.7 ps
     - 36.5 ps
     - worse: the tree builder is held to 40 ps (``-max_skew``) and used
       more of it on the new placement; the limit is 80 ps
   * - offsets, banks / blender port flops
     - 76.6 / 129.1 ps for 70 / 140
     - 67.9 / 126.8 ps for 70 / 140
     - both within 20 ps of plan
   * - clock-tree pin slew, SS / FF / TT at sign-off
     - 53.1 / 48.6 / 26.8 ps
     - 53.7 / 49.2 / 28.5 ps
     - the same bank tree root in both
   * - hold buffers
     - 3,662, 4.72% of cell area
     - 3,936, 5.18%
     - worse: 842 buffers of the hold step for the crossings in scan shift
   * - SLVT
     - 1.27%
     - 3.57%
     - synthesis at 833 ps maps more of the long paths to SLVT
   * - IR drop, worst rail
     - 1.44%
     - 1.57%
     - worse: 12% more power on the same grid and feed
   * - power at TT, of it macros and leakage
     - 64.83 mW, 49.41, 1.74
     - 72.69 mW, 55.68, 1.75
     - worse: the macro allowance and the cells' dynamic power follow the
       ``clk_core`` rate
   * - cells placed (spares)
     - 40,030 (1,116)
     - 38,937 (1,116)
     - synthesis at 833 ps gave 1,090 fewer cells
   * - utilization, start / final
     - 54.0% / 58.4%
     - 53.8% / 58.4%
     -
   * - wire length
     - 349,605 um
     - 351,214 um
     -

Cause and fix
-------------

Every figure of R21 equals the final layout of R20, whose DEF R21 rebuilt
byte for byte (MD5 1db05d86...). Of the figures that got worse against
release 1.3, the setup slack, the IR drop and the power follow from the
shorter period and the scaled macro power. The hold buffers grew by the
842 of the hold step for the crossings in scan shift, which bought +3.6 ps
of hold at FF there. The skew and the 0.7 ps of shift hold at FF are the
new layout's, within their limits, and listed in the README as open.

What failed or went unchecked
-----------------------------

- Nothing failed in R21 or R22.
- The offsets are judged at SS only, as in every release. At FF the
  blender port group is 86.5 ps early and the banks 45.5 ps.
- The hand-off views were read back in a trial top of our own, not in a
  chip top.
- The ready bound's test runs on the RTL, not on the routed netlist.
