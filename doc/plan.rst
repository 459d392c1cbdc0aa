Dipladenia-WB block plan
========================

Dipladenia-WB is the writeback concentrator of the display controller. It
takes the blended pixel stream, two 30-bit RGB pixels per ``clk_core``
cycle, converts and packs it, and writes it to memory over an AXI4 write
master. The same beats go on, unchanged, to the panel interface. It is the
controller's only writeback path.

The block is hardened as one flat ASAP7 level, ``dipladenia_wb``, at
1.06 GHz (SS, 0.63 V, 100 C), with about 36,000 cells as placed and 13 SRAM
macros. What is seen at the ports and in the registers (formats, addresses,
ready and drop rules, the register map and the effect of each reset) is
specified in *Dipladenia-WB interface* and is not repeated here.

Data flow
---------

A beat accepted from the blender is registered at the port and then takes
two paths:

- The writeback path runs through the colour converter, the optional
  chroma decimator and the packer into the write buffer, which collects
  128-bit words in eight SRAM banks. The drain reads complete 256-byte
  bursts out of the banks into the drain FIFO, pushes a descriptor for each
  burst, and the AXI master on ``clk_fab`` issues the bursts.
- The panel path writes the beat with its markers into the panel FIFO, from
  which the panel output register sends it on ``clk_pix``.

The register port on ``clk_cfg`` holds the settings, status and interrupt.
Settings cross to ``clk_core`` at frame boundaries, and events cross back.

::

   blender --> pixel_input --> color_converter --> chroma_decimator
                    |                                      |
                    v                                      v
               panel_fifo                            pixel_packer
                    |                                      |
                    v                                      v
               panel_output --> panel              write_buffer (8 banks)
                                                      |            |
                                                 drain_fifo  descriptor_fifo
                                                      |            |
                                                      v            v
                                  AXI <-- axi_write_master, burst_tracker

   register_port <--> settings_cdc, event_cdc <--> clk_core and clk_fab units

Levels
------

There is one level, timed flat. At about 36,000 cells and 13 macros a flat run
fits the machine (about 20 GB), and one clock tree per domain lets us
schedule offsets anywhere in that domain. No partition is hardened, so there
are no partition budgets and no timing across levels.

Clocks, modes and resets
------------------------

All four functional clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - clocks
     - reset
   * - ``clk_core``
     - 943 ps (833 ps in releases 2.0 and later)
     - SoC clock controller
     - input, converter, decimator, packer, write buffer and banks, write
       side of the three two-clock FIFOs
     - ``rst_core_n``
   * - ``clk_fab``
     - 1250 ps
     - memory NoC
     - read side of the drain and descriptor FIFOs, AXI master, burst
       tracker
     - ``rst_fab_n``
   * - ``clk_pix``
     - 3333 ps or longer
     - panel timing
     - read side of the panel FIFO, panel output
     - ``rst_pix_n``
   * - ``clk_cfg``
     - 5000 ps
     - register port
     - register port, register file, status, interrupt
     - ``rst_cfg_n``
   * - ``scan_clk``
     - 10 ns
     - tester
     - all flops and macros in scan shift
     -

There are two modes. In ``func`` (``scan_mode`` and ``scan_en`` low) each
domain runs on its own clock. In ``shift`` (both high) only ``scan_clk`` is
defined. Each functional clock passes a ``clock_mux`` that selects
``scan_clk`` while ``scan_mode`` is high, and the mux stands beside its
clock pin.

