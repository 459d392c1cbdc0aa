Dipladenia-WB release 1.3 change plan
=====================================

Release 1.3 is a metal-only revision of release 1.2. It makes two changes
to the function by reconnecting three of release 1.2's spare cells, and
changes no cell, place or base layer:

- the ID register gets a revision field, and release 1.3 reads
  0x5742_0103 (*Dipladenia-WB interface*, register table);
- review finding E2 of release 1.1 is removed: no settings transfer is
  captured while the clear of the drain link is under way, so a frame
  that starts during the clear of a core reset keeps the reset settings and
  is never a writeback frame that a second core reset could cut unseen
  (*Dipladenia-WB interface*, Frames cut by a core reset).

The RTL, model and testbench stay as locked. The release 1.1 patches and
then the release 1.3 patches (``eco/eco2/``) are applied to a copy, whose
synthesis is the netlist that sign-off's equivalence proves the layout
against.

The function
------------

``settings_cdc`` copies a settings transfer into the ``clk_core`` pending
bank on the rise of its request synchronizer (``capture``), and a frame
start takes the pending set. After a core reset every frame has the reset
settings, with writeback and panel off, until it takes a set. In releases
1.1 and 1.2 a set that was pending across the reset, or written during
the clear that follows it, could be captured and taken while the clear
was still under way. A writeback frame admitted then was invisible to the
AXI side, whose open-frame flag holds its sample from the first reset
until the clear ends, and a second core reset before that end cut it with
no event.

