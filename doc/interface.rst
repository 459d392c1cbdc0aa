Dipladenia-WB interface
=======================

Dipladenia-WB takes two blended pixels per ``clk_core`` cycle, converts and
packs them, and writes them to memory over an AXI4 write master, while the
same beats go on to the panel. This note gives what is seen at the ports and
in the registers, which is what the testbench checks. The internal design is
in the Dipladenia-WB block plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - pixel clock domain, 943 ps (833 ps in releases 2.0 and later); reset active low
   * - ``clk_fab``, ``rst_fab_n``
     - in
     -
     - AXI clock, 1250 ps; reset active low
   * - ``clk_pix``, ``rst_pix_n``
     - in
     -
     - panel clock, up to 300 MHz; reset active low
   * - ``clk_cfg``, ``rst_cfg_n``
     - in
     -
     - register port clock, 5 ns; reset active low
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 10 ns
   * - ``bl_valid``, ``bl_ready``
     - in, out
     - ``clk_core``
     - blender stream handshake; ``bl_ready`` comes straight from a flop
   * - ``bl_pixel[59:0]``
     - in
     - ``clk_core``
     - pixel 0 in [29:0], pixel 1 in [59:30], each R[29:20] G[19:10] B[9:0]
   * - ``bl_sof``, ``bl_eol``
     - in
     - ``clk_core``
     - first beat of a frame, last beat of a line
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - out; ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bid``,
       ``axi_bresp`` in
     - ``clk_fab``
     - AXI4 write channels, 40-bit address, 256-bit data, 6-bit ID
   * - ``pn_valid``, ``pn_ready``
     - out, in
     - ``clk_pix``
     - panel stream handshake
   * - ``pn_pixel[59:0]``, ``pn_sof``, ``pn_eol``
     - out
     - ``clk_pix``
     - the accepted blender beats, unchanged
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - ``clk_cfg``
     - four-phase register handshake
   * - ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - ``clk_cfg``
     - access type, byte address, write data
   * - ``cfg_rdata[31:0]``
     - out
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``cfg_irq``
     - out
     - ``clk_cfg``
     - interrupt, high while an enabled event bit is set
   * - ``scan_mode``, ``scan_en``
     - in
     - static, ``scan_clk``
     - test mode (every flop on ``scan_clk``) and shift enable; 0 in use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``scan_clk``
     - eight scan chains

A stream beat moves in a cycle in which valid and ready are both high. Once
the block raises ``pn_valid`` it holds it and the beat until ``pn_ready``.
On AXI the block keeps the AXI4 rules: a valid once raised is held with its
payload until ready.

Blender stream
--------------

Frames and lines
~~~~~~~~~~~~~~~~

A frame has ``HEIGHT`` lines of ``WIDTH`` pixels, so ``WIDTH/2`` beats a line.
``bl_sof`` is set on the first beat of a frame and ``bl_eol`` on the last beat
of every line. The block checks every accepted beat against the settings of
the frame in progress, and raises ``GEOMETRY_ERROR`` when:

- ``bl_eol`` is set on a beat that is not the last of its line, or clear on
  one that is;
- ``bl_sof`` is set on a beat that is not the first after a complete frame
  (the frame in progress is then cut, and the ``bl_sof`` beat starts a new
  frame);
- a beat without ``bl_sof`` arrives after the last line of a frame or before
  the first frame.

After a geometry error the writeback of the frame in progress stops before
the beat with the error, as for a drop (below), and the block waits for the
next ``bl_sof``. A frame with writeback off raises no ``FRAME_DROPPED``.
Beats that follow a ``bl_eol`` error before the next ``bl_sof`` raise no
further ``GEOMETRY_ERROR``. The panel still receives every accepted beat
with its markers as they came.

Ready
~~~~~

