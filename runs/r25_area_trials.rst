R25: release 2.2 trials
=======================

R25 laid out release 2.1's netlist at the new outline in the main work
build, which already held release 2.1's synthesis (the same netlist as
R24's, byte for byte). Each trial ran the layout from the stage that
changed into a variant of its own, then the own clock plan and cell mix
checks, and sign-off's timing, power and drop checks
(``signoff run ... --only slack,clocks,electrical,power,ir``) or all of
sign-off. The outline passed at once; the trials went to the clock tree
and to hold repair.

T1: outline, pins and macros
----------------------------

The floorplan step measured 16,668 um2 of cells and macros, 54.13% of the
new core. The pin script gave the same pitches as release 1.0 on every edge
and the macro script the rows of the plan.

.. code-block:: text

   floorplan: cells and macros 16668.0 um2, starting utilization 54.13%
   pins: 376 on the north edge, M5, pitch 0.432 um
   macro place: u_write_buffer.g_bank\[0\].u_bank.u_ram  MY  23.436  10.800

Placed with ideal clocks the worst setup slack was +26.9 ps (inside the
converter), and after the tree and global routing +9.2 ps with 4 tracks of
overflow on 4 gcell edges, where release 2.1 had +14.5 ps and 3 edges
(R24). The outline, pins and macros were kept.

T2: first full layout
---------------------

The tree step built the blender group 152 ps early to land on 140 ps, and
gave each clock gate whose clock pin read over 45 ps a driver at its net's
driver (7 gates). The last stage read the sequential libraries through the
copies and took surplus hold buffers off the blender inputs (97 of them
behind 57 ports). Full sign-off:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1446 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dipladenia_wb_area (not signed off): 28 passed; failed: rtl, record

Every other check passed: setup +24.3 ps (``bl_ready``), hold +10.6 ps
(func) and +9.4 ps (shift) at FF, 67.16 mW, drop 1.72%. The record has no
rows yet. The ``rtl`` check failed on 60 ``out_pixel`` registers of the
converter, whose 1,062 partial products it could not pair with the RTL's,
on a netlist that is release 2.1's synthesis, which passed the same check
in R24. It was run again alone on the same layout (see below).

The clock plan passed, but the group was only bought by holding the main
tree back: the group stayed at 128 ps of insertion, the main tree's mean
rose to 266.6 ps at SS (R24: 248.7), and hold buffers rose to 4,102
against 3,942, on the bank paths (171 against 26) and between trees in
scan shift (1,405 against 1,209). The review found the same (A1).

T3: hold trim on flop inputs
----------------------------

On T2's routed database the last stage also trimmed every chain of hold
buffers that feeds one flop input alone, bounded by that input's own
worst slack: 140 more buffers came off 117 inputs, but hold at FF fell
from +10.6 to +8.3 ps, on scan paths from the port flops, where the
flow's session reads the group about 6 ps later at FF than sign-off. The
saving was not worth the margin, and the option was dropped.

T4 and the driver ablation
--------------------------

With the group re-planned at 125 ps (built for 137) the main tree was not
held back (mean 252.3 ps), the group landed at 125.5 ps, and hold buffers
came to 3,993. But a leaf buffer of the word queue's gated tree, 86 um
from its root, read 61.1 ps, over the limit: the gate drivers of T2 sat at
the net's driver and left the long wire in place. A run without any
driver read 63.3 ps there and 55.9 ps at the panel FIFO's read gate.

T5: repeaters on every far clock pin
------------------------------------

