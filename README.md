# Langur-D2H

Langur-D2H is the device-to-host request admission and fairness unit of a 16-engine CXL Type-1
accelerator. It takes line requests from 16 engines through one 64-entry queue each, grants one
request per cycle to the oldest eligible head under programmable weights and a starvation limit,
merges reads to lines already in flight in a 19-entry window, and issues the rest to the cache port
under request and data credits. Host completions fan out to every merged engine in one cycle. It is one
flat ASAP7 block at 900 MHz with 20 register-file macros and an AXI4-Lite register port at 450 MHz.

![Routed layout](doc/layout.png)

The picture is the routed design (run route-19): engine queues in two west columns and a south row,
the merge window's tag macros near the cache port on the east edge, signals on M2 to M7.

## Revisions

Two revisions ship, alike at the ports, pins, outline and power grid (see
[doc/integration.rst](doc/integration.rst)):

- **Base**: the frozen RTL (commit 51af1fd) through the whole layout flow, in `build/pnr/`.
- **Snoop priority**: after a host snoop blocks merging on a line, the lowest-numbered engine whose
  head reads that line wins the next grant, once, ahead of age order
  ([eco/snoop_priority.rst](eco/snoop_priority.rst)). It is made as an ECO on the base's routed
  database by the scripted stages of `eco/layout.mk`, in `build/eco/pnr/`: 274 cells added, none
  moved, the wires of 203 nets routed again, and 529 nets whose routes changed by sign-off's count
  ([runs/eco.rst](runs/eco.rst)).

## Targets and results

Both revisions are signed off. A whole `make signoff` from a clean checkout of release 1.0.1
(commit 23b498d, run signoff-6) rebuilt both revisions to GDS, ran the project's own checks on both
final netlists and layouts, and gave SIGNOFF PASS on the base (29 checks passed) and on the revision
(30). Its figures (slack, power, area, cells, bench rate) equal the recorded rows in
`runs/signoff.csv`, and its final DEFs are byte for byte those of run signoff-5 and of the runs
named in the table: signoff-3 (base, commit c447b92) and signoff-4 (revision, commit 623e387, after
the name fix of 1de20f2 described in [runs/eco.rst](runs/eco.rst)).

| Target | Limit | Base | Snoop priority |
|---|---|---|---|
| Core clock, setup | 900 MHz at SS with 5% OCV and 33 ps uncertainty | +150.5 ps (func), +1,058.8 ps (shift); signoff-3, c447b92 | +77.1 ps (func), +1,058.8 ps (shift); signoff-4, 623e387 |
| Hold | no negative slack at SS and FF | +5.8 ps at FF; signoff-3 | +5.8 ps at FF; signoff-4 |
| Override stage reserve | 110 ps at SS in the base; the revision must fit in it | 138.3 ps routed; route-19, 0a90011 | 65.7 ps routed, so the change used at most 80.4 ps of it (pools group); eco-8, cba40b1 |
| Line request rate | 900 M/s | 900.09 M/s; signoff-3 | 900.09 M/s; signoff-4 |
| Request latency | at most 8 cycles | 5 cycles; signoff-3 | 5 cycles; signoff-4 |
| Port budgets, port register skew | locked limits | met, 11.2 ps; signoff-3 | met, 11.2 ps; signoff-4 |
| Static IR drop | 2% per rail | 1.20% VDD, 1.09% VSS (estimate); signoff-3 | 1.20% VDD, 1.09% VSS (estimate); signoff-4 |
| SLVT share | at most 25% of cells | 2.4%; route-19 | 2.6%; eco-8 |
| Cells | about 48,000 | 48,770 logic cells; synth-19, 607faef | 274 added (limit 300), 0 moved (limit 1,300), 529 nets rerouted; signoff-4 |
| Outline | 24,250 to 24,500 um2 die | 24,497 um2 (184.41 x 132.84 um), 56.6% utilization; signoff-3 | the same outline, 56.8%; signoff-4 |
| DRC and LVS | no error beyond a stock block's | pass; signoff-3 | pass, 0 router violations; signoff-4 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5%, 98.4%; 30 of 30, 20 of 20; bench-checks-1, 3a13216 | 99.5%, 99.2%; 30 of 30, 20 of 20; bench-checks-1 |
| Grant trace against the model | every cycle of the sustained workload and of every random run | 110 of 110 RTL runs and 11 of 11 netlist runs pass, no mismatch in 1.42 M grants; grant-trace-3, 23b498d | 110 of 110 RTL runs and 11 of 11 netlist runs pass, no mismatch in 1.42 M grants; grant-trace-3 |
| Power at TT on the workload (no limit) | | 46.33 mW, 36.07 mW of it the macros' specified figures; bench-checks-1 | 46.36 mW; bench-checks-1 |