``bl_ready`` is low while ``rst_core_n`` is asserted and after it until the
clears that the reset starts have ended (the drain link's, once the AXI side
has finished the bursts it issues, and the panel FIFO's). Those clears also
wait for a ``rst_fab_n`` or ``rst_pix_n`` that is held at the time.
``bl_ready`` then rises some 20 ns after ``rst_fab_n`` ends, or 30 to 50 ns
after ``rst_pix_n`` ends at 300 MHz (longer at a slower panel clock). A clear
that ``rst_fab_n`` or ``rst_pix_n`` starts once the core reset's own clears
have ended does not hold ``bl_ready`` (see Resets), except from release
2.3 (Panel clear hold, below). Otherwise it follows the settings of the frame in
progress:

.. list-table::
   :header-rows: 1

   * - panel enable
     - writeback enable
     - ``bl_ready`` follows
   * - 1
     - any
     - room in the panel FIFO only
   * - 0
     - 1
     - room in the write buffer
   * - 0
     - 0
     - always high; beats are accepted and discarded

The selection is made from the beat in the input register, one cycle
behind the port. So the beat whose handshake falls in the cycle after a
first beat that takes another set is handed over under the previous frame's
selection. A frame with the panel live that follows a frame with the panel
off and writeback on can wait one cycle at its second beat while the write
buffer's flag is low.

Panel clear hold
~~~~~~~~~~~~~~~~

From release 2.3, no frame for the panel starts while the panel FIFO
clears. The FIFO's write side raises its clear request at most one
``clk_pix`` cycle and four ``clk_core`` cycles after ``rst_pix_n`` is
asserted, or at ``rst_core_n``, and discards every write from the first
``clk_core`` cycle in which the request is high until it falls, whoever
started the clear. Cycles below are ``clk_core`` cycles, and a beat's
handshake falls in the cycle in which ``bl_valid`` and ``bl_ready`` are both
high. From release 2.3:

- ``bl_ready`` is low from the second cycle of the request to the first
  cycle after it falls while the active set or a pending set that has
  reached ``clk_core`` has the panel on. The hold stalls every beat in that
  case, not only the next first beat, and it comes on top of the table
  above. With the panel off in both sets, writeback goes on through the
  clear as before. With a panel-on set pending, writeback stalls for as
  long as the clear lasts, so for as long as ``rst_pix_n`` is held.
- A first beat whose handshake falls in the cycle before the request or in
  any cycle of it but the last does not take a pending set that has the
  panel on. The frame runs with the active set, and the pending set stays
  pending for the first frame start after the clear. In the request's
  second cycle and later such a handshake happens only in the cycle in which
  the set reaches ``clk_core`` or in the cycle before, because ``bl_ready``
  was decided before the set was seen.
- So the panel receives every accepted beat of a frame whose set (the
  pending set that its first beat takes, or else the active set) has the
  panel on and whose first beat's handshake falls in the second cycle of
  the request or later, ``bl_sof`` first.
- A frame whose first beat's handshake falls in the first cycle of the
  request or earlier is in progress when the clear starts. As in every
  release, ``rst_pix_n`` cuts it: the beats that the panel FIFO holds and
  those whose handshakes fall up to the first cycle of the request are
  discarded, the hold then stalls the rest, and the panel receives the rest
  of the frame after the clear, from a beat without ``bl_sof``.

Releases 1.0 to 2.2 have no such hold: a frame whose pending set turns the
panel on while the clear is under way is accepted with the settings of the
frame before it, and can lose its first beats, ``bl_sof`` included, at the
panel (Resets).

With the panel off, ``bl_ready`` falls at most 4 cycles after the accepted
beat that takes the write buffer's free count below the frame's ready
threshold, so the blender may present at most 4 more beats after that. The
free count is in 16-byte words: a beat reserves a word when it opens one
(every second beat at 32 bpp, every fourth at 16 bpp), and the drain returns
two words for each 32-byte beat that it moves out of the buffer into the
drain FIFO. The count starts at 2,048 in linear order and at ``16 T`` in
tile order (``T = WIDTH/16`` tiles a band), and it is carried across frames.
It is only restarted when the buffer is empty.

The threshold register holds 1 to 2,048. Each frame uses an effective
threshold, clamped at its first beat to at least 3 words and at most 2,032 in
linear order, or ``4 T - 4`` in tile order. These bounds keep room for the 4
beats that follow the crossing beat, and let at least one burst (linear) or
one tile (tile order) complete before the count can fall below the
threshold.

The write buffer keeps the settings of up to five frames that have data in
it (the frame queue). A frame whose width, order or bits per pixel differ
from those of the last frame that the write buffer took (frames with
writeback off and frames dropped at their first beat are not taken) must
wait until the buffer is empty, since the free count restarts only then.
With the panel off, such a frame's first beat is accepted, and ``bl_ready``
falls within 4 cycles of it and stays low until the buffer is empty. A
first beat with the panel off that finds no free word is taken in the same
way, and its frame waits for the empty buffer. While such a frame waits, a
first beat with the panel live is refused (Drop), because its beats cannot
be held. A frame of another layout whose first beat finds the buffer
already empty waits for nothing, and the frames that follow it are taken
as usual. Release 2.6 also refuses a first beat with the panel live that
comes while such a restart is still being done, up to two cycles after the
first beat that started it.

A frame leaves the queue when the write buffer starts to drain it. With
the panel off and writeback on, ``bl_ready`` falls at most 3 cycles after
the handshake of a first beat that brings the queue to two frames. While the
queue holds two or three frames, ``bl_ready`` is then high at most one cycle
in three, and one cycle in three when nothing else holds it. While the
queue holds four or more it is low, unless first beats are being dropped
for a tile-order cut or a clear that the AXI side asked for (Drop). So a
first beat whose handshake falls while ``bl_ready`` follows the write buffer
always finds an entry.

Two first beats can come while ``bl_ready`` still follows the panel FIFO,
or is high for a frame with writeback off: one that takes a set with
writeback on and the panel off after a frame with the panel on or writeback
off, and one whose handshake falls in the next cycle. A frame with the panel
live finds the queue full at four frames, so the fifth entry is kept for
them. When both are first beats, the second cuts the frame of the first,
which is dropped for that geometry error and, with four frames queued,
takes no entry. With the panel off, no frame is lost for the queue or the
buffer.

In releases 1.0 to 2.4, the frame queue has four entries, and a first beat
with the panel off that finds it full or no free word is refused and its
frame dropped. In releases 1.0 to 2.3 that can also happen to a first beat
whose handshake falls in the 3 cycles before ``bl_ready`` falls, after a
frame cut short has taken the last entry.

Drop
~~~~

With the panel live the blender is never held for the write buffer, beyond
the one cycle at a frame's second beat that Ready states. A beat
that finds no room in the write buffer stops the writeback of its frame:

- the complete 64-byte segments already in the buffer are still written to
  memory, in order, and nothing after them;
- ``FRAME_DROPPED`` is raised, at most once for the frame whatever stops
  it, and ``FRAME_DONE`` is not raised for that frame;
- writeback starts again at the next frame's first beat.

The same happens to a frame cut by a geometry error, to a frame whose first
beat finds the frame queue full, no free word, the buffer holding a frame
of another layout or a frame that waits for the empty buffer (Ready) while
the panel is live, to a tile-order frame whose
format has 16 bits per pixel or whose height is not a multiple of 4
(dropped at its first beat, nothing written), and to a frame cut by a reset
(see Resets, Frames cut by a core reset).

In tile order a drop leaves a band incomplete. The block writes the tiles of
that band that are complete, discards the rest, and restarts its tile layout
from an empty buffer. A frame whose first beat arrives before that has
finished is dropped too.

Pixel processing
----------------

Conversion
~~~~~~~~~~

With ``CONVERT_ENABLE`` set, each pixel ``x = (R, G, B)`` becomes
``y = (y0, y1, y2)``::

   s_r = C[r][0]*R + C[r][1]*G + C[r][2]*B          (signed, exact)
   y_r = clamp(((s_r + 512) >>> 10) + OFFSET[r], 0, 1023)

The coefficients are 12-bit two's complement with 10 fraction bits (-2.0 to
1.999), the offsets 12-bit two's complement in output units, and ``>>>`` is
an arithmetic shift. With ``CONVERT_ENABLE`` clear, ``y = x``. The channels
are kept in the pixel's order: ``y0`` in [29:20], ``y1`` in [19:10], ``y2``
in [9:0]. For YCbCr output the matrix is programmed so that ``y0`` is Y,
``y1`` is Cb and ``y2`` is Cr.