In release 1.3 the synchronized request counts as low while
``core_clear_req`` (the write side of the drain link's clear handshake) is
high::

    request_seen = request_sync & !core_clear_req

Nothing else of ``settings_cdc`` changes. The effects:

- After a core reset, no frame takes a set until the clear has ended. A
  frame that starts during the clear is neither written back nor sent to
  the panel and raises nothing, so the first core reset's flag covers
  every writeback frame that a second one can cut.
- The pending set and the acknowledge wait for the clear, so
  UPDATE_PENDING stays set up to the first frame start after it.
- In the clear of an AXI-side reset (``rst_fab_n``), a set already pending
  may still be taken during the clear. Its capture flag falls with the
  request, so it is captured again after the clear and taken once more by
  the next frame, with the same values. A set already acknowledged is
  dropped by the core side as the request falls, as before.
- The acknowledge that the register side waits for can arrive one clear
  later. The register side already closes the handshake only after three
  quiet cycles, for the double acknowledge that a core reset can cause, so
  it needs no change.

The alternatives were to refuse writeback frames in ``frame_admission``
during the clear (``accept``, about a hundred registers of the admission
and the frame queue), or to gate the frame start's take of the pending set,
which the netlist computes at three places (the settings select, the
pending flag and the acknowledge). The capture gate is one point, in front
of one inverter of release 1.2's netlist.

The ID register is a constant in the read multiplexer. Its bits 0 and 1
become ones, so the read value of those two bits gains the ID select.

Changed registers
-----------------

``scripts/eco_cones.py`` compares the next-state function of every
register, macro input and output port of release 1.2's final netlist
with that of the synthesized release 1.3 RTL, by simulation of both
netlists from the same random register states and inputs (16,384
vectors; buses are drawn whole in half of them so that address decodes
are reached). Registers match by name. Of 11,063 such cones, 246 differ
(``make eco2-cones``, list in ``eco/eco2/changed_cones.txt``):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - why
   * - ``u_register_port.rdata_q[0]``, ``rdata_q[1]``
     - 2
     - the ID read value
   * - ``u_settings_cdc.captured_q``, ``pending_q``, ``ack_q``
     - 3
     - the capture and its acknowledge
   * - ``u_settings_cdc.pending_settings[*]``
     - 241
     - the pending bank's load enable is the capture

Every other cone is unchanged, which holds the change to these two points:
the pending bank and the capture flags follow one net, the synchronized
request after its inverter, and the two read bits follow their own
inverters in front of the read multiplexer's last gate.

Mapping onto spares
-------------------

In release 1.2's netlist, the synchronized request leaves
``u_settings_cdc.u_request_sync.q`` on its QN (``_07281_``), and the
inverter ``_40891_`` makes ``request_seen`` (``_14496_``) for two gates:
``_40892_``, which forms the capture that loads the pending bank, and
``_59517_``, which gives the capture flag and the acknowledge. The
``core_clear_req`` flop has only QN, and its two inverting buffers
``rebuffer1846`` and ``rebuffer1847`` carry the true level. So a NOR2 of
``_07281_`` and one of those nets takes the inverter's place.

Read bits 0 and 1 of the register port are each an ``AO32`` whose first
term is the bit's read value, made by an inverter from the bit's
multiplexer (``_42357_`` from ``_15961_`` for bit 0, ``_42373_`` from
``_15977_`` for bit 1). The inverted ID select ``_16090_`` (the OR2
``_42485_``, whose inverse loads bits 17, 22, 24 to 26, 28 and 30) is at
hand, so a NAND2 of the multiplexer net and ``_16090_`` gives the read
value or the ID select in place of each inverter.

.. list-table::
   :header-rows: 1

   * - function
     - spare (group)
     - inputs joined
     - output drives
     - cell left dead
   * - ``request_seen``
     - ``spare14_nor2x1_1`` (spare14, north band, 111.8 um, 103.5 um)
     - A ``_07281_`` (synchronizer QN), B ``net1847`` (``core_clear_req``)
     - ``_40892_/B``, ``_59517_/A`` (new net ``eco2_request_seen``)
     - ``_40891_`` (INVx1)
   * - read bit 0
     - ``spare53_nand2x1_1`` (spare53, channel 1)
     - A ``_15961_``, B ``_16090_``
     - ``_42363_/A1`` (new net ``eco2_read_bit0``)
     - ``_42357_`` (INVx1)
   * - read bit 1
     - ``spare53_nand2x1_2`` (spare53, channel 1)
     - A ``_15977_``, B ``_16090_``
     - ``_42374_/A1`` (new net ``eco2_read_bit1``)
     - ``_42373_`` (INVx1)

The map is ``eco/eco2/spare_map.txt``, and the list of used spares that the
spare check holds is ``eco/eco2/spare_used.txt``. Each spare is the nearest
of its type to the pins it joins. Group spare14 stands 4 um north of the
synchronizer, and the ``core_clear_req`` branch is the long wire (about
24 um), on a path that starts at a flop. Group spare53 holds both NAND2
cells, 11 um from the read multiplexer and the ID select.

Each spare input leaves its group's tie net (``spare14_low`` for the NOR2,
``spare53_high`` for the NAND2 cells). No input is left open: the three
dead inverters keep their inputs on the nets they read, and their outputs
are left open as a spare's is. Their nets (``_14496_``, ``_15962_`` and
``_15978_``) lose every load and are removed. The dead inverters add
0.5 fF or so to the three nets they read and stay in the netlist. Group
spare53 has no NAND2 left, so the reserve near the register port is
thinner (the spare check's reserve table).

With ``cmp`` of the eleven-thousand cones, ``make eco2-cones`` passes with
the map applied, and each of its failure cases fails (a wrong input, a
load not moved, an unknown cell, an unreadable line, a wrong list of
changed cones).

Nets and wiring layers
----------------------

The change touches 13 nets:

- new: ``eco2_request_seen``, ``eco2_read_bit0``, ``eco2_read_bit1``;
- a load added: ``_07281_``, ``net1847``, ``_15961_``, ``_15977_``,
  ``_16090_``;
- pins removed: the tie nets ``spare14_low`` and ``spare53_high``;
- removed: ``_14496_``, ``_15962_``, ``_15978_``.

So at most 13 nets are rerouted, and sign-off's goal ``nets_rerouted``
holds that count. The pins are within 30 um of each other, on M1 and M2.
Release 1.2's wiring of these nets lies on M1 to M4, and the multiplexer
nets ``_15961_`` and ``_15977_`` also on M5. The new branches are routed on
M1 to M4 alone, and the existing wiring of a net that only gains a load is
kept, so M5 to M9 and the vias above M4 are unchanged, which sign-off's
``[frozen] layers`` holds.

Timing before routing
---------------------

``make eco2-plan-timing`` times release 1.2's placement with the spare map
applied, and without it, with every wire estimated from the placement
(``flow/eco2_timing.tcl``, one corner a session). In ``func`` the search
runs through each pin of the three spares, and in ``shift``, where a search
through a pin does not end behind the clock selection, to the changed
registers. Slack in ps, release 1.2 under the same estimate in parentheses
(the path through the inverter that the spare replaces):

.. list-table::
   :header-rows: 1

   * - path
     - setup SS, func
     - hold FF, func
     - setup SS, shift
     - hold FF, shift
   * - synchronizer to ``pending_settings`` and the capture flags, through
       the NOR2
     - +197.0 (+232.1)
     - +42.7 (+27.9)
     - +8,950 (+9,010)
     - +24.4 (+24.4)
   * - ``core_clear_req`` through the NOR2 (new)
     - +164.9
     - +42.6
     - as above
     - as above
   * - read bit 0 through the NAND2, mux side / ID select side
     - +1,936 / +2,074 (+1,968)
     - +77.3 / +105.9 (+69.8)
     - +5,001 (+5,033)
     - +43.2 (+43.2)
   * - read bit 1 through the NAND2, mux side / ID select side
     - +1,938 / +2,077 (+1,968)
     - +81.2 / +104.9 (+74.5)
     - +5,003 (+5,033)
     - +44.9 (+44.9)

The shift columns give the worst path to the changed registers, the
pending bank and the three capture flags for the first rows and the read
bit for the others, whichever path it is. The NOR2 costs 35 ps of setup at
SS against the inverter, mostly for the 24 um branch from
``core_clear_req``, and the new path keeps 165 ps. Every new path adds
delay where hold was already met, so hold improves or stays. One path that
the change does not touch, ``transfer_q[26]`` to ``pending_settings[26]``
in shift at FF, reads -16.1 ps under this estimate in both releases, and
+7.2 ps or more with release 1.2's extracted wires (its sign-off).

No new path needs a spare buffer for hold. The routed figures are in the
run record.
