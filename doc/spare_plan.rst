Dipladenia-WB release 1.2 plan
==============================

Release 1.2 is the release 1.1 function laid out anew, from the release 1.0
floorplan, macro and pin placement, power grid, clock schedule and repair
scripts. Two things change against release 1.1:

- Groups of spare cells are placed across the core, so that a later fix can
  be made by cutting and reconnecting metal alone.
- The eleven flops that the release 1.1 ECO added (``u_open_frames`` and
  ``request_early`` of the drain clear link) are on scan chains, as every
  other functional flop is.

The RTL is the release 1.1 copy that the build writes from ``eco/``, and the
netlist is its synthesis by the release 1.0 rule. Ports, pins, pin order and
outline are those of release 1.0, so the revision drops into the chip top in
place of either earlier release.

Layout
------

The revision is the flow variant ``spare``, and its last stage the variant
``spare_eco``, which is final. Every stage is release 1.0's, run on the new
netlist. The hook after global placement does three things:

- It stitches the scan chains as in release 1.0. With the ECO's flops the
  stitch finds 7,408 scan flops, eleven more than release 1.1's chains.
- It moves the ``bl_ready`` flop, the inverter behind it and its port
  buffer to the ``bl_ready`` pin, and keeps the 8 delay buffers that give
  ``bl_ready`` its hold margin in scan shift out of repair. On the first
  layout of the revision (run R14), global placement drew the flop 85 um
  east, to the input handshake that it also feeds. The port buffer stayed
  beside it while the stitch put the shift mux at the pin, and repair then
  hung the functional inverter behind the first delay buffer. The port
  missed its output budget at SS by 6.9 ps. The flop's own input has about
  490 ps to spare, so it loses nothing at the pin.
- It places the spare groups, after the chains, so that no spare flop can
  join one.

Group contents
--------------

The reserve is sized for the fixes that a chip team meets late and that
touch a handful of cells: a missing qualifier on an enable, an inverted
condition, a one-cycle delay, a compare bit, a hold miss, or a long net
that misses its slew. We take the cell types from the design's own netlist
(the release 1.1 synthesis, counts below) and give each group what such a
fix needs.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - cell (LVT)
     - per group
     - use in a fix
   * - ``SDFHx1``
     - 2
     - A register in any domain. Every functional flop of the design maps
       to this cell or a stronger one in the layout (7,408 flops, 7,397 of
       them ``DFFHQNx1`` in the synthesized netlist), so a spare can take a
       flop's place where its load allows. Two allow a two-stage delay or a
       synchronizer.
   * - ``INVx2``
     - 2
     - Inverting a condition, the inverter that a NAND or NOR fix often
       needs beside it, and the polarity of a restitched chain.
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Gating and qualifying enables in either polarity (327 and 598 in the
       netlist).
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - A qualified enable or a set-and-hold term in one cell.
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - A two-way select. Selects are the most common shape of the netlist
       (5,759 ``AO32x1`` and 909 ``OAI22x1``).
   * - ``XOR2x2``
     - 1
     - An equality or parity bit, or a polarity that a register setting
       chooses (261 in the netlist, and two in each of the 1,458 adder
       cells).
   * - ``BUFx8``
     - 1
     - Driving a new or rerouted net of up to 150 um. The SS tables give it
       0.8 ps/fF, so such a net (26 fF) costs it about 21 ps.
   * - ``BUFx2``
     - 2
     - Hold fixes. It is the cell that hold repair uses most (3,193 of the
       3,662 hold buffers of run R15), about 23 ps at SS.
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - Hold every input of the group, and give a fix its constants.

A group holds 18 cells in two rows:

- first row, 4.266 um: two ``SDFHx1``, ``XOR2x2``, ``BUFx8``, ``TIELOx1``,
  ``TIEHIx1``;
- second row, 4.212 um: two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``,
  ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, two ``BUFx2``.

That is 8.478 um of row length, or 2.289 um2. Every cell is LVT, the base
flavour. A fix that needs speed cannot swap a spare to SLVT without a new
implant mask, which is no longer a metal-only change.

