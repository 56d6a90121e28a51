Releases
========

What each release holds, the ``make signoff`` run and the release runs that judged it, and the final
DEFs that it ships. The README keeps one table of releases; this record keeps how each came about.
The runs are rows of ``runs.rst``.

.. list-table::
   :header-rows: 1

   * - Release
     - Revision
     - Final DEF, SHA-256
   * - 1.0 and 1.0.1, 900 MHz
     - base
     - 36f491a96aac0de00efa394ffaef428010ed6c77a3ec233455085beec64c9c5a
   * - 1.0 and 1.0.1, 900 MHz
     - snoop priority
     - e5addbf8e6d26f3f741ddac90666bebfd408e5fcfd73feaeaec2f27c0a734699
   * - 1.1 and 1.2, 900 MHz
     - base
     - 8bfa9487a81eb17f1b8469cfa33cba773e21cab301923f04e913c8f2a49e6764
   * - 1.1 and 1.2, 900 MHz
     - snoop priority
     - b18cde2b1cf7f6d555bb59c1c877fa075dbc8efea9d6b5966635446b96e66d63
   * - 1.2, 1.0 GHz
     - base
     - 91351922d6c6c0e345a0eebcfe55a473e843c3af088ee7b4cb681584de515858
   * - 1.2, 1.0 GHz
     - snoop priority
     - b0d94bf414afe0b1cb7a88d71ab80134a067fa18b3eee230ead91ffd5590bb9a
   * - 1.3, 1.0 GHz
     - base, with spare cells
     - d5dd3f2d192eb6d257fca79d9efa892ae9c59a21ea50367f05d40a1aa28aa515
   * - 1.3, 1.0 GHz
     - snoop priority
     - 520d9193d74da3338b847842556d9317fcc4f9073127a83f7cb2ff698c386cb0
   * - 1.3, 1.0 GHz
     - merge off
     - 33e8717ee8863473c3361948a626759bddaeeb0e8e96b44726b8108e87bea33e
   * - 1.4, 900 MHz
     - base
     - 86a060e47e5bb29d9d07c677dee42c83649ffd4a091b66cb471fcfce842d94e6
   * - 1.4, 900 MHz
     - snoop priority
     - 0da1c38736e6b04020fc030a820e66ac1a268bc1c5d392c278e16309ed39288a
   * - 1.4, 1.0 GHz
     - base, with spare cells
     - 28a44c0946ed780bfcc5447fccf03548174acb8bb3f56b95081f83a3a2ff71e8
   * - 1.4, 1.0 GHz
     - snoop priority
     - 0630370bb3968b2e3386078dfa35e10f6822db506d92b6930b628fe408c271a9
   * - 1.4, 1.0 GHz
     - merge off
     - a7f3be9a54b3cd52745ab334b9bdf50d28167a47119e65a0d368fbaa056eacbc

Release 1.4
-----------

Release 1.4 is commit f8e8ea2: the code of 09d0e78, which signoff-13 ran, with the ``runs/signoff.csv``
that signoff-13 wrote. It mends two defects of the RTL, so every layout of both grades is made again
from the mended RTL by the same flow; the revisions are made on the new bases as before.

The two defects
~~~~~~~~~~~~~~~

A STATUS clear lost an event of its first core cycle. The clear mask is a ``clk_axil`` register and
stays high for two core cycles, and the sticky bits took ``(sticky & ~clear) | events`` in both, so
the second cycle cleared what an event had set in the first. The locked testbench's ``test=registers``
now puts a dropped response in each core cycle around a clear. On the previous RTL (9c86974) it
failed in sign-off's bench check (bench-pre-1)::

   FAIL  bench        14 of 15 items passed, 45 s
           fail run/test=registers: BENCH FAIL: registers: cycle 630: axil_rdata differs from the
           reference model: design 0, model 1

The core now clears only in the first cycle of the mask, against a copy of it one core cycle late
(``status_clear_q``, four flops, 4c8a129). Lock, design and bench then passed on the 900 MHz base,
its snoop-priority revision and the merge-off revision's patched RTL.

The RTL's concurrent assertions were disabled by the core reset alone, so they fired in shift mode,
where every clock gate is open and the state is scrambled by design. Each is now disabled while
``scan_en`` is 1 and until a core reset has acted, by a flag that only simulation sees. The shift
check (``make check-shift``, ``tb/shift/shift_check_tb.sv``) holds reads in the window and requests at
the heads, shifts with random scan data, applies both resets in four orders and then compares every
output with the reference model (shift-1):

