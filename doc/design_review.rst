Dipladenia-WB design review
===========================

The block plan was reviewed against the requirements before design work
began, by reviewers who had no part in it. Each finding below was shown
with a concrete failing case, and the plan carries all the fixes. Cases S1 to
S5 came up later and are settled in *Dipladenia-WB interface*.

Bench runs are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Tile order. The free count covered all 2,048 words while the
       in-place layout uses ``16 T``, so it overstated free space by 128
       words at 1,920 pixels and 1,984 at 64. A write latency of 1 to 2 us,
       or a short AW/W stall at 64 pixels, let the writer overwrite
       undrained tiles with ready high and no drop flagged.
     - high
     - The count starts at ``16 T`` words in tile order. A change of width
       or order waits for the buffer to empty.
     - bench run ``test=axi_errors``: tile order at 1.0 us latency
       and with B stalls at 64, 640 and 1,920 pixels, panel off and live
   * - R2
     - Tile fixed point. ``n s mod (N - 1)`` maps segment ``N - 1`` to
       address 0, over the next band's first segment, so the last 16
       pixels of every fourth line landed in the wrong tile.
     - high
     - Segment ``N - 1`` stays at ``N - 1`` in the writer and drain
       sequences.
     - bench run ``test=formats``: multi-band tile frames at 1,920
       and 64 pixels, word for word against the model
   * - R3
     - Settings switch. A set written over several register writes could
       be taken half written at a frame start, and the first beat of a
       frame arrived while the last frame's beats and up to 81 of its tiles
       were still inside, which then took the new base, matrix or format.
     - high
     - UPDATE register and handshake into a pending bank. Settings travel
       with the frame through each stage, and the drain keeps its own copy
       of each frame's drain settings (a frame queue since S5).
     - bench run ``test=settings``: frames alternating base, matrix
       and format in both orders, UPDATE racing the frame start, and
       ``test=registers``: UPDATE_PENDING read back
   * - R4
     - ``rst_core_n`` alone during a burst. The drain FIFO's read side
       cleared with beats still owed to an issued AW, so W hung and each
       later burst was shifted by the missing beats.
     - high
     - Clear by handshake. AW is issued only once all of a burst's beats
       are in the drain FIFO, and the AXI side finishes issued bursts and
       their responses before it clears.
     - bench run ``test=reset_sweep``: ``rst_core_n`` at each beat
       of a burst and each cycle of a pointer crossing, W count and WLAST
       checked, next frame correct
   * - R5
     - Drop with the panel live. Words reserved by an open segment were
       never returned, and after several hundred drops the idle count stayed
       below the threshold, so with the panel off ``bl_ready`` never rose.
     - high
     - On a drop the open segment is closed, its words returned, and the
       ring moves to the next segment boundary.
     - bench run ``test=drops``: repeated drops in both orders, then the
       idle count at full space and a panel-off frame completes
   * - R6
     - ``bl_ready`` budget. 285 ps after derate leaves 175 ps of insertion
       at the port flops. An LVT tree with the mux in series has a mean
       near 340 ps, and the 150 ps offset cap left them at 190 ps.
     - high
     - SLVT ``clk_core`` tree with the mux beside the pin, mean planned at
       280 ps or less, port flops about 140 ps early.
     - routed timing of ``bl_ready`` at SS in sign-off, and the clock-plan
       script's latency of the port group against its plan
   * - R7
     - Count range. Free words minus threshold did not fit 12 bits signed.
       A threshold of 0 held ready low at idle, and one above 2,048
       wrapped and overran the buffer.
     - medium
     - Threshold stored as 1 to 2,048, count rebased when it changes.
     - bench run ``test=threshold``: thresholds at 1 and 2,048 and
       writes outside the range, with the 4-cycle ready assertion
   * - R8
     - Macro power for IR. The added macro power comes on top of the
       Liberty power of 1.345 pJ a clock edge, about 86 mW with free-running
       macro clocks against the 39.5 mW assumed.
     - medium
     - Bank clocks gated by access, regfile sides by their enables. The
       grid is sized for Liberty power plus the adder.
     - sign-off power and IR drop, with both parts of macro power reported
   * - R9
     - The cell limit of 100,000 lets synthesis reach 150,000 cells, three
       times the planned size.
     - medium
     - None. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The planned 50,000
       placed cells are held by ``OUTSTANDING`` and our cell count.
     - first synthesis and placed cell counts against 50,000, recorded with
       the runs
   * - R10
     - The bank pin edge was stated as a short edge, while the pins run
       along the 84 um edge.
     - low
     - Text corrected. The mirrored pair row already assumed the long
       edge.
     - floorplan check in CI: macro orientation and pin edge facing the
       channel
   * - S1
     - The free count was reloaded at each frame start while the previous
       frame was still in the buffer, so the new frame could overwrite it.
     - high
     - The count is carried across frames. A layout change waits for an
       empty buffer, or drops the frame with the panel live.
     - bench run ``test=tile_change``: back-to-back tile frames at
       1,920 pixels with AXI stalls and blender pauses, and a width or
       order change, panel off and live
   * - S2
     - A drop in tile order left incomplete tiles in the buffer and broke
       the in-place sequence for the next frame.
     - high
     - Complete tiles are drained, the partial band is discarded and the
       tile layout restarts from an empty buffer. A frame that starts
       before that is dropped.
     - bench run ``test=drops``: a mid-band drop in tile order, then a
       frame of the same width written correctly
   * - S3
     - Legal thresholds could hang the block (no burst or tile could
       complete) or lose pixels (no room left for the skid).
     - high
     - Effective threshold clamped at each frame's first beat to at least
       3 words and at most 2,032 (linear) or ``4 T - 4`` (tile).
     - bench run ``test=threshold``: 500 in tile order at 1,920
       pixels, above 64 at 64 pixels, 2,048 in linear order, and 1
   * - S4
     - A lone ``rst_cfg_n`` or ``rst_core_n`` returned a toggle to 0, which
       the other side took as a settings update or as events.
     - high
     - Level request and acknowledge handshakes for settings and events,
       with a held transfer copy.
     - bench run ``test=registers``: each of the two resets alone
       after one UPDATE, with no false update and no false event
   * - S5
     - Short frames waiting in the buffer were written to a later frame's
       base.
     - high
     - A frame queue of drain settings, taken at each frame's first beat.
     - bench run ``test=settings``: short linear RGB565 frames,
       each with its own UPDATE and base, while AXI stalls

Release 1.1 review
------------------

