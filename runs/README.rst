Runs
====

Each run takes the netlist through the layout flow, and from R2 on through
the last stage (``make eco``), which times both modes on the routed layout.
The first pass is the layout that the flow scripts were committed with.

- WNS, TNS and hold are the flow's own timing of the final layout, in ps, at
  the slow and fast corners with extracted parasitics. Up to R1 that covers
  the functional mode, from R2 on both modes after the last stage.
- Overflow is the last count of overflowing gcell edges in global routing,
  and DRC the violations left by the detailed router.
- Area and cells are the placed standard cells without fill and taps, as
  sign-off counts them (area in um2).

=========  ============  ======  ====  =====  ========  ===  =======  ======  ==============================
Run        Stage         WNS     TNS   Hold   Overflow  DRC  Area     Cells   Record
=========  ============  ======  ====  =====  ========  ===  =======  ======  ==============================
First      GDS           +31.7   0     +6.4   not kept  0    5,610    36,232  none
R1         sign-off      +71.0   0     +6.7   7         0    5,704    37,120  ``r1_scan_gates.rst``
R2         last stage    +3.4    0     -32.3  not kept  0    none     none    ``r2_shift_balance.rst``
R3         sign-off      +48.9   0     +6.2   18        0    5,575    37,730  ``r3_shift_mode.rst``
R4         sign-off      +36.3   0     +6.3   18        0    5,801    38,707  ``r4_last_stage.rst``
R5         sign-off      +61.5   0     +5.5   6         0    5,683    36,341  ``r5_mesh.rst``
R6         sign-off      +66.1   0     +6.1   6         0    5,688    36,351  ``r6_hold_margin.rst``
R7         sign-off      +66.1   0     +6.1   6         0    5,688    36,351  ``r7_clean_signoff.rst``
R8         sign-off      +44.7   0     +10.2  23        0    5,701    36,333  ``r8_scan_clock_branches.rst``
R9         sign-off      +44.7   0     +10.2  23        0    5,701    36,333  ``r9_clean_signoff.rst``
R10        release       +44.7   0     +10.2  23        0    5,701    36,333  ``r10_release.rst``
R11        release       +44.7   0     +10.2  23        0    5,701    36,333  ``r11_release_1_0_rebuild.rst``
R12        ECO           +31.4   0     +10.2  none      0    5,717    36,482  ``r12_eco1_layout.rst``
R13        release       +31.4   0     +10.2  none      0    5,717    36,482  ``r13_eco1_clean.rst``
R14        sign-off      -5.6    none  +9.7   26        0    5,901    39,779  ``r14_spare_first_layout.rst``
R14 fixed  sign-off      +58.3   0     +9.0   17        0    5,879    39,381  ``r14_spare_first_layout.rst``
R15        sign-off      +34.6   0     +10.0  5         0    5,937    40,030  ``r15_spare_review.rst``
R16        release       +34.6   0     +10.0  5         0    5,937    40,030  ``r16_spare_clean.rst``
R17        metal-only    +34.6   0     +7.5   none      0    5,937    40,030  ``r17_eco2_layout.rst``
R18        release       +34.6   0     +7.5   none      0    5,937    40,030  ``r18_eco2_clean.rst``
R19        release       +34.6   0     +7.5   none      0    5,937    40,030  ``r18_eco2_clean.rst``
R20 first  sign-off      +29.7   0     +10.7  21        0    5,844    38,025  ``r20_grade_layout.rst``
R20        sign-off      +29.7   0     +10.9  21        0    5,924    38,937  ``r20_grade_layout.rst``
R21        release       +29.7   0     +10.9  21        0    5,924    38,937  ``r21_grade_clean.rst``
R22        release       +34.6   0     +7.5   none      0    5,937    40,030  ``r21_grade_clean.rst``
R23 T1     sign-off      +2.7    0     +9.7   not kept  0    6,113    41,733  ``r23_lowpower_trials.rst``
R23 T2     sign-off      +23.1   0     +9.8   not kept  0    5,792    38,012  ``r23_lowpower_trials.rst``
R23 T3     sign-off      +13.8   0     +10.2  3         0    5,585    35,407  ``r23_lowpower_trials.rst``
R24        release       +13.8   0     +10.2  3         0    5,585    35,407  ``r24_lowpower_clean.rst``
R25 T2     sign-off      +22.1   0     +10.8  3         0    5,596    35,417  ``r25_area_trials.rst``
R25 T6     sign-off      +19.5   0     +10.7  10        0    5,588    35,233  ``r25_area_trials.rst``
R26        release       +19.5   0     +10.7  10        0    5,588    35,233  ``r26_area_clean.rst``
R27 T7     global route  +11.8   0     +7.2   33        \-   \-       \-      ``r27_area_rebuild.rst``
R27        release       +19.5   0     +10.7  10        0    5,588    35,233  ``r27_area_rebuild.rst``
R28 T3     metal-only    -1.1    none  +10.7  none      0    5,588    35,233  ``r28_eco3.rst``
R28        metal-only    +10.8   0     +10.7  none      0    5,588    35,233  ``r28_eco3.rst``
R29        metal-only    +11.1   0     +10.7  none      0    5,588    35,233  ``r29_eco4.rst``
R30 v1     last stage    +22.8   0     +9.7   14        0    \-       \-      ``r30_eco5.rst``
R30 v2     last stage    +29.5   0     +10.4  28        0    \-       \-      ``r30_eco5.rst``
R30        release       +36.9   0     +9.5   17        0    5,579    34,957  ``r30_eco5.rst``
R31 v1     last stage    +26.6   0     \-     \-        0    \-       \-      ``r31_eco6.rst``
R31 v2     metal-only    +36.8   0     +19.8  none      0    5,579    34,957  ``r31_eco6.rst``
R31        release       +40.6   0     +8.2   6         0    5,695    36,374  ``r31_eco6.rst``
R32        release       +18.8   0     +9.4   58        0    5,610    35,403  ``r32_eco7.rst``
=========  ============  ======  ====  =====  ========  ===  =======  ======  ==============================

