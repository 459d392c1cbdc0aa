R6: hold margin in the last stage
=================================

R6 kept the R5 netlist and base layout and changed only the last stage,
which now repairs hold to 8 ps in place of 3 ps. In R5 sign-off read the
scan shift hold 3.7 ps worse than the last stage's own timing, and met it by
1.8 ps.

.. code-block:: text

   [INFO RSZ-0046] Found 557 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1392 hold buffers.
   eco: repaired, worst setup 66.1 ps, worst hold 6.1 ps over both modes

Sign-off
--------

.. code-block:: text

   hold_slack_shift_SS_ns=0.008266  hold_slack_shift_FF_ns=0.005794  hold_slack_func_FF_ns=0.005794
   setup_slack_ns=0.067405  ir_drop_pct=1.3841  power_mw=64.663  clock_slew_ps=26.591
   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL dipladenia_wb (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

The bench now passes every run, so the rows for ``test=reset_alone`` in
``signoff/pending`` had nothing left under them, and that alone failed the
bench, coverage and gate simulation. Those rows were removed, and the mutant
score (83.3% against 85%) became the only row.

Two more whole runs were made on the same layout and netlist while the
testbench gained cases. In the first, the mutants were caught and only the
stale row failed. With ``signoff/pending`` removed, the second passed:

.. code-block:: text

   pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   pass lines: 99.733 % (at least 90), 1120 of 1123 covered
   pass record: 16 of 16 items passed
   SIGNOFF PASS dipladenia_wb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ==========  ==========
Figure                            R5          R6
================================  ==========  ==========
Hold, scan shift at SS (ps)       +1.8        +8.3
Hold, worst over all (ps)         +1.8        +5.8
Setup, worst (ps)                 +66.8       +67.4
Hold buffers, share of area       4.4%        4.4%
Placed cells                      36,341      36,351
================================  ==========  ==========

The routed clock plan did not move (banks 70.6 ps, blender port flops
142.7 ps early, main tree skew 25.4 ps).

Not checked here: the project's own scan shift and power-up simulations, and
the clock plan report, which another make include runs.
