# Langur-D2H

Langur-D2H is the device-to-host request admission and fairness unit of a 16-engine CXL Type-1
accelerator. It takes line requests from 16 engines through one 64-entry queue each, grants one
request per cycle to the oldest eligible head under programmable weights and a starvation limit,
merges reads to lines already in flight in a 19-entry window, and issues the rest to the cache port
under request and data credits. Host completions fan out to every merged engine in one cycle. It is one
flat ASAP7 block with 20 register-file macros and an AXI4-Lite register port at half the core clock,
built in two speed grades from the same RTL: 900 MHz and 1.0 GHz.

![Routed layout](doc/layout.png)

The picture is the routed base of the 1.0 GHz grade (layout-1ghz-3, commit 68bb31c): engine queues
in two west columns and a south row, the merge window's tag macros near the cache port on the east
edge, signals on M2 to M7. The 900 MHz grade has the same floorplan, pins and grid.

## Revisions

Two revisions ship in each speed grade, alike at the ports, pins, outline and power grid (see
[doc/integration.rst](doc/integration.rst)):

- **Base**: the frozen RTL (commit 51af1fd) through the whole layout flow, in `build/pnr/` (900 MHz)
  and `build/1ghz/pnr/` (1.0 GHz).
- **Snoop priority**: after a host snoop blocks merging on a line, the lowest-numbered engine whose
  head reads that line wins the next grant, once, ahead of age order
  ([eco/snoop_priority.rst](eco/snoop_priority.rst)). It is made as an ECO on the grade's routed base
  by the scripted stages of `eco/layout.mk`, in `build/eco/pnr/` and `build/1ghz/eco/pnr/`. At 900 MHz
  it adds 264 cells and moves none, routes the wires of 207 nets again, and changes the routes of 502
  nets by sign-off's count ([runs/eco.rst](runs/eco.rst)).

`make TARGET` builds the 900 MHz grade and `make GRADE=1ghz TARGET` the 1.0 GHz grade, from the grade's
own constraints (`constraints/1ghz/`), flow settings (`flow/settings_1ghz.tcl`, `flow/grade_1ghz.mk`),
design files and sign-off configurations (`signoff/langur_d2h_1ghz*.toml`).

## Release 1.2: the 1.0 GHz grade

Release 1.2 adds a 1.0 GHz speed grade of both revisions, made from the frozen RTL and the `eco/`
patch, and keeps the 900 MHz grade as released: from a clean checkout of a7748e8 with an empty build
folder, `make gds eco-gds` rebuilt both 900 MHz layouts in 13 minutes, and both final DEFs equal
release 1.1's by SHA-256 (run rebuild-4); no later commit changes a file that the layout stages read. The 1.0 GHz abstract has release 1.1's pins, pin order, pin
shapes and outline (`make GRADE=1ghz handoff-compare` on the views of run handoff-6).

Both revisions of the 1.0 GHz grade are signed off. The base passed `signoff run --record` in a clean
checkout of 72eaaf1 (signoff-8: SIGNOFF PASS, 28 checks passed), on a layout whose final DEF equals the
head's (layout-1ghz-3). The revision passed in a clean checkout of 4dc7ea2 with an empty build folder,
where `make GRADE=1ghz signoff`, limited to the revision's configuration, rebuilt both revisions to
GDS, ran the project's own checks on both and signed off the revision (signoff-9: SIGNOFF PASS, 29
checks passed). Both runs wrote their figures to `runs/signoff.csv`.