The release 1.1 change (*Dipladenia-WB release 1.1 change plan*) was
reviewed against the requirements, the specification and the plan alone,
working core resets cycle by cycle through each stage of a frame and
against each other reset. The plan and the specification carry the fixes
below. E8 was found later by the bench run of the change, and the RTL was
fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The clear request and the open-frame flag are both set by the core
       reset. Where the reset reached ``core_request_q`` an edge before
       ``core_clear_req``, the AXI side sampled the flag one ``clk_fab``
       period after the request, which held only while ``clk_core`` was
       faster than ``clk_fab``. With a 1.5 ns ``clk_core`` a frame whose
       last descriptor was written on that edge got FRAME_DROPPED and then
       FRAME_DONE, and a frame opened on it got nothing. The descriptor
       pointer had the same race against the drain window.
     - high
     - The drain link's request leaves ``link_clear`` through one more flop
       without reset, so it rises no earlier than the flag's last change.
       The margins are now whole ``clk_fab`` periods at any clock ratio.
     - bench run ``test=core_reset_cut``: a core reset 0 to 8, 12, 16, 24,
       32 and 48 cycles after a first beat and 0 to 32 and 40 cycles after
       a last beat, one event each, at the nominal periods only
   * - E2
     - A frame admitted while the clear of an earlier core reset is under
       way (a pending UPDATE turns writeback on) and cut by a second core
       reset before that clear ends gets no event.
     - medium
     - None. Refusing writeback frames during the clear would change
       ``accept``, which drives about a hundred registers of the admission
       and the frame queue. The specification listed the case until the
       release 1.3 review (R1) found that it cannot happen, because
       ``bl_ready`` stays low through the whole clear.
     - bench run ``test=core_reset_cut``: a second core reset during the
       first one's clear raises nothing more (no frame admitted in between)
   * - E3
     - A FRAME_DROPPED that ``clk_core`` raised for a frame's own reason
       is lost when a core reset clears the event transfer before the
       register side has taken it, up to 64 ns after the drop.
     - medium
     - None. The transfer stays at most once, as in release 1.0. Keeping
       its state through the core reset would give it an unknown power-up
       value and could deliver an event twice. The specification gives
       the window (70 ns).
     - bench run ``test=core_reset_cut``: a core reset after a layout drop
       and after a geometry cut raises nothing more; the lost flag itself is
       not provoked
   * - E4
     - ``rst_fab_n`` with or shortly after ``rst_core_n``: frames handed
       over to the AXI side get no FRAME_DONE and frames open on the core
       side may get no FRAME_DROPPED. ``rst_fab_n`` shortly before
       ``rst_core_n`` loses the core's drop flag (E3). The specification
       did not state these outcomes.
     - medium
     - The specification's table gives the outcome for each order. Treating
       a request that is already high after an AXI-side reset as a rise would
       read the flag before power-up has cleared it.
     - bench run ``test=core_reset_cut``: ``rst_fab_n``, ``rst_cfg_n`` and
       ``rst_pix_n`` together with ``rst_core_n`` and 1, 4 and 19
       ``clk_cfg`` cycles after it, at most one flag; the other resets
       before ``rst_core_n`` are not run
   * - E5
     - "Reached the AXI side" cannot be seen at the ports, so a testbench
       could not tell which event a reset after the last beat must give;
       "about 60 ns" and the ``rst_cfg_n`` row gave no bound.
     - medium
     - The specification gives the outcome by port events: before the last
       beat FRAME_DROPPED, after the last burst's AW handshake FRAME_DONE,
       in between exactly one of the two, matching what memory received.
       Every window has a bound.
     - bench run ``test=core_reset_cut``: resets 0 to 32 and 40 cycles
       after the last beat, and 0 to 5 ``clk_fab`` cycles after the
       FRAME_DONE responses, with memory compared
   * - E6
     - An early ``bl_sof`` that cuts one frame and opens another that is
       dropped at its first beat would need two decrements in one cycle.
     - low
     - None needed. ``accept`` excludes a frame refused at its first beat,
       and ``cut`` needs the frame in progress, so each frame adds and
       removes one.
     - bench run ``test=core_reset_cut``: a core reset after a geometry
       cut and after tile frames dropped at their first beat raises nothing
   * - E7
     - EVENTS bits are sticky, so a check that clears them once per frame
       cannot see a second event that lands before the clear.
     - low
     - The test reads EVENTS continuously and clears every bit it sees, so
       raises more than about 50 ns apart are counted. It adds a second
       reset during a clear, the other resets after ``rst_core_n``, and the
       power-up case runs in the own four-state check.
     - bench run ``test=core_reset_cut``; ``make eco1-own-checks``
       (four-state power-up run of the patched RTL)
   * - E8
     - A core reset in the cycle after a first beat's handshake cut the
       frame with no flag: the frame reaches ``frame_admission``, and the
       count, one cycle after the input register.
     - high
     - A first beat with writeback on in the input register
       (``frame_opening``) sets the flag as well.
     - bench run ``test=core_reset_cut``: failed on the first patch, passes
       on the fixed one

Release 1.2 review
------------------

The release 1.2 spare-cell plan (*Dipladenia-WB release 1.2 plan*) was
reviewed against the requirements, the block plan and the first layout of
the revision, working through a fix in each region for a flop of each
clock, a fix beside each kind of macro, IR drop and density at the groups,
and what each stage of the flow could do to a spare. The plan and the
placement stage carry the fixes below. Cases that passed: same-tree skew
and hold for a spare flop on a main leaf, reach to every macro's pins, IR
drop and channel density, the protection at every stage, and the tie
scheme.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - A fix of a blender port flop (``bl_ready``, ``input_pixel[42]``)
       that followed the rule "nearest leaf of its domain" landed on a
       main ``clk_core`` leaf, 125.8 ps later than the blender group at
       SS. ``bl_ready`` would miss its budget by about 80 ps, and an input
       flop would miss hold at FF by 82 ps.
     - high
     - The rule is the leaf of the schedule group of the flops that the
       fix works with. The spare check gives the blender port group its
       own distances, and each group holds two hold buffers.
     - ``make spare-check`` (clock domain table); plan, Connections
   * - P2
     - "A 40 um wire adds only a few picoseconds": a ``NAND2x1`` driving
       6.9 fF more costs about 41 ps at SS, against +16.8 ps of flow slack
       on ``clk_core`` at the time.
     - medium
     - The plan gives the cost per micrometre (about 0.9 ps at SS for the
       x1 and x2 gates, 0.14 for ``BUFx8``) and allows a spare only on a
       path whose slack covers it.
     - plan, Group size and placement
   * - P3
     - The mix and count were not derived. The release 1.1 change mapped
       onto the spare types needs about 275 cells with 27 XOR functions in
       a 55 x 42 um box. The south band held 1.2% of the cells and 16% of
       the groups.
     - medium
     - The reserve is sized for small fixes and the plan says that a
       change of release 1.1's size needs new base layers. The north band
       takes a 20 um pitch (33 groups against 27), and the mix gains two
       ``BUFx2`` for hold fixes.
     - ``make spare-check`` (groups per region)
   * - P4
     - The check did not hold the plan. Its bound was 30 um where the plan
       claimed about 21, 48 of the 56 groups could each be removed with
       the check still passing, and it accepted ``PLACED``.
     - medium
     - The bound is derived from the grid (26 um), the check holds the
       number of groups in each region and accepts only ``FIXED``.
     - ``make test-spare-check`` (cases ``group_region``,
       ``cell_unfixed``, ``far_cell``)
   * - P5
     - Global routing overflowed at two bank channel mouths and at the
       drain regfile pin edges, 1.3 to 2.4 um from three groups. An ECO
       route there would have to pass the crowded edge.
     - low
     - Groups keep 3 um from every macro. No trial ECO route was made, so
       the limit stands in the plan.
     - plan, Limits
   * - P6
     - A spare flop put to use could stay off the chains, against every
       functional flop on a chain, and "SI, SE and one chain link" left
       out the chain's polarity and the ``scan_en`` route.
     - low
     - A fix must stitch a used spare flop, with an ``INVx2`` of the group
       for the polarity or a new parity in the chain record.
     - plan, Connections
   * - P7
     - Figures that did not follow from the data: the group counts at
       other pitches, the share of free area, the leaf distance (up to
       13.9 um, not a few micrometres), netlist counts of release 1.1 given
       for the revision, and the ``bl_ready`` move missing from the Layout
       section.
     - low
     - Each figure was recomputed from the placement script's grid, the
       synthesized netlist and the revision's layout.
     - plan

Release 1.3 review
------------------

