R27: release 2.2 on a replaced machine, trial T7 and the macro inputs
=====================================================================

The machine that ran R26 was replaced, and R27 built everything again from
committed files. It had three parts, run side by side (the load average
stood between 25 and 46 on 15 cores for most of the run, so the times are
long):

- ``make area`` from a clean checkout of commit 5aae552 into an empty
  build folder;
- a second clean checkout of the same commit building the layouts of
  releases 1.0 to 2.1 (``signoff-layout``, then each release's synthesis
  and layout), then ``signoff run --release`` on the six earlier
  configurations, each with its own output folder, two at a time;
- ``.ci/run`` in a third clean checkout, with an empty ``HOME``, only
  ``PATH`` in its environment and an empty build folder.

Beside them, in the main work build, ran trial T7 (a region for the
colour converter, on release 2.1's netlist from the first checkout) and a
trace of the hold buffers at the macro inputs on the final layouts of
releases 2.1 and 2.2 from the two checkouts.


Verdicts
--------

- ``make area``: PASS in 4,658 s (R26: 2,658 s on a lighter load). Release
  2.2's final DEF is byte-identical to R26's (``fe81af8f1192...``). Its
  sign-off passed 30 checks, the record included, since the release 2.2
  rows are now committed. The own checks, the hand-off read-back (largest
  residual 3.69, 3.92 and 3.67 ps at SS, TT and FF), the LEF comparison by
  edge and order (615 pins, 614 at new positions), the ready bound on the
  final netlist (13 cases as expected), the scan shift (8 chains of 7,408
  flops), the spare check (worst distance 22.6 um for 26) and the
  floorplan check passed with R26's figures. The generated tables differ from the
  committed ones only in their date lines, and the picture only in its
  caption's date, so none was committed again.
- Layouts of releases 1.0 to 2.1 from the second checkout: 1,457 s, every
  final DEF byte-identical to its reference run:

.. code-block:: text

   cba8d7bce34c...  eco/6_final.def           (release 1.0, as R10)
   ea364146de42...  eco1/6_final.def          (release 1.1, as R13)
   ca98d8098c0a...  spare_eco/6_final.def     (release 1.2, as R16)
   b4103787e390...  eco2/6_final.def          (release 1.3, as R17)
   1db05d8647d3...  grade_eco/6_final.def     (release 2.0, as R20)
   a2665b6205f6...  lowpower_eco/6_final.def  (release 2.1, as R24)
   fe81af8f1192...  area_eco/6_final.def      (release 2.2, as R26)

- ``signoff run --release``, each configuration with its own output
  folder and never more than three sign-off runs at once, all PASS with
  ``release: true`` and nothing not run:

  - ``dipladenia_wb_area`` (first checkout): 30 passed
  - ``dipladenia_wb_lowpower`` (second checkout): 30 passed
  - ``dipladenia_wb_1200mhz``: 30 passed
  - ``dipladenia_wb_eco2``: 30 passed
  - ``dipladenia_wb_spare``: 30 passed
  - ``dipladenia_wb_eco1``: 30 passed
  - ``dipladenia_wb``: 29 passed

  Release 2.2's release run gave R26's figures to the last digit:

.. code-block:: text

   figures: bench_pixels_per_cycle=1.9974 synth_cells=27301 die_area_um2=32361
            core_area_um2=30793 cell_area_um2=5587.7 wire_length_um=3.2407e+05
            power_mw=67.036 period_ns=0.833 setup_slack_ns=0.022049
   SIGNOFF PASS dipladenia_wb_area: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

- ``.ci/run`` in the third checkout: exit 0 after 6,495 s, beside three
  sign-off runs and the layouts (R26's took 5,049 s under a lighter load,
  R24's 2,846 s on an idle machine). Once T7's targets and the macro
  report were committed, a fresh clone of e8ce358 ran ``.ci/run`` the
  same way alone on the machine: exit 0 after 3,334 s.

T7: a region for the colour converter
-------------------------------------

The plan (*Dipladenia-WB release 2.2 plan*, Units along the data flow)
leaves the placer unguided unless a trial shows a measured gain. T7 held
the converter's 8,906 cells (1,342 um2) in a box north of banks 0 to 2,
8.64 to 75.6 um across and 97.2 to 142.56 um up, during global placement
alone, and ran through global routing with 4 threads
(``make area-trial-region``; ``flow/unit_region.tcl`` and
``flow/unit_region_release.tcl``). The reference is release 2.2's own
variant ``area`` at the same stages, from R27's clean run, whose final
DEF equals R26's. ``make area-trial-region-report`` prints:

.. code-block:: text

   figure                                   area       area_t7
   3_3_place_gp HPWL um                   270920        283791
   3_3_place_gp setup ps                    46.8          23.8
   3_5_place_dp wire estimate um          298983        316585
   3_5_place_dp setup ps                    26.9          21.9
   5_1_grt global route wire um           392384        426581
   5_1_grt setup ps                         10.4          11.8
   5_1_grt hold ps                           7.5           7.2
   5_1_grt hold buffers                     1021          1325
   5_1_grt cells                           38363         38629
   5_1_grt overflowing gcell edges            10            33

``make area-trial-region`` run again from an empty variant folder gave
the same stage metrics, figure for figure. The unit centres after global
routing (um):

.. code-block:: text

   unit                 area (x, y)       area_t7 (x, y)
   u_color_converter    163.4, 115.3      41.3, 120.3
   u_chroma_decimator   189.2,  99.2      62.9,  97.8
   u_pixel_packer       190.2,  78.6      76.6,  88.9
   u_pixel_input        115.2,  97.0      61.6,  92.1
   u_panel_fifo         206.7, 114.3     207.2, 117.1
   u_axi_write_master    75.3, 135.6     143.5, 132.9
   u_descriptor_fifo     36.2, 122.4     127.2, 116.5

The decimator and the packer follow the converter west, since the RTL
feeds the decimator from the converter and the packer from the decimator.
The plan had put the decimator on the panel path; it is corrected. The
pixel input follows them west, which lengthens the panel path (pixel input
to panel FIFO, at the east edge) by about 54 um, and the AXI master and
descriptor FIFO trade places with the converter. Wire length rose 8.7% at
global routing, overflow from 10 to 33 gcell edges and hold buffers by
304, while setup lost 5.0 ps after placement and gained 1.4 ps after
global routing. No figure gains, so the placer stays unguided and T7 went
no further.

Hold buffers at the macro inputs
--------------------------------

R26 counted 638 hold buffers on macro paths against 432 in release 2.1
and did not trace them. ``make area-macro-hold`` counts the buffers in
front of each macro input on both final layouts (R27's, byte-identical to
R24's and R26's) and times the worst hold path into each bus at FF in
func, with the launching register's early clock arrival, the macro's late
clock arrival and the distance from the register to the pin. The paths are
timed in the layout tool's timer, which times both layouts alike but is
not sign-off's (OpenROAD, whose timer is, stopped with a crash reading the
path ends' properties; one arrival it gave, the panel FIFO's write clock
on release 2.1, was 156.6 ps against 156.1 here):

.. code-block:: text

   macro input                    buffers        skew (ps)     distance (um)
                                  2.1   2.2      2.1   2.2     2.1    2.2
   drain FIFO lane 0 write data    62   125     33.7  23.6    91.0   73.0
   drain FIFO lane 1 write data    72   116     32.0  29.2    83.9   53.1
   drain FIFO lane 2 write data    50    53     29.0  26.5    89.0   96.1
   drain FIFO lane 3 write data    22    62     34.6  24.6    89.9   87.9
   panel FIFO write data          126   151     20.1  21.5    18.3   18.2
   panel FIFO read address         18    38     23.1   9.3     4.5    4.7
   bank inputs (all eight)         26    64        -     -       -      -
   all macro inputs               433   640

Skew here is the launch arrival less the capture arrival: the drain FIFO
macros are clocked 24 to 35 ps before the word slice registers that feed
them, which helps hold, and the less they are, the more buffers the path
needs. Lanes 0 and 3 lost 10 ps of that skew and doubled their buffers;
lane 1 lost 3 ps, but its slice registers now sit 31 um nearer; lane 2
changed little in both and kept its count. The panel FIFO's read address
lost 14 ps, because its read clock now passes the repeater that T6 put on
the read gate's clock pin (R25), 10.2 ps later. The 25 more buffers on the
panel FIFO's write data are not explained by skew or distance, both
unchanged, and were not traced further. The tree builder sets the macros'
arrivals; a clock plan group holding the drain FIFO's write clocks about
25 ps later would take most of the 356 buffers on its write data, but all
hold buffers together draw 0.31 mW of 67.04 (R26), so no layout was run
for it.

The hand-off views against the corrected tool notes
---------------------------------------------------

The sign-off command's notes on closing were corrected: a partition's
timing view is to be written for each corner in a session of its own,
since with several corners loaded the fast view gets the slow delays, and
from constraints without ``set_driving_cell``. ``make handoff`` already
does both (one session a corner with only that corner's libraries, from
``dipladenia_wb_views.sdc``, the flow SDC without its ``set_driving_cell``
lines), and R27's read-back held the fast view within 3.67 ps of the
block's own fast timing, where slow delays would be far off. No project
file or pending row names a tool limit, so no ``tool:`` row was tried
again.

What failed or went unchecked
-----------------------------

- The first start of T7 stopped at once: the flow passes its variables on
  to make unquoted, and the box was written with spaces. It is written
  with commas.
- T7 ran to global routing only, as the plan asks of a trial; it was not
  routed or signed off.
- OpenROAD crashed (signal 11 in its path property reader) on the macro
  path report, so the paths were timed in the layout tool, not in
  sign-off's timer.
- The 25 more hold buffers on the panel FIFO's write data were not traced.
- No layout was run with the drain FIFO's write clocks held later.