Formats
~~~~~~~

``v[9:2]`` is the upper 8 bits of a 10-bit channel (truncation). Memory is
little-endian, and pixel ``i`` of a line lies at byte ``i * bpp / 8``.

.. list-table::
   :header-rows: 1

   * - FORMAT
     - name
     - bpp
     - pixel word, MSB first
   * - 0
     - ARGB8888
     - 32
     - ``{8'hFF, y0[9:2], y1[9:2], y2[9:2]}``
   * - 1
     - RGB101010 (ARGB2101010)
     - 32
     - ``{2'b11, y0, y1, y2}``
   * - 2
     - RGB565
     - 16
     - ``{y0[9:5], y1[9:4], y2[9:5]}``
   * - 3
     - YCbCr 4:4:4, 8 bit
     - 32
     - ``{8'hFF, y2[9:2], y1[9:2], y0[9:2]}`` (bytes Y, Cb, Cr, A)
   * - 4
     - YCbCr 4:2:2 (YUYV)
     - 16
     - one 32-bit word for the pixel pair:
       ``{cr[9:2], p1.y0[9:2], cb[9:2], p0.y0[9:2]}``

In 4:2:2 the chroma of the pair is decimated: ``cb = (p0.y1 + p1.y1 + 1) >>
1`` and ``cr = (p0.y2 + p1.y2 + 1) >> 1``, taken from the beat's two pixels.
FORMAT values 5 to 7 are not stored (see the register table).

Addresses
~~~~~~~~~

The frame starts at ``BASE`` (a multiple of 256 bytes). ``PITCH`` is a
multiple of 256 bytes.

- Linear order: line ``L`` starts at ``BASE + L * PITCH`` and holds
  ``WIDTH * bpp / 8`` bytes. It is written in bursts of 256 bytes from the
  line start, the last burst of a line being shorter where the line is not a
  multiple of 256 bytes.
- Tile order (32 bpp only, ``HEIGHT`` a multiple of 4): band ``b`` holds
  lines ``4b`` to ``4b+3``, and tile ``t`` of the band holds pixels ``16t``
  to ``16t+15`` of those lines. The tile lies at ``BASE + b * PITCH + 256 t``,
  row ``r`` of the tile at ``+64 r`` and pixel ``x`` of the row at ``+4 x``.
  Each tile is one burst.

Software keeps ``PITCH`` at least the line length (linear) or ``16 * WIDTH``
bytes (tile order); the block does not check it. No burst crosses a 4 KB
boundary, because bases, pitches and bursts are multiples of 256 bytes.

AXI4 write master
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``axi_awaddr``
     - burst address, a multiple of 256 bytes
   * - ``axi_awlen``
     - beats minus 1, at most 7 (a 256-byte burst is 8 beats of 32 bytes)
   * - ``axi_awsize``
     - 5 (32 bytes)
   * - ``axi_awburst``
     - 1 (INCR)
   * - ``axi_awlock``
     - 0
   * - ``axi_awcache``, ``axi_awprot``, ``axi_awqos``
     - the frame's ``AXI_ATTR`` fields
   * - ``axi_awid``
     - the index of the outstanding-burst entry, 0 to ``OUTSTANDING - 1``
   * - ``axi_wstrb``
     - all ones (every line is a whole number of 32-byte beats)
   * - ``axi_bready``
     - high except in reset

- At most ``OUTSTANDING`` (48) bursts are outstanding, from the AW handshake
  to the B handshake. An ID is used again only after its B response.
- W beats follow AW order. The first W beat of a burst is not presented
  before the cycle in which that burst's ``axi_awvalid`` is first high.
  ``axi_wlast`` marks the last beat of each burst. The beat's byte ``k`` is
  ``wdata[8k+7:8k]``, the byte at address ``awaddr + 32 n + k`` for beat
  ``n``.
- Bursts of a frame are issued in address order within a line (linear) or
  tile order within a band, lines and bands in order. B responses may return
  in any order.
- A response other than OKAY raises ``AXI_ERROR``; the burst is not retried.
- ``FRAME_DONE`` is raised when every burst of a frame has had its B
  response, the frame's last burst included.

Panel stream
------------

With the panel enabled for a frame, every beat accepted from the blender
appears once on ``pn_pixel``, ``pn_sof`` and ``pn_eol``, in order and
unchanged. The panel is never held by the write buffer. With the panel
disabled nothing is sent. The panel FIFO holds 128 beats.

Register port
-------------

An access is a four-phase handshake on ``clk_cfg``: the master raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable; the
block raises ``cfg_ack`` once the write is done or ``cfg_rdata`` is valid;
the master lowers ``cfg_req``; the block lowers ``cfg_ack``. The master keeps
its outputs stable while ``cfg_req`` is high, and raises ``cfg_req`` again
only after ``cfg_ack`` is low. ``cfg_ack`` rises 2 to 4 cycles after
``cfg_req`` rises and falls 2 to 4 cycles after it falls. ``cfg_rdata`` is 0
while ``cfg_ack`` is low.

Addresses are byte addresses of 32-bit registers; ``cfg_addr[1:0]`` is
ignored. An access to an address not listed reads 0, writes nothing and is
acknowledged as usual.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
     - takes effect
   * - 0x000
     - CONTROL
     - [0] WB_ENABLE, [1] PANEL_ENABLE, [2] CONVERT_ENABLE, [3] TILE_ORDER,
       [6:4] FORMAT
     - 0
     - RW
     - frame start after UPDATE
   * - 0x004
     - GEOMETRY
     - [10:4] WIDTH/16, [27:16] HEIGHT
     - WIDTH 1920, HEIGHT 1080
     - RW
     - frame start after UPDATE
   * - 0x008
     - BASE_LO
     - [31:8] BASE[31:8]
     - 0
     - RW
     - frame start after UPDATE
   * - 0x00C
     - BASE_HI
     - [7:0] BASE[39:32]
     - 0
     - RW
     - frame start after UPDATE
   * - 0x010
     - PITCH
     - [23:8] PITCH[23:8]
     - 0x1E00 (7,680 bytes)
     - RW
     - frame start after UPDATE
   * - 0x014
     - THRESHOLD
     - [11:0] ready threshold in words
     - 64
     - RW
     - frame start after UPDATE
   * - 0x018
     - AXI_ATTR
     - [3:0] AWCACHE, [6:4] AWPROT, [11:8] AWQOS
     - AWCACHE 3, others 0
     - RW
     - frame start after UPDATE
   * - 0x020 + 4i
     - COEFF0 to COEFF8
     - [11:0] coefficient ``C[i/3][i%3]``
     - 1024 for i = 0, 4, 8, else 0
     - RW
     - frame start after UPDATE
   * - 0x044 + 4r
     - OFFSET0 to OFFSET2
     - [11:0] offset ``OFFSET[r]``
     - 0
     - RW
     - frame start after UPDATE
   * - 0x050
     - UPDATE
     - [0] write 1 to transfer the settings
     - 0
     - W, reads 0
     - see Settings
   * - 0x060
     - STATUS
     - [0] UPDATE_PENDING
     - 0
     - RO
     -
   * - 0x064
     - EVENTS
     - [0] FRAME_DONE, [1] FRAME_DROPPED, [2] AXI_ERROR, [3] GEOMETRY_ERROR
     - 0
     - W1C
     - at once
   * - 0x068
     - IRQ_ENABLE
     - [3:0] one enable per EVENTS bit
     - 0
     - RW
     - at once
   * - 0x07C
     - ID
     - [31:16] block code 0x5742, [15:8] release, [7:0] revision.
       Releases 1.0, 1.1 and 1.2 read 0x5742_0100, as built, release 1.3
       reads 0x5742_0103, release 2.0, the 1.2 GHz grade of release
       1.3's function, reads 0x5742_0200, and release 2.1, release 2.0's
       function with register clock gating, reads 0x5742_0201, and so
       does release 2.2, release 2.1 laid out at a smaller outline.
       Release 2.3, release 2.2 with the panel clear hold made from its
       spare cells, reads 0x5742_0203, release 2.4, release 2.3 with
       the frame queue and settings status repairs, reads 0x5742_0204,
       release 2.5, release 2.4 with the frame start repair at a change
       of ready selection, reads 0x5742_0205, release 2.6, release
       2.5 with the repair of a live frame behind a waiting layout
       restart, laid out anew, reads 0x5742_0206, and release 2.7,
       release 2.6 with the repair of a live frame just after a layout
       restart on an empty buffer, laid out anew, reads 0x5742_0207.
     - 
     - RO
     -

Unused bits read 0. Stored values are clamped as they are written, and read
back clamped: WIDTH/16 to 4 to 120, HEIGHT 0 to 1, THRESHOLD 0 to 1 and
above 2,048 to 2,048; a FORMAT of 5 to 7 is stored as 0.

``cfg_irq`` is ``|(EVENTS & IRQ_ENABLE)``, from a flop. At the nominal
clocks a read of EVENTS whose ``cfg_req`` rises 20 ``clk_cfg`` cycles or
more after an event's cause at the ports (the beat, or the B handshake)
sees it, and UPDATE_PENDING reads 0 from 20 ``clk_cfg`` cycles after the
first beat that takes the set.

Settings
~~~~~~~~

Every settings register (0x000 to 0x04C) is written into a software copy
that frames never read. A write of 1 to UPDATE copies the whole set into a
transfer copy, which is then held stable, and sets UPDATE_PENDING. The set
crosses to ``clk_core``, waits there, and becomes the settings of the next
frame at that frame's first accepted beat. UPDATE_PENDING clears once the
set has been taken by a frame's first beat and the handshake has closed.

Each frame keeps its own settings to its end: the last beats and bursts of a
frame use its base, pitch, format, order, matrix and attributes, whatever
has been written or transferred since.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - settings register write while a frame starts
     - no effect on any frame until UPDATE
   * - UPDATE while a frame starts
     - order free: the set goes to that frame or to the next one
   * - UPDATE while UPDATE_PENDING is 1
     - ignored; software waits for UPDATE_PENDING = 0
   * - event and write-one-to-clear of the same EVENTS bit in one cycle
     - the event wins, the bit stays set
   * - IRQ_ENABLE write and an event in one cycle
     - ``cfg_irq`` follows both from the next cycle
   * - AXI error response on a dropped frame
     - both AXI_ERROR and FRAME_DROPPED are set; FRAME_DONE is not
   * - ``rst_cfg_n`` during an access
     - ``cfg_ack`` is low from the first ``clk_cfg`` edge with the reset
       asserted; the access may or may not have taken effect; the master
       starts again with ``cfg_req`` low

Resets
------

Each reset is asserted asynchronously and released on its own clock through a
two-flop synchronizer. Each must be held low for at least 4 cycles of its own
clock (20 ns for ``rst_cfg_n``), with every clock running. The resets may be
asserted in any combination and order, except at power-up, where from
release 2.4 ``rst_cfg_n`` must act at least three ``clk_core`` cycles before
the core leaves its reset (below). No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what happens
   * - ``rst_core_n``
     - ``bl_ready`` low. The write buffer, pipeline and active and pending
       settings are cleared (to reset values: writeback and panel off). The
       AXI side issues every burst whose descriptor has reached it (all its
       beats are then in the drain FIFO), finishes them with their W beats
       and B responses, and then clears. FRAME_DROPPED is raised once if
       the reset cut one or more writeback frames (see Frames cut by a core
       reset). The panel side sends the beat it holds, then discards the
       FIFO. Frames after the reset use the reset settings until software
       writes UPDATE again. A set still waiting in the pending bank is
       taken again by the next frame, and UPDATE_PENDING reads 1 until
       then, and so is a set whose transfer is still under way. A set that
       a frame took before the reset is not taken again, and UPDATE_PENDING
       reads 0 once the handshake has closed (Registers). In releases 1.0
       to 2.3, a set taken up to about 10 ``clk_core`` cycles before a lone
       core reset, depending on the phase of ``clk_cfg``, could be taken
       again by the next frame while UPDATE_PENDING read 0.
   * - ``rst_fab_n``
     - AXI outputs idle (``axi_awvalid``, ``axi_wvalid``, ``axi_bready``
       low), outstanding bursts are abandoned with the NoC. The write side
       stops the writeback of the frame in progress (FRAME_DROPPED) and
       empties the write buffer. Writeback starts again with the next frame
       after the handshake; a frame starting before then is dropped. A
       FRAME_DONE or AXI_ERROR raised less than 70 ns before the reset can
       be lost.
   * - ``rst_pix_n``
     - ``pn_valid`` low, the panel FIFO is emptied. With the panel live,
       ``bl_ready`` is low until the handshake completes. Writeback goes on,
       unless a core reset's clears are waiting for the panel (Ready). In
       releases 1.0 to 2.2, a frame whose pending set turns the panel on
       while this clear is under way can lose its first beats, SOF
       included, at the panel. From release 2.3, ``bl_ready`` is also low
       during the clear while a pending set that has reached ``clk_core``
       has the panel on, so such a frame waits for the end of the clear and
       reaches the panel whole, SOF first, and writeback stalls meanwhile
       (Panel clear hold). The same holds
       from release 2.3 for a ``rst_pix_n`` asserted during the clears of a
       core reset, before, with or after ``rst_core_n``: ``bl_ready`` rises
       only once the core reset's clears and any panel FIFO clear under way
       with a panel-on set have ended. A frame in progress at the panel when
       ``rst_pix_n`` is asserted is cut in every release.
   * - ``rst_cfg_n``
     - registers to their reset values, ``cfg_ack``, ``cfg_rdata`` and
       ``cfg_irq`` low, UPDATE_PENDING 0. Running frames keep their settings.
       A set that ``clk_core`` has already copied into its pending bank (two
       ``clk_core`` edges after the UPDATE write reaches it) is still applied
       at the next frame start, unless a newer set reaches the pending bank
       first and replaces it. A reset before that loses the set. Events in
       transfer may be set after the reset ends.

Frames cut by a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lone ``rst_core_n`` cuts the writeback frames that it finds open. For
each frame the outcome follows from where the frame stands when the reset
is asserted:

.. list-table::
   :header-rows: 1

   * - ``rst_core_n`` asserted
     - outcome for the frame
   * - before the frame's first beat is accepted, or with writeback off for
       the frame (a panel-only frame)
     - nothing
   * - after the first beat and before the last beat is accepted
     - FRAME_DROPPED, never FRAME_DONE
   * - after the AW handshake of the frame's last burst
     - FRAME_DONE (with AXI_ERROR on an error response), never FRAME_DROPPED
   * - between the last beat and that AW handshake
     - exactly one of the two; which one is free
   * - after the frame was dropped for its own reason (Drop)
     - nothing more

If the reset cuts several frames, FRAME_DROPPED is raised once for all of
them. A read of EVENTS whose ``cfg_req`` rises 20 ``clk_cfg`` cycles or more
after ``rst_core_n`` was asserted sees it. The bound holds at the nominal
clock periods and covers an event transfer to ``clk_cfg`` that was already
under way. During the clear that follows, the AXI side issues every burst
whose beats are all in the drain FIFO, so a frame that gets FRAME_DONE is
written in full.

A first beat whose handshake falls on the ``clk_core`` edge at which the
asynchronous reset arrives may or may not open a frame. Either way the
frame raises at most one event.

After a core reset ``bl_ready`` stays low until the clears that the reset
starts have ended: the drain link's, which waits for the AXI side to finish
the bursts it issues, and the panel FIFO's (Ready). No frame starts during
the clear, so a second core reset before the clear ends finds no writeback
frame opened since the first, and raises nothing more.

Two cases can lose a flag:

- A FRAME_DROPPED or GEOMETRY_ERROR that ``clk_core`` raised for a frame's
  own reason less than 70 ns before ``rst_core_n`` is asserted, because the
  core reset clears the event transfer before the register side has taken
  it.
- The cases with ``rst_fab_n`` in the table below.

Up to release 1.2 this note also listed a frame admitted during the clear
of an earlier core reset and cut by a second one. No such frame can be
admitted, because ``bl_ready`` is held low for the whole clear, in every
release.

.. list-table::
   :header-rows: 1

   * - other reset
     - outcome
   * - ``rst_cfg_n`` together with ``rst_core_n`` or within the bound
     - EVENTS is cleared by the register reset. FRAME_DROPPED is either
       set, and seen 20 ``clk_cfg`` cycles after both ``rst_core_n`` was
       asserted and ``rst_cfg_n`` ended, or lost, if the register side had
       taken it before ``rst_cfg_n``.
   * - ``rst_cfg_n`` close to ``rst_core_n``, with a set pending
     - A set pending at ``rst_core_n`` is lost if ``rst_cfg_n`` acts (its
       first ``clk_cfg`` edge with the reset asserted) two ``clk_core``
       cycles or more before the core leaves its reset (its third
       ``clk_core`` edge after ``rst_core_n`` rises), and is taken again,
       as after a lone core reset, if it acts later, while UPDATE_PENDING
       reads 0 as after a lone ``rst_cfg_n``. Within a ``clk_core``
       cycle of that moment either can happen. In releases 1.0 to 2.3 the
       moment is the core leaving its reset itself.
   * - ``rst_fab_n`` together with ``rst_core_n`` or within the bound
     - The AXI side abandons its bursts as for a lone ``rst_fab_n``. Frames
       open on the core side are flagged only if the AXI side saw the core
       reset before its own, and that flag can be lost with the AXI side's
       event transfer. Frames whose bursts were abandoned raise nothing.
   * - ``rst_fab_n`` less than 70 ns before ``rst_core_n``
     - The FRAME_DROPPED that the core raises for the AXI-side reset can be
       lost, as above.
   * - ``rst_pix_n`` in any order
     - no effect on the events

A lone ``rst_fab_n`` raises FRAME_DROPPED if a frame is in progress on the
core side or the write buffer holds data. A frame whose data had all passed
to the AXI side, and whose bursts the reset abandons, raises nothing.

Release 1.0 raised FRAME_DROPPED on a core reset for every frame with a
burst issued or a descriptor waiting on the AXI side, one already dropped
for its own reason included, and for no other frame, and discarded those
descriptors.

All four held together for at least 20 ns return the block to its reset
state, at power-up too. The request synchronizer and acknowledge of the
settings transfer in ``clk_core`` have no reset from release 2.4 and take
their value from the register side's request, which ``rst_cfg_n`` clears. Every control output (``bl_ready``, ``axi_awvalid``, ``axi_wvalid``,
``axi_bready``, ``pn_valid``, ``cfg_ack``, ``cfg_irq``) is known and low
from the first clock edge of its domain with the reset asserted.