Each reset is active low and asserted asynchronously. It passes a
``reset_sync`` in its own domain, clocked by the muxed clock, which asserts
at once and releases on the second edge. All other flops use the
synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The minimum length of each reset is 4 cycles of its own
clock with every clock running (*Dipladenia-WB interface*, Resets), which
is 3.8 ns for ``rst_core_n`` (3.3 ns in releases 2.0 and later), 5 ns for
``rst_fab_n``, 13.3 ns for ``rst_pix_n`` at 300 MHz and 20 ns for
``rst_cfg_n``. Four cycles are enough because the synchronous flops see
the synchronized reset for at least four edges, and the work that a reset
starts in another domain is carried by the clear handshakes below, which do
not depend on how long the reset lasts.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``pixel_input``
     - ``clk_core``
     - port register, marker and geometry checks, frame settings, ready
       selection and the ``bl_ready`` flop, panel FIFO write
   * - ``color_converter``
     - ``clk_core``
     - 3x3 matrix with offsets for two pixels a cycle, rounding and clamp
   * - ``chroma_decimator``
     - ``clk_core``
     - 4:2:2 averaging of Cb and Cr for each pixel pair
   * - ``pixel_packer``
     - ``clk_core``
     - the five pixel formats and 128-bit word assembly, linear or tile order
   * - ``write_buffer``
     - ``clk_core``
     - eight ``bank_ram``, their input registers and the read select into
       the drain FIFO write register, with the queues between its parts
   * - ``frame_admission``
     - ``clk_core``
     - word reservation, drops, layout restarts, effective threshold and
       the room flag, in ``write_buffer``
   * - ``occupancy_counter``
     - ``clk_core``
     - free words and their margin over the threshold, in
       ``frame_admission``
   * - ``word_writer``
     - ``clk_core``
     - places packed words in the banks and commits whole segments, in
       ``write_buffer``
   * - ``drain_scheduler``
     - ``clk_core``
     - burst planning, bank reads, burst addresses and descriptors, in
       ``write_buffer``
   * - ``tile_sequencer``
     - ``clk_core``
     - slot sequence of the in-place transpose, one in the writer and one in
       the drain
   * - ``drain_fifo``
     - ``clk_core`` to ``clk_fab``
     - 64 beats of 256 bits in four ``regfile_64x64``, Gray pointers
   * - ``descriptor_fifo``
     - ``clk_core`` to ``clk_fab``
     - 16 burst descriptors in flops, Gray pointers
   * - ``link_clear``
     - ``clk_core`` and ``clk_fab``
     - clear handshake of the drain and descriptor FIFOs
   * - ``axi_write_master``
     - ``clk_fab``
     - AW issue, W stream, B handling
   * - ``burst_tracker``
     - ``clk_fab``
     - ``OUTSTANDING`` entries of valid and frame tag, AWID
       allocation, error and frame completion
   * - ``panel_fifo``
     - ``clk_core`` to ``clk_pix``
     - 128 beats of 64 bits in one ``regfile_128x64``, Gray pointers, with
       its clear handshake
   * - ``panel_output``
     - ``clk_pix``
     - output register and ``pn_valid``/``pn_ready``
   * - ``register_port``
     - ``clk_cfg``
     - four-phase handshake, register file, status, events and interrupt
   * - ``settings_cdc``
     - ``clk_cfg`` to ``clk_core``
     - settings handshake and the pending bank
   * - ``event_cdc``
     - ``clk_core`` or ``clk_fab`` to ``clk_cfg``
     - event handshake, one instance for each source domain

Each module is in a separate file named after it. SRAMs, clock gates and
synchronizers are only used through these wrappers:

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``bank_ram``
     - one ``fakeram_256x128``, its clock gated by the access enable
   * - ``regfile_64x64``, ``regfile_128x64``
     - one ``fakeregfile_*``, write and read clocks each gated by their own
       enable, write mask tied high
   * - ``clock_gate``
     - ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``
   * - ``clock_mux``
     - one AO22 stage and its select inverter, so that the clock path is a
       single known cell
   * - ``sync_cell``
     - two flops a bit, synchronous reset by the destination's reset
   * - ``reset_sync``
     - two flops with asynchronous reset

Two small modules are used in several units: ``flop_fifo`` (a queue in
flops) and ``gray_pointer`` (a FIFO pointer in binary and Gray code).

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - cycles
     - work
   * - port register
     - ``pixel_input``
     - 1
     - beat and markers, pending settings selected at a first beat
   * - beat register
     - ``pixel_input``
     - 1
     - geometry checks, frame settings, writeback flag, panel FIFO write
   * - conversion
     - ``color_converter``
     - 4
     - 18 products of 10-bit data and 12-bit coefficients, row sums,
       rounding with the offset, clamp (bypass runs the identity matrix)
   * - decimation
     - ``chroma_decimator``
     - 1
     - Cb and Cr averages of the pair, or pass
   * - packing
     - ``pixel_packer``
     - 1
     - pixel formats and the 128-bit word, which leaves with its last beat
       (2 beats a word at 32 bpp, 4 at 16 bpp)
   * - word queue
     - ``write_buffer``
     - 1 or more
     - 4 words, held while the drain reads the word's bank pair
   * - bank input
     - ``write_buffer``
     - 1
     - bank enable, address and data registers

A word is therefore written into its bank at the earliest 10 cycles after
the blender beat that completes it. The panel FIFO is written 2 cycles
after the beat is accepted. Each stage takes the settings of a frame as
that frame's first beat passes it, so the last beats of one frame and the
first of the next can be in the pipe together with different settings.

Write buffer
~~~~~~~~~~~~

The eight banks hold 2,048 words of 16 bytes. Word ``w`` lies in bank
``w mod 8`` at row ``w div 8``, so the 16 words of a burst cover all banks
twice, and each 32-byte drain beat reads two banks. Space is handed out in
segments of four words (64 bytes, one tile row, a quarter of a burst), 512
in all. A segment of a tile row holds four consecutive words, so it lies in
one half of the banks, and the drain reads any beat from one of four bank
pairs. The tile order therefore needs no reorder logic. It is all in the
addresses.

