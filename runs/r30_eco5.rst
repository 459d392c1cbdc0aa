R30: release 2.5, the frame start repair on a new layout
========================================================

Release 2.5 is release 2.4's function with the repair of frame starts with
the panel off that come before ``bl_ready`` follows the write buffer, and
the ID 0x5742_0205 (*Dipladenia-WB release 2.5 change plan*). R30 covers
the RTL versions, the layouts, the review, the tests, sign-off and the
clean runs.

The fault
---------

A first beat that takes a set with writeback on and the panel off right
after a frame with the panel on, or with writeback off, and the beat after
it, are handed over while ``bl_ready`` still follows the previous frame's
source. The room flag never counted them, and ``frame_admission`` refused
such a first beat on a full frame queue (four frames) or on no free word.
Its frame was lost with no burst, in every release from 1.0 to 2.4.

RTL versions
------------

.. list-table::
   :header-rows: 1

   * - version
     - change
     - result
   * - 1
     - six queue entries (two for the two beats), a restart for no free
       word, ``open_frames`` widened to 4 bits
     - flow timing +22.8 / +9.7 ps; dropped once we saw that only one of
       the two beats can need an entry, since a second first beat cuts the
       first one's frame at once
   * - 2
     - five entries, and a first beat refused where it would take the
       fifth with a first beat behind it
     - flow timing +29.5 / +10.4 ps; the clock plan check failed on clock
       pin slew (below); the review found P1 on it
   * - 3
     - version 2 with live frames refused while a restart waits
     - not laid out: the review's bench still overflowed, because a
       refused live frame's words also queue behind the restart
   * - 4 (released)
     - version 2 with the same refusal for a first beat that would start
       a restart waiting for the buffer to drain (``doomed``)
     - flow timing +36.9 / +9.5 ps; the review's bench passed every case
       but P2, which releases 1.0 to 2.4 also fail

Flow timing is the last stage's worst setup and hold over both modes.

Why a new layout
----------------

The fifth entry is 74 flops behind a clock gate, with a fifth input on a
74-bit head select and a third index bit on each pointer (76 flops in the
scan chains). The 62 spare groups hold 124 flops but no clock gate and only
124 two-way selects, spread over the core. So release 2.5 was laid out anew
with release 2.2's recipe (``make eco5-layout``), at release 2.2's outline
and pins, which sign-off's ``frozen`` check holds to release 2.4's layout.

Clock pin slew
--------------

On the layout of version 2 the clock plan check failed at SS:

.. code-block:: text

   clock plan: FAIL clk_core clock slew is over 60.0 ps at 31 pins, worst 65.7 ps
     at u_write_buffer.u_token_queue.g_entry[8].u_gate.u_icg/CLK

The leaf buffer ``clkbuf_leaf_18`` (BUFx12f) drove seven ICGx8DC of the
token queue and three leaf buffers, 54 fF, and its own output read 59.4 ps.
The tree builder's clustering put them together, and no far pin was
involved, so release 2.2's repeater step did not apply. The last stage now
swaps each tree buffer whose net has a clock pin over 55 ps on the routed
parasitics for the next drive (``flow/clock_slew.tcl``, set only for
release 2.5). It resized seven buffers on version 2's layout (worst pin
57.2 ps after) and one on the released layout (54.0 ps at ``clk_core``,
55.0 ps at ``clk_fab``).

Review
------

An independent review read the change and ran its own port-level bench
(*Dipladenia-WB design review*, Release 2.5 review). It found P1, a live
frame right behind a waiting restart, which version 4 mends, and P2, the
same overflow two beats later after a layout change, which every release
has and which stays open. The review's runs of version 4:

.. code-block:: text

   RESULT fifth: accepts=6 restarts=1 refused_panel_off=0 drops=0 frame_done=6 errors=0 free=2048
   RESULT doomed: accepts=6 restarts=1 refused_panel_off=1 drops=1 geometry=1 frame_done=6 errors=0 free=2048
   RESULT noword_doomed: accepts=5 restarts=2 refused_panel_off=1 drops=2 geometry=1 frame_done=4 errors=0 free=2048
   RESULT doubleset: accepts=5 restarts=1 refused_panel_off=1 drops=3 geometry=1 frame_done=4 errors=0 free=2048
   cslot: ERROR word queue overflow (P2)

