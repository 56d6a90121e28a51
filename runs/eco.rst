Snoop-priority ECO on the routed base
=====================================

The revision is made on the signed-off base layout (run signoff-2, commit 9ef0f29) by the stages in
``eco/layout.mk``. Nothing is placed or routed from scratch: the base's 70,319 placed instances
(65,038 cells that sign-off counts, with taps and macros besides) keep their places, and only the
nets whose pins change are routed again. The limits of the revision's note bind: at most 300 cells
added, repair included, and at most 2% of the base's 65,038 placed instances moved, which is 1,300.

Method
------

No tool computes a functional patch, so we synthesize the patched RTL with the new module
``snoop_priority`` kept whole (``tools/eco_synth.tcl``). That netlist is the revision's reference
for equivalence (``files.synth``). Carrying the fan-in cones of the changed registers, as the usual
recipe goes, would copy the whole grant update: the request vector feeds the age matrix, the weight
and starvation counters, both credit pools and the grant register, about 600 registers. We cut
at the module's border instead, which the RTL draws for this purpose.

* ``eco/carry.py`` simulates the base's routed netlist and the revision's netlist on the same random
  patterns, with flops, ports and macro outputs as free variables, and matches every input of the
  kept module with a base net of the same function, in either polarity. Words are drawn so that
  wide compares come out true often, also between fields at other offsets, and so that a compare
  that leaves out one bit differs from a full one. Each cut must agree on two more seeds.
* The snoop hit has no net of its own in the base, so its six OR gates are carried from the
  revision's netlist. Each bit of the base's request after the starvation level has exactly one root
  net (a buffer or inverter of another carrier follows it), and that net's loads move to the
  module's output.
* The module is synthesized again over the matched nets (``tools/eco_carry_synth.tcl``), so that it
  reads them in the polarity that the base has. Where a net exists in both polarities, each port
  of the module is tried in the other one and kept where it needs fewer cells.
* ``eco/insert.tcl`` reads the routed base, removes the fill, moves the loads, adds the cells at
  the centre of the pins they connect to and legalizes them with every base cell locked. The six
  flops become scan flops on the clock leaf of the nearest ungated flop, and each goes into a
  shortest chain of ``clk_core`` behind its nearest chain flop, so that the chains stay balanced.
  Repair then sizes the new cells first and buffers only where sizing is not enough, with every
  base cell and net untouchable but the nets that the new cells read.
* Incremental global routing gives new guides to the 203 nets whose pins changed, and
  ``eco/route.tcl`` routes them in detail. Fill, netlist and GDS come from the base's own finishing
  stage and merge.

Runs
----

The first runs were made on a scratch copy of the flow while the method settled; each decided one
step of it.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells added (repair)
     - Setup WNS
     - Hold
     - Result and what followed
   * - eco-1
     - 252 (0)
     - -275.3 ps (placement)
     - +9.5 ps
     - The wrapper was synthesized without constraints, and the priority's find-first and compare
       sat in series with a weak flop output. The wrapper got the base's arrivals as constraints.
   * - eco-2
     - 260 (0)
     - -68.7 ps (placement)
     - +9.5 ps
     - Fanout of 12 on the entry flops, weak inverters. Repair of the new logic was needed.
   * - eco-3
     - 260 (1,009)
     - not kept
     - not kept
     - Repair with the 110 ps reserve added to the loop's uncertainty, and base cells marked in the
       database only, rebuffered and resized the base (1,009 buffers, 882 cells resized). Repair
       now runs with the timer's own dont-touch on every base cell and net, and without the reserve.
   * - eco-4
     - 264 (4)
     - +68.6 ps routed
     - +4.5 ps at FF
     - Frozen check passed (264 added, 0 moved, 498 nets rerouted). Equivalence failed on the six
       new flops: the reset input had been matched with a clock gate's enable, which differs from
       the reset only on rare patterns. Cuts are now checked on two more seeds.
   * - eco-5
     - 304 (24)
     - +66.1 ps routed
     - +4.5 ps at FF
     - Over the limit of 300: every input now read its own polarity, and the wrapper needed more
       inverters. The polarity search came in and gave 260 cells before repair.
   * - eco-6
     - 272 (12)
     - +32.2 ps routed
     - +4.5 ps at FF
     - Equivalence failed again on the new flops: the snoop compares had been matched with base
       nets that leave out one address bit. Patterns with one bit turned over now tell them apart.
       The floorplan check failed too, since all six flops went into chain 5 (1,112 flops against
       1,106); each flop now goes into a shortest chain.
   * - eco-7
     - 282 (22)
     - +63.8 ps routed
     - +4.5 ps at FF
     - Equivalence, RTL match, frozen and slack passed. Electrical failed on seven pins of one base
       net whose slew the new loads raised to 0.331 ns against 0.32: the nets that the new cells
       read may now be buffered, with a 10% slew margin.
   * - eco-8
     - 274 (14)
     - +65.7 ps routed
     - +4.5 ps at FF
     - Equivalence, RTL match, frozen, electrical and slack passed (sign-off setup +77.1 ps, hold
       +5.8 ps). In the first whole sign-off, extraction missed 21 nets around the new flops and
       power stopped on ``armed_entry[4]:SI``: new names held plain brackets, which DEF and SPEF
       read as bus indices. New names are now escaped as the base's are (eco-9, the same layout).

