Make targets
============

These tables list the targets that the Makefile and its includes define,
run as ``make TARGET`` from the top of the repository, by purpose and release.

Test command
------------

============================  ====================================================================
Target                        Result
============================  ====================================================================
``ci``                        the test command, which ``.ci/run`` runs: ``ci-unit``,
                              ``ci-function``, ``eco1-function``, ``spare-function``,
                              ``eco2-function``, ``grade-function``, ``lowpower-function``,
                              ``area-function``, ``eco3-function``, ``eco4-function``,
                              ``eco5-function``, ``eco6-function``, ``eco7-function``,
                              ``test-ready-bound``, ``test-ready-bound-lowpower``,
                              ``test-lockstep``, ``test-lockstep-cases``, ``test-lockstep-eco3``,
                              ``test-lockstep-eco3-cases``, ``test-panel-clear``,
                              ``test-panel-clear-loss``, ``test-eco4``, ``test-eco4-loss``,
                              ``test-eco5``, ``test-eco5-loss``, ``test-eco6``,
                              ``test-eco6-loss``, ``test-eco7``, ``test-eco7-loss``,
                              ``test-gated-storage``, ``test-power-table``,
                              the failure cases ``test-eco-netlist``,
                              ``test-spare-check``, ``test-spare-check-used``, ``test-eco-cones``,
                              ``test-eco-cones-clone``, ``test-eco-cones-tie``,
                              ``test-def-splice``, ``test-lef-compare`` and ``test-lef-order``,
                              then ``ci-flow``,
                              ``ci-early``, ``ci-equivalence``, ``check-floorplan`` and
                              ``test-check-floorplan``
``ci-unit``                   the unit tests (``tests/unit/run.sh``), after ``grade-sources``,
                              since the ready bound's test reads the grade's sources
``ci-function``               the function checks of ``signoff/dipladenia_wb.toml`` (lock, design,
                              bench, coverage, mutants) in ``build/signoff_ci``
``ci-flow``                   the layout flow through global and detailed placement, then
                              ``flow-gate``
``flow-gate``                 the gate on constraints, macros and supplies of the placed design,
                              which also writes the placed DEF and netlist
``ci-early``                  the early sign-off of the placed DEF
``ci-equivalence``            equivalence of the placed netlist with the RTL
``check-floorplan``           the floorplan check of the placed DEF against the starting
                              utilization and the scan chain record
============================  ====================================================================

Release 1.0
-----------

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

============================  ====================================================================
Target                        Result
============================  ====================================================================
``synth``                     gate netlist, cell count and the SDCs of both modes in
                              ``build/synth`` (``SYNTH_DIR``)
``floorplan``                 the flow through floorplan in ``build/flow`` (variant ``base``)
``place``                     the flow through placement
``cts``                       the flow through clock tree synthesis
``route``                     the flow through routing
``gds``                       the layout to GDS (variant ``base``)
``eco``                       the last stage: the routed layout repaired again with both modes
                              timed together (variant ``eco``), which sign-off and the hand-off read
``signoff-layout``            ``synth``, ``gds`` and ``eco`` in turn
``signoff-check``             the whole sign-off run of ``signoff/dipladenia_wb.toml``
``signoff``                   release 1.0 from a clean checkout: ``signoff-layout``, then
                              ``signoff-check``, ``own-checks``, ``integration-tables``, ``handoff``
                              and ``handoff-check``, each whatever the others give, failing at the
                              end with the name of every part that failed
``equivalence``               ``EQ_NETLIST`` (the synthesized netlist by default) proved equal to
                              the RTL, also defined under the checker's own name
                              (``tools/README.rst``)
``clean-flow``                removes the flow's results, reports, logs and objects
``FORCE``                     empty target that makes a pattern rule run every time
============================  ====================================================================

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

============================  ====================================================================
Target                        Result
============================  ====================================================================
``own-checks``                the four checks below, every one run, failing after them if one did
``own-cell-mix``              threshold voltages, hold buffers and utilization of the final layout
``own-clock-plan``            one timer session for each mode at SS and FF, and
                              ``doc/clock_plan_table.rst`` with the hold buffers by cause
