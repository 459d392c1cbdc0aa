R6 sign-off report
==================

The whole sign-off run on the R6 layout (variant ``eco``), with the RTL and
testbench of commit a9fffd4 and an empty open-items list, ended in SIGNOFF
PASS. These are its check lines and the worst item of the main checks, as
the command printed them.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  crossings    11 of 11 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 239 s
   PASS  electrical   13 of 13 items passed, 240 s
   PASS  slack        45 of 45 items passed, 240 s
   PASS  corners      11 of 11 items passed, 240 s
   PASS  routing      6 of 6 items passed, 356 s
   PASS  bench        19 of 19 items passed, 407 s
   PASS  coverage     3 of 3 items passed, 608 s
   PASS  power        6 of 6 items passed, 656 s
   PASS  constrained  19 of 19 items passed, 700 s
   PASS  exceptions   3 of 3 items passed, 700 s
   PASS  clocks       16 of 16 items passed, 700 s
   PASS  sdc          26 of 26 items passed, 700 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  macros       15 of 15 items passed, 918 s
   PASS  gatesim      24 of 24 items passed, 950 s
   PASS  drc          3 of 3 items passed, 965 s
   PASS  rtl          7 of 7 items passed, 1029 s
   PASS  mutants      2 of 2 items passed, 1105 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dipladenia_wb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   pass setup/func/SS: 0.078882 ns (at least 0), u_pixel_input.frame_settings[74]$_SDFFE_PP0P_/QN to u_color_converter.lower_product[0][1][0][15]$_SDFFE_PP0P_/D
   pass hold/func/SS: 0.02518 ns (at least 0), u_pixel_input.beat_pixel[33]$_SDFFE_PP0P_/QN to u_pixel_input.frame_settings[101]$_SDFFE_PP0P_/SI
   pass setup/func/FF: 0.1973 ns (at least 0), bl_pixel[33] to u_pixel_input.input_pixel[33]$_SDFF_PP0_/D
   pass hold/func/FF: 0.005794 ns (at least 0), u_drain_fifo.spare_data[42]$_DFFE_PP_/QN to u_drain_fifo.head_data[32]$_DFFE_PP_/SI
   pass setup/shift/SS: 5.0732 ns (at least 0), cfg_addr[12] to u_register_port.soft_q[205]$_DFFE_PP_/D
   pass hold/shift/SS: 0.008266 ns (at least 0), u_core_event_cdc.request_q$_SDFFE_PP0P_/QN to u_core_event_cdc.u_request_sync.stage1$_SDFF_PP0_/D
   pass setup/shift/FF: 5.3364 ns (at least 0), cfg_addr[6] to u_register_port.soft_q[206]$_DFFE_PP_/D
   pass hold/shift/FF: 0.005794 ns (at least 0), u_drain_fifo.spare_data[42]$_DFFE_PP_/QN to u_drain_fifo.head_data[32]$_DFFE_PP_/SI
   pass opens: 0 of 39311 signal nets open
   pass rules: 0 violations
   pass total: 64.66 mW on the run test=workload,seed=1, mode func, corner TT
   pass slew/func/TT: 26.591 ps (at most 60), u_write_buffer.u_word_queue.entries[127]$_DFFE_PP_/CLK; 0 of 7406 pins over
   pass drop/VDD: 1.3841 % (at most 2), 9.69 mV at u_drain_fifo.g_lane[0].u_regfile.u_regfile (84.1, 121.92)
   pass drop/VSS: 1.3651 % (at most 2), 9.56 mV at u_drain_fifo.g_lane[0].u_regfile.u_regfile (84.1, 121.92)
   pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