The write buffer is built from three parts joined by queues:

- ``frame_admission`` sees each beat as it leaves the pixel input. It
  reserves words, decides drops and layout restarts, and pushes one token
  for each word that the packer will deliver and one for each drop,
  restart or flush between them (token queue, 16 entries). It also marks
  the beats it keeps, and the converter carries the mark with each beat's
  word size, so the packer makes no word of a refused or cut frame and
  packs every kept word in its own frame's size (*Dipladenia-WB release
  2.6 change plan*).
- ``word_writer`` takes the packed words (word queue, 4 entries) in token
  order, writes them into the banks, commits whole segments and records
  where each frame ends (frame end queue, 8 entries).
- ``drain_scheduler`` takes one frame at a time from the frame queue and
  moves its bursts into the drain FIFO.

The drain has priority on the banks. A word whose bank pair is being read
waits in the word queue. Every bank input comes straight from a flop, and
the read data passes one AND-OR level (the pair select) into the drain FIFO
write register.

The drain starts a burst once all its words are committed and the drain
FIFO has room for 8 beats. It handles one burst at a time and pushes the
burst's descriptor in the cycle after the last beat enters the drain FIFO,
so the AXI side never sees a descriptor before its beats. A burst takes 13
cycles from start to descriptor, which is 20.9 GB/s, about 2.5 times the
pixel rate.

*Linear order.* Words are used as a ring in write order and freed in the
same order. A segment ends after four words or at the end of a line (a
16-bpp line can end in the middle of one). Each line is cut into bursts from
its start, the last one shorter where the line is not a multiple of
256 bytes.

*Tile order.* A band of four lines holds ``T = WIDTH/16`` tiles, and its
tiles complete only during the band's last line. Freeing whole 256-byte tile
slots would leave the next band's first line about 50 tiles short of space
at 1,920 pixels, because the drain is capped at 8.6 GB/s, so we use an
in-place transpose instead. The band has ``N = 4T`` segments. In write
order segment ``n = rT + t`` is row ``r`` of tile ``t``, and in drain order
the ``m``-th segment is row ``m mod 4`` of tile ``m div 4``, which is write
segment ``n(m) = (m mod 4) T + m div 4``.
Band ``k`` stores segment ``n`` at

- ``n * s_k mod (N - 1)`` for ``n < N - 1``, and
- ``N - 1`` for ``n = N - 1``,

with ``s_0 = 1`` and ``s_(k+1) = T * s_k mod (N - 1)``.

Because ``4T = 1 mod (N - 1)``, ``m T = (m div 4) 4T + (m mod 4) T`` is
congruent to ``n(m)``. The drain's ``m``-th read of band ``k`` is therefore
at ``n(m) s_k = m T s_k = m s_(k+1) mod (N - 1)``, which is where band
``k + 1`` writes its ``m``-th segment. The drain of band ``k`` computes its
addresses with the next band's stride, and the writer of the next band
follows it along the same address sequence, so each segment that the
drain frees is the next one that the writer needs. The map is a permutation
because ``T`` and ``4T - 1`` have no common factor. The last segment maps
to ``N - 1`` in both orders (``n(N-1) = N - 1``), and it must be kept there
because ``(N - 1) s mod (N - 1)`` is 0, the address of segment 0.

Both sequences are produced by ``tile_sequencer``, which adds the stride
to the slot modulo ``N - 1`` at each segment and keeps the slot reached at
segment ``T`` as the next band's stride. The writer's sequencer starts a
layout at stride 1 and the drain's at stride ``T``. The stride runs on
across frames of the same width and order. A frame with another width,
order or bits per pixel waits until the buffer is empty, and both
sequences then restart. At 1,920 pixels ``N`` is 480 segments (1,920
words), and the rest of the buffer is not used in tile order.

The drain starts on a band during its last line, as tiles complete, and
has freed about ``T`` segments when the next band begins. From then on it
runs at 8.6 GB/s against the writer's 8.48 GB/s, so it stays about ``T``
segments ahead throughout the band.

*Occupancy and ready.* ``occupancy_counter`` keeps the free words and,
beside them, the margin of free words over the frame's effective
threshold, both as 12-bit two-sided counters. The count starts at the full
space of the layout (all 2,048 words in linear order, the ``16 T`` words of
one band in tile order), so in tile order it counts only segments that the
drain has freed for the writer. It is carried across frames and loaded
again only when a new layout starts on an empty buffer. In each cycle a
beat that opens a word takes one, and the drain returns two for each beat
that it reads (counted a cycle later, which only errs on the safe side).
The room flag is the sign of the updated margin, computed in the same cycle
and registered, and ``bl_ready`` follows it one cycle later:

