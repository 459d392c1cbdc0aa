Trace of the release 1.2 Liberty view miss
==========================================

The read-back of the release 1.2 hand-off views failed in run R16 on three
input hold arcs of the Liberty views (*R16: release 1.2 from a clean
checkout*, Results). ``cfg_wdata[21]`` read 14.48 ps (SS) and 10.94 ps (TT)
less slack in the trial top than in the block, over the 10 ps bound, and
``bl_sof`` read 4.29 ps more at TT, over the 4 ps bound. We traced both into
the view writer on the unchanged R16 layouts, with the block's own session
(flow constraints, final DEF, hand-off SPEF), the trial top on the view, and
a session of sign-off's timer given the writer's constraints. The first miss
came from the router's timing and is fixed. The second is a limit of the
view's pin model on a long port net and remains.

The views and their read-backs were made on 4 threads as below, with
``HANDOFF_TOOL_TCL`` given on the command line as the tools' make include
now sets it. The
flattened SDCs were held as they were (``-o``), because the checkout is
newer than the R16 build. Each hand-off took 2.3 to 2.7 minutes, each
read-back 4.5 to 5.2 and the damage cases 5.3.

.. code-block:: text

   make handoff HANDOFF_THREADS=4 HANDOFF_TOOL_TCL=... -o build/synth/dipladenia_wb_shift.sdc
   make handoff-check HANDOFF_THREADS=4 HANDOFF_SIGNOFF_REPORT=build/signoff_release_dipladenia_wb/report.json
   make handoff HANDOFF_VARIANT=eco1 HANDOFF_DIR=build/handoff_eco1 HANDOFF_THREADS=4 HANDOFF_TOOL_TCL=... -o ...
   make eco1-handoff-check HANDOFF_THREADS=4
   make handoff HANDOFF_VARIANT=spare_eco HANDOFF_DIR=build/handoff_spare HANDOFF_THREADS=4 HANDOFF_TOOL_TCL=... -o ...
   make handoff-check HANDOFF_VARIANT=spare_eco HANDOFF_DIR=build/handoff_spare HANDOFF_THREADS=4 \
     HANDOFF_SIGNOFF_REPORT=build/signoff/dipladenia_wb_spare/report.json
   make test-handoff-check HANDOFF_THREADS=4 HANDOFF_SIGNOFF_REPORT=build/signoff_release_dipladenia_wb/report.json

Inputs that switch together at cfg_wdata[21]
--------------------------------------------

The port reaches four ``soft_q`` flops of the register port through the port
buffer ``input510``. The block's worst hold path is the falling input into
``soft_q[220]`` through ``_42313_``, an ``AO332x1`` whose B2 and B3 are both
on the buffer's net. At SS the block reads:

.. code-block:: text

      5.570   22.312    8.091  157.580 v cfg_wdata[21] (in)
     17.438   86.801   49.619  207.198 v input510/Y (BUFx2_ASAP7_75t_L)
              93.482   12.129  219.327 v _42313_/B2 (AO332x1_ASAP7_75t_L)
      0.498   10.841   36.755  256.082 v _42313_/Y (AO332x1_ASAP7_75t_L)
              28.033    0.826  175.217 ^ u_register_port.soft_q[220]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                        6.503  191.719   library hold time
                               64.389   slack (MET)

The trial top drives the pin at 22.56 ps and the view's clock pin at
25.12 ps, and takes the fall hold constraint at that point:

.. code-block:: text

      5.570   22.564    8.454  171.934 v cfg_wdata[21] (in)
      5.649   25.123    9.216    9.216 ^ clk_cfg (in)
                       88.821  108.037   library hold time
                               63.897   slack (MET)

The arc's table interpolates 88.63 and 83.33 ps (clock transition 20 ps,
data transition 20 and 40 ps) and 92.03 and 86.73 ps (clock transition
40 ps) to 88.82 ps. Sign-off's timer, given the writer's constraints and the
same two transitions, needs a hold margin of 73.41 ps at the pin, the largest
of the four flops and again at ``soft_q[220]``. The arc was 15.41 ps too
large.

