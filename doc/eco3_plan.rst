Dipladenia-WB release 2.3 change plan
=====================================

Release 2.3 is a metal-only revision of release 2.2. It removes the loss of
a frame's first beats at the panel when its pending settings turn the panel
on during a panel FIFO clear (review finding V5), and reads the ID
0x5742_0203. The change reconnects twelve of release 2.2's spare cells,
one of them a flop. No cell is added, removed, moved or resized, and no base
layer changes.

The RTL, model and testbench stay as locked. Releases 1.1, 1.3, 2.0 and 2.1
patches and then release 2.3's (``eco/eco3/``) are applied to a copy, whose
synthesis with unit names is the netlist that sign-off's equivalence proves
the layout against.

The function
------------

The panel FIFO discards every write while its write-side clear request
(``core_clear_req`` of ``u_panel_fifo.u_link_clear``, the pixel input's
``panel_clearing``) is high. In release 2.2, ``pixel_input`` holds
``bl_ready`` only for the clears that a core reset started (``recovering``),
and the ready selection follows the settings of the beat in the input
register. A first beat that takes a pending set with the panel on is then
accepted during a clear that ``rst_pix_n`` started, and its panel FIFO write
is discarded.

Release 2.3 adds two terms to ``pixel_input`` (``eco/eco3/rtl.patch``):

- the hold: ``panel_hold = panel_clearing & (frame panel | pending_valid &
  pending panel)`` holds ``bl_ready`` low like ``recovering``;
- the guard: ``take_blocked = panel_clearing & pending panel`` keeps a
  first beat in the input register from taking a pending set with the panel
  on, so ``pending_take = frame_start & pending_valid & !take_blocked``.

We chose to stall every beat while the active set or a pending set has the
panel on, not only the next first beat. Telling the next first beat apart
at the ready flop would need the frame end of the beat in the input
register, which is the deepest cone of the input stage, and the blender
loses nothing by a stall during a clear. With the panel off in both sets,
writeback goes on through the clear as in release 2.2.

``bl_ready`` is registered, so the hold acts from the edge after the clear
request rises. The guard covers the beats that pass before it: a first beat
accepted in the cycle before the clear or in its first cycle, and one
accepted in the cycle in which a pending set reaches ``clk_core`` during the
clear (the ready flop decided a cycle before that set was visible). Such a
frame runs with the active set and the pending set waits for the first
frame start after the clear. A first beat accepted earlier belongs to a
frame in progress at the panel, which ``rst_pix_n`` cuts in every release
(*Dipladenia-WB interface*, Panel clear hold). The specification gives
these rules, the ready section says that the hold comes on top of the ready
table, and the ``rst_pix_n`` row says what the block does at each reset
order.

Reset orders
~~~~~~~~~~~~

- ``rst_pix_n`` alone: the clear request rises at most one ``clk_pix`` cycle
  and four ``clk_core`` cycles after the assertion and falls some 30 to 50
  ns after the reset ends. The hold and the guard cover it whole.
- ``rst_pix_n`` during a core reset's clears: ``recovering`` holds
  ``bl_ready`` until the clears that the core reset started end. A
  ``rst_pix_n`` held through them keeps the panel FIFO clear running, so
  ``recovering`` and then the hold keep ``bl_ready`` low until it ends. A
  ``rst_pix_n`` after the core reset's panel FIFO clear has ended, while the
  drain link still clears, starts a clear that ``recovering`` does not see;
  the hold covers it. A core reset clears the pending and active sets, so
  the hold only acts once a new set has reached ``clk_core``.
- ``rst_core_n`` during a ``rst_pix_n`` clear: the core reset restarts the
  write side's clear and ``recovering`` holds ``bl_ready`` until it ends.
- ``rst_cfg_n`` has no effect on the clear. A set that has reached the
  pending bank stays pending.

Ready bound
~~~~~~~~~~~

The hold only ever lowers ``bl_ready``, so the bound on its fall with the
panel off (4 cycles after the beat that crosses the threshold) still holds.
The directed ready-bound test runs on the final netlist (``make
eco3-ready-bound-netlist``).

Changed cones
-------------

``scripts/eco_cones.py`` compares the next-state function of every
register, macro input and output port of release 2.2's final netlist with
that of the synthesized release 2.3 RTL, by simulation of both netlists
from the same random register states and inputs (16,384 vectors; buses are
drawn whole in half of them). Registers match by name. Of 11,138 common
sinks, 69 differ without the map (``make eco3-cones``, list in
``eco/eco3/changed_cones.txt``):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - why
   * - ``u_pixel_input.bl_ready``
     - 1
     - the hold
   * - ``u_settings_cdc.pending_q``, ``ack_q``, ``u_pixel_input.u_settings_gate`` enable
     - 3
     - the guard changes the take and the frame settings' load
   * - ``u_pixel_input.wb_active``, ``beat_wb``, ``pf_wr_en``, ``beat_pixel[59:0]``
     - 63
     - the settings that a first beat runs with
   * - ``u_open_frames.open_flag``
     - 1
     - a frame opens with the settings it runs with
   * - ``u_register_port.rdata_q[1]``
     - 1
     - the ID's revision bit 1