- the accepted beat is in the port register after the first edge,
- it reaches ``frame_admission`` and updates the count and the room flag at
  the second edge,
- ``bl_ready`` falls at the third edge.

``bl_ready`` therefore falls 3 cycles after the crossing beat, one inside
the bound of 4. The update and the sign test form a one-cycle loop. The
room flag is also held low while a layout restart waits for the buffer to
empty and while the frame queue has no entry for the first beats that can
still arrive (*Dipladenia-WB release 2.4 change plan*). Between frames it
asks only for 4 free words. A frame with the panel live is refused while a
restart waits, because its beats cannot be held behind it.

The effective threshold is clamped at each frame's first beat
(*Dipladenia-WB interface*, Ready). The bounds follow from the loop:

- The lower bound of 3 words covers the skid. The crossing beat leaves at
  least ``threshold - 1`` free words, and the 4 beats that may follow open
  at most 2 words at 32 bpp.
- The upper bound in linear order is 2,048 less one burst (16 words), so
  that the first burst of an empty buffer completes and the drain can
  start.
- In tile order the upper bound is ``4T - 4``. Three lines of a band take
  ``12 T`` of the ``16 T`` words, and the first tile row of the fourth line
  leaves ``4T - 4``. That row completes a tile, which the drain can then
  free.
- With the threshold between 1 and 2,048 and at most 2,048 free words,
  free words minus threshold lies between -2,048 and 2,047, so it fits 12
  bits signed. A changed threshold rebases the count by the difference.

*Drop.* Writeback of a frame stops when one of its beats opens a word and
finds no free word (only possible with the panel live), on a geometry
error, or on a clear after a reset on the AXI side. The writer then goes
back to the last committed segment, the words of the open segment are
returned, and a partly filled word is never delivered, so an idle buffer
counts its full space again. Complete segments still drain. In tile order
the complete tiles of the band are drained, the partial band is discarded,
and the tile layout restarts from an empty buffer. A frame that starts
before that is dropped.

*Frame queue.* A queue of five entries (four in releases 1.0 to 2.4)
holds the drain settings of each frame in the buffer (base, pitch, width,
order, bits per pixel, AXI attributes, frame tag and layout epoch). An
entry is written at the frame's first beat and read when the drain starts
on that frame, so each frame's bursts use its own base even when several
short frames wait behind a stalled AXI side. A frame with the panel live
finds the queue full at four, and the fifth entry is kept for a frame with
the panel off whose first beat comes before ``bl_ready`` follows the write
buffer (*Dipladenia-WB release 2.5 change plan*). The epoch holds the drain
at a frame of a new layout until the writer has restarted on the empty
buffer.

Drain and AXI side
~~~~~~~~~~~~~~~~~~

A descriptor holds the burst address (bits 39 to 8), beats less one, a
3-bit frame tag, a last-burst flag and the AXI attributes. The descriptor
FIFO holds 16 of them in flops. The drain FIFO has two output registers and
one read in flight, because the macro gives its data a cycle after the
read, so the AXI side takes a beat every cycle from registers.

The AXI master takes the next descriptor and issues its AW only when the
drain FIFO holds all of the burst's beats beyond those owed to bursts
already issued, so an issued burst is never short of data. Issued bursts
wait for their W beats in a queue of 8, and W beats follow AW order at one
beat a cycle behind a skid register, so ``axi_wready`` reaches only data
registers. The burst tracker gives each burst the lowest free entry as its
AWID (a prefix OR and an encoder from flops) and frees it on B. A response
other than OKAY raises the AXI error event. A frame is done once its last
burst has been issued and all bursts of its tag have had their responses,
and no burst of a new frame with the same tag is issued before that.

Panel side
~~~~~~~~~~

``pixel_input`` writes each accepted beat of a frame with the panel enabled
into the panel FIFO as 64 bits: two pixels and the two markers. The panel
output register holds a beat and its markers until ``pn_ready``. The
panel FIFO's room flag stays high while at least 6 entries are free, which
covers the beats still on their way when it falls (its register, the
``bl_ready`` flop, the port register and the FIFO write stage). With the
panel live the blender is therefore held at the panel's rate, and the
write buffer never holds the panel. The panel FIFO has the same output
registers as the drain FIFO, so the panel can take a beat every
``clk_pix`` cycle.

Settings and events
~~~~~~~~~~~~~~~~~~~

Settings use a level request and acknowledge between ``clk_cfg`` and
``clk_core``:

1. A write of 1 to UPDATE copies the software set into a transfer copy,
   raises the request and sets UPDATE_PENDING.
2. The transfer copy stays still while the request is high, so its bits
   cross without synchronizers and are qualified by the synchronized
   request. It has no reset, so that a lone ``rst_cfg_n`` cannot change a
   set that ``clk_core`` may be sampling.
