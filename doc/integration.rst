Dipladenia-WB integration notes
===============================

Dipladenia-WB is the writeback concentrator of the display controller. It
takes two blended pixels per ``clk_core`` cycle from the blender, writes
them to memory over an AXI4 write master on ``clk_fab``, and passes the same
beats to the panel interface on ``clk_pix``. Software sets it up through a
four-phase register port on ``clk_cfg``. It is one flat ASAP7 block with
13 SRAM macros inside, 223.56 x 149.04 um in releases 1.0 to 2.1 and
220.32 x 146.88 um in releases 2.2 to 2.5, and it signs off at SS
(0.63 V, 100 C) with hold also at FF.

What is seen at the ports and in the registers is specified in
*Dipladenia-WB interface*. These notes cover what the chip must provide
and what it receives.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block after the last stage, the cells' layouts merged
   * - LEF
     - outline, pins, obstructions on M1 to M8, supply pins on M9 left
       open for the chip's connection
   * - Liberty
     - timing views of the block at SS, TT and FF, each written in a session
       holding only that corner, from constraints without the port driving
       cells, with the clock-to-output arcs scaled by the constraints'
       derates (1.05 late, 0.95 early), which the writer leaves out of them
   * - netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - parasitics of the routed block from the open extractor, the same
       extraction that sign-off times, one file a corner
   * - SDC
     - one file for each mode and corner (``dipladenia_wb_func_slow.sdc``
       and so on), with the common uncertainty, derates, drivers and loads
       written in, clocks propagated, and every port delay resolved to its
       clock and reference register as sign-off reads it at that corner

Release 2.7 is the current release, a new layout of release 2.6's
function with one repair, that goes into release 2.6's slot with the same
outline and pins. It is handed over from its own layout: ``make
eco7-handoff`` writes the views into ``build/handoff_eco7``, ``make
eco7-handoff-check`` reads them back, and ``make eco7-lef-check`` holds the
LEF's pins to release 1.0's names, directions, layers, edges and order. The
changes are below (Release 2.7 changes).

Release 2.6, a new layout of release 2.5's function with one repair, is
handed over from its own layout in the same way (``make eco6-handoff``,
``make eco6-handoff-check``, ``make eco6-lef-check``). Its outline and pins
are release 2.5's (Release 2.6 changes).

Release 2.5, a new layout of release 2.4's function with one repair, is
handed over from its own layout in the same way (``make eco5-handoff``,
``make eco5-handoff-check``, ``make eco5-lef-check``). Its outline and pins
are release 2.2's (Release 2.5 changes).

Release 2.4, a metal-only revision of release 2.3, is handed over from its
own layout in the same way (``make eco4-handoff``, ``make
eco4-handoff-check``, ``make eco4-lef-check``). Its outline, pins, cells,
places and base layers are release 2.2's (Release 2.4 changes).

Release 2.3 is handed over from its own layout in the same way (``make
eco3-handoff``, ``make eco3-handoff-check``, ``make eco3-lef-check``).

Release 2.2 is handed over from its own
layout: ``make area-handoff`` writes the views into ``build/handoff_area``,
``make area-handoff-check`` reads them back, and ``make area-lef-check``
requires the LEF's pins to keep release 1.0's names, directions, layers,
edges and order. Release 2.1 is handed over likewise by ``make
lowpower-handoff`` into ``build/handoff_lowpower``, with its LEF's pins
equal to release 1.0's, and release 2.0 by ``make grade-handoff`` into
``build/handoff_grade``. The changes of each are below.

Release 1.3 is a metal-only revision of release 1.2 and is handed over
from its own layout: ``make eco2-handoff`` writes the
views into ``build/handoff_eco2``, ``make eco2-handoff-check`` reads them
back, and ``make eco2-lef-check`` requires the LEF's pins to equal release
1.0's. Its base layers, cells, places, pins and outline are release 1.2's,
and the changes are below (Release 1.3 changes).

Release 1.2 is handed over from its own
layout: ``make spare-handoff`` writes the views into ``build/handoff_spare``
and ``make spare-handoff-check`` reads them back. ``make spare-lef-check``
requires the LEF's pins to equal release 1.0's (``scripts/lef_compare.py``),
so a chip floorplan made with release 1.0 stands. Nothing else of the LEF differs either, because
its obstructions cover the whole outline on the threshold-voltage layers
and on M1 to M8, so a new placement and routing leave it unchanged. The
netlist, GDS, SPEF, Liberty and SDC views
are those of a new layout and replace the earlier ones as a set.

Release 1.1 is handed over from the ECO's layout: ``make eco1-handoff``
writes the views into ``build/handoff_eco1`` and ``make eco1-handoff-check``
reads them back, and also requires its LEF to equal release 1.0's, so a chip
floorplan made with release 1.0 stands. For release 1.0, ``make handoff``
writes all of them into ``build/handoff`` from the last stage's layout, and
``make handoff-check`` reads them back in fresh timer sessions, as an
integrating level would (``make signoff`` runs both). The
SDCs read in a plain timer session with only these views and the kit's
libraries. A port delay that counts from the mean clock arrival names the
register nearest that mean at its corner, which differs between corners, so
each corner has its own SDC. The three SPEF files differ only in their
names, because the kit has one set of RC rules. The Liberty views are
tighter than the block on the clock-domain crossings, because the writer
leaves out exceptions given with ``-through`` and ``-to``, and they merge
every endpoint of a port into one arc. In a trial top the views are held to
at most 4 ps more and 10 ps less slack than the block's own timing of the
same port. ``pn_ready``'s setup view reads 5 to 6 ps less, because it holds
the falling edge where the block's worst path rises. The read-back and its figures are
recorded in the run records (hand-off read-back).