| Target | Limit | Base | Snoop priority |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS with 5% OCV and 33 ps uncertainty | +92.1 ps (func), +947.3 ps (shift); signoff-8 | +57.7 ps (func), +947.3 ps (shift); signoff-9 |
| Hold | no negative slack at SS and FF | +4.5 ps at FF, +19.4 ps at SS; signoff-8 | +4.5 ps at FF, +19.4 ps at SS; signoff-9 |
| Override stage | at least 80 ps at SS in the base, 10 ps elsewhere | 127.1 ps routed; layout-1ghz-3 (68bb31c); every path at least +92.1 ps in signoff-8 | 42.1 ps routed, so the change used at most 85.0 ps of it (weight counts); eco-1ghz-6 |
| Hold-repair cells | at most 3,000 cells and 210 um2 at FF | 2,098 cells, 141.5 um2; hold-1ghz-1 | no hold cell added |
| Line request rate | 1,000 M/s at the bench's 1.0 ns | 1,000 M/s; signoff-8 | 1,000 M/s; signoff-9 |
| Request latency | at most 8 cycles | 5 cycles; signoff-8 | 5 cycles; signoff-9 |
| Port budgets, port register skew | locked limits | met, 19.6 ps; signoff-8 | met, 19.6 ps; signoff-9 |
| Static IR drop | 2% per rail at 2.223 and 1.112 mW a macro | 1.22% (estimate); signoff-8 | 1.22% (estimate); signoff-9 |
| SLVT share | at most 24.5% of cells in the base, 25% in the revision | 15.6%; signoff-8's own check | 15.7%; signoff-9's own check |
| Cells | about 48,000 | 48,708 logic cells, 60,846 placed; signoff-8 | 257 added (limit 300), 0 moved (limit 1,216, 2% of the base), 517 nets rerouted; signoff-9 |
| Outline | 24,250 to 24,500 um2 die | 24,497 um2, 54.8% utilization; signoff-8 | the same outline, 54.9%; signoff-9 |
| DRC and LVS | no error beyond a stock block's | pass, 0 router violations; signoff-8 | pass, 0 router violations; signoff-9 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5%, 98.4%; 30 of 30, 20 of 20; signoff-8 | 99.5%, 99.2%; 30 of 30, 20 of 20; signoff-9 |
| Grant trace against the model | every cycle of the sustained workload and of every random run | 110 of 110 RTL runs and 11 of 11 netlist runs pass, no mismatch in 4.13 M grants over both revisions; grant-trace-5, a47ecf0 | 110 of 110 RTL runs and 11 of 11 netlist runs pass; grant-trace-5 |
| Power at TT on the workload | at most 51.8 mW | 51.50 mW, 40.09 mW of it the macros' figures; signoff-8, by group in power-1ghz-1 | 51.54 mW; signoff-9 |

How the grade closed ([runs/speed_grade.rst](runs/speed_grade.rst)):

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
  new cells start inside the base's arbiter region.
- Chains by gate and leaf, macro clocks by query, one delay cell an input and the post-route hold
  repair to 6 ps at FF are reused unchanged. The tree gave the queue macros leads of 20 to 55 ps at
  FF against needs of 31 to 45 ps; the macro inputs keep 647 hold cells.
- CI adds the 1.0 GHz base and passes in 9 minutes 15 seconds on a clean checkout of 96f5acd (ci-4;
  10 minutes 51 seconds at 72eaaf1 beside a layout run, ci-3).

Known weaknesses of the grade:

- The TT workload power of the base, 51.50 mW, is 0.3 mW under its bound.
- The 80 ps that the plan leaves the revision on the stage was not enough in practice: on a base
  repaired to 80 ps (layout-1ghz-2, 83.1 ps) the revision needed 91 cells of setup repair and 335 in
  all, over its 300. The base's repairs therefore aim at 110 ps, and on the released base the revision
  used up to 85.0 ps of the stage's 127.1 ps.
- The stage's worst paths run from the cache port's response register (`u_cache_port.rsp_q_id`),
  which the plan's reasoning for the stage did not name; scheduling that register's clock was not
  tried, because the plan keeps clock scheduling off the stage and the port-register skew bar holds
  that register.
- The ECO scripts gained two options that only the 1.0 GHz grade turns on (measured arrivals for the
  carried logic, new cells started in the arbiter region); the 900 MHz revision keeps its fixed
  arrivals and placement, as signed off.
- The duplicate finder still lists the detailed-route block of `eco/route.tcl` as a near copy of
  `route_in_detail` in `flow/common.tcl`; the release did not touch that script.
