R3: both modes in the last stage
================================

R3 ran the flow with the ``bl_ready`` shift mux, and the last stage with the
scan clock balance on extracted parasitics, followed by a whole sign-off run.

Last stage
----------

.. code-block:: text

   eco: start, worst setup 35.7 ps, worst hold -132.3 ps over both modes
   eco: 68 port buffers added
   scan clock balance: clk_core mean 355.4 ps in scan shift
   scan clock balance: clk_fab from 261.0 to 345.6 ps with 4 buffers
   scan clock balance: clk_pix from 211.3 to 363.5 ps with 8 buffers
   scan clock balance: clk_cfg from 202.8 to 356.7 ps with 8 buffers
   eco: repaired, worst setup 48.9 ps, worst hold 6.2 ps over both modes

The routed trees came out as balanced. Hold repair in both modes added 884
buffers, most of them on the settings transfer between ``clk_cfg`` and
``clk_core`` and on scan inputs.

Sign-off
--------

Slack, clocks, crossings, equivalence, the RTL check, routing, DRC and LVS
passed. Setup and hold held at every corner in both modes:

.. code-block:: text

   setup_slack_func_SS_ns=0.051093  hold_slack_func_FF_ns=0.005867
   hold_slack_shift_SS_ns=0.007993  hold_slack_shift_FF_ns=0.004388
   pass port_skew/shift/SS/scan_clk: 0.01687 ns (at most 0.5) ... 0 of 1378 port registers over
   pass slew/func/TT: 28.858 ps (at most 60)

These failed:

.. code-block:: text

   fail slew/func/SS: 26 pins over; worst rebuffer1201/A 0.6112 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[1], scan_in[3], scan_in[4], scan_in[5]
   fail constant_output: 4 constant outputs not listed under [[allow]]: axi_awlen[4], axi_awlen[5], axi_awlen[6], axi_awlen[7]
   error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...

The bench, coverage, gate simulation and mutants failed on the bench's own
run ``test=reset_alone``, which also fails on the RTL.

Diagnosis and fixes, taken into R4
----------------------------------

- The last stage ran without the flow's list of barred cells, so hold repair
  used ``HB1xp67``. One of them, at the root of ``scan_en``, drove ten
  buffers at a slew of 611 ps. The stage now sets that list first and runs
  ``repair_design`` before hold repair.
- The stage's own setup repair merged four of the new scan port buffers into
  the AND behind them. The port buffers are now held with ``set_dont_touch``
  until routing is done.
- ``AWLEN`` never passes 7, so its upper bits are listed as constant.
- The bench's runs now carry a seed in their names, and the power workload
  names ``test=workload,seed=1``.

The routed clock plan:

==================  ========  ========  ==========
Group               Planned   Placed    Routed
==================  ========  ========  ==========
Banks               70 ps     72.6 ps   71.4 ps
Blender port flops  140 ps    136.5 ps  127.1 ps
Main tree mean                272.3 ps  258.3 ps
Main tree skew                          17.3 ps
==================  ========  ========  ==========

Routing takes 14 ps off the main tree's mean and almost nothing off the
shallow port tree, so the port group lands 13 ps short of its plan, inside
the 20 ps allowed.

Not checked: power and drop, because the workload was not found.
