Spare base and merge-off revision
=================================

Release 1.3 puts spare-cell clusters into the 1.0 GHz base, makes the snoop-priority revision again
on it, and adds the merge-off revision as a metal-only ECO. This record follows the runs that decided
something. Slacks are setup at SS in ps unless a line says otherwise. Every layout run used 8 threads.

Spare clusters (layout-spare-1)
-------------------------------

The spare stage (``flow/spares.tcl``) runs after global placement. It cuts the core into tiles no
wider than 20 um and puts one cluster in each: 2 NAND2, 2 NOR2, 2 INV, AND2, OR2, AOI21, OAI21, XOR2,
BUFx2, the hold delay cell HB1xp67 and one SDFHx1, all LVT, with a TIELOx1 for their inputs.

A first version put a cluster at each tile's centre and dropped the centres on a macro or its halo.
The queue macros stand at a pitch of 17.9 um and the tiles at 18.01 um, so the centres fell on the
macros column after column: 35 clusters were left, none in the channels between the queue macros.
Each tile now takes its cluster at the nearest point to its centre that is at least 2 um off every
halo, which gives every one of the 70 tiles a cluster, 35 of them off the centre.

.. code-block:: text

   spares: 10 by 7 tiles of 18.01 by 18.36 um, 70 with room for a cluster, 35 of them off the centre
   spares: 70 clusters, 980 spare cells and 70 tie cells, list in build/1ghz/pnr/spare_cells.txt
   spares: farthest row point 13.0 um from a cluster, at (163.9, 130.4)

Legalization moved cells by 0.3 um on average and 15.0 um at most, and the detailed placer's tie-fanout
repair left the 70 tie nets whole, since they are ``dont_touch``. With the repairs still aimed at
110 ps on the override stage, as in release 1.2, the routed base kept 109.5 ps on it (``make GRADE=1ghz
loop-report-routed``), 0.5 ps under the 110 ps at which the spare base is judged.

Repair aim (layout-spare-2, c9c1a38)
------------------------------------

The repairs stop at their target and routing took a few ps off the stage, so the repairs now aim at
115 ps (``loop_uncertainty`` 148) and the report judges the stage at 110 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Override stage, routed
     - Worst group
     - Setup, routed
     - SLVT
   * - layout-spare-1
     - 109.5
     - pools, from ``u_regs.starve_limit[2]``
     - 103.3
     - 16.1%
   * - layout-spare-2
     - 112.4
     - acceptance, from ``u_regs.starve_limit[2]``
     - 76.6
     - 16.9%

The sign-off run on layout-spare-2 (spare-base-2) passed every check but the record, whose exception
counts fell from 6 to 4 and excepted endpoints from 12 to 8, because the 1.0 GHz constraints now bound
the raw resets once. TT workload power read 51.39 mW against 51.50 mW in release 1.2.

Power by group (power-spare-1)
------------------------------

``make GRADE=1ghz power-groups`` on the spare base of signoff-12, with that run's TT parasitics and
workload activity, beside release 1.2's base (power-1ghz-1, ``speed_grade.rst``). The spare cells count
in their groups (70 flops among the registers, the delay cells among the hold-repair cells, the gates
and ties among the combinational logic); their inputs are tied, so they add leakage only.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2, cells
     - Release 1.2, mW
     - Spare base, cells
     - Spare base, mW
   * - Clock network
     - 811
     - 3.405
     - 999
     - 3.269
   * - Registers
     - 7,920
     - 4.222
     - 7,990
     - 4.226
   * - Combinational logic
     - 50,017
     - 3.731
     - 50,771
     - 3.759
   * - Hold-repair cells
     - 2,098
     - 0.058
     - 2,094
     - 0.048
   * - Macros, at the grade's figures
     - 20
     - 40.088
     - 20
     - 40.088
   * - Total
     - 60,866
     - 51.505
     - 61,874
     - 51.390

The bound is 51.8 mW.

Snoop-priority revision on the spare base (eco-spare-1 to eco-spare-3)
----------------------------------------------------------------------

The revision is made by the same stages as in release 1.2. The spare cells are base cells, locked
with the rest.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - Setup at global route
     - Setup, routed
   * - eco-spare-1
     - as in release 1.2 (20 ps in hand)
     - 257
     - −34.4
     - −8.0
   * - eco-spare-2
     - 45 ps in hand
     - 257
     - −34.4
     - −0.6
   * - eco-spare-3 (9a3359d)
     - sized again at global route, to 15 ps
     - 257
     - 22.1
     - 23.5

The miss was on one path, from ``u_cache_port.snp_q_addr[30]`` through the snoop compare into the new
flop ``u_arbiter.u_snoop_priority.armed_entry[4]``, whose leaf (``clknet_leaf_63_clk_core``) arrives
43 ps before the launching one. The repair before global routing saw the path with placement
estimates and left it, so the guides showed −34.4 ps. A second sizing pass on the new cells at global
route, with every base cell untouchable and the new cells legalized with the base locked, resized 19
cells and added none.

Scan-enable slew (signoff-11, eco-spare-4)
------------------------------------------

The first whole sign-off (signoff-11, a clean checkout of 3d04b68) passed both 900 MHz configurations
and the merge-off revision, and failed the snoop-priority revision on the spare base on one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 218 s
           fail slew/func/SS: 10 pins over; worst u_window.attached[134]$_SDFF_PP0_/SE 0.3211 ns (at most 0.32)

