First placements
================

The flow ran from the synthesized netlist through floorplan, power grid, scan swap, global placement,
scan stitch and detailed placement with timing repair, at the slow corner with ideal clocks, the
SDC's 33 ps setup uncertainty and 5% derates. The outline comes from the measured cell area (flops
counted at their scan size) and the macro area at 50% utilization and 1.4:1.

24 entries
----------

The outline was 186.84 x 133.38 um. After repair the utilization was 53.9%, and WNS was +60.6 ps
with placement parasitics and +6.2 ps with global-route parasitics, TNS 0. The worst paths ran from
the grant register into the grant and merge counters and from the engines' head pointers into the
pools and weight counts (70 to 73 ps with placement parasitics), so the grant loop was below the
110 ps reserve. Global routing used 39.5% of the tracks, with no edge over its full capacity.

The first power grid, with straps at twice the final pitches, showed a drop of 124 mV at the worst
cell in a rough analysis with the kit's placeholder macro power. M5 and M6 straps now repeat every
5.4 um and M7 to M9 every 10.8 um, which gave 7.2 mV (1.1%) at the worst cell in the same analysis.
That figure is an estimate only, since it used default activity and the placeholder macro power.

19 entries
----------

With 19 entries the outline is 180.09 x 128.52 um (aspect 1.401) and utilization after repair is
53.5% (8,234 um2 of cells and 4,154 um2 of macros). WNS is +120.1 ps with placement parasitics, TNS 0.
The override stage report (``make loop-report``) takes global-route parasitics:

::

  pass into request and data pools      115.2 ps  u_cache_port.rsp_q_id[4] -> u_arbiter.data_pool[3]
  pass into age matrix                  136.4 ps  g_engine[8].u_queue.held_hit_q -> u_arbiter.g_row[0].g_col[5]...
  pass into starvation counts           114.9 ps  u_cache_port.rsp_q_id[4] -> u_arbiter.wait_count[117]
  pass into head pop                    113.8 ps  u_cache_port.rsp_q_id[4] -> g_engine[4].u_queue.rp
  FAIL from the grant register           94.9 ps  u_arbiter.grant_q[15] -> g_engine[1].u_queue.slot_idx[0][0]

Every path through the grant loop keeps the 110 ps reserve. The paths that start at the grant
register and run through the allocation record's compare into the head slots keep 94.9 ps, which is
15 ps short. The record's address is selected from sixteen held slots around the outline and sent
back to every engine, so the wire is long. This is still open: the next step is a setup margin for
repair on those endpoints, and the result with a built clock tree.

The timing-driven placer put the arbiter near the east edge, beside the issue stage and the D2H
request register, and not in the centre that the plan draws. Timing meets there, so no fence was
added. The floorplan and scan check passes, and each of its spoiled cases fails.