The SRAM macros are the kit's ``fakeram_256x128``, ``fakeregfile_64x64``
and ``fakeregfile_128x64``. Their Liberty views are typical only, so each
figure that rests on them (the bank read path, macro power and the block's
timing views at SS and FF) is an estimate.

Pins
----

Each functional interface has one edge, with its pins in one group centred
on that edge and its clock pin in the middle of the group. The scan pins
share the south edge with the register port, and ``scan_clk`` stands
apart at the west end of that edge, nearest the ``clk_core`` mux. The
tables below are generated from the final layout, so they change with it. Positions are pin centres in um from the die's
lower left corner, along the edge. West and east pins are listed from north
to south, north and south pins from west to east, and a bus that runs in
order is given by its first and last pin. The pin shapes themselves are in
the LEF.

.. include:: integration_tables_eco2.rst
   :start-after: .. integration-tables: pin edges
   :end-before: .. integration-tables: supply pins

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - source
   * - ``clk_core``
     - 943 ps (833 ps in releases 2.0 and later)
     - SoC clock controller
   * - ``clk_fab``
     - 1250 ps
     - memory NoC, asynchronous to the others
   * - ``clk_pix``
     - 3333 ps or longer
     - panel timing, asynchronous
   * - ``clk_cfg``
     - 5000 ps
     - register port clock, asynchronous
   * - ``scan_clk``
     - 10 ns
     - tester

- Each clock enters a mux beside its pin that selects ``scan_clk`` in test
  mode, and then one tree. The insertion delay of each tree and the
  scheduled offsets are reported in *Dipladenia-WB clock plan*.
- The AXI, panel and register port budgets count from the mean clock
  arrival at our registers, so the chip's tree to the far registers of
  those interfaces must allow for our insertion delay.
- The blender's budget counts from our ``clk_core`` pin, and our insertion
  comes out of our share. The chip must deliver ``clk_core`` to our pin
  and to the blender's registers with no more skew than the blender's
  615 ps (543 ps in releases 2.0 and later) already allows for.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the delay from each clock pin to the register and macro
clock pins of the routed layout, with its extracted parasitics and without
the OCV derates, as the clock-plan runs time it (*Dipladenia-WB clock plan*,
Achieved latency). In ``shift`` every tree is clocked from ``scan_clk``
through its clock mux, so those rows count from the ``scan_clk`` pin.

.. include:: integration_tables_eco2.rst
   :start-after: .. integration-tables: clock insertion
   :end-before: .. integration-tables: scan chains

- To balance a clock at the top, use the mean. The minimum of ``clk_core``
  is set by the bank clocks and the blender port flops, which are clocked
  early on purpose (*Dipladenia-WB clock plan*, Scheduled groups).
- In ``shift`` all four trees hang from the one ``scan_clk`` pin and are
  balanced against each other by delay buffers on the ``scan_clk``
  branches, so the tester's ``scan_clk`` needs no balancing between trees.

Resets
------

