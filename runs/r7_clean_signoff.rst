R7: make signoff from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit be54a9b, with an empty build
folder: synthesis, the flow to GDS, the last stage, the whole sign-off run,
the own checks and the hand-off views. It took about 30 minutes on
8 threads.

The layout came out identical to R6: the last stage reported the same worst
setup and hold (+66.1 ps and +6.1 ps over both modes), and every sign-off
figure equals R6's, so the record check passed against ``signoff.csv``.

.. code-block:: text

   eco: repaired, worst setup 66.1 ps, worst hold 6.1 ps over both modes
   pass setup/func/SS: 0.078882 ns (at least 0)
   pass hold/func/FF: 0.005794 ns (at least 0)
   pass drop/VDD: 1.3841 % (at most 2), 9.69 mV at u_drain_fifo.g_lane[0].u_regfile.u_regfile (84.1, 121.92)
   pass total: 64.66 mW on the run test=workload,seed=1, mode func, corner TT
   SIGNOFF PASS dipladenia_wb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cell mix: PASS
   clock plan: PASS
   scan shift: PASS, 8 chains of 7398 flops
   seed 1: xprop: PASS 2166 checks of 7 control outputs, all known

The hand-off folder holds the GDS, LEF, the slow, typical and fast Liberty
and SPEF, the final netlist and the SDCs of both modes.

Not checked: no top level has read the hand-off views.
