R5: wider M8 and M9 mesh, current RTL
=====================================

R5 was synthesized from the RTL with the event transfer and register port
fixes (30,475 cells, 7,406 registers) and laid out with the M8 and M9 straps
at 2 um on a 10.8 um pitch, in place of 1.6 um on 21.6 um. The bump model
did not change. It is the first run in which the layout and the RTL agree
and every layout, timing and logic check passes.

Flow and last stage
-------------------

.. code-block:: text

   clock schedule: banks          planned  70.0 ps early, achieved  71.4
   clock schedule: blender_ports  planned 140.0 ps early, achieved 149.6
   eco: start, worst setup 49.1 ps, worst hold -123.2 ps over both modes
   eco: 69 port buffers added
   eco: repaired, worst setup 61.5 ps, worst hold 5.5 ps over both modes

Sign-off
--------

.. code-block:: text

   pass drop/VDD: 1.3843 % (at most 2), 9.69 mV at u_drain_fifo.g_lane[0].u_regfile.u_regfile (84.1, 121.92)
   pass drop/VSS: 1.3651 % (at most 2), 9.56 mV at u_drain_fifo.g_lane[0].u_regfile.u_regfile (84.1, 121.92)
   pass total: 64.66 mW on the run test=workload,seed=1, mode func, corner TT
   setup_slack_func_SS_ns=0.066766  hold_slack_func_FF_ns=0.005763
   hold_slack_shift_SS_ns=0.001826  clock_slew_ps=26.583  port_skew_ns=0.027757
   SIGNOFF FAIL dipladenia_wb (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

The four failures all come from the bench run ``test=reset_alone,seed=11``,
which fails on the RTL as well (frame 8 is written 8 bytes off after a lone
``rst_core_n``). They are listed in ``signoff/pending``. The wider mesh took
the drop from 2.00% to 1.38% and left DRC clean.

The routed clock plan, at SS with extracted parasitics:

==============================  ========  ========  ============
Figure                          Planned   Placed    Routed
==============================  ========  ========  ============
Banks early                     70 ps     71.4 ps   70.8 ps
Blender port flops early        140 ps    149.6 ps  142.8 ps
``clk_core`` main tree mean     280 ps    267.6 ps  256.6 ps
``clk_core`` main tree skew     80 ps               25.2 ps
Largest functional insertion    350 ps              265.1 ps
Hold buffers, share of area     10%                 3,049, 4.4%
SLVT share of cells             28%                 2.7%
==============================  ========  ========  ============

In scan shift the four trees now arrive within 25 ps of each other (means of
349, 333, 346 and 357 ps for ``clk_core``, ``clk_fab``, ``clk_pix`` and
``clk_cfg``), and the latest flops are 359 ps after the ``scan_clk`` pin,
because the pin stands 120 um from the ``clk_core`` mux.

Open points
-----------

- Hold in scan shift is met by 1.8 ps at SS. The last stage repairs to a
  3 ps margin by its own timing, which reads a few ps more kindly than
  sign-off.
- The port group came out 2.8 ps from its plan here, but 12.9 ps in R3,
  because routing speeds up the main tree by 11 to 14 ps and the shallow
  port tree by little. The schedule aims at the plan on the placement
  estimate.
- Not checked by sign-off: the scan shift simulation through the chains, the
  four-state power-up simulation and the clock plan report, which are the
  project's own checks.