The equivalence of the revision's final netlist with its resynthesized RTL, and with the RTL, is
proved by the sign-off command's equiv and rtl checks.

Open items: none, and `signoff/pending` is empty. In run grant-trace-3 every run of the grant-trace
regression passed: 100 random and 10 workload seeds on the RTL of the base, of the revision and of
the revision with its rule held off, and random seeds 1 to 10 and workload seed 1 on both final
netlists of signoff-6, whose traces equal the RTL's in every cycle
([runs/grant_trace.rst](runs/grant_trace.rst)). The 49 drain time-outs of grant-trace-1 were a
fault of the testbench, whose drain now ends on progress (first run clean in grant-trace-2).

Known weaknesses and later work:

- Hold repair area (finding F-2, run hold-1, [runs/hold_repair.rst](runs/hold_repair.rst)): 7,026 of
  the base's 65,038 cells (484 um2, about 3% of the logic's power, estimate) come from hold repair
  with a 10 ps margin; 2,530 sit on shift links between chain neighbours under different clock gates.
  A 5 ps margin with chains ordered by clock gate and leaf would need about 3,700 (estimate). This is
  area and power to recover after release; the base is not reworked, since the ECO starts from it.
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
  caught only by the drain's bound from its backlog, which was at least 2.5 times the longest drain
  in grant-trace-2 and grant-trace-3.

Records of each run are in [runs/](runs/runs.rst).

## Release 1.0.1

Release 1.0.1 is commit 23b498d; later commits change only documents and run records. It carries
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

## Release 1.0 (previous)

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

Each revision hands off, from its signed-off layout (`make handoff`, `make handoff-eco`; see
[doc/integration.rst](doc/integration.rst)): the GDS that sign-off judged, a LEF abstract with the
M8 and M9 supply straps as pins (1,545 pins, 184.41 x 132.84 um, both revisions), Liberty models at
SS, TT and FF, the netlist with and without physical cells, SPEF at maximum and minimum RC, and the
SDC of the func and shift modes. None of these is committed; `make handoff-check` times the models
against the block's port budgets (runs handoff-1 and handoff-2, repeated from the clean checkout as
handoff-3 with identical views, [runs/handoff.rst](runs/handoff.rst)).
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
run on the placed DEF. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make detail-place`, `make gds` | the layout flow through detailed placement, or to the GDS, into `build/pnr/` |
| `make loop-report`, `loop-report-routed` | setup slack through the grant loop's override stage by endpoint group |
| `make check-scan`, `check-reset`, `check-slvt` | scan flush of every chain, four-state reset simulation, SLVT share |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |
| `make unit` | the unit benches |
| `make eco-unit`, `eco-unit-mutants` | the snoop-priority level's unit bench at window depths 19 and 32, and five hand mutants of the level that must each fail it |
| `make eco-trial` | trial synthesis of the snoop-priority change against the base (the plan's estimate) |
| `make eco-gds` | the snoop-priority revision as an ECO on the routed base, to GDS, into `build/eco/pnr/` |
| `make eco-checks`, `eco-loop-report` | the project's own checks on the revision, and its override-stage slack |
| `make regress`, `regress-ci` | the grant-trace regression over 100 random and 10 workload seeds on both revisions and 10 random and 1 workload seed on both final netlists, or 5 RTL runs each for CI |
| `make regress-cases`, `drain-cases` | spoiled traces that the comparison must reject, and spoiled hosts that the testbench's drain must catch |
| `make handoff`, `handoff-eco` | the hand-off views of either revision, once it is signed off; `handoff-check` times them |
| `make signoff` | both revisions to GDS, the project's own checks on both and both sign-off configurations (100 minutes in run signoff-6, 26 of them beside a CI run) |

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
