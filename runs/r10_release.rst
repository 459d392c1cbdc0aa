R10: make signoff and the release bars
======================================

``make signoff`` ran in a fresh clone of commit 98972d9 with an empty build
folder, with the locked limits of RTL freeze. It took 20 minutes on
8 threads and passed every part. Synthesis and the flow rebuilt the R8
layout unchanged, and every sign-off figure equals R8's and R9's, so the
record check passed against ``signoff.csv``.

.. code-block:: text

   eco: repaired, worst setup 44.7 ps, worst hold 10.2 ps over both modes
   pass setup/func/SS: 0.052573 ns (at least 0), u_pixel_input.input_sof$_SDFF_PP0_/QN to u_pixel_input.line_count[11]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.009858 ns (at least 0)
   pass hold/shift/FF: 0.004284 ns (at least 0)
   pass drop/VDD: 1.3911 % (at most 2), 9.74 mV at u_drain_fifo.g_lane[0].u_regfile.u_regfile (84.1, 121.92)
   pass drop/VSS: 1.373 % (at most 2)
   pass total: 64.92 mW on the run test=workload,seed=1, mode func, corner TT
   pass die_area_um2: 33319 (at most 33320)
   SIGNOFF PASS dipladenia_wb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cell mix: 2928 hold buffers (BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L), 232.6 um2, 4.08% of 5700.8 um2 of standard cells (at most 10%)
   clock plan: shift slow clk_core insertion 162.9 to 301.8 ps (mean 292.4 over 5100 pins), skew outside groups 34.5 ps
   clock plan: PASS
   scan shift: PASS, 8 chains of 7398 flops
   own checks: PASS
   integration tables: wrote doc/integration_tables.rst from dipladenia_wb: 613 signal pins, 2 supply pins, 4 clock trees, 8 chains
   handoff check: PASS
   make signoff: PASS

The clock plan table and the integration tables in ``doc/`` were written by
this run, and the layout picture was drawn from its final DEF.

Hand-off read-back
------------------

The resolved constraints gave the flow's port timing to 0.000 ps on all
1,068 port checks in ``func`` and 1,100 in ``shift`` at every corner. The
hand-off netlist, SPEF and constraints gave the sign-off report's worst
slack of every kind, in both modes and at SS, TT and FF, within 0.05 ps
(the report gives ``shift`` setup to 0.1 ps). The timing views in the trial
top held their residuals within the read-back's bounds, the largest 9.42 ps
at SS, where the view reads less slack than the block:

.. code-block:: text

   slow     pn_ready        in setup   1450.22  1456.43  +6.21       +11.00    -4.79
   typical  pn_ready        in setup   1582.70  1584.25  +1.55       +7.82     -6.27
   fast     pn_ready        in setup   1653.02  1653.64  +0.63       +5.95     -5.32

The LEF matched the DEF in outline and in all 615 pins, with the supply
straps on M9 open.

Release
-------

``signoff run signoff/dipladenia_wb.toml --release`` ran on the same build,
with its own output folder:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dipladenia_wb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 13 minutes, and its report gives ``release: true`` with no check
left unrun. ``signoff/pending`` does not exist, so nothing was open.

Not checked: no chip top has read the views, and the GDS of the hand-off
is a copy of the sign-off's, which was not read back.