3. ``clk_core`` copies the set into a pending bank and marks it valid.
4. The next frame's first beat takes the pending bank as the frame's
   settings. Only then is the acknowledge raised.
5. ``clk_cfg`` drops the request on the acknowledge, and ``clk_core`` drops
   the acknowledge when the request has fallen. UPDATE_PENDING is the
   request or the synchronized acknowledge.

Because both sides exchange levels, a lone reset of either side leaves
nothing that looks like a new request. After a lone ``rst_cfg_n`` a set
already in the pending bank is still applied. After a lone ``rst_core_n``
the pending and active banks are cleared, and a request that is still high
is taken again from the unchanged transfer copy.

Events use the same scheme in the other direction, one ``event_cdc`` for
``clk_core`` (frame dropped, geometry error) and one for ``clk_fab`` (frame
done, AXI error, frame dropped). The source side ORs event pulses into a
pending vector and, when idle, moves it into a held copy and raises the
request. ``clk_cfg`` ORs the held copy into EVENTS when it sees the
request and raises the acknowledge. A source that comes out of reset waits
two cycles before it trusts the synchronized acknowledge, since the
register side may still hold it high. No reset can make an event that did
not happen.

Clear handshakes
~~~~~~~~~~~~~~~~

The two-clock FIFOs are cleared by a handshake, never by two independent
synchronizers:

- A side in reset asks the other side to clear.
- The other side first finishes what it has committed, then clears and
  acknowledges.
- The side that was reset accepts nothing until the acknowledge returns.
- The Gray pointers have no reset. The read side zeroes its pointers
  before it acknowledges, and the write side zeroes its pointers once it
  sees the acknowledge and drops the request two cycles later. The read
  side does not use the write pointer until the request has dropped, so no
  side samples a pointer that jumps.

``link_clear`` runs this between ``clk_core`` and ``clk_fab`` for the drain
and descriptor FIFOs. The write side always carries the request. A read
side that is reset raises a want signal, and the write side answers it with
a request. At power-up, with all resets asserted, the same handshake zeroes
the pointers. After a lone ``rst_core_n`` the AXI side issues no
new burst, sends the W beats of the bursts that it has issued (all their
beats are in the FIFO) and waits for their responses before it clears.
After a lone ``rst_fab_n`` the write buffer stops the frame in progress,
empties, and restarts its count at full space. The panel FIFO uses a second
``link_clear`` between ``clk_core`` and ``clk_pix``, in which the panel side
sends the beat that it holds before it clears, and the room flag stays low
until the clear is done.

Sizes and margins
-----------------

Budgets are taken at SS with setup uncertainty of 3% of each period, hold
uncertainty of 10 ps, 5% derates early and late, and 10% on the
typical-only SRAM views.

*Throughput and OUTSTANDING.* Two 32-bpp pixels a cycle at 1.06 GHz are
8.48 GB/s. With ``OUTSTANDING`` bursts of 256 bytes in flight and 0.95 us
from AW to B, the AXI side sustains ``OUTSTANDING x 256 B / 0.95 us``,
which is 8.6 GB/s at 32 and half that at 16. ``OUTSTANDING`` is therefore
32 or more. The first synthesis at 32 gave 31,845 cells and about 34,400
placed, well short of the 50,000 cells that the Dipladenia-WB requirements
estimate, so we set it to 48, its accepted maximum (12.9 GB/s in flight).
AWID (6 bits) allows that.

*Cell count.* With every unit at full size and ``OUTSTANDING`` at 48, the
block places 36,333 cells from 30,475 synthesized (runs R8 and R9, and
36,351 in R6 and R7). The planned size is therefore about 36,000 cells as
placed. The 50,000 cells are the estimate of the Dipladenia-WB
requirements, and no logic is added or removed to reach them. The clock
trees, hold buffers, timing repair and scan port gates of the layout add
5,858 cells net.

The synthesized cells go to the top-level units as below. The table is the
unit section of the synthesis report (``cell_count.txt``) for the netlist
of run R7, with the cell areas from the kit's LEF. Registers, clock gates
and macros keep their unit's instance name in the flat netlist. Every other
gate is counted with the unit that takes most of its outputs, or, where it
drives only ports, with the unit that drives it.