The geometry registers (``state``, ``beat_count``, ``line_count``) also
depend on the take, but the random states rarely hold a blocked take
together with a geometry that the two sets tell apart. The equivalence of
sign-off, a proof, covers them. No macro input or output port changes.

Mapping onto spares
-------------------

The terms enter where release 2.2's netlist already forms the function:

- ``bl_ready``'s D is an AND4 (``u_pixel_input._1529_``) of the ready
  selection (the OAI21 ``_1528_`` of ``pf_room``, ``wb_room`` and the panel
  and writeback enables), ``!recovering[1]``, ``!recovering[0]`` and the
  reset. Input A, the selection, becomes ``sel & !panel_hold``.
- The inverted take ``_3285_`` is an OR3 (``_4661_``) of
  ``!pending_q``, ``!input_valid`` and ``!input_sof``, which feeds every
  settings multiplexer. Input A becomes ``!pending_q | take_blocked``.
- ``pending_q`` decodes the take itself in the OA331 ``u_settings_cdc._1729_``,
  whose input B3 becomes ``_3879_ | take_blocked``.
- ID read bit 1 is an AND5 (``u_register_port._0880_``) that is low when
  a one is read. Its input A becomes ``_0364_ & !id_read``, with the ID read
  load's OR3 output ``_0463_`` (low when the ID is read).

The clear request is registered in the panel FIFO at the east edge, some
105 um from the take's OR3. Carried west, its wire cost the take 70 ps at
SS in a first trial, and the take's legs have 30 to 70 ps. A spare flop
beside the OR3 (``spare53_sdfhx1_1``) therefore copies the request: its D is
the request flop's D net (``u_panel_fifo.u_link_clear._045_``), buffered
by the BUFx8 of group spare30 beside the request, and its clock is the
``clk_core`` leaf of ``pending_q`` (``clknet_leaf_42__3087_``). Both flops
take the same next state at the same edge from reset on, so sign-off's
equivalence takes the copy as a cloned register, and ``eco_cones.py
--clone`` checks the same. The copy's scan pins stay on its group's tie, so
it captures its functional D in every mode and is on no chain. It is a
clone only with ``scan_en`` low: in scan shift the request flop takes its
scan input and the copy does not, so the two differ until the first
functional edge. ATPG must model the copy as a non-scan flop, and its D is
timed in ``shift`` as well (table below).

.. list-table::
   :header-rows: 1

   * - spare (group)
     - inputs joined
     - output (new net), loads
   * - ``spare30_bufx8_1`` (spare30)
     - A ``u_panel_fifo.u_link_clear._045_``
     - ``eco3_clear_next``: the copy's D, 110 um west
   * - ``spare53_sdfhx1_1`` (spare53)
     - D ``eco3_clear_next``, CLK ``clknet_leaf_42__3087_``; SE, SI on ``spare53_low``
     - QN ``eco3_clearing_n``: the guard's gates and the BUFx2
   * - ``spare53_bufx2_1`` (spare53)
     - A ``eco3_clearing_n``
     - ``eco3_clearing_n_north``: the hold's NOR2, 20 um north
   * - ``spare53_invx2_1`` (spare53)
     - A ``_3064_`` (``pending_q`` QN)
     - ``eco3_pending_valid``: the OAI21
   * - ``spare53_oai21x1_1`` (spare53)
     - A1 ``eco3_clearing_n``, A2 ``_1351_`` (pending panel QN), B ``eco3_pending_valid``
     - ``eco3_take_off``: ``_4661_/A`` in place of ``_3064_``
   * - ``spare53_oai22x1_1`` (spare53)
     - A1 ``eco3_clearing_n``, A2 ``_1351_``, B1 and B2 ``net1383``
     - ``eco3_take_off_pending``: ``u_settings_cdc._1729_/B3`` in place of ``_3879_``
   * - ``spare13_aoi21x1_1`` (spare13)
     - A1 ``u_settings_cdc._0245_`` (``pending_q``), A2 ``_3623_`` (pending panel), B ``u_pixel_input._0804_`` (frame panel)
     - ``eco3_panel_set_n``: the hold's NOR2
   * - ``spare13_nor2x1_1`` (spare13)
     - A ``eco3_clearing_n_north``, B ``eco3_panel_set_n``
     - ``eco3_panel_hold``: the second NOR2
   * - ``spare13_invx2_1`` (spare13)
     - A ``u_pixel_input._0817_`` (the ready selection)
     - ``eco3_ready_select_n``: the second NOR2
   * - ``spare13_nor2x1_2`` (spare13)
     - A ``eco3_ready_select_n``, B ``eco3_panel_hold``
     - ``eco3_ready_term``: ``u_pixel_input._1529_/A`` in place of ``_0817_``
   * - ``spare14_nand2x1_1`` (spare14)
     - A ``u_register_port._0364_``, B ``u_register_port._0463_``
     - ``eco3_read_bit1_n``: the INV
   * - ``spare14_invx2_1`` (spare14)
     - A ``eco3_read_bit1_n``
     - ``eco3_read_bit1``: ``u_register_port._0880_/A`` in place of ``_0364_``