The release 1.3 change plan (*Dipladenia-WB release 1.3 change plan*) was
reviewed against the requirements, the specification, the release 1.2 plan
and finding E2, with the patched RTL, release 1.2's final netlist and DEF
and the synthesized release 1.3 netlist. Its first version also held the
settings capture during the drain link's clear, to remove E2. The review
worked resets of every kind, order and length through it in a testbench of
its own (360 random runs a release, a sweep of a second core reset at each
nanosecond of the first clear, six directed cases), proved the map's cones
with a solver, ran the mapped netlist at gate level and timed the other
loads of the changed nets. The plan, the specification and the map carry
the fixes below, and the revised plan (the ID revision alone) was read
again against the routed layout (V findings).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - E2 cannot happen in any release. After a core reset
       ``pixel_input`` holds ``bl_ready`` low until both clears that the
       reset starts have ended, so no frame starts or is admitted during
       the clear. With that hold removed from the RTL, release 1.2 admitted
       frames in the clear in all 31 sweep runs and lost the flag in 19,
       so the hold, not the capture gate, is what prevents E2.
     - high
     - The capture gate is dropped and release 1.3 is the ID revision
       alone. The specification states when ``bl_ready`` rises after a
       core reset and no longer lists E2.
     - the review's sweep; bench run ``test=core_reset_cut`` (a second
       core reset in the clear of the first, 8 draws of set, lengths and
       release, which fail on a copy without the recovery hold)
   * - R2
     - The reference model kept ``ID_VALUE`` at 0x5742_0100, so the bench
       failed on release 1.3 (``test=registers``, ``test=reset_alone``).
     - high
     - A model patch of release 1.3 sets 0x5742_0103.
     - ``make eco2-function``; sign-off bench and gate simulation
   * - R3
     - With the gate, ``rst_cfg_n`` during any clear lost a set that had
       reached ``clk_core``, against the specification's ``rst_cfg_n``
       row.
     - medium
     - Gate dropped. ``settings_cdc`` is release 1.2's.
     - ``make eco2-cones`` (only the two read bits differ)
   * - R4
     - With the gate, UPDATE waited for the whole of a held ``rst_fab_n``
       (2,081 ns against 189 ns), panel-only settings too, and a set taken
       during an AXI-side clear was applied again after it.
     - medium
     - Gate dropped.
     - ``make eco2-cones``
   * - R5
     - The claim that M5 stays rested on no script, since the only ECO
       route of the project reroutes touched nets up to M7, and
       ``_15961_`` and ``_15977_`` have M5 trunks. The frozen layers left
       out V4.
     - medium
     - The metal-only stage keeps the wiring of a net that only gains a
       load, routes on M2 to M4 with V4 blocked near the change, and
       compares every other net and the M5 to M9 and V4 to V8 shapes with
       the start. V4 is in the frozen layers.
     - ``make eco2-layout`` (DEF comparison); sign-off frozen
   * - R6
     - The pre-route table left out the other loads of the nets that gain
       a load (with the gate, ``core_clear_req`` to
       ``row_address[26]`` fell from +101.7 to +82.2 ps at SS).
     - low
     - Without the gate only ``_16090_`` gains loads besides the two
       multiplexer nets, and its other ID bits are in the table (+2,016 ps
       at SS, 10 ps less).
     - ``make eco2-plan-timing``; sign-off slack on the routed layout
   * - R7
     - The shift hold column hid a -16.1 ps estimate to
       ``pending_settings[26]`` and misquoted its sign-off figure.
     - low
     - Gate dropped, so that path is not in the change.
     - plan, Timing before routing
   * - R8
     - ``nets_rerouted`` was allowed 99 where the plan derived 13.
     - low
     - The goal is the plan's count, 8 for the ID revision.
     - sign-off goals
   * - R9
     - The 40 ns bound on the end of the clear was not derived and cannot
       be seen at the ports (worst 28.7 ns over 720 runs).
     - low
     - Removed with the gate. The specification ties ``bl_ready`` to the
       end of both clears.
     - specification, Ready
   * - R10
     - The dead inverters' nets keep their wiring unless the stage deletes
       it, which the routing and structure checks would see.
     - low
     - The stage removes the nets with no pins left, with their wires.
     - ``make eco2-layout``; sign-off routing and structure
   * - R11
     - No bench case covered the changed behaviour, and ATPG patterns must
       be made again.
     - low
     - The bench reads the ID in the first access after each reset and
       sweeps a second core reset through the clear. The chains are
       unchanged, and the scan shift simulation runs on the release 1.3
       netlist. ATPG is the chip's.
     - bench runs ``test=core_reset_cut`` (ID in the first access after
       each reset), ``test=registers``, ``test=reset_alone``;
       ``make eco2-own-checks`` (scan shift)
   * - R12
     - The plan listed neither the masks that change nor the reserve left.
     - low
     - Both are in the plan and the integration notes (M1 to M4 and V1 to
       V3; spare53 without NAND2, 25.9 um to the nearest).
     - ``make eco2-spare-check`` (reserve table)
   * - R13
     - ``_16090_`` is the inverted ID read load (index 31, mapped, a read
       access), not the ID select alone.
     - low
     - Wording corrected. The function was proved either way.
     - plan, Mapping onto spares
   * - R14
     - The cone comparison skipped registers found only in the start
       netlist.
     - low
     - It fails on any such register that is not a spare.
     - ``make test-eco-cones`` (case ``extra_register``)

The revised plan, the ID revision alone, was read again with the routed
layout of its map: the new ``bl_ready`` text against the RTL at every reset
order (360 random runs, 91 second-reset gaps, 1,174 sweep steps, and a
mutant without the recovery hold that the check caught 579 times), the ID
on the RTL and on the routed netlist at gate level, a solver proof of the
routed netlist's changed cones, a DEF and GDS comparison with release 1.2,
and the routed timing of the other loads of ``_16090_``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - R2 was still open: the model expected 0x5742_0100.
     - high
     - Model patch of release 1.3.
     - ``make eco2-function``
   * - V2
     - The integration notes, README and E2 row still described the
       dropped gate and E2 as a lost flag.
     - medium
     - Rewritten for the ID revision. E2 is closed above as not reachable.
     - documents
   * - V3
     - The plan cited R1 as an unrelated finding and a run record that did
       not exist yet.
     - low
     - Citation corrected. The run records are R17 and R18.
     - plan; run records
   * - V4
     - The Ready text left out two behaviours: a clear that ``rst_fab_n``
       or ``rst_pix_n`` starts after the core reset's own clears does not
       hold ``bl_ready`` (high for 3 to 23 cycles inside it in 302 runs),
       and the core reset's clears wait for a held ``rst_fab_n`` or
       ``rst_pix_n`` (``bl_ready`` rose 25 to 46 ns after its end), so
       writeback waits for a ``rst_pix_n`` that overlaps a core reset.
     - low
     - Both are in the Ready section and the ``rst_pix_n`` row. No RTL
       change, since releases 1.0 to 1.2 behave the same.
     - the review's sweep; no bench run
   * - V5
     - Older than release 1.3: a frame whose pending set turns the panel
       on during a ``rst_pix_n`` clear loses 1 to 4 beats, SOF included,
       at the panel (322 of 322 runs after a core reset, 11 of 81 with
       ``rst_pix_n`` alone).
     - low
     - Stated in the ``rst_pix_n`` row and listed as a known weakness. Not
       fixed in a metal-only revision.
     - the review's sweep; no bench run
   * - V6
     - The stage's path report timed only the spares' outputs, and the
       plan left out ID bits 17 and 22, which also load ``_16090_``.
     - low
     - Rows added with the routed figures (+1,978 and +1,974 ps setup at
       SS, +142.8 and +147.0 ps hold at FF).
     - plan; sign-off slack
   * - V7
     - Bit 8 takes its ID term from ``_16042_``, bits 17 and 22 from
       ``_16090_`` directly.
     - low
     - Corrected.
     - plan
   * - V8
     - M1 does not change (GDS comparison), so six masks change, not
       seven.
     - low
     - Corrected.
     - plan; integration notes
   * - V9
     - E4 is lost because the AXI side leaves its reset with
       ``clear_seen`` set and never sees the clear rise, and E3 also
       involves the flags upstream of the event transfer.
     - low
     - Reworded. Neither changes the decision.
     - plan
   * - V10
     - The NAND2 reserve is at its bound (25.947 um against 26 um), and
       the spare check judges the bound with used spares counted.
     - low
     - Stated in the plan. The reserve table of the spare check shows it.
     - ``make eco2-spare-check``
   * - V11
     - The test impact was not stated.
     - low
     - The plan and the integration notes say that patterns must be made
       again. The scan shift simulation runs on the release 1.3 netlist.
     - ``make eco2-own-checks``

Cases that passed: the map's cones (a solver proved all 1,261 cones that
the edited nets reach, and found the 244 that a polarity error breaks); the
ID in the first access after every reset, alone, twice, in every order and
all four together, in the RTL and in the mapped netlist at gate level; the
settings handshake at every reset (no deadlock, no set with other values,
UPDATE_PENDING right), and with the gate dropped each set taken once in the
directed cases; a second core reset at every gap; resets of 4 to 12
cycles of their own clock; the clock domains of the new paths; the tie nets
(``spare53_high`` from 11 to 7 inputs); the net count and the existing
layers of the changed nets; on the routed revision, 8 changed nets as the
stage lists them, every other net's DEF entry and the M5 and V4 shapes of
``_15961_`` and ``_15977_`` unchanged, and a GDS comparison that is empty
on the base layers, M1, M5 to M9 and V4 to V8.

Release 2.0 review
------------------

