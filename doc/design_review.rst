============================
Langur-D2H design review
============================

The plan was reviewed before design work by working concrete cases through it, and the settled micro-architecture was reviewed again in the same way.
DR-1 to DR-13 come from the first review and RC-1 to RC-6 from the second. DR-14 to DR-18 come from the review of release 1.1, which recovers the base's hold-repair area, DR-19 to DR-24 from the review of release 1.2, which adds a 1.0 GHz grade, and DR-25 to DR-30 from the review of release 1.3, which puts spare cells into the 1.0 GHz base and adds a metal-only revision.
Every fix below is part of the specification.

Covers are testbench runs (``+test=NAME``), the Murphi models in ``formal/`` and flow runs.
Bench results are from the sign-off bench check at commit d878622 (eleven runs, all passing), the Murphi results from ``make model`` at commit dfef999, and layout results from the routed run route-19 and the sign-off run signoff-1 (see ``runs/``).


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-1
     - With one data credit, a snoop response in cycle n leaves ready high in n+1, so a second response or a write spends a credit that is gone and the pool goes to −1
     - serious
     - ``d2h_snp_data_ready`` is a reservation. The credit leaves the pool when ready rises and comes back if not taken, and writes see the pool less the reservation
     - ``+test=credits`` (one-credit pool, back-to-back snoop responses, a write in the same cycle) passes. ``formal/messages.m`` passes, and fails (M7) when ready is not a reservation
   * - DR-2
     - An engine reads line X with tag 5 and again with tag 6. Tag 6 merges into tag 5's entry and overwrites the engine's slot, so tag 5 never completes
     - serious
     - Each entry keeps a 16-bit attached vector and an engine attaches once. The second read issues untracked
     - ``+test=merge`` passes, including every entry and engine pair. ``+test=random`` seeds 1 and 2 pass (every tag completes once). ``formal/pipeline.m`` passes, and fails (P2) without the attached bit
   * - DR-3
     - A merge into entry 7 granted in the cycle of entry 7's response writes its tag at the edge of the fan-out read, which returns the old word, and the engine gets no completion
     - serious
     - The registered response masks merges into its entry and marks it closing. The tags are read at r+2, after the last merge write at r+1
     - ``+test=merge`` (response-to-merge offsets −3 to +3) passes. ``formal/pipeline.m`` fails (P4) without the closing mask
   * - DR-4
     - A write of line A in its compare stage while a read of A allocates entry 5 misses the entry and blocks nothing, so a later read of A merges onto stale data
     - serious
     - A registered allocation record is compared with every compare stage and head slot in the cycle in which it loads the entry
     - ``+test=snoop`` (read of A on engine 0, write of A on engine 1 at offsets 0 to 3, host answering the write first, a read on engine 2 after) passes. ``formal/pipeline.m`` fails (P6) without the record compare
   * - DR-5
     - A read granted as a merge in the cycle after a snoop of its line, or after a blocking grant of its line, attaches to an entry that should be blocked
     - serious
     - No merge is granted while the snoop register holds a snoop, and the issue stage's block masks merges into its entry until the blocked bit is set
     - ``+test=snoop`` (offsets s0 to s2) and ``+test=counterexamples`` (P3, M8) pass. ``formal/pipeline.m`` fails (P3, P5) without the masks
   * - DR-6
     - A core reset with ids 0 to 7 outstanding loses or double-counts credit returns, and a late response for the old id 3 completes the new id 3
     - serious
     - The cache-port state resets, returns during reset are ignored, ids carry an epoch that flips at each reset, and the link layer restarts its credit state with ``rst_core_n``
     - ``+test=core_reset`` (mid-traffic, tracked and untracked reads outstanding, late responses, a request in the first cycle after) and ``+test=counterexamples`` (M1, M2, M4 to M6) pass. ``formal/messages.m`` passes with the link-layer rules it required
   * - DR-7
     - The AXI register gate opens only on a write, so an AXI reset never loads the defaults, and gated head-valid bits keep stale requests through a core reset
     - serious
     - Every gate's enable includes its domain's reset, and valid bits and state are not gated
     - ``+test=axil_reset`` and ``+test=core_reset`` pass on the RTL, and every run passes on the synthesized and the routed netlist (sign-off gate-level simulation, route-19)
   * - DR-8
     - Sign-off adds 2.0 or 1.0 mW to the macros' placeholder Liberty power of about 5 mW, so the 20 macros count about 135 mW instead of 36 and the grid fails
     - serious
     - Sign-off reads a run-time copy of the macros' Liberty with internal and leakage power removed
     - Sign-off power and IR checks pass on route-19 (run signoff-1): the macros count 36.1 mW together (16 x 2.0 and 4 x 1.0 mW plus pin switching), and the static drop is 1.20% on VDD and 1.09% on VSS
   * - DR-9
     - Finding the heads that read a snooped line from D-bit vectors costs about 190 cells, so the late change needs about 300 cells at 24 entries and 340 at 32
     - serious
     - Each head carries the 5-bit index of its matching entry, and the override stage has room for a second level
     - Trial synthesis (``make eco-trial``) could not resolve the change: the whole netlist came out 453 cells smaller than the base, with about 300 cells of seed noise, and the arbiter synthesized alone grew by 209, 239 and 268 cells over three seeds. The ECO on the routed base decides (run eco-8): 274 cells added with repair, against the limit of 300, using the heads' 5-bit index
   * - DR-10
     - SDFH clock to QN, setup and gated-branch skew at SS leave about 880 ps, not 930. The grant-to-east-edge path had 50 ps of slack, and the late change adds 40 to 80 ps
     - serious
     - The grant is registered beside the arbiter and the D2H request is built in the next cycle (latency 5). Every path through the override stage keeps 110 ps of slack at SS
     - ``make loop-report-routed`` on route-19 with extracted parasitics: every path through the override stage keeps 138.3 ps or more, and the paths from the grant register 143.4 ps. After placement, before the loop registers were repaired against the reserve, the paths from the grant register had kept only 94.9 ps. With the late change (``make eco-loop-report``, run eco-8) the worst group keeps 65.7 ps, so the change used at most 80.4 ps of the 110
   * - DR-11
     - A stage added later for timing moves every grant by a cycle, and the model no longer matches
     - minor
     - Every stage's depth is fixed in the specification and the model before the RTL
     - ``+test=workload`` grant-trace comparison passes after the only loop change so far (the head index, commit 851d8c1)
   * - DR-12
     - A one-cycle core event between two ``clk_axil`` edges is never sampled
     - minor
     - Counters and sticky bits live in the core domain
     - ``+test=registers`` passes
   * - DR-13
     - The plan gave the wrong reason for writing our own macro model
     - minor
     - The reason is now the kit model's own faults. It ORs data into the word, ignores the mask and does not compile
     - ``+test=merge`` (an entry of engines 0 to 3 re-allocated by engine 0 alone, then a merge by engine 2) and the tag wrapper unit bench pass

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - RC-1
     - One line can hold several window entries while each head keeps a single entry index, so a merge or a block lands in one entry and misses the others
     - serious
     - One entry per line. A read whose line is in an unusable entry, or in the allocation record of its grant cycle, issues untracked
     - ``formal/pipeline.m`` (one entry per line) passes, as do ``+test=random`` seeds 1 and 2 and the RTL assertion that no two valid entries hold one line
   * - RC-2
     - A write granted one cycle after an allocating read of its line sees neither the new entry nor the record, so the entry is never blocked
     - serious
     - The candidate-versus-record match is registered with the grant, and the issue stage blocks the record's entry
     - ``+test=snoop`` and ``+test=counterexamples`` (P3, a write one to four cycles after the allocating read) pass. ``formal/pipeline.m`` fails (P3) without the registered record match
   * - RC-3
     - The link layer returns its initial credits while the block is still in reset, and the pools lose them
     - serious
     - New output ``d2h_crd_ready``. Returns are counted only while it is 1, and the link layer returns credits only then
     - ``+test=core_reset`` and ``+test=counterexamples`` (M1, M2) pass. The messages model showed that returns in the first cycles of the reset are still counted and cleared, so the link-layer rule waits for the rise of ``d2h_crd_ready`` after the release
   * - RC-4
     - After two core resets the epoch bit is back at its old value, so a response to a request from two resets ago is accepted
     - serious
     - One bit cannot tell the two apart, so the link layer discards every response to a request from before a core reset (integration rule)
     - Integration rule. ``+test=core_reset`` and ``+test=counterexamples`` (M6) run two resets with a host that follows it, and every run fails on a duplicate outstanding id
   * - RC-5
     - An engine's second merge into an entry, granted in the cycle after its first, overwrites the first tag, because the attached bit is not yet set
     - serious
     - The merge in the grant register masks that engine from that entry until the attached bit is set
     - ``+test=merge`` (back-to-back reads of one line from one engine) passes. ``formal/pipeline.m`` fails (P1) without the mask
   * - RC-6
     - The skew between the ``clk_core`` and ``clk_axil`` pins is taken as zero, so a real skew can break hold between the domains
     - serious
     - The integration notes limit the pin skew to 10 ps at every corner, and the SDC adds it to the uncertainty between the clocks in both directions
     - Sign-off timing of route-19 (run signoff-1) with the added uncertainty passes setup and hold at SS, TT and FF in both modes, with +5.8 ps of hold at FF


