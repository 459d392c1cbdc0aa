R14: first layouts of release 1.2
=================================

R14 is the release 1.1 netlist laid out anew by the release 1.0 stages as
the flow variant ``spare`` (``make spare-layout`` in the working build,
8 threads), with 56 spare groups of 16 cells placed after global placement,
then ``signoff run signoff/dipladenia_wb_spare.toml``. The whole layout,
floorplan to the last stage, took about 4 minutes. It ran twice: first as
the stages stood, then with the fix below.

Output budget of bl_ready
-------------------------

The first layout failed sign-off on one endpoint, and on ``record``, which
had no rows for the revision yet:

.. code-block:: text

   fail output_setup/func/SS: -0.006853 ns (at least 0), u_pixel_input.bl_ready$_SDFF_PP0_/QN to bl_ready; 1 of 411 endpoints miss, by 0.006853 ns in all

The same port has +56.1 ps in release 1.1. Its path now ran through the
first buffer of the scan shift delay chain and two repair inverters:

.. code-block:: text

   0.1405 ^ u_pixel_input.bl_ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
   0.1915 ^ u_pixel_input.bl_ready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
   0.2137 ^ bl_ready_shift_delay_0/Y (BUFx6f_ASAP7_75t_SL)
   0.2262 v _35213_/Y (INVx8_ASAP7_75t_SL)
   0.2595 v bl_ready_shift_mux/Y (AO22x2_ASAP7_75t_SL)
   ...
   0.3066 v bl_ready (out)
  -0.0069   slack (VIOLATED)

Timing the placed database showed the cause. Global placement put the flop
at x = 109.7 um, where release 1.0 has it at 25.2 um, because it also feeds
the input handshake (``bl_valid`` and ``bl_ready`` into ``input_valid``),
which the revision's placement drew to the middle of the core. Its port
buffer stayed beside it, while the scan stitch put the shift mux at the pin
(x = 4.0 um). The flop's inverter drove the mux at the pin, the mux drove
the port buffer 105 um back east, and the buffer drove the pin: 60.3 ps
short at placement, against +40.8 ps in release 1.0. Repair
after the clock tree then hung the functional inverter behind the first
delay buffer (``4_1_cts``: worst -209 ps at the start, -3.5 ps at the end,
against -100 and +23.9 ps in release 1.0).

The hook after global placement now moves the flop, the inverter behind it
and the port buffer to the ``bl_ready`` pin, and keeps the 8 delay buffers
and their nets out of repair. The flop's own input has about 490 ps to
spare at placement. The second layout started the clock-tree repair at
-4.2 ps and ended it at +28.0 ps.

=====================================  ==============  ==============
Figure                                 first layout    with the fix
=====================================  ==============  ==============
``bl_ready`` at placement (flow)       -60.3 ps        not measured
clock-tree repair, start / end (flow)  -209 / -3.5 ps  -4.2 / +28.0 ps
last stage, setup / hold (flow)        -5.6 / +9.7 ps  +58.3 / +9.0 ps
setup func SS (sign-off)               +57.8 ps        +75.6 ps
``bl_ready`` output setup SS           -6.9 ps         +60.6 ps
hold func FF / shift FF                not kept        +8.9 / +8.8 ps
sign-off                               slack, record   record failed
                                       failed
spare check (bound 30 um)              PASS, 24.3 um   PASS, 24.6 um
own checks                             PASS            PASS
=====================================  ==============  ==============

Both layouts passed every other check, frozen included (ports, pins, pin
order and outline of release 1.0), and the own checks: scan shift of 8
chains and 7,408 flops, the clock plan, the cell mix and the four-state
power-up runs. The plan was then reviewed on the second layout, which led
to R15.