The release 2.0 plan (*Dipladenia-WB release 2.0 plan*), the 1.2 GHz
speed grade, was reviewed against the requirements, the specification, the
block plan, the clock plan, the grade's limits and its constraints for both
modes. Its budgets were recomputed and worked through at SS and FF in both
modes, one corner a session with sign-off's extracted parasitics, in these
sessions:

- R19 at 833 ps: release 1.3's final layout at the grade's constraints
  (the plan's own class tables).
- R20 SS and R20 FF: the grade's first layout at its functional
  constraints, with the class tables and a second pass of the class script
  for setup at FF and hold at SS.
- R20 shift SS and R20 shift FF: two sessions of the review on the same
  layout with the shift constraints, which read the clock arrival at every
  ``clk_core`` clock pin by group and the 40 worst hold endpoints. The FF
  session gives sign-off's worst hold to 0.01 ps.
- R20 sign-off: the full report of the grade's configuration, which fails
  only on the missing run record.

An offset is the mean of the early and late arrival of a group against that
of the main ``clk_core`` flops, derates included. The review also read the
grade's flow (clock plan and last stage), the locked bench's ready check and
threshold case, and the bench logs of the R19 and R20 sign-offs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - Hold at FF in scan shift. R20 sign-off reads +2.86 ps from
       ``u_drain_fifo.u_read_pointer.gray[0]`` to
       ``u_read_pointer_sync.stage1[0]``, against the plan's +7.2 ps of
       release 1.2 and 9.1 ps short of the 12 ps that the last stage repairs
       to. In R20 shift FF 25 endpoints are below 10 ps. All but one are D
       inputs of ``clk_core`` flops launched from another tree (the
       read-pointer synchronizers of the drain, descriptor and panel FIFOs,
       ``u_link_clear.u_answer_sync``, and ``u_settings_cdc.pending_settings``
       from ``transfer_q``), which only scan mode times for hold. The other
       is ``scan_in[1]`` at +8.5 ps. The worst path launches on the
       ``clk_fab`` tree (155.1 ps) and captures on the ``clk_core`` tree
       (198.3 ps), which share only the ``scan_clk`` port, so a chip top's
       skew does not enter. Each further 1% of derate on those 329 ps of
       separate branches costs 3.3 ps, and a top that times the block flat
       with more than 12.9 ps of hold uncertainty on ``scan_clk`` fails it.
       The plan gives no margin for the chip. The 4 to 6 ps that the grade's
       flow now quotes for a chip top is derived nowhere, and the hand-off
       read-back bounds the views to 4 ps at the ports only.
     - medium
     - Fixed in the flow. A stage-wide margin did not pay (15 ps took 2,241
       more hold buffers and reached only +3.7 ps, 20 ps took 5,093 more), so the last stage
       gives the 352 capture registers of the crossings 10 ps more hold
       uncertainty in scan shift alone (``flow/shift_crossing_hold.tcl``,
       842 more buffers). The plan (Hold after the tree changes) and the
       integration notes (Release 2.0 changes) state +6 ps beyond the
       10 ps of uncertainty, or 16 ps of hold uncertainty for a flat top.
     - R20 final sign-off: ``hold/shift/FF`` +6.5 ps (``scan_in[1]``),
       ``hold/func/FF`` +10.3 ps, hold buffers 5.18% of cell area
       (``make grade-own-checks``); R21
   * - G2
     - ``bl_ready`` within 4 cycles of the threshold beat is not covered by
       a bench case at 833 ps. The ready check was armed in five runs of the
       R20 sign-off and saw 0 crossings in each (``test=threshold``: 12,032
       beats, closest upper bound 14 words above the threshold). The
       threshold comparison is differential (4,350 against 2,350 beats at
       thresholds 3 and 1,003, and 1,534 against 1,334 at 3 and 103), so a
       loop one cycle longer at both thresholds passes it. The R19 logs at
       943 ps read the same. The bench runs the RTL without delays, so the
       period does not change the cycle count. At 833 ps the loop is a
       timing question, which R20 answers (+58.4 ps at SS into the loop
       registers).
     - medium
     - The plan now cites the loop's routed setup and equivalence with the
       unchanged RTL, says that the locked bench never fires its ready
       check, and adds an own directed test of the whole block at the
       grade's periods that measures the cycles and beats after each
       crossing, with a failure case.
     - R20 sign-off ``setup/func/SS`` and ``equiv``;
       ``tests/unit/ready_bound_tb.sv`` in ``make ci``
   * - G3
     - The reasons of the grade's offsets rest on release 1.3's layout, not
       on the grade's. The ``blender_ports`` reason quotes 263.4 ps for
       ``bl_ready`` with a 25.3 ps hold buffer behind the shift mux, where
       R20 SS has 234.5 ps against 265 ps and no hold buffer there. The
       ``banks`` reason quotes +284 and +354 ps, where R20 SS has +312.0 ps
       on the bank read and +290.8 ps into the bank data pins. The
       ``occupancy_loop`` reason quotes -26.3 ps, where R20 SS has +58.4 ps.
       The clock plan has no release 2.0 section to carry the reasons and
       the grade's table, while the requirements want every offset written
       with its reason and listed against its achieved latency.
     - low
     - Fixed. The reasons in ``flow/clock_plan_1200mhz.tcl`` quote R20, and
       the clock plan has a Release 2.0 section with the reasons and the
       grade's generated table.
     - clock plan, Release 2.0; the grade's clock plan table (R20 final,
       R21)
   * - G4
     - The specification is not updated for the grade. The ID row gives
       [15:8] as release 0x01 and the value 0x5742_0103, where the grade
       reads 0x5742_0200. The port table gives ``clk_core`` at 943 ps, so 4
       cycles of ``rst_core_n`` read 3.8 ns where the grade allows 3.3 ns.
       The bench passes only because the model patch carries the new ID.
       Nothing tells software that release 2, revision 0 has release 1.3's
       function.
     - medium
     - Fixed. The interface gives ``clk_core`` at 833 ps in release 2.0 and
       the ID of every release, 0x5742_0200 being release 1.3's function at
       1.2 GHz.
     - bench runs ``test=registers`` and ``test=core_reset_cut`` (ID in the
       first access after each reset) in R20 sign-off; specification
   * - G5
     - The plan does not say that offsets are judged at SS only. R20 SS
       has the blender port flops 125.8 ps early (14.2 ps short of 140) and
       the banks 67.4 ps (2.6 ps short), and R20 shift SS reads the same.
       At FF both modes read 86.9 and 46.0 ps (53.1 and 24.0 ps short). The
       grade's clock plan table, without derates, gives 126.5 and 67.9 ps
       at the slow corner and 86.5 and 45.5 ps at the fast one.
       Their effect at FF is on hold, which is met (bank ``ce_in`` +18.0 ps,
       blender port flops +13.3 ps, ``bl_*`` inputs +18.5 ps). The plan also
       has the bounds reversed. A larger offset gains ``bl_ready``
       (+30.5 ps at SS) and costs the inputs (+46.3 ps), so the output
       bounds the offset from below and the inputs from above. The two
       balance about 8 ps earlier than R20.
     - low
     - Fixed in the plan (Clock plan, and The bl_* inputs).
     - the grade's clock plan table (scheduled offsets); R20 sign-off
       hold
   * - G6
     - Cell count. Sign-off reads ``cells`` as the planned count and holds
       the design to 1.5 times it ("30848 cells (at most 1.08e+05) ...
       72000 planned"). The ceiling is 108,000, three times the plan's
       36,000, and not the 72,000 that the plan gives (as R9 found for
       release 1.0). R20 synthesized 30,909 cells and placed 38,025, of which
       1,116 are spares, so 36,909 without them (2.5% over the plan). No own
       check holds the planned count.
     - low
     - Fixed in the plan (Cells, Vt and hold buffers). The run records give
       the synthesized and placed counts against 36,000.
     - R20 sign-off ``size``; run record
   * - G7
     - The plan expects synthesis at 833 ps to double the SLVT share and the
       hold padding to stay as before. R20 places 1,548 SLVT cells of
       38,025 (4.07%), 3.2 times R19's 1.27% and below release 1.3's
       synthesized 4.5%. It has 3,062 hold buffers of 234.2 um2 (4.01% of
       the standard-cell area) against R19's 3,662 (4.72%), 1,280 of them
       for the blender port group and 657 on paths between trees. Both are
       far under 28% and 10%, but the hold figure rests on the 12 ps margin
       that G1 changes.
     - low
     - Fixed in the plan. The final figures, 3.57% SLVT and 5.18% hold
       buffers, are in the R21 record.
     - the grade's clock plan table (hold buffers); ``make
       grade-own-checks`` (cell mix), to run
   * - G8
     - The bench does not run at 833 ps. Its 1 ps precision rounds the half
       period to 417 ps, so ``clk_core`` runs at 834 ps, as the R20 power
       check reports. Pixels a cycle do not depend on it, and power reads
       0.1% low.
     - low
     - Plan text corrected (Throughput). The bench is locked and needs no
       change.
     - R20 sign-off ``power`` (period check)
   * - G9
     - The plan cites the R20 run record by file name, and the record does
       not exist yet.
     - low
     - Fixed. The plan cites *R20: release 2.0 trial and first layout*.
     - plan; run record

Cases that passed, with the R20 sign-off figures unless a session is named:

- Ports at SS setup and FF hold in ``func``: ``bl_ready`` +30.5 and
  +104.5 ps, ``bl_*`` inputs +46.3 and +18.5 ps, ``axi_*`` inputs +173.8 and
  +31.0 ps and outputs +397.6 and +39.6 ps, ``pn_*`` inputs +1,349.9 and
  +25.9 ps and outputs +1,721.3 and +48.4 ps, ``cfg_*`` inputs +1,815.6 and
  +16.0 ps and outputs +2,365.0 and +48.6 ps. Setup at FF and hold at SS
  (R20 FF, R20 SS) have more slack in every class. In scan shift the scan
  ports read +5,487.8 ps (inputs) and +5,448.8 ps (outputs) of setup at SS
  and +8.5 and +72.1 ps of hold at FF, and no other port has less than
  +4,899.3 ps of setup at SS. ``bl_ready`` counts from the ``clk_core``
  pin with no hold buffer left on the shared segment (clock 127.6 ps at the
  flop, data at 234.5 ps against 265 ps, R20 SS).
- Clock trees: ``clk_core`` insertion at most 268.3 ps (``func``) and
  310.8 ps (shift) at SS in the late view (R20 SS, R20 shift SS), and 253
  and 293 ps in the grade's clock plan table, which also gives 37 ps of skew
  outside the groups and a worst tree slew of 53.4 ps at the slow corner and
  48.9 ps at the fast one. Sign-off reads 28.3 ps of tree slew at TT.
- Crossings: 348 endpoints bounded at 833 ps, the worst +420.1 ps at SS
  (a descriptor FIFO entry to ``u_axi_write_master.head_q``, ``clk_core``
  to ``clk_fab``, R20 SS) against +517.6 ps in R19 at 833 ps. The bound is
  no longer than any destination period. The reset inputs keep +636.6 ps of
  recovery at SS, and the worst removal is +19.8 ps in shift at FF
  (``rst_cfg_n``).
- The plan's closure without a schedule for the loop and the four
  register-to-register classes: R20 SS reads +58.4 ps into the loop
  registers, +40.8 ps register to register (``frame_settings[238]`` to
  ``lower_product[1][1][0][15]``) and +312.0 ps on the bank read.
- Power and IR drop, estimates because the SRAM views are typical only:
  72.66 mW at TT against the plan's 73 mW (macros 55.68 mW, leakage 1.75 mW
  at 4.07% SLVT against 1.74 mW in R19), and a static drop of 1.57% (VDD)
  and 1.55% (VSS) at the lane 0 drain regfile against the plan's 1.63%.