Tests
-----

``ready_change`` (``eco/eco5/tb.patch``) sends live frames until the frame
queue is full or no word is free, with the AXI side held, or with a frame
with writeback off in between, then a frame with the panel off whose first
beat comes before ``bl_ready`` follows the write buffer, alone or with a
second first beat at once, at 32 and 16 bpp, and checks every burst,
``FRAME_DONE``, ``FRAME_DROPPED`` and ``GEOMETRY_ERROR`` at the ports.
``ready_sets`` takes a different set with each of the two first beats after
``rst_cfg_n`` left one pending. On the work build:

- ``make test-eco5``: 6 of 6 runs passed (two tests, seeds 1 to 3, 91 s).
- ``make test-eco5-loss``: release 2.5's bench on release 2.4's RTL
  reported ``FRAME LOST`` with every seed. ``ready_sets`` is not in it,
  since on release 2.4 the word queue's assertion ends the run first.
- ``make test-eco5-mutants``: 26 of 29 mutants of the new logic killed.
  ``no_word_pending`` and ``rebase_layout`` are equivalent to the design
  (``tests/cases/eco5_mutants``); ``open_bound_6``, the open-frame
  assertion's bound, survives because no case leaves seven frames open.
  It ran for about 24 minutes and is not in CI.

Clean run
---------

``make eco5`` from a clean checkout of commit d32e147, the release's tree
but for documents and records, into an empty build folder ran for 3,526 s
beside CI and a retry of release 2.3's ``equiv`` and ``rtl``. It rebuilt
release 1.0's, 2.2's, 2.3's and 2.4's layouts byte-identical to R10, R26,
R28 and R29 (``cba8d7bc...``, ``fe81af8f...``, ``76908b1a...``,
``186aa82c...``) and release 2.5's equal to the work build's
(``fa5bd2a6...``). Every part passed but the sign-off, which failed only
``record`` (29 passed) since ``runs/signoff.csv`` had no release 2.5 rows:
the own checks (clock plan at SS and FF in both modes, scan shift through
8 chains of 7,484 flops, four-state reset on four seeds, the spare check
with no spare used and the 26 um reserve, worst 22.6 um, the flow gate and
the floorplan check), the integration tables, the hand-off views and their
read-back (largest residual 3.51, 2.90 and 2.60 ps at SS, TT and FF), the
LEF by edge and order (615 pins), the ready bound on the final netlist (13
cases as expected) and the picture. Excerpts of that sign-off:

