Dipladenia-WB release 2.2 plan
==============================

Release 2.2 is release 2.1 (*Dipladenia-WB release 2.1 power plan*) laid
out again at an outline of its own for the 1.2 GHz low-power part. The RTL,
the synthesis at 833 ps with unit names and the ID (0x5742_0201) are
release 2.1's, because software sees release 2.1's function. The ports and
the order of the pins along each edge are release 1.0's. Every limit of
release 2.1 stands, the power goal of 70.0 mW included, and the die may
take at most 32,450 um2.

Outline
-------

Release 2.1 kept release 1.0's outline with a netlist that had lost its
enable muxes, so it started at 52.5% utilization. We size the new outline
from the netlist that goes into the layout, as measured by the floorplan
step (``start_utilization.txt``), at the specification's 54%, 3:2, with the
long edges north and south. The sides are whole multiples of 2.16 um
(8 rows, 40 sites, 45 M4 tracks), so that macro and row origins share one
grid, and the core is 2.16 um inside the die on every side.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - release 2.1
     - release 2.2
   * - standard cells as synthesized (um2)
     - 4,215
     - 4,215
   * - macros (um2)
     - 12,453
     - 12,453
   * - core for 54% (um2)
     - 30,867
     - 30,867
   * - die (um)
     - 223.56 x 149.04
     - 220.32 x 146.88
   * - die area (um2)
     - 33,319
     - 32,361
   * - core (um)
     - 219.24 x 144.72
     - 216.00 x 142.56
   * - starting utilization
     - 52.5%
     - 54.1%

The floorplan step counts 16,668 um2 of cells and macros. The die of
102 x 68 grid steps is exactly 3:2 and starts at 54.13%, within the cell mix
check's 0.5%. The next smaller grid die, 218.16 x 146.88 um, is no longer
3:2 and starts at 54.7%. The die area is 89 um2 under the goal.

Synthesis settings that cut area without an RTL change (the ``clk_cfg``
register port and other units off the critical paths synthesized at
200 MHz) were not run for this release, because on this grid no such
setting can move the outline. The next smaller 3:2 die, 99 x 66 steps
(213.84 x 142.56 um), has a core of 209.52 x 138.24 um = 28,964 um2, which
holds at most 15,785 um2 at 54.5%: 3,332 um2 of standard cells beside the
macros, 883 um2 (21%) less than the 4,215 um2 of the netlist. The units
off the ``clk_core`` critical paths hold 573.6 um2 as synthesized
(register port 153.8, settings crossing 238.3, panel FIFO 116.4, chroma
decimator 36.4, panel output 28.7; ``cell_count.txt`` of release 2.1's
synthesis), registers included, so even their removal would not reach it.
Off the 2.16 um grid, on the row and site grid alone (sides in steps of
0.54 and 0.81 um), one step smaller, 219.51 x 146.34 um (32,123 um2),
would start at 54.54%, 0.04 points over the band: a synthesis saving of
12 um2 would bring it in, for a die 238 um2 (0.7%) smaller. That outline
gives up the shared grid of macro and row origins, and was not tried. The
outline follows from release 2.1's netlist as it stands.

Pins
----

The pin script is release 1.0's. It centres each interface on its edge in
the same order, with its clock pin in the middle, at a pitch of at most
1 um and a span of at most 80% of the edge. Only the edge lengths change,
so every pitch comes out as before and each interface moves by about half
the change of its edge, rounded to the pin layer's tracks.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - interface
     - layer
     - pins
     - pitch (um)
     - span (um)
     - share of the edge
     - shift from release 1.0 (um)
   * - west
     - blender
     - M4
     - 66
     - 0.96
     - 62.40
     - 42%
     - -1.056 in y
   * - east
     - panel
     - M6
     - 66
     - 0.96
     - 62.40
     - 42%
     - -1.088 in y
   * - north
     - AXI
     - M5
     - 376
     - 0.432
     - 162.00
     - 74%
     - -1.632 in x
   * - south
     - register port and scan
     - M5
     - 104
     - 0.96
     - 98.88
     - 45%
     - -1.632 in x

The north edge is the only one near its bound. At 220.32 um, 80% gives
0.469 um a pin, and the largest multiple of the 48 nm M5 track pitch under
it is 0.432 um, as in release 1.0 (0.476 um there). ``scan_clk`` stays at
the west end of the south edge, 10 M5 tracks from the core's corner.