- Throughput: two pixels a cycle at 1.2 GHz are 9.6 GB/s, which needs 35.6
  bursts of 256 B in flight at 0.95 us. The 48 of ``OUTSTANDING`` carry
  12.9 GB/s, and the R20 bench read 1.9974 pixels a cycle.

Release 2.1 review
------------------

The release 2.1 plan (*Dipladenia-WB release 2.1 plan*), register clock
gating of release 2.0, was reviewed against the requirements, the
specification, the clock plan, the limits and the RTL patch. The review
recomputed the estimates from release 2.0's sign-off power and activity
(R21), timed the first and the last trial of R23 (T1 and T3) with
sign-off's parasitics and Liberty, and built the locked bench on damaged
copies of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - On T1 each gate hung on the root tree as a plain sink behind an
       ``ICGx1`` with up to four levels of its own. Gated ``clk_core`` flops
       arrived at 300 ps at SS against 208 ps for the others, skew outside
       the groups was 139.3 ps (limit 80), hold buffers took 13.16% of the
       cell area (limit 10%), and ``bl_ready`` kept +4.1 ps.
     - high
     - Gates sized to ``ICGx5`` and the trees behind them built before the
       root trees (``flow/cts_pre.tcl``), and the chains kept together by
       gate (``flow/scan_stitch.tcl``). T3: skew 31.4 ps, hold buffers
       5.63%, ``bl_ready`` +23.8 ps.
     - clock plan and cell mix checks, R23 T2 and T3, R24
   * - P2
     - Clock slew at SS over 60 ps at 34 pins on T1, at the ``ICGx1``
       outputs and the first buffers behind them.
     - medium
     - ``ICGx5``. On T3 the worst is 59.4 ps by the clock plan check, on
       ``clk_pix`` behind a release 2.0 register-file gate, where release
       2.0 had 53.7 ps. It passes with 0.6 ps to spare.
     - clock plan check, R24
   * - P3
     - The flow's shift scenes use the kit's Liberty, whose clock arc of
       the gate holds only when ``ENA`` or ``SE`` is set. With ``scan_en``
       held at 1 the flow's timer finds no hold path into the 2,697 gated
       ``clk_core`` SI pins, while sign-off's copy of the Liberty times all
       of them. Hold repair in the flow cannot see a shift-only path that
       starts or ends at a gated flop.
     - medium
     - None in release 2.1. Sign-off times every gated flop in shift and
       reads +10.0 ps of hold at FF, and the last stage's function-mode
       repair covers the SI paths within one tree. Listed as open.
     - sign-off slack, shift at FF, R24
   * - P4
     - A descriptor FIFO entry whose gate opens one cycle late passes the
       locked bench and the first version of the gated storage test,
       because the write data is held until the next burst starts.
     - medium
     - The gated storage test now changes the data right after the edge
       that takes it and writes back to back. The late gate fails it (207
       errors), and so do a late queue entry gate and a stuck tag bit.
     - ``make test-gated-storage``, in CI
   * - P5
     - The plan took a data register's open share as twice its toggles per
       cycle. The gates' clock activity on T1 gives 23.7% for
       ``df_wr_data`` (9.0% planned), 47.3% for ``bank_wdata``, 35.5% for
       ``head_data`` and ``w_data_q``. A gate costs 0.83 uW (``ICGx1``) or
       2.35 uW (``ICGx5``), not 4.7 uW.
     - low
     - Estimate corrected in the plan (4.18 mW, 68.5 mW). The goal is met
       either way: 67.37 mW measured.
     - sign-off power, R24
   * - P6
     - The plan said no gate moves the scheduled groups, expected the
       blender ports 95 ps early at FF where the clock plan holds 90 ps,
       and gave the 20 ps tolerance at SS only while the check also judges
       FF. On T1 the blender group moved from 114.7 to 141.8 ps of
       insertion.
     - low
     - Plan text corrected. The groups' insertion follows the main tree's
       mean, which the gates' trees raise by about 5 ps on T3.
     - clock plan check at both corners, R24
   * - P7
     - ``lane_load`` in the packer keeps release 2.0's reset of
       ``pk_word``, which no output shows: a copy without it passes every
       run. The ``frame_settings`` gate's reset term is caught by the
       ``registers`` run only.
     - low
     - None. The reset value is release 2.0's, kept so that release 2.1
       holds the same state after reset. The lockstep bench compares every
       output from reset on.
     - ``make test-lockstep``
   * - P8
     - The specification's ID row stops at release 2.0.
     - low
     - Release 2.1's 0x5742_0201 added (*Dipladenia-WB interface*, ID).
     - lockstep ID exception, bench

Cases that passed, with the review's evidence:

- Gate enable setup at SS is a clock gating check on every gate against
  its own clock pin. The worst on T3 is +88.2 ps (end queue entries), on T1
  from +125.7 ps (token queue) to +842.7 ps (drain spare register).