The four resets are active low, asserted asynchronously and released
through a synchronizer in their domain. Each must be held low for at
least 4 cycles of its clock with all clocks running (*Dipladenia-WB
interface*, Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_core_n``
     - 3.8 ns (3.3 ns in releases 2.0 and later)
   * - ``rst_fab_n``
     - 5 ns
   * - ``rst_pix_n``
     - 13.3 ns at 300 MHz, 4 cycles at a slower panel clock
   * - ``rst_cfg_n``
     - 20 ns

At power-up we expect this order:

#. Supply up, with ``scan_mode`` and ``scan_en`` low and all four resets
   asserted.
#. All four functional clocks started.
#. All four resets held together, with every clock running, for at least
   the longest of the minimum times above.
#. The resets released, in any order. ``rst_fab_n`` is released with the
   NoC's own reset (below).
#. The registers set over the register port after ``rst_cfg_n`` is
   released, and UPDATE written. Until then frames run with the reset
   settings, in which writeback and panel are off.

- The control outputs are low from the first edge of their clock with
  the reset asserted, so a clock must run before its outputs are known.
- From release 2.4 the settings transfer's request synchronizer and
  acknowledge in ``clk_core`` have no reset of their own and follow the
  register side's request, which ``rst_cfg_n`` clears. At power-up,
  ``rst_cfg_n`` must act (its first ``clk_cfg`` edge with the reset
  asserted) at least three ``clk_core`` cycles before the core leaves its
  reset, or the pending bank can take an unknown set. Step 3's hold of
  20 ns or more covers it.
- ``rst_fab_n`` is the NoC's reset. Outstanding bursts are abandoned with
  the NoC, so ``rst_fab_n`` must be asserted only together with the NoC's
  own reset.
- During a lone ``rst_core_n`` the AXI side still issues the bursts whose
  beats are all in the drain FIFO and finishes every burst it has issued.
  The NoC must keep ``clk_fab`` running, take their AW and W beats and
  return their responses.
- From release 1.1, a lone ``rst_core_n`` raises FRAME_DROPPED once for the
  writeback frames that it cuts, readable 20 ``clk_cfg`` cycles after the
  reset is asserted, and a frame whose last burst was issued still ends
  with FRAME_DONE. Software that resets the core alone can wait for one of
  the two events. The cases that can still lose a flag (a second core reset
  inside the clear, ``rst_fab_n`` close to ``rst_core_n``, a drop raised
  less than 70 ns before the reset) are listed in *Dipladenia-WB
  interface*, Frames cut by a core reset.
- During a lone ``rst_pix_n`` with the panel live, ``bl_ready`` stays low
  until the panel FIFO has been cleared, which takes a few cycles of
  ``clk_core`` and ``clk_pix``.
- The two-clock FIFOs are cleared by a handshake between their clocks, also
  at power-up, so both clocks must run for a clear to finish. Every clock
  must run while its reset is held. Until ``clk_fab`` and ``clk_pix`` have
  done so, ``bl_ready`` stays low, and EVENTS can show bits that no frame
  caused.
- A lone ``rst_cfg_n`` does not disturb running frames. A register master
  that is reset in mid-access starts again with ``cfg_req`` low.

Port budgets
------------

The budgets below are the delays used outside the block, in and out, at
SS. The minimum delay outside is 0 for all ports. Each port, clocks and
resets included, is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside delay
     - counted from
   * - blender
     - ``bl_*``
     - ``clk_core``
     - 615 ps (543 ps in releases 2.0 and later)
     - our ``clk_core`` pin
   * - AXI4 write
     - ``axi_*``
     - ``clk_fab``
     - 625 ps
     - mean clock arrival at our registers
   * - panel
     - ``pn_*``
     - ``clk_pix``
     - 1.33 ns
     - mean clock arrival
   * - register port
     - ``cfg_*``
     - ``clk_cfg``
     - 2.25 ns
     - mean clock arrival
   * - scan
     - ``scan_*``
     - ``scan_clk``
     - 4 ns (40%)
     - mean clock arrival

In the ``shift`` mode all ports are timed against ``scan_clk`` with 40% of
its period outside.

Blender
-------

- The blender registers late across the display pipe and leaves us 35% of
  the ``clk_core`` period (328 ps, or 290 ps in releases 2.0 and later),
  counted from our clock pin.
- ``bl_ready`` comes straight from a flop. It falls at most 4 cycles after
  the accepted beat that takes the write buffer below its threshold, and
  the blender's skid of 4 beats is sized to that bound. A beat moves only
  when ``bl_valid`` and ``bl_ready`` are both high.
- ``bl_ready`` is low while ``rst_core_n`` is asserted. What each reset does
  to the stream is given in *Dipladenia-WB interface*, Resets.

AXI4 write
----------

- At most 48 bursts (``OUTSTANDING``) are outstanding, with AWIDs 0 to 47.
  The NoC must accept that many, and it may return responses in any order.
- Bursts are 256 bytes or shorter, aligned to 256 bytes, so none crosses
  a 4 KB boundary. W beats follow AW order, and WSTRB is all ones.
- With the panel off, the block sustains two 32-bpp pixels a cycle
  (8.48 GB/s, or 9.6 GB/s in releases 2.0 and later) for a write latency
  of up to 0.95 us from AW to B, in frames of 2 KB or more. At most eight
  frames are in flight, so smaller frames sent back to back go slower. A
  longer latency holds the blender, or, with the panel live, drops the
  frame's writeback and flags it.

Panel
-----

- With the panel enabled for a frame, each beat accepted from the blender
  appears once on ``pn_pixel``, ``pn_sof`` and ``pn_eol``, in order and
  unchanged. ``pn_valid`` and the beat are held until ``pn_ready``.
- With the panel live, the blender is held to the panel's rate through the
  128-beat panel FIFO, and the write buffer never holds the panel. A frame
  whose writeback cannot keep up is dropped and flagged instead.
- ``pn_ready`` takes the same 1.33 ns budget as the outputs.

Register port
-------------

The register port is a four-phase handshake synchronous to ``clk_cfg``,
with 16-bit byte addresses and 32-bit data. ``cfg_irq`` comes from a flop
and stays high while an enabled event is set.

Scan
----

The block has one test mode, scan shift. Its pins take these values:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - functional use (``func``)
     - scan shift (``shift``)
   * - ``scan_mode``
     - in
     - tied low
     - high, so every clock mux passes ``scan_clk``
   * - ``scan_en``
     - in
     - tied low
     - high, so the scan flops take their scan input and the clock gates
       stay open
   * - ``scan_clk``
     - in
     - held low
     - shift clock from the tester, up to 100 MHz
   * - ``scan_in[7:0]``
     - in
     - unused, best tied low
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - low
     - chain outputs

- The stitch puts an AND with ``scan_mode`` after each ``scan_in`` pin and
  before each ``scan_out`` pin. With ``scan_mode`` low the scan inputs reach
  no flop and the scan outputs stay low.
- ``scan_clk`` is timed in ``func`` only against the scan ports. Held low,
  it keeps its branches to the clock muxes and their delay buffers quiet.
- All ports are timed against ``scan_clk`` in ``shift`` (Port budgets), and
  the functional clock pins are idle there.
- Only shift is timed. Capture (``scan_mode`` high, ``scan_en`` low) is not
  a signed-off mode.

Chains
~~~~~~

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. They are
stitched by location after placement, each within one clock tree, so no
chain holds a lockup latch. The RTL ties ``scan_out`` low, and only the
layout's netlist has the chains. The scan flops have only an inverted
output, so a chain inverts at each stage, and a chain with an odd number of
flops delivers at ``scan_out`` the inverse of what was shifted in. Reset
synchronizer flops are not on any chain. The table is generated from the
stitch's records of the final layout.

In release 1.2 every functional flop is on a chain, the eleven that the
release 1.1 ECO added included: 7,408 scan flops, against 7,398 in release
1.0 and 7,397 in release 1.1. The chains are stitched anew, so their order
and lengths are those of the table below, not of the earlier releases, and
the test program must be regenerated from the release 1.2 netlist. The
spare flops are on no chain (Spare cells).

Release 1.1 left the chains of release 1.0 in place. An inverter took the
place of the removed ``u_axi_write_master.frame_open_q`` on chain 5, which
is one flop shorter and keeps its polarity. The eleven flops that the ECO
added are on no chain, because restitching would have moved scan nets
across the routed layout and the flops hold a little control state:

.. list-table::
   :header-rows: 1

   * - flops
     - clock
     - function
   * - ``u_open_frames.open_count[2:0]``, ``u_open_frames.open_flag``,
       ``u_link_clear.g_delayed_request.request_early``
     - ``clk_core``
     - writeback frames open on the core side, the flag kept through a core
       reset, the clear request one flop later
   * - ``u_open_frames.u_flag_sync.stage1``, ``u_open_frames.u_flag_sync.q``,
       ``u_open_frames.clear_seen``, ``u_open_frames.drain_hold``,
       ``u_open_frames.draining``, ``u_open_frames.drain_clear``
     - ``clk_fab``
     - the flag's synchronizer and the drain window before the AXI side
       clears

In scan shift they run on ``scan_clk`` with their functional inputs, so
ATPG must treat them as uncontrolled and unobserved. Their stuck-at faults
are not covered by scan.

Spare cells
~~~~~~~~~~~

Release 1.2 holds 62 groups of 18 spare cells for fixes in metal alone
(*Dipladenia-WB release 1.2 plan*). They are in the netlist, the GDS and the
SPEF as ordinary cells named ``spareNN_<cell>_<k>``, on tie nets
``spareNN_low`` and ``spareNN_high``:

- every input is tied through its group's own tie cells and every output is
  open, so the spares add no load, no timing path and no switching;
- the spare flops have their clock, data, scan input and scan enable tied
  low, are on no chain and are sinks of no tree, so ATPG sees them as
  constant and their faults are untestable until a fix uses them;
- a fix that uses a spare changes only metal, lists ``spare*`` under
  ``except`` in its frozen table, puts a used spare flop on a chain and
  delivers a new netlist, SPEF and test program with the new metal.

.. include:: integration_tables_eco2.rst
   :start-after: .. integration-tables: scan chains
   :end-before: .. integration-tables: end

Release 1.3 changes
-------------------

Release 1.3 reconnects two spare cells of release 1.2 in metal
(*Dipladenia-WB release 1.3 change plan*). For the chip:

- The ID register reads 0x5742_0103 in release 1.3, its revision field
  [7:0] being 0x03. Releases 1.0, 1.1 and 1.2 read 0x5742_0100, so
  software can tell release 1.3 from the others, but not those three
  apart.
- Nothing else of the function changes. The reset outcomes are those of
  releases 1.1 and 1.2. The specification now states that ``bl_ready``
  stays low after a core reset until the clears that the reset starts have
  ended, so a frame admitted during such a clear and cut by a second core
  reset, which it listed as a lost flag up to release 1.2, cannot occur
  (*Dipladenia-WB interface*, Ready and Frames cut by a core reset).
- Six masks change: V1, M2, V2, M3, V3 and M4. Base layers, M1, M5 to M9
  and V4 to V8 are release 1.2's, so release 1.2's other masks stand. 8
  nets changed, 2 of them new and 2 removed.
- Pins, pin order, outline, placement and clock tree are release 1.2's, and
  the LEF equals release 1.0's. The netlist, SPEF, Liberty, SDC and GDS
  views are new as a set.
- Scan chains are unchanged. The two NAND2 spares are combinational and
  are tested through ``rdata_q[0]`` and ``rdata_q[1]``, whose capture
  values change, so test patterns must be made again. The two inverters
  that the change leaves with open outputs are untestable.
- The spares used are the two NAND2 cells of ``spare53``, so that group has
  no NAND2 left, and the farthest standard cell from an unused NAND2 is
  25.9 um away, against the plan's 26 um.

Release 2.0 changes
-------------------

Release 2.0 is the 1.2 GHz speed grade of release 1.3's function,
synthesized at 833 ps and laid out anew (*Dipladenia-WB release 2.0 plan*).
It drops into release 1.0's slot: outline, ports, pin shapes and pin order
are release 1.0's, and its LEF equals release 1.0's. For the chip:

- ``clk_core`` runs at 833 ps. The blender's budget is 543 ps outside,
  counted from our ``clk_core`` pin, in place of 615 ps, and every
  crossing and reset input is bounded by 833 ps. ``clk_fab``, ``clk_pix``,
  ``clk_cfg`` and ``scan_clk`` and the other port budgets are unchanged.
- The ID register reads 0x5742_0200 (release 2, revision 0). The function
  is release 1.3's, so software treats it as release 1.3.
- Power at TT on the sustained workload rises from 64.8 to about 72.7 mW,
  of which 44.74 mW is the fixed macro allowance (4.53 mW a bank, 1.70 mW
  a two-clock macro). The static drop stays under 2% a rail from the same
  bump feed (below).
- Hold inside the block keeps at least +6 ps at FF beyond its 10 ps of hold
  uncertainty in both modes. A chip top that times the block flat may use
  up to 16 ps of hold uncertainty on ``clk_core`` and ``scan_clk`` before
  hold inside it fails. The tightest paths are scan shift paths between
  two trees and the ``scan_in`` ports.
- Every mask is new, and so are the netlist, SPEF, Liberty, SDC and GDS
  views, written at 833 ps. Test patterns must be made anew. The chains
  hold the same 7,408 flops in eight chains, but their order follows the
  new placement.
- Spare groups follow the release 1.2 plan at new positions, with every
  standard cell within 26 um of each spare type.

The grade's pins, supply straps, clock insertion and chains, generated from
its final layout, follow.

.. include:: integration_tables_grade.rst
   :start-after: .. integration-tables: supply pins
   :end-before: .. integration-tables: end

Release 2.7 changes
-------------------

Release 2.7 is release 2.6 with the repair of a live frame refused just
after a layout restart on an empty buffer (*Dipladenia-WB release 2.7
change plan*), laid out anew. The ID reads 0x5742_0207. For the chip:

- A frame with the panel live whose first beat comes one or two cycles
  after a first beat that starts a new layout on an empty buffer is written,
  where release 2.6 refused it with FRAME_DROPPED. A live frame is still
  refused while a restart waits for data to leave the buffer.
- The outline, pins and pin order are release 2.6's, and so are the
  floorplan, power grid, clock plan and spare groups. Cells, placement,
  clock trees and routing are new, so every view, the netlist, the SPEF,
  the chains' order and the test patterns must be taken anew. The chains
  hold 7,490 flops, one more than release 2.6's, on ``clk_core``.
- The worst hold slack at FF is +8.8 ps in both modes, against +6.5 ps
  (scan shift) and +8.1 ps (``func``) in release 2.6, and the worst setup
  slack at SS in ``func`` is +21.4 ps at ``bl_ready`` (*Dipladenia-WB*,
  Targets and results).

Release 2.7's pins, supply straps, clock insertion and chains, generated
from its final layout, follow.

.. include:: integration_tables_eco7.rst
   :start-after: .. integration-tables: pin edges
   :end-before: .. integration-tables: end

Release 2.6 changes
-------------------

Release 2.6 is release 2.5 with the repair of a live frame that starts
behind a layout restart waiting for the buffer to drain (*Dipladenia-WB
release 2.6 change plan*), laid out anew. The ID reads 0x5742_0206. For the
chip:

- While a frame with the panel off waits for the empty buffer (a new layout
  or no free word), a frame with the panel live is refused at its first
  beat and raises FRAME_DROPPED, instead of overflowing the write buffer's
  queues. Words of a refused or cut frame are no longer made at all.
- Two frame starts that take different sets within four cycles no longer
  stop the writeback for good or write stray words.
- The outline, pins and pin order are release 2.5's, and so are the
  floorplan, power grid, clock plan and spare groups. Cells, placement,
  clock trees and routing are new, so every view, the netlist, the SPEF,
  the chains' order and the test patterns must be taken anew. The chains
  hold 7,489 flops, five more than release 2.5's, all on ``clk_core``.
- The worst hold slack at FF is +6.5 ps in scan shift and +8.1 ps in
  ``func``, against +6.3 and +9.0 ps in release 2.5 (*Dipladenia-WB*,
  Targets and results).

Release 2.6's pins, supply straps, clock insertion and chains, generated
from its final layout, follow.

.. include:: integration_tables_eco6.rst
   :start-after: .. integration-tables: pin edges
   :end-before: .. integration-tables: end

Release 2.5 changes
-------------------

Release 2.5 is release 2.4's function with the frame start repair
(*Dipladenia-WB release 2.5 change plan*), laid out anew. The ID reads
0x5742_0205. For the chip:

- With writeback on and the panel off, a frame whose first beat comes
  right after a frame with the panel on or writeback off is no longer lost
  for a full frame queue or a write buffer without a free word. The frame
  queue keeps a fifth entry for it, and a frame that finds no free word
  waits, with ``bl_ready`` low, until the buffer is empty, as a frame of a
  new layout does. Drops of frames with the panel live are unchanged.
- The outline, pins and pin order are release 2.4's, and so are the
  floorplan, power grid, clock plan and spare groups. Cells, placement,
  clock trees and routing are new, so every view, the netlist, the SPEF,
  the chains' order and the test patterns must be taken anew. The chains
  hold 7,484 flops, 76 more than release 2.4's, all on ``clk_core``.
- The worst hold slack at FF is +6.3 ps in scan shift and +9.0 ps in
  ``func``, against +10.0 ps in release 2.4 (*Dipladenia-WB*, Targets and
  results).

Release 2.5's pins, supply straps, clock insertion and chains, generated
from its final layout, follow.

.. include:: integration_tables_eco5.rst
   :start-after: .. integration-tables: pin edges
   :end-before: .. integration-tables: end

Release 2.4 changes
-------------------

Release 2.4 is release 2.3 with two repairs of the function (*Dipladenia-WB
release 2.4 change plan*). The ID reads 0x5742_0204. For the chip:

- With the panel off and writeback on, ``bl_ready`` now falls once the
  frame queue holds two frames and is then high at most one cycle in three
  until the queue drains, so no frame whose first beat comes while
  ``bl_ready`` follows the write buffer is lost. Frames smaller than the
  write buffer stall the blender earlier when the AXI side lags, to a third
  of the pixel rate (*Dipladenia-WB interface*, Ready).
- The settings transfer's request synchronizer and acknowledge in
  ``clk_core`` have no reset, so ``rst_cfg_n`` must act at least three
  ``clk_core`` cycles before the core leaves its reset at power-up (Resets,
  above).
- The request synchronizer's two reset gates keep their inputs and drive
  nothing, so their faults cannot be tested.
- A set that a frame took before a lone ``rst_core_n`` is no longer taken
  again, so UPDATE_PENDING and the settings of the next frame agree after
  the reset. A set still waiting is taken again as before.
- The die, pins, supply straps, cells and their places, the clock tree and
  every base layer are release 2.3's. The same seven masks as in release
  2.3 change: M1, V1, M2, V2, M3, V3 and M4. Seventeen spare cells are
  connected and two of release 2.3's return to their ties. The chains are
  release 2.2's, and test patterns and views must be made anew.

Release 2.4's pins, supply straps, clock insertion and chains, generated
from its final layout, follow.

.. include:: integration_tables_eco4.rst
   :start-after: .. integration-tables: pin edges
   :end-before: .. integration-tables: end

Release 2.3 changes
-------------------

Release 2.3 is release 2.2 with the panel clear hold (*Dipladenia-WB
release 2.3 change plan*). The ID reads 0x5742_0203, so software can tell
it from releases 2.1 and 2.2 (0x5742_0201). For the chip:

- While the panel FIFO clears after ``rst_pix_n`` (or ``rst_core_n``),
  ``bl_ready`` is now also low when the active set or a pending set has the
  panel on, so a frame for the panel no longer loses its first beats. With
  a panel-on set pending, writeback stalls until ``rst_pix_n`` ends and its
  clear completes, so the panel should leave reset before software turns
  it on with UPDATE. A frame start in the clear leaves a panel-on set
  pending for the first frame after it (*Dipladenia-WB interface*, Panel
  clear hold).
- The die, pins, supply straps, cells and their places, the clock tree
  but one new sink, and every base layer are release 2.2's. Seven masks
  change: M1, V1, M2, V2, M3, V3 and M4. M5 to M9 and V4 to V8 are
  release 2.2's, so the chip's wiring over the block does not change.
- Twelve spare cells are connected, among them a spare flop that copies
  the panel FIFO's clear request beside the input stage. It is on no scan
  chain and captures its functional input in every mode, so ATPG must model
  it as a non-scan flop. Test patterns must be made anew, since the capture
  values of the changed cones differ, and so must every view. The chains
  are release 2.2's.
- The worst setup path at SS moves from the ``bl_ready`` port (+22.0 ps,
  unchanged) to the settings take into the input stage's line counter
  (*Dipladenia-WB*, Targets and results).

Release 2.3's pins, supply straps, clock insertion and chains, generated
from its final layout, follow.

.. include:: integration_tables_eco3.rst
   :start-after: .. integration-tables: pin edges
   :end-before: .. integration-tables: end

Release 2.2 changes
-------------------

Release 2.2 is release 2.1 laid out at an outline of its own for the
1.2 GHz low-power part (*Dipladenia-WB release 2.2 plan*). Its RTL, its
netlist before layout, its function and its ID (0x5742_0201) are release
2.1's, so software treats it as release 2.1. For the chip:

- The die is 220.32 x 146.88 um (32,361 um2), 3.24 um narrower and
  2.16 um lower than release 1.0's, and the core is 2.16 um inside it on
  every side. Release 2.2 needs a slot of its own.
- The pins keep release 1.0's names, directions, layers, edges and the
  order along each edge, at the same pitches (0.96 um west, east and
  south, 0.432 um north). Each interface stays centred on its edge, so the
  west and east pins move about 1.06 to 1.09 um south and the north and
  south pins 1.63 um west, against the die's south-west corner. The
  block's LEF is new and is compared with release 1.0's by edge and order
  (``make area-lef-check``).
- The supply pins are the M9 straps, 20 a rail, at the same positions from
  the south-west corner as in release 1.0, less those beyond the new
  edges. The drop analysis assumes the chip's bump array registered to the
  block's south-west corner as before (Supply feed, below), and every bump
  still lands on a strap of its own rail inside the core.
- The clock trees, chains and hold repair are new, and so is every mask.
  Test patterns and every view must be made anew. The blender port flops
  are clocked about 125 ps before the ``clk_core`` mean (release 2.1:
  123 ps measured for 140 planned), as early as their own tree makes them.

Release 2.2's pins, supply straps, clock insertion and chains, generated
from its final layout, follow.

.. include:: integration_tables_area.rst
   :start-after: .. integration-tables: pin edges
   :end-before: .. integration-tables: end

Release 2.1 changes
-------------------

Release 2.1 is release 2.0 with its power recovered by register clock
gating (*Dipladenia-WB release 2.1 plan*). Its function and its 833 ps
``clk_core`` period are release 2.0's, every other target stands, and it
drops into release 1.0's slot with release 1.0's outline, ports, pin shapes
and pin order. For the chip:

- Power at TT on the sustained workload falls from 72.69 to 67.37 mW, of
  which 44.74 mW is the fixed macro allowance. The chip's budget for the
  1.2 GHz part is 70.0 mW.
- The ID register reads 0x5742_0201 (release 2, revision 1). Software
  treats it as release 2.0, whose function it has.
- 75 integrated clock gates stop the clock of 3,721 flops (2,697 of 5,092
  on ``clk_core``, 1,024 of 1,543 on ``clk_fab``) while they hold: queue and
  FIFO entries, the frame settings, and the wide data registers on both
  sides of the drain FIFO. On the workload they remove 48% of the
  ``clk_core`` flops' clock edges and 54% of ``clk_fab``'s.
- Every gate's test enable is ``scan_en``. With ``scan_en`` high every gate
  is open and every flop shifts on ``scan_clk``, so the tester's shift is
  unchanged. In capture (``scan_en`` low) the gates follow their enables,
  so a test program must treat the gated flops as enabled registers.
  ``scan_en`` must be held high for the whole shift.
- The kit's Liberty gives the gate's clock arc the condition "(ENA) +
  (!ENA * SE)", and OpenSTA passes no edge through it once ``scan_en`` is
  held at 1 by case analysis, so a chip's shift timing would leave the
  gated flops untimed. Sign-off and our hand-off read-back time them with
  that condition removed from a run-time copy of the library, and a chip
  top must do the same.
- The chains hold the same 7,408 flops in eight chains, ordered anew: the
  flops behind one gate follow each other. Test patterns must be made
  anew, and so must every view, since every mask is new.
- The clock trees are built with the gates inside them. Insertion, skew and
  the scheduled groups' offsets at SS and FF are in the tables below.

Release 2.1's pins, supply straps, clock insertion and chains, generated
from its final layout, follow.

.. include:: integration_tables_lowpower.rst
   :start-after: .. integration-tables: supply pins
   :end-before: .. integration-tables: end

Power
-----

- The block has one supply, VDD and VSS, at 0.7 V nominal. Its pins are the
  M9 straps of the block's mesh, and the chip connects there. Signals stay
  on M1 to M7.
- The block is held to a static drop of 2% a rail (14 mV at TT) from its M9
  pins. That drop comes on top of the chip grid's drop up to those pins,
  so the chip's budget must leave the block its 14 mV.
- Macro power is estimated at about 50 mW with the macro clocks gated by
  their accesses, of which 39.5 mW is the fixed allowance that the analysis
  adds to the SRAMs' Liberty power (*Dipladenia-WB block plan*, Sizes and
  margins). The cells' power comes from the sustained workload.

