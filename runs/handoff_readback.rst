Hand-off read-back on the R7 layout
===================================

We read the hand-off views of the R7 layout (commit be54a9b) in fresh timer
sessions, as the integrating level would, and held each against the final
DEF, the block's own timing with the flow constraints and the sign-off
report of the same run. ``make handoff`` wrote the views again from the
copied final layout, and ``make handoff-check`` read them back. Nothing was
rebuilt: the netlist, the flattened SDCs and the layout are those of R7.

.. code-block:: text

   make handoff handoff-check test-handoff-check FLOW_WORK=build/ho/flow HANDOFF_DIR=build/ho/handoff \
     NETLIST=.../synth/dipladenia_wb.v FLOW_SDC=.../synth/dipladenia_wb.sdc \
     SHIFT_SDC=.../synth/dipladenia_wb_shift.sdc HANDOFF_SIGNOFF_REPORT=.../signoff/dipladenia_wb/report.json

The hand-off took 1.9 minutes, the read-back 3.2 and the two damage cases
3.2, on 4 threads.

Constraints that stand alone
----------------------------

The hand-off SDCs were copies of the flattened flow SDCs, which source the
sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``) and call ``at_mean_arrival`` for every port
budget that counts from the mean clock arrival. They are now written for
each mode and corner (``dipladenia_wb_func_slow.sdc`` and so on) in an
OpenROAD session that holds the final DEF, the hand-off SPEF and that
corner's libraries, with the tree built. Each call becomes its literal
result, such as ``{-clock clk_fab -reference_pin
{u_drain_fifo.spare_data[91]$_DFFE_PP_/CLK}}``, the ``source`` line is
dropped, and every comment of the flattened SDC is kept.

We chose one reference pin for each corner. Sign-off reads the constraints
with one corner loaded, and the register nearest the mean arrival is a
different one at each corner:

=========  =============================================  ============================================  =============================================
clock      SS                                             TT                                            FF
=========  =============================================  ============================================  =============================================
clk_fab    u_drain_fifo.spare_data[91]                    u_drain_fifo.head_data[19]                    u_drain_fifo.head_data[68]
clk_pix    u_panel_output.pn_pixel[53]                    u_panel_fifo.u_write_pointer_sync.q[1]        u_panel_fifo.spare_data[15]
clk_cfg    u_register_port.soft_q[113]                    u_settings_cdc.transfer_q[28]                 u_register_port.soft_q[30]
scan_clk   u_write_buffer.u_writer.tiles[4] (shift)       u_settings_cdc.transfer_q[212] (shift)        u_write_buffer.u_drain.dd_wr_data[28] (shift)
=========  =============================================  ============================================  =============================================

These are the pins of sign-off's own sessions. One pin for all corners would
move each port's slack by that pin's distance from the mean at the corner,
so the hand-off could not repeat sign-off's port timing. We did not measure
that distance. In ``func`` the scan ports keep ``-clock scan_clk`` alone,
because ``scan_mode`` holds every clock mux on its functional clock and
``scan_clk`` reaches no register.

The first read-back of these files in a plain ``sta`` session timed ideal
clocks: the flattened SDC propagates them only where the flow has set
``::clock_tree_built``, which no integrating session does. Worst setup in
``func`` at SS read -25.9 ps for +78.9 ps. The hand-off text now propagates
the clocks outright.

Views read back
---------------

Three more views were wrong and are now fixed in the hand-off script.

- The SPEF came from the router's own extraction, which is not the one that
  sign-off times. With it, ``func`` hold at SS read 25.84 ps for sign-off's
  25.18 ps, the mean ``clk_fab`` arrival 149.88 ps for 149.30 ps, and all
  three reference pins at SS differed from sign-off's. The SPEF now comes
  from OpenROAD's extractor on the final DEF, with the cut resistances of the
  platform's RC settings, and equals sign-off's SS parasitics byte for byte
  after the header.
- The abstract's obstructions covered M9, and with it the supply pins where
  the chip connects. M9 is now left out of the obstructions. M8 stays
  obstructed, as the block's mesh runs there.
- The router's timing-model writer leaves the SDC's derates out of the
  clock-to-output arcs, while its setup and hold arcs carry them. In the
  trial top the output ports read up to 19.7 ps more slack than the block
  at SS (``axi_wvalid``), and the top's arrivals equalled the block's
  ones without derates within 1 ps. Those arcs are now scaled by the late and early
  derates (1.05 and 0.95), which is exact while cells and nets are derated
  alike, as the constraints have it.

========================================  ===========  ==========
Figure                                    before       after
========================================  ===========  ==========
Worst setup, ``func`` SS, hand-off SDC    -25.9 ps     +78.9 ps
Hold, ``func`` SS, hand-off SPEF          +25.84 ps    +25.18 ps
M9 obstruction over the supply pins       whole die    none
Output setup residual, ``axi_wvalid`` SS  +19.70 ps    +1.46 ps
========================================  ===========  ==========

