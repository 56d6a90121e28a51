Hold repair in the base layout
==============================

The signed-off base layout (run signoff-2, commit 9ef0f29) has 65,038 placed cells, and 7,026 of them
come from hold repair. The repair runs twice, after the clock tree and again on global routes, at SS
and FF with scan enable freed, so that the shift paths into every SI pin are repaired with the
functional ones. It aims for 10 ps of hold slack beyond the SDC's 8 ps uncertainty. The figures
below come from ``scripts/hold_repair_report.tcl`` (run hold-1), which times the routed netlist with
its extracted parasitics as the repair sees it, and follows the worst hold path of every endpoint.

What the repair added
---------------------

The repair inserted 5,986 cells under its own names (``hold*``), 4,391 after the clock tree and 1,595
on global routes, as its logs report. It also resized 1,040 existing buffers into delay cells, 961 of
them from detailed placement (mostly input port buffers) and 79 from setup repair. Of the 7,026
cells, 6,913 are HB delay cells, and 113 inserted cells are BUFx2 or BUFx4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold repair cells
     - Share of the standard cells
   * - Cells
     - 7,026 (5,986 inserted)
     - 10.8% of 65,038 (9.2% inserted)
   * - Area
     - 484.3 um2 (417.2 um2 inserted)
     - 5.5% of 8,797.2 um2 (taps left out)
   * - Power at TT, vectorless (estimate)
     - 1.57 mW
     - 2.9% of 54.0 mW
   * - Leakage at TT (estimate)
     - 1.89 uW
     - 2.4% of 77.8 uW

Where the cells sit
-------------------

Each cell is counted once, under the first endpoint whose worst FF hold path runs through it. The
slack before repair is the present slack less the delay of the repair's cells on that path, with the
wires as routed, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Repaired
     - Cells
     - Library hold (ps)
     - Slack before repair, median (ps)
     - Slack now, median (ps)
   * - Shift link, QN to the next flop's SI
     - 7,912
     - 2,276
     - 2,530
     - 5.6
     - +6.3
     - +21.2
   * - Register file macro input
     - 1,656
     - 1,296
     - 2,308
     - 50.0
     - -32.9
     - +28.3
   * - From an input port
     - 1,210
     - 1,162
     - 1,966
     - 4.9
     - -11.8
     - +22.5
   * - Register to a functional D input
     - 6,727
     - 147
     - 130, and 81 on no worst path
     - 5.1
     - +10.5
     - +23.8
   * - ``scan_in`` to the first flop
     - 8
     - 8
     - 11
     - 5.4
     - -19.8
     - +16.8
   * - Output ports and clock gate enables
     - 440
     - 0
     - 0
     - 
     - 
     - 

About a third of the cells are on the shift links, a third on the macro inputs and over a quarter on
the input ports, while functional paths between registers took about 200. The three groups have
different causes.

- Shift links had positive slack before repair in most cases (median +6.3 ps, 10% below +0.2 ps), so
  the 10 ps margin is what asks for a cell. The smallest cell adds about 13 ps at FF, and the 2,276
  repaired links took 2,534 cells, so most of them took one and now sit at about +21 ps.
- The register files' Liberty asks 50 ps of hold at every pin, and their clock arrives after that of
  the registers that feed them. These pins average 1.8 cells each (mostly ``wdata_in``).
- An input's minimum delay of 0 is counted from the reference register's early clock arrival, and
  the capturing register is timed at its late arrival with no common path to give back.

The two paths below show a shift link that needed one cell and a macro pin that needed three:

::

  129.8  129.8   clock network delay (propagated)
   29.2  159.1 v g_engine[0].u_queue.pending[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   12.8  171.9 v hold17450/Y (HB1xp67_ASAP7_75t_L)
  152.2  152.2   clock network delay (propagated)
   -4.4  155.8   clock reconvergence pessimism
    5.8  161.6   library hold time
         10.3   slack (MET)

  129.1  129.1   clock network delay (propagated)
   30.9  197.7 ^ hold16238/Y (HB4xp67_ASAP7_75t_L)
   19.4  217.1 ^ hold16239/Y (HB2xp67_ASAP7_75t_L)
   27.5  244.6 ^ hold20505/Y (HB1xp67_ASAP7_75t_L)
  168.6  168.6   clock network delay (propagated)
   50.0  213.1   library hold time
         32.1   slack (MET)

Skew between chain neighbours
-----------------------------

The tree is well balanced. The middle arrivals (between early and late) of chain neighbours differ by
at most 10.5 ps at FF, and by less than 2.2 ps on 80% of the links. Hold, however, sees the late
capture less the early launch, and only the common part of the two clock paths gets its pessimism
back. In the shift link above, the launch arrives at 129.8 ps and the capture at 152.2 ps, and 4.4 ps
are given back, so the link sees 18 ps of skew. A shift link has about 29 ps of clock to QN at FF,
against 8 ps of uncertainty, about 5.6 ps of library hold and the 10 ps margin, so it needs a cell
once it sees more than about 5 ps.

.. list-table::
   :header-rows: 1

   * - Clocks of the two flops
     - Links
     - Repaired
     - Cells
     - Skew, 10% / median / 90% (ps)
     - Skew seen by hold, 10% / median / 90% (ps)
   * - Same leaf buffer
     - 3,369
     - 0
     - 0
     - -0.2 / 0.0 / +0.2
     - 0.0 / +0.2 / +0.5
   * - Same clock gate, other leaf
     - 423
     - 1
     - 1
     - -0.7 / 0.0 / +0.7
     - +1.8 / +2.5 / +3.7
   * - Both ungated, other leaf
     - 637
     - 103
     - 116
     - -1.6 / 0.0 / +1.6
     - +2.2 / +4.0 / +10.6
   * - One gated, one ungated
     - 516
     - 329
     - 401
     - -4.9 / +0.1 / +4.8
     - +4.6 / +12.0 / +18.5
   * - Under different clock gates
     - 2,967
     - 1,843
     - 2,016
     - -3.3 / 0.0 / +3.4
     - +6.7 / +11.3 / +17.2

Neighbours under different clock gates share only the top of the tree, so they see about 11 ps, and
62% of those links needed a cell. The chains were stitched by location after placement, before the
tree existed, and they run across the interleaved head slots of the engine queues. Of the 2,276
repaired links, 1,318 join two head slot data gates (``head_slot[*].u_data_gate``), 106 join two
compare stage gates (``u_cmp_gate``) and 105 a head slot gate to a compare stage gate.

What a change would save
------------------------

The estimates keep, on each endpoint, as many of its cells as its slack before repair needs to reach
the margin, at the mean delay of its own cells. The chain order estimate keeps every flop on its
chain, takes the flops gate by gate and leaf by leaf, and charges each crossing at the rate of
today's links of the same kind (326 crossings between gates, 414 between leaves of one gate and 145
between ungated leaves). At 10 ps the model gives 6,096 cells against the 7,026 measured. It works
from the extracted wires rather than the estimates that the repair saw, and leaves out the 81 cells
that are on no worst path. Every figure in
this table is an estimate from the FF corner. The same model at SS alone gives 2,206 cells at 10 ps,
so FF decides.

.. list-table::
   :header-rows: 1

   * - Repair margin
     - Endpoints short
     - Cells, all paths
     - Shift link cells, chains as stitched
     - Shift link cells, chains by gate and leaf
   * - 10 ps (as built)
     - 4,444
     - 6,096
     - 1,977
     - 193
   * - 5 ps
     - 3,309
     - 4,521
     - 878
     - 80
   * - 0 ps
     - 2,598
     - 3,375
     - 210
     - 15

- A margin of 5 ps would save about 1,600 cells and 0 ps about 2,700, mostly on the shift links and
  the input ports. The macro inputs keep nearly all of theirs. The margin covers the loss between
  global routes and extraction, though, which took the FF hold slack from +10.1 ps to +4.5 ps in the
  routed run. At 0 ps the routed design would very likely need a hold repair after detailed routing.
- Chains ordered by clock gate and leaf would need about 190 cells on the shift links instead of about
  1,980 at the same margin. The links between leaves of one gate almost never needed a cell (1 of
  423), so most of the saving needs only the gate order, which is known before the tree. The leaf
  order would need the chains stitched again after the tree.
- Both together, at 5 ps, give about 3,700 cells in the model, against 6,096 for the flow as built.

For comparison, the repair's logs found 166 and then 4,101 endpoints short of the margin in its two
passes after the tree, and 86 and then 257 in its two passes on global routes.

The report's own lines at FF:

::

  hold repair cells: 7026 of 65038 placed cells (10.8%), 484.3 of 8797.2 um2 (5.5%)
  skew of every link: -10.5 / -2.2 / -0.0 / 2.2 / 10.4
    margin 10 ps:  4444 endpoints short,  6096 cells, scan input 11, input port 1829, shift link 1976, functional 50, macro input 2230
    margin  5 ps:  3309 endpoints short,  4521 cells, scan input 10, input port 1516, shift link 878, macro input 2116, functional 1
    margin  0 ps:  2598 endpoints short,  3375 cells, scan input 10, input port 1175, shift link 210, macro input 1980

Reproducing
-----------

Each run takes about 4.5 minutes and 1.2 GB in sta, and writes ``build/pnr/reports/hold_repair_FF.rpt``
(or the corner named), unless ``HOLD_REPORT`` names another file:

::

  sta -no_init -exit scripts/hold_repair_report.tcl
  HOLD_CORNER=SS sta -no_init -exit scripts/hold_repair_report.tcl
  HOLD_CORNER=TT sta -no_init -exit scripts/hold_repair_report.tcl

The power figures come from the TT run, the rest from the FF run. The two paths above are
``report_checks -path_delay min`` at FF, in the same setting, to
``g_engine[5].u_queue.head_slot[0].data[44]$_SDFF_PP0_/SI`` and to
``g_engine[5].u_queue.u_queue.u_macro/wdata_in[15]``.

Not checked
-----------

- The layout was not rebuilt with another margin or chain order, so every saving above is an
  estimate. The repair worked on placement and global route parasitics, and no database between the
  tree and the repair is kept, so the slack that it saw before repair could not be measured. The
  slack before repair here subtracts the cells' measured delay and keeps the routed wires and loads.
- Only the worst hold path of each endpoint was followed.
- The chain order estimate leaves out wire length, setup in shift, routing and the scan flush check of
  restitched chains. The gate order alone was not estimated separately.
- Timing used the functional constraints with scan enable freed, as the repair does. The shift
  constraints were not timed separately here. Sign-off timed both modes (+5.8 ps at FF).
- Power is vectorless, with the default activities, and leaves out the macros. It is not the sustained
  workload's power.

Hold change caused by the revision
----------------------------------

The hold repair after detailed routing in release 1.1 must leave each base endpoint enough slack at
FF that the revision, which adds its own cells but never touches a base cell, still meets hold. We
measured how much the revision moves the hold slack of every endpoint on the released layouts of run
signoff-6 (commit 23b498d, whose sign-off figures equal those of signoff-3 and signoff-4), in run
hold-change-1. ``scripts/hold_change.tcl`` times one layout with its own sign-off parasitics in one
mode and corner and writes the worst hold slack of every endpoint (D and SI pins, clock gate enables,
macro inputs and output ports). ``scripts/hold_change.py`` compares the base with the revision
endpoint by endpoint. For the base at FF our slacks agree with the sign-off's timing within 0.09 ps
on every endpoint, and both layouts keep the signed-off worst hold of +5.81 ps at FF and +17.56 ps
at SS.

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Endpoints compared
     - Change, least / 0.1% / 1% / 10% / median / 90% / most (ps)
     - Fell by more than 1 / 2 / 5 / 10 ps
   * - FF, func
     - 17,953
     - -1.83 / -0.82 / -0.34 / -0.03 / 0.00 / +0.21 / +72.36
     - 5 / 0 / 0 / 0
   * - FF, shift
     - 17,953
     - -1.83 / -0.82 / -0.34 / -0.03 / 0.00 / +0.21 / +72.36
     - 5 / 0 / 0 / 0
   * - SS, func
     - 17,953
     - -4.03 / -1.47 / -0.51 / -0.05 / 0.00 / +0.29 / +108.41
     - 62 / 5 / 0 / 0
   * - SS, shift
     - 17,953
     - -4.03 / -1.47 / -0.51 / -0.05 / 0.00 / +0.29 / +108.41
     - 62 / 5 / 0 / 0

The change is the revision's slack less the base's. The revision adds 12 endpoints, the D and SI
pins of the six flops in ``u_arbiter.u_snoop_priority``, which are left out, and removes none. The
two modes give the same slack on every endpoint within 0.02 ps, because the D and SI checks are
timed in both and every clock gate passes the clock in both.

