Dipladenia-WB release 1.1 change plan
=====================================

Release 1.1 raises FRAME_DROPPED for every writeback frame that a lone
``rst_core_n`` cuts (*Dipladenia-WB interface*, Frames cut by a core
reset). In release 1.0 the AXI side raised the flag on a core reset only
when it held a burst or descriptor of an open frame, and discarded the
waiting descriptors, so a frame none of whose bursts had reached it was lost
without a flag. The change is made as a functional ECO on the release 1.0
layout: the RTL, model and testbench of release 1.0 stay as they are, and the
changes stand as patches that the build applies to a copy.

Frames open on the core side
----------------------------

The core side keeps a count of the writeback frames that it has admitted
and not yet handed over or dropped:

- plus one when ``frame_admission`` accepts a frame's first beat
  (``accept``);
- minus one when it cuts the frame in progress (``cut``: abort, a new
  ``bl_sof``, no room, or the start of a clear asked by the AXI side);
- minus one when the drain writes a descriptor with its last-burst flag into
  the descriptor FIFO (the FIFO's write strobe and ``last``).

A frame whose last descriptor is in the descriptor FIFO is complete on the
AXI side's terms: every one of its bursts has all its beats in the drain
FIFO. So the AXI side, not the core, owns it from then on.

The count lives in the core clock domain, but must survive the core reset
that it reports. A snapshot of it is therefore taken in a flop that no
reset clears, and that flop crosses to ``clk_fab``:

- ``open_count`` (3 bits, ``clk_core``) is cleared by the synchronized core
  reset only once ``core_clear_req`` is already high, and by the start of a
  clear asked by the AXI side. Otherwise it follows the three events.
- ``open_flag`` (``clk_core``, no reset) takes ``open_count_next != 0``
  in every cycle in which ``core_clear_req`` is low, holds while it is high,
  and is cleared by ``core_zero``. A first beat with writeback on that sits
  in ``pixel_input``'s input register sets the flag too (``frame_opening``),
  because its frame reaches ``frame_admission``, and the count, only a cycle
  later. Without it a reset in the cycle after the first beat's handshake
  cut the frame with no flag.

``core_clear_req`` is reset to 1 and stays high from the first edge of the
reset until the clear handshake has closed. The flag's last sample is
therefore the edge at which ``core_clear_req`` rises, and it uses the count
before the reset cleared it: the count's own reset waits for
``core_clear_req``, so the two cannot pass each other even where the reset
reaches flops of one domain at different edges. The events of that edge are
those that the FIFO and the frame queue see, because they come from the
same flops. After the edge no descriptor is written, since
``core_clear_req`` holds the descriptor FIFO full.

The request that ``link_clear`` sends to ``clk_fab`` must not overtake the
flag. ``core_request_q`` is reset to 1 as ``core_clear_req`` is, and a reset
that reaches the two flops at different edges could raise the request one
``clk_core`` edge before the flag's last sample. In the instance between
``clk_core`` and ``clk_fab`` the request therefore leaves through one more
flop (``core_request_q`` takes ``request_early``, which holds the old
request logic). A parameter of ``link_clear`` selects this, and the panel
FIFO's instance keeps its release 1.0 logic.

The flag is cleared by ``core_zero``, which comes only after the AXI side
has acknowledged the clear, so it has long been sampled there. Frames that
the core admits during the clear (the reset settings have writeback off, but
a pending UPDATE can turn it on) are counted from zero and reported by a
core reset after the clear has ended. A second core reset inside the clear
loses them, because the AXI side is no longer running and sees no new rise.
We accept that: refusing writeback frames during the clear would change
``accept``, which drives about a hundred registers of the admission and the
frame queue, and the case needs an UPDATE pending across a core reset.

AXI side
--------

``clk_fab`` takes the flag through a ``sync_cell`` and acts on the rise of
``fab_clear_req``, which the clear handshake raises when the core asks for
a clear while the AXI side is running (``link_clear`` moves from RUN to
FINISH). After an AXI-side reset ``fab_clear_req`` is high from the reset
on, and no rise is seen.

- At the rise, ``frame_dropped`` of the AXI master is set for one cycle if
  the flag is high. This is the only source of FRAME_DROPPED on a core reset,
  and it is raised at most once per clear. The master's ``frame_open_q`` and
  the old condition (a burst issued without its last, or a descriptor
  waiting) are removed.
- For at least two cycles after the rise, and then until neither the
  master's head register nor the descriptor FIFO holds a descriptor, the
  master is shown no clear (``drain_clear`` low), so it issues the waiting
  bursts as in normal operation. Then ``drain_clear`` rises and the master
  finishes its bursts and answers ``fab_quiet`` as before. ``link_clear``
  itself is not changed: it waits in FINISH for ``fab_quiet``.

A frame that is complete on the AXI side therefore ends with FRAME_DONE, and
a frame still open on the core side gets FRAME_DROPPED and never
FRAME_DONE, since its last descriptor never comes.

Timing of the crossing
~~~~~~~~~~~~~~~~~~~~~~

Let ``c`` be the ``clk_core`` edge at which ``core_clear_req`` rises. The
flag, the count and the descriptor write pointer change for the last time at
``c``, and ``core_request_q`` rises at ``c`` or later, one edge after
``request_early``. Let ``F1`` be the first ``clk_fab`` edge that catches the
request, so ``F1`` lies after ``c`` whatever the two periods are.

- ``fab_request_seen`` rises at ``F2``, ``fab_clear_req`` at ``F3``, and
  ``frame_dropped`` takes the rise at ``F4``. It uses the flag that the
  synchronizer's first stage sampled at ``F2``, one ``clk_fab`` period after
  ``F1``, and so after ``c``.
- The write pointer's synchronizer samples the final pointer by ``F2`` (by
  ``F3`` where its first stage goes metastable at ``F1``), so the master
  sees the last descriptor by ``F4``. The drain window tests for waiting
  descriptors first at ``F6``.

