R2: scan clock balance at the tree, first last stage
====================================================

R2 put the R1 fixes into the flow: buffers on the scan ports, delay buffers on
the ``scan_clk`` branches right after the clock schedule, and a last stage
(``make eco``) that times both modes on the routed layout and repairs hold.
It failed twice, and no sign-off run was made on it.

Blender port tree
-----------------

On the first try the blender port group's own tree came out three levels
deep (15 buffers for 64 flops), and the group could not reach its plan
without holding the main tree past its 280 ps:

.. code-block:: text

   clock schedule: blender_ports from 234.4 to 153.5 ps on a tree of its own
   clock schedule: blender_ports short of plan, main tree at 271.1 ps cannot wait longer
   clock schedule: blender_ports  planned 140.0 ps early, achieved 117.7

The port flops stand in one strip along the west edge, so we now build their
tree with two leaf clusters of up to 32 flops within 100 um. The tree then
has two levels and the group came out 140.4 ps early.

Scan clock balance
------------------

The balance at the tree brought every domain to the ``clk_core`` mean in scan
shift by the placement estimate, but the routed layout disagreed by 70 ps:

.. code-block:: text

   scan clock balance: clk_core mean 431.9 ps in scan shift        (estimate)
   scan clock balance: clk_cfg from 222.4 to 431.6 ps with 11 buffers
   shift, routed: clk_core 354.7, clk_fab 377.5, clk_pix 400.6, clk_cfg 425.0 ps

The long ``scan_clk`` wires to the ``clk_core`` and ``clk_fab`` muxes are
estimated with the M5 clock wire values, which are too slow for them, while
the delay buffers beside the muxes are estimated well. We moved the balance
into the last stage, after extraction.

``bl_ready`` in scan shift
--------------------------

The last stage left ``bl_ready`` short of hold in scan shift:

.. code-block:: text

   eco: start, worst setup 40.7 ps, worst hold -115.7 ps over both modes
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: repaired, worst setup 3.4 ps, worst hold -32.3 ps over both modes

The ``bl_ready`` flop is 140 ps early in both modes. Scan shift times every
pin against the mean arrival, so the flop misses hold there by about 40 ps at
SS and more at FF, while the same path has only 79 ps of setup in the
functional mode. Delay on the shared path cannot meet both. We now route
``bl_ready`` to its port buffer through an AO22 that selects a copy delayed
by eight buffers while ``scan_mode`` is high. Case analysis hides the copy
in the functional mode, where the AO22 costs about 20 ps.

The last stage also added the port buffers before its incremental routing
began, so their nets kept their old wires. They are now added inside the
incremental session.

=====================================  ==============  ==============
Figure                                 R1              R2
=====================================  ==============  ==============
Blender ports early, placed (ps)       135.9           117.7, 140.4
Setup, flow (ps)                       +71.0           +40.7
Hold over both modes, last stage (ps)  not run         -32.3
Setup after the last stage (ps)        not run         +3.4
=====================================  ==============  ==============

Not checked: sign-off, which was left for R3.