.. list-table:: Synthesized standard cells by unit, run R7
   :header-rows: 1

   * - unit
     - cells
     - share
     - registers
     - macros
     - cell area (um2)
   * - ``u_color_converter``
     - 8,615
     - 28.3%
     - 1,214
     -
     - 1,222.1
   * - ``u_write_buffer``
     - 7,944
     - 26.1%
     - 2,029
     - 8
     - 1,208.3
   * - ``u_axi_write_master`` (with ``burst_tracker``)
     - 4,050
     - 13.3%
     - 948
     -
     - 591.2
   * - ``u_drain_fifo``
     - 2,054
     - 6.7%
     - 571
     - 4
     - 298.1
   * - ``u_descriptor_fifo``
     - 1,954
     - 6.4%
     - 856
     -
     - 384.4
   * - ``u_pixel_input``
     - 1,380
     - 4.5%
     - 464
     -
     - 218.4
   * - ``u_settings_cdc``
     - 1,359
     - 4.5%
     - 492
     -
     - 219.0
   * - ``u_register_port``
     - 1,072
     - 3.5%
     - 286
     -
     - 154.8
   * - ``u_panel_fifo``
     - 839
     - 2.8%
     - 212
     - 1
     - 116.7
   * - ``u_pixel_packer``
     - 540
     - 1.8%
     - 136
     -
     - 82.9
   * - ``u_chroma_decimator``
     - 245
     - 0.8%
     - 66
     -
     - 37.1
   * - ``u_panel_output``
     - 193
     - 0.6%
     - 63
     -
     - 28.7
   * - ``u_core_event_cdc``, ``u_fab_event_cdc``
     - 124
     - 0.4%
     - 41
     -
     - 19.0
   * - ``u_link_clear``
     - 62
     - 0.2%
     - 20
     -
     - 9.6
   * - four ``clock_mux`` and four ``reset_sync``
     - 20
     - 0.1%
     - 8
     -
     - 4.0
   * - top level (tie cell and buffers of the constant outputs)
     - 24
     - 0.1%
     -
     -
     - 1.7
   * - total
     - 30,475
     - 100%
     - 7,406
     - 13
     - 4,596.1

*Drain FIFO.* 64 beats of 32 bytes are 2 KB, or 8 bursts. The AW waits for
a whole burst in the FIFO, so the FIFO must hold the burst being sent on W
and the next ones being filled. The pointer round trip across the two
clocks is about 3 cycles of each clock (about 7 ns), which is about 2 beats
at the pixel rate, so 8 bursts leave ample room. The W side drains at up to
25.6 GB/s, three times the pixel rate.

*Panel FIFO.* 128 beats of 64 bits, one macro. With the panel live the
blender runs at the panel's rate (one beat a ``clk_pix`` cycle), and the
FIFO only has to cover the skid, the port register and the pointer delay
back to ``clk_core``, well under 10 beats. The rest absorbs the blender's
bursts, 128 beats being about 0.43 us at 300 MHz.

*Blender port timing.* The blender leaves us 35% of the period counted from
our ``clk_core`` pin (615 ps of the 943 ps used outside). For ``bl_ready``:

- 943 - 615 - 28 (uncertainty) = 300 ps, or 285 ps after the 5% derate.
- Clock to Q of an SDFHx1 at SS (about 70 ps) and the output buffer (about
  40 ps) leave 175 ps of insertion delay at the port flops.
- An LVT tree with the mux in series has a mean near 340 ps, and the
  largest allowed offset (150 ps) would leave the port flops at 190 ps. We
  therefore build the ``clk_core`` tree of SLVT buffers, planned at a mean
  of 280 ps or less, and clock the port flops about 140 ps early, which
  leaves about 35 ps.
- The same early clock helps the inputs' hold. With a minimum input delay
  of 0 from the pin, each ``bl_*`` input path needs at least the port
  flops' insertion delay plus 10 ps, so the early group roughly halves the
  hold buffering on 63 inputs.

*Bank read.* The plan first clocked the bank pins about 120 ps early, which
gives the read path 943 + 120 - 28 = 1035 ps for the access (218 ps, 240 ps
with the 10% SRAM derate), the wire from the bank to the drain FIFO write
register, the pair select and the setup. The RTL registers the pair select,
so the logic is one AND-OR level, and the first routed layout had over
430 ps of setup slack on the read path even without the offset. The banks
are therefore clocked 70 ps early, for the bank inputs' hold (see
*Dipladenia-WB clock plan*).

The bank inputs lose the same 70 ps and have 943 - 70 - 28 = 845 ps, less
the macro setup of 50 ps. Each bank's enable and address registers are
placed in its pin channel. The write data register is one 128-bit register
shared by all eight banks (the writer writes one bank a cycle), so it is
placed near the middle of the row and buffered to each channel, which the
845 ps allows. The early clock also works for the banks' input hold of
50 ps, which would otherwise take several hold buffers on each of the 138
inputs of a bank. These figures rest on the typical-only SRAM views and
are estimates.

*Macro power and IR drop.* The static drop limit is 2% a rail, 14 mV at TT.
The analysis adds 4 mW to each bank and 1.5 mW to each two-clock macro,
39.5 mW in all, to the macros' Liberty power of 1.345 pJ a clock edge
(2.69 pJ a cycle):

