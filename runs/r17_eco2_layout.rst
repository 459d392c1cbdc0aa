R17: release 1.3 metal-only layout, review and record
=====================================================

R17 built release 1.3 on a copy of run R16's build (``/var/cache``), whose
release 1.2 database is R16's own, and ran the metal-only stage twice: with
the first change plan and with the plan after its review. The last sign-off
run of the second layout wrote the release 1.3 rows of ``runs/signoff.csv``
(``--record``).

First plan
----------

The first plan mapped two changes onto three spares: the ID revision (two
NAND2 of group spare53) and a hold on the settings capture while the drain
link clears (a NOR2 of group spare14), meant to remove review finding E2.
``make eco2-layout`` routed its 13 nets in 61 s, and the DEF came out
byte-identical in two build folders. Sign-off on that layout passed every
check of the layout, timing, logic and decks groups. Its bench failed only
in the two ID reads of the release 1.1 bench, which still expected
0x5742_0100.

The review of that plan (*Dipladenia-WB design review*, Release 1.3 review,
R1) found that E2 cannot happen, because ``bl_ready`` stays low through the
whole clear after a core reset, and that the gate changed two outcomes that
the specification states for ``rst_fab_n`` and ``rst_cfg_n``. The bench
written from the first specification agreed: its eight draws of a second
core reset in the clear gave the same first beats on releases 1.2 and 1.3,
and only its ``rst_fab_n`` cases told them apart. We dropped the gate, so
release 1.3 is the ID revision alone.

Second plan
-----------

The map is two NAND2 cells of spare53, 8 nets (*Dipladenia-WB release 1.3
change plan*). The stage's own log:

.. code-block:: text

   def compare: spare53_high (lost) on M1 M2 M3 M4 V1 V2 V3
   def compare: PASS .../eco2/6_final.def keeps the start's cells, pins, supplies and 41978 nets, and M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 unchanged
   eco2 layout: 64 s

``make eco2-cones`` found 2 changed cones without the map and none with it.
Sign-off without the function group (``--only logic,timing,layout,decks``)
passed 22 checks, antenna not applicable:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  slack        45 of 45 items passed, 344 s
   PASS  routing      6 of 6 items passed, 360 s
   PASS  drc          3 of 3 items passed, 1050 s

The release 1.3 bench passed all twelve runs (``--only design,bench``), and
the full sign-off with ``--record`` gave SIGNOFF PASS with 29 checks passed
(antenna, rebuilt, levels, faults and record not applicable), and wrote 14
figures to ``runs/signoff.csv``.

Before and after
----------------

Release 1.2 from R16's ``--release`` report, release 1.3 from R17's sign-off:

================================  ===================  ===================
figure                            release 1.2          release 1.3
================================  ===================  ===================
setup, ``func`` SS                +36.3 ps             +36.3 ps
hold, ``func`` FF                 +9.8 ps              +9.8 ps
hold, ``shift`` FF                +7.2 ps              +7.2 ps
setup, ``shift`` SS               +5,003.8 ps          +5,003.6 ps
power on the workload             64.834 mW            64.834 mW
IR drop                           1.44%                1.44%
placed cells                      40,030               40,030
logic cells (sign-off count)      32,411               31,939
wire length                       349,561.5 um         349,605.2 um
vias                              391,584              391,610
cells added, removed, moved,      (new layout)         0, 0, 0, 0
resized against the start
nets rerouted                     (new layout)         8
wiring layers changed             all                  V1, M2, V2, M3, V3, M4
spares used                       none                 2 NAND2x1
ID register                       0x5742_0100          0x5742_0103
================================  ===================  ===================

The wires grew by 43.6 um, 40 of them on M3, and there are 26 more vias.
``shift`` setup lost 0.2 ps, the only timing figure that moved. The logic
cell count fell by 472 because sign-off counts the cells of the netlist that
its equivalence proves against, the new synthesis, not the layout's. No
figure got worse by a margin that matters.

Not checked here
----------------

- The first layout's sign-off ran with the release 1.1 bench, so its bench
  figure is not release 1.3's.
- Figures of the clean run are in R18.