The LEF comparison with release 1.0 holds pin names, directions, layers,
edges and the order along each edge (``lef_compare.py --pins-by-edge``),
and sign-off's frozen check keeps ``ports`` and ``pin_order``.

Macros and channels
-------------------

The macro script is release 1.0's. It places from the core's edges, so the
bank row, the drain FIFO pairs and the panel FIFO keep their heights, and
only the west strip and the north strip shrink.

.. list-table:: Macro rows
   :header-rows: 1

   * - macros
     - release 2.1 origin (um)
     - release 2.2 origin (um)
   * - bank row (8 x fakeram_256x128)
     - 26.676, 10.800
     - 23.436, 10.800
   * - drain FIFO (4 x fakeregfile_64x64)
     - 79.920, 108.000
     - 78.300, 108.000
   * - panel FIFO (fakeregfile_128x64)
     - 213.030, 108.000
     - 209.790, 108.000

Each channel is sized by the connections that must cross it. A bank has
267 signal pins on one long edge (M4), a drain lane 208 and the panel
FIFO 210.

.. list-table:: Channels
   :header-rows: 1

   * - channel
     - release 2.1 (um)
     - release 2.2 (um)
     - what it carries
   * - between the pin edges of a bank pair
     - 15.14
     - 15.14
     - 534 bank pins and their write registers. The pins arrive on M4,
       and about 400 of their nets turn north or south in the channel,
       where 293 M5 and 216 M7 tracks run clear of the supply straps.
       Rows of 14.06 um keep their taps.
   * - between bank and drain rows
     - 13.20
     - 13.20
     - the pair select and the FIFO write register, with the banks' read
       data running north and the lanes' write data
   * - north strip above the drain FIFO
     - 10.88
     - 8.72
     - the AXI master's output registers. 148 of the 376 AXI pins lie
       above the drain FIFO and reach the strip on M5 over it. The strip
       holds 181 M4 tracks, 112 M6 tracks clear of the straps and 193 M2
       tracks clear of the rails, running east to west.
   * - west strip beside bank 0
     - 24.52
     - 21.28
     - 66 blender pins, their port buffers, the port flops and the
       inputs' hold buffers (about 600)
   * - south band under the banks
     - 8.64
     - 8.64
     - spare cells and part of the scan logic

The north strip loses 2.16 um, a fifth of its tracks, but it is no closed
channel, since M5 to M7 cross the drain FIFO. It is judged by global
routing overflow in the trial. The west strip loses 3.24 um, which the
pixel input's port logic does not fill in release 2.1's picture.

The 62 groups of spare cells (1,116 cells) are placed by region from the
bank row by release 1.2's stage, and the spare check holds every standard
cell within 26 um of each spare type.

Power grid and bumps
--------------------

The grid script is release 1.0's. Its straps start from the core's
south-west corner at the same pitches, so within the smaller core they lie
exactly where they lay before, with the last ones gone. M9 carries 20 VDD
and 20 VSS straps (release 2.1: 20 and 21), M8 and M9 straps are 2 um wide
at a 10.8 um pitch.

The chip's bump array stays registered to the block's south-west corner:
15 bumps a rail in 5 columns 43.2 um apart across the M9 straps and 3 rows
48 um apart along them, with the VSS rows staggered by 24 um. Every bump
centre lies on an M9 strap of its rail and inside the new core. The
easternmost columns (VDD 201.96 um, VSS 198.96 um) are 16 um inside the
east core edge, and the top VSS row (134.5 um) keeps its 16 um pad
(five points up to 142.5 um) inside the core's top at 144.72 um.

The static drop follows the current each bump carries and the path from a
cell to its nearest bump. The bumps and the block's power stay as in
release 2.1, whose drop was 1.50% at the limits' macro power (run R24).
The cells stand 5% denser, the macros move by up to 2.7 um against the
bumps (drain lane 3 ends 23.8 um from its nearest VDD bump, 1.4 um more),
and the easternmost VSS M9 strap and the top VSS M8 strap are gone, so the
east edge's VSS column is 19.2 um from the edge. We expect a little more
than 1.5%, well inside the bound of 2%, and take the figure from
sign-off's drop check.

Units along the data flow
-------------------------