The LEF matches the DEF in outline (223.56 x 149.04 um) and in all 615 pins,
each with its layer and place. Signal pins stand on M4 (west, 66), M5
(north 376, south 105) and M6 (east, 66), and VDD and VSS are M9 straps.
The obstructions cover the outline on M1 to M8.

The hand-off netlist, SPEF and constraints, read in ``sta`` without the sign-off
SDC procedures, give exactly the flow's port timing. Every port of the five
interfaces was compared, at every corner of both modes, and ``check_setup``
printed the same lines as with the flow SDC (7,425 in ``func``, which are
the flow SDC's own, none in ``shift``). The worst ports at SS and FF:

=====  ======  =========  ===========  ==========  ============  ============
mode   corner  interface  input setup  input hold  output setup  output hold
=====  ======  =========  ===========  ==========  ============  ============
func   SS      bl         84.606       43.535      67.405        181.261
func   SS      axi        221.053      43.820      357.400       112.777
func   SS      pn         1437.170     46.397      1719.259      125.469
func   SS      cfg        1986.700     56.009      2401.634      120.975
func   FF      bl         197.296      8.720       162.461       103.969
func   FF      axi        371.065      19.100      471.847       55.698
func   FF      pn         1650.047     19.141      1809.280      60.793
func   FF      cfg        2261.110     19.960      2500.407      59.130
shift  SS      scan       5466.816     19.707      5439.909      164.705
shift  FF      scan       5578.280     9.395       5545.692      71.140
=====  ======  =========  ===========  ==========  ============  ============

Each figure is the same to 0.001 ps with both SDCs. The hand-off figures of
all 1,068 port checks in ``func`` and 1,100 in ``shift`` differ by 0.000 ps,
and the ``shift`` rows of the other interfaces, which the read-back table
lists, do too.

Against the sign-off report, the hand-off netlist, SPEF and SDCs give every
worst setup, hold, output setup and output hold of both modes at SS, TT and
FF to the report's last digit, apart from 0.02 ps in ``shift`` setup, which
the report gives to 0.1 ps:

===============  ==================  ===========  ==================  ===========
item             sign-off SS         hand-off SS  sign-off FF         hand-off FF
===============  ==================  ===========  ==================  ===========
func setup       78.88               78.88        197.30              197.30
func hold        25.18               25.18        5.79                5.79
func out setup   67.41               67.41        162.46              162.46
func out hold    112.78              112.78       55.70               55.70
shift setup      5073.2              5073.22      5336.4              5336.38
shift hold       8.27                8.27         5.79                5.79
===============  ==================  ===========  ==================  ===========

The Liberty views were read in a generated trial top that wires every port
out, with the block's budgets and the block's mean insertion added where a
budget counts from the mean arrival. The block times those budgets from the
reference pin's derated arrival (late for setup, early for hold), so the top
is expected to differ by that pin's arrival less the mean, about 14 ps at SS
for ``clk_fab`` and ``clk_cfg``. After that term, the worst ports of each
interface agree within 3.3 ps, and every port within 4 ps (the largest 3.73,
3.71 and 3.94 ps at SS, TT and FF), apart from 14 ports with larger
residuals (up to 10.6 ps, ``cfg_wdata[2]`` hold at SS). A view merges every
endpoint of a port into one arc, and each of these 14 keeps more slack than
the worst port of its interface by more than its residual.

==========  ====================  ====================  ====================
corner      clk_fab mean (pin)    clk_pix mean (pin)    clk_cfg mean (pin)
==========  ====================  ====================  ====================
SS          149.3 (135.0, 163.6)  123.9 (112.5, 135.2)  162.7 (148.4, 177.0)
TT          108.3 (98.8, 117.7)   88.7 (80.7, 96.8)     121.3 (111.4, 131.2)
FF          85.5 (77.8, 93.1)     69.0 (63.1, 74.9)     97.8 (90.2, 105.5)
==========  ====================  ====================  ====================

The crossing exceptions that the writer leaves out do not touch these
port-to-register paths.

The damage cases failed as they must: a LEF with ``bl_valid`` moved 1.08 um
along its edge, and a resolved ``func`` SS SDC with the register port budget
at 2.2 ns.

Not checked
-----------

- The GDS was copied, not read back.
- The trial top covers ``func`` only, as the views are written from it, so
  the scan ports were not timed through the views. Pulse width, period and
  clock-tree attributes of the views were not compared.
- The SRAM views are typical only, so the TT and FF block figures rest on
  them as sign-off's do.
- The tolerance of 4 ps on the timing views is our choice. At FF the largest
  residual held under it was 3.94 ps, so a new layout may need a look there.