The spare base itself reads 0.3197 ns on the same pins. They hang on ``rebuffer159``, a BUFx2 that
drives 29 loads of the scan-enable tree, and the revision's routing moved that net's wires. The flow
never repairs this tree's slews, because its constraints hold scan enable at 0 in the functional mode:
with the hold in place the flow read 76 ps on the pin, and 328 ps with scan enable freed. The
revision's global-route step now frees scan enable and sizes the tree's buffers against 290 ps, which
sized 13 of its 196 buffers and added 22 (``make GRADE=1ghz eco-gds`` at 97c9be4).

.. code-block:: text

   eco: 13 of 196 scan-enable buffers sized
   eco: setup after global-route repair: 22.1 ps, 22 cells added, wires of 9 nets destroyed

``signoff run ... --only electrical,slack,goals,frozen`` on it (eco-spare-4): electrical 13 of 13 with
the worst slew 0.2067 ns, setup +34.7 ps, hold +4.1 ps, 279 cells added, 2 moved, 13 resized. The
base is left as it is, with 0.3 ps of slew margin on those pins (see Not run or open).

Merge-off revision (metal-1, 49f8d3f)
-------------------------------------

``eco/metal_map.py`` simulates the routed spare base and the revision's reference netlist on the same
8,192 patterns, the last fifth of which hold small numbers on every bus so that register offsets are
decoded. It found 197 endpoints changed by the new register, and two cuts that make the base compute
every one of them: the 19 gates of the merge window that read the registered snoop valid for the
merge mask take ``~(snp_q_valid | merge_off)`` instead, and two pins of the read data's bit 8 take the
new term. Twenty other loads of the snoop valid (the blocked bits and the snoop-hit flag) were
refused, since moving them spoils endpoints that the revision leaves alone. The cuts and the patch's
16 inputs were checked again on two other seeds.

.. code-block:: text

   endpoints: 11205 compared, 197 changed by u_regs.merge_off
   after _033318_ (depth 1): 1 endpoints still differ, such as [('register', 'u_regs.axil_rdata[8]')]
   after _033372_ (depth 3): 0 endpoints still differ, such as []
   cuts: 21 base pins take 2 revision nets
   patch: 8 revision gates, 4 of them carried for inputs the base lacks, 16 inputs
   check: cuts and inputs hold on seeds 41, 43

Synthesis mapped the patch onto the spare masters alone (15 cells: 8 AND2, 3 AOI21, 2 INV, NAND2
and OAI21), ``eco/metal_edits.py`` put each on the nearest free spare of its master, and the
new register took ``spare_69_dff_0``, 1.3 um from ``u_regs.weights[5]`` on the write clock gate's leaf
``clknet_leaf_8__009195_``, behind which it joined chain 7. The metal stage rewired 44 nets and routed
them again with 0 router and 0 antenna violations, setup +26.0 ps and hold +6.1 ps at FF by the
layout tool's extraction. No hold cell was needed.

The sign-off run on metal-1 (metal-1-signoff) passed every check but the record, which has no row for
the new level until a run with ``--record``: frozen 9 of 9 (base layers, ports, pins, pin order,
outline and clock tree unchanged, 0 cells added and 0 moved), equiv 6 of 6, rtl 6 of 6, gatesim 24 of
24 with the patched bench. Setup +34.7 ps, hold +4.1 ps, TT power 51.39 mW.

The override stage's report on the revision's routed layout (``flow/loop_report.tcl`` with the
revision's folder, as ``eco-loop-report`` runs it) reads 26.0 ps at worst, into acceptance from the
new flop, so the revision used at most 86.4 ps of the base's 112.4 ps; the snoop-priority revision on
the same base used at most 88.3 ps (24.1 ps left, eco-spare-4).

The project's own checks on metal-1 (``make GRADE=1ghz metal-checks``) passed: floorplan and scan
check, scan flush with the revision's chain file and spare list, four-state reset, SLVT 16.6%, macros,
pins, outline and grid unchanged, and the mask report:

.. code-block:: text

   mask report: 49 layers of langur_d2h compared in 88 s
   mask report: metal and via layers changed: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
   mask report: PASS, every frozen layer is equal

The report was seen to fail on a copy of the 900 MHz base's GDS with one active shape moved by 1 nm,
and on the 900 MHz snoop-priority revision against its base, which adds cells (16 base layers differ).

Grant trace with MERGE_OFF at 0 (metal-regress-1)
-------------------------------------------------

``make GRADE=1ghz metal-regress`` ran the base bench's random seeds 1 to 10 and workload seed 1 on the
spare base's and metal-1's final netlists. These runs never set bit 8, and the two traces were equal
in every cycle of all 11 runs.

Hand-off views (handoff-spare-1)
--------------------------------

In signoff-12's checkout, ``make handoff``, then ``make GRADE=1ghz handoff handoff-eco handoff-metal``
with ``handoff-compare`` on each, wrote the views of the 900 MHz base and of the three 1.0 GHz layouts
from their signed-off databases (3 minutes). Each 1.0 GHz abstract equals the 900 MHz base's, which is
release 1.2's:

.. code-block:: text

   lef compare: langur_d2h, size 184.41 x 132.84, 1545 pins equal in order, direction and shape

The port check of the views against the port budgets (``handoff-check``) was not run.

Not run or open
---------------

- The base's scan-enable tree is not repaired for slew, since the flow holds scan enable; the spare
  base keeps 0.3197 ns against 0.32 ns on 10 of its pins (spare-base-2), and only the snoop-priority
  revision sizes that tree.

- The grant-trace regression of the grade's base and snoop-priority revision on the spare base's
  netlists was not run again; the RTL regression is unchanged, since the RTL is.
- The patch's cuts are found on random patterns. Equivalence is proved only by sign-off's equiv and
  rtl checks on the final netlist, not by the mapping step itself.