Beats enter on the west edge, pass the pixel input, and split into the
panel path (east, from the pixel input straight to the panel FIFO) and the
writeback path (colour converter, chroma decimator, packer, word writer,
banks), as the block plan's data flow shows (*Dipladenia-WB block plan*,
Data flow). The drain reads the banks north into the drain FIFO, and the
AXI master sends the words out on the north edge. (The first version of
this section put the chroma decimator on the panel path; trial T7 of run
R27 showed it following the converter, and the RTL feeds it from the
converter.)

.. list-table:: Where each unit belongs
   :header-rows: 1

   * - unit
     - place
   * - pixel input
     - the west strip at the blender pins
   * - colour converter, chroma decimator
     - north of the bank row, between the pixel input and the packer
   * - pixel packer, word writer, frame admission
     - in and beside the bank channels, since each word goes to one
       bank pair
   * - drain scheduler, drain FIFO write side
     - between the bank row and the drain FIFO
   * - AXI master, burst tracker, descriptor FIFO
     - the north strip and around the drain FIFO
   * - panel FIFO write side, panel output
     - the east edge at the panel FIFO
   * - register port, settings, scan logic
     - the south band and the south pins

In release 2.1 the converter sits north-east of the bank row with the
packer between banks 6 and 7, so the 64-bit beat crosses the block once
from the pixel input to the converter, between two registers, with a whole
cycle. Only 27 of the 64 port flops stand in the west strip on the first
layout of the new outline; the others are drawn east, up to 95 um from the
edge, by the logic they feed, and the register port and settings logic
sits above the bank row at 83 to 93 um rather than in the south band. Apart
from ``bl_ready`` (+24.3 ps), the worst setup paths of that layout run
from the pixel input into the converter's multipliers (+38.6 ps at SS),
and none limits a release figure. We leave the placer unguided unless a trial shows a measured gain,
and judge the layout from the picture and the worst paths.

Trial T7 of run R27 measured that gain. It held the 8,906 cells of the
converter (1,342 um2) in a box north of banks 0 to 2, 8.64 to 75.6 um
across and 97.2 to 142.56 um up (44% filled by them), during global
placement alone (``flow/unit_region.tcl``, taken off again by
``flow/unit_region_release.tcl`` before repair and legalisation), and ran
through global routing (``make area-trial-region``). Against release 2.2's
own layout at the same stage (R27's clean run, the same as R26's):

.. list-table:: Trial T7 against the unguided layout, at global routing
   :header-rows: 1

   * - figure
     - unguided (R27)
     - converter north-west (T7)
   * - wire length after global placement (HPWL)
     - 270,920 um
     - 283,791 um (+4.8%)
   * - estimated wire length after detailed placement
     - 298,983 um
     - 316,585 um (+5.9%)
   * - global route wire length
     - 392,384 um
     - 426,581 um (+8.7%)
   * - overflowing gcell edges
     - 10
     - 33
   * - setup, worst at SS, after detailed placement (ideal clocks)
     - +26.9 ps
     - +21.9 ps
   * - setup, worst at SS, after global routing
     - +10.4 ps
     - +11.8 ps
   * - hold buffers after global routing
     - 1,021
     - 1,325
   * - cells
     - 38,363
     - 38,629

With the converter in the north-west the decimator and the packer follow
it (unit centres at 63 and 77 um across, against 189 and 190 unguided), the
pixel input moves west (62 against 115 um), and the panel path, which runs
from the pixel input to the panel FIFO at the east edge, grows by the
54 um that the pixel input's centre moves; the AXI master and the
descriptor FIFO move east. Setup loses 5.0 ps after placement and gains
1.4 ps after global routing, while the wire length, the overflow and the
hold buffers all grow (``scripts/trial_compare.py`` on both variants). No figure gains, so the placer
stays unguided.

Clock schedule
--------------