- Hold at FF on T1 into gated flops +12.1 ps (function) and +8.3 ps
  (shift), out of them +26.8 ps. Every gated flop is a shift endpoint on
  ``scan_clk`` in sign-off's timing.
- Every gate's SE pin is ``scan_en``. In capture a gated flop loads only
  when its enable is set and otherwise keeps the shifted value.
- Every enable equals release 2.0's load condition. A reset of each domain
  while a gate is shut and the first cycle after it pass on the patched
  RTL (reset and settings runs). The reset reaches five enables
  (``frame_settings`` and the four packer lanes), and a short pulse there
  is harmless because a reset lasts at least 4 cycles.
- A gate that opens one cycle late or never fails at least one locked run
  for every class but the descriptor FIFO's late gate (P4). The lockstep
  bench fails in the same runs and names the first port that differs.
- No capture register is gated, and the descriptor reads keep over 300 ps
  of margin even with T1's 92 ps launch skew.

Release 2.2 review
------------------

The release 2.2 plan (*Dipladenia-WB release 2.2 plan*), release 2.1 at an
outline of its own, was reviewed against the requirements, the
specification and the flow scripts. The review recounted the pins, their
pitch, span and order from release 1.0's and the first trial's DEF (R25
T2), the channels from the macro LEFs and placements, the bump points
against the M9 straps of the trial's DEF, and the outline arithmetic, and
read the trial's tree and clock plan reports.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - Built for 152 ps to land on 140, the blender group stayed at
       128.1 ps of insertion and the whole ``clk_core`` main tree came
       18 ps later (mean 266.6 ps at SS, 324 ps in scan shift), so the
       budgets that count from the clock pin gained nothing.
     - medium
     - The group is planned where its own tree lands, 125 ps early at SS
       and 85 ps at FF, and built for 137 ps at placement estimates, so
       the main tree is not held back.
     - clock plan check, R25 T6 (124.0 and 83.8 ps), R26
   * - A2
     - A band of 140 +- 20 ps reaches 160 ps, over the plan's cap of
       150 ps on an offset, and the tree step accepts its aim within 10 ps.
     - medium
     - The band is now 105 to 145 ps.
     - clock plan check, R26
   * - A3
     - The FF figures assumed 0.64 of the SS offsets, where the groups
       came to 0.68 (R24), and the plan gave the group's insertion as
       113 ps where R24's mean is 127.1 ps.
     - low
     - FF plans of 85 and 47 ps from the measured ratio, insertion
       corrected.
     - clock plan check at FF, R25 T6 (83.8 and 51.5 ps)
   * - A4
     - The pin shifts after snapping to tracks are -1.056, -1.088 and
       -1.632 um, not -1.08 and -1.62.
     - low
     - Table corrected. Order and pitch are unaffected.
     - ``make area-lef-check``, frozen ``pin_order``
   * - A5
     - Channel widths were the script's raw figures, and M3 and M5 run
       along the bank channels, not across them. Clear of straps the
       channel has 293 M5 and 216 M7 tracks for about 400 nets, and the
       north strip 181 M4, 112 M6 and 193 M2 tracks. Only 148 AXI pins lie
       over the drain FIFO.
     - low
     - Channel table corrected. Every channel has room.
     - global route overflow and detailed routing, R25, R26
   * - A6
     - Only 27 of the 64 port flops stand in the west strip (up to
       x = 95.4 um), and the register port and settings logic sits at 83
       to 93 um, not in the south band.
     - low
     - The plan records where the units landed. The worst paths (pixel
       input into the converter, +38.6 ps on T2) limit no release figure,
       so the placer stays unguided.
     - layout picture and worst paths, R26
   * - A7
     - The drop estimate assumed that nothing changes, but the cells are
       5% denser, macros move by up to 2.7 um against the bumps, and the
       easternmost VSS M9 strap and the top VSS M8 strap are gone.
     - low
     - Estimate reworded (a little over 1.5%). T2 measured 1.72%.
     - sign-off drop check, R26
   * - A8
     - The layout settings and the limits' comment gave 16,657 um2,
       54.09% and 54.6%, where the floorplan measures 16,668 um2, 54.13%
       and 54.7%.
     - low
     - ``flow/area.mk`` corrected. The limits file is locked and keeps its
       comment. The goal is unaffected.
     - cell mix check
   * - A9
     - The driver rule of T2 put a buffer ahead of seven gates, six of
       them ``clk_core`` register gates, after their trees were balanced.
     - low
     - The rule now acts only on far clock pins of gates and of trees
       behind gates over 55 ps, two pins on T6.
     - clock plan check (slew and skew), R25 T6, R26
   * - A10
     - Release 2.1's finding P3 was closed on one path from scratch logs.
     - low
     - The probe and its figures are in the trial record.
     - R25
   * - A11
     - Nothing checked release 2.2's outline against the floorplan rules,
       the test command lacked the new configuration's function checks,
       and the plan did not mention the spare cells.
     - low
     - ``make area-check-floorplan`` (flow gate and floorplan check on
       the placed layout, spare flops exempt from the chain count, with a
       failure case), ``area-function`` in the test command, spares in
       the plan.
     - ``make area-own-checks``, CI

Cases that passed, with the review's evidence:

- Pin counts 66, 66, 376 and 104 plus ``scan_clk``, pitches 0.96, 0.96,
  0.432 and 0.96 um, spans 62.40, 62.40, 162.00 and 98.88 um.
- The order of the pins along every edge, their layers and directions
  equal release 1.0's DEF and LEF.
- Macro pin counts (267, 208, 210 on M4), origins and heights as planned,
  strips of 13.20, 8.72, 21.28 and 8.64 um.
- 20 VDD and 20 VSS straps on M9, and all 150 bump points on an M9 strap
  of their own net inside the core.
- Cells 4,215 um2 and macros 12,453 um2, die 32,360.6 um2, exactly 3:2
  and 89.4 um2 under the goal, starting at 54.13%. No other 3:2 grid die
  lies within the check's band (the next sizes start at 57.55% and
  51.01%).

Release 2.3 review
------------------