.. list-table::
   :header-rows: 1

   * - macros
     - adder
     - Liberty, clocks free-running
     - Liberty, clocks gated at the pixel rate
   * - 8 banks at 1.06 GHz
     - 32 mW
     - 22.8 mW
     - 2.9 mW (each bank clocked one cycle in 8)
   * - 4 drain regfiles, 1.06 GHz write and 0.8 GHz read
     - 6 mW
     - 20.0 mW
     - 5.7 mW (265 M beats/s each side)
   * - panel regfile, 1.06 GHz write and 0.3 GHz read
     - 1.5 mW
     - 3.7 mW
     - 1.6 mW (panel rate)
   * - total
     - 39.5 mW
     - 46.5 mW
     - 10.2 mW

Gating each bank clock by its access and each regfile side by its enable
brings the macros from about 86 mW to about 50 mW. The grid is sized for
the gated figure plus the cells' power from the workload, and we report
both parts of macro power. At 0.7 V the macros alone draw about 70 mA, so
the grid from the M9 pins to the macro pins must stay under about 0.2 ohm
before the cells' current is added. These are estimates from the
typical-only SRAM views.

*Floorplan area.* The macros take 12,453 um2 (8 x 16.72 x 84, 4 x 8.36 x
28 and 8.36 x 33.6). With about 6,500 um2 of cells at 54% utilization the
core is 35,098 um2, which at 3:2 gives about 230 x 153 um. The cell area is
an estimate until the first synthesis, and the outline is updated from it.

Floorplan
---------

The outline is a 3:2 rectangle with its long edges north and south.

::

   north: AXI pins, clk_fab (M5)
   +------------------------------------------------------------------+
   |               AXI master, burst tracker, descriptor FIFO          |
   |            [rf|ch|rf]  [rf|ch|rf]  drain FIFO          [panel   |
   | blender     pair select, FIFO write register            FIFO]    |
   | pins    [B0|ch|B1] [B2|ch|B3] [B4|ch|B5] [B6|ch|B7]      panel   |
   | (M4)    input, converter, packer in the west strip    output     |
   |         and beside the bank row                       pins (M4)  |
   |               register port, settings, scan                      |
   +------------------------------------------------------------------+
   south: register port, scan, clk_cfg, scan_clk (M5)

- The eight banks (16.72 x 84 um, pins along one long edge on M4) stand in
  one row in mirrored pairs, pin edges facing a shared channel of about
  15 um. The channel holds the enable and address registers of its two
  banks and takes their 540 or so pin connections.
- Four pairs and their channels are about 194 um wide, which leaves about
  18 um a side. The input pipeline therefore spreads from the west strip
  into the bands above and below the row.
- The row sits south of centre, above a band of about 17 um for the
  register port and scan logic, so that the wide drain path north of it has
  room.
- The four drain regfiles stand north of the banks in two mirrored pairs,
  about 13 um above the row, with the pair select and the drain FIFO write
  register between. The AXI master lies between them and the north pins.
- The panel regfile stands at the east edge level with the drain FIFO, its
  pins facing west, beside the ``clk_pix`` logic.
- Pins are placed by script from the port names, each interface centred on
  its edge with its clock pin in the middle of the group. West and east
  pins are on M4, north and south pins on M5.
- ``scan_clk`` stands apart at the west end of the south edge, the point of
  that edge nearest the ``clk_core`` mux. In scan shift it feeds every tree
  through its mux, and the ``clk_core`` tree is the deepest, so its branch
  is made the shortest.
- Signals use M1 to M7. Power uses M1 and M2 rails, M5 and M6 straps across
  the core and over the macros to their M4 supply pins, M7 straps, and an
  M8 and M9 mesh that carries the block's VDD and VSS pins on M9.
- From release 1.2 the core also holds 62 groups of spare cells for
  metal-only fixes, placed by region from the bank row
  (*Dipladenia-WB release 1.2 plan*). Release 1.3 uses two of them
  (*Dipladenia-WB release 1.3 change plan*).

Clock plan
----------

Each clock has one tree, built from its ``clock_mux`` output. Insertion is
at most 350 ps in each domain, and skew at most 80 ps outside the
scheduled groups. Each scheduled offset is at most 150 ps, has a written
reason, and is met within 20 ps in the routed tree.

Three groups of ``clk_core`` sinks are planned:

- bank clock pins, 70 ps early, for the bank inputs' hold
- blender port flops, about 140 ps early from the measured mean, for the
  ``bl_ready`` budget above
- the occupancy loop flops (count, margin, room flag), left on the main
  tree because the loop had 96 ps of setup slack

The ``clk_core`` tree uses SLVT buffers and is planned at a mean insertion
of 300 ps or less by the placement estimate, which reads about 25 ps more
than the routed tree. Other trees use LVT. The groups, their offsets and
the achieved latencies are kept in *Dipladenia-WB clock plan*.