The first pass was made with ``OUTSTANDING`` at 32. R1 to R4 used the netlist
with ``OUTSTANDING`` at 48 (31,996 synthesized cells), and R5 to R8 the
netlist of the RTL that followed (30,475 cells). R9 and R10 are
``make signoff`` from clean checkouts, and rebuilt the R8 layout unchanged.
``signoff.csv`` holds the figures of the R8 sign-off, written by
``signoff run --record``, which R9 and R10 matched. The read-back of the
hand-off views on the R7 layout is recorded in ``handoff_readback.rst``.

R11 rebuilt release 1.0 from a clean checkout after the release 1.1 work.
R12 and R13 are release 1.1, the functional ECO on the release 1.0
database (variant ``eco1``). Their WNS and hold are the ECO stage's own
timing of its layout, in ``func``, as the stage prints it. The ECO routes
only the touched nets, so it has no overflow of its own. R12 wrote the
release 1.1 rows of ``signoff.csv``, and R13 is ``make eco1`` from a clean
checkout.

R14 to R16 are release 1.2, the release 1.1 netlist laid out anew with
spare cells (variants ``spare`` and ``spare_eco``). Their WNS and hold are
the last stage's own timing over both modes, and their cells and area
include the spare cells (896 in R14, 1,116 from R15). R14 is the first
layout and the layout after the ``bl_ready`` fix, R15 the layout after the
plan review, which wrote the release 1.2 rows of ``signoff.csv``, and R16
``make spare`` and ``make eco1`` from a clean checkout, which rebuilt R15's
layout unchanged. The first R14 layout's TNS was not kept.

R17 to R19 are release 1.3, the metal-only revision of release 1.2
(variant ``eco2``). Their WNS and hold are the metal-only stage's own timing
over both modes, as it prints it (setup 34.6 ps in ``func``, hold 7.5 ps in
``shift``), and they route only the changed nets, so they have no overflow
of their own. R17 ran the stage on a copy of R16's build, first with the
first change plan and then with the reviewed one, and wrote the release 1.3
rows of ``signoff.csv``. R18 and R19 are ``make eco2`` from clean
checkouts. R18 failed on the LEF's pin order and on the missing record
rows, and R19 is the release run after both were fixed.

R20 and R21 are release 2.0, the 1.2 GHz speed grade, synthesized at
833 ps and laid out anew (variants ``grade`` and ``grade_eco``). Their WNS
and hold are the last stage's own timing over both modes, and their cells
and area include the 1,116 spares. R20 is the trial and first layout in a
build that held only the grade, and its final layout, after the hold step
for the crossings in scan shift, wrote the release 2.0 rows of
``signoff.csv``. R21 is ``make grade`` from a clean checkout, and R22 is
``make eco2`` and the release 1.1 layout from another clean checkout of
the same commit, which rebuilt releases 1.0 to 1.3 (``r21_grade_clean.rst``).

