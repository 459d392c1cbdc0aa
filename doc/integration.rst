Dipladenia-WB integration notes
===============================

Dipladenia-WB is the writeback concentrator of the display controller. It
takes two blended pixels per ``clk_core`` cycle from the blender, writes
them to memory over an AXI4 write master on ``clk_fab``, and passes the same
beats to the panel interface on ``clk_pix``. Software sets it up through a
four-phase register port on ``clk_cfg``. It is one flat ASAP7 block of
223.56 x 149.04 um with 13 SRAM macros inside, and it signs off at SS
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
     - outline, pins, obstructions on M1 to M7, supply pins on M9
   * - Liberty
     - timing views of the block at SS, TT and FF, each written in a session
       holding only that corner, from constraints without the port driving
       cells
   * - netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - extracted parasitics of the routed block, one file a corner
   * - SDC
     - one file for each mode (``func`` and ``shift``), with the common
       uncertainty, derates, drivers and loads written in

``make handoff`` writes all of them into ``build/handoff`` from the last
stage's layout (``make signoff`` ends with it). The three SPEF files differ
only in their names, because the kit has one set of RC rules. The Liberty
views are tighter than the block on the clock-domain crossings, because the
writer leaves out exceptions given with ``-through`` and ``-to``.

The SRAM macros are the kit's ``fakeram_256x128``, ``fakeregfile_64x64``
and ``fakeregfile_128x64``. Their Liberty views are typical only, so each
figure that rests on them (the bank read path, macro power and the block's
timing views at SS and FF) is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - period
     - source
   * - ``clk_core``
     - west
     - 943 ps
     - SoC clock controller
   * - ``clk_fab``
     - north
     - 1250 ps
     - memory NoC, asynchronous to the others
   * - ``clk_pix``
     - east
     - 3333 ps or longer
     - panel timing, asynchronous
   * - ``clk_cfg``
     - south
     - 5000 ps
     - register port clock, asynchronous
   * - ``scan_clk``
     - south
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
  615 ps already allows for.

Resets
------

The four resets are active low, asserted asynchronously and released
through a synchronizer in their domain. Each must be held low for at
least 4 cycles of its clock with all clocks running (*Dipladenia-WB
interface*, Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - edge
     - minimum low time
   * - ``rst_core_n``
     - west
     - 3.8 ns
   * - ``rst_fab_n``
     - north
     - 5 ns
   * - ``rst_pix_n``
     - east
     - 13.3 ns at 300 MHz, 4 cycles at a slower panel clock
   * - ``rst_cfg_n``
     - south
     - 20 ns

- At power-up we expect all four together, with the clocks running, for
  at least 20 ns. They may then be released in any order.
- The control outputs are low from the first edge of their clock with
  the reset asserted, so a clock must run before its outputs are known.
- ``rst_fab_n`` is the NoC's reset. Outstanding bursts are abandoned with
  the NoC, so ``rst_fab_n`` must be asserted only together with the NoC's
  own reset.
- During a lone ``rst_core_n`` the AXI side still finishes the bursts that
  it has issued. The NoC must keep ``clk_fab`` running, take their W beats
  and return their responses.
- During a lone ``rst_pix_n`` with the panel live, ``bl_ready`` stays low
  until the panel FIFO has been cleared, which takes a few cycles of
  ``clk_core`` and ``clk_pix``.
- The two-clock FIFOs are cleared by a handshake between their clocks, also
  at power-up, so both clocks must run for a clear to finish. Until
  ``clk_fab`` runs, each frame's writeback is dropped and flagged, and until
  ``clk_pix`` runs, the panel path stays cleared.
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
     - 615 ps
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
  the ``clk_core`` period (328 ps), counted from our clock pin.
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
  (8.48 GB/s) for a write latency of up to 0.95 us from AW to B. A longer
  latency holds the blender, or, with the panel live, drops the frame's
  writeback and flags it.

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

- Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, split by
  clock domain. They are stitched in the layout, so the RTL ties
  ``scan_out`` low.
- ``scan_mode`` and ``scan_en`` must be tied low in functional use. In
  shift, both are high and all flops run on ``scan_clk`` at up to
  100 MHz.
- The scan flops have only an inverted output, so each chain inverts at
  each stage. The scan stitching records each chain's clock, length and
  parity with the layout.
- Only shift is timed. Capture (``scan_mode`` high, ``scan_en`` low) is not
  a signed-off mode.
- Reset synchronizer flops are not on any chain.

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
