Dipladenia-WB release 2.1 plan
==============================

Release 2.1 is release 2.0 with its power recovered. It keeps release
2.0's function, its 833 ps ``clk_core`` period, every other target of
release 2.0, and release 1.0's outline, ports, pins and pin order. The
chip's budget for the 1.2 GHz part is 70.0 mW at TT on the sustained
workload, against 72.69 mW for release 2.0 (run R21). The ID reads
0x5742_0201.

Where the power goes
--------------------

The figures below are from release 2.0's sign-off power run (R21, the whole
``test=workload,seed=1`` run in ``func`` at TT) and its per-instance power.
``doc/power_table_grade.rst`` holds the full tables by group, unit, clock
domain and cell class.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - group
     - mW
     - lever
   * - macro allowance (13 macros)
     - 44.74
     - fixed by the specification
   * - macros' own Liberty power
     - 10.94
     - every bank and register-file port already has a gate per access
   * - flops (sequential)
     - 9.84
     - register clock gating
   * - clock network
     - 4.59
     - falls with the gated leaves
   * - combinational logic and buffers
     - 2.58
     - enable muxes go with the gates
   * - total
     - 72.69
     -

Leakage is 1.75 mW of this, and 1.68 mW of it is the macros' own. The
standard cells leak 0.07 mW at TT, so a change of threshold voltage can
recover nothing worth its timing cost. Most of the sequential power is the
flops' clock pins. A ``clk_core`` flop draws about 1.5 uW at 1.2 GHz
whether or not its data changes, and 7,416 flops draw 9.84 mW.

The data path from the blender input to the packer loads a new value on
almost every cycle (``bl_valid`` is high for 95% of the workload), so a gate
there would stay open and cost more than it saves. The macro allowance is
fixed. The power left to recover sits in flops that hold their value.

Register clock gating
---------------------

The workload's activity shows which flops hold. We gate each group of flops
that share a load enable and hold on at least 80% of their cycles, behind a
``clock_gate`` wrapper whose enable is exactly the load condition. The
enable mux in front of each flop then goes. Every group has at least 13
flops (one token or end queue entry). A gate costs 0.8 uW as an ``ICGx1``
and 2.4 uW as the ``ICGx5`` that the layout makes of it (R23), and a shut
``clk_core`` flop saves about 1.5 uW, so the smallest group saves eight
times its gate's cost.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 9 10 10 25

   * - registers
     - clock
     - flops
     - gates
     - R21 mW
     - est. saving
     - enable
   * - ``u_descriptor_fifo`` entries
     - core
     - 816
     - 16
     - 1.217
     - 1.13
     - write to that entry
   * - ``u_write_buffer.u_word_queue`` entries
     - core
     - 520
     - 4
     - 0.770
     - 0.67
     - push to that entry
   * - ``u_write_buffer.u_frame_queue`` entries
     - core
     - 296
     - 4
     - 0.440
     - 0.42
     - push to that entry
   * - ``u_write_buffer.u_token_queue`` entries
     - core
     - 208
     - 16
     - 0.313
     - 0.22
     - push to that entry
   * - ``u_write_buffer.u_end_queue`` entries
     - core
     - 104
     - 8
     - 0.155
     - 0.12
     - push to that entry
   * - ``u_pixel_input.frame_settings``
     - core
     - 241
     - 1
     - 0.368
     - 0.36
     - reset, or a frame start that takes pending settings
   * - ``u_write_buffer.df_wr_data``
     - core
     - 256
     - 4
     - 0.394
     - 0.28
     - a bank pair selected
   * - ``u_write_buffer.bank_wdata``
     - core
     - 128
     - 2
     - 0.208
     - 0.10
     - a bank write
   * - ``u_pixel_packer.pk_word``
     - core
     - 128
     - 4
     - 0.209
     - 0.09
     - reset, or a beat into that 32-bit lane
   * - ``u_drain_fifo.head_data``
     - fab
     - 256
     - 4
     - 0.282
     - 0.16
     - head register loads
   * - ``u_drain_fifo.spare_data``
     - fab
     - 256
     - 4
     - 0.244
     - 0.22
     - spare register loads
   * - ``u_axi_write_master.w_data_q``
     - fab
     - 256
     - 4
     - 0.274
     - 0.16
     - W register loads
   * - ``u_axi_write_master.skid_data_q``
     - fab
     - 256
     - 4
     - 0.257
     - 0.24
     - skid register loads
   * - total
     -
     - 3,721
     - 75
     - 5.131
     - 4.18
     -

The saving of a group is its R21 flop power times the share of cycles on
which the gate stays shut, less the gate's own power. For a queue entry the
share open is the push rate over the depth. For the data registers it is
the share of cycles on which they load, read from the gates' clock activity
on the first trial's workload run (``df_wr_data`` 23.7%, ``bank_wdata``
47.3%, ``head_data`` and ``w_data_q`` 35.5%). Twice the bits' toggles per
cycle, our first reading, gave a third to a half of that, since words that
load often repeat their bits. Registers of 256 bits get four gates of 64
flops, one for each quarter, so that each gate is placed by its own flops.

The estimate brings the block to about 68.5 mW before the clock tree's own
saving below the gates and the removed enable muxes (3,600 fewer cells at
synthesis), which add to the margin.

What stays ungated
~~~~~~~~~~~~~~~~~~

