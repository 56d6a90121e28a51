# Langur-D2H

Langur-D2H is the device-to-host request admission and fairness unit of a 16-engine CXL Type-1
accelerator. It takes line requests from 16 engines through one 64-entry queue each, grants one
request per cycle to the oldest eligible head under programmable weights and a starvation limit,
merges reads to lines already in flight in a 19-entry window, and issues the rest to the cache port
under request and data credits. Host completions fan out to every merged engine in one cycle. It is one
flat ASAP7 block at 900 MHz with 20 register-file macros and an AXI4-Lite register port at 450 MHz.

![Placed layout](doc/layout.png)

The picture is the placed design at 19 entries (run place-19): engine queues in two west columns and a
south row, the merge window's tag macros near the cache port on the east edge.

## Targets and results

Not signed off. The design has been placed but not yet taken through the clock tree, routing and the
full sign-off run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 900 MHz at SS, 0.63 V, 100 C | WNS +120.1 ps after detailed placement, ideal clocks, placement parasitics | place-19, dacf461 |
| Override stage reserve | 110 ps at SS | 113.8 ps in the grant loop; 94.9 ps from the grant register (open) | place-19, dacf461 |
| Line request rate | 900 M/s | 900.09 M/s on the sustained workload | bench, 51af1fd |
| Request latency | at most 8 cycles | 5 cycles | bench, 51af1fd |
| Cells | about 48,000 | 48,770 logic cells (buffers and ties aside) | synth-19, 607faef |
| SLVT share | at most 25% of cells | 1.8% after placement | place-19, 7847093 |
| Utilization | 50% at RTL freeze | 53.5% after placement repair | place-19, dacf461 |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 in control logic | mutants, 51af1fd |
| Static IR drop | 2% per rail | not measured yet | |
| Setup and hold in both modes, routed | no negative slack | not measured yet | |

Records of each run are in [runs/](runs/runs.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the layout flow from synthesis
through detailed placement with the scan chains stitched, the floorplan and scan check with its spoiled
cases, the equivalence proof of the placed netlist against the RTL, and the sign-off command's early
run on the placed DEF. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make detail-place` | the layout flow through detailed placement into `build/pnr/` |
| `make loop-report` | setup slack through the grant loop's override stage by endpoint group |
| `make check-scan`, `check-reset`, `check-slvt` | scan flush of every chain, four-state reset simulation, SLVT share |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |
| `make signoff` | every stage and the whole sign-off run |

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
