1.0 GHz grade
=============

The 1.0 GHz grade is built from the frozen RTL with its own constraints (``constraints/1ghz``), flow
settings (``flow/settings_1ghz.tcl``) and build folder (``build/1ghz``). This record follows its runs
from the starting list to sign-off. Slacks are setup at SS in ps unless a line says otherwise.

Starting list (starting-1)
--------------------------

Before any new layout, ``make GRADE=1ghz starting-list`` timed release 1.1's routed base (the layout of
signoff-7, commit c85c3a3) with the grade's constraints and that layout's own sign-off parasitics at
SS. Every endpoint is put in one class, the first that it matches, and is listed when it falls below
its class target: 80 ps for the override stage and the paths through it, 10 ps elsewhere. The same
layout was then timed again with the loop's cells on SLVT, in memory, as the estimate of that lever.

.. list-table::
   :header-rows: 1

   * - Class
     - Target
     - Endpoints
     - Below, as built
     - Worst, as built
     - Below, loop at SLVT
     - Worst, loop at SLVT
   * - Override stage and loop
     - 80
     - 684
     - 201
     - 36.4
     - 68
     - 36.4
   * - Tag-macro write
     - 80
     - 408
     - 0
     - 110.2
     - 0
     - 110.2
   * - Allocation record
     - 80
     - 27
     - 0
     - 183.5
     - 0
     - 198.8
   * - Cache-port registers
     - 10
     - 221
     - 0
     - 57.4
     - 0
     - 57.4
   * - Engine ports
     - 10
     - 1,001
     - 0
     - 102.4
     - 0
     - 102.4
   * - AXI domain
     - 10
     - 364
     - 0
     - 843.0
     - 0
     - 843.0
   * - AXI crossing
     - 10
     - 32
     - 0
     - 696.9
     - 0
     - 696.9
   * - Other core
     - 10
     - 15,218
     - 0
     - 62.9
     - 0
     - 62.9

The design as built keeps +36.4 ps at 1.0 GHz, and every miss is in the override stage. Its worst
path does not start at a loop register::

   override stage and loop   80   684   201   36.4  u_cache_port.rsp_q_id[4]$_SDFF_PP0_/QN -> u_arbiter.data_pool[3]$_SDFF_PP0_/D

It starts at the registered response id at the east edge and runs through the response check and the
merge mask into the grant and the credit pools. Of the 201 endpoints below 80 ps, 166 have such a
path, while the worst path from one loop register to another keeps 67.8 ps. The loop's cells on paths
below 80 ps are mostly SLVT already (1,356 of 2,042, every cell of the worst path), so the SLVT estimate
lifts 133 endpoints above 80 ps but leaves the worst at 36.4 ps. The SLVT share would rise from 12.3%
to 13.5% (681 cells). The AXI classes keep far more than their 222 ps and 133 ps losses, so no
AXI-domain or crossing endpoint is short.

The flow's own extraction of the same layout reads the stage 8.5 ps lower than sign-off's (138.9 ps
against 147.4 ps at 1,111 ps), so the flow's figures below are the stricter ones. Port paths read up
to 24 ps lower here than in sign-off's check, because the reference register of the port budgets
follows the clock arrivals when the constraints are read.

What followed: the grade is synthesized at 1.0 ns, and the loop is held to its reserve by the repair
before the tree as well as after it, since the response register's paths are the ones to shorten.
Scheduling the response register's clock earlier would gain on these paths, but the plan keeps
scheduling to paths that end at the grant register and the allocation record, and the port-register
skew bar holds that register, so it was not tried.

Synthesis (synth-1ghz-1)
------------------------

``make GRADE=1ghz synth`` (commit 1bf0dc1) maps the RTL against 1.0 ns in 2 minutes: 48,881 cells, 7,920
of them registers, and 6,830.0 um2 of standard cells with 6.7% SLVT, against 48,923 cells, 6,854.2 um2 and
6.2% at 1.111 ns. The synthesis estimate meets 1,000 ps with 1 ps to spare (FLOW-040), with the late
derate of 15% that keeps room for the loop's reserve. Its latest path, from one engine's read pointer
to another engine's head stage (``g_engine[9].u_queue.rp`` to ``g_engine[12].u_queue.slot_idx[1][1]``),
is 17 gates deep after the register, against 22 gates on the latest path of the 1.111 ns netlist
(``build/1ghz/synth/estimate.txt`` and the same file of release 1.1).

Placement probes
----------------

Four placements of the 1.0 GHz netlist to detailed placement judged the loop group and the reserve
before the tree. The override stage is timed on global routes (``make GRADE=1ghz loop-report``), the
design's worst slack with placement wires. These four still had pins placed from the 1.0 GHz netlist;
the grade's pins are copied from the 900 MHz floorplan from commit ed5c4e8 on, which moves no macro.

