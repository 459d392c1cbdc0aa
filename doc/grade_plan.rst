Dipladenia-WB release 2.0 plan
==============================

Release 2.0 is the 1.2 GHz speed grade of the release 1.3 function. The
chip team takes it for the faster bin of the writeback path, so only
``clk_core`` moves:

- ``clk_core`` runs at 833 ps at SS, 0.63 V and 100 C, with 25 ps of setup
  uncertainty (3%) and 10 ps of hold uncertainty.
- The blender's budget keeps its share of the period. 615 of 943 ps becomes
  543 of 833 ps, counted from the ``clk_core`` pin as before.
- Every crossing and asynchronous input is bounded by one ``clk_core``
  period, now 833 ps.
- Macro power scales with the ``clk_core`` rate, to 4.53 mW a bank and
  1.70 mW a two-clock macro.

``clk_fab``, ``clk_pix``, ``clk_cfg`` and ``scan_clk``, the two modes, the
corners and every other target stay those of release 1.3. The block keeps
release 1.0's outline, ports, pins and pin order, so it drops into the same
slot. It is synthesized at 833 ps and laid out anew with release 1.2's
floorplan, spare groups and full scan.

Sources
-------

The grade's sources are release 1.3's with a third set of patches
(``eco/grade/``), applied after release 1.1's and 1.3's to a copy of the
locked sources:

- ``register_port`` and the reference model read ID 0x5742_0200 (block
  0x5742, release 2, revision 0).
- The design description gives ``clk_core`` 0.833 ns, so the bench runs at
  833 ps, and names the grade's functional constraints
  (``constraints/func_1200mhz.sdc``).

No RTL timing change is planned. Every path that misses 833 ps on the
release 1.3 layout is a long combinational path between registers of one
clock (below), which synthesis at the new period, placement and repair can
shorten. The bench is the locked one and runs unchanged.

Budgets at 833 ps
-----------------

We timed the release 1.3 layout (run R19, its final DEF and sign-off's
extracted parasitics) with the grade's constraints, one session a corner,
as sign-off does (``scripts/grade_budget.tcl``, classes by
``scripts/grade_budget.py``). The same sessions with the release 1.3
constraints reproduce sign-off's slack on every endpoint within 0.01 ps.
Setup at SS, in ps:

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - class
     - endpoints
     - at 943 ps
     - at 833 ps
     - failing at 833
   * - ``bl_ready`` output
     - 1
     - +36.3
     - +1.6
     - 0
   * - ``bl_*`` inputs into the blender port flops
     - 63
     - +85.3
     - +50.6
     - 0
   * - bank read into registers
     - 256
     - +390.8
     - +284.1
     - 0
   * - registers into bank data, address, enable
     - 1,104
     - +460.9
     - +354.2
     - 0
   * - occupancy loop
     - 40
     - +80.4
     - -26.3
     - 2
   * - register to register, ``clk_core``
     - 5,064
     - +62.2
     - -44.6
     - 110
   * - crossings (``set_max_delay``)
     - 348
     - +627.6
     - +517.6
     - 0
   * - reset inputs at the reset synchronizers
     - 8
     - +736.4
     - +626.4
     - 0

A path captured on ``clk_core`` loses 106.7 ps (110 ps of period less
3.3 ps of uncertainty), a crossing 110 ps, and a blender port 34.7 ps,
since its budget shrinks by 72 ps with the period. Ports on the other
clocks do not move. Hold does not depend on the period, and all 16,737
hold endpoints at FF read the same with either set of constraints (worst
+9.8 ps on the ``clk_core`` scan chain).

bl_ready
~~~~~~~~