No base endpoint fell by more than 1.83 ps at FF. The five largest falls at FF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base (ps)
     - Revision (ps)
     - Cause
   * - ``eng_cpl_tag[36]`` (output)
     - +140.56
     - +138.73
     - The launching flop's output net ``_004824_`` lost 0.5 fF of coupling, so the flop and the
       next inverter are 1.6 ps faster.
   * - ``u_window.attached[164]`` SI
     - +14.06
     - +12.39
     - Captured on ``clkbuf_leaf_106_clk_core``, which took two new flops. The capture clock is
       1.9 ps later.
   * - ``g_engine[15].u_queue.head_slot[0].data[21]`` D
     - +132.88
     - +131.69
     - Net ``_010879_`` lost 0.4 fF of coupling, and ``rebuffer749`` is 0.9 ps faster.
   * - ``u_window.g_cpl[3].tag[5]`` SI
     - +32.33
     - +31.15
     - Launched over ``_004824_``, as the first.
   * - ``g_engine[8].u_queue.held_hit_q`` D
     - +51.45
     - +50.31
     - Captured on ``clkbuf_leaf_71_clk_core``, which took two new flops. The capture clock is
       1.1 ps later.

Three effects of the revision lower base slacks, and each is small:

- The six new flops hang two each on the ``clk_core`` leaves 71, 75 and 106, which grow from 21 or
  22 sinks to 23 or 24. The leaf buffer becomes about 0.5 ps slower, and the longer leaf net adds
  up to 1 ps of wire to the existing clock pins. Paths captured on these leaves and launched
  elsewhere lose up to 1.7 ps (22 of 127 endpoints by more than 0.5 ps), and paths launched from
  them gain.
- The revision routes 529 nets again. Another 3,303 base nets, whose pins did not change, differ
  in capacitance by more than 0.01 fF, mostly through coupling to a rerouted neighbour, and 15 of
  them by more than 1 fF. A net that loses coupling gets faster, and its paths lose up to 1.7 ps.
  Most of the 62 other endpoints that fell by more than 0.5 ps at FF are of this kind.
- Port delays count from the register nearest the mean clock arrival. The revision changes which
  register that is, so every port path moves by the same amount, 0.22 ps at FF.

Extra load only slows a path, so it raised slacks, by up to 25 ps where a base net now also drives
new cells (the net of ``rebuffer2917`` went from 20.5 to 42.4 fF). The largest rises (up to +72 ps)
are SI pins that now follow a new flop. Of those, only ``u_issue.rec_entry_q[0]`` fell (0.93 ps),
because its new link from ``snoop_armed``, on the same leaf, has a little less slack than its old one.

A base endpoint therefore needs 1.83 ps of hold slack at FF for this revision to keep hold. We
recommend that the hold repair after detailed routing aims at 3 ps at FF beyond the 8 ps
uncertainty. This covers the largest measured fall with 1.2 ps to spare, because the revision will
be made again on the new base, where its flops join other leaves and its routes pass other
neighbours. The falls at SS are larger (up to 4.03 ps), but no SS slack comes near them, so FF
decides. A margin of 3 ps adds no cell in the released layout, whose least slack is +5.81 ps.

``hold_change.py`` fails on a bad input: a line it cannot read (``FAIL: bad/unparsed.txt:4: cannot
parse 'c/SI scan 7.5'``), a file without endpoints, files of different modes and a missing file
each end with exit 1. ``hold_change.tcl`` fails on a netlist given the other layout's SPEF (744 and
102 loaded drivers without parasitics) and when a flop ends no hold path. The timer takes the clock
gates' CLK to GCLK fall arc, whose Liberty condition names SE, for a constant while ``scan_en`` is
held at 1, and then 5,402 flops lose their clock in shift mode. The script reads the sequential
libraries from copies without that condition, as sign-off does.

Each timing session takes about 110 s and 1.2 GB in sta on one thread. ``make -j 4 hold-change``
times both layouts in both modes at FF in 107 s and prints the comparison for each mode. The layouts,
SPEF files and corner are set by ``HOLD_BASE_NETLIST``, ``HOLD_BASE_SPEF``,
``HOLD_REVISION_NETLIST``, ``HOLD_REVISION_SPEF`` and ``HOLD_CHANGE_CORNER`` (``SS`` for the slow
corner).

Not checked:

- Only the revision of release 1.0.1 was measured. The revision of release 1.1 will differ in its
  leaves and rerouted nets.