Release 1.1 review
==================

Release 1.1 keeps the RTL, testbench, outline, pins, macros and power grid of release 1.0.1, and
changes the base layout's scan order, clock tree and hold repair, then makes the snoop-priority
revision again on the new routed base. The figures below are from the release layout (layout-7,
commit 27f4f94) and its hold-repair report (run hold-2), see ``runs/hold_repair.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-14
     - After a leaf-by-leaf restitch all flops of one leaf sit in one chain, so the revision's six flops, which lie together in the arbiter, all take one chain when they hang on their nearest ungated leaf: 1,112 flops against 1,106, and the chain-balance check fails
     - serious
     - The revision takes a shortest chain first, then the nearest ungated flop of that chain whose successor shares its leaf, and hangs the new flop on that leaf. The base's restitch spreads the arbiter's ungated leaves over the core chains
     - The revision's six flops went to four chains, 0.4 to 31.2 um from their anchors; its floorplan and scan check passes with chains of 1,107 and 1,108 flops, and the scan flush passes through all 8 chains of its final netlist (``make eco-checks``)
   * - DR-15
     - A post-route hold repair that leaves base endpoints at 0 to +1 ps at FF gives the revision, which may not touch base cells, no hold; reusing the base's post-route stage in the revision would move base cells and the frozen clock buffers
     - serious
     - The base's post-route stage (``flow/post_route.tcl``) repairs to 6 ps at FF on its own extraction: the largest fall of a base endpoint caused by the revision (1.83 ps, run hold-change-1) and the largest loss of sign-off's minimum-RC extraction against the flow's near the margin (3.71 ps, run extraction-1). The revision has its own hold pass with base cells and untouched base nets locked, counted within its 300 cells
     - Sign-off's slack check gives +4.1 ps of hold at FF on the base and on the revision, whose hold pass added no cell (264 cells added in all) and whose frozen check passes
   * - DR-16
     - With the queue macros clocked no later than the mean register arrival, a write pin's 38 ps from clock to pin still falls about 20 ps short of the 50 ps macro hold and 8 ps uncertainty, which keeps most of the macro-input cells and misses the 210 um2 target in the estimate
     - serious
     - The tree's stage moves each macro's clock buffer up the tree, by timing query, to the net that puts the macro ahead of its writers by what its worst input needs at FF, while every path into the macro keeps the 110 ps reserve at SS
     - Run hold-2: 478 cells on 432 of 1,656 macro inputs (2,308 in hold-1), 2,130 hold-repair cells and 149.0 um2 in all. The write pins keep at least 401.9 ps of setup at SS on the queue macros and 205.2 ps on the tag macros (``reports/macro_paths_post_route.rpt``)
   * - DR-17
     - The revision's moved-cells goal counts 2% of the old base's 65,038 cells, so a revision that moves 1,250 cells on a base of about 61,000 passes sign-off and breaks the requirement
     - moderate
     - The goal is 2% of the present base's placed cells, taps and macros left out: 1,185 of 59,278
     - ``signoff/langur_d2h_eco.toml`` and the revision's goals check in sign-off
   * - DR-18
     - The floorplan and scan check read the detail-placed DEF against a chain file that the restitch after the tree rewrites, so a chain whose length moved fails, while the shipped chains are checked only by the scan flush
     - moderate
     - Each stitch writes its own chain file (``scan_chains_place.txt`` after placement, ``scan_chains.txt`` after the tree), and sign-off's build runs the check on the final layout with the final chain file (``make check-floorplan-final``)
     - ``make check-floorplan-final`` passes on layout-7, and fails on a copy of the chain file in which chain 4 is one flop longer (``FAIL scan: chain 4 is clk_core, 1106 flops, parity 0, but ... records clk_core 1107 0``)



