# Langur-D2H

Langur-D2H is the device-to-host request admission and fairness unit of a 16-engine CXL Type-1
accelerator. It takes line requests from 16 engines through one 64-entry queue each, grants one
request per cycle to the oldest eligible head under programmable weights and a starvation limit,
merges reads to lines already in flight in a 19-entry window, and issues the rest to the cache port
under request and data credits. Host completions fan out to every merged engine in one cycle. It is one
flat ASAP7 block with 20 register-file macros and an AXI4-Lite register port at half the core clock.

It ships in two speed grades, 900 MHz and 1.0 GHz, built from one RTL, and in revisions alike at the
ports, pins, outline and power grid ([doc/integration.rst](doc/integration.rst)):

- **Base**: the RTL through the whole layout flow. The 1.0 GHz base carries 70 clusters of spare
  cells, one in each 18 x 18 um tile of the core.
- **Snoop priority**, in both grades: after a host snoop blocks merging on a line, the lowest-numbered
  engine whose head reads that line wins the next grant, once, ahead of age order
  ([eco/snoop_priority.rst](eco/snoop_priority.rst)). It is made as an ECO on the grade's routed base
  by the scripted stages of `eco/layout.mk`.
- **Merge off**, in the 1.0 GHz grade: DATA_RESERVE bit 8 turns read merging off
  ([eco/merge_off.rst](eco/merge_off.rst)). It is made in metal alone on the 1.0 GHz base's spare
  cells by the stages of `eco/metal.mk`, and its GDS differs from the base's only on M1 to M7 and V1 to V6.

![Routed layout](doc/layout.png)

The routed spare base of the 1.0 GHz grade (signoff-13, commit 09d0e78): engine queues in two west columns and a south row, the merge window's tag macros near the
cache port on the east edge, signals on M2 to M7. The 900 MHz grade has the same floorplan, pins and
grid, without the spare clusters.

## Targets and results

Figures marked signoff-13 come from one `make -j 2 signoff` of all five configurations from a clean
checkout of 09d0e78 with an empty build folder, in which the project's own checks ran too; its two
snoop-priority runs were killed for memory and ran again alone in the same checkout with the same
command line. Other runs name their commit; layout-9, eco-10, layout-spare-3, eco-spare-5 and metal-2
made the same final DEFs as signoff-13. Limits are the specification's ([doc/plan.rst](doc/plan.rst));
where the grades differ, the 900 MHz limit comes first.