The difference lies in one gate. The router's session, on the same layout,
SPEF and constraints, gives ``_42313_`` 20.97 ps from B2 falling, where
sign-off's timer gives 36.76 ps at the same input transition (93.5 ps). The router takes two inputs of one gate on
the same net as switching together, which speeds the falling output, while
OpenSTA times each input alone. The writer keeps the largest margin of the
port's flops, so that credit went into the arc whole. More ports go through
such gates. At SS the hold tables of ``cfg_wdata[0]``, ``[1]``, ``[6]``,
``[7]`` and ``[8]`` and ``cfg_addr[3]`` to ``[5]`` drop by 7 to 16 ps without
the credit, and setup tables by up to 11.4 ps (``cfg_addr[2]``, ``[3]``,
``[6]`` and ``cfg_wdata[10]``), which the same setting had lengthened.

The writer's session now turns that credit off before the views are written.
The router's setting comes from ``HANDOFF_TOOL_TCL``, which the make include
of the tools sets, and the session stops when it is not set. The fall hold
arc of ``cfg_wdata[21]`` now reads 73.00 ps at the top's point (sign-off's
timer 73.41 ps) and the rise arc 54.85 ps (55.27 ps). Its residual went from
-14.48, -10.94 and -8.77 ps to +1.34, +0.76 and +0.55 ps at SS, TT and FF.

The pin model of a long port net at bl_sof
------------------------------------------

The block's worst ``bl_sof`` hold at TT is the falling input into
``u_pixel_input.input_sof`` through the port buffer ``input480``, an AND and
seven hold buffers (47.26 ps). The top reads 51.81 ps on that edge and
51.55 ps on the rising one, which is its worst, so the check compares 51.55
with 47.26. The view's arc agrees with sign-off's timer given an ideal
transition at the pin (fall -49.74 ps against -49.65 ps, rise -47.54 ps
against -47.63 ps). The difference lies outside the arc, at the pin.

In release 1.2 the net from the pin to ``input480`` holds 16.0 fF and
1.79 kOhm (6.7 fF and 0.76 kOhm in release 1.0). The view gives the pin that
capacitance as one lump, and its arcs start at the pin with an ideal
transition. On the falling edge:

==============================  ==================  ==========================
step                            block               top with the view
==============================  ==================  ==========================
driver to ``input480/A``        25.44 ps            18.45 + 9.27 ps
transition at ``input480/A``    56.33 ps            68.55 ps
``input480``                    23.10 ps            24.88 ps
at ``input480/Y``               48.54 ps            52.60 ps
==============================  ==================  ==========================

The block's timer drives the RC net from the port driver and derates that
delay by 0.95, which it annotates on the net. The top drives a lumped
21.41 fF (the pin and the 5 fF port load) with no derate, and the arc adds
the wire's delay and transition to an ideal step (9.27 ps and 30.91 ps, as
sign-off's timer gives them with the same input transition). The top's clock
driver, which is not derated either, gives the top another 0.40 ps of slack.

With the block's net derates set in the trial top, so that its two port
drivers are derated as the block's session derates them, ``bl_sof`` reads
50.21 ps, +2.96 ps beyond the block. The remaining 3 ps is the lumped pin.
Every input hold residual of releases 1.0 and 1.2 at SS and TT is on the
optimistic side, and it grows with the port net. The 103 ports of release 1.2 whose net holds
less than 1 fF lie between +1.12 and +1.59 ps at SS, which is about the
drivers' derate alone. The largest are:

=======  ======  =================  ========  ===============  ===============
release  corner  port               residual  net capacitance  net resistance
=======  ======  =================  ========  ===============  ===============
1.0      SS      ``axi_bvalid``     +6.03     12.9 fF          2.15 kOhm
1.0      SS      ``bl_valid``       +4.46     11.8 fF          1.60 kOhm
1.2      SS      ``bl_valid``       +8.64     21.2 fF          2.17 kOhm
1.2      SS      ``cfg_wdata[15]``  +4.34     13.0 fF          1.03 kOhm
1.2      TT      ``bl_sof``         +4.29     16.0 fF          1.79 kOhm
=======  ======  =================  ========  ===============  ===============

These other ports pass the check because they keep far more slack than the
worst port of their interface. ``bl_sof`` at TT is the worst ``bl_`` hold
port, so it fails. A Liberty pin holds no resistance, so the writer cannot
carry this net, and no setting of the writer's constraints, transitions or
loads reproduces the block's driven RC net for every driver. The cause is
the port buffer 1.79 kOhm away from its pin, which only a change of the
layout removes, and the driver derates are a matter of the read-back's top
constraints. Until then, ``bl_sof`` and ``bl_valid`` should be timed flat at
the chip top with the netlist and SPEF.