.. list-table::
   :header-rows: 1

   * - Run
     - Loop group
     - Reserve before the tree
     - Override stage
     - Worst slack
     - SLVT
   * - place-1ghz-1
     - around the head stages
     - no
     - 35.0
     - 43.9
     - 4.0%
   * - place-1ghz-2
     - none
     - no
     - 68.4
     - 78.6
     - 1.8%
   * - place-1ghz-3
     - around the group's cells
     - 113 ps
     - 113.1
     - 92.0
     - 17.9%
   * - place-1ghz-4
     - none
     - 113 ps
     - 139.7
     - 107.2
     - 16.4%

Without the reserve, the repair ahead of the tree sized every cell for slack and area, turned 5,025
cells back from SLVT to LVT and took the loop's SLVT cells with them (the share fell from 10.7% after
placement to 1.8%). With the reserve it keeps them, and the stage gains 71 ps.

The group (the arbiter, the head stages' output registers and the grant register, 1,861 cells in a
region of 36 x 36 um filled at 38% against the core's 42%) cost the stage 26 to 33 ps in both pairs.
Timing-driven placement puts the credit pools beside the cache port and the tag macros, and the
head stages' output registers between the window and the arbiter; a region that holds them together
pulls the pools away from the response register that starts the worst paths. The grade therefore
keeps the arbiter's padding, which holds its region below the average density, and no group
(commit 2482ccb). Runs place-1ghz-1 and -2 ran on the settings of ed5c4e8 without the reserve before
the tree, the first with its region centred on the head stages; runs 3 and 4 ran on ed5c4e8.

Base layouts
------------

Each base layout ran the whole flow, ``make GRADE=1ghz gds``, in 5 to 8 minutes at 8 threads. The
figures are the flow's own, with its extraction, at SS for setup and FF for hold. The override stage
is the worst group of ``make GRADE=1ghz loop-report-routed``; the arbiter's density is the floorplan
check's.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Setup
     - Override stage
     - Hold at FF
     - SLVT
     - Arbiter region
   * - layout-1ghz-1
     - padding 3, repairs aimed at 80 ps (commit 1bbc83d)
     - +80.6
     - 109.3
     - +6.0
     - 18.1%
     - 54.3% against 53.4% (FAIL)
   * - layout-1ghz-2
     - padding 5, aimed at 80 ps
     - +72.0
     - 83.1
     - +6.1
     - 9.5%
     - 50.8% against 54.2%
   * - layout-1ghz-3
     - padding 4, aimed at 110 ps
     - +66.4
     - 127.1
     - +6.1
     - 15.9%
     - 45.7% against 53.4%
   * - layout-1ghz-4
     - padding 5, aimed at 110 ps
     - +66.8
     - 98.4
     - +6.1
     - 21.7%
     - 51.1% against 54.0%

Layout-1ghz-1 met every timing target with room, but the repairs at 1.0 GHz size and buffer the
arbiter's cells more than at 900 MHz, and with the released padding of 3 sites its region ended
0.9 points above the average density. Five sites of padding cleared the density but stretched the
stage's wires (83.1 ps). A trial sign-off of layout-1ghz-1 passed setup and hold in every mode and
corner, the electrical, structure, placement, grid, LVS and equivalence checks, and stopped with an
error in power and IR drop, because the design file then added ``+period_ns=1.0`` to every run and the
power check found no run named after the workload; sign-off adds the period itself.

The revision on layout-1ghz-2 needed far more repair than its 300 cells allow (next section), and
the reason lay in the base. With the repairs aimed at the stage's 80 ps, they stop there, so many
stage paths sat within a few ps of 80 and any of them that the new logic joined missed. Aimed at the
900 MHz grade's 110 ps (``loop_uncertainty`` of 143 ps), with 4 sites of padding, the stage keeps
127.1 ps (layout-1ghz-3), SLVT stays at 15.9% and the arbiter's region at 45.7%. Layout-1ghz-3's
settings are the grade's (commit 68bb31c).

Revision
--------

The revision runs the ECO stages of the 900 MHz grade on the 1.0 GHz base, ``make GRADE=1ghz eco-gds``.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Cells added
     - Of them setup repair
     - Setup, global routes
     - Outcome
   * - eco-1ghz-1
     - layout-1ghz-1
     - none
     - none
     - not reached
     - the carry step stopped on a net outside the module's inputs, then the insertion on a chain
       link buffered with inverter pairs
   * - eco-1ghz-2
     - layout-1ghz-2
     - 357
     - 107
     - -33.8
     - over the limit of 300
   * - eco-1ghz-3
     - layout-1ghz-2
     - 335
     - 91
     - +6.9
     - over the limit, wrapper synthesized to measured arrivals
   * - eco-1ghz-4
     - layout-1ghz-3
     - 264
     - 12
     - +10.9; +52.0 routed
     - within the limit
   * - eco-1ghz-5
     - layout-1ghz-4
     - 253
     - 1
     - -13.7; +28.0 routed
     - within the limit

Two faults of the ECO scripts showed on the new base. The carry step's polarity trials looked up a
net that feeds the revision's carried gates but no module input, and stopped; such nets now take
no trial. The insertion traced each anchor's shift link through buffers only, and stopped where
setup repair had buffered the anchor's QN with inverter pairs (four inverters between
``g_engine[11].u_queue.rp`` and ``g_engine[14].u_queue.rp``); it now accepts an even number of
inverters. Both changes only take paths that were errors before, so the 900 MHz revision is
unchanged.