The release 2.3 change plan (*Dipladenia-WB release 2.3 change plan*), the
panel clear hold made from release 2.2's spare cells, was read against the
requirements, the specification (Ready, Panel clear hold, Resets), release
1.2's spare plan, release 2.2's area plan, the patched RTL and the
pre-route timing tables. Every net and cell of the spare map was looked up
in release 2.2's final netlist and DEF for its driver, loads, wiring layers
and place, and the logic of each reconnected gate was worked out from the
pins. A bench of the review on the patched RTL (full block, simulator,
frames of 32 beats, panel ready always high) swept a first beat over the
cycles around a ``rst_pix_n`` clear with the panel on (22 runs), and an
UPDATE that turns the panel on over the whole clear with writeback off and
on in the active set (67 runs each). The ``rst_pix_n`` orders against a core
reset, ``rst_cfg_n`` and the ready bound were worked through on the RTL and
not simulated. The layout flow, the cone comparison, the equivalence and
sign-off were not run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The guarantee is one cycle out. With the panel on, a first beat
       whose handshake falls in the first cycle of the clear request (the
       edge after the request reaches ``clk_core``) is accepted, because
       ``bl_ready`` was decided a cycle earlier, and its panel FIFO write
       lands in the clear. The panel received 31 of its 32 beats, from
       beat 1 without ``bl_sof``. The specification counts that frame as
       accepted after the request and so as delivered whole. The
       specification also names "the cycle before the clear is under way"
       and "the cycle in which that set reaches ``clk_core``" where the RTL
       blocks the take for handshakes in the cycles from one before the
       request to two before its end, and for both the handshake before
       and the one in the cycle in which ``pending_q`` rises.
     - medium
     - Restate the Panel clear hold section in handshake cycles, with the
       request high from cycle c to f - 1: beats handshaked up to cycle c
       belong to the cut frame, a first beat handshaked in cycles c - 1 to
       f - 2 does not take a pending set with the panel on, and delivery
       is guaranteed from cycle c + 1. Driving the hold from the request's
       next state would close the cycle but does not fit the ``bl_ready``
       path in a metal-only change. Done: the section now counts handshake
       cycles, with delivery from the request's second cycle.
     - ``make test-panel-clear`` (PANEL HOLD and PANEL LOSS checks over
       every cycle of the clear); specification, Panel clear hold
   * - M2
     - The plan counts 30 changed nets (12 new, 8 that gain a load, 4
       that lose a pin and 6 tie nets) and says that sign-off's
       ``nets_rerouted`` goal holds that count, but the revision's
       configuration sets ``max = 29``.
     - medium
     - Count the nets from the stage's net list and set the goal and the
       plan to the same figure. Done: 30 in both (the released map adds
       an INVx2 and its net).
     - ``make eco3-layout`` net list; sign-off goal ``nets_rerouted``,
       R28
   * - M3
     - Nothing checks the result of the fix. The lockstep bench compares
       release 2.3 with release 2.2 only until the hold first acts and then
       stops comparing. The locked bench is release 2.2's. When the review
       read the sources, ``flow/eco3.mk`` included
       ``tests/panel_clear/panel_clear.mk``, which did not exist. A bench
       patch and its failure cases appeared later and were not reviewed.
     - medium
     - Add the directed test: frame starts and a panel-on UPDATE swept
       through a ``rst_pix_n`` clear, and ``rst_pix_n`` before, with and
       after ``rst_core_n`` and after the core reset's panel FIFO clear.
       It checks that every frame whose set has the panel on reaches the
       panel whole, ``bl_sof`` first, and which frame takes the set. Run
       it in ``eco3-function``. Done as the panel clear test, run by its
       own targets, since sign-off's design check holds the bench to the
       locked runs and keeps it from reaching inside the design.
     - ``make test-panel-clear`` and ``test-panel-clear-loss`` in CI,
       ``test-panel-clear-mutants``, ``test-lockstep-eco3``
   * - M4
     - The copy ``spare53_sdfhx1_1`` is a clone in functional mode only.
       In scan shift the request flop takes its SI and the copy, with SE
       tied low, keeps taking ``_045_``, so the two differ until the first
       functional edge, and the copy is a non-scan flop for ATPG. Its D
       is then a live shift-mode endpoint, launched on leaf 78 and
       captured on leaf 42, and no plan table times it in shift. The
       "as below" rows give no such figure.
     - low
     - Say in the plan that the clone holds with ``scan_en`` low, which
       the equivalence's scan hold gives, and that ATPG must model the
       copy as a non-scan cell. Add ``spare53_sdfhx1_1/D`` to the shift
       run's endpoints. Done (plan, Mapping and Timing before routing:
       +9,227.5 ps setup at SS and +98.8 ps hold at FF in ``shift``).
     - ``make eco3-plan-timing``; sign-off ``hold/shift/FF``, R28
   * - M5
     - "Each new path adds delay where hold was already met" does not
       hold. Hold at FF falls into ``pending_q`` from +40.8 to +33.2 ps,
       because the OAI22 takes ``net1383`` ahead of the inverter
       ``_5253_``. Through ``_1529_/A`` it falls from +148.7 to +143.8 ps.
       From the copy to ``pending_q`` it is +42.8 ps. The shift hold of
       ``rdata_q[1]`` (+25.8 ps) is the path of ``rdata_q[10]``, which the
       pattern ``rdata_q?1?*`` also matches.
     - low
     - Reword. Every figure is positive, so no hold buffer is needed.
       Take the ``rdata_q[1]`` figures from a run through the changed pin.
       Done: the plan gives both falls, and the endpoint pattern now
       names ``rdata_q[1]`` alone (+26.8 ps, its own hold loop).
     - sign-off ``hold/func/FF`` and ``hold/shift/FF`` on the routed
       revision, R28
   * - M6
     - While ``rst_pix_n`` is held, a pending set with the panel on holds
       ``bl_ready`` low, which also stops writeback-only frames. Software
       cannot take the set back, because UPDATE is ignored while it is
       pending and ``rst_cfg_n`` leaves the pending bank. Only the end of
       the panel reset or a core reset ends it. The ``rst_pix_n`` row
       still says that writeback goes on.
     - low
     - No RTL change. State in the ``rst_pix_n`` row and the integration
       notes that writeback waits for the end of the panel reset in that
       case, so the panel should leave reset before an UPDATE turns it on.
       Done in the Panel clear hold section, the ``rst_pix_n`` row and the
       integration notes.
     - specification; ``make test-panel-clear`` (held ``rst_pix_n``)

Cases that passed:

- Each reconnected gate gives the plan's term. ``_1351_`` is the QN of
  ``pending_settings[239]`` (the panel enable), ``_3623_`` its inverse,
  ``_0245_`` is ``pending_q``, ``_0804_`` is the frame's panel enable,
  ``_3879_`` is the inverse of ``net1383``, and the OA331 ``_1729_`` and
  OR3 ``_4661_`` are the only gates that decode the take from
  ``pending_q``. The request flop's D ``_045_`` holds its synchronous set,
  so the copy also follows it through reset.
- Every named net exists with the stated driver. The nets that lose a pin
  keep their other loads or gain the spare's input (``_3064_`` keeps an
  inverter and an SI, ``_3879_`` four loads), have no wiring above M4,
  and leave no cell without a load. Each tie net keeps its TIEHI or TIELO
  cell and other loads (``spare53_low`` 15 of 26, with SE and SI).
