R1: scan port gates and the clock plan
======================================

The netlist was synthesized again after ``OUTSTANDING`` went to 48
(31,996 cells, 7,402 registers, 4.7% SLVT). Two changes went into the
layout flow:

- The stitch puts an AND with ``scan_mode`` between each ``scan_in`` and its
  first flop, and between each chain end and its ``scan_out``. The first pass
  timed the scan ports against the functional clocks, and the chain ends into
  ``scan_out`` missed by 4.6 ns. With ``scan_mode`` held at 0 those paths are
  now constant in the functional mode, and the scan shift mode times them on
  ``scan_clk``. The stage report no longer needs its false paths on the scan
  ports.
- The planned offsets now come from one dict in ``flow/clock_plan.tcl``, and
  the schedule steps each group toward its plan after the trees are built.

Offsets
-------

The offsets were chosen from the first routed layout, where the banks were
74 ps and the blender port flops 157 ps early:

.. code-block:: text

   u_write_buffer.df_wr_data[96]$_DFFE_PP_/D    1120.37  686.85  433.53 (MET)   from banks, SS
   u_write_buffer.g_bank[0].u_bank.u_ram/wd_in[16]  1031.12  600.28  430.83 (MET)   to banks, SS
   u_write_buffer.g_bank[0].u_bank.u_ram/addr_in[3]  169.40  185.25   15.85 (MET)   to banks, hold, FF
   u_pixel_input.input_eol$_SDFF_PP0_/D          999.52  933.18   66.34 (MET)   bl_* input, SS
   bl_ready                                       299.70  217.31   82.39 (MET)   SS
   u_write_buffer.u_admission.wb_room$_SDFF_PP1_/D  1138.56 1042.80   95.76 (MET)   occupancy loop, SS

The pair select is registered, so both bank directions have over 400 ps of
setup slack and the bank offset only serves hold at the bank inputs. We plan
70 ps, which is what the bank tree reaches without holding the main tree
back. The blender inputs and ``bl_ready`` balance near 130 ps of insertion,
which is 140 ps before the mean. The occupancy loop is not scheduled.

Sign-off
--------

The flow reached GDS with +71.0 ps of setup and +6.7 ps of hold in its own
timing. The whole sign-off run failed on these items, beside the function
group, whose bench does not build yet:

.. code-block:: text

   fail hold/shift/SS: -0.1369 ns (at least 0), u_settings_cdc.transfer_q[220]$_DFFE_PP_/QN to u_settings_cdc.pending_settings[220]$_DFFE_PP_/D; 272 of 16306 endpoints miss
   fail output_hold/shift/FF: -0.043879 ns (at least 0), u_panel_output.pn_pixel[0]$_DFFE_PP_/QN to pn_pixel[0]; 408 of 419 endpoints miss
   fail port_buffers: 18 ports meet logic with no buffer or pad between: axi_wready, rst_pix_n, scan_in[0], scan_in[1], scan_in[2] and 13 more
   fail unlisted/func: 1124 crossings with no [[crossing]] entry
   error run: [[timing.offset]] u_pixel_input.input_pixel matches no register
   fail constant_output: 12 constant outputs not listed under [[allow]]

Functional setup and hold passed at every corner (+77 ps and +6 ps), and
so did routing, DRC and LVS.

Diagnosis
---------

- In scan shift every tree hangs from ``scan_clk``. Its pin lies beside the
  ``clk_cfg`` mux, so the four domains arrived 357 (``clk_core``), 258, 223
  and 205 ps after it. The functional paths between domains stay timed for
  hold in that mode, because the scan flop checks D whatever SE is, and the
  outputs of the early domains miss their hold against the mean arrival.
  The flow never timed the shift mode.
- Timing repair merged two port buffers into the gates behind them, and the
  scan ports had none, because they drive nothing at port buffering.
- The offset entry needs the registers' instance names, which carry a
  suffix.

Fixes, taken into R2
--------------------

- Delay buffers on the ``scan_clk`` branches into the ``clk_fab``,
  ``clk_pix`` and ``clk_cfg`` muxes, so that every domain arrives with
  ``clk_core`` in scan shift. The functional trees do not change.
- A buffer on each scan port in the stitch, and a pass over all ports at
  the end of the flow.
- A last stage that times both modes together and repairs hold in both.
- The crossings, constant outputs and unread inputs listed in the sign-off
  configuration, and the offset names given with a wildcard.

==========================  ==========  ============
Figure                      First pass  R1
==========================  ==========  ============
Synthesized cells           31,845      31,996
Placed cells                36,232      37,120
Setup, flow (ps)            +31.7       +71.0
Hold, flow (ps)             +6.4        +6.7
Shift hold, sign-off (ps)   not run     -136.9
Banks early (ps)            74          70.3 placed
Blender ports early (ps)    157         135.9 placed
==========================  ==========  ============

Not checked in this run: the routed offsets, and everything that needs the
bench (power, drop, gate simulation, coverage, mutants).