``own-scan-shift``            scan shift simulation of the final netlist with the kit's cell
                              models, checked against the chain record
``own-xprop``                 the RTL from power-up, once for each seed (1 to 4)
``integration-tables``        ``doc/integration_tables.rst`` from the final layout: pins, supply
                              straps, clock insertion and scan chains (after ``own-checks``)
``handoff``                   in ``build/handoff``: GDS, LEF, Liberty and SPEF per corner, netlist,
                              SDC per mode and corner
``handoff-check``             the views read back in fresh sessions and held against the block's
                              timing and the sign-off report, tables in
                              ``build/handoff/readback.rst``
============================  ====================================================================

Reports and pictures
~~~~~~~~~~~~~~~~~~~~

============================  ====================================================================
Target                        Result
============================  ====================================================================
``place-report``              timing by clock, area and congestion of the placed layout
``final-report``              the same for the final layout of the variant ``base``
``eco-report``                the same for the variant ``eco``
``place-image``               picture of the placed layout among the flow's reports
``final-image``               ``doc/layout.png`` from the last stage's DEF
============================  ====================================================================

Failure cases
~~~~~~~~~~~~~

Each case damages an input and must make its check fail with every fault that it names.

============================  ====================================================================
Target                        Result
============================  ====================================================================
``test-flow-gate``            the flow gate's cases (``tests/cases/flow_gate``)
``test-check-floorplan``      the floorplan check's cases (``tests/cases/check_floorplan``)
``test-handoff-check``        one view damaged in a copy of the hand-off folder for each case,
                              after a full ``handoff-check``
``test-own-checks``           the four own-check targets below, every one run
``test-own-cell-mix``         the cell mix's cases
``test-own-clock-plan``       the clock plan's cases
``test-own-scan-shift``       the scan shift simulation's cases
``test-own-xprop``            the power-up simulation's cases
``test-integration-tables``   the table generator's cases, one damaged input each
============================  ====================================================================

Release 1.1
-----------

