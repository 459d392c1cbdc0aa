Dipladenia-WB release 2.4 change plan
=====================================

Release 2.4 is a metal-only revision of release 2.3. It repairs two faults
of the function that every earlier release carries, and reads the ID
0x5742_0204:

- F1: with the panel off, a frame whose first beat came in the cycles
  before ``bl_ready`` fell, after a frame cut short had taken the frame
  queue's last entry, was refused and lost whole.
- F2: a set that a frame took up to about 10 ``clk_core`` cycles before a
  lone ``rst_core_n``, depending on the phase of ``clk_cfg``, was taken
  again by the next frame, while UPDATE_PENDING read 0.

The change connects 17 spare cells, and two of release 2.3's return to
their ties. No cell is added, removed, moved or resized, and no
base layer changes. Releases 1.1 to 2.3 patches and then release 2.4's
(``eco/eco4/``) are applied to a copy, whose synthesis with unit names is
the netlist that sign-off's equivalence proves the layout against.

Frame queue room (F1)
---------------------

A beat reaches ``frame_admission`` two cycles after its handshake (input
register, then beat register), and ``bl_ready`` follows the room flag two
cycles after the flag (``wb_room``, then the ready flop). When the flag
closes, three beats can still follow the one in the admission stage: the
one in the input register and the two that the port takes while
``bl_ready`` catches up. Release 2.3 closed the flag only when the beat in
the admission stage took the queue's fourth entry, and refused a first
beat that then found the queue full whatever the panel setting. A frame
cut after 1 to 3 beats puts the next first beat among those three.

Release 2.4 keeps an entry for each of them. The flag stays open only
while

  ``frame_count + a + b + 2 (bl_ready | wb_room) <= 3``,

where ``a`` and ``b`` are 1 for a first beat in the admission stage and in
the input register. The two port beats count as two while either of the
flags that let them through is high, which saves gates against counting
each, so with two or three frames queued the flag is open one cycle in
three, and with four it is closed. With the queue at one frame and no first
beat on its way, the flag is open, so a stream of large frames, which the
drain starts while the next one arrives, runs as before. Only when two or
more frames wait for the drain, which takes frames smaller than the buffer
and an AXI side that lags, does the blender slow down earlier than in
release 2.3. The flag must open while frames wait: the locked bench's
``settings`` test sends three 8 KB frames during an AXI stall before it
releases the stall. ``pixel_input`` gives the input register's
first beat to the write buffer (``input_start``), ``bl_ready`` reaches the
admission stage as ``port_ready``, and the queue's pop no longer enters the
flag.

Every other first-beat rule was checked for the same assumption:

- ``refuse`` keeps its full-queue term, and with the panel off it fires
  only for first beats that ``bl_ready`` did not hold for the write
  buffer: one that takes a set with writeback on and the panel off after a
  frame with the panel on or writeback off, when ``bl_ready`` followed the
  panel FIFO or was high, and one whose handshake falls in the next cycle.
  Holding ``bl_ready`` for them would hold a live panel, or need the ready
  selection to look at a set before it reaches ``clk_core``. They are
  dropped as with the panel live, and the specification names them
  (*Dipladenia-WB interface*, Ready and Drop).
- A layout change with the panel off is accepted and restarts the buffer
  (``restart``); the flag is then held by ``pending_next``.
- ``cut_pending`` and ``cut_tile`` drop frames in tile order whatever the
  panel setting, as Drop specifies, and the flag stays open for them.
- ``flushing`` and ``clear_start`` drop frames for a clear that the AXI side
  asked for, also specified.
- A first beat that finds no free word (``free_empty``) is refused, and a
  beat that opens a word with none free cuts its frame (``no_room``). After
  the last open flag the free count is at least 3 words, the effective
  threshold's floor, and four more beats can arrive. Two opening beats in a
  row need a first beat that cuts a partial word, and that word returns to
  the count two cycles later, so the fourth beat still finds at least one
  word. The bound has no spare word: another pipeline stage, or a count of
  the port beats below the one above, would break it. The same two beats
  as above can find no free word.

Settings status (F2)
--------------------

The core reset cleared the acknowledge ``ack_q`` while the register side
still held its request. After the reset the request synchronizer saw the
request high again, and ``capture`` filled the pending bank a second time.
When the request then fell, ``captured_q`` cleared but ``pending_q`` stayed
set, so the next frame took the set without an acknowledge, while the
register side, which had seen the first acknowledge, read UPDATE_PENDING 0.

