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

