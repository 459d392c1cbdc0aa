R31: release 2.6, a live frame behind a waiting layout restart
===============================================================

Release 2.6 is release 2.5's function with the repair of a live frame that
starts behind a layout restart waiting for the buffer to drain, and the ID
0x5742_0206 (*Dipladenia-WB release 2.6 change plan*). R31 covers the RTL
versions, the spare-map trial, the new layout, the tests and sign-off.

The fault
---------

A first beat with the panel off and a new layout, while the buffer holds
data, starts a restart that waits for the buffer to drain. When a first
beat that takes a live set comes one to three beats later (two sets within
three cycles after ``rst_cfg_n``), its beats are never held, and its words,
kept or discarded, queue behind the restart. On release 2.5 with release
2.6's bench (``make test-eco6-loss``, assertions off):

.. code-block:: text

   BENCH FAIL: 56806.414 ns: STRAY BURST: burst at 034596a600, AWLEN 0, outside every frame sent
   BENCH FAIL: 56871.414 ns: STRAY BURST: burst at 034596a700, AWLEN 15, outside every frame sent

With assertions on, ``word_queue_overflow`` stops the run first.

RTL versions
------------

.. list-table::
   :header-rows: 1

   * - version
     - change
     - result
   * - 1
     - live first beat refused while a restart is pending, only kept beats
       make words (``beat_keep`` into the converter's marker, word tokens
       only for kept words), a 3-bit count of pending restarts
     - laid out anew as a trial (flow setup +26.6 ps); dropped for a form
       without new flops, to try the spare cells
   * - 2
     - version 1 with the pending state ending when the writer's epoch
       equals the admission's, no new flop
     - mapped onto 18 spares (below); the bench then found the packer fault
   * - 3 (released)
     - version 2 with each beat's word size carried in the converter's
       markers to the packer (five flops)
     - laid out anew; SIGNOFF PASS

Spare-map trial
---------------

Version 2 maps onto 18 spare cells of seven groups of release 2.5's layout
(``eco/eco6/spare_map.txt``, ``flow/eco6_spare.mk``, which runs at commit
538ce0a). The cone comparison found 129 sinks changed without the map and
none with it (16,384 and 262,144 vectors). The pre-route timing kept
release 2.5's worst setup of +36.8 ps at the changed ends, with at least
+68.4 ps setup at SS and +56.5 ps hold at FF through every new cell. A first
map moved accept's twelve loads to an OAI21 and two INVs and read -87.8 ps
at the token queue's write index; entering the refusal at the OA331's A3
and B3 inputs, from flops, removed it. The metal-only stage rerouted 49
nets on M1 to M6 in 63 s (five nets that lose a pin carry wiring on M5 and
M6), and the own checks passed. Sign-off's equivalence then failed:

.. code-block:: text

   fail registers: 25 of 7510 registers' next states differ from the synthesised netlist:
     u_write_buffer.u_admission.u_occupancy.free[0], ... and 20 more

The 25 are the free count, the margin and the room flag. Random simulation
of the cones did not find the difference, and its cause was not traced,
because the bench's second fault then needed new flops in any case.

The packer fault
----------------

The restart test's variant with a panel-off second set at 16 bpp hung the
writeback for good on version 2: the packer latched the format from the
frame settings when the first frame's start reached it, five stages after
the write buffer, by which time the second first beat had taken the other
set. The first frame's kept word token then waited for a word that never
came (``BLENDER STALLED``). Release 2.5 wrote stray words in the same case.
Version 3 carries the word size with each beat. Five flops are new state,
which spare flops give only off the chains and as new clock sinks, so
release 2.6 is laid out anew with release 2.2's recipe (``make
eco6-layout``, 4 minutes).

Tests
-----

``restart_live`` (``eco/eco6/tb.patch``) runs the fault's case with the
live first beat one, two and three beats after the restart's, one and two
earlier frames waiting, the second set's arrival swept a cycle at a time,
16 bpp, and a panel-off second set of another width and of 16 bpp, and
checks every burst against the frames, the data, the events, the panel
and the frames that follow. On the work build:

- ``make test-eco6``: 9 of 9 runs passed (``restart_live``,
  ``ready_change``, ``ready_sets``, seeds 1 to 3). Coverage of seed 1:
  28 trials; per offset of L every outcome of the two takes, the split one
  1, 2 and 3 times; live L dropped 18 times with no burst.
- ``make test-eco6-loss``: 78 ``STRAY BURST`` lines with every seed on
  release 2.5's RTL.
- ``make test-eco6-strict`` fails with every seed: L's second beat waits
  one cycle in six trials, because ``bl_ready`` is chosen from the beat in
  the input register (*Dipladenia-WB interface*, Ready). Every release
  does the same. The default check allows that one cycle and no other
  wait, and the strict mode stays a listed miss outside CI.
- ``make test-eco6-mutants`` (16 mutants, 20 minutes beside CI): 11
  killed, 3 listed misses (``epoch_assert_equal``, ``keep_cut_beats``,
  ``load_every_restart``, each with its reason) and 2 survivors,
  ``last_every_restart`` and ``pending_first_done``. Both end the pending
  state at the first of two restarts; the test's second layout is linear
  like the first, so the early load gives the same count, and the window
  before the second restart is a few cycles. A second layout in tile order
  would show it; that case was not written. Both word size mutants
  (``packer_size_late``, ``converter_size_late``) are killed by the 16 bpp
  second set (``BLENDER STALLED``).