The supply pins are generated from the final layout:

.. include:: integration_tables_eco2.rst
   :start-after: .. integration-tables: supply pins
   :end-before: .. integration-tables: clock insertion

Supply feed
~~~~~~~~~~~

The static drop that sign-off reports (*Dipladenia-WB*, Targets and results)
holds only for the feed that it assumes. The chip feeds each rail from a
bump array over the block:

- Each rail has 15 bumps, in five columns 43.2 um apart across the M9
  straps and three rows 48 um apart along them. The VDD and VSS rows are
  staggered by 24 um.
- Each bump lands on an M9 strap of its own rail.
- The analysis models each bump's 16 um pad by five points 4 um apart
  along that strap, so 75 points feed each rail. The straps are fed
  nowhere else.

.. list-table:: Bump centres assumed by the drop analysis
   :header-rows: 1

   * - rail
     - strap x (um)
     - bump y (um)
   * - VDD
     - 29.16, 72.36, 115.56, 158.76, 201.96
     - 14.5, 62.5, 110.5
   * - VSS
     - 26.16, 69.36, 112.56, 155.76, 198.96
     - 38.5, 86.5, 134.5

The M8 and M9 straps are as wide as the rules allow and as dense as M7's.
With straps of 1.6 um at twice the pitch the drop from these bumps already
reached the 2% limit at the drain FIFO macros, so the block has little
room for a sparser feed. A chip that feeds the block from fewer bumps, or
only from the ends of the straps, must run the drop analysis again with its
own sources.