- Port paths depend on which register of nearly equal arrival is the reference. Our sessions and the
  sign-off picked different ones, which moves every port path by up to 0.2 ps at FF and 1.5 ps at SS
  between the two.
- The TT corner was not timed.

Release 1.1 estimate
--------------------

These are the figures that release 1.1 starts from. They come from the released base, the layout of
run signoff-6 at commit 23b498d (release 1.0.1). On that layout the report's existing lines are
those of hold-1 above, line for line.

Power by group
~~~~~~~~~~~~~~

``make power-groups`` (run power-before-1) splits sign-off's TT workload power of the final layout
into groups. It reads the final netlist, sign-off's TT extraction, the activity that sign-off's
power check took from the sustained workload and sign-off's macro power views. These views carry
no internal or leakage power, so each macro counts the specification's 2.0 mW (queue) or 1.0 mW
(tag) from the limits, as in sign-off. The total agrees with sign-off's ``power_mw`` to the
microwatt (46.328770 mW).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - TT workload power (mW)
     - Share
   * - Clock network
     - 1,062
     - 3.023
     - 6.5%
   * - Registers
     - 7,920
     - 3.794
     - 8.2%
   * - Combinational logic
     - 49,030
     - 3.314
     - 7.2%
   * - Hold repair cells
     - 7,026
     - 0.129
     - 0.3%
   * - Macros
     - 20
     - 36.068
     - 77.9%
   * - Total
     - 65,058
     - 46.329
     - 100%

- The clock network holds the tree buffers (2.404 mW), the macro clock buffers (0.550 mW) and the
  clock gates (0.069 mW), each with the switching of the nets that it drives. The internal power of
  the registers' clock pins is counted with the registers.
- The macros take the specified 36.0 mW and 0.068 mW for their read data nets.
- The hold repair cells take only 0.13 mW of the workload's power (the vectorless 1.57 mW above
  uses default activities). Release 1.1 therefore recovers area. Its power can fall by at most
  0.3% from the repair cells.
- The script takes the SDC's clocks and the scan case analysis off before computing power, because
  sign-off's check uses the workload's toggle rates on every pin. With the clocks left on, the
  timer gives the tree the clock's own rate and carries it through the macros, whose power views
  time the read data as combinational. A trial run that way gave 49.282 mW.

The script fails when it cannot read the activity or classify a cell. A missing activity file
stopped it (``activity.tcl not found``), and so did the activity file cut to its first 200,000
lines (``leaves 75603 pins without activity``). Both times make exited non-zero.

Model of the planned changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report (run hold-model-1) now also estimates the planned changes together, at FF:

- Each queue macro is clocked ahead of the mean clock arrival of the registers that write it, by
  what the hold equation gives for its own worst input: 50 ps of macro hold, 8 ps of uncertainty and
  the margin, less that input's delay from the registers' clock. The offset is computed per macro.
  The measured clock-to-pin delays run from 37.7 ps (median 49.5 ps), so at 6 ps the leads are 17.9
  to 26.6 ps (median 20.5 ps). Because the macro clocks arrive after their registers today, this
  moves them 50 to 65 ps earlier than built. No pessimism removal is given back on these paths,
  which errs high. Read data keeps at least 139.5 ps of hold slack after the move (193.0 ps as
  built).
- Each input port, the eight scan inputs included, takes one delay cell in place of its first cell.
  It is the smallest of HB1xp67 to HB4xp67 whose mean FF delay on today's worst paths (16.4, 25.3,
  32.6 and 38.9 ps) covers the port's worst endpoint. Endpoints still short keep their own cells at
  their own rate.
- The chains are ordered by clock gate and then leaf, as in the chain order estimate above.
- The margin is 6 ps, from the 5.6 ps measured between global-route and extracted hold slack. The
  tag macros keep their clock.