Override stage
--------------

``make eco-loop-report`` runs the base's report on the revision's routed layout with its extracted
parasitics (run eco-8). Every group stays positive, and the change used at most 80.4 ps of the
110 ps reserve, in the request and data pools, whose paths now pass the new select.

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Base (route-19)
     - Revision (eco-8)
     - Reserve used
   * - Into the request and data pools
     - 148.1 ps
     - 67.7 ps
     - 80.4 ps
   * - Into the age matrix
     - 159.3 ps
     - 87.3 ps
     - 72.0 ps
   * - Into the weight counts
     - 138.3 ps
     - 70.4 ps
     - 67.9 ps
   * - Into the starvation counts
     - 148.8 ps
     - 79.5 ps
     - 69.3 ps
   * - Into the grant register
     - 159.3 ps
     - 90.5 ps
     - 68.8 ps
   * - Into the head pop
     - 152.3 ps
     - 80.2 ps
     - 72.1 ps
   * - Into the acceptance
     - 149.6 ps
     - 79.5 ps
     - 70.1 ps
   * - From the grant register
     - 143.4 ps
     - 65.7 ps (into ``armed_entry[1]``)
     - 77.7 ps

The worst setup path at sign-off (+77.1 ps at SS) runs from the response register
``u_cache_port.rsp_q_id[14]`` through the eligibility logic to the base request at 0.801 ns, then
through the new select (``eco_193``, OR2x6, the starvation flag's fan-out, and ``eco_208``, AO32,
together 83 ps) into the credit pools (``u_arbiter.data_pool[3]``). The worst hold path at FF
(+5.8 ps) is a base path, as in the base.

.. code-block:: text

    0.8010 v rebuffer11580/Y (INVx2_ASAP7_75t_SL)
    0.8347 v u_arbiter.u_snoop_priority.eco_193/Y (OR2x6_ASAP7_75t_SL)
    0.8839 v u_arbiter.u_snoop_priority.eco_208/Y (AO32x2_ASAP7_75t_SL)
    0.9317 v _089922_/Y (AO32x1_ASAP7_75t_L)
    ...
    0.0771   slack (MET)

Not checked: hold at the revision's new scan links in shift mode is covered only by sign-off's
shift-mode timing, and the carried cuts rest on simulation until sign-off's equivalence proves the
whole netlist.

Sign-off
--------

``make signoff`` at commit c447b92 (run signoff-3) rebuilt both revisions and gave the revision
SIGNOFF FAIL on three checks, all from the unescaped names of eco-8:

.. code-block:: text

    FAIL  parasitics   0 of 3 items passed
            fail SS: 21 of 67796 loaded nets have no or partial parasitics (unrouted or open?): _004975_,
            _006028_, _006737_, clknet_leaf_106_clk_core, clknet_leaf_71_clk_core and 16 more
    ERROR power        0 of 1 items passed
            error run: the parasitics do not fit the layout (instance
            u_arbiter.u_snoop_priority.armed_entry\[4\]$_SDFF_PP0_:SI not found)

With the names escaped (eco-9: the same 274 cells, places and wires), the revision's configuration
alone gave SIGNOFF PASS (run signoff-4, commit 623e387, with ``--record``):

.. code-block:: text

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        6 of 6 items passed     cells_added 274 (at most 300), cells_moved 0 (at most 1300)
    figures: setup_slack_ns=0.0771 hold_slack_ns=0.005813 power_mw=46.352 die_area_um2=24497
    SIGNOFF PASS langur_d2h_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (signoff-3)
     - Revision (signoff-4)
   * - Setup at SS, func
     - +150.5 ps
     - +77.1 ps
   * - Hold at FF
     - +5.8 ps
     - +5.8 ps
   * - Static IR drop, VDD and VSS
     - 1.20%, 1.09%
     - 1.20%, 1.09%
   * - Power at TT on the workload
     - 46.34 mW
     - 46.35 mW
   * - Placed cells
     - 65,038
     - 65,312
   * - Wire length
     - 681,205 um
     - 686,019 um
   * - Nets whose routes changed
     -
     - 529
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0