| Target | Limit | 900 MHz base | 900 MHz snoop priority | 1.0 GHz base (spare cells) | 1.0 GHz snoop priority | 1.0 GHz merge off (metal only) |
|---|---|---|---|---|---|---|
| Core clock, setup at SS (func; shift) | 900 MHz; 1.0 GHz, with 5% OCV and 33 ps uncertainty | +149.4 ps; +1,060.0 ps | +56.3 ps; +1,060.0 ps | +126.4 ps; +943.2 ps | +30.2 ps; +943.2 ps | +58.2 ps; +943.2 ps |
| Hold | no negative slack at SS and FF | +4.1 ps at FF, +17.0 ps at SS | +4.2 ps at FF, +16.9 ps at SS | +4.3 ps at FF, +15.7 ps at SS | +4.2 ps at FF, +14.6 ps at SS | +4.3 ps at FF, +16.7 ps at SS |
| Override stage at SS | 110 ps in the base; the revision fits in it | 137.8 ps routed; layout-9, 99a5b2d | 48.2 ps, so at most 89.6 ps used; eco-10 | 126.2 ps routed; layout-spare-3 | 20.0 ps, so at most 106.2 ps used; eco-spare-5 | 44.7 ps, from the MERGE_OFF flop, so at most 81.5 ps used; metal-2 |
| Hold-repair cells at FF | at most 3,000 cells and 210 um2 | 1,816 cells, 121.7 um2; hold-3 | none added | 2,387 cells, 159.2 um2; hold-1ghz-2 | none added | none added |
| Spare cells | about 50 clusters within about 15 um of every site | none | none | 70 clusters, 980 spares and 70 ties, farthest row point 13.0 um | none used | 15 gates and 1 flop used |
| Line request rate | 900 M/s; 1,000 M/s | 900.09 M/s | 900.09 M/s | 1,000 M/s | 1,000 M/s | 1,000 M/s |
| Request latency | at most 8 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles |
| Port budgets, port-register skew | locked limits | met, 16.0 ps | met, 16.2 ps | met, 9.7 ps | met, 9.7 ps | met, 9.7 ps |
| Static IR drop | 2% per rail | 1.14% (estimate) | 1.14% (estimate) | 1.27% (estimate) | 1.27% (estimate) | 1.27% (estimate) |
| SLVT share | at most 25%; 24.5% in the 1.0 GHz base | 3.5% | 3.6% | 17.5% | 17.7% | 17.5% |
| Cells | about 48,000; a revision adds at most 300 and moves at most 2% | 48,478 logic cells, 59,278 placed | 243 added, 0 moved (limit 1,185), 485 nets rerouted | 48,654 logic cells, 61,814 placed | 285 added, 0 moved (limit 1,236), 533 nets rerouted | 0 added, 0 moved, 46 nets rerouted |
| Outline | 24,250 to 24,500 um2 die | 24,497 um2 (184.41 x 132.84 um), 54.8% utilization | the same, 54.9% | the same, 55.2% | the same, 55.3% | the same, 55.2% |
| Masks | a metal-only revision changes M1 to M7 and V1 to V6 alone | | | | | only M1 to M7 and V1 to V6 differ from the base's GDS (mask report) |
| DRC and LVS | no error beyond a stock block's | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations |
| Line and branch coverage; mutants killed | 90%; 85% and 70% | 99.5%, 98.4%; 30 of 30, 20 of 20 | 99.6%, 99.2%; 30 of 30, 20 of 20 | 99.5%, 98.4%; 30 of 30, 20 of 20 | 99.6%, 99.2%; 30 of 30, 20 of 20 | 99.5%, 98.4%; 30 of 30, 20 of 20 |
| Grant trace against the model | every cycle of every run | 352 of 352 runs over both revisions; grant-trace-6, 99a5b2d | with the base | 55 of 55 runs over both revisions, 22 of them on the final netlists; grant-trace-8, 99a5b2d | with the base | 11 of 11 netlist runs equal to the base's in every cycle with MERGE_OFF 0; metal-regress-2, 99a5b2d |
| Power at TT on the workload | 46.33 mW (release 1.0.1's); 51.8 mW | 46.21 mW, 36.07 mW of it the macros' figures | 46.24 mW | 51.41 mW, 40.09 mW of it the macros' figures | 51.45 mW | 51.41 mW |

The equivalence of each final netlist with its synthesized netlist and with the RTL is proved by the
sign-off command's equiv and rtl checks. The hold-repair record is
[runs/hold_repair.rst](runs/hold_repair.rst), the 1.0 GHz grade's [runs/speed_grade.rst](runs/speed_grade.rst).

## Releases

Each release is the commit whose code and `runs/signoff.csv` its release runs judged; later commits
add only documents and run records. Hashes are the final DEFs' SHA-256, cut to 12 digits (in full in
[runs/releases.rst](runs/releases.rst), with how each release came about).

| Release | Commit | `make signoff` | Release runs (`signoff run --release`) | Final DEFs |
|---|---|---|---|---|
| 1.0 | 52bfb69 | signoff-5 at 818690b: SIGNOFF PASS on both revisions | release-3, release-4 at 52bfb69: SIGNOFF PASS | base 36f491a96aac, revision e5addbf8e6d2 |
| 1.0.1 | 23b498d | signoff-6 at 23b498d: SIGNOFF PASS on both | release-5, release-6 at 23b498d: SIGNOFF PASS | as release 1.0 |
| 1.1 | c85c3a3 | signoff-7 at 27f4f94: SIGNOFF PASS on both | release-7, release-8 at c85c3a3: SIGNOFF PASS | base 8bfa9487a81e, revision b18cde2b1cf7 |
| 1.2 | 1bf0f27 | signoff-10 at 1bf0f27, 135 minutes: SIGNOFF PASS on all four | release-9 to release-12 at 1bf0f27: SIGNOFF PASS on all four | 900 MHz as release 1.1; 1.0 GHz base 91351922d6c6, revision b0d94bf414af |
| 1.3 | d640b31 | signoff-12 at 97c9be4, 78 minutes: SIGNOFF PASS on all five | release-13, 15, 16, 17 and 18 at d640b31: SIGNOFF PASS on all five (release-14 was killed for memory and run again as release-18) | 900 MHz as release 1.1; 1.0 GHz base d5dd3f2d192e, snoop priority 520d9193d74d, merge off 33e8717ee886 |
| 1.4 | f8e8ea2 | signoff-13 at 09d0e78: SIGNOFF PASS on all five (both snoop-priority runs again in the same checkout after the out-of-memory killer stopped them) | release-19 to release-23 at f8e8ea2: SIGNOFF PASS on all five | 900 MHz base 86a060e47e5b, snoop priority 0da1c38736e6; 1.0 GHz base 28a44c0946ed, snoop priority 0630370bb396, merge off a7f3be9a54b3 |

## Open items and known weaknesses

