R15: release 1.2 after the plan review
======================================

The review of the spare-cell plan on the R14 layout (*Dipladenia-WB design
review*, Release 1.2 review, P1 to P7) changed the groups and their check:

- each group gained two ``BUFx2`` for hold fixes (18 cells, 2.289 um2);
- the north band, with three quarters of the logic, takes a 20 um pitch,
  so 62 groups in place of 56;
- groups keep 3 um from every macro, which moved the three groups beside the
  drain regfile pin edges;
- the spare check holds the groups per region, accepts only ``FIXED``
  spares and bounds the distance at 26 um, derived from the grid.

R15 is ``make spare-layout`` with these changes, then
``signoff run signoff/dipladenia_wb_spare.toml --record``, which wrote the
release 1.2 rows of ``signoff.csv``, and the own checks and the spare check
in the working build. The sign-off gave SIGNOFF PASS, 29 checks passed,
with ``record`` not applicable on the recording run:

.. code-block:: text

   pass setup/func/SS: 0.062146 ns (at least 0), u_pixel_input.frame_settings[238]$_SDFFE_PP0P_/QN to u_color_converter.lower_product[1][0][0][14]$_SDFFE_PP0P_/D
   pass output_setup/func/SS: 0.036328 ns (at least 0), u_pixel_input.bl_ready$_SDFF_PP0_/QN to bl_ready
   pass hold/func/FF: 0.009813 ns (at least 0), u_descriptor_fifo.entries[2][9]$_DFFE_PP_/QN to u_descriptor_fifo.entries[2][0]$_DFFE_PP_/SI
   pass hold/shift/FF: 0.007237 ns (at least 0), u_panel_fifo.u_read_pointer.gray[2]$_DFFE_PP_/QN to u_panel_fifo.u_read_pointer_sync.stage1[2]$_SDFF_PP0_/D
   pass drop/VSS: 1.4389 % (at most 2), 10.1 mV at clkbuf_leaf_64__08762_ (89.424, 124.74)
   SIGNOFF PASS dipladenia_wb_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The spare check passed with every type within 24.2 um of every standard
cell (``TIEHIx1`` at ``input441``, on the west side between two groups).
The figures of R15 and of the clean run R16 are the same, and
``r16_spare_clean.rst`` compares them with release 1.1.