On layout-1ghz-2 the worst path of the revision before repair read -158.7 ps: the carried wrapper
was synthesized with every input at 120 ps into the cycle, as in the 900 MHz base, but synthesis at
1.0 ns computes the heads' candidate signals through the read-pointer multiplexers, and they arrive
about 330 ps into the cycle. The wrapper's deep logic put nine gates (327 ps) on those paths::

   601.5 v rebuffer4440/Y (INVx1_ASAP7_75t_SL)       cand_valid of engine 4
   ...   u_arbiter.u_snoop_priority.eco_80 to eco_214 (AND3, AND5, OR5, OR3, OR3, INV, AO221, OR4, OA22)
   928.4 ^ rebuffer22179/Y (BUFx6f_ASAP7_75t_SL)
   -33.8   slack (VIOLATED)   at u_arbiter.wait_count[16]

The grade now times every base net that the wrapper may read on the routed base
(``eco/arrivals.tcl``, 276 nets) and synthesizes the wrapper against those arrivals, with the output
due 60 ps after the latest request input. That moved the new logic off the late paths (eco-1ghz-3:
one gate, 50 ps, on the worst one), but the base's own wall of stage paths near 80 ps still took 91
cells of repair. On layout-1ghz-3 the revision adds 264 cells, 12 of them for setup, and keeps +52.0
ps routed and +6.2 ps of hold at FF by the flow's count.

That revision failed one rule of its own floorplan check (``make GRADE=1ghz eco-checks`` in the first
sign-off build)::

   FAIL arbiter: arbiter region (146,62 to 180,124 um) is 53.8% full, not below the average 53.6%

Its new cells are arbiter cells by name, and the insertion had put each at the centre of the cells
that it connects, which for most lies west of the arbiter among the head stages. They moved the
region's west edge from 155 to 146 um, into denser logic. The grade now starts the new cells inside
the base's arbiter region, the box that the base holds below the average density for them
(``ECO_ARBITER_REGION`` in ``flow/grade_1ghz.mk``, commit 4dc7ea2). In eco-1ghz-6, 177 of the 257 new
cells were moved in, the region stays 47.7% full against 53.6%, and the revision adds 257 cells
(5 for setup) with +42.1 ps routed and +6.2 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Cells added
     - Of them setup repair
     - Setup, routed
     - Arbiter region
   * - eco-1ghz-4
     - layout-1ghz-3
     - 264
     - 12
     - +52.0
     - 53.8% against 53.6% (FAIL)
   * - eco-1ghz-6
     - layout-1ghz-3
     - 257
     - 5
     - +42.1
     - 47.7% against 53.6%

Power by group (power-1ghz-1)
-----------------------------

``make GRADE=1ghz power-groups`` on the base of signoff-8, with that run's TT parasitics and workload
activity:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - Clock network
     - 811
     - 3.405
   * - Registers
     - 7,920
     - 4.222
   * - Combinational logic
     - 50,017
     - 3.731
   * - Hold-repair cells
     - 2,098
     - 0.058
   * - Macros, at the grade's figures
     - 20
     - 40.088
   * - Total
     - 60,866
     - 51.505

The bound is 51.8 mW. Everything but the macros takes 11.417 mW at 1,000 M requests/s, 11.42 pJ a
request against 11.27 pJ in release 1.1 (1.3% more, within the 5% that the bound allows).

Hold repair and macro clocks (hold-1ghz-1)
------------------------------------------

The grade reuses release 1.1's hold recovery unchanged: chains stitched again after the tree by gate
and leaf, macro clocks taken by query, one delay cell an input, and post-route repair to 6 ps at FF.
``scripts/hold_repair_report.tcl`` on layout-1ghz-3 counts 2,098 hold-repair cells and 141.5 um2
(3.4% of 60,846 placed cells), within the targets of 3,000 cells and 210 um2. Inputs take 1,570 of
them, macro inputs 647, shift links 31.