We chose the outcome in which such a set is not taken again. Release 2.4
clears neither the request synchronizer nor ``ack_q`` at ``rst_core_n``.
The synchronizer follows ``request_q`` (which ``rst_cfg_n`` clears), and
``ack_q`` falls with the synchronized request, so both are known within
three ``clk_core`` cycles of the register side's reset. ``capture``
requires ``!ack_q``: a set whose take was acknowledged before the core
reset keeps its acknowledge through the reset and is not copied again, the
register side closes the handshake, and the next frame uses the reset
settings. A set still waiting in the pending bank has no acknowledge, so it
is copied again after the reset and taken by the next frame, with
UPDATE_PENDING 1 until then. ``captured_q`` now follows the synchronized
request directly, which is the same next state as before.

Because the synchronizer is no longer cleared by the core reset, a set
pending at a core reset is lost if ``rst_cfg_n`` acts two ``clk_core``
cycles or more before the core leaves its reset, not at that moment
itself. The interface's row for the two resets close together says so.

ID
--

Read bits 0 to 2 change from 011 to 100.

Changed cones
-------------

``make eco4-cones`` compares the next-state function of every register,
macro input and output port of release 2.3's final netlist with that of
the synthesized release 2.4 RTL by simulation (16,384 vectors), with
release 2.3's spare flop held as the copy of the clear request that it is.
Of 11,138 common sinks, 249 differ without the map
(``eco/eco4/changed_cones.txt``) and none with it:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - why
   * - ``u_write_buffer.u_admission.wb_room``
     - 1
     - the room flag (F1)
   * - ``u_settings_cdc.pending_settings``, ``pending_q``
     - 242
     - ``capture`` requires ``!ack_q`` (F2)
   * - ``u_settings_cdc.ack_q``, ``u_request_sync.stage1``, ``u_request_sync.q``
     - 3
     - no core reset (F2)
   * - ``u_register_port.rdata_q[2:0]``
     - 3
     - the ID

A constant-one Liberty function (``TIEHIx1``) sets every vector of the
comparison, which the pair in ``tests/cases/eco_cones_tie`` checks, with a
case that takes the tie low and must fail (``make test-eco-cones-tie``).

Mapping onto spares
-------------------

The room flag's D is an OAI21 (``u_write_buffer.u_admission._0837_``),
``!((A1 | A2) & B)``, where B is low for a clear or a flag held open and
A1 | A2 closes it otherwise. With ``k`` the queue count and ``M = MAJ(k0,
a, b)``, the new closing term ``k + a + b + 2 (bl_ready | wb_room) >= 4``
is ``k2 | k1 & M | (bl_ready | wb_room) & (k1 | M)``, as the cone
comparison confirms.
It enters A1 (82 ps of slack at SS against 47 ps on A2) through an INV and
a NAND2. The input register's flops are clocked with the blender port
group, some 85 ps early at FF, and straight from their QN the term misses
hold at ``wb_room`` by about 20 ps. ``b`` is therefore taken at the end of
the hold buffer chains that already delay those QN for the take logic
(``net3424``, ``net3418``). ``bl_ready`` is taken by an INV of group
spare11 from its buffered copy (``net3161``) where it passes on its way to
the input register, 40 um from the port, so the port path keeps its load.

.. list-table::
   :header-rows: 1

   * - spare (group)
     - inputs
     - output (new net), loads
   * - ``spare53_nor2x1_1`` (spare53)
     - ``net3424``, ``net3418`` (input register QN, delayed)
     - ``eco4_input_start`` (``b``): the AOI21
   * - ``spare53_nand2x1_1``, ``spare53_nor2x1_2`` (spare53)
     - ``_3012_`` (count[0] QN), ``_3249_`` (``a``, inverted)
     - ``eco4_start_or_count``, ``eco4_start_and_count``: the AOI21
   * - ``spare53_aoi21x1_1`` (spare53)
     - A1 ``eco4_input_start``, A2 ``eco4_start_or_count``, B ``eco4_start_and_count``
     - ``eco4_starts_few`` (``!M``, ``M = MAJ(k0, a, b)``): group spare12
   * - ``spare12_nand2x1_1`` (spare12)
     - ``_3013_`` (count[1] QN), ``eco4_starts_few``
     - ``eco4_claims_or`` (``k1 | M``): the AOI21
   * - ``spare12_oai21x1_1`` (spare12)
     - A1 ``_3013_``, A2 ``eco4_starts_few``, B ``_3014_`` (count[2] QN)
     - ``eco4_claims_high`` (``k2 | k1 & M``): the AOI21
   * - ``spare11_invx2_1`` (spare11)
     - ``net3161`` (``bl_ready``, buffered)
     - ``eco4_port_ready_n``: the NAND2
   * - ``spare12_nand2x1_2`` (spare12)
     - ``eco4_port_ready_n``, ``_3081_`` (``wb_room`` QN)
     - ``eco4_port_open``: the AOI21
   * - ``spare12_aoi21x1_1`` (spare12)
     - A1 ``eco4_port_open``, A2 ``eco4_claims_or``, B ``eco4_claims_high``
     - ``eco4_queue_room``: the NAND2 of group spare53
   * - ``spare53_invx2_2`` (spare53)
     - ``u_write_buffer.u_admission._0452_`` (A1)
     - ``eco4_room_term_n``: the NAND2
   * - ``spare53_nand2x1_2`` (spare53)
     - ``eco4_room_term_n``, ``eco4_queue_room``
     - ``eco4_room_term``: ``_0837_/A1`` in place of ``_0452_``
   * - ``spare52_nor2x1_2`` (spare52)
     - ``u_settings_cdc._0987_``, ``_0986_`` (``captured_q``, ``ack_q``)
     - ``eco4_capture_open``: ``u_settings_cdc._0992_/A`` in place of ``_0242_``
   * - ``spare52_invx2_2`` (spare52)
     - ``u_settings_cdc.u_request_sync._01_`` (first stage QN)
     - ``u_settings_cdc.u_request_sync._02_``: the second stage's D
   * - ``spare04_nand2x1_1``, ``spare04_invx2_1`` (spare04)
     - ``eco4_read_bit0_raw`` (``_0871_/Y``), ``u_register_port._0463_`` (low while the ID is read)
     - ``u_register_port._0360_``: ``rdata_q[0]``'s D, low while the ID is read
   * - ``spare04_invx2_2``, ``spare04_nand2x1_2`` (spare04)
     - ``eco4_read_bit2_raw`` (``_0890_/Y``), ``u_register_port._0463_``
     - ``u_register_port._0379_``: ``rdata_q[2]``'s D, high while the ID is read