============  ==========================================================================
RTL           Shift check
============  ==========================================================================
9c86974       FAIL: ``one_entry_per_line`` 243 times, first at the edge that ends the
              cycle in which ``scan_en`` rose; ``cand_onehot`` and ``merge_valid_entry`` follow
4c8a129       FAIL: ``cand_onehot`` once, after a core reset of one edge (shift 11, seeds
              1 to 14)
9543179       pass: 12 of 12 shifts, 198 requests completed, 0 failures, on the base RTL and
              on both revisions' patched RTL
============  ==========================================================================

The failure at 4c8a129 came from a reset that a single edge samples. That edge loads the reset
values and ends the reset, so the flag cleared at it while the edge's check still read the scrambled
state; the flag now clears one edge later (9543179). The synthesized logic is that of 4c8a129.

The layouts
~~~~~~~~~~~

The 900 MHz base of the mended RTL (layout-8) placed its arbiter region at the average density, and
the floorplan check failed on it, as on its revision (eco-9), whose new cells pulled the region west::

   FAIL arbiter: arbiter region (150,59 to 180,122 um) is 53.9% full, not below the average 53.9%
   FAIL arbiter: arbiter region (144,59 to 180,122 um) is 57.1% full, not below the average 54.0%

Both are the causes that the 1.0 GHz grade met in release 1.2, so its two settings now serve both
grades: four sites of padding on each side of every arbiter cell, and the revision's new cells
started inside the base's arbiter region (99a5b2d). The 1.0 GHz layouts did not change with this, and
their final DEFs are equal before and after it.

=========================  ===================  ===================  ====================
900 MHz base               layout-8, 3 sites    layout-9, 4 sites    limit
=========================  ===================  ===================  ====================
Arbiter region             53.9% (53.9% mean)   46.7% (53.4% mean)   below the mean
Setup at post-route, SS    +129.6 ps            +137.8 ps            0
Override stage, routed     130.8 ps             137.8 ps             110 ps
Revision's arbiter region  57.1% (54.0% mean)   48.8% (53.6% mean)   below the mean
=========================  ===================  ===================  ====================

The revisions' moved-cells goals count 2% of the new bases' placed instances, taps and macros left
out: 1,185 of 59,278 at 900 MHz and 1,236 of 61,814 at 1.0 GHz (09d0e78). The merge-off revision maps
its patch onto the new 1.0 GHz base as before: 21 base pins are cut, 15 spare gates are used, and
MERGE_OFF is ``spare_69_dff_0``. 358 endpoints of its fan-out never differed in the patterns, as in
release 1.3.

