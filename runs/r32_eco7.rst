R32: release 2.7, a live frame after a restart on an empty buffer
==================================================================

Release 2.7 is release 2.6's function with the repair of a live frame that
release 2.6 refuses just after a layout restart on an empty buffer, and the
ID 0x5742_0207 (*Dipladenia-WB release 2.7 change plan*). R32 covers the
RTL change, the new layout, the tests and sign-off, all on a new machine
whose build folder started empty.

The fault
---------

Release 2.6 refuses a live first beat while ``restart_pending`` is high.
A live first beat of a new layout on an empty buffer is itself a restart,
and the pending state then lasts two cycles. A live frame that starts one
or two cycles later, after a frame cut after one or two beats, is dropped
with nothing written. On release 2.6's RTL with release 2.7's bench and
model (``make test-eco7-loss``), with every seed:

.. code-block:: text

   BENCH FAIL: 52889.579 ns: LIVE FRAME REFUSED: empty buffer, 16 bpp, cut after 1 beats: live frame 43 (160x2 fmt 2 linear base 034ad22100           ), started on an empty buffer 1 beats after a layout restart, was dropped with nothing written

Four such lines a seed: cuts after one and two beats, at 32 and 16 bpp.
Cuts after three to eight beats write the frame, as the issue's case says.

The repair
----------

``frame_admission`` marks a restart taken while the buffer holds data
(``restart_waits``), and a restart taken behind a marked one, and clears
the mark with the pending state. The live refusal reads the mark. A probe
of ``restart_empty`` (seed 1, ``$display`` in a copy of the write buffer)
showed the pending state high for the two cycles after the restart's first
beat, the writer's restart in the first of them, and no word pushed into
the word queue while an unmarked restart was pending.

The mark is one flop on ``clk_core``. Spare flops are on no chain and take
no clock, so release 2.7 is laid out anew with release 2.2's recipe at
release 2.6's outline and pins, as release 2.6 was (``make eco7-layout``,
7 minutes).

Layout
------

Synthesis gives 27,406 cells against release 2.6's 27,955. The last stage
starts at +11.1 ps setup and -71.0 ps hold over both modes and ends at
+18.8 / +9.4 ps (release 2.6 rebuilt on this machine: +40.7 / +8.2 ps,
R31 recorded +40.6 / +8.2 ps). Global routing ended with 58 overflowing
gcell edges, against 6 for release 2.6, and the first routes overflowed on
7,901 edges. The detailed router left no violation. Wire length rose from
322,032 to 341,085 um and setup at ``bl_ready`` fell from +43.0 to
+21.4 ps. The overflow is on M6 (58 of 59 edges), and the tightest gcells
(84.4, 104.9 um) lie in the colour converter. The pictures show why: global
placement spread the converter as a cross north of banks 2 to 4, through
the drain FIFO lanes, where release 2.6 packed it north-east over banks 4
to 6, and the write buffer's logic moved east. The recipe does not hold the
converter to a region, and why the placer took another shape for this
netlist was not traced. The layout was not run again, because it signs off
with margin.

The spare-map trial of release 2.6 was not repeated.

Tests
-----

- ``make test-eco7``: 12 of 12 runs passed (``restart_empty``,
  ``restart_live``, ``ready_change``, ``ready_sets``, seeds 1 to 3, 79 s of
  runs after an 85 s build).
- ``make test-eco7-loss``: ``LIVE FRAME REFUSED`` four times with every
  seed on release 2.6's RTL, each run ending in the bench's verdict.
- ``make test-eco7`` stops on release 2.6's RTL (no ID 5742_0207), and the
  loss run stops on release 2.7's RTL.
- ``make test-eco7-mutants`` (11 minutes): 6 of 7 killed. ``waits_never``
  is killed by the RTL assertion ``word_queue_overflow`` in the waiting
  case. Run once more by hand with assertions off (``restart_empty`` seed
  1, ``+verilator+noassert``), the bench alone fails it too: a frame writes
  0 of 4 bursts and bursts match no frame sent (``STRAY BURST``). ``waits_not_inherited`` survives and
  is listed: it differs only when the buffer is empty while a marked
  restart is pending, which its own queued frame prevents except in the
  cycle or two before that restart is done.
- At a cut after eight beats at 32 bpp the cut frame writes its one whole
  segment, as Drop allows; the test allows whole segments.
- The seeds move clock phases only, and the outcomes of seeds 1 to 3 are
  the same.

Sign-off
--------

``signoff run --record`` on the work build (the design's inputs as
committed at 5422368): SIGNOFF PASS, 29 checks (1,574 s); the rows are
commit def208e. A first run without ``--record`` on the same layout gave
the same figures and failed only ``record``. Excerpts:

.. code-block:: text

   pass setup/func/SS: 0.032328 ns (at least 0), u_pixel_input.input_valid$_SDFF_PP0_/QN to u_pixel_input.line_count[11]$_SDFFE_PP0P_/D
   pass output_setup/func/SS: 0.021389 ns (at least 0), u_pixel_input.bl_ready$_SDFF_PP0_/QN to bl_ready
   pass hold/func/FF: 0.008846 ns (at least 0), u_color_converter.lower_product[1][2][1][6]$_SDFFE_PP0P_/QN to u_color_converter.upper_product[1][2][1][0]$_SDFFE_PP0P_/SI
   pass setup/shift/SS: 4.8481 ns (at least 0), cfg_addr[12] to u_settings_cdc.request_q$_DFFE_PP_/D
   pass hold/shift/FF: 0.008846 ns (at least 0), u_color_converter.lower_product[1][2][1][6]$_SDFFE_PP0P_/QN to u_color_converter.upper_product[1][2][1][0]$_SDFFE_PP0P_/SI
   pass total: 67.14 mW on the run test=workload,seed=1, mode func, corner TT
   pass drop/VSS: 1.75 % (at most 2), 12.2 mV at u_drain_fifo.g_lane[1].u_regfile.u_regfile (105.97, 121.92)
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  rtl          7 of 7 items passed, 1157 s
   SIGNOFF PASS dipladenia_wb_eco7: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed (clock plan at SS and FF in both modes, scan shift
through 8 chains of 7,490 flops, four-state reset on four seeds, the spare
check, the flow gate and the floorplan check), and so did the hand-off
views and their read-back (largest residual 3.43, 3.37 and 2.89 ps at SS,
TT and FF), the LEF by edge and order (615 pins) and the ready bound on the
final netlist (13 cases as expected).

Release 2.6 against release 2.7
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.6 (R31)
     - release 2.7 (R32)
   * - setup at SS, func
     - +46.1 ps; ``bl_ready`` +43.0 ps
     - +32.3 ps; ``bl_ready`` +21.4 ps
   * - setup at SS, shift
     - +4,893.5 ps
     - +4,848.1 ps
   * - hold at FF, func / shift
     - +8.1 / +6.5 ps
     - +8.8 / +8.8 ps
   * - power at TT on the workload
     - 67.10 mW
     - 67.14 mW
   * - static drop, worst rail
     - 1.73%
     - 1.75%
   * - wire length
     - 322,032 um
     - 341,085 um
   * - standard cells, hold buffers
     - 36,374, 4,512 (6.45%)
     - 35,403, 3,842 (5.35%)
   * - utilization, start / final
     - 54.3% / 59.4%
     - 54.2% / 59.1%
   * - ``clk_core`` insertion, SS, func / shift
     - 235 / 294 ps
     - 237 / 276 ps
   * - skew outside groups, SS, ``clk_core``
     - 43 ps
     - 31 ps
   * - clock tree pin slew, SS
     - 51.9 ps
     - 54.8 ps
   * - flops in the chains
     - 7,489
     - 7,490
   * - hand-off residual at SS / TT / FF
     - 2.41 / 2.77 / 2.39 ps
     - 3.43 / 3.37 / 2.89 ps

What got worse: setup in ``func`` (still +21.4 ps at ``bl_ready``), wire
length, the drop (by 0.02 points) and the hand-off residuals (within their
4 ps bound). They follow the converter's placement and the more congested
route above.

What failed or went unchecked:

- The surviving mutant above.
- ATPG was not run.

Release
-------

With the rows committed, ``signoff run --release`` on the work build at
7e0f342 (records and generated documents only since 5422368), with its own
output folder, beside a CI run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  rtl          7 of 7 items passed, 1340 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dipladenia_wb_eco7: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report reads ``release: true`` with nothing not run.

CI
--

``.ci/run`` in a fresh clone of 5422368, with an empty ``HOME``, only
``PATH`` and an empty build folder, beside the release run and the clean
build below: exit 0 after 7,454 s (``eco7-function``, ``test-eco7`` and
``test-eco7-loss`` among its steps). Later commits change documents and
records only.

Clean build
-----------

``make eco7`` in a fresh clone of ca0f166 (records and documents only
since 5422368), empty ``HOME`` and build folder, beside CI: exit 0 after
3,328 s, every part passed, its sign-off SIGNOFF PASS with 30 checks
(``record`` included, so the figures repeat R32's). The final DEFs of
releases 2.2, 2.4, 2.5, 2.6 and 2.7 are byte-identical to the work
build's (2.7: ``1bd2d557...``, 2.6: ``4f4e9ead...``). The generated tables
and the picture differ only in the dates that they print.