The groups exist for the blender's budget and for the banks' hold, and
both count from the trees' absolute insertion. The ``bl_*`` budget counts
from the ``clk_core`` pin, so ``bl_ready`` has 833 - 543 - 25 = 265 ps for
the flop's insertion, clock to output, the scan shift mux and the port
buffer, and each input needs the group's insertion at FF plus 10 ps of
uncertainty and the flop's hold in delay. Both want the group as early as
its own tree makes it: the ``clk_core`` mux, the group's root and two
levels, 127.1 ps at SS and 76.2 ps at FF in release 2.1 (run R24). An
offset beyond that is bought only by holding the whole main tree back.
Release 2.1's plan of 140 ps was met at 123.2 ps. The first layout of the
new outline built the group for 152 ps to land on 140, and measured the
cost: the group stayed at 128.1 ps of insertion, the 5,105 main tree pins
came 18 ps later (mean 266.6 ps at SS, 324 ps in scan shift against the
350 ps bound), and the paths from the group into the main tree and between
trees in scan shift took more hold repair.

The plan therefore puts the blender group where its tree lands, 125 ps
early, and keeps the banks at 70 ps. At FF the groups' offsets come to
0.68 of their SS values (run R24: 84.2 of 123.2, 50.7 of 74.3).

.. list-table:: Clock groups
   :header-rows: 1

   * - group
     - early at SS (ps)
     - early at FF (ps)
     - built at placement estimates (ps)
   * - bank clock pins
     - 70 +- 20
     - 47 +- 13
     - 70
   * - blender port flops
     - 125 +- 20
     - 85 +- 13
     - 137

The band of the blender group stays under the plan's cap of 150 ps on any
offset. The tree step builds the group 137 ps early (``flow_offset`` in
``flow/clock_plan_area.tcl``) because routing takes about 12 ps off the
offset (run R24: 136.0 built, 123.2 signed off), and that is what the
group's own tree gives at placement estimates, so the main tree is not
held back.

Release 2.1's open items
------------------------

Shift scenes and the clock gates' condition
    The last stage's scan-shift scenes now read the sequential libraries
    through ``flow/read_libraries.tcl``, as sign-off and the hand-off
    read-back do. On release 2.1's routed database we timed both ways
    first: the last stage's session, with both modes and all four scenes
    loaded, times every gated flop in shift with the kit's libraries too
    (a gated word queue flop's SI reads +10.24 ps at FF either way, with
    the clock through its gate). The condition hides the gated flops only
    in a session of one corner and one mode, which is what the hand-off
    read-back met. Review finding P3 of release 2.1 therefore did not
    hold in the last stage, and the copies change no figure there.

Clock tree pin slew on ``clk_pix``
    The panel FIFO's read gate hung on the ``clk_pix`` root net beside
    nine leaf buffers, 40 um north of the others, where its clock pin got
    the root net's slowest edge (59.4 ps at SS). The trial reproduces it
    (58.7 ps at placement estimates, 55.9 ps signed off without a fix). The
    same happens to a leaf buffer of the word queue's gated tree, 86 um
    from its root (61.1 ps signed off). After the tree is built, each clock
    gate, and each buffer of a tree behind a gate, whose clock pin reads
    slower than 55 ps and lies more than 30 um from its net's driver gets
    a repeater halfway along, which drives it alone
    (``flow/cts_post.tcl``). The estimate came within 1 ps of sign-off on
    both wires, so 55 ps leaves 5 ps of margin. The root trees are left as
    the tree builder balanced them: repeaters there unbalance them and cost
    hold buffers (run R25).

Blender group offset
    Re-planned at 125 ps, where the group's own tree lands, as above.

Hold buffers on the blender inputs
    The inputs' budget counts from the ``clk_core`` pin with an earliest
    arrival of 0, so each input path needs the group's insertion at FF
    plus 10 ps of uncertainty and the flop's hold in delay. The group's
    insertion is set by its own tree (127.1 ps at SS in release 2.1), and
    the flow repairs hold first at
    placement estimates, where that tree reads about 15 ps later at SS
    than it routes. No later round takes a buffer back, so release 2.1's
    63 input paths kept a median of 33.3 ps of hold at FF at sign-off for
    the last stage's margin of 12 ps (bl_pixel[21]: 62.5 ps with 12
    buffers). BUFx2 gives about 9 ps at FF and 21 ps at SS, so every
    surplus buffer costs the path 2.3 times its hold gain in setup. The
    last stage now takes hold buffers back from each input's chain on the
    routed and extracted database while the worst hold through the port,
    over both modes, stays at the margin (``flow/hold_trim.tcl``). The
    buffer kind is left as it is: the kit's delay cells are barred by the
    flow's list of cells not to use, and the locked limits stay.