- Synchronizers, reset synchronizers and the clear handshakes
  (``sync_cell``, ``reset_sync``, ``link_clear``), whose flops must see
  every edge.
- Every crossing's capture register (``u_settings_cdc.pending_settings``,
  the event transfers' ``cfg_events``, ``u_axi_write_master.head_q``) and
  the 352 registers that capture a crossing, whose load the crossing's own
  synchronizer qualifies. A gate would add a second path for the
  qualifier, so these keep their muxes.
- The blender port group and the bank group. No new gate lies in either
  group, so each keeps its offset. The banks' own gates are release 2.0's.
- The colour converter and chroma pipeline, which load on every beat.
- The burst tracker's tags (3 flops an entry, below the smallest group) and
  the register port's software copy (``clk_cfg``, 0.06 mW in all).

Enables and clocks
~~~~~~~~~~~~~~~~~~

The gate is a latch-based integrated clock gate. Its enable must settle
before the rising edge at the gate's own clock pin, which comes earlier
than the flops' edge by the gate and the buffers behind it.
Every enable is a few gates from flops of its own domain (an index compare
with the push, or a handshake term), and the timer checks it as a gating
setup check at SS. ``w_load`` in ``u_axi_write_master`` starts at
``axi_wready`` (input delay 625 ps of the 1,250 ps ``clk_fab`` period),
the latest enable, and it drives four gates where it used to drive 256
mux selects.

The test enable of every gate is ``scan_en``. In scan shift every gate is
open and every flop shifts on ``scan_clk``. In capture the gates follow
their enables, as in function.

A reset needs no gate of its own. The queue and FIFO storage has no reset,
and its valid bits and pointers are ungated. ``frame_settings`` and
``pk_word`` reset synchronously, so their enables include the reset: the
gate opens while ``rst_n`` is low and the first edge after it loads the
reset value. Settings taken while a unit is gated reach it at the next
frame start, which opens the ``frame_settings`` gate, as in release 2.0.

Hold buffers
------------

Release 2.0 has 3,936 hold buffers, a tenth of its cells, but they draw
0.33 mW in all (``doc/power_table_grade.rst`` gives them by cause). Most
sit on scan paths and on paths that switch only in scan shift, so removing
all of them would recover less than a tenth of what gating does, and each
cause holds a hold margin that release 2.0 needed. The gates add two
causes of their own, which the plan removes:

- Gated flops on subtrees that are not balanced against the rest. The tree
  builder takes a gate as a plain sink unless the tree behind it exists
  when the root tree is built. The trees behind the gates are therefore
  built first (below).
- Scan chains that change clock branch. Stitched by location alone, a
  chain steps from one gate's subtree to another's or to the main tree on
  a third of its links, and each step is a hold path in scan shift
  between two subtrees. The flops of each gate are therefore kept together
  in the chain, at the place of the first of them, which leaves about one
  step a gate.

With both, we expect about release 2.0's count. Chain order elsewhere,
lock-up latches (every chain stays in one domain) and the tree balance in
scan shift stay as in release 2.0.

Clock tree, sizing and threshold voltage
----------------------------------------

The tree keeps release 2.0's structure and groups. Each register gate is
sized to ``ICGx5`` in its domain's tree flavour (SLVT for ``clk_core``, LVT
for ``clk_fab``), so that it drives its own tree at the tree's slew, and
the trees behind the gates are built before the root trees. A root tree
then takes the time behind each gate as the gate's insertion delay and
balances it against the ungated flops. The tree above the gates keeps
switching, and the nets below them switch only while they are open. Repair
sizing and the threshold voltage mix stay as in release 2.0, since
standard-cell leakage is 0.07 mW.

Measured on the trials
----------------------

Run R23 measured each lever with sign-off's power check on a routed trial
(``runs/r23_lowpower_trials.rst``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - group (mW)
     - release 2.0 (R21)
     - estimate
     - R23 final trial
   * - flops
     - 9.84
     - 5.66
     - 5.47
   * - clock network
     - 4.59
     - 4.59
     - 4.17
   * - combinational
     - 2.58
     - 2.58
     - 2.07
   * - macros with their allowance
     - 55.68
     - 55.68
     - 55.67
   * - total
     - 72.69
     - 68.5
     - 67.37

The gates alone gave 66.85 mW, and balancing their trees cost 0.44 mW of
clock power for a skew of 25 to 31 ps where the first trial had 156 ps.

Offsets at SS and FF
--------------------

The clock plan's offsets are planned at SS, where they serve the blender's
output budget (``bl_ready``) and the bank timing, and the check holds them
to within 20 ps there. A group's offset comes from a shorter tree, so at
FF it shrinks with every other tree delay, by the ratio of the domain's
mean insertion at FF to that at SS. That ratio was 0.64 on the second
trial (0.64 in release 2.0 as well, 156 over 244 ps), so the plan expects
the banks 45 ps early and the blender ports 90 ps early at FF, and the
check holds them there to 13 ps, which is 20 ps at the same ratio. Hold at
the bank inputs and at the blender port inputs is judged at FF, and setup
of ``bl_ready`` at SS.

The gates do not sit in either group, but the groups' offsets count from
the main tree's mean, which the gates' trees raise (by 4.7 ps at SS on the
final trial). The blender port group was 123.2 ps early at SS on the final
trial, 3.2 ps inside its tolerance, against 126.8 ps in release 2.0.