Both margins are whole ``clk_fab`` periods and do not depend on the ratio
of the two clocks.

Bound on the flag
~~~~~~~~~~~~~~~~~

From the assertion of ``rst_core_n``: 2.8 ns to ``core_request_q`` (up to
three ``clk_core`` edges with the extra flop), 3.75 ns to
``fab_request_seen``, 2.5 ns to ``fab_clear_req`` and the master's
``frame_dropped``, 1.25 ns to the event request. If a FRAME_DONE or
AXI_ERROR transfer has just started, the new one waits for its four-phase
handshake: 15 ns for ``clk_cfg`` to see the request (three edges), 5 ns to
acknowledge, 3.75 ns back, 1.25 ns to drop the request, and the same again
for the return to idle, 50 ns in all. The register side then needs 15 ns to
see the request and 10 ns to set EVENTS. The sum is 86 ns, under 18
``clk_cfg`` cycles; the specification gives 20.

Flags that can be lost
~~~~~~~~~~~~~~~~~~~~~~

A FRAME_DROPPED that ``clk_core`` raises itself waits in the core's
``event_cdc`` until the register side takes it, at most 64 ns (a transfer
under way, 48 ns, then 16 ns for the new request). A core reset in that time
clears it, as it did in release 1.0. The specification gives 70 ns. Keeping
that state through the core reset would give it an unknown power-up value
and an at-least-once transfer; we keep the transfer at most once.

New and changed registers
-------------------------

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - reset
     - function
   * - ``u_open_frames.open_count[2:0]``
     - ``clk_core``
     - core reset once ``core_clear_req`` is high; clear asked by the AXI
       side
     - writeback frames admitted and not yet handed over or dropped
   * - ``u_open_frames.open_flag``
     - ``clk_core``
     - none; cleared by ``core_zero``
     - a frame was open when the core side's clear began
   * - ``u_open_frames.u_flag_sync`` (two flops)
     - ``clk_fab``
     - AXI-side reset
     - synchronizer of ``open_flag``
   * - ``u_open_frames.clear_seen``
     - ``clk_fab``
     - AXI-side reset, to 1
     - ``fab_clear_req`` a cycle earlier, for its rise
   * - ``u_open_frames.drain_hold``, ``u_open_frames.draining``
     - ``clk_fab``
     - AXI-side reset
     - the drain window: two cycles at least, then until no descriptor
       waits
   * - ``u_open_frames.drain_clear``
     - ``clk_fab``
     - AXI-side reset, to 1
     - the clear as the AXI master sees it
   * - ``u_axi_write_master.frame_dropped``
     - ``clk_fab``
     - AXI-side reset
     - changed: the rise of ``fab_clear_req`` with the flag high
   * - ``u_axi_write_master.frame_open_q``
     - ``clk_fab``
     -
     - removed
   * - ``u_link_clear.g_delayed_request.request_early``
     - ``clk_core``
     - core reset, to 1
     - the request logic of release 1.0
   * - ``u_link_clear.core_request_q``
     - ``clk_core``
     - none
     - changed: ``request_early`` one edge later

