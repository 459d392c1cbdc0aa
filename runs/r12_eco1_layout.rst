R12: release 1.1 ECO on the release 1.0 database
================================================

R12 is the first ECO of the block (``make eco1-synth eco1-layout`` in the
working build, then ``signoff run signoff/dipladenia_wb_eco1.toml
--record``). The start database is release 1.0's final layout, rebuilt by
``make signoff-layout`` with a DEF identical to R10's. The patched RTL adds
``open_frames`` and the drain link's delayed request (*Dipladenia-WB release
1.1 change plan*). Its synthesis has 32,486 cells against 30,488 for release
1.0. Nearly all of the difference lies in logic whose RTL did not change,
which the ECO does not touch: only the new registers' cones are copied.

First-beat fault
----------------

The first full bench run of the change failed in the new run
``test=core_reset_cut``:

.. code-block:: text

   BENCH FAIL: 3003.362 ns: rst_core_n 1 cycles after the first beat is presented: FRAME_DROPPED raised 0 times, ...

A frame reaches ``frame_admission``, where the open-frame count rises, one
``clk_core`` cycle after its first beat is taken into the input register.
A reset in that cycle cut the frame with no flag. A first beat with
writeback on in the input register now sets the flag as well
(``frame_opening``, review finding E8), and all twelve runs pass.

Load on the blender port flop
-----------------------------

``frame_opening`` reads ``u_pixel_input.input_sof``, whose output starts
the block's worst ``clk_core`` path. With the new gates hung on that net, the
stage's func setup fell from 44.6 to 5.1 ps:

.. code-block:: text

   5.6   67.9   89.2  224.7 v u_pixel_input.input_sof$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   ...
                             5.3   slack (MET)

The ECO stage now gives the new loads of a start net whose driver has less
than 60 ps of setup slack to one buffer beside the driver. Five nets got
such a buffer, and the stage's func setup came back to 31.4 ps. The
remaining loss is the buffer's input on the same net (2.1 fF against 1.8).

.. code-block:: text

   eco1: _07272_ (5.1 ps of setup slack) gives its 2 new loads to eco1_isolate7039
   eco1: hold round 2, 0 new paths under 12 ps
   eco1: new paths, worst setup 221.4 ps, worst hold 15.3 ps
   eco1: end, func mode, worst setup 31.4 ps, worst hold 10.2 ps
   eco1: end, shift mode, worst setup 5070.2 ps, worst hold 4.3 ps
   eco1: 155 cells added (149 from the netlist, 5 load buffers, 1 hold buffers), 6 removed, 0 moved, 261 nets rerouted

Sign-off
--------

The first sign-off of the ECO listed only the new flops under
``[frozen] except``, and frozen failed on the removed cells:

.. code-block:: text

   fail placement: 6 changes: _34032_ (removed), _34033_ (removed), _55644_ (removed), _55645_ (removed), _55765_ (removed) and 1 more
   fail clock_tree: 1 changes: u_axi_write_master.frame_open_q$_DFFE_PP_ (removed)

The configuration now names the six cells that the plan removes. With the
fixed RTL, ``--record`` gave SIGNOFF PASS (29 checks, record not
applicable), and ``signoff.csv`` holds its figures:

.. code-block:: text

   pass setup/func/SS: 0.039706 ns (at least 0), u_pixel_input.input_sof$_SDFF_PP0_/QN to u_pixel_input.line_count[11]$_SDFFE_PP0P_/D
   pass hold/shift/FF: 0.004242 ns (at least 0)
   pass all: 93.333 % (at least 85), 28 of 30 caught
   SIGNOFF PASS dipladenia_wb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The default draw put two mutants into the new logic, and both were caught.
Draws limited to ``open_frames`` caught every mutant in the count, the flag,
the clear's rise and ``frame_opening``. Four survive there and stand as
listed weaknesses of the test: ``drain_hold`` stuck at 0, which only guards
a metastable synchronizer stage that a zero-delay simulation does not show,
and the flag synchronizer's reset, ``clear_seen``'s reset value and
``draining`` stuck at 1, which no port shows because no clear rises within
two cycles of ``rst_fab_n`` and the drain window ends on the same
condition.