- The grade's sign-off ran with `make GRADE=1ghz signoff`, not with the 900 MHz grade in one `make
  signoff`, whose 900 MHz half is release 1.1's signoff-7 on layouts that rebuild-4 reproduces.

## 900 MHz grade: targets and results (release 1.1)

Both revisions of release 1.1 are signed off. A whole `make signoff` from a clean checkout of commit
27f4f94 with an empty build folder (run signoff-7) rebuilt both revisions to GDS, ran the project's
own checks on both final netlists and layouts, and gave SIGNOFF PASS on the base (28 checks passed)
and on the revision (29). It ran with `--record`, so its record check wrote the figures to
`runs/signoff.csv` (commit c85c3a3) instead of comparing them; the release runs below compared them.

| Target | Limit | Base | Snoop priority |
|---|---|---|---|
| Core clock, setup | 900 MHz at SS with 5% OCV and 33 ps uncertainty | +119.4 ps (func), +1,057.8 ps (shift); signoff-7, 27f4f94 | +87.5 ps (func), +1,057.8 ps (shift); signoff-7 |
| Hold | no negative slack at SS and FF | +4.1 ps at FF, +21.8 ps at SS; signoff-7 | +4.1 ps at FF, +20.9 ps at SS; signoff-7 |
| Override stage reserve | 110 ps at SS in the base; the revision must fit in it | 138.9 ps routed; layout-7, 27f4f94 | 68.3 ps routed, so the change used at most 70.6 ps of it (pools group); layout-7 |
| Hold-repair cells (release 1.1) | at most 3,000 cells and 210 um2 at FF | 2,130 cells, 149.0 um2 (7,026 and 484.3 in release 1.0.1); hold-2, 27f4f94 | no hold cell added |
| Line request rate | 900 M/s | 900.09 M/s; signoff-7 | 900.09 M/s; signoff-7 |
| Request latency | at most 8 cycles | 5 cycles; signoff-7 | 5 cycles; signoff-7 |
| Port budgets, port register skew | locked limits | met, 16.9 ps; signoff-7 | met, 16.8 ps; signoff-7 |
| Static IR drop | 2% per rail | 1.15% (estimate); signoff-7 | 1.15% (estimate); signoff-7 |
| SLVT share | at most 25% of cells | 12.3%; signoff-7 | 12.5%; signoff-7 |
| Cells | about 48,000 | 48,770 logic cells, 61,123 placed; signoff-7 | 264 added (limit 300), 0 moved (limit 1,222, 2% of the new base), 502 nets rerouted; signoff-7 |
| Outline | 24,250 to 24,500 um2 die | 24,497 um2 (184.41 x 132.84 um), 55.1% utilization; signoff-7 | the same outline, 55.2%; signoff-7 |
| DRC and LVS | no error beyond a stock block's | pass, 0 router violations; signoff-7 | pass, 0 router violations; signoff-7 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5%, 98.4%; 30 of 30, 20 of 20; signoff-7 | 99.5%, 99.2%; 30 of 30, 20 of 20; signoff-7 |
| Grant trace against the model | every cycle of the sustained workload and of every random run | 110 of 110 RTL runs and 11 of 11 netlist runs pass, no mismatch in 1.42 M grants; grant-trace-4, c85c3a3 | 110 of 110 RTL runs and 11 of 11 netlist runs pass, no mismatch in 1.42 M grants; grant-trace-4 |
| Power at TT on the workload | no higher than release 1.0.1's 46.33 mW | 46.14 mW, 36.07 mW of it the macros' specified figures; signoff-7, by group in power-after-1 | 46.17 mW; signoff-7 |

The equivalence of each final netlist with its synthesized netlist and with the RTL is proved by the
sign-off command's equiv and rtl checks. The hold-repair record, with its before-and-after table
and every layout that decided something, is [runs/hold_repair.rst](runs/hold_repair.rst).

Open items: none, and `signoff/pending` is empty.

Known weaknesses and later work:

- The macro clock schedule takes the arrival of a tree net within 40 um of each macro, so 10 of the
  16 queue macros ended less than 7 ps ahead of the mean register arrival, and the macro inputs
  still take 478 hold cells (hold-2). The inputs took 1,537 cells, more than the one delay cell a
  port that the model assumed.
- The SLVT share rose from 2.4% to 12.3% with the extra setup margin of the tree's repair; leakage
  is 0.13 mW of the workload's power.
- The post-route margin of 6 ps rests on the flow's own extraction, which reads up to 3.7 ps more
  hold near the margin than sign-off's minimum-RC extraction (extraction-1).
- The project's duplicate finder still lists the detailed-route block and the chain-file writer of
  `eco/route.tcl` and `eco/insert.tcl` as near copies of the procedures that release 1.1 added to
  `flow/common.tcl`; the ECO scripts were left as signed off.
- A hand mutant that drops the core reset of `snoop_armed` survives every run of the block's bench:
  after a reset no head can read an entry before an allocating grant, which disarms the priority, so
  the reset is not visible at the block's ports. The level's unit bench (`make eco-unit`) drives its
  inputs directly and kills it, with four other hand mutants (`make eco-unit-mutants`, run unit-1,
  [runs/eco.rst](runs/eco.rst)). The mutant that drops the reset of `armed_entry` is seen only by the
  unit bench's check of the registers against the revision's note, since the entry is loaded
  whenever the priority is armed.
- Slack and power on paths through the register-file macros rest on their typical-only Liberty, so
  those figures are estimates.
- The testbench's drain fails after 269 cycles without progress, a limit taken from its own longest
  response latency, credit delay and issue latency. A design stall shorter than that, repeated, is
  caught only by the drain's bound from its backlog.

Records of each run are in [runs/](runs/runs.rst).

## Release 1.1

Release 1.1 is commit c85c3a3, the code of 27f4f94 with the figures of signoff-7 recorded in
`runs/signoff.csv`; later commits add only documents, run records and the abstract comparison
of the hand-off (`scripts/lef_pins_compare.py`). It keeps the RTL (51af1fd for the base, the `eco/` patch for the
revision), the testbench, the outline, the pins and their order, the macro placement and
orientation, the power grid and the 8 scan ports of release 1.0.1, and recovers the base's
hold-repair area:

- The chains are stitched again after the clock tree, gate by gate and leaf by leaf, with the
  arbiter's ungated leaves shared out over the core chains, and each stitch keeps its own chain
  file. The floorplan and scan check reads the final layout with the final chain file.
- Each macro's clock is taken, by timing query, from the tree net that puts it ahead of the
  registers that write it, as far as every path into it keeps 110 ps at SS.
- Each input short of hold gets one delay cell of the size it needs.
- Hold repair aims 6 ps above zero before routing and again on the extracted routed base, and pads
  no endpoint that already meets the margin (a router option kept in [tools/](tools/README.rst)).
- The revision is made again on the new routed base: each new flop on a shortest chain beside a flop
  of its own leaf, its own hold pass with base cells locked, and a moved-cells limit of 2% of the
  new base.
- CI runs its parts side by side (ci-1, ci-2).

| Revision | Final DEF, SHA-256 (layout-7 and signoff-7) |
|---|---|
| Base | 8bfa9487a81eb17f1b8469cfa33cba773e21cab301923f04e913c8f2a49e6764 |
| Snoop priority | b18cde2b1cf7f6d555bb59c1c877fa075dbc8efea9d6b5966635446b96e66d63 |

In the clean checkout of signoff-7 the grant-trace regression passed on both final netlists
(grant-trace-4, 352 of 352 runs), the hand-off views of both revisions were built and checked
(handoff-5), and `signoff run --release` then ran on both configurations at c85c3a3:

| Revision | `make signoff` (27f4f94) | `signoff run --release` (c85c3a3) |
|---|---|---|
| Base | signoff-7: SIGNOFF PASS, 28 checks passed, record written | release-7: SIGNOFF PASS, 29 checks passed, record 17 of 17 |
| Snoop priority | signoff-7: SIGNOFF PASS, 29 checks passed, record written | release-8: SIGNOFF PASS, 30 checks passed, record 17 of 17 |

CI (`.ci/run`, with an empty HOME and `CI_JOBS=6`) passed on a clean checkout of 27f4f94 in 6 minutes
12 seconds, beside signoff-7 (run ci-2).

## Release 1.0.1 (previous)

Release 1.0.1 is commit 23b498d. It carries
the layouts, constraints, RTL and ECO scripts of release 1.0 unchanged; since 52bfb69 only the
testbench, the grant-trace regression, the run records and the recorded power of `runs/signoff.csv`
(renewed in run record-1 after the workload's stimulus changed) have changed. The testbench's drain now ends on progress, each random value is
drawn in a statement of its own, and the bench's engines wait for a free tag, which cleared the 49
failed runs of grant-trace-1.

From a clean checkout of 23b498d with an empty build folder, one whole `make signoff` (signoff-6)
gave SIGNOFF PASS on both revisions, and the project's own checks passed on both (floorplan, scan
flush of all 8 chains, four-state reset simulation with 0 unknown, SLVT 2.4% and 2.6%). Both final
DEFs equal those of signoff-5 by SHA-256, so the layouts are the released ones:

| Revision | Final DEF, SHA-256 (signoff-5 and signoff-6) |
|---|---|
| Base | 36f491a96aac0de00efa394ffaef428010ed6c77a3ec233455085beec64c9c5a |
| Snoop priority | e5addbf8e6d26f3f741ddac90666bebfd408e5fcfd73feaeaec2f27c0a734699 |

In the same checkout the grant-trace regression passed on those netlists (grant-trace-3, 352 of 352
runs), and then `signoff run --release` passed on both configurations:

| Revision | `make signoff` (23b498d) | `signoff run --release` (23b498d) |
|---|---|---|
| Base | signoff-6: SIGNOFF PASS, 29 checks passed | release-5: SIGNOFF PASS, 29 checks passed |
| Snoop priority | signoff-6: SIGNOFF PASS, 30 checks passed | release-6: SIGNOFF PASS, 30 checks passed |

CI (`.ci/run`, with an empty HOME) passed on a clean checkout of 23b498d in 26 minutes.

Release 1.0.1 still builds from its own commit: a clean checkout of 23b498d with an empty build
folder rebuilt both layouts (`make gds eco-gds`, run rebuild-2, 9 minutes), and both final DEFs
equal those of signoff-6 by SHA-256.

## Release 1.0

Release 1.0 is commit 52bfb69. A clean checkout of 818690b gave SIGNOFF PASS on both revisions in
one whole `make signoff` (signoff-5). The same checkout, advanced to 52bfb69 with a clean working
tree, then passed `signoff run --release`, which fails on any open item, on the layouts of that run.
`signoff/pending` was empty. Release 1.0 still builds from its own commit: a clean checkout of
52bfb69 with an empty build folder rebuilt both layouts (`make gds eco-gds`, run rebuild-1, 9
minutes), and both final DEFs equal those of signoff-5 and signoff-6 by SHA-256.

| Revision | `make signoff` (818690b) | `signoff run --release` (52bfb69) |
|---|---|---|
| Base | signoff-5: SIGNOFF PASS, 29 checks passed | release-3: SIGNOFF PASS, 29 checks passed, figures within 2% of the record |
| Snoop priority | signoff-5: SIGNOFF PASS, 30 checks passed | release-4: SIGNOFF PASS, 30 checks passed, figures within 2% of the record |

Besides documents, 52bfb69 adds only the revision level's unit bench and its make rules, which
sign-off does not read. The earlier release runs release-1 and release-2 (commit 08c5c7e) judged layouts with the same
DEFs ([runs/eco.rst](runs/eco.rst)).

## Hand-off

Each revision hands off, from its signed-off layout (`make handoff`, `make handoff-eco`; see
[doc/integration.rst](doc/integration.rst)): the GDS that sign-off judged, a LEF abstract with the
M8 and M9 supply straps as pins (1,545 pins, 184.41 x 132.84 um, both revisions), Liberty models at
SS, TT and FF, the netlist with and without physical cells, SPEF at maximum and minimum RC, and the
SDC of the func and shift modes. None of these is committed; `make handoff-check` times the models
against the block's port budgets. The views of release 1.1 were built from the layouts of
signoff-7 (run handoff-5): both abstracts have the pins, pin order, pin shapes and outline of release
1.0.1's (`scripts/lef_pins_compare.py` against the views of handoff-4), so integration is unchanged,
and the port check passed on both ([runs/handoff.rst](runs/handoff.rst)).
The 1.0 GHz views are built with `make GRADE=1ghz handoff` and `handoff-eco` into `build/1ghz/handoff/`
from the layouts of signoff-8 and signoff-9 (run handoff-6): the base's abstract equals release 1.1's
in its 1,545 pins, their order, direction and shapes, and its outline, and the port check passed at
SS, TT and FF on both revisions; the revision's abstract equals it too ([runs/speed_grade.rst](runs/speed_grade.rst)).
The grant-trace comparison of the two revisions is [runs/grant_trace.rst](runs/grant_trace.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make -j 8 --output-sync=target ci

The parts of `make ci` run side by side; a smaller machine takes a lower job count (`CI_JOBS` in
`.ci/run`).

It runs the sign-off command's lock, design, bench, mutant and coverage checks on the base, its lock,
design and bench checks on the snoop-priority revision, its level's unit bench, the grant-trace regression on a few seeds, the layout flow from synthesis
through detailed placement with the scan chains stitched, the floorplan and scan check with its spoiled
cases, the equivalence proof of the placed netlist against the RTL, and the sign-off command's early
run on the placed DEF. It then does the same for the 1.0 GHz grade's base: lock, design and bench checks,
the flow through detailed placement with the floorplan and scan check, the equivalence proof and the
early run. Other targets, each also with `GRADE=1ghz`:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make detail-place`, `make gds` | the layout flow through detailed placement, or to the GDS, into `build/pnr/` |
| `make post-route` | the routed base with its post-route hold repair on extracted parasitics |
| `make loop-report`, `loop-report-routed` | setup slack through the grant loop's override stage by endpoint group |
| `make check-scan`, `check-reset`, `check-slvt` | scan flush of every chain, four-state reset simulation, SLVT share |
| `make check-floorplan-final` | the floorplan and scan check on the final layout with the final chain file, and on a spoiled chain file that it must reject |
| `make check-clocks` | insertion delay, skew, port-register skew and clock pin slew of the final layout |
| `make power-groups` | the last sign-off run's TT workload power by group (clock network, registers, logic, hold-repair cells, macros) |
| `make hold-change` | the hold slack of every endpoint of base and revision, and the change between them, from the last sign-off runs' parasitics |
| `sta -no_init -exit scripts/hold_repair_report.tcl` | the hold-repair report: cells and area by cause, chain links by clock, and the model of other margins and orders (`HOLD_CORNER`, `HOLD_REPORT`) |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |
| `make unit` | the unit benches |
| `make eco-unit`, `eco-unit-mutants` | the snoop-priority level's unit bench at window depths 19 and 32, and five hand mutants of the level that must each fail it |
| `make eco-trial` | trial synthesis of the snoop-priority change against the base (the plan's estimate) |
| `make eco-gds` | the snoop-priority revision as an ECO on the routed base, to GDS, into `build/eco/pnr/` |
| `make eco-checks`, `eco-loop-report` | the project's own checks on the revision, and its override-stage slack |
| `make regress`, `regress-ci` | the grant-trace regression over 100 random and 10 workload seeds on both revisions and 10 random and 1 workload seed on both final netlists, or 5 RTL runs each for CI |
| `make regress-cases`, `drain-cases` | spoiled traces that the comparison must reject, and spoiled hosts that the testbench's drain must catch |
| `make handoff`, `handoff-eco` | the hand-off views of either revision, once it is signed off; `handoff-check` times them |
| `make signoff` | both revisions of both grades to GDS, the project's own checks on each and the four sign-off configurations, 900 MHz first (103 minutes for the 900 MHz grade in run signoff-7) |
| `make GRADE=1ghz starting-list` | the 900 MHz grade's routed base timed with the 1.0 GHz constraints, by endpoint class, and with the loop's cells at SLVT |
| `make GRADE=1ghz handoff-compare` | the 1.0 GHz abstract against the 900 MHz grade's: pins, order, shapes and outline |

`build/` is a link to a folder under `/var/cache`, made by hand (`ln -s /var/cache/langur/build build`).
A stage is redone when the content of its inputs changes.

## Tools

- `signoff`, the machine's sign-off command, judges the design. Only its SIGNOFF PASS counts as
  signed off.
- Synthesis, place and route, simulation and equivalence tools, with their versions and the steps that
  each runs, are described in [tools/README.rst](tools/README.rst).
- OpenROAD and OpenSTA (timing reports, pictures), Verilator (the bench), KLayout, rumur (Murphi models)
  and ImageMagick (the README picture).
- The ASAP7 kit and its OpenROAD platform, from `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and their covers
