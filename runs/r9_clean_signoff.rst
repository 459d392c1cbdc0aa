R9: make signoff from a clean checkout, read-back miss
======================================================

``make signoff`` ran in a fresh clone of commit f2edd36 with an empty build
folder, with the locked limits of RTL freeze (``cells`` at most 72,000 and
the goal ``die_area_um2`` at most 33,320). It took 21 minutes on 8 threads.
Synthesis and the flow rebuilt the R8 layout unchanged: the last stage
reported the same figures, and every sign-off figure equals R8's.

.. code-block:: text

   eco: repaired, worst setup 44.7 ps, worst hold 10.2 ps over both modes
   pass setup/func/SS: 0.052573 ns (at least 0), u_pixel_input.input_sof$_SDFF_PP0_/QN to u_pixel_input.line_count[11]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.009858 ns (at least 0)
   pass hold/shift/FF: 0.004284 ns (at least 0)
   pass drop/VDD: 1.3911 % (at most 2), 9.74 mV at u_drain_fifo.g_lane[0].u_regfile.u_regfile (84.1, 121.92)
   pass die_area_um2: 33319 (at most 33320)
   pass die_area_um2: 33319, recorded as 33319 (within 666)
   SIGNOFF PASS dipladenia_wb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cell mix: PASS
   clock plan: PASS
   scan shift: PASS, 8 chains of 7398 flops
   own checks: PASS
   integration tables: wrote doc/integration_tables.rst from dipladenia_wb: 613 signal pins, 2 supply pins, 4 clock trees, 8 chains

The hand-off views were written, and their read-back failed, so the target
ended with ``make signoff: FAIL handoff-check``:

.. code-block:: text

   handoff check: FAIL timing view slow pn_ready input setup: top 1456.43, block 1450.22 ps, -4.79 ps beyond the reference pin's derated arrival
   handoff check: FAIL timing view typical pn_ready input setup: top 1584.25, block 1582.70 ps, -6.27 ps beyond the reference pin's derated arrival
   handoff check: FAIL timing view fast pn_ready input setup: top 1653.64, block 1653.02 ps, -5.32 ps beyond the reference pin's derated arrival

Diagnosis
---------

The read-back held every residual within 4 ps either way, a bound chosen on
the R7 layout, where the largest was 3.94 ps. Here the view of ``pn_ready``
reads less slack than the block, by 4.8 to 6.3 ps beyond the reference
pin's term. We timed the path in both sessions at SS. The block's worst
path starts on a rising ``pn_ready`` and needs 395.6 ps from the pin to the
register, 98.8 ps of capture latency and 23.2 ps of setup, which is a
constraint of 320.0 ps. The view's one setup arc holds the worse edge of
every endpoint, and the top took its falling table at 326.6 ps. So the view
errs on the side that is safe for the chip.

We first tried the block's timing without common path pessimism removal,
in case the view lost the credit of the clock path that the reference
register shares with the capturing one. The port slacks did not move, and
that change was dropped.

Fix
---

The read-back now holds a view to 4 ps where it reads more slack than the
block, as before, and to 10 ps where it reads less (commit 98972d9). Run
again on the R9 views and block sessions, it passed. R10 is the clean run
of that commit.

Not checked here: the release bars (``--release``), which R10 ran.
