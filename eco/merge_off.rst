==================
Merge-off revision
==================

The revision adds one register bit to Langur-D2H, MERGE_OFF, with which software turns read merging off.
It lets the system run without read merging for a host for which merged completions are not approved.
Everything that this note does not mention behaves as in the Langur-D2H specification, and with MERGE_OFF at 0 the revision's ports and grant trace equal the base's, cycle for cycle.
The revision is a third revision of the 1.0 GHz grade, made as a metal-only ECO on that grade's base, which carries spare cells for it.


Register
========

.. list-table::
   :header-rows: 1
   :widths: 9 17 10 9 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x08
     - DATA_RESERVE
     - RW
     - 2, MERGE_OFF 0
     - ``[5:0]`` data credits kept for snoop responses, ``[8]`` MERGE_OFF

MERGE_OFF is bit 8 of DATA_RESERVE.
It is an RW field of the AXI4-Lite domain like the other fields of the four RW registers, written with byte strobe 1 (``axil_wstrb[1]``), and it reads back at bit 8.
Bits 7:6 and 31:9 still read as 0 and ignore writes, and a write with ``axil_wstrb[1]`` 0 leaves MERGE_OFF as it is.
A write with ``axil_wstrb[0]`` 0 and ``axil_wstrb[1]`` 1 changes MERGE_OFF and leaves the reserve as it is.
A write to DATA_RESERVE with DECERR changes nothing, as for every register.


Effect
======

While MERGE_OFF is 1, every window entry is closed to merges exactly as in s1, the cycle after a snoop handshake (see the Langur-D2H interface specification, section Snoop against merge):

* No grant merges, for any line.
* A read whose line has a valid window entry is granted only with a request credit, and then issues untracked.
* A read whose line has no valid window entry allocates an entry and issues tracked, as before.

Nothing else changes.
Entries complete, fan out to the engines already attached to them and free as before.
Blocking grants, snoops, credits, weights, the starvation override, the counters and the sticky bits are untouched.
Since no grant merges, ``trace_merge`` stays 0 and MERGE_COUNT does not increase for grants made while the bit is 1.


Timing
======

As for every RW register, the core uses the new value from the core cycle that starts at the ``clk_axil`` edge at which the write is performed (see the Langur-D2H interface specification, section Timing against the core).
Rules are stated by the cycle of the grant:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Grant cycle
     - Write of MERGE_OFF 1 performed at the ``clk_axil`` edge that starts core cycle c
   * - up to c−1
     - A merge granted here, with the bit still 0, attaches to its entry and completes with it. It shows on the trace port with ``trace_merge`` 1 two cycles later, and MERGE_COUNT counts it at the end of the cycle after the grant, even when that is c
   * - c and later
     - No grant merges while the bit is 1

A write of MERGE_OFF 0 at the edge that starts c opens merging again from c: a read granted in c may merge.

The write is performed when both AW and W are held (see the Langur-D2H interface specification, section Protocol), so a W beat that arrives ahead of its AW changes MERGE_OFF only at the edge at which the write is performed, and writes to other registers leave it as it is.


AXI4-Lite reset alone
=====================

An AXI4-Lite reset alone returns MERGE_OFF to 0 with the other RW fields (see the Langur-D2H interface specification, section AXI reset alone).
With the reset pin first sampled low at the ``clk_axil`` edge that ends ``clk_axil`` cycle k, MERGE_OFF is 0 from the end of cycle k+3, and the core uses the 0 from the core cycle that starts at that edge.
Merging therefore opens again in mid-traffic from that core cycle: a read granted in it may merge.
It stays open until software writes the bit again, at the earliest in the first ``clk_axil`` cycle out of reset, m+3, with the write performed at the end of m+4 or later.

Software that needs MERGE_OFF after an AXI4-Lite reset alone programs it again, as it programs the weights, the reserve and the starvation limit, which return to their defaults in the same way.
A core reset alone leaves MERGE_OFF as it is.