The project's own checks passed on the revision (``make eco-checks``): the floorplan check, the scan
flush of every chain (chains 0 and 5 have 1,108 flops, the others 1,107, and chain 7 175), the
four-state reset simulation, the SLVT share (2.6%), and ``eco/check_unchanged.py``, which finds the
20 macros in the base's places and the pins, outline and power grid unchanged, and fails on a copy
with one macro moved by 54 nm.

Release
-------

``signoff run --release``, which fails on any open item, then passed both revisions at commit
08c5c7e: the base on the layout of signoff-3 (release-1, 29 checks passed) and the revision on the
layout of signoff-4 (release-2, 30 checks passed, its figures within 2% of its recorded row).

Run signoff-5 is the whole ``make signoff`` from a clean checkout of commit 818690b, with an empty
build folder: synthesis and layout of both revisions, the project's own checks on both, then both
configurations, in 111 minutes at ``-j 8``. Both passed:

.. code-block:: text

   SIGNOFF PASS langur_d2h_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS langur_d2h: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of signoff-3 and signoff-4 (setup +150.5 and +77.1 ps at SS, hold +5.8 ps at
FF, power 46.34 and 46.35 mW). Both final DEFs are byte for byte those of the earlier runs. The GDS
files differ only in the date fields of their library and structure headers (1,134 and 1,152 bytes),
so the hand-off views of handoff-1 and handoff-2 describe the same layouts.

The checkout was then advanced to commit 52bfb69, which adds the level's unit bench, and both
configurations passed ``signoff run --release`` on the layouts of signoff-5: the revision with 30
checks (release-4) and the base with 29 (release-3), each with its figures within 2% of its recorded
row.

.. code-block:: text

   SIGNOFF PASS langur_d2h_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS langur_d2h: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0.1 (commit 23b498d) changes only the testbench, the grant-trace regression, the run
records and the recorded power. Run signoff-6 is the whole ``make signoff`` from a clean checkout of
23b498d with an empty build folder, in 100 minutes at ``-j 8`` (a CI run shared the machine for 26
of them). Both configurations passed, with the figures of signoff-5 (setup +150.5 and +77.1 ps at
SS, hold +5.8 ps at FF, power 46.329 and 46.356 mW), and the project's own checks passed on both
revisions:

.. code-block:: text

   SIGNOFF PASS langur_d2h_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS langur_d2h: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pass scan: 7920 flops on 8 chains (base), 7926 (revision); scan flush: 0 failures on both
   reset check: 13 control ports over 200 cycles after 16 reset cycles, 0 unknown (both netlists)
   slvt share: pass, 2.4% (base) and 2.6% (revision) against a limit of 25%

Both final DEFs are byte for byte those of signoff-5 (SHA-256 36f491a96aac0de0 for the base and
e5addbf8e6d26f3f for the revision, first 16 hex digits). In the same checkout the grant-trace
regression passed on the final netlists (grant-trace-3), and ``signoff run --release`` then passed
on both configurations, the base in 48 minutes (release-5, 29 checks passed) and the revision in 44
(release-6, 30 checks passed). Each run's figures equal its row of ``runs/signoff.csv`` at the
precision that the run prints, and its record check passed 17 of 17 items:

.. code-block:: text

   SIGNOFF PASS langur_d2h: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS langur_d2h_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 still builds from its own commit: in run rebuild-1, ``make gds eco-gds`` in a clean
checkout of 52bfb69 with an empty build folder rebuilt both layouts in 9 minutes, and both final
DEFs equal those of signoff-5 and signoff-6 by SHA-256.

Release 1.1
-----------

Release 1.1 rebuilds the base with its chains stitched again by clock leaf, its queue macros clocked
ahead and a post-route hold repair (``runs/hold_repair.rst``), and the revision is made again on the
new routed base with the same patch and the same stages. Two rules of the stages changed:

- Each new flop takes a shortest ``clk_core`` chain first, then the nearest ungated flop of that chain
  whose successor hangs on the same leaf, and joins that leaf and scan enable between the two. The
  old rule took the clock of the nearest ungated flop anywhere and could put all six flops on one
  chain once the base's chains run leaf by leaf.
- A hold pass at both corners follows the setup repair, with the base cells and the untouched base
  nets locked, to a 2 ps margin. Its cells count with the others.

On the base of layout-7 the insertion found these anchors:

.. list-table::
   :header-rows: 1

   * - New flop
     - Chain
     - Behind
     - Leaf
     - Distance (um)
   * - ``armed_entry[0]``
     - 3
     - ``u_window.blocked[2]``
     - ``clknet_leaf_66_clk_core``
     - 0.4
   * - ``armed_entry[1]``
     - 6
     - ``u_window.closing[11]``
     - ``clknet_leaf_61_clk_core``
     - 8.2
   * - ``snoop_armed``
     - 4
     - ``u_window.attached[147]``
     - ``clknet_leaf_140_clk_core``
     - 23.4
   * - ``armed_entry[2]``
     - 5
     - ``u_arbiter.grant_q[3]``
     - ``clknet_leaf_117_clk_core``
     - 31.2
   * - ``armed_entry[4]``
     - 3
     - ``u_issue.rec_entry_q[4]``
     - ``clknet_leaf_137_clk_core``
     - 1.4
   * - ``armed_entry[3]``
     - 0
     - ``g_engine[9].u_queue.held_hit_q``
     - ``clknet_leaf_67_clk_core``
     - 1.1

