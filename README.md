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

## Targets and results

Signed off: `make signoff` at commit 9ef0f29 (run signoff-2) rebuilt every stage and gave SIGNOFF PASS,
with 28 checks passed and the project's own scan flush, four-state reset and SLVT checks passing on the
final netlist. The RTL is frozen at commit 51af1fd, and the outline is fixed from its measured area.
Figures from the first whole run (signoff-1) are the same.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 900 MHz at SS, 0.63 V, 100 C with 5% OCV | +150.5 ps at SS in func, +1,058.8 ps in shift | signoff-2, 9ef0f29 |
| Hold | no negative slack at SS and FF | +5.8 ps at FF | signoff-2, 9ef0f29 |
| Override stage reserve | 110 ps at SS | 138.3 ps, routed with extracted parasitics | route-19, 0a90011 |
| Line request rate | 900 M/s | 900.09 M/s on the sustained workload | signoff-2, 9ef0f29 |
| Request latency | at most 8 cycles | 5 cycles | signoff-2, 9ef0f29 |
| Port budgets, clock skew at port registers | locked limits | all met, port register skew 11.2 ps | signoff-1, e656334 |
| Static IR drop | 2% per rail | 1.20% VDD, 1.09% VSS (estimate, specified macro power) | signoff-1, e656334 |
| SLVT share | at most 25% of cells | 2.4% | route-19, 0a90011 |
| Cells | about 48,000 | 48,770 logic cells (buffers and ties aside) | synth-19, 607faef |
| Utilization | 50% at RTL freeze | 50.1% at the start, 56.6% routed with taps | signoff-1, e656334 |
| DRC and LVS | no error beyond a stock block's | pass (DRC on 54 of 266 windows) | signoff-1, e656334 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5%, 98.4%; 30 of 30, 20 of 20 | signoff-1, e656334 |

Open items:

- The snoop-priority change measured 209 to 268 cells in a trial of the arbiter alone, at its limit of
  240 (``eco/snoop_priority.rst``, listed in `signoff/pending`). The change itself, as an ECO on the
  routed base, is not made yet.
- Slack and power on paths through the register-file macros rest on their typical-only Liberty, so
  those figures are estimates.

Records of each run are in [runs/](runs/runs.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the layout flow from synthesis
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
| `make eco-trial` | trial synthesis of the snoop-priority change against the base |
| `make signoff` | every stage, the project's own checks on the final netlist and the whole sign-off run (about 50 minutes) |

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
