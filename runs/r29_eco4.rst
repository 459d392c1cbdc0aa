R29: release 2.4, the frame queue and settings status repairs as a metal-only revision
======================================================================================

Release 2.4 is release 2.3's routed database with two repairs of the
function and the ID 0x5742_0204, made from 17 spare cells (*Dipladenia-WB
release 2.4 change plan*). R29 covers the RTL trials, the mapping, the
metal-only stage, the tests, the review, sign-off and the clean runs.

The faults
----------

F1. With the panel off, the room flag closed only when the beat in the
admission stage took the frame queue's fourth entry, and ``refuse`` refused
a first beat on a full queue whatever the panel setting. Three beats can
follow the one in the admission stage before ``bl_ready`` falls, so a frame
cut after 1 to 3 beats that took the last entry left the next first beat to
be refused, and its frame was lost with no flag of its own.

F2. ``rst_core_n`` cleared the settings transfer's acknowledge while the
register side still held its request. After the reset the core copied the
set again, the register side closed the handshake on the first
acknowledge, and the next frame took the set with UPDATE_PENDING at 0.

Trials of the room flag
-----------------------

.. list-table::
   :header-rows: 1

   * - trial
     - condition for an open flag
     - result
   * - 1
     - ``k + a + b + bl_ready + wb_room <= 3`` (exact count)
     - locked bench passed (1.9974 pixels a cycle); needs ``bl_ready`` and
       ``wb_room`` as separate terms
   * - 2
     - ``k + a + b <= 1`` (both port beats always counted)
     - sign-off's bench failed: ``settings`` hung at "short frames during
       an AXI stall", which sends three 8 KB frames before it releases the
       stall, because the flag never opened with two frames queued
   * - 3 (released)
     - ``k + a + b + 2 (bl_ready | wb_room) <= 3``
     - bench passed; the flag opens one cycle in three with two or three
       frames queued; one gate term for both port beats

``k`` is the queue count, ``a`` and ``b`` a first beat in the admission
stage and the input register.

Mapping and the stage
---------------------

The map went through three versions on the cone comparison (``make
eco4-cones``), each checked against the synthesis of its RTL:

- Read bit 0's ID term sits in a product term of its read multiplexer
  with the address bits, so forcing the AND5 output high was not enough;
  the released map forces the read data flop's D at the port edge.
- The comparison reported the request synchronizer's first stage as
  different after its reset AND2 was tied high. ``eco_cones.py`` evaluated
  the TIEHI cell's constant-one function as one vector of 16,384. It now
  sets every vector, and ``tests/cases/eco_cones_tie`` fails with the tie
  low.
- The stage refused the first version, whose tie of the reset gates made
  ``net3194`` lose a pin with wiring on M5 and M6. The released map moves
  the synchronizer's inputs instead and leaves the two reset gates without
  an output.

The first routing, with trial 2's map, took the input register's first
beat straight from the flops' QN and missed hold at ``wb_room`` by 19.9 ps
at FF (the flops are clocked with the blender port group, about 85 ps
early). The released map takes it at the end of the hold buffer chains
that already delay the same QN. The stage (``make eco4-layout``, 65 to 67
s) then reported:

.. code-block:: text

   eco3: 0 router violations in the final layout
   eco3: func mode, worst setup 11.1 ps, worst hold 10.7 ps
   eco3: shift mode, worst setup 4910.4 ps, worst hold 10.0 ps
   def compare: 37078 of 37078 nets outside the list keep the start's entry, 50 nets listed as changed
   def compare: PASS .../eco4/6_final.def keeps the start's cells, pins, supplies and 37078 nets,
                and M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 unchanged

Routed paths of the change, by the stage's timing: ``wb_room`` D through
the new term +26.3 ps of setup at SS, and +28.3 ps of hold at FF from
``bl_ready``.

Tests
-----

Four directed tests in the project's bench (``eco/eco4/tb.patch``) run by
``make test-eco4`` on three seeds, each run 12 to 24 s:

- ``queue_skid``: with AXI stalled, 10 to 14 whole frames, then frames cut
  after 1, 2 or 3 beats by the next ``bl_sof`` or by a ``bl_eol`` error,
  and two short cuts in a row, at 32 and 16 bpp, and 16 random short-frame
  patterns; every complete frame must be written. It also checks that
  ``bl_ready`` stays high with one frame queued (READY HELD), falls within
  3 cycles of the first beat that brings the queue to two frames (READY
  LATE) and is then high at most one cycle in three (READY RATE).
