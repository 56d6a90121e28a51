Clock tree, routing and first sign-off timing
=============================================

The placement of run place-19 was taken through the clock tree, global and detailed routing, fill and
the GDS merge (commit 0a90011, run route-19). Timing at each stage is setup at SS and hold at SS and
FF, with the constraints read again after the tree is built.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Router DRC
     - Cell area
   * - detail_place
     - +120.1 / 0, ideal clocks
     - not timed
     - not routed
     - not routed
     - not kept
   * - cts
     - +81.4 / 0
     - +19.5 / +10.0
     - not routed
     - not routed
     - 8,772 um2
   * - global_route
     - +131.7 / 0
     - +24.4 / +10.1
     - none over full capacity
     - not routed
     - 8,951 um2
   * - route
     - +138.3 / 0
     - +16.6 / +4.5
     - none
     - 0
     - 8,951 um2

Two faults were found and fixed on the way.

- The first sign-off timing run failed the port-buffer item of the electrical check on four inputs
  (``eng_req_valid[5]``, ``[7]``, ``[8]`` and ``[9]``), whose port buffers timing repair had removed during
  detailed placement. The clock tree and routing stages now put a buffer back on every input that meets
  logic directly, after their repairs.
- After routing, three endpoint groups of the override stage kept only 105 to 108 ps against the
  110 ps reserve. The clock tree and routing stages now repair the 2,877 registers of the grant loop with
  the reserve added to their setup uncertainty (143 ps in place of 33) and remove it after the repair,
  so the SDC is unchanged. This cost about 1.3% of cell area. The routed report (``make
  loop-report-routed``) now reads:

::

  pass into request and data pools      148.1 ps  u_regs.starve_limit[1] -> u_arbiter.data_pool[3]
  pass into weight counts               138.3 ps  u_regs.starve_limit[1] -> u_arbiter.weight_count[53]
  pass into head pop                    152.3 ps  u_regs.starve_limit[1] -> g_engine[9].u_queue.rp
  pass from the grant register          143.4 ps  u_arbiter.grant_merge_q -> u_cache_port.merge_count[31]
  override stage: 0 groups below the reserve

The clock tree of ``clk_core`` has 7,765 sinks in 8 levels and about 240 ps of insertion delay at SS.
Three BUFx4 at the ``clk_axil`` root bring its mean arrival within 12 ps of ``clk_core`` at SS and 5 ps at
FF, so the crossings between the domains see the skew of one tree. Each macro's clock pin has its own
BUFx12f fed from the net above the nearest leaf buffer, and the macros are clocked 7 to 33 ps after the
registers' mean. Hold repair added about 6,900 delay cells, most of them on the scan chains' shift paths,
because ``scan_en`` is freed from its case analysis during hold repair so that shift-mode hold is
repaired too.

The sign-off timing checks (slack, electrical, clocks, sdc, constrained, exceptions, corners and
parasitics) then passed in both modes:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  figures: setup_slack_ns=0.15054 hold_slack_ns=0.005812 clock_skew_ns=0.019456
           port_skew_ns=0.011184 clock_slew_ps=27.425

The worst setup path is ``u_arbiter.grant_merge_q`` to ``u_cache_port.merge_count[31]`` (+150.5 ps, func,
SS) and the worst hold path is ``scan_in[7]`` to the AXI reset synchronizer's first stage (+5.8 ps, FF).
Slack on paths through the macros rests on their typical-only Liberty and is an estimate.