- ``restart_chain`` (exploratory, ``eco6.sh chain``) ran three tricks in
  one restart with the AXI side held: no assertion, no stray burst, the
  memory image matched. It did not reach the five queued words of the
  plan's Limits.

Sign-off
--------

``signoff run --record`` on the work build, at 8a964b1 for the design's
inputs: SIGNOFF PASS, 29 checks (1,790 s); the rows are commit dca92ef.
Excerpts:

.. code-block:: text

   pass setup/func/SS: 0.046129 ns (at least 0), u_pixel_input.frame_settings[238]$_SDFF_PP0_/QN to u_color_converter.upper_product[1][0][0][15]$_SDFFE_PP0P_/D
   pass output_setup/func/SS: 0.042968 ns (at least 0), u_pixel_input.bl_ready$_SDFF_PP0_/QN to bl_ready
   pass hold/func/FF: 0.008117 ns (at least 0), u_write_buffer.u_drain.drain_pointer[11]$_SDFFE_PP0P_/QN to u_write_buffer.u_drain.read_pair[1]$_DFFE_PP_/SI
   pass setup/shift/SS: 4.8935 ns (at least 0), cfg_addr[12] to u_settings_cdc.transfer_q[143]$_DFFE_PP_/D
   pass hold/shift/FF: 0.006502 ns (at least 0), scan_in[7] to u_register_port.irq_q$_DFF_P_/SI
   pass total: 67.1 mW on the run test=workload,seed=1, mode func, corner TT
   pass drop/VSS: 1.7264 % (at most 2), 12.1 mV at u_drain_fifo.g_lane[1].u_regfile.u_regfile (105.97, 121.92)
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  rtl          7 of 7 items passed, 1518 s
   SIGNOFF PASS dipladenia_wb_eco6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed (clock plan at SS and FF in both modes, scan shift
through 8 chains of 7,489 flops, four-state reset on four seeds, the spare
check, the flow gate and the floorplan check), and so did the hand-off
views and their read-back (largest residual 2.41, 2.77 and 2.39 ps at SS,
TT and FF), the LEF by edge and order (615 pins) and the ready bound on the
final netlist (13 cases as expected).

Release 2.5 against release 2.6
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.5 (R30)
     - release 2.6 (R31)
   * - setup at SS, func
     - +46.7 ps; ``bl_ready`` +38.9 ps
     - +46.1 ps; ``bl_ready`` +43.0 ps
   * - setup at SS, shift
     - +5,004.9 ps
     - +4,893.5 ps
   * - hold at FF, func / shift
     - +9.0 / +6.3 ps
     - +8.1 / +6.5 ps
   * - power at TT on the workload
     - 66.98 mW
     - 67.10 mW
   * - static drop, worst rail
     - 1.74%
     - 1.73%
   * - wire length
     - 323,853 um
     - 322,032 um
   * - standard cells, hold buffers
     - 34,957, 3,513 (5.14%)
     - 36,374, 4,512 (6.45%)
   * - utilization, start / final
     - 54.2% / 59.0%
     - 54.3% / 59.4%
   * - SLVT cells
     - 4.6%
     - 4.4%
   * - ``clk_core`` insertion, SS, func / shift
     - 240 / 279 ps
     - 235 / 294 ps
   * - skew outside groups, SS, ``clk_core``
     - 28 ps
     - 43 ps
   * - clock tree pin slew, SS
     - 55.0 ps
     - 51.9 ps
   * - flops in the chains
     - 7,484
     - 7,489
   * - hand-off residual at SS / TT / FF
     - 3.51 / 2.90 / 2.60 ps
     - 2.41 / 2.77 / 2.39 ps

What got worse, and why:

- Hold buffers: 4,512 against 3,513, still within the 10% bound. The
  repair logs record 4,744 inserted in three steps; the causes by the
  clock plan check are the same groups as in release 2.5 (banks 215,
  blender ports 747, scan 958, between trees 1,401, other 1,191). Which
  paths took the thousand more was not traced.
- Skew outside the groups at SS on ``clk_core``: 43 ps against 28 ps,
  within the 80 ps bound; not traced.

What failed or went unchecked:

- The strict live check and the two surviving mutants above.
- The clean ``make eco6`` from an empty build folder was not run, and
  ``signoff run --release`` ran on the work build (below).
- ATPG was not run.

Release
-------

With the rows committed, ``signoff run --release`` on the work build at
047a257 (documents and records only since 8a964b1), with its own output
folder, beside a CI run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 259 s
   PASS  rtl          7 of 7 items passed, 1579 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dipladenia_wb_eco6: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report reads ``release: true`` with nothing not run.

CI
--

``.ci/run`` in a fresh clone of 047a257, with an empty ``HOME``, only
``PATH`` and an empty build folder, beside the release and mutant runs, had
passed every step up to and including ``test-eco6`` and ``test-eco6-loss``
after 6,280 s (``eco6-function`` among them). The steps after them, which
this release does not change, were still running when this record was
written, so no exit status of that run is given here. Later commits change
documents and records only.