Known weaknesses
----------------

- The Liberty views model each input as one lumped capacitance, so a port
  whose net to its port buffer is long reads a little more hold slack
  through the view than in the block: about 3 ps at TT for ``bl_sof`` and
  ``bl_valid`` on releases 1.2 and 1.3 (16 to 21 fF, 1.8 to 2.2 kOhm). The
  read-back holds it within 4 ps. A top with little hold margin at those
  ports should time them flat, with the netlist and SPEF.

- The block places about 36,000 cells, not the 50,000 that the
  Dipladenia-WB requirements estimated (*Dipladenia-WB block plan*, Sizes
  and margins). ``OUTSTANDING`` is at its accepted maximum of 48, and no
  logic is added for size. Chip estimates made for 50,000 cells can be
  lowered.
- Scheduled offsets are planned at SS. At FF they shrink with the tree
  delays, so the bank clocks and the blender port flops are less early
  there (*Dipladenia-WB clock plan*, Achieved latency). Up to release 2.0
  the fast corner is only reported, and release 2.1 judges it against
  45 and 90 ps. A chip run at FF sees the groups closer to the tree mean.
- Hold margin at FF is thin (*Dipladenia-WB*, Targets and results), and the
  port budgets count on a minimum delay of 0 outside. The chip must not
  deliver an input earlier than that against our clock. In release 2.0 the
  tightest hold is +6.5 ps in scan shift at ``scan_in[1]``, a port that the
  layout flow's timing reads about 8 ps better than sign-off.