``open_frames`` is a new module in its own file, instantiated in the top
level beside ``link_clear``. ``frame_admission`` passes ``accept``, ``cut``
and ``clear_start`` out through ``write_buffer``, ``pixel_input`` gives
``frame_opening``, and the descriptor's last flag is taken from the
descriptor FIFO's write port at the top level; the master takes ``drain_clear`` in place of
``fab_clear_req`` and a ``frame_cut`` input for ``frame_dropped``, and gives
``descriptor_waiting`` (head register or FIFO).

Crossing
~~~~~~~~

One new crossing, listed in the sign-off configuration:
``u_open_frames.open_flag`` to ``u_open_frames.u_flag_sync.stage1``, scheme
synchronizer. The flag is a level that is held from the core reset until
the clear handshake's acknowledge has returned, and the AXI side samples it
only at the rise of its clear, two edges after its synchronizer has settled.

Layout
------

The ECO runs on the release 1.0 final database:

- The patched RTL is synthesized with the release 1.0 script. The new
  registers' fan-in cones are copied from that netlist into the database,
  with their leaves joined to the same-named registers, ports and macro pins
  of the database. The master's ``frame_dropped`` gets its new cone on its
  D pin. ``request_early`` takes over the D cone of ``core_request_q``,
  whose D pin then takes ``request_early``. The loads of ``fab_clear_req``
  in the master move to ``drain_clear``; its scan-in load stays.
- Cells that then drive nothing are removed: ``frame_open_q`` and the gates
  of the two replaced cones that serve nothing else. An inverter takes
  ``frame_open_q``'s place on its scan chain, so that the chain keeps its
  polarity (chain 5, one flop shorter).
- New cells go into free sites beside the cells they connect to, with every
  cell of the start database fixed. Where a copied cone hangs on a start net
  whose driver has less than 60 ps of setup slack, a buffer beside the
  driver takes the new loads, so the start net sees one small input. New flops are clocked from the nearest
  leaf net of their domain's tree. Only the changed nets are routed.

The new flops are not put on a scan chain. The chains of release 1.0 are
kept as they are (less ``frame_open_q``), because restitching would move scan
nets across the layout, and the eleven flops hold control state whose faults
are few. They are listed in the integration notes.

The sign-off configuration ``dipladenia_wb_eco1`` holds the ECO's layout to
the release 1.0 database in its ``[frozen]`` table (ports, pins, pin order,
outline, placement and clock tree, the new flops excepted as clock sinks)
and to these targets:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - ``cells_moved``
     - 0
     - every start cell is fixed
   * - ``cells_removed``
     - 6
     - ``u_axi_write_master.frame_open_q`` and the gates ``_34032_``,
       ``_34033_``, ``_55644_``, ``_55645_`` and ``_55765_``, which drove
       only that flop and the replaced cone of ``frame_dropped``
   * - ``cells_added``
     - at most 200
     - the eleven new flops and the 130 gates of their copied cones and of
       ``frame_dropped``'s new cone (``accept`` and ``cut`` are copied
       whole: ``open_count[0]`` alone has 91), the scan inverter, and room
       for about 50 hold buffers on new nets

The counts come from the resynthesized netlist, and the ECO stage lists
every cell that it adds, removes or rewires with the reason for each.

Verification
------------

The patched testbench adds a run for the cases of the review: a core reset
at each cycle of a frame's first beats, after bursts were issued, at the last
beat, in the cycle FRAME_DONE is raised and with the first descriptor
waiting; with no frame open; together with each other reset; and a register
access in the first cycle after each reset ends. The checker counts
FRAME_DROPPED and FRAME_DONE per frame by clearing EVENTS after each.