A repeater halfway to every clock pin over 45 ps and more than 30 um from
its driver took every slew under 55 ps, but it put 13 repeaters into
balanced trees (two on the ``clk_core`` root's second level, three on
``clk_fab``'s), and ``clk_fab``'s skew rose from 8 to 25 ps. Hold buffers
rose to 4,846 (6.94%). Not kept.

T6: repeaters behind gates only
-------------------------------

Only clock gates and buffers of trees behind a gate qualify, over 55 ps
at placement estimates (the estimate came within 1 ps of sign-off on both
long wires). Two pins got a repeater:

.. code-block:: text

   far clock pin: u_panel_fifo.u_regfile.u_read_gate.u_icg/CLK read 58.7 ps, 39 um from clkbuf_0__3089_, now 19.5 ps
   far clock pin: clkbuf_leaf_0_u_write_buffer_u_word_queue__0006_/A read 61.6 ps, 87 um from clkbuf_0_u_write_buffer_u_word_queue__0006_, now 19.4 ps
   hold trim: 80 hold buffers taken off behind 40 ports
   clock plan: func slow blender_ports planned 125.0 ps early, achieved 124.0 ps (-1.0)
   clock plan: func fast blender_ports planned 85.0 ps early, achieved 83.8 ps (-1.2)

T6 was kept, and ``make area`` builds it (R26).

.. list-table:: Trials against release 2.1
   :header-rows: 1

   * - figure
     - R24 (2.1)
     - T2
     - T4
     - T5
     - T6
   * - blender group at SS / FF (ps)
     - 123.2 / 84.2
     - 140.4 / 95.3
     - 125.5 / not read
     - 130.8 / 88.8
     - 124.0 / 83.8
   * - ``clk_core`` mean at SS (ps)
     - 248.7
     - 266.6
     - 252.3
     - 259.8
     - 252.9
   * - worst clock tree pin slew (ps)
     - 59.4
     - 56.2
     - 61.1
     - 54.9
     - 54.4
   * - hold buffers
     - 3,942
     - 4,102
     - 3,993
     - 4,846
     - 3,989
   * - hold buffers on the blender inputs
     - 622
     - not counted
     - not counted
     - not counted
     - 546
   * - setup at SS, func (ps)
     - +18.0
     - +24.3
     - not run
     - not run
     - +22.0
   * - blender inputs' setup at SS (ps)
     - +18.0
     - +87.2
     - not run
     - not run
     - +81.6
   * - blender inputs' hold at FF, median (ps)
     - 33.3
     - 19.4
     - not run
     - not run
     - 18.8
   * - hold at FF, func / shift (ps)
     - +10.0 / +10.0
     - +10.6 / +9.4
     - not run
     - not run
     - +10.0 / +10.0
   * - power at TT (mW)
     - 67.37
     - 67.16
     - not run
     - not run
     - 67.04
   * - static drop, worst rail
     - 1.50%
     - 1.72%
     - not run
     - not run
     - 1.72%

Shift scenes and the kit's libraries
------------------------------------

Before changing the last stage we timed release 2.1's routed database
(R24) in a session set up as the last stage's, once with the kit's
libraries and once with the copies that drop the clock gates' condition.
Both gave the same endpoints and slacks in the shift scenes. A gated word
queue flop's SI, clocked through its gate, read +10.24 ps at FF either
way, and the worst shift hold at FF was +5.82 ps at ``axi_wdata[105]``, an
output port whose budget the flow counts from another register than
sign-off does. With both modes and all four scenes loaded the condition
does not stop the clock edge, and only the hand-off read-back's sessions
of one corner and one mode lost the gated flops. On T6 the same probe
reads +10.69 ps at ``u_register_port.soft_q[140]/SI`` with both kinds of
library, and sign-off's worst shift hold at FF is +10.0 ps (a drain FIFO
macro input), so the flow and sign-off agree within 0.7 ps.

The ``rtl`` check run again
---------------------------

``signoff run ... --only rtl`` on T2's unchanged layout, with two other
runs beside it instead of three, passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1694 s
           note: not a full proof: 450 of 24579 compare points rest on 20000 random cycles

The failure of the full run did not come back on the same netlist and
RTL. The check pairs renamed registers by itself, and in the failed run it
left the converter's partial products unpaired (its folder held a second,
optimised reading of the RTL that the passing runs lack). Its cause was not
found. An earlier version of this record called it a run-to-run difference
under load, but no run showed that: the passing run had a lighter load, and
nothing else was varied. The same netlist passes sign-off's ``equiv``
against its synthesis in every run. It stays among the known weaknesses,
and every release run is judged by its own result.

What went unchecked
-------------------

T4 and T5 had only the own checks, not sign-off. The trials ran in the
work build, not from a clean checkout; R26 builds T6 from one.