.. list-table::
   :header-rows: 1

   * - Path group
     - Cells at 6 ps
     - um2 at 6 ps
     - Cells at 5.6 ps
     - um2 at 5.6 ps
     - Cells at 10 ps
     - um2 at 10 ps
   * - ``scan_in`` to the first flop
     - 11
     - 1.1
     - 10
     - 1.0
     - 14
     - 1.4
   * - Shift link, chains by gate and leaf
     - 101
     - 6.1
     - 91
     - 5.5
     - 193
     - 11.5
   * - From an input port
     - 1,164
     - 82.5
     - 1,164
     - 81.6
     - 1,164
     - 88.8
   * - Register to a functional D input
     - 2
     - 0.1
     - 1
     - 0.1
     - 55
     - 3.2
   * - Queue macro input
     - 0
     - 0.0
     - 0
     - 0.0
     - 0
     - 0.0
   * - Tag macro input, clock as built
     - 16
     - 1.3
     - 16
     - 1.3
     - 21
     - 1.6
   * - Total
     - 1,294
     - 91.1
     - 1,282
     - 89.5
     - 1,447
     - 106.5
   * - Target
     - 3,000
     - 210
     - 3,000
     - 210
     - 3,000
     - 210

At 6 ps the model gives 1,294 cells and 91.1 um2, against 7,026 cells and 484.3 um2 as built, so
both targets are met with room. The input ports hold nine tenths of what is left, at one cell each
(244 HB1xp67, 837 HB2xp67, 84 HB3xp67 and 7 HB4xp67, the last on scan inputs). If the tag macros
had the queue macros' median lead of 20.5 ps, their inputs would need no cell, and the total would
be 1,278 cells and 89.9 um2. Read data paths and clock gate enables need no cell after the move.

The report's new lines at FF:

::

  queue macro inputs, clock to pin from their own register (ps): 37.7 / 41.1 / 49.5 / 56.5 / 91.8
  queue macro read data, 1024 endpoints, hold slack as built (ps): 193.0 / 200.3 / 208.8 / 222.4 / 235.5
    margin   6 ps: queue macro clocks 17.9 / 19.2 / 20.5 / 26.6 / 26.6 ps ahead of their registers,
                  50.0 / 51.2 / 55.6 / 64.0 / 65.4 ps earlier than built,
                  read data hold slack after the move 139.5 / 144.4 / 154.0 / 162.4 / 180.7 ps
  total                    1294     91.1      1282     89.5      1447    106.5
    margin   6 ps: 1294 cells and 91.1 um2, within the targets
    margin   6 ps, tag macros at the queue macros' median lead: their inputs 0 cells 0.0 um2,
                  all paths 1278 cells 89.9 um2

Both runs read the build folder of signoff-6. The power split takes about three minutes, and the
report about 4.5 minutes as before:

::

  make power-groups POWER_NETLIST=... POWER_SPEF=... POWER_ACTIVITY=...
  PNR_DIR=... sta -no_init -exit scripts/hold_repair_report.tcl

The estimate leaves out the following:

- No layout was built with these changes. The slack before repair is the estimate described
  above, on the routed base's wires, and only each endpoint's worst path is followed, with the
  macros' read data paths timed apart. The 81 cells on no worst path are left out.
- The setup of the queue macros' write paths at SS with the earlier clock was not timed. The plan
  expects the lead to roughly double at SS.
- The tag macro figure with the queue macros' lead ignores the override stage's setup reserve.
- The input port cells use mean delays from today's paths, and the input registers' skew bar was
  not checked.
- The power split is one TT run on the workload's activity of signoff-6.

Release 1.1 layouts
-------------------

