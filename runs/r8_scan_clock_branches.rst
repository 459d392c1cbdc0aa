R8: scan clock branches and tree margins
========================================

R8 kept the netlist of R7 and changed how ``scan_clk`` reaches the four
clock muxes. In R7 scan shift took 343 ps of insertion in ``clk_core`` and
345 ps in ``clk_cfg``, against the limit of 350 ps, so the next ECO that
touched a tree could break it.

Cause
-----

We read the shift tree of the R7 layout from the ``scan_clk`` pin to each
mux with its extracted parasitics at SS. The pin stood at x = 144 um on the
south edge. It drove a repair buffer in the middle of the die (``wire3489``,
BUFx12f), and that one net ran to the ``clk_core``, ``clk_fab`` and
``clk_pix`` muxes on three edges, with 36 fF of wire:

.. code-block:: text

   wire3489/A                  rise  36.9  slew 75.8
   wire3489/Y                  rise  74.9  slew 50.3
   u_core_clock_mux.u_mux/B1   rise  94.7  slew 77.2
   u_core_clock_mux.u_mux/Y    rise 144.0  slew 51.9

In ``func`` the same mux output comes at about 50 ps, so the branch cost the
deepest tree 95 ps. The three other trees were then padded to the
``clk_core`` mean (4, 7 and 8 delay buffers), which carried the 343 ps to
every domain.

Fix
---

- ``scan_clk`` stands at the west end of the south edge (x = 2.64 um, still
  on M5 with the other scan pins on that edge), the point of the edge
  nearest the ``clk_core`` mux on the west edge.
- Each mux takes ``scan_clk`` through a BUFx12f of its own beside the pin
  (SLVT for ``clk_core``), so that no branch loads another.
- The long branches run along the core's edge the shorter way round, with a
  repeater every 65 um (3 to ``clk_fab``, 4 to ``clk_pix``, 1 to
  ``clk_cfg``). The tree step's own repair had left one BUFx6f in the middle
  of a 255 um branch, with 163 ps of slew at the ``clk_fab`` mux.
- The last stage now delays every tree to the latest tree's mean, not to
  the ``clk_core`` mean, since a long branch can now be the latest.

The functional trees are built as before. We judged the change after the
clock tree stage, with the placement estimate, which reads long clock wires
too slow:

=====================  ==================  ==================
Shift, SS, max (ps)    R7 after the tree   R8 after the tree
=====================  ==================  ==================
``clk_core``           440.7               338.8
``clk_fab``            318.4               352.9
``clk_pix``            239.9               336.8
``clk_cfg``            213.8               267.8
=====================  ==================  ==================

Blender port group
------------------

The first try with these branches routed with the blender port group only
115 ps early against its plan of 140 (the clock-plan check fails beyond
20 ps). The group's own tree had come out three levels deep, because the
placer had spread its 64 flops up to 110 um from the west edge (90 um in R7)
and the tree builder made five leaf clusters in place of four. The main
tree could not wait longer, since the schedule stopped it at 280 ps by
estimate, a bound set when scan shift added 90 ps to ``clk_core``. With
that now about 40 ps, the bound is 300 ps, and the schedule took two delay
steps in place of none.

Two other tries were made and dropped. A placement region that held the
port flops in the west strip, and then a blockage that kept rows free beside
the ``clk_core`` mux, both made the group tree later (145 and 157 ps by
estimate, against 137), because the roots built beside the mux found no
room and landed up to 47 um away.

Hold
----

The first sign-off of this layout failed one path by 0.6 ps:

.. code-block:: text

   fail hold/shift/FF: -0.000638 ns (at least 0), scan_in[4] to u_color_converter.product[0][2][2][0]$_SDFFE_PP0P_/SI; 1 of 16314 endpoints miss

The last stage read it 8 ps better. Sign-off times each corner alone, and
its port budgets then count from the register nearest that corner's mean,
where the last stage ranks one register over both corners. The last stage
now repairs hold to 12 ps in place of 8.

Sign-off
--------

The whole sign-off of the final R8 layout (``-D layout=`` on the R8 build,
with ``--record``) passed, and renewed ``signoff.csv``:

.. code-block:: text

   eco: repaired, worst setup 44.7 ps, worst hold 10.2 ps over both modes
   pass setup/func/SS: 0.052573 ns (at least 0), u_pixel_input.input_sof$_SDFF_PP0_/QN to u_pixel_input.line_count[11]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.009858 ns (at least 0)
   pass hold/shift/FF: 0.004284 ns (at least 0), u_descriptor_fifo.u_read_pointer.gray[4]$_DFFE_PP_/QN to u_descriptor_fifo.u_read_pointer_sync.stage1[4]$_SDFF_PP0_/D
   pass die_area_um2: 33319 (at most 33320)
   SIGNOFF PASS dipladenia_wb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock plan passed at both corners. The shift insertion per domain,
read at the clock pins of the routed layout at SS:

=========================  ==========  ==========
Figure                     R7          R8
=========================  ==========  ==========
``clk_core`` shift (ps)    343.4       301.8
``clk_fab`` shift (ps)     322.0       295.6
``clk_pix`` shift (ps)     333.1       286.5
``clk_cfg`` shift (ps)     344.6       287.8
``clk_core`` func (ps)     252.6       262.9
``clk_core`` mux, shift    144.0       92.2
Banks early (ps)           67.1        78.3
Blender ports early (ps)   135.9       129.5
Setup, worst (ps)          +67.4       +52.6
Hold, worst (ps)           +5.8        +4.3
Hold buffers               3,046       2,928
Placed cells               36,351      36,333
=========================  ==========  ==========

The widest shift insertion is now 302 ps, 48 ps inside the limit. The
``clk_core`` tree is 10 ps longer in ``func``, from the two delay steps.
Not checked in this run: the flow's own checks other than the clock plan
and the cell mix, which the clean run of the same commit makes.