Results
-------

The views of all three releases were written again from their unchanged
layouts with the writer's credit off, and read back. The resolved SDCs came
out byte for byte as before, and the netlist, SPEF and SDC views again agree
with sign-off. Residuals in ps over all 1,068 port checks of ``func`` (a
positive one is the view reading more slack), with the largest residual that
the check held, as ``make handoff-check`` reports it:

=======  ======  ==========================  ==========================  ===========  ======
release  corner  before, optimistic and      after, optimistic and       held before  held
                 pessimistic                 pessimistic                              after
=======  ======  ==========================  ==========================  ===========  ======
1.0      SS      +5.99 / -9.42               +6.03 / -1.56               9.42         3.60
1.0      TT      +5.01 / -6.47               +5.04 / -3.17               6.47         3.85
1.0      FF      +4.21 / -5.32               +4.25 / -2.79               5.32         3.45
1.1      SS      +5.99 / -9.42               +6.03 / -1.56               9.42         3.60
1.1      TT      +5.01 / -6.47               +5.04 / -3.17               6.47         3.85
1.1      FF      +4.21 / -5.32               +4.25 / -2.79               5.32         3.44
1.2      SS      +8.64 / -14.48              +8.64 / -5.07               14.48        5.07
1.2      TT      +7.17 / -11.10              +7.17 / -3.56               10.94        4.29
1.2      FF      +6.04 / -9.03               +6.04 / -3.27               9.03         3.83
=======  ======  ==========================  ==========================  ===========  ======

Releases 1.0 and 1.1 pass as before. Release 1.2 now fails on one fault
instead of three:

.. code-block:: text

   handoff check: FAIL timing view typical bl_sof input hold: top 51.55, block 47.26 ps, +4.29 ps beyond the reference pin's derated arrival

The damage cases were all caught on the release 1.0 views, among them a new
one whose typical view loses the minus signs of the ``bl_sof`` hold arcs
(-165.59 ps).

Net derates in the trial top
----------------------------

The trial top took its constraints from the block's without any derate, so
that the view's arcs, which hold the block's own derates, are not derated
twice. The timer counts a port's driving cell into the port's net, though,
and the block's session derates that net. The top's constraints now keep
the block's global net derates (0.95 early, 1.05 late), which touch the
port nets and no arc of the view, while cell derates and exceptions stay
out (``scripts/handoff_timing.tcl``, commit 386e5a9). The read-backs of all
three releases were run again on the views above, and the damage cases
too (3 caught: ``lef_pin_moved``, ``sdc_cfg_budget``, ``lib_hold_sign``).
Largest residual that the check held, in ps:

=======  ======  ===================  ================
release  corner  before (writer fix)  with net derates
=======  ======  ===================  ================
1.0      SS      3.60                 3.12
1.0      TT      3.85                 4.30
1.0      FF      3.45                 3.62
1.1      SS      3.60                 3.12
1.1      TT      3.85                 4.29
1.1      FF      3.44                 3.62
1.2      SS      5.07                 7.12
1.2      TT      4.29 (fails)         5.12
1.2      FF      3.83                 4.33
=======  ======  ===================  ================

The held residual is the largest of either side against its own bound (4 ps
optimistic, 10 ps pessimistic). Release 1.2's worst is now on the
pessimistic side (``bl_valid`` input setup, -5.12 ps at TT), and every
optimistic residual is within 4 ps. All three read-backs pass:

.. code-block:: text

   handoff check: PASS, see build/handoff/readback.rst
   handoff check: PASS, see build/handoff_eco1/readback.rst
   handoff check: PASS, see build/handoff_spare/readback.rst

The remaining optimism at ``bl_sof`` and ``bl_valid`` is the lumped pin of a
long port net, about 3 ps at TT on release 1.2, and stays a limit of the
Liberty views.

Not checked
-----------

- The views were not read at a chip top, and ``bl_sof`` and ``bl_valid`` were
  not timed flat there.
- The SPEF and the LEF were written again but not compared with R16's own
  files. The LEF comparisons against release 1.0 passed for releases 1.1
  and 1.2.
- These runs used the R16 build with the flattened constraints held as they
  were (``-o``), since the checkout was newer than that build.