One sign-off of all five (signoff-13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of 09d0e78 with an empty build folder, one ``make -j 2 signoff
SIGNOFF_FLAGS="-j 7 --record"`` rebuilt every layout to GDS, ran the project's own checks on all five
final layouts and started the sign-off command on the five configurations (06:54 to 08:51 UTC). Every
final DEF equals that of the run named in the targets table. The own checks passed: the floorplan and
scan check on all five (0 failures), the scan flush of all 8 chains, the four-state reset and the
shift check on every final netlist, the shift check on the RTL of all three revisions, the SLVT share
(3.5%, 3.6%, 17.5%, 17.7% and 17.5%), the unchanged macros, pins, outline and grid of every revision
with their spoiled case, and the merge-off revision's mask report (only M1 to M7 and V1 to V6 differ).

The kernel's out-of-memory killer stopped both snoop-priority runs between 07:21 and 07:28 UTC, while
two sign-off runs of the working build and the grant-trace regression shared the machine's 47 GB.
The make therefore failed. Both ran again alone in the same checkout with the same command line
(``signoff run CONFIG -j 7 --record``); the 900 MHz one was killed once more at 08:21, beside two
other sign-off runs, and its third run used ``-j 3``. The verdicts::

   SIGNOFF PASS langur_d2h: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS langur_d2h_1ghz_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS langur_d2h_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS langur_d2h_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS langur_d2h_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable under ``--record``, which wrote the rows of ``runs/signoff.csv``.
Against release 1.3's rows, the sign-off runs of the working build at 99a5b2d (judge-1 to judge-3)
had failed only the record check, on setup slack (900 MHz base +149.4 against +119.4 ps, revision
+56.3 against +87.5 ps, 1.0 GHz base +126.4 against +96.1 ps) and on the 1.0 GHz base's wire length.

Release runs (release-19 to release-23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a clean checkout of f8e8ea2 whose build folder is signoff-13's, ``signoff run --release`` ran on
each configuration with its own output folder, three and then two side by side to stay clear of the
out-of-memory killer.

=============  ============================  =======  ==========  ===================================
Run            Configuration                 Threads  Start UTC   Minutes, verdict
=============  ============================  =======  ==========  ===================================
release-19     ``langur_d2h``                4        09:39:16    28, SIGNOFF PASS, 29 passed
release-20     ``langur_d2h_1ghz``           4        09:39:16    38, SIGNOFF PASS, 29 passed
release-21     ``langur_d2h_1ghz_metal``     4        09:39:16    31, SIGNOFF PASS, 30 passed
release-22     ``langur_d2h_eco``            6        10:33       30, SIGNOFF PASS, 30 passed
release-23     ``langur_d2h_1ghz_eco``       6        10:33       40, SIGNOFF PASS, 30 passed
=============  ============================  =======  ==========  ===================================

Every run's record check passed 17 of 17 items against ``runs/signoff.csv``. Release 1.4's five
configurations are therefore all signed off in release mode at f8e8ea2.

Grant trace and CI
~~~~~~~~~~~~~~~~~~

``make regress`` passed on the 900 MHz layouts (grant-trace-6, 99a5b2d): 352 of 352 runs, every
trace equal to the model's, and the two revisions' traces equal wherever the priority did not act.
``make regress`` reads the 900 MHz netlists whatever the grade, so the 1.0 GHz run named its own
(``REGRESS_BASE_NETLIST``, ``REGRESS_ECO_NETLIST``) and ran 10 random and 1 workload seed on the RTL,
whose traces are those of the 900 MHz run. Its first try (grant-trace-7) failed 10 of its 22 netlist
runs, every one on the 300 s time-out, beside the sign-off runs and CI; with a time-out of 1,200 s
all 55 runs passed and all five comparisons with them (grant-trace-8). ``make GRADE=1ghz
metal-regress`` then passed 22 of 22 runs, the merge-off netlist's trace equal to the base's in all
11 (metal-regress-2).

CI passed on a clean checkout of 09d0e78 in 9 minutes 13 seconds beside signoff-13 (ci-6).

Release 1.3
-----------

Release 1.3 is commit d640b31: the code of 97c9be4, which signoff-12 ran, with the ``runs/signoff.csv``
that signoff-12 wrote. Later commits add only documents and run records. It keeps the 900 MHz grade
as released, puts 70 spare-cell clusters into the 1.0 GHz base, makes the snoop-priority revision
again on that base, and adds the merge-off revision as a metal-only ECO on it
(``spare_base.rst``).

One sign-off of all five (signoff-12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of 97c9be4 with an empty build folder, one ``make -j 2 signoff
SIGNOFF_FLAGS="-j 7 --record"`` rebuilt every layout to GDS, ran the project's own checks on all five
final layouts and ran the sign-off command on the five configurations, in 78 minutes. The 900 MHz
final DEFs equal release 1.1's by SHA-256. The own checks: the floorplan and scan check on both bases
(0 failures, with the spare list on the 1.0 GHz one) and on the revisions, the spoiled chain files
rejected, the scan flush of all 8 chains on every final netlist, the four-state reset of each, the
SLVT share (12.3%, 12.5%, 16.6%, 16.8% and 16.6%), the unchanged macros, pins, outline and grid of
every revision with their spoiled case, and the merge-off revision's mask report (only M1 to M7 and
V1 to V6 differ). The verdicts::

   SIGNOFF PASS langur_d2h_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS langur_d2h_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS langur_d2h: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS langur_d2h_1ghz_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS langur_d2h_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable under ``--record``, which wrote the 75 rows of ``runs/signoff.csv``:
the 900 MHz rows are those of release 1.2 again; the 1.0 GHz base's exceptions fell from 6 to 4 and
its excepted endpoints from 12 to 8, since its constraints bound the raw resets once; the merge-off
revision's rows are new. An earlier whole run at 3d04b68 (signoff-11) had failed the snoop-priority
revision on the spare base on scan-enable slew, fixed in 97c9be4 (``spare_base.rst``).

Release runs (release-13 to release-17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a clean checkout of d640b31 whose build folder is signoff-12's, ``signoff run --release -j 3`` ran
on each of the five configurations side by side, each with its own output folder.

The five started at 22:24:47 UTC. After 3.5 minutes the kernel's out-of-memory killer stopped
release-14 (``langur_d2h_eco``, 7.4 GB resident, with five runs side by side on 47 GB), so that
configuration ran again alone as release-18 once two of the others had ended.

=============  ============================  =======  ==========  ===================================
Run            Configuration                 Threads  Start UTC   Minutes, verdict
=============  ============================  =======  ==========  ===================================
release-13     ``langur_d2h``                3        22:24:47    45, SIGNOFF PASS, 29 passed
release-14     ``langur_d2h_eco``            3        22:24:47    3.5, killed (out of memory)
release-15     ``langur_d2h_1ghz``           3        22:24:47    47, SIGNOFF PASS, 29 passed
release-16     ``langur_d2h_1ghz_eco``       3        22:24:47    49, SIGNOFF PASS, 30 passed
release-17     ``langur_d2h_1ghz_metal``     3        22:24:47    44, SIGNOFF PASS, 30 passed
release-18     ``langur_d2h_eco``            6        23:10:40    20, SIGNOFF PASS, 30 passed
=============  ============================  =======  ==========  ===================================

Every run's record check passed 17 of 17 items against ``runs/signoff.csv``, and the revisions'
frozen checks 8 of 8 (snoop priority) and 9 of 9 (merge off). Release 1.3's configurations are
therefore all signed off in release mode at d640b31.

Release 1.2
-----------

Release 1.2 is commit 1bf0f27: the code and ``runs/signoff.csv`` that signoff-10 and the release runs
judged. Later commits add only documents and run records. It keeps the 900 MHz grade's layouts of
release 1.1 and adds the 1.0 GHz grade of both revisions.

One sign-off of all four (signoff-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of 1bf0f27 with an empty build folder (the specification's locked files beside it for the lock
check), one ``make -j 2 signoff`` rebuilt both revisions of both grades to GDS, ran the project's own
checks on all four final layouts and ran the sign-off command on the four configurations. It took 135
minutes: the four layouts and the own checks 21 minutes, then the 900 MHz configurations (revision 41
minutes, base 44) beside the 1.0 GHz ones (revision 61, base 52). Each configuration ran with ``-j 8``,
so the two grades side by side asked for 16 threads of the machine's 15 cores. The thread counts of the
layout stages are pinned (8), as in every earlier run.

Two commits made ``make -j 2 signoff`` possible, and neither changes a layout stage's input:

- 85f9722: the 1.0 GHz grade's make waits only for the 900 MHz floorplan, whose pins it copies, and
  the macros' power views, not for the whole 900 MHz sign-off; each make writes its own new stamp
  before comparing it; and the scan flush and reset simulation of each netlist work in a folder named
  after the netlist's path, since the four final netlists are all called ``final.v``.
- 1bf0f27: the post-route stage's parasitics got a rule. The first start of the run, at 85f9722,
  stopped after 3 minutes: the 1.0 GHz revision's carried logic reads the routed base's parasitics
  for its measured arrivals, and with two jobs make looked for that file before the base was routed
  (``No rule to make target 'build/1ghz/pnr/post_route.spef'``). A dry run of ``make -j 2 signoff``
  on an empty build folder shows that error before the rule and none after it.

The project's own checks passed on all four final layouts: the floorplan and scan check with the
final chain file (0 failures) and, on the bases, a spoiled chain file (rejected), the scan flush of all 8 chains
(0 failures), the four-state reset simulation of the RTL and of each netlist (13 control ports, 0
unknown), the SLVT share (12.3% and 12.5% at 900 MHz, 15.6% and 15.7% at 1.0 GHz), the clock report
of both bases (0 failures), and the revisions' unchanged-macro check with its spoiled case. The verdicts::

   SIGNOFF PASS langur_d2h_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS langur_d2h_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS langur_d2h: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS langur_d2h_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each record check passed 17 of 17 items against ``runs/signoff.csv``. Every final DEF equals its
recorded hash by SHA-256: the 900 MHz ones release 1.1's (signoff-7), the 1.0 GHz ones those of
signoff-8 and signoff-9. Every figure of each report equals the one in that earlier run's report,
the 15 recorded in ``runs/signoff.csv`` among them; only the RTL simulation's wall time
(``rtl_simulation_s``, not recorded) differs. No figure was written again, and since no 1.0 GHz DEF
changed, the grant-trace regression was not run again (grant-trace-4 and grant-trace-5 stand). The
hand-off views, the CI and ``make regress`` were not run in this checkout.

Release runs (release-9 to release-12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 1bf0f27: its code and ``runs/signoff.csv`` are those that signoff-10 ran.
In a second clean checkout at 1bf0f27, with nothing uncommitted, ``signoff run --release`` ran on
each configuration with the layouts of signoff-10, each with its own output folder, so that
signoff-10's reports stayed. The two 900 MHz runs started when signoff-10 was in its last 22
minutes, the two 1.0 GHz runs when it had ended; all four ran side by side for 30 minutes.

=============  ============================  =======  ==========  ========
Run            Configuration                 Threads  Start UTC   Minutes
=============  ============================  =======  ==========  ========
release-9      ``langur_d2h``                4        06:22:27    57
release-10     ``langur_d2h_eco``            4        06:22:27    55
release-11     ``langur_d2h_1ghz``           4        06:47:46    65
release-12     ``langur_d2h_1ghz_eco``       3        06:47:46    110
=============  ============================  =======  ==========  ========

The verdict lines, cut after the count of passed checks::

   SIGNOFF PASS langur_d2h: 29 passed
   SIGNOFF PASS langur_d2h_eco: 30 passed
   SIGNOFF PASS langur_d2h_1ghz: 29 passed
   SIGNOFF PASS langur_d2h_1ghz_eco: 30 passed

The reports of release-9 and release-10 were read: release mode on, no check left unrun, record 17
of 17, and on the revision the frozen check 8 of 8. Of release-11 and release-12 the verdict lines
were read. The runs' folders were not kept: the machine they ran on was replaced before this record
was written, so their reports can no longer be read again; a new ``make signoff`` at 1bf0f27
followed by the same four commands remakes them.

How the 1.0 GHz grade closed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a 1.0 GHz speed grade of both revisions, made from the frozen RTL and the ``eco/``
patch, and keeps the 900 MHz grade as released: from a clean checkout of a7748e8 with an empty build
folder, ``make gds eco-gds`` rebuilt both 900 MHz layouts in 13 minutes, and both final DEFs equal
release 1.1's (rebuild-4). The 1.0 GHz abstract has release 1.1's pins, pin order, pin shapes and
outline (``make GRADE=1ghz handoff-compare`` on the views of handoff-6). The runs are in
``speed_grade.rst``.

- Release 1.1's layout timed at 1.0 ns with its own parasitics (starting-1) kept +36.4 ps, and only
  the override stage fell short of its 80 ps: 201 endpoints, worst 36.4 ps. Its worst paths start at
  the cache port's response register, not at a loop register, and the loop's cells on them were
  already SLVT, so the SLVT estimate left the worst path where it was.
- The grade is synthesized at 1.0 ns, the loop's cells go to SLVT after placement, and the repairs
  before and after the tree time the override stage with a 110 ps reserve, which the stage is then
  judged against at 80 ps. The arbiter keeps 4 sites of padding. A placement group for the arbiter,
  the head stages' output registers and the grant register cost the stage 26 to 33 ps at placement
  and was dropped. No clock is scheduled for the stage.
- The revision's carried logic is synthesized against arrivals measured on the routed base, and its
  new cells start inside the base's arbiter region. The 900 MHz revision keeps its fixed arrivals and
  placement, as signed off.
- Chains by gate and leaf, macro clocks by query, one delay cell an input and the post-route hold
  repair to 6 ps at FF are reused unchanged. The tree gave the queue macros leads of 20 to 55 ps at
  FF against needs of 31 to 45 ps; the macro inputs keep 647 hold cells.
- Each 1.0 GHz revision was first signed off on its own: the base with ``signoff run --record`` in a
  clean checkout of 72eaaf1 (signoff-8, 28 checks passed), after that checkout's ``make`` stopped at
  the revision's floorplan check, which 4dc7ea2 fixed; the revision with ``make GRADE=1ghz signoff``
  limited to its configuration in a clean checkout of 4dc7ea2 (signoff-9, 29 checks passed), which
  rebuilt both revisions and ran the project's own checks on both.
- CI adds the 1.0 GHz base and passes in 9 minutes 15 seconds on a clean checkout of 96f5acd (ci-4;
  10 minutes 51 seconds at 72eaaf1 beside a layout run, ci-3).

Release 1.1
-----------

Release 1.1 is commit c85c3a3, the code of 27f4f94 with the figures of signoff-7 recorded in
``runs/signoff.csv``; later commits of that release add only documents, run records and the abstract
comparison of the hand-off (``scripts/lef_pins_compare.py``). It keeps the RTL (51af1fd for the base,
the ``eco/`` patch for the revision), the testbench, the outline, the pins and their order, the macro
placement and orientation, the power grid and the 8 scan ports of release 1.0.1, and recovers the
base's hold-repair area (``hold_repair.rst``):

- The chains are stitched again after the clock tree, gate by gate and leaf by leaf, with the
  arbiter's ungated leaves shared out over the core chains, and each stitch keeps its own chain
  file. The floorplan and scan check reads the final layout with the final chain file.
- Each macro's clock is taken, by timing query, from the tree net that puts it ahead of the
  registers that write it, as far as every path into it keeps 110 ps at SS.
- Each input short of hold gets one delay cell of the size it needs.
- Hold repair aims 6 ps above zero before routing and again on the extracted routed base, and pads
  no endpoint that already meets the margin.
- The revision is made again on the new routed base: each new flop on a shortest chain beside a flop
  of its own leaf, its own hold pass with base cells locked, and a moved-cells limit of 2% of the
  new base.
- CI runs its parts side by side (ci-1, ci-2).

A whole ``make signoff`` from a clean checkout of 27f4f94 with an empty build folder (signoff-7, 103
minutes) rebuilt both revisions to GDS, ran the project's own checks on both, and gave SIGNOFF PASS on
the base (28 checks passed) and on the revision (29). It ran with ``--record``, so its record check
wrote the figures to ``runs/signoff.csv`` instead of comparing them. In the same checkout the
grant-trace regression passed on both final netlists (grant-trace-4, 352 of 352 runs), the hand-off
views of both revisions were built and checked (handoff-5), and ``signoff run --release`` passed on
both configurations at c85c3a3: release-7 (base, 29 checks, record 17 of 17) and release-8 (revision,
30 checks, record 17 of 17). CI passed on a clean checkout of 27f4f94 in 6 minutes 12 seconds, beside
signoff-7 (ci-2).

Release 1.0.1
-------------

Release 1.0.1 is commit 23b498d. It carries the layouts, constraints, RTL and ECO scripts of release
1.0 unchanged; since 52bfb69 only the testbench, the grant-trace regression, the run records and the
recorded power of ``runs/signoff.csv`` (renewed in record-1 after the workload's stimulus changed)
have changed. The testbench's drain now ends on progress, each random value is drawn in a statement of
its own, and the bench's engines wait for a free tag, which cleared the 49 failed runs of
grant-trace-1.

From a clean checkout of 23b498d with an empty build folder, one whole ``make signoff`` (signoff-6)
gave SIGNOFF PASS on both revisions (29 and 30 checks passed), and the project's own checks passed on
both (floorplan, scan flush of all 8 chains, four-state reset simulation with 0 unknown, SLVT 2.4% and
2.6%). Both final DEFs equal those of signoff-5. In the same checkout the grant-trace regression passed
(grant-trace-3, 352 of 352 runs), and ``signoff run --release`` passed on both configurations
(release-5, release-6). CI passed on a clean checkout of 23b498d in 26 minutes. A clean checkout of
23b498d with an empty build folder later rebuilt both layouts (``make gds eco-gds``, rebuild-2, 9
minutes) to the same DEFs.

Release 1.0
-----------

Release 1.0 is commit 52bfb69. A clean checkout of 818690b gave SIGNOFF PASS on both revisions in one
whole ``make signoff`` (signoff-5, 29 and 30 checks passed). The same checkout, advanced to 52bfb69
with a clean working tree, then passed ``signoff run --release`` on the layouts of that run (release-3,
release-4), with figures within 2% of the record; ``signoff/pending`` was empty. Besides documents,
52bfb69 adds only the revision level's unit bench and its make rules, which sign-off does not read.
The earlier release runs release-1 and release-2 (commit 08c5c7e) judged layouts with the same DEFs
(``eco.rst``). A clean checkout of 52bfb69 with an empty build folder later rebuilt both layouts
(``make gds eco-gds``, rebuild-1, 9 minutes) to the DEFs of signoff-5 and signoff-6.