Release 1.2 review
==================

Release 1.2 adds a 1.0 GHz speed grade of both revisions from the same RTL and ECO patch, and keeps the
900 MHz grade as released. The figures below are from the grade's run record, ``runs/speed_grade.rst``:
the starting list (starting-1), the grade's base layout (layout-1ghz-3, commit 68bb31c) and the
revision on it, and the grade's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-19
     - At 1.0 ns the override stage keeps about 28 ps against the 80 ps that the base must leave, and clock scheduling cannot make it up, because the loop's longest paths start and end at the same state registers and the tag macros need their early clock for hold
     - serious
     - The grade is synthesized at 1.0 ns, the loop's cells go to SLVT after placement, and the repairs before and after the tree time the stage with its reserve. A placement group for the arbiter, the head stages' output registers and the grant register was tried and dropped, since it cost the stage 26 to 33 ps at placement. No clock is scheduled for the stage
     - Starting list: 201 stage endpoints below 80 ps, worst 36.4 ps, and 68 below with the loop at SLVT (the worst path, from the cache port's response register, was already SLVT). Layout-1ghz-3 keeps 127.1 ps on the stage, routed (``make GRADE=1ghz loop-report-routed``)
   * - DR-20
     - A base that spends the revision's share (25% SLVT, 3,000 hold cells, paths at +5 ps outside the stage) leaves the revision no room
     - serious
     - The base is held to 24.5% SLVT, 10 ps of setup outside the stage (the repairs' margin), 80 ps on the stage (the repairs aim at 110 ps) and its arbiter region below the average density (4 sites of padding). The revision's new cells start inside that region
     - Layout-1ghz-3: SLVT 15.9% of the base (``make GRADE=1ghz final-checks`` with its 24.5% limit), arbiter region 45.7% against 53.4%, hold-repair cells 2,098 (hold-1ghz-1). The revision adds 257 cells and keeps its arbiter region at 47.7%
   * - DR-21
     - A total energy a request of 52.8 pJ leaves the logic 13.5% more than in release 1.1, not the intended few percent
     - moderate
     - The macros count the grade's 40.016 mW and the rest at most 5% more energy a request, so the TT workload power is at most 51.8 mW (locked)
     - Sign-off's power goal on both revisions of the grade
   * - DR-22
     - A projection that moves every class by 111 ps misses the AXI-domain paths, which lose 222 ps, and reports no endpoint below target
     - moderate
     - The starting list times release 1.1's routed base with the grade's constraints and its own sign-off parasitics, by class, against each class's target
     - Starting list (starting-1): every class timed; only the override stage falls below its target. The AXI domain keeps 843.0 ps and the crossings 696.9 ps
   * - DR-23
     - A post-route hold margin taken from the revision's hold change on the finished 1.0 GHz base makes the base depend on its own revision
     - serious
     - The post-route margin stays 6 ps, the base is frozen once before the revision, and the revision repairs its own hold within its 300 cells
     - The revision's ``[frozen]`` start is the grade's base DEF, its hold pass added no cell, and sign-off's hold check passes on it at SS and FF
   * - DR-24
     - The bench's rate is grants a cycle times its own clock, so at 1.0 ns a single missed grant in the 6,000 counted cycles reads 999.83 M/s
     - minor
     - The target is one grant a cycle at the bench's 1.0 ns, and the frequency is left to timing. Sign-off passes the design file's first clock period, 1.0 ns, to every bench run
     - The bench figure of the grade's sign-off: 1,000 M line requests/s, 5 cycles of latency


Release 1.3 review
==================

Release 1.3 puts spare-cell clusters into the 1.0 GHz base, makes the snoop-priority revision again on
that base, and adds the merge-off revision (``eco/merge_off.rst``) as a metal-only ECO on it. The
figures below are from the release's run record, ``runs/spare_base.rst``: the spare base's layouts
(layout-spare-1 and layout-spare-2), the revisions on it (eco-spare-4 and metal-1) and the grade's
sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-25
     - Spare scan flops with their clock tied stop scan domains and stitching, the constraint check reports them as unclocked registers, and the floorplan and scan check and the scan flush fail on flops in no chain
     - serious
     - The spare stage writes the list of spare instances. Scan domains and stitching, the constraint check, the floorplan and scan check, the scan flush and the reset check skip exactly the listed cells and stop where a listed pin is on anything but its cluster's tie net or a listed output has a load. A revision that uses a spare takes it off its own copy of the list
     - CI's flow through placement on the spare base with the floorplan and scan check and its spoiled cases ``floorplan_spares_functional_flop`` and ``floorplan_spares_flop_clocked``; the scan-flush cases ``spare_functional_flop`` and ``spare_flop_clocked`` in ``make GRADE=1ghz check-cases``; the scan flush on every final layout of the grade
   * - DR-26
     - An 80 ps share of the override stage is below the revision's measured need (85.0 ps on release 1.2's base), and spare clusters in the arbiter's region take sites that its new cells used
     - serious
     - The stage is judged at 110 ps at SS in the spare base. Aimed at 110 ps the repairs kept 109.5 ps routed (layout-spare-1), so they aim at 115 ps
     - ``make GRADE=1ghz loop-report-routed``: 126.2 ps routed on layout-spare-3, no group below 110 ps. On it the snoop-priority revision adds 285 cells, moves none and uses at most 106.2 ps of the stage (eco-spare-5), and signs off in signoff-13
   * - DR-27
     - The MERGE_OFF flop on a leaf chosen by distance alone loses its write clock gate, so a W beat ahead of its AW or a write to another register loads the bit
     - serious
     - The flop takes the spare flop nearest a flop on a leaf of the write clock gate's clock (``spare_69_dff_0``, 1.3 um from ``u_regs.weights[5]``), joins that leaf under ``[frozen] except``, and follows that flop in chain 7. Its output goes to the merge window as data
     - The equiv, rtl and frozen checks of the revision's sign-off; the patched bench's ``merge_off`` run, with W ahead of AW while the held address decodes DATA_RESERVE and back-to-back writes to other registers while the bit is 1
   * - DR-28
     - An AXI4-Lite reset alone returns MERGE_OFF to 0 and reopens merging in mid-traffic, before software can write the bit again
     - moderate
     - None to the reset value: 0 keeps the base's behaviour, and the other RW registers return to their defaults in the same way. The revision's note states the core cycle from which merging reopens
     - The ``merge_off`` run resets the AXI4-Lite domain alone with the bit at 1 in mid-traffic, checks the first merge against that cycle, and makes an access in the first cycle out of reset
   * - DR-29
     - A merge granted in the cycle before a write of 1 is counted by MERGE_COUNT in the cycle in which the bit is already 1
     - minor
     - The rule is stated by grant cycle: no merge is granted from the cycle that starts at the write's edge, and a merge granted in the cycle before attaches, shows on the trace and is counted
     - The ``merge_off`` run writes the bit, 1 and 0, at each offset from a merge grant, −2 to +2 cycles, and checks MERGE_COUNT after each
   * - DR-30
     - The cluster count does not follow from the pitch: a 20 um pitch on the 180.09 x 128.52 um core gives about 50 points off the macros, not 35
     - minor
     - The core is cut into 10 x 7 tiles of 18.01 x 18.36 um. A tile whose centre is too near a macro takes its cluster at the nearest point that is not, so the channels between the queue macros get clusters too and every tile has one: 70 clusters, 980 spares and 70 tie cells
     - The spare stage's record on layout-spare-2: 70 clusters, 1,050 cells, the farthest row point 13.0 um from a cluster