============================  ====================================================================
Target                        Result
============================  ====================================================================
``eco1-sources``              ``eco/*.patch`` applied to a copy of the RTL, testbench and model in
                              ``build/eco1/src``, with its design description
``eco1-synth``                the patched RTL's netlist in ``build/eco1/synth``
``eco1-function``             the function checks of ``signoff/dipladenia_wb_eco1.toml``
``eco1-layout``               the ECO stage on the release 1.0 database (variant ``eco1``), with
                              its scan chain record
``eco1-edits``                the ECO's edit script and cell list from the patched and the start
                              netlist
``eco1-scan-record``          release 1.0's scan chain record less the removed flop
``eco1-signoff-check``        the whole sign-off run of ``signoff/dipladenia_wb_eco1.toml``
``eco1-own-checks``           the own checks on the ECO's layout, with the patched RTL
``eco1-integration-tables``   ``doc/integration_tables_eco1.rst``
``eco1-handoff``              the ECO's hand-off views in ``build/handoff_eco1``
``eco1-handoff-check``        their read-back, then ``eco1-lef-check``
``eco1-lef-check``            the ECO's LEF, which must equal release 1.0's
``eco1-image``                ``doc/layout_eco1.png``
``eco1``                      release 1.1 from a clean checkout: the release 1.0 database and
                              views, ``eco1-synth`` and ``eco1-layout``, then sign-off, own checks,
                              tables, views and read-back, each whatever the others give
``test-eco-netlist``          the ECO netlist generator's failure cases
============================  ====================================================================

Release 1.2
-----------

============================  ====================================================================
Target                        Result
============================  ====================================================================
``spare-function``            the lock and design checks of ``signoff/dipladenia_wb_spare.toml``
``spare-place``               the release 1.1 netlist through placement (variant ``spare``), with
                              the spare groups placed after global placement
``spare-gds``                 the same layout to GDS
``spare-last-stage``          the last stage on it (variant ``spare_eco``, which is final)
``spare-layout``              ``spare-gds`` and ``spare-last-stage``
``spare-signoff-check``       the whole sign-off run of ``signoff/dipladenia_wb_spare.toml``
``spare-own-checks``          ``spare-own-block`` and ``spare-check``
``spare-own-block``           the block's own checks on the revision's layout, with
                              ``doc/clock_plan_table_spare.rst``
``spare-check``               the spare cells of the final layout against the record of their
                              placement and the planned mix of each group
``spare-integration-tables``  ``doc/integration_tables_spare.rst``
``spare-handoff``             the revision's hand-off views in ``build/handoff_spare``
``spare-handoff-check``       their read-back
``spare-lef-check``           the revision's LEF compared with release 1.0's
``spare-image``               ``doc/layout_spare.png``
``spare``                     release 1.2 from a clean checkout: the release 1.0 database and
                              views, ``eco1-synth`` and ``spare-layout``, then every part above
                              from ``spare-signoff-check`` on, each whatever the others give
``test-spare-check``          the spare check's failure cases
``test-lef-compare``          the LEF comparison's failure cases
============================  ====================================================================

Release 1.3
-----------

============================  ====================================================================
Target                        Result
============================  ====================================================================
``eco2-sources``              ``eco/*.patch`` and ``eco/eco2/*.patch`` applied to a copy in
                              ``build/eco2``
``eco2-synth``                the release 1.3 RTL's netlist in ``build/eco2/synth``
``eco2-function``             the function checks of ``signoff/dipladenia_wb_eco2.toml``
``eco2-cones``                the changed next-state cones of the release 1.3 netlist against
                              release 1.2's layout, and the spare map held against them
``eco2-plan-timing``          pre-route timing of each new path of the spare map at SS and FF in
                              both modes, beside the path that it replaces
``eco2-layout``               the metal-only stage on the release 1.2 database (variant ``eco2``):
                              patch, scratch route, splice and comparison with the start
``eco2-signoff-check``        the whole sign-off run of ``signoff/dipladenia_wb_eco2.toml``
``eco2-own-checks``           ``eco2-own-block``, ``eco2-spare-check`` and ``eco2-cones``
``eco2-own-block``            the block's own checks on the revision's layout, with
                              ``doc/clock_plan_table_eco2.rst``
``eco2-spare-check``          the spare check with the used spares of ``eco/eco2/spare_used.txt``
``eco2-integration-tables``   ``doc/integration_tables_eco2.rst``
``eco2-handoff``              the revision's hand-off views in ``build/handoff_eco2``
``eco2-handoff-check``        their read-back
``eco2-lef-check``            the revision's LEF compared with release 1.0's
``eco2-image``                ``doc/layout_eco2.png``, with the used spares and the rerouted nets
``eco2``                      release 1.3 from a clean checkout: the release 1.0 database and
                              views, the release 1.2 layout, ``eco2-synth`` and ``eco2-layout``,
                              then every part whatever the others give
``test-eco-cones``            the cone comparison's failure cases
``test-def-splice``           the failure cases of the metal-only stage's DEF splice and comparison
``test-spare-check-used``     the spare check's failure cases with a list of used spares
============================  ====================================================================

Release 2.0
-----------

============================  ====================================================================
Target                        Result
============================  ====================================================================
``grade-sources``             ``eco/grade/*.patch`` applied after release 1.3's patches, to a copy
                              in ``build/grade``
``grade-synth``               the grade's netlist at 833 ps (``constraints/func_1200mhz.sdc``) in
                              ``build/grade/synth``
``grade-function``            the function checks of ``signoff/dipladenia_wb_1200mhz.toml``, the
                              bench running at 833 ps, which CI runs
``test-ready-bound``          the failure cases of the ready bound's directed test
                              (``tests/unit/ready_bound_cases.sh``), which CI runs
``grade-place``               the grade's netlist through placement (variant ``grade``), with the
                              spare groups after global placement and the grade's clock plan
``grade-cts``                 the same layout through clock tree synthesis
``grade-route``               the same layout through routing
``grade-gds``                 the same layout to GDS
``grade-last-stage``          the last stage on it (variant ``grade_eco``, which is final), with
                              the hold step for the crossings in scan shift
``grade-layout``              ``grade-gds`` and ``grade-last-stage``
``grade-place-report``        timing by clock, area and congestion of the grade's placed layout
``grade-final-report``        the same of its final layout
``grade-signoff-check``       the whole sign-off run of ``signoff/dipladenia_wb_1200mhz.toml``
``grade-own-checks``          ``grade-own-block`` and ``grade-spare-check``
``grade-own-block``           the block's own checks on the grade's layout with its clock plan and
                              constraints, and ``doc/clock_plan_table_grade.rst``
``grade-spare-check``         the spare check on the grade's layout and its own spare placement
``grade-integration-tables``  ``doc/integration_tables_grade.rst``
``grade-handoff``             the grade's hand-off views at 833 ps in ``build/handoff_grade``
``grade-handoff-check``       their read-back
``grade-lef-check``           the grade's LEF compared with release 1.0's
``grade-image``               ``doc/layout_grade.png``
``grade``                     release 2.0 from a clean checkout: the release 1.0 database and
                              views, which give the frozen start and the reference LEF,
                              ``grade-synth`` and ``grade-layout``, then every part from
                              ``grade-signoff-check`` on, each whatever the others give
============================  ====================================================================

Release 2.1
-----------

================================  ================================================================
Target                            Result
================================  ================================================================
``lowpower-sources``              ``eco/lowpower/*.patch`` applied after release 2.0's patches, to
                                  a copy in ``build/lowpower``
``lowpower-synth``                release 2.1's netlist at 833 ps with each cell's unit path in
                                  its name, in ``build/lowpower/synth``
``lowpower-function``             the function checks of ``signoff/dipladenia_wb_lowpower.toml``,
                                  which CI runs
``test-lockstep``                 the locked bench's runs with release 2.0's and release 2.1's
                                  RTL side by side, every output compared in every cycle, which
                                  CI runs
``test-lockstep-cases``           the lockstep bench's failure cases, which CI runs
``test-gated-storage``            every bit of every gated descriptor FIFO and queue entry through
                                  its gate, with failure cases, which CI runs
``test-ready-bound-lowpower``     the ready bound's test and its failure cases on release 2.1's
                                  RTL, which CI runs
``test-ready-bound-netlist``      the ready bound's test on release 2.1's final netlist
``lowpower-place``                release 2.1's netlist through placement (variant ``lowpower``)
``lowpower-cts``                  the same layout through clock tree synthesis
``lowpower-route``                the same layout through routing
``lowpower-gds``                  the same layout to GDS
``lowpower-last-stage``           the last stage on it (variant ``lowpower_eco``, which is final)
``lowpower-layout``               ``lowpower-gds`` and ``lowpower-last-stage``
``lowpower-place-report``         timing by clock, area and congestion of the placed layout
``lowpower-final-report``         the same of the final layout
``lowpower-signoff-check``        the whole sign-off run of ``signoff/dipladenia_wb_lowpower.toml``
``lowpower-own-checks``           ``lowpower-own-block`` and ``lowpower-spare-check``
``lowpower-own-block``            the block's own checks on release 2.1's layout with its clock
                                  plan, and ``doc/clock_plan_table_lowpower.rst``
``lowpower-spare-check``          the spare check on release 2.1's layout
``lowpower-integration-tables``   ``doc/integration_tables_lowpower.rst``
``lowpower-handoff``              release 2.1's hand-off views in ``build/handoff_lowpower``
``lowpower-handoff-check``        their read-back
``lowpower-lef-check``            release 2.1's LEF compared with release 1.0's
``lowpower-image``                ``doc/layout_lowpower.png``, with every cell in its unit
``power-table-grade``             ``doc/power_table_grade.rst`` from release 2.0's sign-off run
``power-table-lowpower``          ``doc/power_table_lowpower.rst`` from release 2.1's sign-off
                                  run, with the clock gating tables
``test-power-table``              the power tables' failure cases, which CI runs
``lowpower``                      release 2.1 from a clean checkout: the release 1.0 database and
                                  views, ``lowpower-synth`` and ``lowpower-layout``, then every
                                  part from ``lowpower-signoff-check`` on, each whatever the
                                  others give
================================  ================================================================

Release 2.2
-----------

================================  ================================================================
Target                            Result
================================  ================================================================
``area-function``                 the lock and design checks of
                                  ``signoff/dipladenia_wb_area.toml``, which CI runs
``area-place``                    release 2.1's netlist through placement at release 2.2's
                                  outline (variant ``area``)
``area-cts``                      the same layout through clock tree synthesis
``area-grt``                      the same layout through global routing
``area-route``                    the same layout through routing
``area-gds``                      the same layout to GDS
``area-last-stage``               the last stage on it (variant ``area_eco``, which is final)
``area-layout``                   ``area-gds`` and ``area-last-stage``
``area-place-report``             timing by clock, area and congestion of the placed layout
``area-final-report``             the same of the final layout
``area-signoff-check``            the whole sign-off run of ``signoff/dipladenia_wb_area.toml``
``area-own-checks``               ``area-own-block``, ``area-spare-check`` and
                                  ``area-check-floorplan``
``area-own-block``                the block's own checks on release 2.2's layout with its clock
                                  plan, and ``doc/clock_plan_table_area.rst``
``area-spare-check``              the spare check on release 2.2's layout
``area-check-floorplan``          the flow gate on the placed layout, which writes its DEF, and
                                  the floorplan check on that DEF
``area-integration-tables``       ``doc/integration_tables_area.rst``
``area-handoff``                  release 2.2's hand-off views in ``build/handoff_area``
``area-handoff-check``            their read-back
``area-lef-check``                release 2.2's LEF against release 1.0's pins by edge and order
``area-ready-bound-netlist``      the ready bound's test on release 2.2's final netlist
``area-image``                    ``doc/layout_area.png``, with every cell in its unit
``area-trial-region``             trial T7: the colour converter held north of banks 0 to 2
                                  during global placement, through global routing (variant
                                  ``area_t7``)
``area-trial-region-report``      T7's stage figures against the variant ``area``, and both
                                  layouts' unit centres
``area-macro-hold``               the hold buffers at each macro input and the worst hold path
                                  into each macro bus at FF, on the final layouts of releases
                                  2.1 and 2.2
``power-table-area``              ``doc/power_table_area.rst`` from release 2.2's sign-off run
``test-lef-order``                the LEF comparison by edge and order and its failure cases,
                                  which CI runs
``area``                          release 2.2 from a clean checkout: the release 1.0 database and
                                  views, ``lowpower-synth`` and ``area-layout``, then every part
                                  from ``area-signoff-check`` on, each whatever the others give
================================  ================================================================

Release 2.3
-----------

================================  ================================================================
Target                            Result
================================  ================================================================
``eco3-sources``                  release 2.3's patched copy in ``build/eco3/src`` and its
                                  ``build/eco3/design.json``
``eco3-synth``                    its synthesis with unit names, the netlist that sign-off's
                                  equivalence reads
``eco3-function``                 the function checks of ``signoff/dipladenia_wb_eco3.toml``,
                                  which CI runs
``eco3-plan-timing``              each new path of the spare map at SS and FF in both modes, with
                                  release 2.2's extraction and the new nets estimated
``eco3-layout``                   the metal-only stage on release 2.2's database (variant ``eco3``):
                                  patch, scratch route, splice, final checks, report and GDS, and
                                  the comparison with the start
``eco3-cones``                    the spare map against the synthesis of release 2.3's RTL, with
                                  the spare flop held to the register that it copies
``eco3-signoff-check``            the whole sign-off run of ``signoff/dipladenia_wb_eco3.toml``
``eco3-own-checks``               ``eco3-own-block``, ``eco3-spare-check``, ``eco3-cones`` and
                                  ``eco3-check-floorplan``
``eco3-own-block``                the block's own checks on release 2.3's layout, and
                                  ``doc/clock_plan_table_eco3.rst``
``eco3-spare-check``              the spare check with the list of used spares
``eco3-check-floorplan``          release 2.2's floorplan check, whose placement the revision keeps
``eco3-integration-tables``       ``doc/integration_tables_eco3.rst``
``eco3-handoff``                  release 2.3's hand-off views in ``build/handoff_eco3``
``eco3-handoff-check``            their read-back
``eco3-lef-check``                release 2.3's LEF against release 1.0's pins by edge and order
``eco3-ready-bound-netlist``      the ready bound's test on release 2.3's final netlist
``eco3-image``                    ``doc/layout_eco3.png``, with the used spares and rerouted nets
``power-table-eco3``              ``doc/power_table_eco3.rst`` from release 2.3's sign-off run
``test-panel-clear``              the panel clear test on release 2.3's RTL, three seeds
``test-panel-clear-loss``         the same on release 2.2's RTL, which must lose panel beats
``test-panel-clear-mutants``      the test on mutants of release 2.3's new logic
``test-lockstep-eco3``            release 2.3 beside release 2.2 on every run of the locked bench
``test-lockstep-eco3-cases``      its failure cases
``test-eco-cones-clone``          the cone comparison's clone check and its failure cases
``eco3``                          release 2.3 from a clean checkout: the release 1.0 database and
                                  views, ``lowpower-synth``, ``area-layout``, ``eco3-synth`` and
                                  ``eco3-layout``, then every part from ``eco3-signoff-check``
                                  on, each whatever the others give
================================  ================================================================

Release 2.4
-----------

================================  ================================================================
Target                            Result
================================  ================================================================
``eco4-sources``                  release 2.4's patched copy in ``build/eco4/src`` and its
                                  ``build/eco4/design.json``
``eco4-synth``                    its synthesis with unit names, the netlist that sign-off's
                                  equivalence reads
``eco4-function``                 the function checks of ``signoff/dipladenia_wb_eco4.toml``,
                                  which CI runs
``eco4-plan-timing``              each new path of the spare map at SS and FF in both modes, with
                                  release 2.3's extraction and the new nets estimated
``eco4-layout``                   release 2.3's metal-only stage on release 2.3's database (variant
                                  ``eco4``), with the comparison with the start
``eco4-cones``                    the spare map against the synthesis of release 2.4's RTL
``eco4-signoff-check``            the whole sign-off run of ``signoff/dipladenia_wb_eco4.toml``
``eco4-own-checks``               ``eco4-own-block``, ``eco4-spare-check``, ``eco4-cones`` and
                                  ``eco4-check-floorplan``
``eco4-own-block``                the block's own checks on release 2.4's layout, and
                                  ``doc/clock_plan_table_eco4.rst``
``eco4-spare-check``              the spare check with the list of every spare release 2.4 uses
``eco4-check-floorplan``          release 2.2's floorplan check, whose placement the revision keeps
``eco4-integration-tables``       ``doc/integration_tables_eco4.rst``
``eco4-handoff``                  release 2.4's hand-off views in ``build/handoff_eco4``
``eco4-handoff-check``            their read-back
``eco4-lef-check``                release 2.4's LEF against release 1.0's pins by edge and order
``eco4-ready-bound-netlist``      the ready bound's test on release 2.4's final netlist
``eco4-image``                    ``doc/layout_eco4.png``, with the used spares and rerouted nets
``power-table-eco4``              ``doc/power_table_eco4.rst`` from release 2.4's sign-off run
``test-eco4``                     the queue skid, queue threshold, core reset status and
                                  configuration reset status tests on release 2.4's RTL, three seeds
``test-eco4-loss``                the queue skid and core reset status tests on release 2.3's RTL,
                                  where each must see its fault
``test-eco4-mutants``             the queue skid, core reset status and configuration reset status
                                  tests on mutants of release 2.4's new logic
``test-eco-cones-tie``            the cone comparison of a gate held on a tie, and its failure case
``eco4``                          release 2.4 from a clean checkout: the release 1.0 database and
                                  views, release 2.2's and 2.3's layouts, ``eco4-synth`` and
                                  ``eco4-layout``, then every part from ``eco4-signoff-check``
                                  on, each whatever the others give
================================  ================================================================

Release 2.7
-----------

================================  ================================================================
Target                            Result
================================  ================================================================
``eco7-sources``                  release 2.7's patched copy in ``build/eco7/src`` and its
                                  ``build/eco7/design.json``
``eco7-synth``                    its synthesis with unit names at 833 ps, the netlist of the
                                  layout and of sign-off's equivalence
``eco7-function``                 the function checks of ``signoff/dipladenia_wb_eco7.toml``,
                                  which CI runs
``eco7-layout``                   release 2.2's layout recipe on that netlist (variants ``eco7``
                                  and ``eco7_eco``), the last stage with the clock slew step
``eco7-place``, ``eco7-grt``      the layout through placement, or through global routing
``eco7-last-stage``               the last stage alone, on the kept layout
``eco7-place-report``,            timing by clock, area and congestion of the placed and final
``eco7-final-report``             layout
``eco7-signoff-check``            the whole sign-off run of ``signoff/dipladenia_wb_eco7.toml``
``eco7-own-checks``               ``eco7-own-block``, ``eco7-spare-check`` and
                                  ``eco7-check-floorplan``
``eco7-own-block``                the block's own checks on release 2.7's layout, and
                                  ``doc/clock_plan_table_eco7.rst``
``eco7-spare-check``              the spare check of release 2.7's spare groups
``eco7-check-floorplan``          the floorplan check of release 2.7's placed DEF
``eco7-integration-tables``       ``doc/integration_tables_eco7.rst``
``eco7-handoff``                  release 2.7's hand-off views in ``build/handoff_eco7``
``eco7-handoff-check``            their read-back
``eco7-lef-check``                release 2.7's LEF against release 1.0's pins by edge and order
``eco7-ready-bound-netlist``      the ready bound's test on release 2.7's final netlist
``eco7-image``                    ``doc/layout_eco7.png``
``power-table-eco7``              ``doc/power_table_eco7.rst`` from release 2.7's sign-off run
``test-eco7``                     the restart test on an empty buffer, with release 2.6's live
                                  restart, ready change and ready sets tests, on release 2.7's
                                  RTL, three seeds
``test-eco7-loss``                the restart test on an empty buffer on release 2.6's RTL, where
                                  it must see the fault
``test-eco7-mutants``             that test and the live restart test on mutants of release
                                  2.7's new lines
``eco7``                          release 2.7 from a clean checkout: the release 1.0 database and
                                  views, release 2.2's to 2.6's layouts (release 2.6's final DEF
                                  is the frozen start), ``eco7-layout``, then every
                                  part from ``eco7-signoff-check`` on, each whatever the others
                                  give
================================  ================================================================

Release 2.6
-----------

================================  ================================================================
Target                            Result
================================  ================================================================
``eco6-sources``                  release 2.6's patched copy in ``build/eco6/src`` and its
                                  ``build/eco6/design.json``
``eco6-synth``                    its synthesis with unit names at 833 ps, the netlist of the
                                  layout and of sign-off's equivalence
``eco6-function``                 the function checks of ``signoff/dipladenia_wb_eco6.toml``,
                                  which CI runs
``eco6-layout``                   release 2.2's layout recipe on that netlist (variants ``eco6``
                                  and ``eco6_eco``), the last stage with the clock slew step
``eco6-place``, ``eco6-grt``      the layout through placement, or through global routing
``eco6-last-stage``               the last stage alone, on the kept layout
``eco6-place-report``,            timing by clock, area and congestion of the placed and final
``eco6-final-report``             layout
``eco6-signoff-check``            the whole sign-off run of ``signoff/dipladenia_wb_eco6.toml``
``eco6-own-checks``               ``eco6-own-block``, ``eco6-spare-check`` and
                                  ``eco6-check-floorplan``
``eco6-own-block``                the block's own checks on release 2.6's layout, and
                                  ``doc/clock_plan_table_eco6.rst``
``eco6-spare-check``              the spare check of release 2.6's spare groups
``eco6-check-floorplan``          the floorplan check of release 2.6's placed DEF
``eco6-integration-tables``       ``doc/integration_tables_eco6.rst``
``eco6-handoff``                  release 2.6's hand-off views in ``build/handoff_eco6``
``eco6-handoff-check``            their read-back
``eco6-lef-check``                release 2.6's LEF against release 1.0's pins by edge and order
``eco6-ready-bound-netlist``      the ready bound's test on release 2.6's final netlist
``eco6-image``                    ``doc/layout_eco6.png``
``power-table-eco6``              ``doc/power_table_eco6.rst`` from release 2.6's sign-off run
``test-eco6``                     the live restart test, with the ready change and ready sets
                                  tests, on release 2.6's RTL, three seeds
``test-eco6-strict``              the live restart test with no wait allowed at all, a listed
                                  miss outside CI
``test-eco6-loss``                the live restart test on release 2.5's RTL, where it must see
                                  the fault
``test-eco6-mutants``             the live restart test on mutants of release 2.6's new lines
``eco6``                          release 2.6 from a clean checkout: the release 1.0 database and
                                  views, release 2.2's to 2.5's layouts (release 2.5's final DEF
                                  is the frozen start), ``eco6-layout``, then every
                                  part from ``eco6-signoff-check`` on, each whatever the others
                                  give
================================  ================================================================

Release 2.5
-----------

================================  ================================================================
Target                            Result
================================  ================================================================
``eco5-sources``                  release 2.5's patched copy in ``build/eco5/src`` and its
                                  ``build/eco5/design.json``
``eco5-synth``                    its synthesis with unit names at 833 ps, the netlist of the
                                  layout and of sign-off's equivalence
``eco5-function``                 the function checks of ``signoff/dipladenia_wb_eco5.toml``,
                                  which CI runs
``eco5-layout``                   release 2.2's layout recipe on that netlist (variants ``eco5``
                                  and ``eco5_eco``), the last stage with the clock slew step
``eco5-place``, ``eco5-grt``      the layout through placement, or through global routing
``eco5-last-stage``               the last stage alone, on the kept layout
``eco5-place-report``,            timing by clock, area and congestion of the placed and final
``eco5-final-report``             layout
``eco5-signoff-check``            the whole sign-off run of ``signoff/dipladenia_wb_eco5.toml``
``eco5-own-checks``               ``eco5-own-block``, ``eco5-spare-check`` and
                                  ``eco5-check-floorplan``
``eco5-own-block``                the block's own checks on release 2.5's layout, and
                                  ``doc/clock_plan_table_eco5.rst``
``eco5-spare-check``              the spare check of release 2.5's spare groups
``eco5-check-floorplan``          the floorplan check of release 2.5's placed DEF
``eco5-integration-tables``       ``doc/integration_tables_eco5.rst``
``eco5-handoff``                  release 2.5's hand-off views in ``build/handoff_eco5``
``eco5-handoff-check``            their read-back
``eco5-lef-check``                release 2.5's LEF against release 1.0's pins by edge and order
``eco5-ready-bound-netlist``      the ready bound's test on release 2.5's final netlist
``eco5-image``                    ``doc/layout_eco5.png``
``power-table-eco5``              ``doc/power_table_eco5.rst`` from release 2.5's sign-off run
``test-eco5``                     the ready change and ready sets tests on release 2.5's RTL,
                                  three seeds
``test-eco5-loss``                the ready change test on release 2.4's RTL, where it must see
                                  the fault
``test-eco5-mutants``             both tests on 29 mutants of release 2.5's new logic, with three
                                  listed misses
``eco5``                          release 2.5 from a clean checkout: the release 1.0 database and
                                  views, release 2.2's, 2.3's and 2.4's layouts (release 2.4's
                                  final DEF is the frozen start), ``eco5-layout``, then every
                                  part from ``eco5-signoff-check`` on, each whatever the others
                                  give
================================  ================================================================