- Release 2.1's last stage reads the kit's libraries in its shift scenes.
  With both modes and all four scenes loaded the clock gates' condition
  does not stop the clock edge there, so its hold repair does see the
  shift paths into gated flops (run R25, which corrects review finding P3
  of release 2.1). Release 2.2's last stage reads the libraries as
  sign-off does.
- Release 2.1 starts at 52.5% utilization, under the specification's 54%,
  because it keeps release 1.0's outline with a netlist that lost its
  enable muxes. Its worst clock tree pin slew is 59.4 ps at SS on
  ``clk_pix`` (limit 60), and its blender port group is 3.2 ps inside its
  20 ps tolerance at SS.
- Release 2.2's static drop is 1.72% on the worst rail (bound 2%), above
  release 2.1's 1.50%, because the smaller core loses one VSS strap on M9
  and one on M8 under the same bumps. The read-back of its timing views
  holds a largest residual of 3.92 ps at TT against the 4 ps bound, so a
  top with little margin at the ports should time the block flat.
- Release 2.1 is compared with release 2.0 by simulation (the lockstep
  bench on the locked bench's runs) and sign-off's equivalence of each
  netlist with its own RTL. No formal check of the two RTL releases against
  each other was run.
- The ready bound is checked on the RTL by an own directed test of the whole
  block (3 cycles and 3 beats after the crossing in every case, bound 4),
  which reads the drain's return strobe inside the block. It does not cover
  the rise of ``bl_ready``, the panel-live rows of the ready table, resets
  during traffic or clock phase offsets. The locked bench never makes its
  own ready check fire. For release 2.1 the test also runs on the final
  netlist, with own models of the kit's flops and gates and no delays.
- The bench of releases 2.0 and 2.1 runs ``clk_core`` at 834 ps, because its 1 ps
  time step rounds the half period.
- A FRAME_DROPPED raised less than 70 ns before a core reset is lost, and
  so are the flags of frames that ``rst_fab_n`` cuts close to a core reset
  (*Dipladenia-WB interface*, Frames cut by a core reset). Release 1.0 also
  lost the flag of every frame that a lone ``rst_core_n`` cut before any of
  its bursts reached the AXI side.
- In releases 1.0 to 2.2, a frame whose pending set turns the panel on
  while the clear of a ``rst_pix_n`` is under way can lose its first beats,
  SOF included, at the panel (*Dipladenia-WB interface*, Resets). Release
  2.3 holds such a frame until the clear ends. In every release a frame in
  progress when ``rst_pix_n`` is asserted is cut.
- In releases 1.0 to 2.4, with the panel off and writeback on, a frame is
  lost whole, with FRAME_DROPPED and no burst, when its first beat takes
  that set right after a frame with the panel on or writeback off and finds
  the frame queue full (four frames) or no free word in the write buffer.
  That beat, and a first beat whose handshake falls in the next cycle, come
  while ``bl_ready`` still follows the previous frame's source. Releases
  1.0 to 2.3 can also lose a frame whose first beat the blender sends in
  the 3 cycles before ``bl_ready`` falls, when a frame cut after 1 to 3
  beats has just taken the queue's last entry (*Dipladenia-WB interface*,
  Ready). Release 2.4 mends the second case and release 2.5 the first.