A change of release 1.1's size is beyond the reserve. That change added
149 cells (11 flops, 58 inverters, 11 XOR2 and 8 full adders among them)
within a box of 55 x 42 um. Mapped onto the spare types it needs about 275
cells with 27 XOR functions, where the nine groups in that box hold 9 XOR2
and the whole north band 33. A change of that size needs new base layers.

Group size and placement
------------------------

The bank row divides the core into regions, which the placement script
finds from the macros:

- the band south of the bank row (8.64 um high, all along the core), with
  the register port and scan logic;
- the west side between the core edge and bank 0, with the blender port
  flops;
- the four channels between the banks of each pair (14 um of rows), with
  the bank write registers;
- the band north of the bank row, which holds the drain FIFO, the AXI
  master along the north edge, and the panel FIFO and panel logic at the
  east end.

The east edge of the bank row stands flush with the core, so the panel side
is the east end of the north band.

Each region is cut into equal cells no wider or taller than its pitch,
with a group at the centre of each. The pitch is 25 um, and 20 um in the
north band, which carries three quarters of the logic (75.5% of the
standard cells in run R15) and the whole data path from the
converter to the AXI master and the panel. Where a centre falls on a macro,
or within 3 um of one, the group takes the free pair of rows nearest to it,
so that a fix's wires need not cross the crowded pin edges of the banks and
regfiles.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - region
     - groups
     - centres
   * - south band
     - 9
     - one line at y = 6.5 um, 24.4 um apart
   * - west side (blender)
     - 4
     - x = 14.4 um, 21 um apart
   * - bank channels
     - 4 x 4
     - on the channel's centre line, 21 um apart
   * - north band
     - 33
     - three lines 17.4 um apart, columns 19.9 um apart; the top line
       is the AXI band, the two east columns the panel side
   * - total
     - 62
     - 1,116 cells, 141.9 um2

The pitch sets the count, and the count sets the share. A fix's new wire
costs its driver about 0.9 ps per um at SS: the x1 and x2 gates of the
group drive about 5.2 ps/fF in the SS tables (20 ps input slew), and the
platform's signal wire has 0.173 fF/um. At a reach of about 25 um, a wire
out and back adds some 45 ps, which the revision's setup margin at SS
carries on most paths but not all. A fix must therefore take a spare only
on a path whose slack covers the wire. A coarser pitch would save little
area and add reach everywhere: 35 um gives 36 groups (1.4% of the
standard-cell area) and a reach of about 33 um, and 20 um everywhere gives
74 groups (2.9%). The 62 groups take 141.9 um2, 2.4% of the revision's
standard-cell area (given in its run record).

The largest cell of the grid is the west side's 24.0 x 21.0 um. Its corner
lies 22.5 um from its centre, and a spare of the group lies up to 2.2 um
further along its rows, so no standard cell should be farther than about
25 um from a spare of any type. The spare check holds this at 26 um on the
final layout, measured between cell centres (Manhattan).

Connections
-----------

- Each group has its own ``TIELOx1`` and ``TIEHIx1``, on the nets
  ``spareNN_low`` and ``spareNN_high``. The inputs of the NAND and AOI
  gates are on the high net and all others on the low one, which splits
  the group's 37 inputs (11 high, 26 low) between the two tie cells.
- Every output is left open, so no spare adds load or a timing path.
- A spare flop has its ``CLK``, ``D``, ``SI`` and ``SE`` on the low net.
  Its clock is tied, not on a tree, because a spare on a tree serves only
  that tree's domain, adds a sink that the tree must balance and switches
  its clock pin in every cycle.

A fix that needs a clocked flop connects ``CLK`` to a leaf net of the
schedule group of the flops that it works with, not to the nearest leaf.
In ``clk_core`` the blender port flops are clocked 140 ps before the main
tree (*Dipladenia-WB clock plan*, Scheduled groups), and near the west
pins the nearest leaf is often a main one. A blender port flop on a main
leaf would arrive about 125 ps late at SS, and a main-tree flop on a
blender leaf would launch 82 ps early at FF. The spare check gives, for
every clock and for the blender port group, the largest distance from one
of its flops to the nearest spare flop (at most 22 um on the revision) and
the shortest distance from each region's groups to one of its flops. A fix
in a domain lies in that domain's logic, so the leaf is near. Up to 14 um
of new clock wire adds about 2.9 fF to a ``BUFx12f`` leaf driver, about
1 ps of arrival at SS.

