R13: release 1.1 from a clean checkout
======================================

``make eco1`` ran in a fresh clone of commit 6901a1f with an empty build
folder. It rebuilt release 1.0 (synthesis, flow, last stage and hand-off
views), applied the patches in ``eco/`` to a copy of the locked sources,
synthesized the patched RTL, ran the ECO stage on the release 1.0 database,
and then the ECO's sign-off, own checks, integration tables, hand-off views
and read-back. It took 26 minutes on 8 threads, with a CI run beside it, and
passed every part. The ECO's figures equal R12's, so the record check passed.

.. code-block:: text

   eco1: 155 cells added (149 from the netlist, 5 load buffers, 1 hold buffers), 6 removed, 0 moved, 261 nets rerouted
   pass setup/func/SS: 0.039706 ns (at least 0), u_pixel_input.input_sof$_SDFF_PP0_/QN to u_pixel_input.line_count[11]$_SDFFE_PP0P_/D
   pass hold/shift/FF: 0.004242 ns (at least 0)
   SIGNOFF PASS dipladenia_wb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   cell mix: 2928 hold buffers (BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L), 232.6 um2, 4.07% of 5716.5 um2 of standard cells (at most 10%)
   scan shift: PASS, 8 chains of 7397 flops
   own checks: PASS
   handoff check: PASS
   eco1 lef check: PASS build/handoff_eco1/dipladenia_wb.lef equals release 1.0's
   make eco1: PASS

Before and after
----------------

Release 1.0 is R11's sign-off of the same release 1.0 database (identical to
R10's). Slack in ps, from the sign-off report of each run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R11)
     - release 1.1 (R13)
   * - cells added / removed / moved / resized
     - none
     - 155 / 6 / 0 / 0
   * - nets rerouted (sign-off's count / the stage's)
     - none
     - 272 / 261
   * - setup func SS / TT / FF
     - +52.6 / +120.6 / +156.6
     - +39.7 / +120.6 / +156.6
   * - hold func SS / TT / FF
     - +31.3 / +17.6 / +9.9
     - +31.3 / +17.6 / +9.9
   * - setup shift SS / TT / FF
     - +5083.1 / +5261.8 / +5356.3
     - +5083.2 / +5261.8 / +5356.5
   * - hold shift SS / TT / FF
     - +22.2 / +17.3 / +4.3
     - +22.4 / +17.4 / +4.2
   * - hold buffers (cell mix)
     - 2,928, 232.6 um2, 4.08%
     - 2,928, 232.6 um2, 4.07%, and one on a new path
   * - static IR drop VDD / VSS
     - 1.391% / 1.373%
     - 1.392% / 1.373%
   * - power at TT on the workload
     - 64.92 mW
     - 64.94 mW
   * - placed cells / cell area
     - 36,333 / 5,700.8 um2
     - 36,482 / 5,716.5 um2
   * - scan chains
     - 8 chains, 7,398 flops
     - 8 chains, 7,397 flops (chain 5 less ``frame_open_q``)

The setup loss is on ``u_pixel_input.input_sof``, which the new first-beat
logic reads through a load buffer (``r12_eco1_layout.rst``). The hand-off
read-back of the ECO layout gave the sign-off report's worst slack of every
kind within 0.05 ps, and the trial top's residuals stayed within their
bounds, the largest held at 9.42 ps at SS as in release 1.0.

Release
-------

``signoff run --release`` then ran on the same build for both
configurations, each with its own output folder. Both reports say
``release: true``, and no ``signoff/pending`` exists. The whole run, with
both release runs side by side, took 44 minutes.

.. code-block:: text

   SIGNOFF PASS dipladenia_wb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dipladenia_wb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

``.ci/run`` passed in a fresh clone of commit 6901a1f with an empty HOME in
641 s (10.7 minutes), with R13 running beside it. Its new parts are the
release 1.1 function checks (lock, design, bench, coverage and mutants of
the ECO configuration) and the ECO netlist generator's four failure cases.

Not checked
-----------

- The new bench run uses one seed and the nominal clock periods.
- The eleven new flops are on no scan chain, so scan covers none of their
  faults.
- The hand-off views of release 1.1 were read back in a trial top only, as
  for release 1.0.