.. code-block:: text

   pass setup/func/SS: 0.046685 ns (at least 0), u_pixel_input.frame_settings[238]$_SDFF_PP0_/QN to u_color_converter.upper_product[1][1][1][11]$_SDFFE_PP0P_/D
   pass output_setup/func/SS: 0.038867 ns (at least 0), u_pixel_input.bl_ready$_SDFF_PP0_/QN to bl_ready
   pass hold/func/FF: 0.008995 ns (at least 0), u_register_port.soft_q[156]$_DFFE_PP_/QN to u_register_port.soft_q[157]$_DFFE_PP_/SI
   pass setup/shift/SS: 5.0049 ns (at least 0), cfg_addr[12] to u_settings_cdc.transfer_q[147]$_DFFE_PP_/D
   pass hold/shift/FF: 0.006263 ns (at least 0), scan_in[1] to u_write_buffer.g_bank_wdata[1].slice_q[19]$_DFF_P_/SI
   pass total: 66.98 mW on the run test=workload,seed=1, mode func, corner TT
   pass drop/VSS: 1.7393 % (at most 2), 12.2 mV at u_drain_fifo.g_lane[1].u_regfile.u_regfile (105.97, 121.92)
   pass bench_pixels_per_cycle: 1.9974 (at least 1.99)
   pass die_area_um2: 32361 (at most 32450)
   pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Release 2.4 against release 2.5
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.4 (R29)
     - release 2.5 (R30)
   * - setup at SS, func
     - +19.2 ps (``pending_settings[239]`` to ``line_count[11]``); ``bl_ready`` +22.0 ps
     - +46.7 ps (``frame_settings[238]`` to the converter's ``upper_product``); ``bl_ready`` +38.9 ps
   * - setup at SS, shift
     - +4,943.1 ps (``cfg_addr[5]`` to ``rdata_q[2]``)
     - +5,004.9 ps (``cfg_addr[12]`` to ``transfer_q[147]``)
   * - hold at FF, func / shift
     - +10.0 / +10.0 ps
     - +9.0 / +6.3 ps
   * - power at TT on the workload
     - 67.04 mW
     - 66.98 mW
   * - static drop, worst rail
     - 1.72%
     - 1.74%
   * - wire length
     - 324,863 um
     - 323,853 um
   * - cells as placed, spares used
     - 35,233, 27
     - 34,957, none
   * - hold buffers
     - 3,989 (5.76%)
     - 3,513 (5.14%)
   * - flops in the chains
     - 7,408
     - 7,484
   * - coverage, mutants
     - 99.7% / 99.8%, 90% / 95%
     - 99.7% / 99.8%, 90% / 95%
   * - hand-off residual at SS / TT / FF
     - 3.20 / 3.45 / 3.67 ps
     - 3.51 / 2.90 / 2.60 ps

What got worse, and why:

- Hold at FF: the last stage repairs hold to a 12 ps margin in its own
  timing and read +9.5 ps at its end; sign-off reads +6.3 ps from
  ``scan_in[1]`` to a write buffer slice in ``shift`` and +9.0 ps along
  the register port's shift register in ``func``. The cause of the gap
  between the two readings was not traced. Release 2.4 kept release 2.2's
  cells and so its hold paths.
- Static drop: 1.74% against 1.72%, at the same drain FIFO lane; the cells
  are placed anew.
- A first beat with the panel off and no free word now waits until the
  buffer is empty, longer than its words need.

What failed or went unchecked:

- Review P2, a live frame two beats after a panel-off first beat of a new
  layout while earlier frames wait, still overflows the write buffer's
  queues, in this release as in every earlier one. Its bench case
  (``cslot``) fails. It needs two sets taken within three cycles, which
  only a ``rst_cfg_n`` during traffic allows.
- The open-frame assertion's bound (mutant ``open_bound_6``) survives:
  no case leaves seven frames open.
- ``ready_sets`` does not run on release 2.4's RTL, since the word queue's
  assertion ends that run first.
- The review's port-level bench is not in the tree; its runs above are
  from the work build.
- Sign-off's own mutants left the same survivors as release 2.4's (token
  queue ``!full``, a descriptor FIFO entry bit, the ``clk_fab`` reset
  synchronizer's first stage, ``frame_admission``'s ``!mark``); none is
  in the changed logic.
- ATPG was not run.

Release 2.3's two ``tool:`` rows were tried again on this run's build:
``equiv`` proved all 7,439 registers (1,344 s) and ``rtl`` passed (626 s,
456 points on random cycles). The rows stay, since the same netlists failed
in three of six earlier runs.

Record and release
------------------

``signoff run --record`` on that checkout wrote the release 2.5 rows of
``runs/signoff.csv`` (SIGNOFF PASS, 29 checks, 1,373 s; commit c8f924a).
With the rows, the checkout was brought to c8f924a (documents and records
only since d32e147), and ``signoff run --release`` passed (1,291 s):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 88 s
   PASS  rtl          7 of 7 items passed, 1071 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dipladenia_wb_eco5: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report reads ``release: true`` with nothing not run. Releases 1.0 to
2.4 were not run again with ``--release``; their final DEFs are the
byte-identical ones above.

CI
--

``.ci/run`` in a fresh clone of d32e147, with an empty ``HOME``, only
``PATH`` and an empty build folder, beside the clean run, the retry and the
two sign-off runs, ended with exit 0 after 5,971 s: every function check,
the release 2.3, 2.4 and 2.5 tests and their loss runs, the failure cases
and the flow, early sign-off and equivalence steps passed. The commits
after d32e147 change documents, generated tables, the pending rows' text
and the record only.