R23 and R24 are release 2.1, release 2.0's function with register clock
gating, laid out anew (variants ``lowpower`` and ``lowpower_eco``). Their
WNS and hold are the last stage's own timing over both modes, and their
cells and area include the 1,116 spares. R23 holds three trials in a build
with only release 2.0's and 2.1's sources: the gates alone (T1), the trees
behind the gates built first (T2) and the chains kept together by gate
(T3). R24 is ``make lowpower`` and the layouts of releases 1.0 to 2.0 from
two clean checkouts of one commit, which rebuilt T3 and the earlier
releases unchanged, and its release run wrote the release 2.1 rows of
``signoff.csv``.

R25 and R26 are release 2.2, release 2.1's netlist at an outline of its
own (variants ``area`` and ``area_eco``). R25 holds the trials in the main
work build: the first full layout (T2), the hold trim on flop inputs (T3),
the blender group re-planned (T4), repeaters on every far clock pin (T5)
and on those behind gates only (T6). R26 is ``make area`` and the layouts
of releases 1.0 to 2.1 from two clean checkouts of one commit, which
rebuilt T6 and the earlier releases unchanged, and its record run wrote
the release 2.2 rows of ``signoff.csv``. R27 repeated R26 from clean
checkouts on a replaced machine, with every final DEF unchanged, and ran
trial T7 (a region for the colour converter, through global routing,
whose WNS and hold are the flow's at that stage; with no detailed route
it has no DRC, area or cell figure) and the trace of the macro inputs'
hold buffers.

R28 is release 2.3, the metal-only revision of release 2.2 (variant
``eco3``). Its WNS and hold are the stage's own timing in ``func`` after
the change's routing, which has no overflow of its own. T3 is the first
map with the spare flop, whose guard took ``pending_q`` through its
existing inverter; the released map gives it an inverter of its own. R28
also rebuilt releases 1.0 to 2.2 from clean checkouts unchanged and ran
every release's sign-off.

R29 is release 2.4, the metal-only revision of release 2.3 (variant
``eco4``), with the same kind of figures as R28. It rebuilt releases 1.0,
2.2 and 2.3 from a clean checkout unchanged.

R30 is release 2.5, release 2.4's function with the frame start repair laid
out anew with release 2.2's recipe (variants ``eco5`` and ``eco5_eco``).
Its WNS and hold are the last stage's own timing over both modes. v1 and
v2 are the layouts of the first two RTL versions, which were not signed
off, and whose area and cells were not kept.

R31 is release 2.6, release 2.5's function with the repair of a live frame
behind a waiting layout restart, laid out anew with release 2.2's recipe
(variants ``eco6`` and ``eco6_eco``). Its WNS and hold are the last stage's
own timing. v1 is the trial layout of the first RTL version; v2 the
metal-only stage of the second on release 2.5's layout, whose WNS and hold
are the pre-route timing of the changed ends and whose sign-off failed
``equiv``. Neither was signed off.

R32 is release 2.7, release 2.6's function with the repair of a live frame
refused just after a layout restart on an empty buffer, laid out anew with
release 2.2's recipe (variants ``eco7`` and ``eco7_eco``). Its WNS and hold
are the last stage's own timing over both modes.

Release figures
---------------

The README gives release 2.6 beside release 2.7, and the figures of every
release before 2.6 are kept here. Release 1.0's figures come from run R10,
``make signoff`` from a clean checkout of commit 98972d9, which runs R11
and R16 rebuilt unchanged. Release 1.1's come from run R12 and were rebuilt
by runs R13 and R16. Release 1.2's come from run R16, ``make spare`` and
``make eco1`` from a clean checkout of commit d10dd35
(``runs/r16_spare_clean.rst``), whose figures equal those of R15, the run
that recorded them.

Release 1.3's figures come from run R19, ``make eco2`` from a clean
checkout of commit 08fbb14 into an empty build folder
(``runs/r18_eco2_clean.rst``), with commit 340640d, which adds the release
1.3 rows of ``runs/signoff.csv``, pulled in before the sign-off step.

