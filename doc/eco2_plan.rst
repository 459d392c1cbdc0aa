Dipladenia-WB release 1.3 change plan
=====================================

Release 1.3 is a metal-only revision of release 1.2. It gives the ID
register a revision field, so that software can tell release 1.3 from the
releases before it, by reconnecting two of release 1.2's spare cells. No
cell is added, removed, moved or resized, and no base layer changes.

The RTL, model and testbench stay as locked. The release 1.1 patches and
then the release 1.3 patches (``eco/eco2/``) are applied to a copy, whose
synthesis is the netlist that sign-off's equivalence proves the layout
against.

The function
------------

The ID register (0x07C) is a constant in the read multiplexer of the
register port. Releases 1.0, 1.1 and 1.2 read 0x5742_0100. The
specification now splits it into a block code [31:16] (0x5742), a release
[15:8] (0x01) and a revision [7:0], and release 1.3 reads revision 0x03,
so 0x5742_0103 (*Dipladenia-WB interface*, register table). Bits 0 and 1 of
the read value become ones when the ID is read, and nothing else changes.

Review finding E2
-----------------

The release 1.1 review listed E2: a frame admitted while the clear of an
earlier core reset is under way, and cut by a second core reset before
that clear ends, would get no FRAME_DROPPED. The first version of this
plan removed it by holding the settings capture of ``settings_cdc`` while
``core_clear_req`` is high, one NOR2 spare in front of the synchronizer's
inverter. The review of that plan (finding R1 of the release 1.3 review in
*Dipladenia-WB design review*) found that the case cannot happen in any
release:

- ``pixel_input`` holds ``bl_ready`` low after a core reset until both
  clears that the reset starts have ended (``recovering``, set by the reset
  and cleared by the falling ``drain_clearing`` and ``panel_clearing``).
- No beat is accepted, so no frame starts, takes a set or is admitted
  while the drain link's clear is under way. A second core reset in that
  clear finds no frame opened since the first.

The capture gate changed nothing for core resets, and it changed two
outcomes that the specification states: an UPDATE that reached the core
side during the clear of an AXI-side reset waited for the AXI side, and a
register reset during any clear lost a set that had reached the core side.
So release 1.3 carries no such gate. The specification now says when
``bl_ready`` rises after a core reset and that no frame starts during the
clear, and it no longer lists E2 among the cases that can lose a flag.

E3 and E4 stay as they are, because neither fits a metal-only revision:

- E3, a FRAME_DROPPED raised less than 70 ns before a core reset, is lost
  because the reset clears the drop's path to the register side: the flags
  that raise it (``frame_dropped``, ``drops_waiting``, ``geometry_error``)
  and ``u_core_event_cdc``'s gathered bits and request (``gathered_q``,
  ``request_q``). Keeping all of them through the core reset removes their
  reset from their next-state logic, a few spare gates each, but they then
  power up unknown. A clean power-up needs a reset that
  clears them only when ``rst_cfg_n`` is asserted too, which is a new
  reset crossing into ``clk_core`` with its own synchronizer (two spare
  flops and their clock on the ``clk_core`` tree). That is a change of the
  reset scheme, and the release 1.1 review already declined it for the
  double delivery that it risks.
- E4, the flags of frames that ``rst_fab_n`` cuts close to a core reset,
  are lost on the AXI side, which leaves its reset with ``clear_seen`` set
  and so never sees the rise of the core reset's clear, and whose event
  transfer the AXI-side reset clears. Telling a clear that is already high
  after an AXI-side reset from a new one needs state that outlives that
  reset, the same kind of change on ``clk_fab`` and the open-frame flag's
  crossing.

Changed registers
-----------------

``scripts/eco_cones.py`` compares the next-state function of every
register, macro input and output port of release 1.2's final netlist with
that of the synthesized release 1.3 RTL, by simulation of both netlists
from the same random register states and inputs (16,384 vectors; buses are
drawn whole in half of them so that address decodes are reached). Registers
match by name. Of 11,063 such cones, exactly two differ (``make
eco2-cones``, list in ``eco/eco2/changed_cones.txt``):
``u_register_port.rdata_q[0]`` and ``u_register_port.rdata_q[1]``.

Mapping onto spares
-------------------

Read bits 0 and 1 of the register port are each an ``AO32`` (``_42363_``,
``_42374_``) whose first term, the bit's read value, comes from an inverter
of the bit's read multiplexer (``_42357_`` from ``_15961_`` for bit 0,
``_42373_`` from ``_15977_`` for bit 1). ``_16090_`` (the OR2 ``_42485_``)
is low when the ID is read (index 31, mapped, a read access). ID bits 17
and 22 take their read term from it directly, bits 24 to 26, 28 and 30 from
its inverse ``_16110_``, and bit 8 from another decode (``_16042_``). A
NAND2 of the multiplexer net and ``_16090_`` gives the read value or the ID
term, in place of each inverter.