- ``queue_threshold``: 1,920-pixel lines with AW stalled bring the free
  count to the threshold, then cut and complete frames at thresholds of
  3 to 8 words; 6 of 14 cases met an opening beat with 3 free words or
  fewer.
- ``core_reset_status``: the ID, then ``rst_core_n`` swept from 3 cycles
  before the take to 48 after it, with 4-cycle, 12 ns and 150 ns resets,
  resets while the set crosses, and ``rst_cfg_n`` close to the core's
  release; UPDATE_PENDING read after the reset must agree with the next
  frame's set.
- ``cfg_reset_status``: ``rst_cfg_n`` with set A pending, then set B and
  UPDATE swept against the next first beat; 22 to 24 trials a seed meet
  the take of A and the copy of B in one cycle.

On release 2.3's RTL (``make test-eco4-loss``) every seed fails:

.. code-block:: text

   FRAME LOST: 12 whole frames, cuts after 1 and 1 beats: frame 242 ... is complete and wrote 0 of 1 bursts
   STATUS MISMATCH: k=4: UPDATE_PENDING read 0 after rst_core_n, but the next frame wrote 2 bursts at the set's base

Release 2.3's fault window was k = 1 to 10 cycles over the three seeds.
Release 2.3 passes ``cfg_reset_status``, which guards a rule that it already
met. ``make test-eco4-mutants`` kills 20 of 20 mutants of the new lines
(927 s); three survived the first version of the tests and were killed by
the ID read, the READY HELD check and ``cfg_reset_status``. The locked
bench passed at 1.9974 pixels a cycle. In the trials with ``rst_cfg_n``
acting late, the set is taken again with UPDATE_PENDING at 0, as after a
lone ``rst_cfg_n``; the specification's row says so, and the test checks
that half only with a plusarg that the targets leave off.

Review
------

An independent review (``doc/design_review.rst``, Release 2.4 review)
found N1 to N13. The main ones: two first beats at a change of the ready
selection are not governed by the flag (N1, specified and listed open);
the short-frame sweep never reached the free-word rule (N2, tests added);
the request synchronizer and acknowledge without reset set a power-up
order (N4, specified).

Sign-off and the clean runs
---------------------------

The work build's full sign-off of the released layout passed 29 checks and
failed only ``record``, which had no release 2.4 rows yet: every slack
item, ``equiv`` (7,439 of 7,439 registers proved), ``rtl``, the bench at
1.9974 pixels a cycle and the goals, ``nets_rerouted`` at 50.

.. code-block:: text

   pass setup/func/SS: 0.019158 ns (at least 0), u_settings_cdc.pending_settings[239]$_DFFE_PP_/QN to u_pixel_input.line_count[11]$_SDFFE_PP0P_/D
   pass output_setup/func/SS: 0.022045 ns (at least 0), u_pixel_input.bl_ready$_SDFF_PP0_/QN to bl_ready
   pass hold/func/FF: 0.009997 ns (at least 0), u_write_buffer.g_df_wr_data[2].slice_q[1]$_DFF_P_/QN to u_drain_fifo.g_lane[2]...
   pass setup/shift/SS: 4.9431 ns (at least 0), cfg_addr[5] to u_register_port.rdata_q[2]$_DFFE_PP_/D
   pass registers: 7439 of 7439 registers' next states proved equal to the synthesised netlist
   pass nets_rerouted: 50 (at most 50)

``make eco4`` from a clean checkout of commit 1ef0713 into an empty build
folder ran for 3,011 s, and from a clean checkout of 468d580, the tree of
the release but for documents and records, for 3,367 s beside CI. Both
rebuilt release 1.0's, 2.2's and 2.3's layouts byte-identical to R10, R26
and R28 (``cba8d7bc...``, ``fe81af8f...``, ``76908b1a...``) and release
2.4's equal to the work build's (``186aa82c...``). Every part passed but the
sign-off, which failed only ``record`` (29 passed): the own checks (clock
plan at SS and FF in both modes, scan shift through 8 chains of 7,408
flops, four-state reset on four seeds, the spare check with 27 used spares
and the 26 um reserve, worst 22.6 um, the cone comparison, the flow gate
and the floorplan check), the integration tables, the hand-off views and
their read-back (largest residual 3.20, 3.45 and 3.67 ps at SS, TT and FF),
the LEF by edge and order (615 pins), the ready bound on the final netlist
(13 cases as expected) and the picture.