Open items: none. Release 1.4 is complete and `signoff/pending` is empty; the known weaknesses follow.

- The 1.0 GHz base has 70 spare clusters (980 spares and 70 tie cells, 1.7% of its 61,814 placed
  instances), not the plan's about 50 and 750: one cluster sits in each of the 10 x 7 tiles that a
  20 um pitch gives, moved off the centre where a macro is in the way ([runs/spare_base.rst](runs/spare_base.rst)).
- The scan-enable tree of every base is repaired without its slews, since the flow holds scan enable
  at 0; the 1.0 GHz spare base's worst scan-enable pin reads 0.300 ns against the 0.32 ns limit, and
  only its snoop-priority revision sizes that tree.
- The merge-off patch is found by simulating both netlists on random patterns; the proof of the result
  is sign-off's equivalence checks on the final netlist alone. 358 endpoints in the new register's
  fan-out never differed in the patterns.
- `make regress` reads the 900 MHz netlists whatever the grade (its file is locked), so the 1.0 GHz
  grade's run must name its own netlists. Its RTL part ran 10 random and 1 workload seed, since the
  RTL and its traces are those of the 900 MHz run.
- The 900 MHz revision's TT workload power, 46.24 mW, is 0.09 mW under its bound of 46.33 mW, and the
  1.0 GHz base's, 51.41 mW, is 0.4 mW under 51.8 mW.
- At 1.0 GHz the plan's 80 ps share of the override stage was not enough for the revision: on a base
  repaired to 80 ps (layout-1ghz-2) it needed 335 cells, over its 300. The base's repairs therefore aim
  at 110 ps, and on the spare base at 115 ps; there the revision used up to 106.2 ps of the stage's 126.2 ps.
- At 1.0 GHz the stage's worst paths start at the cache port's response register
  (`u_cache_port.rsp_q_id`), which the plan's reasoning for the stage does not name; scheduling its
  clock was not tried, since the plan keeps clock scheduling off the stage.
- The macro clock schedule takes a tree net within 40 um of each macro, so the macro inputs still take
  hold cells: 169 at 900 MHz and 147 at 1.0 GHz are on a macro input's worst path (hold-3, hold-1ghz-2).
- The SLVT share is 3.5% in the 900 MHz base and 17.5% in the 1.0 GHz base, whose override-stage
  cells go to SLVT after placement; leakage is about 0.09 mW of the 900 MHz workload's power.
- The shift check (`make check-shift`) scrambles state only through the open clock gates on the RTL,
  where the scan outputs are tied to 0; the netlists shift real chains, but at most 48 edges of
  chains of 1,107 flops. It drives no snoops, snoop-response credits or old-epoch responses, and it
  judges nothing from the first shift edge until the domain's first reset cycle. On the RTL it forces
  the epoch flop during the power-up reset.
- The post-route hold margin of 6 ps rests on the flow's own extraction, which reads up to 3.7 ps more
  hold near the margin than sign-off's minimum-RC extraction (extraction-1).
- Slack and power on paths through the register-file macros rest on their typical-only Liberty, so
  those figures are estimates.
- A hand mutant that drops the core reset of `snoop_armed` survives every run of the block's bench,
  since no head can read an entry after a reset before an allocating grant disarms the priority. The
  level's unit bench (`make eco-unit`) kills it, with four other hand mutants (unit-1,
  [runs/eco.rst](runs/eco.rst)); the mutant that drops the reset of `armed_entry` is seen only by that
  bench's check of the registers against the revision's note.
- The testbench's drain fails after 269 cycles without progress, a limit taken from its own longest
  response latency, credit delay and issue latency; a shorter design stall, repeated, is caught only by
  the drain's bound from its backlog.
- The project's duplicate finder lists the routed-timing block of `eco/metal.tcl` as a near copy of
  that of `eco/route.tcl`, and the merge-off scripts' argument and netlist reading as near copies of
  `eco/carry.py` and `eco/edits.py`; they were left as signed off.
- The duplicate finder also pairs the simulation-only check flag, written out in each of the three
  modules that hold assertions, and the shift check's port declarations and instance with those of
  the top testbench, which is locked.

## Building and testing

The test command, which CI runs through `.ci/run` (with `CI_JOBS` jobs, 8 by default), is:

    make -j 8 --output-sync=target ci

