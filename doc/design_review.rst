============================
Langur-D2H design review
============================

The plan was reviewed before design work by working concrete cases through it, and the settled micro-architecture was reviewed again in the same way.
DR-1 to DR-13 come from the first review and RC-1 to RC-6 from the second.
Every fix below is part of the specification.

Covers are testbench runs (``+test=NAME``), the Murphi models in ``formal/`` and flow runs.
None has run yet, so every cover is pending until its result is entered here.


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
     - ``+test=credits`` (one-credit pool, back-to-back snoop responses, a write in the same cycle), ``formal/messages.m``. Pending
   * - DR-2
     - An engine reads line X with tag 5 and again with tag 6. Tag 6 merges into tag 5's entry and overwrites the engine's slot, so tag 5 never completes
     - serious
     - Each entry keeps a 16-bit attached vector and an engine attaches once. The second read issues untracked
     - ``+test=merge``, ``+test=random`` seeds 1 and 2 (every tag completes once), ``formal/pipeline.m``. Pending
   * - DR-3
     - A merge into entry 7 granted in the cycle of entry 7's response writes its tag at the edge of the fan-out read, which returns the old word, and the engine gets no completion
     - serious
     - The registered response masks merges into its entry and marks it closing. The tags are read at r+2, after the last merge write at r+1
     - ``+test=merge`` (response-to-merge offsets −3 to +3), ``formal/pipeline.m``. Pending
   * - DR-4
     - A write of line A in its compare stage while a read of A allocates entry 5 misses the entry and blocks nothing, so a later read of A merges onto stale data
     - serious
     - A registered allocation record is compared with every compare stage and head slot in the cycle in which it loads the entry
     - ``+test=merge`` (write of A 0 to 3 cycles after the read, host answering the write first), ``formal/pipeline.m``. Pending
   * - DR-5
     - A read granted as a merge in the cycle after a snoop of its line, or after a blocking grant of its line, attaches to an entry that should be blocked
     - serious
     - No merge is granted while the snoop register holds a snoop, and the issue stage's block masks merges into its entry until the blocked bit is set
     - ``+test=snoop`` (offsets s0 to s2), ``+test=merge`` (write then read of one line from one engine). Pending
   * - DR-6
     - A core reset with ids 0 to 7 outstanding loses or double-counts credit returns, and a late response for the old id 3 completes the new id 3
     - serious
     - The cache-port state resets, returns during reset are ignored, ids carry an epoch that flips at each reset, and the link layer restarts its credit state with ``rst_core_n``
     - ``+test=core_reset`` (mid-traffic, tracked and untracked reads outstanding, late responses, a request in the first cycle after), ``formal/messages.m``. Pending
   * - DR-7
     - The AXI register gate opens only on a write, so an AXI reset never loads the defaults, and gated head-valid bits keep stale requests through a core reset
     - serious
     - Every gate's enable includes its domain's reset, and valid bits and state are not gated
     - ``+test=axil_reset`` (every register read in the first cycle after), ``+test=core_reset`` (full heads, no request without a new one), on the RTL and the synthesized netlist. Pending
   * - DR-8
     - Sign-off adds 2.0 or 1.0 mW to the macros' placeholder Liberty power of about 5 mW, so the 20 macros count about 135 mW instead of 36 and the grid fails
     - serious
     - Sign-off reads a run-time copy of the macros' Liberty with internal and leakage power removed
     - Sign-off power and IR checks (2.0 and 1.0 mW a macro in the instance list, drop at most 2%). Pending
   * - DR-9
     - Finding the heads that read a snooped line from D-bit vectors costs about 190 cells, so the late change needs about 300 cells at 24 entries and 340 at 32
     - serious
     - Each head carries the 5-bit index of its matching entry, and the override stage has room for a second level
     - Trial synthesis of the late change against the base RTL, at most 240 cells added. Pending
   * - DR-10
     - SDFH clock to QN, setup and gated-branch skew at SS leave about 880 ps, not 930. The grant-to-east-edge path had 50 ps of slack, and the late change adds 40 to 80 ps
     - serious
     - The grant is registered beside the arbiter and the D2H request is built in the next cycle (latency 5). Every path through the override stage keeps 110 ps of slack at SS
     - Slack report by endpoint group after the first placement, every path through the override stage at 110 ps or more. Pending
   * - DR-11
     - A stage added later for timing moves every grant by a cycle, and the model no longer matches
     - minor
     - Every stage's depth is fixed in the specification and the model before the RTL
     - ``+test=workload`` grant-trace comparison after every timing-driven RTL change. Pending
   * - DR-12
     - A one-cycle core event between two ``clk_axil`` edges is never sampled
     - minor
     - Counters and sticky bits live in the core domain
     - ``+test=registers`` (events on both core phases, read back over AXI4-Lite). Pending
   * - DR-13
     - The plan gave the wrong reason for writing our own macro model
     - minor
     - The reason is now the kit model's own faults. It ORs data into the word, ignores the mask and does not compile
     - ``+test=merge`` on our macro model (an allocation clears three slots, a merge writes one through the mask, read back). Pending


Micro-architecture review
=========================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - RC-1
     - One line can hold several window entries while each head keeps a single entry index, so a merge or a block lands in one entry and misses the others
     - serious
     - One entry per line. A read whose line is in an unusable entry, or in the allocation record of its grant cycle, issues untracked
     - ``formal/pipeline.m``, ``+test=merge``, ``+test=random`` seeds 1 and 2. Pending
   * - RC-2
     - A write granted one cycle after an allocating read of its line sees neither the new entry nor the record, so the entry is never blocked
     - serious
     - The candidate-versus-record match is registered with the grant, and the issue stage blocks the record's entry
     - ``+test=merge`` (write one cycle after the read), ``formal/pipeline.m``. Pending
   * - RC-3
     - The link layer returns its initial credits while the block is still in reset, and the pools lose them
     - serious
     - New output ``d2h_crd_ready``. Returns are counted only while it is 1, and the link layer returns credits only then
     - ``+test=core_reset``, ``+test=credits`` (returns during and just after a reset). Pending
   * - RC-4
     - After two core resets the epoch bit is back at its old value, so a response to a request from two resets ago is accepted
     - serious
     - One bit cannot tell the two apart, so the link layer discards every response to a request from before a core reset (integration rule)
     - Integration rule, checked with the chip. ``+test=core_reset`` runs two resets with a host model that follows it. Pending
   * - RC-5
     - An engine's second merge into an entry, granted in the cycle after its first, overwrites the first tag, because the attached bit is not yet set
     - serious
     - The merge in the grant register masks that engine from that entry until the attached bit is set
     - ``+test=merge`` (two back-to-back reads of one line from one engine onto another engine's entry), ``formal/pipeline.m``. Pending
   * - RC-6
     - The skew between the ``clk_core`` and ``clk_axil`` pins is taken as zero, so a real skew can break hold between the domains
     - serious
     - The integration notes limit the pin skew to 10 ps at every corner, and the SDC adds it to the uncertainty between the clocks in both directions
     - Sign-off timing at SS and FF with the added uncertainty. Pending
