R4: last stage with the platform's cell list
============================================

R4 took the R3 fixes: the last stage sets the flow's list of barred cells,
runs ``repair_design`` before hold repair, and holds every port buffer until
it has routed. ``AWLEN[7:4]`` and the workload's run name went into the
sign-off configuration.

.. code-block:: text

   eco: start, worst setup 35.7 ps, worst hold -132.3 ps over both modes
   eco: 68 port buffers added
   [INFO RSZ-0032] Inserted 1831 hold buffers.
   eco: repaired, worst setup 36.3 ps, worst hold 6.3 ps over both modes

Without the delay cells, hold repair needed 1,831 plain buffers where R3 used
884 delay cells. The hold buffers of the whole block came to 5.3% of its
standard-cell area.

Sign-off
--------

Electrical, structure, power, slack, clocks and crossings passed. Two of the
failures were new:

.. code-block:: text

   fail drop/VDD: 2.0004 % (at most 2), 14 mV at u_drain_fifo.g_lane[2].u_regfile.u_regfile (116.068, 121.92)
   pass drop/VSS: 1.8837 % (at most 2), 13.2 mV at u_drain_fifo.g_lane[0].u_regfile.u_regfile (84.1, 121.92)
   pass total: 64.79 mW on the run test=workload,seed=1, mode func, corner TT
   fail registers: 538 of 7431 registers' next states differ from the RTL: u_core_event_cdc.gathered_q[0], ...

- The RTL changed while R4 ran (event transfer, register port, pixel input),
  and the layout was made from the netlist before it. The RTL check caught
  that, as it should.
- The drop limit was missed by 0.0004%, at the drain FIFO regfiles in the
  top band of the die. The largest currents in the grid are on M8, near the
  bumps (5.3 mA on one 1.6 um strap), and M9 is the thinnest layer in
  ohms a square. M8 and M9 carry no signals, so we widened both to 2 um,
  the layer's largest width, and halved their pitch to 10.8 um. The bump
  model stays as it was: 15 bumps a rail at 43.2 x 48 um, each on the
  nearest strap of its rail.

=========================  ==========  ============
Figure                     R3          R4
=========================  ==========  ============
Placed cells               37,730      38,707
Cell area (um2)            5,575.2     5,801.4
Hold buffers               884 (last)  3,773, 5.3%
Setup, sign-off (ps)       +51.1       +38.3
Hold, sign-off (ps)        +4.4        +5.8
Drop VDD, VSS              not run     2.00%, 1.88%
Power at TT (mW)           not run     64.8
=========================  ==========  ============

Not checked: the function group, which fails on the bench's
``test=reset_alone`` run on the RTL as well.