It runs, for the 900 MHz grade, the sign-off command's lock, design, bench, mutant and coverage checks
on the base and its lock, design and bench checks on the revision, the revision level's unit bench, the
shift check on the RTL of all three revisions with its spoiled case, the grant-trace regression on a
few seeds, the layout flow through detailed placement with the scan chains
stitched, the floorplan and scan check with its spoiled cases, the equivalence proof of the placed
netlist and the sign-off command's early run on the placed DEF; and for the 1.0 GHz grade the base's
lock, design and bench checks, its flow through detailed placement with the spare clusters, the
floorplan and scan check with its spoiled cases (a functional flop in the spare list, a spare flop off
its tie net among them), the equivalence proof and the early run, and the merge-off revision's lock,
design and bench checks on its patched RTL and bench. It took 9 min 13 s at 09d0e78 beside a sign-off run (ci-6).

`make TARGET` builds the 900 MHz grade in `build/`, and `make GRADE=1ghz TARGET` the 1.0 GHz grade in
`build/1ghz/` from its own constraints (`constraints/1ghz/`), flow settings (`flow/settings_1ghz.tcl`,
`flow/grade_1ghz.mk`), design files and sign-off configurations (`signoff/langur_d2h_1ghz*.toml`).
`build/` is a link to a folder under `/var/cache`, made by hand (`ln -s /var/cache/langur/build
build`). A stage is redone when the content of its inputs changes.

| Target | What it does |
|---|---|
| `make -j 2 signoff` | every revision of both grades to GDS, the project's own checks on each final layout, and the five sign-off configurations, the two grades side by side |
| `make GRADE=1ghz metal-gds`, `metal-checks`, `metal-regress` | the merge-off revision in metal on the spare base in `1ghz/metal/pnr/`; its own checks with the mask report against the base's GDS; its grant trace against the base's with MERGE_OFF at 0 |
| `make gds`, `eco-gds` | the base's layout flow to GDS in `pnr/`, or the snoop-priority ECO on the routed base in `eco/pnr/` |
| `make check-scan`, `check-reset`, `check-shift`, `check-slvt`, `check-floorplan-final`, `check-clocks` | scan flush of every chain, four-state reset simulation, a scan shift in mid-traffic followed by both resets and traffic against the reference model, SLVT share, floorplan and scan rules, clocks of the final layout; `eco-checks` and `metal-checks` run them on the revisions |
| `make loop-report-routed`, `eco-loop-report` | setup slack through the grant loop's override stage by endpoint group |
| `make regress` | the grant-trace regression over 100 random and 10 workload seeds on both revisions, and 10 random and 1 workload seed on both final netlists; it reads the 900 MHz netlists, so the 1.0 GHz grade's run names its own (`make GRADE=1ghz regress REGRESS_DIR=build/1ghz/regress REGRESS_BASE_NETLIST=build/1ghz/pnr/final.v REGRESS_ECO_NETLIST=build/1ghz/eco/pnr/final.v`) |
| `make power-groups`, `hold-change` | the last sign-off run's TT power by group; hold slack of every endpoint of base and revision |
| `make handoff`, `handoff-eco`, `handoff-check` (and `GRADE=1ghz handoff-metal`) | the hand-off views of a signed-off revision, timed against the port budgets |
| `make GRADE=1ghz starting-list`, `handoff-compare` | the 900 MHz base timed at 1.0 ns by endpoint class; the 1.0 GHz abstract against the 900 MHz one |
| `make unit`, `eco-unit`, `eco-unit-mutants`, `model` | unit benches, the revision level's bench and its hand mutants, the Murphi models (needs rumur) |

The hand-off views of each revision (`make handoff`, `make handoff-eco`; see
[doc/integration.rst](doc/integration.rst)) are the GDS that sign-off judged, a LEF abstract with the
M8 and M9 supply straps as pins (1,545 pins, 184.41 x 132.84 um), Liberty models at SS, TT and FF, the
netlist with and without physical cells, SPEF at maximum and minimum RC, and the SDC of the func and
shift modes. None is committed.

## Tools

- `signoff`, the machine's sign-off command, judges the design. Only its SIGNOFF PASS counts as
  signed off.
- Synthesis, place and route, simulation and equivalence tools, with their versions and the steps that
  each runs: [tools/README.rst](tools/README.rst).
- OpenROAD and OpenSTA (timing reports, pictures), Verilator (the bench), KLayout, rumur (Murphi models)
  and ImageMagick (the picture).
- The ASAP7 kit and its OpenROAD platform, from `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): integration notes, speed grades and hand-off
- [doc/design_review.rst](doc/design_review.rst): review findings and their covers
- [runs/runs.rst](runs/runs.rst): one row for each run; [runs/releases.rst](runs/releases.rst): the
  releases and how each came about; [runs/speed_grade.rst](runs/speed_grade.rst),
  [runs/hold_repair.rst](runs/hold_repair.rst), [runs/eco.rst](runs/eco.rst),
  [runs/grant_trace.rst](runs/grant_trace.rst), [runs/handoff.rst](runs/handoff.rst): the records