The chains hold 1,108, 1,107, 1,107, 1,108, 1,107, 1,107 and 1,107 flops on ``clk_core`` and 175 on
``clk_axil``. The revision adds 264 cells (6 flops, 250 carried cells and slew buffers, 8 from setup
repair and none from the hold pass, whose worst endpoint at FF on global routes was a base endpoint
at +0.9 ps that it may not touch). It moves 50 loads, touches 477 nets and routes the wires of 207
again, with 0 router and 0 antenna violations. Sign-off counts 264 cells added, none removed,
resized or moved, and 502 nets rerouted, against limits of 300 added and 1,222 moved (2% of the new
base's 61,123 placed cells). The worst clock pin slew at TT stays 35.5 ps (limit 60), with the new
flops at most 31.2 um from their anchors.

On the released base, the same rule had found anchors up to 133.5 um away, because that base's
chains ran by location and chains 0, 1 and 3 had no arbiter flop, and sign-off's clock check then
failed on the slew at those flops (104.2 ps at TT). That trial was not kept; on the new base the
restitch spreads the arbiter's ungated leaves over the core chains.

The override stage on the routed revision keeps 68.3 ps at SS (``make eco-loop-report``, pools
group), against 138.9 ps on the base, so the change uses at most 70.6 ps of the 110 ps reserve.

Run signoff-7 is the whole ``make signoff`` of release 1.1 from a clean checkout of 27f4f94 with an
empty build folder, with ``--record``, in 103 minutes at ``-j 8``. Both final DEFs equal those of
layout-7 (SHA-256 8bfa9487a81eb17f for the base and b18cde2b1cf7f6d5 for the revision, first 16 hex
digits). Both configurations passed, and the project's own checks passed on both revisions:

.. code-block:: text

   SIGNOFF PASS langur_d2h_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS langur_d2h: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass scan: 7920 flops on 8 chains (base), 7926 (revision); scan flush: 0 failures on both
   spoiled chain file: FAIL scan: chain 4 is clk_core, 1106 flops, parity 0, but ... records clk_core 1107 0
   reset check: 13 control ports over 200 cycles after 16 reset cycles, 0 unknown (both netlists)
   slvt share: pass, 12.3% (base) and 12.5% (revision) against a limit of 25%

The record check wrote the figures to ``runs/signoff.csv`` instead of comparing them, which is what
``--record`` does; the renewed file is commit c85c3a3. The revision's setup at SS is +87.5 ps, hold
+4.1 ps at FF and +20.9 ps at SS, and its power 46.172 mW.

In the same checkout, advanced to c85c3a3 with a clean working tree, the grant-trace regression
passed on the final netlists (grant-trace-4), and ``signoff run --release`` then passed on both
configurations, the base in 38 minutes (release-7, 29 checks passed) and the revision in 42
(release-8, 30 checks passed), each with its record check passing 17 of 17 items against the
renewed ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS langur_d2h: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS langur_d2h_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0.1 still builds from its own commit: in run rebuild-2, ``make gds eco-gds`` in a clean
checkout of 23b498d with an empty build folder rebuilt both layouts in 9 minutes, and both final
DEFs equal those of signoff-6 by SHA-256.

Unit bench of the level
-----------------------

A hand mutant that drops the core reset of ``snoop_armed`` survives the block's bench, because after
a reset no head reads an entry before an allocating grant disarms the priority. The level's unit
bench (``eco/unit/snoop_priority_tb.sv``, written from the revision's note) drives the module's
inputs directly, at window depths 19 and 32, and checks ``req`` and both registers in every cycle.
Run unit-1 (``make eco-unit-mutants``, on the RTL of commit 818690b with this bench added):

.. list-table::
   :header-rows: 1

   * - Module copy
     - Result
   * - unmodified
     - passed
   * - reset of ``snoop_armed`` removed
     - killed, ``req`` 0020 where 0224 is expected in the first cycle after the reset
   * - reset of ``armed_entry`` removed
     - killed by the register check only
   * - disarm on a grant removed
     - killed
   * - find-first from the highest-numbered head
     - killed
   * - class check removed
     - killed

The entry register is read only while the priority is armed, and every hit that arms it loads the
entry, so its reset cannot reach ``req``. Only the check of the registers against the note's table
sees that mutant.