- In releases 1.0 to 2.5, a frame with the panel live whose first beat
  comes one to three beats after a first beat with the panel off that
  starts a new layout, while earlier frames still wait for the AXI side,
  overflows the write buffer's word and token queues: its beats are never
  held, and its words, kept or discarded, cannot pass the restart of the
  new layout, which waits for the buffer to drain. Bursts then go to
  addresses of no frame, with AWLEN up to 15, and the free count is lost
  until a reset. The two frames take two sets within three cycles, which a
  ``rst_cfg_n`` that leaves a set pending while the next one is written
  allows (*Dipladenia-WB design review*, Release 2.5 review, P2). Release
  2.5 mends the case of the next beat; release 2.6 mends the rest.
- In releases 1.0 to 2.5, two first beats that take sets of different
  word size within four cycles (two sets within three cycles, after
  ``rst_cfg_n``) make the packer pack the first frame in the second set's
  size, so its words and the write buffer's tokens disagree and words go
  to the wrong frames. Release 2.6 carries the word size with each beat.
- In release 2.6, a frame with the panel live whose first beat comes one or
  two cycles after a first beat that starts a new layout on an empty buffer
  (after a frame cut after one or two beats, say) is refused with
  FRAME_DROPPED and nothing of it is written, although nothing waits for
  the buffer (*Dipladenia-WB interface*, Ready). Release 2.7 writes it.
