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