The model of hold-model-1 ran beside layout-1 to layout-4, not ahead of them, so the first layouts
were judged against the targets alone. We judged each change on the stage summaries after the
clock tree and on global routes, where ``report_corners`` now also counts the delay cells (HB
masters) and their area, before any detailed routing. Every layout below ran from the released
synthesized netlist, floorplan and placement, on 8 threads, and each took 2 to 4 minutes to the
routed database. Layouts 1 to 5 ran on changes that were committed together as 540f77b. The counts
are the summaries' delay cells, which include the inserted and the resized ones.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Delay cells after the tree
     - Delay cells on global routes
     - Hold at FF, routed (ps)
     - Setup at SS, routed (ps)
     - Decided
   * - hold-1 (released)
     - chains by location, macros at leaf depth, 10 ps margin
     - 
     - 7,026 (484.3 um2)
     - +4.5
     - +138.3
     - the starting point
   * - layout-1
     - chains by gate and leaf, macros ahead by query, one delay cell an input, 6 ps margin
     - 2,110 (140.1 um2)
     - 4,242 (267.8 um2)
     - +2.1
     - +66.2
     - the tree's stage holds what was planned; global routes doubled it
   * - layout-2
     - the override stage's reserve kept through hold repair
     - 2,110
     - 4,241
     - 
     - 
     - no change: hold repair was not what cost the reserve
   * - probe
     - reserve measured after each step of the tree's stage
     - 
     - 
     - 
     - 
     - the input delay cells took 5 override-stage endpoints to -32 ps
   * - layout-3
     - an input's delay cell taken back or held smaller where it costs setup or the reserve
     - 2,110
     - 4,178 (263.9 um2)
     - +9.2
     - +55.5
     - the tree's stage ends with the reserve; global routes still miss it by 18 ps
   * - layout-4
     - the tree's setup repair keeps 25 ps more
     - 2,113
     - 4,216 (266.1 um2)
     - +8.7
     - +136.8
     - only 2 endpoints miss on global routes, and 1,292 delay cells still come there
   * - probe
     - global routes: endpoints below the margin, and a repair confined to them
     - 
     - 
     - 
     - 
     - 33 endpoints below 6 ps; 9 cells cure them, where the default repair pads 1,289 more
   * - layout-5
     - hold repair confined to endpoints below the margin
     - 1,420 (98.0 um2)
     - 1,772 (120.2 um2)
     - +0.4
     - +87.9
     - kept
   * - layout-6
     - post-route hold repair on extracted wires to 3 ps (commit 540f77b)
     - 
     - 1,780 after it (120.7 um2)
     - +3.3
     - +87.9
     - sign-off's own extraction gave +0.8 ps at FF, too little for the revision
   * - layout-7
     - post-route hold repair to 6 ps (commits e55c4e2 and 27f4f94)
     - 1,420
     - 1,907 after it (128.1 um2)
     - +5.6
     - +87.9
     - the release layout; sign-off's slack check gives +4.1 ps at FF on base and revision

- In layout-1 the setup repair on global routes found 38 endpoints short of the override stage's
  reserve (-37 ps), resized 24,784 cells, and the hold repair after it added 1,291 delay cells.
  Timing the tree's database on global routes showed only 33 endpoints below the 6 ps margin at FF,
  so it was the repair's padding of endpoints that met the margin, not the wires, that took the
  cells. The option that confines the repair to the endpoints below the margin is kept in the
  tool's own options file.
- The input delay cells are sized by query. 1,040 inputs were short of hold at FF: 439 took the
  smallest delay cell, 503 the second, 95 the third and 3 the largest, and none was taken back for
  setup in layout-5.
- From layout-3 on, every layout kept the override stage's reserve after the tree. On the routed
  layout-7 the override stage keeps at least 138.9 ps (``make loop-report-routed``).