The tree offered each queue macro a net within 40 um that put it 20 to 55 ps ahead of its writers at
FF, against a need of 31 to 45 ps, so 11 of the 16 queue macros came within 10 ps of their need (in
release 1.1, 10 of 16 were less than 7 ps ahead). What remains short is taken by delay cells on the
macro inputs. The tag macros are held by the stage's setup reserve instead: tag macro 0 keeps 89.1 ps
of setup at SS against the 80 ps floor and leads by 1.8 ps, tag macro 3 by 0.7 ps. A wider reach than
40 um was not tried, since the tree's nets near the south row already reach the queue macros' need.

The 900 MHz grade as released (rebuild-3)
-----------------------------------------

The grade's settings stand in files of its own, and the shared scripts take the grade's values
through settings that are empty or unchanged for 900 MHz. ``make -n`` of every 900 MHz target gave
the same commands before and after the grade's make variables. From a clean checkout of 1bbc83d
with an empty build folder, ``make gds eco-gds`` rebuilt both 900 MHz layouts in 14.5 minutes, and
both final DEFs equal release 1.1's by SHA-256 (base 8bfa9487a81e..., revision b18cde2b1cf7...).

Sign-off (signoff-8, signoff-9)
-------------------------------

The base was signed off in a clean checkout of 72eaaf1, whose base layout equals layout-1ghz-3 by
SHA-256 (91351922d6c6...), with ``signoff run signoff/langur_d2h_1ghz.toml -j 8 --record``, since that
checkout's ``make GRADE=1ghz signoff`` had stopped at the revision's floorplan check (eco-1ghz-4 above).
A first start of that run stopped with errors in 17 checks, because the macros' power views had not
been built in that checkout and ``../shared`` was not beside it; it was started again after ``make
GRADE=1ghz kit``::

   PASS  slack        36 of 36 items passed, 604 s
   PASS  power        4 of 4 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1672 s
   figures: bench_line_requests_mps=1000 bench_request_latency_cycles=5 ... power_mw=51.505 period_ns=1 setup_slack_ns=0.09211 hold_slack_ns=0.004544
   SIGNOFF PASS langur_d2h_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The revision was signed off in a clean checkout of 4dc7ea2 with an empty build folder, by ``make
GRADE=1ghz signoff SIGNOFF_CONFIGS=signoff/langur_d2h_1ghz_eco.toml SIGNOFF_FLAGS="-j 8 --record"``,
which rebuilt both revisions (the base to the same DEF), ran the floorplan, scan, clock, reset and SLVT
checks on both and the revision's unchanged-macro check, and signed off the revision::

   figures: bench_line_requests_mps=1000 bench_request_latency_cycles=5 synth_cells=49055 ... power_mw=51.536 period_ns=1 setup_slack_ns=0.057665 hold_slack_ns=0.004497
   SIGNOFF PASS langur_d2h_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The revision added 257 cells and moved none (limits 300 and 1,216), and sign-off counts 517 nets
rerouted. On the revision the override stage keeps 42.1 ps (``make GRADE=1ghz eco-loop-report``, weight
counts), so the change used at most 85.0 ps of the base's 127.1 ps. The hold change between the two at
FF (hold-change-3) is at most 4.08 ps on any endpoint, against 3.77 ps in release 1.1, and the least
hold is +4.47 ps on the base and +4.54 ps on the revision. The grant-trace regression passed 352 of 352
runs on the RTL and on both final netlists (grant-trace-5).

Hand-off views (handoff-6)
--------------------------

The base's views were built in the checkout of signoff-8, whose GDS sign-off judged (a GDS rebuilt
elsewhere differs in its header, and the hand-off refuses it), with ``make GRADE=1ghz handoff
handoff-check handoff-compare``, against release 1.1's abstract from handoff-5::

   port check: 0 failures
   lef compare: langur_d2h, size 184.41 x 132.84, 1545 pins equal in order, direction and shape

Port slacks of the base's models at SS, next to the block timed with its own parasitics (ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Sign-off
     - Block
     - Model
   * - Cache port outputs
     - setup
     - 92.1
     - 93.0
     - 134.3
   * - Cache port inputs
     - setup
     - 
     - 134.2
     - 208.3
   * - Engine outputs
     - setup
     - 173.9
     - 164.0
     - 211.4
   * - AXI4-Lite outputs
     - setup
     - 854.6
     - 841.9
     - 869.6

The revision's views were built in the checkout of signoff-9 with ``make GRADE=1ghz handoff-eco
handoff-check-eco``, and its port check passed at SS, TT and FF (``port check: 0 failures``; cache port
outputs +88.2 ps in sign-off, +88.8 ps on the block, +130.2 ps on the model at SS). Its abstract,
compared by ``scripts/lef_pins_compare.py``, equals both release 1.1's revision abstract and the 1.0
GHz base's: 1,545 pins equal in order, direction and shape, 184.41 x 132.84 um. A first try of
``make handoff-compare`` for the revision pointed the make at the revision's folder without its
sign-off report and stopped before comparing; the script was then run on the built abstract.
