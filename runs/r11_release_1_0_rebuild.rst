R11: release 1.0 rebuilt after the ECO work
===========================================

``make signoff`` ran in a fresh clone of commit 976d625 with an empty build
folder. That commit holds the release 1.1 work (patches, ECO stage, the
ECO's configuration and Makefile targets), and the release 1.0 inputs are
those of R10. It took 26 minutes on 8 threads, with other runs beside it,
and passed every part. Synthesis and the flow rebuilt the R8 layout: the
final DEF is byte-identical to R10's, and the record check passed against
``signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dipladenia_wb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: PASS
   integration tables: wrote doc/integration_tables.rst from dipladenia_wb: 613 signal pins, 2 supply pins, 4 clock trees, 8 chains
   handoff check: PASS, see /work/r11a/build/handoff/readback.rst
   make signoff: PASS

``signoff run signoff/dipladenia_wb.toml --release`` then passed on the
same build with its own output folder:

.. code-block:: text

   SIGNOFF PASS dipladenia_wb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup and hold equal R10's: +52.573 ps (func, SS) and +4.284 ps
(shift, FF).