.. list-table::
   :header-rows: 1

   * - read bit
     - spare (group)
     - inputs joined
     - output drives
     - cell left dead
   * - 0
     - ``spare53_nand2x1_1`` (spare53, channel 1)
     - A ``_15961_``, B ``_16090_``
     - ``_42363_/A1`` (new net ``eco2_read_bit0``)
     - ``_42357_`` (INVx1)
   * - 1
     - ``spare53_nand2x1_2`` (spare53, channel 1)
     - A ``_15977_``, B ``_16090_``
     - ``_42374_/A1`` (new net ``eco2_read_bit1``)
     - ``_42373_`` (INVx1)

The map is ``eco/eco2/spare_map.txt``, and the list of used spares that the
spare check holds is ``eco/eco2/spare_used.txt``. Group spare53 is the
nearest with two NAND2 cells, 11 um from the multiplexer and ``_16090_``.

Each spare input leaves its group's tie net ``spare53_high`` (11 inputs
before, 7 after). No input is left open: the two dead inverters keep their
inputs on the nets they read, and their outputs are open as a spare's is.
Their nets (``_15962_``, ``_15978_``) lose every load and are removed with
their wiring. The dead inverters stay in the netlist, add about 0.5 fF to
the nets they read, and are untestable for ATPG. Group spare53 has no NAND2
left, and the farthest standard cell from an unused NAND2 is then 25.9 um
away, just within the plan's 26 um (the spare check's reserve table). A
later fix that takes a NAND2 of spare52 or spare54 breaks that bound, and
the spare check, which holds the bound over the placed reserve, reports it
only in its reserve table.

``make eco2-cones`` passes with the map, and fails on each of its failure
cases (a wrong input, a load not moved, an unknown cell, an unreadable line,
a wrong list of changed cones).

Nets and wiring layers
----------------------

The change touches 8 nets:

- new: ``eco2_read_bit0``, ``eco2_read_bit1``;
- a load added: ``_15961_``, ``_15977_``, ``_16090_``;
- pins removed: the tie net ``spare53_high``;
- removed: ``_15962_``, ``_15978_``.

So at most 8 nets are rerouted, and sign-off's goal ``nets_rerouted``
holds that count. The pins lie within 30 um of each other. Release 1.2's
wiring of these nets lies on M1 to M4, and ``_15961_`` and ``_15977_``
also have M5 trunks with their V4 cuts. The new nets and branches are
routed on M2 to M4 with V4 blocked near the change, and the existing
wiring of a net that only gains a load is kept, so M5 to M9 and V4 to V8
are unchanged, which sign-off's ``[frozen] layers`` holds. The pins are
reached from M2, so M1 is unchanged too, and six masks change: V1, M2, V2,
M3, V3 and M4.

The capture values of ``rdata_q[0]`` and ``rdata_q[1]`` change when the ID
is read in a capture cycle, so release 1.2's test patterns must be made
again for release 1.3. The chains are release 1.2's.

Timing before routing
---------------------

``make eco2-plan-timing`` times release 1.2's placement with the spare map
applied, and without it, with every wire estimated from the placement
(``flow/eco2_timing.tcl``, one corner a session). In ``func`` the search
runs through each pin of the two spares and through the inverter of the ID
read load (``_42505_``), whose net gains the two spares as loads. In
``shift``, where a search through a pin does not end behind the clock
selection, it runs to the read registers. Slack in ps, release 1.2 under
the same estimate in parentheses:

.. list-table::
   :header-rows: 1

   * - path
     - setup SS, func
     - hold FF, func
     - setup SS, shift
     - hold FF, shift
   * - read bit 0, multiplexer side / ID side
     - +1,936 / +2,074 (+1,968)
     - +77.3 / +105.9 (+69.8)
     - +5,001 (+5,033)
     - +43.2 (+43.2)
   * - read bit 1, multiplexer side / ID side
     - +1,938 / +2,077 (+1,968)
     - +81.2 / +104.9 (+74.5)
     - +5,003 (+5,033)
     - +44.9 (+44.9)
   * - other ID read bits, through ``_42505_``
     - +2,016 (+2,026)
     - +113.0 (+109.3)
     - as below
     - as below
   * - ID bits 17 and 22, loads of ``_16090_``
     - +1,978 / +1,974 routed (+1,988 / +1,984)
     - +142.8 / +147.0 routed
     - as below
     - as below
   * - every read register
     - +1,936 (+1,957)
     - +29.8 (+29.8)
     - +5,001 (+5,022)
     - +29.8 (+29.8)

The shift columns give the worst path to the read registers, whichever path
it is. The row of bits 17 and 22 was timed on the routed layout with the
stage's parasitics, by the plan's review. The read path runs on ``clk_cfg`` (5 ns), so the 32 ps that the NAND2
and its wire cost the setup of bits 0 and 1, and the 10 ps that the two new
loads cost the other ID bits, leave more than 1.9 ns. Every new path adds
delay where hold was already met, so hold improves or stays, and no new
path needs a spare buffer for hold. The routed figures are in the run
record.