- In every release, a frame with the panel live that follows a frame with
  the panel off and writeback on can wait one cycle at its second beat,
  since ``bl_ready`` is chosen from the beat in the input register
  (*Dipladenia-WB interface*, Ready). The release 2.6 bench's strict mode
  (``make test-eco6-strict``) fails on it.
- In releases 2.6 and 2.7, only frames with the panel off can wait behind a
  layout restart that waits for the buffer to drain, each with at most two
  words before ``bl_ready`` falls, and each after the first needs its own
  ``rst_cfg_n`` timed to a first beat, after a live frame. Three of them within one restart, with the AXI side held,
  can bring five words to the 4-word queue, and a fourth waiting restart
  would not be told apart from none. No test reaches either
  (*Dipladenia-WB release 2.6 change plan*, Limits).
- In releases 1.0 to 2.3, a set that a frame took up to about 10
  ``clk_core`` cycles before a lone ``rst_core_n``, depending on the phase
  of ``clk_cfg``, is taken again by the next frame while UPDATE_PENDING
  reads 0, so software that relies on the reset
  settings finds that frame written at the old BASE (*Dipladenia-WB
  interface*, Resets). Release 2.4 does not take such a set again.
- Sign-off's ``equiv`` and ``rtl`` checks of release 2.3 decide the colour
  converter's partial-product registers in some runs and not in others on
  the same netlists (run R28). The converter's RTL and cells are release
  2.2's, and the cone comparison of the change (``make eco3-cones``) agrees
  on every sink. Both items stand as ``tool:`` rows in ``signoff/pending``.
- Run R25's ``rtl`` check failed once on 60 ``out_pixel`` registers of the
  converter, whose 1,062 partial products it left unpaired with the RTL's;
  the failed run's folder held a second, optimised reading of the RTL that
  the passing runs lack. Its cause was not found. The same netlist passes
  ``equiv`` against its synthesis and passed ``rtl`` in every later run.
- Two mutants survive that no port can show: a push into a full token
  queue that no input reaches, and the first flop of the ``clk_fab`` reset
  synchronizer left without its reset. The second only moves the release of
  ``rst_fab_n`` by one edge, which the specification leaves free.
- In an RTL simulation that starts from random values at time 0, our bench
  sees ``pn_valid`` high in reset at 6 ns, because a reset that starts low
  gives the asynchronous reset flops no edge. A chip-level RTL simulation
  should start each reset high and then assert it. The sign-off gate-level
  runs from random and all-ones starts pass.
- The three SPEF files of the hand-off differ only in their names, because
  the kit has one set of RC rules, so the slow and fast parasitics are the
  same extraction.
- The block is one level with no partition inside, and no script for
  timing across levels comes with it. A flat chip run reads the hand-off
  netlist and SPEF.