- The places in the DEF match the plan (the copy 107 um west of the
  request, the hold's NOR2 19 um north of the guard), and every figure of
  the plan's timing table equals its pre-route table.
- With writeback off and on in the active set and a panel-on set reaching
  ``clk_core`` anywhere from 7 cycles before the clear to 12 after its
  end, the first frame start after the clear took the set and the panel
  received all 32 beats, ``bl_sof`` first, in every run.
- The hold only lowers ``bl_ready``, so the 4-cycle bound with the panel
  off is unchanged. A core reset clears both sets, so the hold acts after
  it only once a new set has reached ``clk_core``. A ``rst_pix_n`` that
  meets the end of a clear drops the request for one cycle, which acts as
  a new clear and falls under M1.

Release 2.4 review
------------------

The release 2.4 change plan (*Dipladenia-WB release 2.4 change plan*), the
patched RTL, the specification (Ready, Drop, Settings, Resets), the spare
map and the three directed tests were read against the two faults. The
review ran its own simulations: a harness of the real ``pixel_input`` and
``frame_admission`` with a modelled queue and drain (3 million cycles a
seed, release 2.3 for comparison), a full-block test added to a copy of the
bench that switches writeback and the panel between frames, sweeps of
``settings_cdc`` against both resets (2,250 trials at each of seven clock
skews, core resets of 3.8, 12 and 150 ns), and a power-up check with
four-state values. The spare map was checked gate by gate against the
netlist. The layout, the cone comparison and sign-off were not rerun for
the review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - N1
     - The room flag counts only beats that ``wb_room`` lets through. A
       first beat that takes a set with writeback on and the panel off
       after a frame with the panel on or writeback off, and a first beat
       in the next cycle, are accepted while ``bl_ready`` follows the panel
       FIFO or is high, and can meet a full queue or no free word. The
       review's bench lost such a frame with a full queue, and its harness
       saw 20 to 32 such refusals a seed, none on the ``wb_room`` path.
     - medium
     - Holding ``bl_ready`` for them would hold a live panel, or need the
       ready selection to look at a set before it reaches ``clk_core``,
       which a metal-only change cannot carry. Release 2.4 named the two
       beats as dropped; release 2.5 repairs the fault (Release 2.5
       review).
     - specification, Ready and Drop; integration notes, Known weaknesses
   * - N2
     - The plan cited ``queue_skid``'s short-frame sweep at thresholds of
       3 to 8 words for the no-free-word rule, but the free count never
       fell below 1,936 words in it.
     - medium
     - Done: the plan gives the bound instead, and a test of its own
       holds the count at the threshold with 1,920-pixel lines (6 of 14
       cases met an opening beat with 3 free words or fewer).
     - ``queue_threshold`` in ``make test-eco4``
   * - N3
     - After the last open flag the free count is at least 3 words and
       four beats can follow; a first beat cutting a partial word returns
       it two cycles later, so the fourth finds at least one word. The
       harness saw opening beats with one word free and none with zero.
     - low
     - Done: the bound is in the plan, with the note that another stage or
       a smaller port count would break it.
     - the plan; ``make test-eco4``
   * - N4
     - The request synchronizer and acknowledge have no reset. If the core
       leaves reset less than about 3 cycles after ``rst_cfg_n`` first acts
       at power-up, they are unknown, and the pending bank could take the
       unreset transfer copy.
     - medium
     - Done: the interface and the integration notes require ``rst_cfg_n``
       to act three ``clk_core`` cycles before the core leaves its reset at
       power-up, which the 20 ns power-up hold covers.
     - specification, Resets; integration notes, Resets
   * - N5
     - The window of release 2.3's fault is not 3 to 7 cycles: the review
       saw 0 to 8, and the loss run 1 to 10, with the ``clk_cfg`` phase.
     - low
     - Done: "up to about 10 ``clk_core`` cycles, depending on the phase of
       ``clk_cfg``".
     - ``make test-eco4-loss``
   * - N6
     - The Ready paragraph says "with the panel off" for "with the panel off
       and writeback on", counts from no defined moment, claims the flag
       stays low with four frames during a tile-order cut and a clear, and
       gives no rate.
     - low
     - Done: counted from the handshake, with the rate and the exceptions.
     - specification, Ready; ``queue_skid`` (READY HELD)
   * - N7
     - The Drop text put the exception beside the other-layout term, which
       uses the new frame's own set, and left out the no-free-word refusal
       of the same beat.
     - low
     - Done: Drop names the two beats of N1 and both terms.
     - specification, Drop
   * - N8
     - "The core leaves its reset" is not defined, and the ``rst_core_n`` row
       does not cover a set still crossing.
     - low
     - Done: the third ``clk_core`` edge after ``rst_core_n`` rises, and a
       crossing set is taken again with UPDATE_PENDING 1.
     - specification, Resets; ``core_reset_status``
   * - N9
     - ``core_reset_status`` uses only the 4-cycle reset, only a set already
       in the pending bank, and no ``rst_cfg_n`` near the core's release.
       The review's sweeps found no error.
     - low
     - Done: longer resets (12 and 150 ns), a reset while the set
       crosses, and ``rst_cfg_n`` from 6 cycles before to after the
       core's release, where the set was lost at 2 cycles or more before
       and taken again from 1 cycle, as specified.
     - ``core_reset_status`` in ``make test-eco4``
   * - N10
     - ``queue_skid`` uses one set, the panel off, 32 bpp only, cuts by
       ``bl_sof`` only, and never checks the documented timing of
       ``bl_ready``.
     - low
     - Done: 16 bpp cases, cuts by a ``bl_eol`` error, and READY LATE and
       READY RATE checks of the fall and the rate, which fail on release
       2.3 and on a bound of four.
     - ``queue_skid`` in ``make test-eco4``
   * - N11
     - Counting the two port beats as two whenever either flag is high
       gives the blender one cycle in three with two or three frames
       queued, where an exact count would give more.
     - low
     - Kept, for fewer spare cells. Done: the rate is in the specification
       and the integration notes.
     - specification, Ready
   * - N12
     - No routed timing or equivalence of release 2.4 had been reported.
     - low
     - Done by sign-off: every slack item, ``equiv`` with 7,439 of 7,439
       registers proved, and the routed paths of the change in the run
       record.
     - run record R29
   * - N13
     - The two dead reset gates leave untestable faults; the crossing
       reason of the pending bank's copy still said "only on the rise"; the
       map said M5 and M6 where the reset nets reach M7.
     - low
     - Done: the integration notes state the untestable faults, and the
       reason and the map comment are corrected.
     - integration notes; ``signoff/dipladenia_wb_eco4.toml``

Cases that passed:

- The room condition, counted over the exact pipeline (handshake, input
  register, admission stage; flag, ``wb_room``, ``bl_ready``), is enough for
  every first beat that ``wb_room`` governs. Ignoring the queue's pop is
  on the safe side, a switch onto the write-buffer path counts correctly,
  and the flag cannot hold the blender for ever, since the drain can always
  start the head of the queue.
- After a lone ``rst_core_n`` at any cycle and of any length, UPDATE_PENDING
  and the next frame agreed in every trial, and the boundary for
  ``rst_cfg_n`` close to the core's release is two cycles, as specified.
- Each gate of the map gives the plan's term, and the closing term expands
  to exactly ``k + a + b + 2 (bl_ready | wb_room) >= 4``.

Release 2.5 review
------------------

The release 2.5 change plan (*Dipladenia-WB release 2.5 change plan*), the
patched RTL of ``frame_admission``, ``write_buffer``, ``flop_fifo``,
``pixel_input``, ``occupancy_counter``, ``word_writer``,
``drain_scheduler`` and ``open_frames``, and the specification (Frames and
lines, Ready, Drop, Resets) were read against the rule that no first beat
with the panel off and writeback on is refused or dropped for the queue or
the buffer. The review ran its own port-level bench on releases 2.4 and
2.5 (a frame taking the fifth entry, a doomed first beat, a first beat
with no free word, the same cut at once and with an AXI-side reset, and two
sets taken in consecutive cycles after ``rst_cfg_n`` left one pending), and
``flop_fifo`` at depth 5 against a reference model for 200,000 random
cycles. The project's bench, synthesis, layout and sign-off were not rerun
for the review, nor long random runs, 16 bpp, tile order or core resets on
the new paths, which were only read.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - In the first version of the change, a first beat with the panel off
       and no free word became a restart, and a live first beat in the next
       cycle (two sets taken in consecutive cycles, after ``rst_cfg_n``
       left a set pending) was taken behind it. Its beats are never held,
       so its words overflowed the word and token queues behind the waiting
       restart, and the free count ended above 2,048.
     - high
     - Done: a first beat with the panel off that is followed at once by a
       first beat, and would take the fifth entry or start a restart that
       waits for the buffer to drain, is refused (``doomed``). The next
       beat cuts its frame anyway, so it raises FRAME_DROPPED once and
       writes nothing, as before. Refusing the live frame instead is not
       enough, since a refused frame's words still pass the writer's
       queue.
     - the review's ``doubleset`` and ``noword_doomed`` runs
   * - P2
     - The same overflow with a layout change: a panel-off first beat of a
       new layout, taken while the room flag was open, starts a restart
       that waits for earlier frames, and a live first beat two beats later
       (again two sets in three cycles after ``rst_cfg_n``) streams its
       words behind it. The review saw queue overflows, bursts to an
       address that no set programs and a free count of 2,336. Releases
       1.0 to 2.4 do the same.
     - high
     - None in release 2.5. It needs the words of a live frame to pass a
       restart that waits, which changes the writer and is beyond this
       repair. Listed under the integration notes' Known weaknesses.
     - the review's ``cslot`` run fails on 2.4 and 2.5
   * - P3
     - The plan said that the flag holds the blender until one frame is
       left. With nothing else holding it, it opens one cycle in three from
       three frames, as specified in Ready.
     - low
     - Done: the plan is corrected. The bound that matters, at most four
       frames at the next change of ready selection, holds.
     - plan
   * - P4
     - ``open_frames`` can reach seven, the top of its 3-bit count: five
       queued, the one being drained and one whose last descriptor waits.
     - low
     - Done: an assertion (``open_count_overflow``) watches the count in
       simulation. No run reached seven.
     - assertion
   * - P5
     - ``input_start`` now steers the refusal, and through it the queue's
       clock gate enables, the tag, the tokens and the free count. The
       input register is clocked early, so these are hold-critical ends.
     - note
     - The new layout's hold repair covers them, and sign-off times them
       (Release 2.5 run record).
     - sign-off ``slack``
   * - P6
     - In tile order a live frame that runs out of words is cut, so the
       next panel-off frame is dropped by ``cut_pending``, as specified; the
       no-free-word restart never applies there.
     - note
     - None needed.
     - specification, Drop

Cases that passed:

- A sixth entry is never asked for, and slipped entries cannot pile up:
  after the fifth is taken, the flag stays closed while four or more frames
  are queued, and a tile cut or an AXI-side clear that opens the flag
  refuses every first beat until the queue is empty.
- At the change the room flag already counts both beats once ``bl_ready``
  has risen for them, so the queue holds at most four frames before them.
- The restart for no free word loads the count correctly, a partial word at
  the load cycle included, and always reaches the head of the queue; a
  clear during it was simulated.
- For frames with the panel live, refusal, restart and rebase are the same
  functions as in release 2.4.