In scan shift each mux takes ``scan_clk`` through a buffer of its own beside
the ``scan_clk`` pin. The branches to the ``clk_fab``, ``clk_pix`` and
``clk_cfg`` muxes run along the core's edge with a repeater every 65 um.
Shift adds about 40 ps to the ``clk_core`` tree, the length of its branch,
and the last stage delays the other branches to the latest tree's mean, so
that the functional paths between trees, which stay timed for hold in scan
shift, see trees that arrive together.

Vt and area
~~~~~~~~~~~

LVT is the base flavour, SLVT is used where timing needs it and for the
``clk_core`` tree, and SLVT cells are at most 28% of all cells. Hold
buffers take at most 10% of the standard-cell area.

Scan
----

- Flops are swapped to SDFH cells after the floorplan and stitched by
  location after global placement into eight chains on ``scan_in[7:0]`` and
  ``scan_out[7:0]``.
- Chains are split by domain in proportion to each domain's flop count. A
  chain stays within one functional clock tree, with a lockup latch where
  it must cross.
- Reset synchronizer flops are not on chains, and no chain ends on the
  first stage of a synchronizer.
- Clock gates take ``scan_en`` as their test enable, so the gated macro
  clocks run in shift.
- SDFHx1 has only an inverted output, so a chain inverts at each stage. The
  scan shift simulation accounts for each chain's parity.
- Spare flops (release 1.2) are on no chain until a fix puts them to use.

Verification
------------

This plan, *Dipladenia-WB interface* and a SystemVerilog reference model
come before the RTL. The model produces the expected memory image and panel
stream, bit exact for conversion, packing, linear and tile addresses.

The self-checking testbench is written from the interface specification by
someone other than the RTL's authors. It checks AXI writes against the
model's memory image, the panel stream against the input, the register
port, status and interrupt. Assertions are on in all runs: the AXI rules
(stable valid and payload, 4 KB, W count and WLAST, W after AW, at most
``OUTSTANDING`` bursts, no AWID reused before its B), the 4-cycle ready
bound with the panel off, panel stream order, the register handshake timing
and no unknown control output after reset.

.. list-table::
   :header-rows: 1

   * - bench run
     - covers
   * - ``test=workload``
     - sustained linear ARGB8888 at 1,920 pixels, panel off, 0.95 us write
       latency. It prints ``FIGURE pixels_per_cycle`` (goal at least 1.99)
       and gives the activity for power.
   * - ``test=formats``
     - all formats in linear order and the 32-bpp formats in tile order,
       conversion on and off, multi-band tile frames at 1,920 and 64 pixels
   * - ``test=drops``
     - panel live with AXI stalled past the buffer, repeated drops in both
       orders, a mid-band tile drop, then the idle count at full space
   * - ``test=reset_alone``
     - each reset alone in mid-traffic, with an access on its port in the
       first cycle after it
   * - ``test=reset_all``
     - all resets together at their minimum length from a random start
   * - ``test=reset_sweep``
     - resets at each beat of a burst and at each cycle of a transfer
       between clocks
   * - ``test=registers``
     - reset values, clamps, UPDATE_PENDING, events and interrupt, lone
       register and core resets after an UPDATE, geometry errors
   * - ``test=axi_errors``
     - error responses, B stalls, tile order at 1.0 us latency, panel off
       and live
   * - ``test=threshold``
     - thresholds at and beyond both bounds in both orders
   * - ``test=tile_change``
     - back-to-back tile frames and changes of width and order, panel off
       and live
   * - ``test=settings``
     - short frames each with its own base while AXI stalls, frames
       alternating settings, UPDATE racing the frame start

All runs together stay under 40 s in Verilator.

Our own scripts cover what sign-off does not measure:

- a scan shift simulation through each chain of the routed netlist
- a short four-state simulation in which no control output is unknown after
  reset
- the clock-plan script, which reports insertion, skew and each scheduled
  group's latency against its plan, and clock slew where the constraints
  limit it
- the Vt mix, hold-buffer area and utilization of the routed layout
- the synthesized and placed cell counts, recorded in the run table
  against the planned 36,000
- the floorplan check in CI, which holds the placed design and the flow's
  settings to the floorplan and scan targets

RTL freeze
----------

The RTL is frozen at commit 0f8dcc4, the RTL of the signed-off layout. A
later RTL change needs a reason from a report, a review or a failing test,
and is recorded in the run table with the layout that follows it.

Release 1.1 changes the RTL as a functional ECO. The frozen RTL, testbench
and design description stay as they are, and the change stands as patches
in ``eco/`` (*Dipladenia-WB release 1.1 change plan*).