``bl_ready`` has 833 - 543 - 25 = 265 ps from the ``clk_core`` pin for the
clock's insertion to its flop, clock to output, the scan shift mux and the
port buffer. On release 1.3 the path took 263.4 ps, with the clock at
131.6 ps at the flop, so it keeps +1.6 ps before any change. 25.3 ps of it
is a hold buffer that the last stage placed behind the shift mux, on the
segment that both modes share. The port's own hold needs nothing in
``func`` (data leaves the flop more than 150 ps after the pin's edge at FF),
so that buffer serves only scan shift, whose hold the 8 delay buffers on
the mux's shift input are meant to carry.

Plan: keep the blender port group at 140 ps before the ``clk_core`` mean,
and keep the shared segment free of repair. The group cannot move much
earlier, since 140 ps is within 10 ps of the 150 ps cap on an offset.

The bl_* inputs
~~~~~~~~~~~~~~~

The inputs arrive 543 ps after the pin and have 833 - 543 = 290 ps, less
setup and uncertainty, plus the early group's insertion, to reach their
flops. On release 1.3 the worst kept +50.6 ps at 833 ps. Most of its delay
is hold padding: 9 hold buffers take 248 of its 305 ps at SS, because the
inputs have no minimum delay (0 ps) against a flop clocked about 70 ps
after the pin at FF. An earlier group gains ``bl_ready`` and costs the
inputs, so the output bounds the offset from below and the inputs from
above. At 140 ps both keep margin, and on the grade's first layout they
would balance about 8 ps earlier.

The banks
~~~~~~~~~

The bank read into the registered pair select keeps +284 ps at 833 ps, and
the registers into the bank pins +354 ps or more. Setup does not bind in
either direction, so the bank group stays 70 ps early. That offset serves
hold at the bank inputs (50 ps of hold and 10 ps of uncertainty at every
corner), which the shorter period does not change.

The occupancy loop
~~~~~~~~~~~~~~~~~~

The loop's registers are ``u_write_buffer.u_admission.u_occupancy``
(``free``, ``margin``, ``effective``, ``addend``) and
``u_write_buffer.u_admission.wb_room``. On release 1.3 its worst path at
833 ps, from ``addend[0]`` to ``wb_room``, misses by 26.3 ps over 22 stages
with 6 SLVT cells. Every failing path starts and ends inside the loop, so
an offset on its registers moves slack from one edge of the loop to the
next and gains nothing around it. We schedule nothing and close the loop
by synthesis at 833 ps and by repair (sizing and SLVT). No cycle is added,
so ``bl_ready`` still falls at most 4 cycles after the beat that crosses
the threshold. Sign-off's equivalence check holds the grade's netlist to
the RTL, whose loop is release 1.3's. The locked bench never makes its
ready check fire (its threshold case compares two capacity counts), so the
bound itself is checked by an own directed test of the whole block at the
grade's periods (``tests/unit/ready_bound_tb.sv``), which measures the
cycles and beats after each crossing.

Register-to-register paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's worst was +62.1 ps at 943 ps and -44.6 ps at 833 ps. The 110
failing endpoints fall into four classes:

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 42

   * - class (start to end)
     - failing
     - worst
     - cause and closure
   * - ``u_pixel_input`` settings to the ``u_color_converter`` products
     - 77
     - -44.6
     - ``frame_settings`` fans out to 72 multipliers through an inverter
       tree, then a carry chain of about 10 full adders, 25 stages with 4
       SLVT cells. Synthesis at 833 ps and SLVT on the chain.
   * - ``u_pixel_input.input_valid`` to the line and beat counters
     - 10
     - -41.7
     - The flop is in the early port group and gains 90 ps, but drives a
       buffer tree of 10 stages before the counter logic (30 stages).
       Synthesis at 833 ps and placement of the counters beside the group.
   * - ``u_write_buffer.u_drain`` address and data selects
     - 7
     - -39.8
     - Burst index and pitch into the row address adder and the data
       select, 21 to 24 stages. Synthesis at 833 ps.
   * - ``u_color_converter`` products to the shifted sums
     - 16
     - -34.0
     - The adder tree after the products, 21 stages with 0 to 4 SLVT cells.
       SLVT and sizing.

Each class misses by less than 6% of the period, which synthesis at 833 ps
and the stock repair were seen to recover on this design (release 1.0's
synthesis met 943 ps with 4.5% SLVT). An RTL change is kept in reserve for a
class that the placed trial shows no placement, sizing, Vt or schedule can
close.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The worst crossing keeps +517.6 ps against its 833 ps bound, and the
reset inputs +626.4 ps. Neither binds, and no exception changes except the
bound itself.

Clock plan
----------

The grade keeps release 1.3's plan (``flow/clock_plan_1200mhz.tcl``):

- the banks' clock pins 70 ps before the ``clk_core`` mean, for hold at the
  bank inputs
- the blender port flops 140 ps before the mean, for the ``bl_*`` budget
- the occupancy loop on the main tree

Each offset must stay at most 150 ps and be met within 20 ps at SS, where
it is judged. At FF the same trees give smaller offsets (on the first
layout 86.5 ps for the blender group and 45.5 ps for the banks), which
matter only for hold and are timed at sign-off.
Insertion must stay at most 350 ps in each domain and mode, skew at most
80 ps outside the groups, and clock-tree pin slew at most 60 ps at each
corner and mode. Release 1.3 had ``clk_core`` insertion 260 ps (func) and
298 ps (shift), 20 ps of skew and 53.1 ps of tree slew. The tree does not
depend on the period, so the same tree builder settings are kept.

Hold after the tree changes
---------------------------

A new tree moves every arrival, so hold is repaired again on the routed
layout, over both modes at once, to 12 ps in the session. That left +9.8 ps
(func) and +7.2 ps (shift) at FF on release 1.2.

On the grade's first layout it left +2.9 ps at FF in scan shift. In shift
every flop runs on ``scan_clk``, so each functional crossing becomes a path
from one clock's tree into another's (the worst launched through the
``clk_fab`` branch at 155 ps and captured at the end of the ``clk_core``
tree at 198 ps), and the flow's session reads those paths about 8 ps better
than sign-off. A larger margin for the whole stage did not pay (15 ps took
2,241 more hold buffers for +0.8 ps), so the last stage gives only the
capture registers of the crossings 10 ps more hold uncertainty in the shift
mode (``flow/shift_crossing_hold.tcl``, 352 registers).

The block is then to keep at least +6 ps of hold at FF in both modes beyond
the 10 ps of hold uncertainty. A chip top that times the block flat with up
to 16 ps of hold uncertainty on ``scan_clk`` or ``clk_core`` still meets
hold inside it, and the integration notes give the figure.

Cells, Vt and hold buffers
--------------------------

- SLVT at most 28% of the cells. Release 1.3 had 1.3%. Synthesis at
  833 ps gave 7.5% of the netlist, and the first layout placed 4.1%.
- Hold buffers at most 10% of cell area. Release 1.3 had 4.72%. The first
  layout had 4.01%, before the crossing step above added about 840.
- The planned size is 36,000 cells as placed. Sign-off holds the design to
  1.5 times its ``cells`` figure of 72,000, a ceiling of 108,000. Release 1.3
  placed 40,030 with its spares, and the grade's first layout 38,025, of
  which 36,909 without the 1,116 spares (2.5% over the plan).

Power and IR drop
-----------------

Power is judged at TT on the bench's workload. Release 1.3 read 64.83 mW,
of which 49.41 mW in the macros. The macros' adders rise from
8 x 4.0 + 5 x 1.5 = 39.5 mW to 8 x 4.53 + 5 x 1.70 = 44.74 mW (13%), and the
standard cells' dynamic power follows ``clk_core`` up by 13%. We expect
about 73 mW. Static drop scales with the current, so release 1.3's 1.44%
becomes about 1.63% on the same grid, against 2% a rail. SLVT cells add
leakage, which was 1.74 mW of the total on release 1.3 and would have to
grow several times to matter.

Throughput
----------

The goal is at least 1.99 pixels a ``clk_core`` cycle on the bench at
0.95 us of write latency. At 1.2 GHz that is 2.39 Gpixel/s or 9.6 GB/s at 4
bytes a pixel. The write master keeps up to 48 bursts of 256 bytes in
flight, 12,288 bytes against 0.95 us, which carries 12.9 GB/s, so latency
does not bind at 833 ps. ``clk_fab`` (800 MHz, 256 bits, 25.6 GB/s) does not
bind either. The bench's 1 ps time step rounds the half period to 417 ps,
so it runs ``clk_core`` at 834 ps. Pixels a cycle do not depend on it.

Trial
-----

The trial is the grade's first layout (run R20, *R20: release 2.0 trial
and first layout*): the grade's netlist synthesized at 833 ps and placed
on release 1.2's floorplan and spare plan with scan flops, clock gates,
OCV and uncertainty in.

- Synthesis at 833 ps: 30,922 cells, 7.5% SLVT, estimate met.
- Placement at SS with ideal clocks: +31.0 ps, with 21 gcell edges one
  track over the adjusted capacity on M6 (all with free tracks). The
  placed timing was within 5% of the period, so we routed.
- After the tree and repair: +25.1 ps, the groups 71.8 and 143.8 ps early.
- Routed, on sign-off's parasitics: every class of the budget table met,
  register to register at +40.8 ps, the occupancy loop at +58.4 ps and
  ``bl_ready`` at +30.5 ps, with no hold buffer on its shared segment.

No class needed an RTL change or a new schedule. The one change after the
trial is the shift-mode hold step above, which R21 takes from a clean
checkout.