- ``SDFHx1`` has no reset, like every functional flop of the design. A
  spare flop that must be reset takes a NOR or AOI of the same group in
  front of ``D``, fed from the domain's synchronized reset, which is the
  way the design's own flops are reset.
- A spare flop that a fix puts to use must join a chain, so that every
  functional flop stays on one. The fix connects ``SE`` to ``scan_en``,
  breaks the nearest link of a chain of the same clock and inserts the
  flop there. ``SDFHx1`` inverts, so the fix either takes an ``INVx2`` of
  the group to keep the chain's polarity or records the new parity in the
  chain record that the scan shift simulation reads.

Protection through later stages
-------------------------------

The groups are created after global placement, so floorplan steps that
remove dead logic or buffer tie nets never see them.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - stage
     - what could change a spare
     - why it does not
   * - scan stitching
     - a spare flop taken into a chain
     - the groups are placed after the stitch
   * - detailed placement
     - a spare moved to legalize others
     - every spare is placed ``FIRM`` (``FIXED`` in the DEF)
   * - repair, resizing, buffer removal
     - a spare or tie cell resized or removed, a tie net buffered
     - gates, tie cells and both tie nets are ``dont_touch``
   * - clock tree
     - a spare flop taken as a sink
     - its clock pin is on a tie net, which no tree reaches
   * - hold repair, last stage
     - a buffer on a spare input
     - no timing path starts or ends at a spare, and the tie nets are
       ``dont_touch``
   * - routing, fill
     - none
     - tie nets are routed like other nets

The flops get no ``dont_touch``. With a tied clock and an open output, no
step has a path through them to repair, and the spare check confirms that
none was changed. A trial with the spare flops ``dont_touch`` ran through
the tree builder without error, but gave a different layout (100 fewer
components in the routed DEF), so the flag was not adopted for the
layouts signed off here.

The spare check (``scripts/spare_check.py``) holds the final layout to the
plan:

- the number of groups in each region, and the count of each type in each
  group;
- every spare at its recorded master, site and orientation, ``FIXED``;
- every input on its own group's tie net, and every output open;
- the largest distance from any standard cell to the nearest spare of each
  type, at most 26 um.

Names
-----

Groups are ``spare00`` to ``spare61``, and cells ``spareNN_<cell>_<k>``
(``spare17_nand2x1_2``). A later fix lists ``spare*`` under ``except`` in
its ``[frozen]`` table, with the cells that it uses.

Cost
----

- Area: 141.9 um2. Final utilization rises by about 0.45 points.
- Power: leakage only, since no spare input switches. The power check of
  each run gives the block's total.
- IR drop: the groups draw no switching current. Run R15 read 1.40% on
  VDD and 1.44% on VSS, against 1.39% and 1.37% for release 1.1. The VSS
  peak is at a ``clk_core`` leaf buffer beside the drain FIFO, not at a
  group.
- Density: a group takes 2.3 um2 of a grid cell of 415 um2 (north band
  350 um2), under 1% of the local row area, and 1.1% in a bank channel
  (14 x 21 um of rows).

Limits
------

- The spare flops are ``SDFHx1`` without reset. A fix inside a reset
  synchronizer needs a base-layer change.
- The spares are LVT x1 and x2 gates. A fix on a path with little margin
  may need a faster cell than any spare.
- A change of release 1.1's size needs new base layers.
- The ECO routes near the bank and regfile pin edges were not tried. Global
  routing of the first layout (run R14) showed overflowing gcells at two channel
  mouths and at the drain regfile pin edges, which the detailed router
  cleared. Groups keep 3 um from every macro, but a fix's wire to a pin in
  such a spot must still pass it.