Extraction against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow extracts its routed layouts once, with the kit's rules, and times both corners on that.
Sign-off extracts the FF corner at minimum RC. On layout-6 we timed every endpoint at FF in the
func mode with both extractions (run extraction-1, ``scripts/hold_change.tcl`` and
``hold_change.py``, the flow's extraction as the base). The worst hold went from +3.53 ps in the
flow's extraction to +0.79 ps in sign-off's, on ``g_engine[6].u_queue.u_queue.u_macro/wdata_in[9]``.

.. list-table::
   :header-rows: 1

   * - Endpoints below, in the flow's extraction
     - Endpoints
     - Sign-off's less the flow's, least / 1% / 10% / median (ps)
   * - 6 ps
     - 100
     - -3.71 / -2.22 / -1.32 / -0.21
   * - 10 ps
     - 575
     - -3.71 / -2.04 / -1.48 / -0.36

The macro inputs lose most (median -1.32 ps of 125 below 10 ps), since their write data run on
long wires from the queue registers. The post-route margin was therefore raised from 3 ps to 6 ps:
the 1.83 ps that the revision took from a base endpoint in hold-change-1, and the 3.71 ps of this
run, rounded up.

Run hold-2
----------

Run hold-2 is the hold-repair report on the final base of release 1.1 (layout-7, commit 27f4f94),
timed at FF with the post-route stage's parasitics. The same layout was built again from a clean
checkout in run signoff-7, with the same final DEF by SHA-256, and sign-off passed it. The before
figures are those of release 1.0.1 (hold-1, signoff-6 and power-before-1), the after figures those
of hold-2, signoff-7 and power-after-1.

::

  hold repair cells: 2130 of 61123 placed cells (3.5%), 149.0 of 8446.2 um2 (1.8%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Target
   * - Hold-repair cells
     - 7,026
     - 2,130
     - at most 3,000
   * - Hold-repair area (um2)
     - 484.3
     - 149.0
     - at most 210
   * - Placed cells
     - 65,038
     - 61,123
     - 
   * - Standard-cell area (um2)
     - 8,797.2
     - 8,446.2
     - 
   * - Utilization
     - 56.6%
     - 55.1%
     - 
   * - Setup at SS, func / shift (ps)
     - +150.5 / +1,058.8
     - +119.4 / +1,057.8
     - at least 0
   * - Setup at FF, func / shift (ps)
     - +258.7 / +1,082.8
     - +238.4 / +1,082.2
     - at least 0
   * - Hold at SS, func / shift (ps)
     - +17.6 / +17.6
     - +21.8 / +21.8
     - at least 0
   * - Hold at FF, func / shift (ps)
     - +5.8 / +5.8
     - +4.1 / +4.1
     - at least 0
   * - Override stage at SS, routed (ps)
     - 138.3
     - 138.9
     - at least 110
   * - Port-register skew (ps)
     - 11.2
     - 16.9
     - within the locked bar
   * - Clock skew at the registers (ps)
     - 19.5
     - 29.9
     - 
   * - SLVT share
     - 2.4%
     - 12.3%
     - at most 25%
   * - TT workload power (mW)
     - 46.329
     - 46.141
     - at most 46.33
   * - Clock network (mW)
     - 3.023
     - 2.792
     - 
   * - Registers (mW)
     - 3.794
     - 3.816
     - 
   * - Combinational logic (mW)
     - 3.314
     - 3.423
     - 
   * - Hold-repair cells (mW)
     - 0.129
     - 0.040
     - 
   * - Macros (mW)
     - 36.068
     - 36.070
     - 

Every target is met. The cells by cause, from the report:

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Repaired
     - Cells in hold-1
     - Cells in hold-2
   * - Shift link, QN to the next flop's SI
     - 7,912
     - 45
     - 2,530
     - 46
   * - Register file macro input
     - 1,656
     - 432
     - 2,308
     - 478
   * - From an input port
     - 1,200
     - 1,161
     - 1,966
     - 1,537
   * - Register to a functional D input
     - 6,737
     - 80
     - 211
     - 120
   * - ``scan_in`` to the first flop
     - 8
     - 6
     - 11
     - 10
   * - Output ports and clock gate enables
     - 440
     - 1
     - 0
     - 1

- The shift links now join two flops of one leaf in 7,241 of 7,912 links, and two flops of one
  clock gate in 440 more. Only 77 links cross between clock gates (2,967 before), and 45 links
  took a cell.
- The macro inputs kept 478 cells where hold-model-1 estimated 16. The model moved each queue macro
  ahead by its own need, while the tree offers only the arrivals of its nets within 40 um of the
  macro. At FF the queue macros ended between 8.4 ps behind and 30.9 ps ahead of the mean register
  arrival, 10 of the 16 less than 7 ps ahead (``reports/macro_paths_post_route.rpt``). Their write
  pins keep at least 401.9 ps of setup at SS, the tag macros' at least 205.2 ps, and the read data
  at least 148.3 ps of hold at FF.
- The inputs took 1,537 cells where the model estimated 1,164. 1,040 inputs got their one delay
  cell, and repair then made delay cells of 256 port buffers and added others where one cell was
  not enough for every endpoint of the port.
- The SLVT share rose from 2.4% to 12.3%, because the tree's setup repair keeps 25 ps more on the
  override stage's paths and resizes the design to do so. Leakage at TT rose from 0.089 to 0.132 mW
  of the workload's power.
- The power by group comes from ``make power-groups`` on signoff-7's activity and TT extraction
  (run power-after-1). It gives 46.141 mW in all, sign-off's figure.

The revision on this base (run hold-change-2, ``make hold-change`` on the parasitics of signoff-7)
lowered no base endpoint's hold at FF by more than 3.77 ps, and only 9 endpoints by more than 2 ps,
none of them within 15 ps of zero. The least hold slack at FF is +4.13 ps on the base and on the
revision, so the 6 ps margin of the post-route stage left the revision its hold.

Not checked: the report was run at FF alone, since the cells are counted there; SS hold is
sign-off's (+21.8 ps).
