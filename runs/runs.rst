Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow corner in ps. Hold is
the worst hold slack in ps at the stage's corners. Area is the design area with macros. The record
named in the last column gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-24
     - 2c2870d
     - synthesis, 24 entries
     - +3 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 11,700
     - ``trial_synthesis.rst``
   * - place-24
     - 7398f57
     - detailed placement, 24 entries
     - +60.6 (placement RC), +6.2 (global route RC)
     - 0
     - +8.9, ideal clocks
     - none over capacity
     - not routed
     - not recorded
     - ``placement.rst``
   * - synth-19
     - 607faef
     - synthesis, 19 entries
     - +1 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 10,853
     - ``trial_synthesis.rst``
   * - place-19
     - dacf461
     - detailed placement, 19 entries
     - +120.1 (placement RC), +94.9 through the override stage (global route RC)
     - 0
     - not timed
     - not reported
     - not routed
     - 12,388
     - ``placement.rst``
   * - route-19
     - 0a90011
     - routed, filled and streamed, 19 entries
     - +138.3 (extracted, propagated clocks); sign-off +150.5
     - 0
     - +4.5 at FF; sign-off +5.8
     - none
     - 0 router violations
     - 13,105 (8,951 of cells)
     - ``route.rst``
   * - signoff-1
     - e656334
     - whole sign-off of route-19
     - +150.5 at SS
     - 0
     - +5.8 at FF
     - none
     - 0 (54 of 266 windows)
     - 24,497 die
     - ``signoff_first.rst``
   * - signoff-2
     - 9ef0f29
     - make signoff, every stage rebuilt, SIGNOFF PASS
     - +150.5 at SS
     - 0
     - +5.8 at FF
     - none
     - 0 (54 of 266 windows)
     - 24,497 die
     - ``signoff_first.rst``
   * - hold-1
     - fce7f39
     - diagnosis of the base's hold repair (signoff-2 layout)
     - +150.5 at SS
     - 0
     - +4.3 at FF (model)
     - none
     - not rerun
     - 7,026 hold cells, 484 um2
     - ``hold_repair.rst``
   * - handoff-1
     - a8fa3c0
     - hand-off views of the base, port check at SS, TT and FF
     - +144.3 on the hand-off SPEF
     - 0
     - +4.3 at FF
     - none
     - not rerun
     - 24,497 die
     - ``handoff.rst``
   * - eco-1
     - f59ef0f
     - ECO placed, no repair (scratch copy)
     - -275.3 (placement RC)
     - not recorded
     - +9.5
     - not routed
     - not routed
     - 252 cells added
     - ``eco.rst``
   * - eco-2
     - f59ef0f
     - ECO placed, wrapper with the base's arrivals (scratch copy)
     - -68.7 (placement RC)
     - not recorded
     - +9.5
     - not routed
     - not routed
     - 260 cells added
     - ``eco.rst``
   * - eco-3
     - f59ef0f
     - ECO repair with the reserve, base not held (scratch copy)
     - not kept
     - not kept
     - not kept
     - not routed
     - not routed
     - 1,009 buffers in the base, rejected
     - ``eco.rst``
   * - eco-4
     - f59ef0f
     - ECO routed, frozen passed, equivalence failed
     - +68.6 routed
     - 0
     - +4.5 at FF
     - none
     - 0
     - 264 cells added
     - ``eco.rst``
   * - eco-5
     - f59ef0f
     - ECO routed, over the cell limit
     - +66.1 routed
     - 0
     - +4.5 at FF
     - none
     - 0
     - 304 cells added
     - ``eco.rst``
   * - eco-6
     - f59ef0f
     - ECO routed, equivalence and floorplan check failed
     - +32.2 routed
     - 0
     - +4.5 at FF
     - none
     - 0
     - 272 cells added
     - ``eco.rst``
   * - eco-7
     - cba40b1
     - ECO routed, electrical failed (slew)
     - +63.8 routed
     - 0
     - +4.5 at FF
     - none
     - 0
     - 282 cells added
     - ``eco.rst``
   * - eco-8
     - cba40b1
     - ECO routed, partial sign-off passed
     - +65.7 routed; sign-off +77.1
     - 0
     - +4.5 at FF; sign-off +5.8
     - none
     - 0
     - 274 cells added
     - ``eco.rst``
   * - grant-trace-1
     - cba40b1
     - 100 random and 10 workload seeds on both revisions' RTL, 3 on netlists
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 287 of 336 runs passed
     - ``grant_trace.rst``
   * - signoff-3
     - c447b92
     - make signoff, both revisions rebuilt: base SIGNOFF PASS; revision SIGNOFF FAIL (parasitics, power, IR: unescaped new names)
     - +150.5 at SS (base)
     - 0
     - +5.8 at FF (base)
     - none
     - 0 (base)
     - 24,497 die
     - ``eco.rst``
   * - signoff-4
     - 623e387
     - whole sign-off of the revision's configuration alone (layout of eco-9), SIGNOFF PASS, recorded
     - +77.1 at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die; 274 cells added, 0 moved
     - ``eco.rst``
   * - handoff-2
     - 08c5c7e
     - hand-off views of both revisions, port check at SS, TT and FF
     - +144.3 (base), hand-off SPEF
     - 0
     - +4.3 at FF
     - none
     - not rerun
     - 1,545 pins, 184.41 x 132.84 um
     - ``handoff.rst``
   * - release-1
     - 08c5c7e
     - signoff run --release on the base (layout of signoff-3), SIGNOFF PASS
     - +150.5 at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die
     - ``eco.rst``
   * - release-2
     - 08c5c7e
     - signoff run --release on the revision (layout of signoff-4), SIGNOFF PASS
     - +77.1 at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die
     - ``eco.rst``
   * - unit-1
     - 818690b
     - unit bench of the snoop-priority level and five hand mutants, all killed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
     - ``eco.rst``
   * - signoff-5
     - 818690b
     - ``make signoff`` from a clean checkout, both revisions to GDS and both configurations, SIGNOFF PASS on both
     - +150.5 (base), +77.1 (revision) at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die
     - ``eco.rst``
   * - handoff-3
     - 52bfb69
     - hand-off views of both revisions from the clean checkout of signoff-5, port check at SS, TT and FF
     - port tables equal to handoff-1 and handoff-2
     - 0
     - not rerun
     - none
     - not rerun
     - 1,545 pins, 184.41 x 132.84 um
     - ``handoff.rst``
   * - release-3
     - 52bfb69
     - signoff run --release on the base (layout of signoff-5), SIGNOFF PASS
     - +150.5 at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die
     - ``eco.rst``
   * - release-4
     - 52bfb69
     - signoff run --release on the revision (layout of signoff-5), SIGNOFF PASS
     - +77.1 at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die
     - ``eco.rst``
   * - grant-trace-2
     - 3a13216
     - 100 random and 10 workload seeds on both revisions' RTL and the held-off revision, 10 on both netlists, with the drain that follows progress
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 350 of 350 runs passed
     - ``grant_trace.rst``
   * - bench-checks-1
     - 3a13216
     - bench, coverage, mutants, gatesim, power, IR and record checks of both configurations with the new bench (layouts of signoff-5), all passed
     - not timed
     - not timed
     - not timed
     - none
     - not rerun
     - power 46.33 (base), 46.36 (revision) mW
     - ``grant_trace.rst``
   * - record-1
     - 3a13216
     - power check of both configurations with ``--record``, ``power_mw`` renewed in ``runs/signoff.csv``
     - not timed
     - not timed
     - not timed
     - none
     - not rerun
     - power 46.33 (base), 46.36 (revision) mW
     - ``grant_trace.rst``
   * - signoff-6
     - 23b498d
     - ``make signoff`` from a clean checkout of release 1.0.1, both revisions to GDS and both configurations, SIGNOFF PASS on both, final DEFs equal to signoff-5
     - +150.5 (base), +77.1 (revision) at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die
     - ``eco.rst``
   * - grant-trace-3
     - 23b498d
     - the regression on the netlists of signoff-6, with workload seed 1 on both netlists, then the spoiled traces and hosts
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 352 of 352 runs passed
     - ``grant_trace.rst``
   * - release-5
     - 23b498d
     - signoff run --release on the base (layout of signoff-6), SIGNOFF PASS
     - +150.5 at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die
     - ``eco.rst``
   * - release-6
     - 23b498d
     - signoff run --release on the revision (layout of signoff-6), SIGNOFF PASS
     - +77.1 at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die
     - ``eco.rst``
   * - rebuild-1
     - 52bfb69
     - ``make gds eco-gds`` from a clean checkout of release 1.0 with an empty build folder, final DEFs equal to signoff-5 and signoff-6 by SHA-256
     - not timed
     - not timed
     - not timed
     - none
     - not checked
     - 24,497 die
     - ``eco.rst``
   * - power-before-1
     - e114c6f
     - ``make power-groups`` on the released base (layout of signoff-6, 23b498d): TT workload power by group, 46.329 mW in all, 0.129 mW of it in hold-repair cells
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 24,497 die
     - ``hold_repair.rst``
   * - hold-model-1
     - e114c6f
     - hold-repair report with the planned changes modelled, on the released base: 1,294 cells and 91.1 um2 at a 6 ps margin (estimate)
     - +150.5 at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die
     - ``hold_repair.rst``
   * - hold-change-1
     - e114c6f
     - hold slack of every endpoint of both released revisions at SS and FF in both modes: no base endpoint fell by more than 1.83 ps at FF
     - +150.5 and +77.1 at SS
     - 0
     - +5.8 at FF
     - none
     - 0
     - 24,497 die
     - ``hold_repair.rst``
   * - layout-1
     - 540f77b (uncommitted)
     - chains by gate and leaf, macro clocks by query, one delay cell an input, 6 ps margin, to detailed route: 4,242 delay cells after global-route repair
     - +66.2 routed
     - 0
     - +2.1 at FF, own extraction
     - none
     - not recorded
     - 24,497 die
     - ``hold_repair.rst``
   * - layout-2
     - 540f77b (uncommitted)
     - override stage's reserve kept through hold repair: no change
     - +66.2 routed
     - 0
     - +2.1 at FF
     - none
     - not recorded
     - 24,497 die
     - ``hold_repair.rst``
   * - layout-3
     - 540f77b (uncommitted)
     - input delay cells taken back where they cost setup or the reserve: 4,178 delay cells
     - +55.5 routed
     - 0
     - +9.2 at FF
     - none
     - not recorded
     - 24,497 die
     - ``hold_repair.rst``
   * - layout-4
     - 540f77b (uncommitted)
     - tree's setup repair keeps 25 ps more: 4,216 delay cells, still 1,292 padded on global routes
     - +136.8 routed
     - 0
     - +8.7 at FF
     - none
     - not recorded
     - 24,497 die
     - ``hold_repair.rst``
   * - layout-5
     - 540f77b (uncommitted)
     - hold repair confined to endpoints below the margin: 1,772 delay cells
     - +87.9 routed
     - 0
     - +0.4 at FF
     - none
     - not recorded
     - 24,497 die
     - ``hold_repair.rst``
   * - layout-6
     - 540f77b
     - post-route hold repair to 3 ps on the flow's extraction: 1,780 delay cells
     - +87.9 routed
     - 0
     - +3.3 at FF; +0.8 in sign-off's slack check
     - none
     - not recorded
     - 24,497 die
     - ``hold_repair.rst``
   * - extraction-1
     - 540f77b
     - hold of every endpoint of layout-6 at FF with the flow's and sign-off's extraction: sign-off's up to 3.71 ps less near the margin
     - not timed
     - not timed
     - +3.53 flow, +0.79 sign-off
     - none
     - 0
     - 24,497 die
     - ``hold_repair.rst``
   * - layout-7
     - 27f4f94
     - post-route hold repair to 6 ps: 1,907 delay cells; the release layout, with the revision on it
     - +87.9 routed; sign-off's check +119.4 (base), +87.5 (revision)
     - 0
     - +5.6 at FF; +4.1 in sign-off's check, both revisions
     - none
     - 0
     - 24,497 die
     - ``hold_repair.rst``
   * - hold-2
     - 27f4f94
     - hold-repair report on the final base of layout-7: 2,130 hold-repair cells, 149.0 um2 (targets 3,000 and 210)
     - not timed
     - not timed
     - +5.6 at FF, own extraction
     - none
     - 0
     - 24,497 die
     - ``hold_repair.rst``
   * - ci-1
     - 7eb33f1 and 84bd826
     - CI on a clean clone with make -j 8: 7 min 24 s against 30 min 56 s unchanged, same outputs, both under load
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
     - ``releases.rst``
   * - rebuild-2
     - 23b498d
     - ``make gds eco-gds`` from a clean checkout of release 1.0.1 with an empty build folder, 9 min 17 s, final DEFs equal to signoff-6 by SHA-256
     - not timed
     - not timed
     - not timed
     - none
     - not checked
     - 24,497 die
     - ``eco.rst``
   * - ci-2
     - 27f4f94
     - CI (``.ci/run``, empty HOME, ``CI_JOBS=6``) on a clean checkout, beside signoff-7: pass in 6 min 12 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
     - ``releases.rst``
   * - signoff-7
     - 27f4f94
     - ``make signoff`` with ``--record`` from a clean checkout of release 1.1 with an empty build folder, 103 minutes: SIGNOFF PASS on both, own checks pass, final DEFs equal to layout-7
     - +119.4 (base), +87.5 (revision) at SS
     - 0
     - +4.1 at FF, both
     - none
     - 0
     - 24,497 die; 264 cells added, 0 moved
     - ``eco.rst``
   * - power-after-1
     - c85c3a3
     - ``make power-groups`` on signoff-7's base: 46.141 mW, 0.040 mW of it in hold-repair cells
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 24,497 die
     - ``hold_repair.rst``
   * - hold-change-2
     - c85c3a3
     - ``make hold-change`` on signoff-7's layouts at FF: no base endpoint fell by more than 3.77 ps, least hold +4.13 ps on both
     - not timed
     - not timed
     - +4.1 at FF
     - none
     - 0
     - 24,497 die
     - ``hold_repair.rst``
   * - grant-trace-4
     - c85c3a3
     - the regression on the netlists of signoff-7: RTL runs as in grant-trace-3, random seeds 1 to 10 and workload seed 1 on both final netlists, traces equal to the RTL's
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 352 of 352 runs passed
     - ``grant_trace.rst``
   * - handoff-4
     - 23b498d
     - hand-off views of release 1.0.1 from the layouts of signoff-6, as the reference for the abstracts
     - not timed
     - not timed
     - not timed
     - none
     - not checked
     - 1,545 pins, 184.41 x 132.84 um
     - ``handoff.rst``
   * - handoff-5
     - c85c3a3
     - hand-off views of release 1.1 from signoff-7, port check at SS, TT and FF on both revisions, abstracts equal to handoff-4's in pins, order, shapes and outline
     - +117.3 (cache port output, block, base)
     - 0
     - +27.2 (cache port input, block, base)
     - none
     - not checked
     - 1,545 pins, 184.41 x 132.84 um
     - ``handoff.rst``
   * - release-7
     - c85c3a3
     - signoff run --release on the base (layout of signoff-7), SIGNOFF PASS, record 17 of 17
     - +119.4 at SS
     - 0
     - +4.1 at FF
     - none
     - 0
     - 24,497 die
     - ``eco.rst``
   * - release-8
     - c85c3a3
     - signoff run --release on the revision (layout of signoff-7), SIGNOFF PASS, record 17 of 17
     - +87.5 at SS
     - 0
     - +4.1 at FF
     - none
     - 0
     - 24,497 die; 264 cells added, 0 moved
     - ``eco.rst``
   * - starting-1
     - 9f1d4e7 and 2482ccb
     - release 1.1's routed base timed at 1.0 ns with its sign-off parasitics, by endpoint class, and again with the loop's cells at SLVT: 201 override-stage endpoints below 80 ps (68 at SLVT), none elsewhere
     - +36.4 at 1.0 ns
     - 0
     - not timed
     - none
     - 0
     - 24,497 die
     - ``speed_grade.rst``
   * - synth-1ghz-1
     - 1bf0dc1
     - synthesis of the frozen RTL at 1.0 ns: 48,881 cells, 6.7% SLVT
     - +1 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 6,830 standard cells
     - ``speed_grade.rst``
   * - place-1ghz-1 to -4
     - ed5c4e8
     - placements judging the loop group and the reserve before the tree; the group cost the stage 26 to 33 ps and was dropped
     - +43.9 to +107.2 (placement RC); stage 35.0 to 139.7 (global route RC)
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
     - ``speed_grade.rst``
   * - rebuild-3
     - 1bbc83d
     - ``make gds eco-gds`` of the 900 MHz grade from a clean checkout, 14.5 minutes: final DEFs equal to release 1.1's by SHA-256
     - not timed
     - not timed
     - not timed
     - none
     - not checked
     - 24,497 die
     - ``speed_grade.rst``
   * - layout-1ghz-1
     - 1bbc83d
     - 1.0 GHz base, arbiter padding 3, repairs aimed at 80 ps; arbiter region above the average density
     - +80.6 routed; stage 109.3
     - 0
     - +6.0 at FF
     - none
     - 0
     - 24,497 die
     - ``speed_grade.rst``
   * - signoff-1ghz-0
     - 42a8f5f
     - trial sign-off of layout-1ghz-1, stopped after 21 checks: timing, electrical, LVS and equivalence pass, power and IR drop stop on the workload's run name
     - all 36 slack items pass
     - 0
     - pass
     - none
     - not run
     - 24,497 die
     - ``speed_grade.rst``
   * - layout-1ghz-2
     - 2482ccb and 42a8f5f
     - padding 5, aimed at 80 ps
     - +72.0 routed; stage 83.1
     - 0
     - +6.1 at FF
     - none
     - 0
     - 24,497 die
     - ``speed_grade.rst``
   * - eco-1ghz-1 to -3
     - 37f07f5 to 68bb31c
     - the revision on layouts 1 and 2: two script faults, then 357 and 335 cells added (limit 300)
     - -33.8 and +6.9 (global route)
     - 0
     - not timed
     - none
     - not routed
     - 357, 335 added
     - ``speed_grade.rst``
   * - layout-1ghz-3
     - 68bb31c
     - padding 4, aimed at 110 ps: the grade's base
     - +66.4 routed; stage 127.1
     - 0
     - +6.1 at FF
     - none
     - 0
     - 24,497 die; 60,846 placed
     - ``speed_grade.rst``
   * - layout-1ghz-4
     - 68bb31c
     - padding 5, aimed at 110 ps
     - +66.8 routed; stage 98.4
     - 0
     - +6.1 at FF
     - none
     - 0
     - 24,497 die
     - ``speed_grade.rst``
   * - eco-1ghz-4, -5
     - 68bb31c
     - the revision on layouts 3 and 4: 264 and 253 cells added, 12 and 1 of them for setup
     - +52.0 and +28.0 routed
     - 0
     - +6.2 and +6.4 at FF
     - none
     - 0
     - 264, 253 added
     - ``speed_grade.rst``
   * - hold-1ghz-1
     - 68bb31c
     - hold-repair report on layout-1ghz-3 at FF: 2,098 hold-repair cells, 141.5 um2 (targets 3,000 and 210)
     - not timed
     - not timed
     - +6.1 at FF, own extraction
     - none
     - 0
     - 24,497 die
     - ``speed_grade.rst``
   * - ci-3
     - 72eaaf1
     - CI (``.ci/run``, empty HOME, ``CI_JOBS`` 8) on a clean checkout with both grades, beside the first stages of signoff-8: pass in 10 min 51 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
     - ``releases.rst``
   * - rebuild-4
     - a7748e8
     - ``make gds eco-gds`` of the 900 MHz grade from a clean checkout with an empty build folder, 13 minutes: final DEFs equal to release 1.1's by SHA-256
     - not timed
     - not timed
     - not timed
     - none
     - not checked
     - 24,497 die
     - ``speed_grade.rst``
   * - eco-1ghz-6
     - 4dc7ea2
     - the revision on layout-1ghz-3 with its new cells started in the arbiter region: 257 added, 5 for setup; region 47.7% against 53.6%
     - +42.1 routed; stage 42.1 on the revision
     - 0
     - +6.2 at FF
     - none
     - 0
     - 257 added
     - ``speed_grade.rst``
   * - signoff-8
     - 72eaaf1
     - ``signoff run --record`` on the 1.0 GHz base in a clean checkout (its DEF equals layout-1ghz-3's): SIGNOFF PASS, 28 checks
     - +92.1 at SS
     - 0
     - +4.5 at FF, +19.4 at SS
     - none
     - 0
     - 24,497 die; 60,846 placed
     - ``speed_grade.rst``
   * - signoff-9
     - 4dc7ea2
     - ``make GRADE=1ghz signoff`` for the revision's configuration from a clean checkout with an empty build folder: both revisions rebuilt, own checks pass on both, SIGNOFF PASS on the revision, 29 checks
     - +57.7 at SS
     - 0
     - +4.5 at FF, +19.4 at SS
     - none
     - 0
     - 257 added, 0 moved, 517 nets rerouted
     - ``speed_grade.rst``
   * - power-1ghz-1
     - a7748e8
     - ``make GRADE=1ghz power-groups`` on signoff-8's base: 51.505 mW (bound 51.8), 0.058 mW in hold-repair cells
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 24,497 die
     - ``speed_grade.rst``
   * - hold-change-3
     - a47ecf0
     - ``make GRADE=1ghz hold-change`` on signoff-8's base and signoff-9's revision at FF: no endpoint fell by more than 4.08 ps, least hold +4.47 ps (base) and +4.54 ps (revision)
     - not timed
     - not timed
     - +4.5 at FF
     - none
     - 0
     - 24,497 die
     - ``speed_grade.rst``
   * - grant-trace-5
     - a47ecf0
     - the regression on the 1.0 GHz netlists of signoff-8 and signoff-9: RTL runs as in grant-trace-4, random seeds 1 to 10 and workload seed 1 on both final netlists, traces equal to the RTL's
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 352 of 352 runs passed
     - ``speed_grade.rst``
   * - handoff-6
     - 72eaaf1 (base) and 4dc7ea2 (revision)
     - hand-off views of the 1.0 GHz grade from signoff-8 and signoff-9, port check at SS, TT and FF on both revisions, abstracts equal to release 1.1's in pins, order, shapes and outline
     - +92.1 (cache port output, sign-off, base)
     - 0
     - +32.0 (cache port input, block, base)
     - none
     - not checked
     - 1,545 pins, 184.41 x 132.84 um
     - ``speed_grade.rst``
   * - ci-4
     - 96f5acd
     - CI (``.ci/run``, empty HOME, ``CI_JOBS`` 8) on a clean checkout of the release head with both grades, machine otherwise idle: pass in 9 min 15 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
     - ``releases.rst``
   * - signoff-10
     - 1bf0f27
     - ``make -j 2 signoff`` from a clean checkout with an empty build folder, both grades side by side, 135 minutes: all four layouts rebuilt, own checks pass on all four, SIGNOFF PASS on all four configurations (29, 30, 29, 30 checks), every final DEF and every figure equal to the recorded ones; a first start at 85f9722 stopped on a missing make rule
     - +119.4, +87.5 (900 MHz); +92.1, +57.7 (1.0 GHz) at SS
     - 0
     - +4.1 (900 MHz), +4.5 (1.0 GHz) at FF
     - none
     - 0
     - 24,497 die
     - ``releases.rst``
   * - release-9
     - 1bf0f27
     - signoff run --release on the 900 MHz base (layout of signoff-10), SIGNOFF PASS, 29 checks, record 17 of 17
     - within the record (17 of 17 against ``signoff.csv``)
     - 0
     - within the record
     - none
     - 0
     - 24,497 die
     - ``releases.rst``
   * - release-10
     - 1bf0f27
     - signoff run --release on the 900 MHz revision (layout of signoff-10), SIGNOFF PASS, 30 checks, frozen 8 of 8, record 17 of 17
     - within the record (17 of 17 against ``signoff.csv``)
     - 0
     - within the record
     - none
     - 0
     - 24,497 die; 264 cells added, 0 moved
     - ``releases.rst``
   * - release-11
     - 1bf0f27
     - signoff run --release on the 1.0 GHz base (layout of signoff-10), SIGNOFF PASS, 29 checks
     - not read (verdict line only)
     - not read
     - not read
     - none
     - 0
     - 24,497 die; 60,846 placed
     - ``releases.rst``
   * - release-12
     - 1bf0f27
     - signoff run --release on the 1.0 GHz revision (layout of signoff-10), SIGNOFF PASS, 30 checks
     - not read (verdict line only)
     - not read
     - not read
     - none
     - 0
     - 24,497 die; 257 cells added, 0 moved
     - ``releases.rst``
   * - layout-spare-1
     - c9c1a38 with the repairs aimed at 110 ps
     - 1.0 GHz spare base to GDS, 70 clusters
     - +103.3 (flow's extraction); override stage 109.5
     - 0
     - not read
     - not read
     - 0 router violations
     - 60,583 placed
     - ``spare_base.rst``
   * - layout-spare-2
     - c9c1a38
     - 1.0 GHz spare base to GDS
     - +76.6 (flow's extraction); override stage 112.4
     - 0
     - not read
     - not read
     - 0 router violations
     - 60,752 placed
     - ``spare_base.rst``
   * - spare-base-2
     - c9c1a38
     - signoff run on layout-spare-2: every check passed but the record (exceptions 4 against 6)
     - +96.1
     - 0
     - +4.2 at FF
     - none
     - 0
     - TT power 51.39 mW
     - ``spare_base.rst``
   * - eco-spare-1
     - c9c1a38
     - snoop-priority revision on layout-spare-2, 20 ps in hand
     - -8.0 routed (flow's extraction)
     - -8.0
     - +5.4 at FF
     - none
     - 0 router violations
     - 257 cells added
     - ``spare_base.rst``
   * - eco-spare-2
     - c9c1a38 with 45 ps in hand
     - as eco-spare-1
     - -0.6 routed
     - -0.6
     - +5.4 at FF
     - none
     - 0 router violations
     - 257 cells added
     - ``spare_base.rst``
   * - eco-spare-3
     - 9a3359d
     - as eco-spare-2, sized again at global route
     - +23.5 routed
     - 0
     - +5.4 at FF
     - none
     - 0 router violations
     - 257 cells added, 19 resized at global route
     - ``spare_base.rst``
   * - metal-1
     - 49f8d3f
     - merge-off revision in metal on layout-spare-2, 44 nets rerouted
     - +26.0 routed (flow's extraction)
     - 0
     - +6.1 at FF
     - none
     - 0 router violations
     - 15 spare gates and 1 spare flop used, 0 cells added or moved
     - ``spare_base.rst``
   * - metal-1-signoff
     - 49f8d3f
     - signoff run on metal-1: every check passed but the record (no row yet)
     - +34.7
     - 0
     - +4.1 at FF
     - none
     - 0
     - TT power 51.39 mW
     - ``spare_base.rst``
   * - metal-regress-1
     - 9a3359d
     - base bench, random 1 to 10 and workload 1, on the spare base's and metal-1's final netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 runs equal in every cycle
     - ``spare_base.rst``
   * - signoff-11
     - 3d04b68
     - make -j 2 signoff from a clean checkout, stopped after four of five: SIGNOFF PASS on both 900 MHz configurations and the merge-off revision; the 1.0 GHz snoop-priority revision failed electrical (10 scan-enable pins at 0.3211 ns)
     - see the reports
     - 0
     - see the reports
     - none
     - 0
     - 900 MHz final DEFs equal to release 1.1's
     - ``spare_base.rst``
   * - eco-spare-4
     - 97c9be4
     - snoop-priority revision on the spare base with the scan-enable tree sized; signoff --only electrical,slack,goals,frozen
     - +34.7
     - 0
     - +4.1 at FF
     - none
     - 0
     - 279 cells added, 2 moved, 13 resized
     - ``spare_base.rst``
   * - signoff-12
     - 97c9be4
     - make -j 2 signoff from a clean checkout with --record, 78 minutes: SIGNOFF PASS on all five configurations, own checks passed on all five final layouts
     - +119.4, +87.5, +96.1, +34.7, +34.7
     - 0
     - +4.1 to +4.2 at FF
     - none
     - 0
     - 900 MHz final DEFs equal to release 1.1's
     - ``releases.rst``
   * - ci-5
     - 97c9be4
     - .ci/run on a clean checkout with an empty HOME, beside signoff-12 at a lower priority: pass in 4 min 48 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``spare_base.rst``
   * - power-spare-1
     - 97c9be4
     - make GRADE=1ghz power-groups on signoff-12's spare base
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 51.390 mW in all, 11.302 mW without the macros
     - ``spare_base.rst``
   * - handoff-spare-1
     - 97c9be4
     - hand-off views of the 900 MHz base and of the three 1.0 GHz layouts of signoff-12, each abstract compared with the 900 MHz base's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,545 pins equal in order, direction and shape, 184.41 x 132.84 um
     - ``spare_base.rst``
   * - release-13
     - d640b31
     - signoff run --release on the 900 MHz base (layout of signoff-12), SIGNOFF PASS, 29 checks, record 17 of 17
     - within the record
     - 0
     - within the record
     - none
     - 0
     - as signoff-12
     - ``releases.rst``
   * - release-14
     - d640b31
     - signoff run --release on the 900 MHz revision, killed by the out-of-memory killer after 3.5 minutes
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - n/a
     - ``releases.rst``
   * - release-15
     - d640b31
     - signoff run --release on the 1.0 GHz spare base, SIGNOFF PASS, 29 checks, record 17 of 17
     - within the record
     - 0
     - within the record
     - none
     - 0
     - as signoff-12
     - ``releases.rst``
   * - release-16
     - d640b31
     - signoff run --release on the 1.0 GHz snoop-priority revision, SIGNOFF PASS, 30 checks, frozen 8 of 8, record 17 of 17
     - within the record
     - 0
     - within the record
     - none
     - 0
     - 279 cells added, 2 moved
     - ``releases.rst``
   * - release-17
     - d640b31
     - signoff run --release on the merge-off revision, SIGNOFF PASS, 30 checks, frozen 9 of 9, record 17 of 17
     - within the record
     - 0
     - within the record
     - none
     - 0
     - 0 cells added, 0 moved
     - ``releases.rst``
   * - release-18
     - d640b31
     - release-14 run again alone, SIGNOFF PASS, 30 checks, record 17 of 17
     - within the record
     - 0
     - within the record
     - none
     - 0
     - 264 cells added, 0 moved
     - ``releases.rst``
   * - bench-pre-1
     - 9c86974
     - signoff --only bench with the new locked testbench: FAIL on test=registers
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - ``releases.rst``
   * - shift-1
     - 9c86974, 4c8a129, 9543179
     - shift check on the RTL: FAIL (one_entry_per_line), FAIL (cand_onehot after a one-edge reset), pass
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - ``releases.rst``
   * - layout-8
     - 4c8a129
     - 900 MHz base to GDS, 3 sites of arbiter padding; arbiter region at the mean (FAIL)
     - +129.6 (flow's extraction); override stage 130.8
     - 0
     - not read
     - none at the end
     - 0 router violations
     - 12,759
     - ``releases.rst``
   * - eco-9
     - 4c8a129
     - 900 MHz revision on layout-8; arbiter region 57.1% against 54.0% (FAIL)
     - +25.6 (flow's extraction)
     - 0
     - -1.2 at FF before routing
     - none at the end
     - 0 router violations
     - 238 cells added
     - ``releases.rst``
   * - layout-9
     - 99a5b2d
     - 900 MHz base to GDS, 4 sites of arbiter padding; arbiter region 46.7% against 53.4%
     - +137.8 (flow's extraction); override stage 137.8
     - 0
     - +6.1 at FF
     - none at the end
     - 0 router violations
     - 12,681
     - ``releases.rst``
   * - eco-10
     - 99a5b2d
     - 900 MHz revision on layout-9; arbiter region 48.8% against 53.6%; override stage 48.2
     - +29.2 (flow's extraction)
     - 0
     - +6.1 at FF
     - none at the end
     - 0 router violations
     - 243 cells added, 0 by repair
     - ``releases.rst``
   * - layout-spare-3
     - 4c8a129, equal DEF at 99a5b2d
     - 1.0 GHz spare base to GDS; arbiter region 48.2% against 53.9%
     - +125.0 (flow's extraction); override stage 126.2
     - 0
     - +6.1 at FF
     - none at the end
     - 0 router violations
     - 12,771
     - ``releases.rst``
   * - eco-spare-5
     - 4c8a129, equal DEF at 99a5b2d
     - 1.0 GHz revision on layout-spare-3; override stage 20.0
     - +20.0 (flow's extraction)
     - 0
     - +6.2 at FF
     - none at the end
     - 0 router violations
     - 285 cells added (31 by setup repair), 0 moved
     - ``releases.rst``
   * - metal-2
     - 4c8a129, equal DEF at 99a5b2d
     - merge-off revision in metal on layout-spare-3; override stage 44.7
     - +44.7 (flow's extraction)
     - 0
     - +6.1 at FF
     - none at the end
     - 0 router violations
     - 0 cells added, 15 spare gates and 1 spare flop used
     - ``releases.rst``
   * - judge-1 to judge-3
     - 99a5b2d
     - signoff run on layout-9, eco-10 and layout-spare-3: every check passed but the record, whose setup figures moved
     - +149.4, +56.3, +126.4
     - 0
     - +4.1, +4.2, +4.3 at FF
     - none
     - 0
     - TT power 46.21, 46.24, 51.41 mW
     - ``releases.rst``
   * - hold-3, hold-1ghz-2
     - 99a5b2d
     - hold-repair report of layout-9 and layout-spare-3 at FF
     - not read
     - not read
     - as the layouts
     - none
     - 0
     - 1,816 cells, 121.7 um2; 2,387 cells, 159.2 um2
     - ``releases.rst``
   * - grant-trace-6
     - 99a5b2d
     - make regress on layout-9 and eco-10: 352 of 352 runs
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - not read
     - ``releases.rst``
   * - grant-trace-7
     - 99a5b2d
     - 1.0 GHz regress on its own netlists: 45 of 55, the 10 failures all on the 300 s time-out
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - not read
     - ``releases.rst``
   * - grant-trace-8
     - 99a5b2d
     - grant-trace-7 again with a 1,200 s time-out: 55 of 55
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - not read
     - ``releases.rst``
   * - metal-regress-2
     - 99a5b2d
     - merge-off netlist against the base's: 22 of 22 runs, 11 traces equal
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - not read
     - ``releases.rst``
   * - ci-6
     - 09d0e78
     - .ci/run on a clean checkout: passed in 9 min 13 s
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - not read
     - ``releases.rst``
   * - judge-4, judge-5
     - 99a5b2d
     - signoff run on eco-spare-5 and metal-2 in the working build: stopped for memory; judge-4 had failed design, since that build lacked the revision's bench copy
     - not read
     - not read
     - not read
     - none
     - 0
     - not read
     - ``releases.rst``
   * - signoff-13
     - 09d0e78
     - clean-checkout make -j 2 signoff with --record: SIGNOFF PASS on all five, the two snoop-priority runs again after the out-of-memory killer stopped them
     - +149.4, +56.3, +126.4, +30.2, +58.2
     - 0
     - +4.1, +4.2, +4.3, +4.2, +4.3 at FF
     - none
     - 0
     - 243 and 285 cells added, 0 moved
     - ``releases.rst``
   * - release-19
     - f8e8ea2
     - signoff run --release on langur_d2h: SIGNOFF PASS, 29 checks, record 17 of 17
     - within the record
     - 0
     - within the record
     - none
     - 0
     - as signoff-13
     - ``releases.rst``
   * - release-20
     - f8e8ea2
     - signoff run --release on langur_d2h_1ghz: SIGNOFF PASS, 29 checks, record 17 of 17
     - within the record
     - 0
     - within the record
     - none
     - 0
     - as signoff-13
     - ``releases.rst``
   * - release-21
     - f8e8ea2
     - signoff run --release on langur_d2h_1ghz_metal: SIGNOFF PASS, 30 checks, record 17 of 17
     - within the record
     - 0
     - within the record
     - none
     - 0
     - as signoff-13
     - ``releases.rst``
   * - release-22
     - f8e8ea2
     - signoff run --release on langur_d2h_eco: SIGNOFF PASS, 30 checks, record 17 of 17
     - within the record
     - 0
     - within the record
     - none
     - 0
     - as signoff-13
     - ``releases.rst``
   * - release-23
     - f8e8ea2
     - signoff run --release on langur_d2h_1ghz_eco: SIGNOFF PASS, 30 checks, record 17 of 17
     - within the record
     - 0
     - within the record
     - none
     - 0
     - as signoff-13
     - ``releases.rst``