The acknowledge's AO32 (``u_settings_cdc._1732_``) takes the synchronized
request ``_0247_`` on A1 and B1 in place of ``_0982_``, which also carries
the core reset. The request synchronizer's reset gates could not be tied
off, because their reset nets (``net3194``, ``net2734``) carry wiring on M5
to M7 that a lost pin would make the stage route anew. The first stage's
hold buffer takes ``request_q`` (``_0983_``) in place of the AND2's output,
the second stage takes the INV above, and the AND2 and NOR2 keep their
inputs with no output net. They are the change's only dead cells. Read bit
1 takes back its own AND5 input (``_0364_``), and release 2.3's NAND2 and
INV of group spare14 return to that group's ties. The map is
``eco/eco4/spare_map.txt``, and ``eco/eco4/spare_used.txt`` lists every
spare that release 2.4 connects, release 2.3's included.

Nets and wiring layers
----------------------

The stage lists 50 changed nets: 16 new, 15 that gain a load, 16 that lose
a pin or change driver (ten tie nets of groups 04, 11, 12, 14, 52 and 53
among them) and three removed (release 2.3's two nets of read bit 1 and the
reset AND2's output). Sign-off's goal ``nets_rerouted`` holds that count. The new wiring is on M1 to M4.
Every net that loses a pin has no wiring above M4, and ``_3249_``, which
has wiring up to M7, only gains loads and keeps it. M5 to M9 and V4 to V8
keep release 2.3's shapes.

Timing before routing
---------------------

``make eco4-plan-timing`` times release 2.3's placement with the map and
without it, by release 2.3's script, with release 2.3's extracted
parasitics on every net that they hold. Slack in ps, release 2.3 in
parentheses:

.. list-table::
   :header-rows: 1

   * - path
     - setup SS, func
     - hold FF, func
   * - ``wb_room`` D through ``_0837_/A1``
     - +49.6 (+81.9)
     - +21.3 (+52.7), from ``bl_ready``
   * - ``wb_room`` D, worst (through A2)
     - +47.4 (+47.4)
     - +21.3 (+40.2)
   * - ``pending_settings`` D through ``_0992_/A``
     - +123.3 (+183.8)
     - +116.2 (+94.1)
   * - request synchronizer D
     - +639.8 (+393.8)
     - +23.7 (+25.1)
   * - ``ack_q`` D
     - +531.7 (+520.9)
     - +28.3 (+27.7)
   * - ``rdata_q`` D, every bit
     - +1,863.9 (+1,876.2)
     - +25.3 (+25.3)
   * - ``bl_ready`` port
     - +19.6 (+19.6)
     - +108.6 (+108.6)

The ``bl_ready`` flop is clocked with the blender port group, so its new
path to ``wb_room`` loses most hold margin, and stays above the 10 ps that
the hold repair keeps. The worst path of the block at SS is not among
them. In ``shift`` every changed register keeps more than 8.9 ns of setup
slack, and hold at FF is at least +20.6 ps (the request synchronizer's
first stage, now fed by ``request_q`` through its hold buffers). The
routed figures are in the run record.