The map is ``eco/eco3/spare_map.txt``, and the list of used spares that the
spare check holds is ``eco/eco3/spare_used.txt``, with the flop's two pins
that stay on the tie. Groups 13 and 53 lie beside the input stage (90.5,
103.1 um and 96.4, 84.3 um), group 14 between the ID decode and the read
multiplexer, and group 30 beside the panel FIFO's clear logic.

Every input that a spare leaves reconnects to a design net, and every cell
input that the map moves lands on a driven net, so nothing is left open and
no cell is left dead. The four nets that lose a pin keep their other loads.
The used spares' inputs leave their groups' tie nets (``spare13_high``,
``spare13_low``, ``spare14_high``, ``spare14_low``, ``spare30_low``,
``spare53_low``). The spare check's reserve table, which holds the 26 um
bound over the unused spares, passes after the change.

Nets and wiring layers
----------------------

The change touches 30 nets (``eco3_nets.txt`` of the stage):

- new: the twelve output nets of the table;
- a load added: ``u_panel_fifo.u_link_clear._045_``, ``clknet_leaf_42__3087_``,
  ``u_settings_cdc._0245_``, ``_3623_``, ``u_pixel_input._0804_``, ``_1351_``,
  ``net1383``, ``u_register_port._0463_``;
- a pin moved away: ``_3064_``, ``u_pixel_input._0817_``, ``_3879_``,
  ``u_register_port._0364_`` and the six tie nets.

So at most 30 nets are rerouted, and sign-off's goal ``nets_rerouted``
holds that count. The new nets and branches route on M2 to M4 with V4
blocked around the change (open only at the cuts already there). A net that
only gains a load keeps its wiring, the clock leaf's M5 trunk included, and
a net that loses a pin is routed anew, which the stage allows only for nets
without wiring above M4. M5 to M9 and V4 to V8 keep release 2.2's shapes,
which sign-off's ``[frozen] layers`` holds, and seven masks change: M1 (pin
access and the removed tie branches), V1, M2, V2, M3, V3 and M4.

The copy joins one clock leaf as a new sink, which sign-off's ``[frozen]
clock_tree`` allows by name (``except``). Its load on the leaf is one flop
pin and a short branch.

Scan and test
-------------

The chains are release 2.2's, and the copy is on none. Capture values of
the changed cones differ, so release 2.2's test patterns must be made again
for release 2.3, and the copy and its gates are observed only through the
registers they feed.

Timing before routing
---------------------

``make eco3-plan-timing`` times release 2.2's placement with the spare map
applied and without it (``flow/eco3_timing.tcl``, one corner and one mode a
session). Every net that release 2.2's extraction holds keeps its extracted
parasitics, and the new nets are estimated from the placement. A first
timing with every net estimated from the placement misplaced the clock tree
by up to 75 ps and was not used. In ``func`` the search runs through the
output of each spare. In ``shift`` it runs to the changed registers, the
copy's D included. Slack in ps, release 2.2 under the same estimate in
parentheses:

.. list-table::
   :header-rows: 1

   * - path
     - setup SS, func
     - hold FF, func
     - setup SS, shift
     - hold FF, shift
   * - take, through ``_4661_/A`` (the guard)
     - +41.4 (+70.5)
     - +66.9 (+58.8)
     - as below
     - as below
   * - take, every leg (``_4661_/Y``)
     - +29.8 (+29.7)
     - +27.8 (+27.9)
     - as below
     - as below
   * - clear copy D (``spare53_sdfhx1_1/D``)
     - +335.5 (none)
     - +98.8 (none)
     - +9,227.5 (none)
     - +98.8 (none)
   * - ``bl_ready`` D, through ``_1529_/A``
     - +177.0 (+225.8)
     - +143.8 (+148.7)
     - +9,068.9 (+9,117.7)
     - +135.1 (+135.1)
   * - ``bl_ready`` port
     - +19.6 (+19.6)
     - +108.6 (+108.6)
     - +5,405.4 (+5,405.4)
     - +62.2 (+62.2)
   * - ``pending_q`` D, through ``_1729_/B3``
     - +555.0 (+549.8)
     - +33.2 (+40.8)
     - +9,137.7 (+9,137.8)
     - +33.2 (+40.8)
   * - ``rdata_q[1]`` D, through ``_0880_/A``
     - +1,867.6 (+1,905.4)
     - +119.4 (+107.0)
     - +4,946.6 (+4,984.4)
     - +26.8 (+26.8), its own hold loop

The new term enters ``bl_ready``'s cone at the AND4 in front of its flop,
so the port path (flop clock to ``bl_ready``) is unchanged and keeps
release 2.2's +22.0 ps at sign-off. Hold falls on two paths: into
``pending_q`` from +40.8 to +33.2 ps at FF, because the OAI22 takes
``net1383`` ahead of the inverter ``_5253_``, and through ``_1529_/A`` from
+148.7 to +143.8 ps. Every figure stays positive, so no new path needs a
spare buffer for hold. The routed figures are in the run record.