The hand-off read-back of releases 1.0 to 1.2 was run again on R16's
layouts with the views written anew (``runs/handoff_views_trace.rst``), and
its row gives the largest residual that the check held. The ID values of
releases 1.0 and 1.1 are those of the register table in *Dipladenia-WB
interface*.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 16 17 5

   * - target
     - limit
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
     - from
   * - ``clk_core`` setup at SS, func (5% OCV, extracted)
     - 943 ps, slack at least 0
     - +52.6 ps
     - +39.7 ps
     - +36.3 ps (``bl_ready`` output), +62.1 ps between registers
     - +36.3 ps, the same path
     - S
   * - other clocks, setup at SS
     - 1250, 3333, 5000, 10,000 ps
     - met
     - met
     - met
     - met
     - S
   * - hold at FF (func / shift)
     - at least 0
     - +9.9 / +4.3 ps
     - +9.9 / +4.2 ps
     - +9.8 / +7.2 ps
     - +9.8 / +7.2 ps
     - S
   * - new paths of the metal-only change
     - met at SS and FF, both modes
     - none
     - none
     - none
     - read bits 0 and 1 on ``clk_cfg``: +1,928 ps setup at SS, +80.1 ps
       hold at FF (the stage's own timing)
     - D
   * - sustained throughput, 0.95 us write latency
     - at least 1.99 pixels a cycle
     - 1.9977
     - 1.9977
     - 1.9977
     - 1.9977
     - B
   * - insertion per domain, max (func / shift, SS)
     - at most 350 ps
     - ``clk_core`` 263 / 302, ``clk_fab`` 155 / 296, ``clk_pix``
       131 / 287, ``clk_cfg`` 168 / 288 ps
     - unchanged to 1 ps
     - ``clk_core`` 260 / 298, ``clk_fab`` 165 / 287, ``clk_pix``
       139 / 294, ``clk_cfg`` 172 / 291 ps
     - the same tree, unchanged to 0.1 ps
     - C
   * - skew outside scheduled groups (SS)
     - at most 80 ps
     - 35 ps (``clk_core``), 6 ps or less elsewhere
     - the same
     - 20 ps (``clk_core``), 9 ps or less elsewhere
     - the same
     - C
   * - scheduled offsets (SS)
     - at most 150 ps, within 20 ps of plan
     - banks 78.3 for 70, blender port flops 129.5 for 140 ps early
     - banks 78.3, ports 129.6
     - banks 76.6, ports 129.1
     - the same
     - C
   * - clock-pin slew at TT
     - at most 60 ps
     - 28.3 ps
     - 28.3 ps
     - 26.8 ps
     - 26.8 ps
     - S
   * - clock tree pin slew at SS and FF, both modes
     - 60 ps, the limit at TT held at every corner
     - 57.3 ps
     - 57.3 ps
     - 53.1 ps
     - 53.1 ps
     - C
   * - hold buffers
     - at most 10% of cell area
     - 4.08% (2,928 buffers, 232.6 um2)
     - 4.07% (2,928 and one on a new path)
     - 4.72% (3,662 buffers, 280.3 um2)
     - the same
     - M
   * - SLVT cells
     - at most 28%
     - 2.7%
     - 2.8%
     - 1.3%
     - 1.3%
     - M
   * - outline, 3:2 at 54% starting utilization
     - die at most 33,320 um2
     - 223.56 x 149.04 um (33,319 um2), 57.7% final
     - the same outline, 57.7% final
     - the same outline, 58.4% final
     - the same outline, 58.4% final
     - S, M
   * - static IR drop with macro adders
     - at most 2% a rail
     - VDD 1.39%, VSS 1.37%
     - VDD 1.39%, VSS 1.37%
     - VDD 1.40%, VSS 1.44%
     - the same
     - S
   * - routing, DRC, LVS
     - none
     - 0 router violations, DRC and LVS clean
     - the same
     - the same
     - the same
     - S
   * - coverage (lines / branches)
     - at least 90%
     - 99.7% / 99.8%
     - 99.7% / 99.8%
     - 99.7% / 99.8%
     - 99.7% / 99.8%
     - S
   * - mutants (all / control)
     - at least 85% / 70%
     - 93.3% / 95%
     - 93.3% / 95%
     - 93.3% / 95%
     - 93.3% / 95%
     - S
   * - cells as placed
     - about 36,000 planned, at most 72,000
     - 36,333
     - 36,482
     - 40,030, of which 1,116 spares
     - 40,030, of which 2 spares in use and 2 inverters left open
     - S
   * - power at TT on the workload
     - none
     - 64.9 mW
     - 64.9 mW
     - 64.8 mW
     - 64.8 mW
     - S
   * - scan chains (flops)
     - every functional flop
     - 8 chains, 7,398 flops
     - 8 chains, 7,397 flops, 11 flops off chain
     - 8 chains, 7,408 flops
     - the same chains
     - O
   * - spare cells
     - about 2% of cell area, every region
     - none
     - none
     - 62 groups of 18, 141.9 um2 (2.4%), every standard cell within
       24.2 um of each type (bound 26 um)
     - 2 NAND2 of ``spare53`` used, the unused reserve within 25.9 um
       of every standard cell
     - P
   * - metal-only change against release 1.2
     - no cell added, removed, moved or resized; base layers, M5 to M9,
       placement and clock tree kept
     - none
     - none
     - none
     - 0 cells added, removed, moved or resized, 8 nets rerouted (at most
       8), six masks (V1, M2, V2, M3, V3, M4)
     - S, D
   * - ports, pins, pin order, outline against release 1.0
     - unchanged
     - none
     - unchanged (also placement and clock tree)
     - unchanged, LEF equal
     - unchanged, LEF equal
     - S, L
   * - hand-off views read back
     - within 4 ps optimistic, 10 ps pessimistic
     - pass, 4.30 ps held
     - pass, 4.29 ps held
     - pass, 7.12 ps held
     - pass, 7.12 ps held, as release 1.2
     - H
   * - ID register
     - tells the releases apart
     - 0x5742_0100
     - 0x5742_0100
     - 0x5742_0100
     - 0x5742_0103
     - B

From: S sign-off, B bench ``test=workload``, C clock plan, M cell mix, O
own scan shift simulation, P spare check, L LEF comparison, H hand-off
read-back, D DEF comparison of the metal-only stage.

Release 2.0's figures come from run R21, ``make grade`` from a clean
checkout of commit a72253c (``runs/r21_grade_clean.rst``), each against
release 2.0's limits. Release 2.0 (ID 0x5742_0200) passed ``signoff run
--release`` in R21, R24 and R26.

=================================  ===========================  ============================  ====
Target                             Limit                        Release 2.0 (R21)             From
=================================  ===========================  ============================  ====
``clk_core`` period                833 ps                       833 ps                        S
setup at SS, func                  slack at least 0             +32.1 ps (``bl_ready``)       S
setup at SS, shift                 slack at least 0             +4,894.0 ps                   S
hold at FF, func / shift           slack at least 0             +10.3 / +6.5 ps               S
sustained pixels a cycle           at least 1.99                1.9974                        B
power at TT on the workload        none                         72.69 mW                      S
static IR drop, worst rail         at most 2%                   1.57%                         S
cells as placed                    about 36,000 planned         38,937 (1,116 spares)         S
utilization, start / final         54% at the start             53.8% / 58.4%                 M
SLVT cells                         at most 28%                  3.6%                          M
hold buffers                       at most 10% of cell area     5.18%                         M
``clk_core`` insertion, SS, mean   at most 350 ps               244 / 284 ps (func / shift)   C
skew outside groups, SS            at most 80 ps                37 ps (``clk_core``)          C
scheduled offsets, SS              within 20 ps of plan         banks 67.9 for 70,            C
                                                                blender 126.8 for 140 ps
scheduled offsets, FF              not judged                   banks 45.5, blender 86.6 ps   C
clock-pin slew at TT               at most 60 ps                28.5 ps                       S
clock tree pin slew, SS and FF     at most 60 ps                53.7 ps                       C
register clock gates               none                         18 (macros only)              G
die, release 1.0's outline         at most 33,320 um2           33,319 um2                    S
coverage (lines / branches)        at least 90%                 99.7% / 99.8%                 S
mutants (all / control)            at least 85% / 70%           93.3% / 95%                   S
router violations, DRC, LVS        none                         0, clean                      S
=================================  ===========================  ============================  ====

From: S sign-off, B bench, C clock plan, M cell mix, G power tables
(``doc/power_table_grade.rst``). Open in release 2.0: hold at FF in scan
shift keeps +6.5 ps at ``scan_in[1]``, and ``clk_core`` skew is 36.5 ps.

Release 2.1's figures come from run R24, ``make lowpower`` from a clean
checkout of commit 6e83a16 (``runs/r24_lowpower_clean.rst``), against
release 2.1's limits. Release 2.1 (ID 0x5742_0201) passed ``signoff run
--release`` in R24, R26, R27 and R28.

=================================  ==========================  ============================  ====
Target                             Limit                       Release 2.1 (R24)             From
=================================  ==========================  ============================  ====
``clk_core`` period                833 ps                      833 ps                        S
setup at SS, func                  slack at least 0            +18.0 ps (``bl_pixel`` in),   S
                                                               ``bl_ready`` +23.8 ps
setup at SS, shift                 slack at least 0            +4,956.0 ps                   S
hold at FF, func / shift           slack at least 0            +10.0 / +10.0 ps              S
sustained pixels a cycle           at least 1.99               1.9974                        B
power at TT on the workload        at most 70.0 mW             67.37 mW                      S
static IR drop, worst rail         at most 2%                  1.50%                         S
die area                           at most 33,320 um2          33,319 um2 (223.56 x 149.04)  S
utilization, start / final         54% at the start            52.5% (fails) / 57.3%         M
cells as placed                    about 36,000 planned        35,407 (1,116 spares)         S
wire length                        none                        322,688 um                    S
SLVT cells                         at most 28%                 5.6%                          M
hold buffers                       at most 10% of cell area    3,942 (5.63%)                 M
``clk_core`` insertion, SS, mean   at most 350 ps              249 / 287 ps (func / shift)   C
skew outside groups, SS            at most 80 ps               31 ps (``clk_core``)          C
scheduled offsets, SS              within 20 ps of plan        banks 74.3 for 70,            C
                                                               blender 123.2 for 140 ps
scheduled offsets, FF              within 13 ps of plan        banks 50.7 for 45,            C
                                                               blender 84.2 for 90 ps
clock tree pin slew, SS and FF     at most 60 ps               59.4 ps (``clk_pix``)         C
clock-pin slew at TT               at most 60 ps               28.3 ps                       S
coverage (lines / branches)        at least 90%                99.7% / 99.8%                 S
mutants (all / control)            at least 85% / 70%          90% / 95%                     S
router violations, DRC, LVS        none                        0, clean                      S
=================================  ==========================  ============================  ====

From: S sign-off, B bench ``test=workload`` at 0.95 us write latency, C clock
plan, M cell mix. Power table: ``doc/power_table_lowpower.rst``. Open in
release 2.1: its starting utilization of 52.5% (cell mix), the clock tree
pin slew of 59.4 ps on ``clk_pix`` and the blender group 3.2 ps inside its
tolerance.


Release 2.2's figures come from run R26, ``make area`` from a clean
checkout of commit 7a4598d (``runs/r26_area_clean.rst``), which R27 and R28
rebuilt byte for byte. Release 2.2 (ID 0x5742_0201) passed ``signoff run
--release`` in R26, R27 and R28.

=================================  ==========================  ============================  ====
Target                             Limit                       Release 2.2 (R26)             From
=================================  ==========================  ============================  ====
``clk_core`` period                833 ps                      833 ps                        S
setup at SS, func                  slack at least 0            +22.0 ps (``bl_ready``)       S
setup at SS, shift                 slack at least 0            +4,994.6 ps                   S
hold at FF, func / shift           slack at least 0            +10.0 / +10.0 ps              S
sustained pixels a cycle           at least 1.99               1.9974                        B
power at TT on the workload        at most 70.0 mW             67.04 mW                      S
static IR drop, worst rail         at most 2%                  1.72%                         S
die area                           at most 32,450 um2          32,361 um2 (220.32 x 146.88)  S
utilization, start / final         54% at the start            54.1% / 59.1%                 M
cells as placed                    about 36,000 planned        35,233 (1,116 spares)         S
wire length                        none                        324,067 um                    S
SLVT cells                         at most 28%                 4.5%                          M
hold buffers                       at most 10% of cell area    3,989 (5.76%)                 M
``clk_core`` insertion, SS, mean   at most 350 ps              253 / 292 ps (func / shift)   C
skew outside groups, SS            at most 80 ps               33 ps (``clk_core``)          C
scheduled offsets, SS              within 20 ps of plan        banks 76.6 for 70,            C
                                                               blender 124.0 for 125 ps
scheduled offsets, FF              within 13 ps of plan        banks 51.5 for 47,            C
                                                               blender 83.8 for 85 ps
clock tree pin slew, SS and FF     at most 60 ps               54.4 ps (``clk_core``)        C
clock-pin slew at TT               at most 60 ps               28.1 ps                       S
coverage (lines / branches)        at least 90%                99.7% / 99.8%                 S
mutants (all / control)            at least 85% / 70%          90% / 95%                     S
router violations, DRC, LVS        none                        0, clean                      S
=================================  ==========================  ============================  ====

From: S sign-off, B bench ``test=workload``, C clock plan, M cell mix. Power
table: ``doc/power_table_area.rst``. Open in release 2.2: the static drop of
1.72%, the 640 macro-input hold buffers and the unguided placer
(``runs/r27_area_rebuild.rst``).

Release 2.3's figures come from run R28, ``make eco3`` from a clean
checkout of commit e9fd7ed (``runs/r28_eco3.rst``), which R29 rebuilt byte
for byte. Release 2.3 (ID 0x5742_0203) passed ``signoff run --release`` in
R28 and R29, with two ``tool:`` rows for its ``equiv`` and ``rtl``.

=================================  ==========================  ============================  ====
Target                             Limit                       Release 2.3 (R28)             From
=================================  ==========================  ============================  ====
``clk_core`` period                833 ps                      833 ps                        S
setup at SS, func                  slack at least 0            +18.9 ps (settings take into  S
                                                               ``line_count``),
                                                               ``bl_ready`` +22.0 ps
setup at SS, shift                 slack at least 0            +4,975.9 ps (ID read bit 1)   S
hold at FF, func / shift           slack at least 0            +10.0 / +10.0 ps              S
sustained pixels a cycle           at least 1.99               1.9974                        B
power at TT on the workload        at most 70.0 mW             67.04 mW                      S
static IR drop, worst rail         at most 2%                  1.72%                         S
die area                           at most 32,450 um2          32,361 um2, release 2.2's     S
utilization, start / final         54% at the start            54.1% / 59.1%                 M
cells as placed                    about 36,000 planned        35,233 (12 spares used)       S
cells added, removed, moved        0 each, none resized        0, 0, 0, none resized         S
nets rerouted                      the plan's count            30 (plan 30)                  S
wiring layers changed              M5 to M9, V4 to V8 kept     M1 to M4, V1 to V3            S, D
wire length                        none                        324,387 um                    S
SLVT cells                         at most 28%                 4.5%                          M
hold buffers                       at most 10% of cell area    3,989 (5.76%)                 M
``clk_core`` insertion, SS, mean   at most 350 ps              253 / 292 ps (func / shift)   C
skew outside groups, SS            at most 80 ps               33 ps (``clk_core``)          C
scheduled offsets, SS              within 20 ps of plan        banks 76.6 for 70,            C
                                                               blender 124.0 for 125 ps
scheduled offsets, FF              within 13 ps of plan        banks 51.5 for 47,            C
                                                               blender 83.8 for 85 ps
clock tree pin slew, SS and FF     at most 60 ps               54.4 ps (``clk_core``)        C
clock-pin slew at TT               at most 60 ps               28.1 ps                       S
coverage (lines / branches)        at least 90%                99.7% / 99.8%                 S
mutants (all / control)            at least 85% / 70%          90% / 95%                     S
router violations, DRC, LVS        none                        0, clean                      S
=================================  ==========================  ============================  ====

From: S sign-off, B bench ``test=workload``, C clock plan, M cell mix, D the
stage's DEF comparison. Power table: ``doc/power_table_eco3.rst``.

Release 2.4's figures come from run R29, ``make eco4`` from a clean
checkout of commit 468d580 (``runs/r29_eco4.rst``). Release 2.4 (ID
0x5742_0204) passed ``signoff run --release`` in R29.

=================================  ==========================  ============================  ====
Target                             Limit                       Release 2.4 (R29)             From
=================================  ==========================  ============================  ====
``clk_core`` period                833 ps                      833 ps                        S
setup at SS, func                  slack at least 0            +19.2 ps (settings take into  S
                                                               ``line_count``),
                                                               ``bl_ready`` +22.0 ps
setup at SS, shift                 slack at least 0            +4,943.1 ps (ID read bit 2)   S
hold at FF, func / shift           slack at least 0            +10.0 / +10.0 ps              S
sustained pixels a cycle           at least 1.99               1.9974                        B
power at TT on the workload        at most 70.0 mW             67.04 mW                      S
static IR drop, worst rail         at most 2%                  1.72%                         S
die area                           at most 32,450 um2          32,361 um2, release 2.2's     S
utilization, start / final         54% at the start            54.1% / 59.1%                 M
cells as placed                    about 36,000 planned        35,233 (27 spares used)       S
nets rerouted                      the plan's count            50 (plan 50)                  S
wire length                        none                        324,863 um                    S
SLVT cells                         at most 28%                 4.5%                          M
hold buffers                       at most 10% of cell area    3,989 (5.76%)                 M
``clk_core`` insertion, SS, mean   at most 350 ps              253 / 292 ps (func / shift)   C
skew outside groups, SS            at most 80 ps               33 ps (``clk_core``)          C
scheduled offsets, SS              within 20 ps of plan        banks 76.6 for 70,            C
                                                               blender 124.0 for 125 ps
scheduled offsets, FF              within 13 ps of plan        banks 51.5 for 47,            C
                                                               blender 83.8 for 85 ps
clock tree pin slew, SS and FF     at most 60 ps               54.4 ps (``clk_core``)        C
clock-pin slew at TT               at most 60 ps               28.1 ps                       S
coverage (lines / branches)        at least 90%                99.7% / 99.8%                 S
mutants (all / control)            at least 85% / 70%          90% / 95%                     S
router violations, DRC, LVS        none                        0, clean                      S
=================================  ==========================  ============================  ====

From: S sign-off, B bench ``test=workload``, C clock plan, M cell mix. Power
table: ``doc/power_table_eco4.rst``.

Release 2.5's figures come from run R30, ``make eco5`` from a clean
checkout of d32e147 (``runs/r30_eco5.rst``). Release 2.5 (ID 0x5742_0205)
passed ``signoff run --release`` in R30.

=================================  ==========================  ============================  ====
Target                             Limit                       Release 2.5 (R30)             From
=================================  ==========================  ============================  ====
``clk_core`` period                833 ps                      833 ps                        S
setup at SS, func                  slack at least 0            +46.7 ps (frame settings      S
                                                               into the converter),
                                                               ``bl_ready`` +38.9 ps
setup at SS, shift                 slack at least 0            +5,004.9 ps (``cfg_addr``     S
                                                               into the transfer copy)
hold at FF, func / shift           slack at least 0            +9.0 / +6.3 ps                S
sustained pixels a cycle           at least 1.99               1.9974                        B
power at TT on the workload        at most 70.0 mW             66.98 mW                      S
static IR drop, worst rail         at most 2%                  1.74%                         S
die area                           at most 32,450 um2          32,361 um2, release 2.2's     S
utilization, start / final         54% at the start            54.2% / 59.0%                 M
cells as placed                    about 36,000 planned        34,957 (no spare used)        M
SLVT cells                         at most 28%                 4.6%                          M
hold buffers                       at most 10% of cell area    3,513 (5.14%)                 M
wire length                        none                        323,853 um                    S
``clk_core`` insertion, SS, mean   at most 350 ps              240 / 279 ps (func / shift)   C
skew outside groups, SS            at most 80 ps               28 ps (``clk_core``)          C
scheduled offsets, SS              within 20 ps of plan        banks 66.0 for 70,            C
                                                               blender 130.2 for 125 ps
scheduled offsets, FF              within 13 ps of plan        banks 45.0 for 47,            C
                                                               blender 86.9 for 85 ps
clock tree pin slew, SS and FF     at most 60 ps               55.0 ps (``clk_fab``)         C
clock-pin slew at TT               at most 60 ps               28.2 ps                       S
coverage (lines / branches)        at least 90%                99.7% / 99.8%                 S
mutants (all / control)            at least 85% / 70%          90% / 95%                     S
router violations, DRC, LVS        none                        0, clean                      S
=================================  ==========================  ============================  ====

From: S sign-off, B bench ``test=workload``, C clock plan, M cell mix. Power
table: ``doc/power_table_eco5.rst``.