``signoff run --record`` on that checkout wrote the release 2.4 rows of
``runs/signoff.csv`` (SIGNOFF PASS, 29 checks; commit 4b22276). With the
rows, the checkout was brought to 4b22276 (documents and records only
since 468d580), and ``signoff run --release`` passed in two output folders
side by side, beside CI:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1840 s
   PASS  rtl          7 of 7 items passed, 2290 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dipladenia_wb_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

   SIGNOFF PASS dipladenia_wb_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports read ``release: true`` with nothing not run. Releases 1.0 to
2.2 were not run again with ``--release``; their final DEFs are the
byte-identical ones above.

A retry of release 2.3's two ``tool:`` rows on the work build passed both
checks (``equiv`` 986 s, ``rtl`` 552 s). The rows stay, since the same
netlists failed in three of six earlier runs.

Release 2.3 against release 2.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (R28)
     - release 2.4 (R29)
   * - setup at SS, func
     - +18.9 ps (``pending_settings[239]`` to ``line_count[11]``); ``bl_ready`` +22.0 ps
     - +19.2 ps (the same path); ``bl_ready`` +22.0 ps
   * - setup at SS, shift
     - +4,975.9 ps (``cfg_addr[5]`` to ``rdata_q[1]``)
     - +4,943.1 ps (``cfg_addr[5]`` to ``rdata_q[2]``)
   * - hold at FF, func / shift
     - +10.0 / +10.0 ps
     - +10.0 / +10.0 ps
   * - power at TT on the workload
     - 67.04 mW
     - 67.04 mW
   * - static drop, worst rail
     - 1.72%
     - 1.72%
   * - wire length
     - 324,387 um
     - 324,863 um
   * - coverage, mutants
     - 99.7% / 99.8%, 90% / 95%
     - 99.7% / 99.8%, 90% / 95%
   * - hand-off residual at SS / TT / FF
     - 3.70 / 4.01 / 3.67 ps
     - 3.20 / 3.45 / 3.67 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 30 (goal at most 30)
     - 50 (goal at most 50)
   * - spares used
     - 12
     - 27 (10 of release 2.3's and 17 new)

What got worse, and why:

- Setup in ``shift``: the INV and NAND2 in front of ``rdata_q[2]``'s D,
  which has 5 ns.
- Wire length: the 50 rerouted nets, the 50 um run of ``bl_ready`` to the
  count gates and the 90 um run of the ID read term to the register port
  among them.
- The blender's rate with two or three frames queued (a third), which the
  specification now states.

What failed or went unchecked:

- Two first beats at a change from a frame with the panel on or writeback
  off can still be dropped (review N1); this is specified and open.
- The request synchronizer's two reset gates drive nothing, so their
  faults cannot be tested, and the power-up order of N4 is a requirement
  on the chip.
- Sign-off's own mutants left the same survivors as release 2.3's draw
  (token queue ``!full``, a descriptor FIFO entry bit, the ``clk_fab``
  reset synchronizer's first stage, ``frame_admission``'s ``!mark``); none
  is in the changed logic.
- ATPG was not run.

CI
--

``.ci/run`` in a fresh clone of 468d580, with an empty ``HOME`` and only
``PATH``, beside the clean run and two sign-off runs, failed at
``test-eco4-loss``: four of its six runs on release 2.3's RTL, which go on
after each failure, reached the bench check's 40 s wall-clock limit under
that load. Commit 0550027 gives the directed runs three times that limit;
the target then passed under the same load and failed with a 5 s limit.
A second trial in a fresh clone of 0550027, with an empty ``HOME`` and only
``PATH``, over the first trial's build folder (so the stages that the first
trial had finished were reused), ended with exit 0 after 5,274 s: every
function check, the four release 2.4 tests and their loss run, the tie case
and the flow, early sign-off and equivalence steps passed.
