R18 and R19: release 1.3 from clean checkouts
=============================================

Both runs are ``make eco2`` from a clean checkout into an empty build
folder: the release 1.0 database and views, the release 1.1 sources and the
release 1.2 layout, the release 1.3 sources, their synthesis and the
metal-only stage, then sign-off, the own checks, the tables, the hand-off
views and their read-back, the LEF comparison and the picture.

R18
---

R18 ran commit 81e4d03. Its layouts were byte-identical to the earlier
runs':

.. code-block:: text

   cba8d7bce34cf4ea52b08f26fae0d06f  eco/6_final.def        (release 1.0, as R10)
   ca98d8098c0a0d9aed155a7cd8168936  spare_eco/6_final.def  (release 1.2, as R16)
   b4103787e390729a28d499be310f8302  eco2/6_final.def       (release 1.3, as R17)

It ended ``make eco2: FAIL eco2-signoff-check eco2-lef-check``:

- Sign-off passed 29 checks and failed ``record``, because the checkout
  had no release 1.3 rows in ``runs/signoff.csv`` yet (R17 wrote them
  while R18 ran).
- The LEF held the same 615 pins as release 1.0's, but listed VDD and VSS
  first. The metal-only stage reads its final database from DEF, whose
  PINS section puts the supply pins first, and the abstract lists pins in
  the database's order. The stage now makes the supply pins again last,
  as the start database holds them, and the final DEF stays byte for byte
  the same (commit 08fbb14). The LEF comparison then passed on the same
  views.

The hand-off read-back of release 1.3 passed in R18. R18's build then ran
``make eco1`` and ``make spare`` at commit 08fbb14 (below).

R19
---

R19 ran commit 08fbb14, with commit 340640d (the release 1.3 rows of
``runs/signoff.csv``) pulled in before the sign-off step. Its three final
DEFs are again those above, and every part passed:

.. code-block:: text

   SIGNOFF PASS dipladenia_wb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: PASS
   spare check: PASS 62 groups, 1116 spare cells in place (2 used as listed), 38914 standard cells within 26 um of every type (worst 24.192 um, TIEHIx1)
   eco cones: PASS every common sink agrees after the edits
   eco2 own checks: PASS
   handoff check: PASS, see /work/r19/build/handoff_eco2/readback.rst
   lef compare: PASS 615 pins of dipladenia_wb equal the reference's (nothing else differs)
   make eco2: PASS

Sign-off's figures equal R17's: setup +36.3 ps in ``func`` at SS, hold
+9.8 ps in ``func`` and +7.2 ps in ``shift`` at FF, 64.83 mW, 1.44% drop,
40,030 placed cells, 8 nets rerouted and no cell added, removed, moved or
resized. The read-back held 7.12, 5.12 and 4.33 ps at SS, TT and FF, the
same as release 1.2's views, and the clock plan and integration tables
equal release 1.2's but for their sources. The tables and the picture in
``doc/`` are R19's.

Earlier releases
----------------

In R18's build, after R18:

- ``make eco1`` passed every part (sign-off PASS with 30 checks, own
  checks, tables, views, read-back, LEF equal to release 1.0's), and its
  final DEF is byte-identical to R13's (``ea364146de421c6...``).
- ``make spare`` passed every part (sign-off PASS with 30 checks, own
  checks with the spare check, tables, views, read-back, LEF comparison,
  picture). Its release 1.2 DEF is again R16's, and its hand-off views, now
  from the corrected writer, read back within the bounds.

Release runs
------------

``signoff run --release``, each configuration with its own output folder:

=======================  ============  ===========================================
configuration            build         verdict
=======================  ============  ===========================================
``dipladenia_wb``        R18           SIGNOFF PASS, 29 passed; not applicable:
                                       frozen, antenna, rebuilt, levels, faults
``dipladenia_wb_eco1``   R18           SIGNOFF PASS, 30 passed
``dipladenia_wb_spare``  R18           SIGNOFF PASS, 30 passed
``dipladenia_wb_eco2``   R19           SIGNOFF PASS, 30 passed
=======================  ============  ===========================================

Each report holds ``release: true`` and nothing not run. The last three
list antenna, rebuilt, levels and faults as not applicable.

CI
--

``.ci/run`` passed in a fresh clone of commit 63e0c41 with an empty HOME and
an empty build folder in 1,288 s. It now also runs the release 1.3
configuration's function checks and the failure cases of the used-spare
check, the cone comparison and the DEF splice.

Not checked
-----------

- No chip top read the release 1.3 views.
- The gate-level and mutant figures are the sign-off command's own runs,
  at one seed each.
