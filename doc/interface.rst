===================================
Langur-D2H interface specification
===================================

Langur-D2H takes line requests from 16 engines, issues them to the cache port under credits, attaches reads of a line that is already in flight to the pending read, and returns one completion to the engine for every request it accepted.
This document gives what is seen at the ports and registers.
The internal stages behind the timing are in the Langur-D2H specification, section Pipeline, which the reference model follows.

Every port except the AXI4-Lite and scan ports is on ``clk_core``.
The AXI4-Lite port is on ``clk_axil``, at half the rate, with its rising edges on every second ``clk_core`` rising edge.
Cycles are counted in ``clk_core`` unless a ``clk_axil`` cycle is named.
A handshake in cycle c means valid and ready are both 1 in c, and the transfer happens at the rising edge that ends c.
Every output is a flop output, except the AXI4-Lite readies (combinational from flops) and ``scan_out``.


Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - 900 MHz core clock
   * - ``clk_axil``
     - in
     - 1
     - 450 MHz AXI4-Lite clock, ``clk_core`` divided by two outside the block
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``rst_axil_n``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - Chain inputs. Chains 0 to 6 on ``clk_core``, chain 7 on ``clk_axil``
   * - ``scan_out``
     - out
     - 8
     - Chain outputs

Engine ports
------------

Engine e uses bit e of each 1-bit-per-engine vector and the slices given below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``eng_req_valid``
     - in
     - 16
     - Request valid
   * - ``eng_req_ready``
     - out
     - 16
     - Request ready
   * - ``eng_req_data``
     - in
     - 1024
     - Request word of engine e at ``[64e+63:64e]``
   * - ``eng_cpl_valid``
     - out
     - 16
     - Completion valid, one cycle per completion, no ready
   * - ``eng_cpl_tag``
     - out
     - 160
     - Completed tag of engine e at ``[10e+9:10e]``
   * - ``eng_cpl_status``
     - out
     - 32
     - Completion status of engine e at ``[2e+1:2e]``

Cache port
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``d2h_req_valid``
     - out
     - 1
     - D2H request valid, no ready (credits instead)
   * - ``d2h_req_addr``
     - out
     - 46
     - Line address
   * - ``d2h_req_opcode``
     - out
     - 8
     - Opcode, as the engine gave it
   * - ``d2h_req_id``
     - out
     - 16
     - Request id
   * - ``d2h_crd_req_rtn``
     - in
     - 2
     - Request credits returned in this cycle (0 to 3)
   * - ``d2h_crd_data_rtn``
     - in
     - 2
     - Data credits returned in this cycle (0 to 3)
   * - ``d2h_crd_ready``
     - out
     - 1
     - 1 while credit returns are counted
   * - ``d2h_snp_data_valid``
     - in
     - 1
     - The device cache asks for a data credit for a snoop response
   * - ``d2h_snp_data_ready``
     - out
     - 1
     - A data credit is reserved for a snoop response in this cycle
   * - ``h2d_snp_valid``
     - in
     - 1
     - Host snoop valid
   * - ``h2d_snp_ready``
     - out
     - 1
     - Host snoop ready
   * - ``h2d_snp_addr``
     - in
     - 46
     - Snooped line address
   * - ``h2d_rsp_valid``
     - in
     - 1
     - Host response valid
   * - ``h2d_rsp_ready``
     - out
     - 1
     - Host response ready
   * - ``h2d_rsp_id``
     - in
     - 16
     - Id of the request answered
   * - ``h2d_rsp_status``
     - in
     - 2
     - Status, passed to the completions unchanged

AXI4-Lite
---------

The slave has a 12-bit address and 32-bit data, and all five channels.
There are no protection signals.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - Write address handshake
   * - ``axil_awaddr``
     - in
     - 12
     - Write address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - Write data handshake
   * - ``axil_wdata``
     - in
     - 32
     - Write data
   * - ``axil_wstrb``
     - in
     - 4
     - Byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - Write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - Write response
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - Read address handshake
   * - ``axil_araddr``
     - in
     - 12
     - Read address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - Read data handshake
   * - ``axil_rdata``
     - out
     - 32
     - Read data
   * - ``axil_rresp``
     - out
     - 2
     - Read response

Grant trace
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``trace_valid``
     - out
     - 1
     - A grant was made two cycles earlier
   * - ``trace_engine``
     - out
     - 4
     - The granted engine
   * - ``trace_merge``
     - out
     - 1
     - The grant was a merge

Data outputs (``eng_cpl_tag``, ``eng_cpl_status``, the ``d2h_req`` fields, the trace fields, ``axil_bresp``, ``axil_rdata`` and ``axil_rresp``) hold their last value while their valid is 0, except in the cycles in reset of their domain (k+3 to m+2 in Resets), and are 0 from m+3 until their next valid.


Engine requests
===============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[63:18]``
     - Line address (46 bits)
   * - ``[17:10]``
     - Opcode (8 bits)
   * - ``[9:0]``
     - Tag

The two top bits of the opcode give its class.
The block passes all 8 bits to ``d2h_req_opcode`` unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 16 32 40

   * - ``opcode[7:6]``
     - Class
     - Credits taken
     - Window
   * - 00
     - Shared read
     - One request credit, none when it merges
     - Merges, allocates an entry, or issues untracked
   * - 10
     - Write
     - One request credit and one data credit
     - Never merges, blocks the entry of its line
   * - 01, 11
     - Other
     - One request credit
     - Never merges, blocks the entry of its line

Handshake
---------

A request transfers in every cycle in which ``eng_req_valid[e]`` and ``eng_req_ready[e]`` are both 1.
The block does not need valid or data to be held while ready is 0.

An engine's pending requests are those accepted and not yet granted.
Out of reset, ``eng_req_ready[e]`` in cycle c+1 is 1 exactly when the engine's pending count at the end of c, after that cycle's transfer and grant, is below 64.
An engine can therefore hold 64 pending requests, and ready is 0 while it does.

Every engine's requests are granted in the order in which they were accepted.
With the engine's queue empty, a request handshaken in cycle 0 can be granted in cycle 3, and its D2H request is then valid in cycle 5.
A request that must wait in the queue memory reaches the grant loop two cycles later than one that bypasses it.

Completions
-----------

Every accepted request gets exactly one completion, unless a core reset comes first.
``eng_cpl_valid[e]`` is 1 for one cycle per completion, with the request's tag and the host's status.
There is no ready, so an engine must take a completion in every cycle.
An engine gets at most one completion in a cycle, and its completions come in the order of the host's responses, not of its requests.
The block does not check tags, so an engine may reuse a tag and still gets one completion for each request.


Grants
======

The grant loop makes at most one grant per cycle, over all 16 engines, and can grant the same engine in consecutive cycles.
Each engine offers its oldest request that has reached its head stage.

* An offered read can merge when its line has a window entry that the engine may attach to (see Requests that meet).
* An engine is eligible when its offered request can merge, or when a request credit is free and, for a write, the data pool allows it (see Credits).
* An engine is starving when its head has been offered and not granted for more than ``STARVE_LIMIT`` consecutive cycles. A grant or a cycle without an offered request restarts the count, and a limit of 1023 disables starvation.
* If any eligible engine is starving, the oldest eligible starving engine wins. Otherwise the oldest eligible engine wins.
* After reset engine 0 is oldest and engine 15 youngest.
* A winner keeps its age position for its programmed weight (1 to 16 grants) and then becomes youngest. Merges count as grants. Each engine's count of grants runs from 0. The grant that brings it to the weight makes the engine youngest and clears the count.

A grant in cycle g shows on the trace port in g+2, with ``trace_valid`` 1, ``trace_engine`` the engine and ``trace_merge`` set for a merge.
A grant that does not merge also gives ``d2h_req_valid`` 1 in g+2.
A merge gives no D2H request.

The sticky bit "starvation override used" is set in every cycle with a grant while an eligible engine is starving.


D2H requests
============

``d2h_req_valid`` is 1 for one cycle per request, at most one request a cycle, with the request's line address and opcode and this id:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - ``d2h_req_id`` bits
     - Tracked (a read that allocated an entry)
     - Untracked (every other request)
   * - 15
     - Epoch
     - Epoch
   * - 14
     - 0
     - 1
   * - 13:10
     - 0
     - Engine
   * - 9:5
     - 0
     - ``tag[9:5]``
   * - 4:0
     - Entry
     - ``tag[4:0]``

A read that does not merge allocates a free entry, and issues tracked, when its line is in no valid entry and was not allocated by the grant of the previous cycle.
The lowest free entry is used, except the one allocated in the previous cycle.
A read that finds no free entry issues untracked and sets the sticky bit "window full".
Writes and other classes always issue untracked.

The epoch bit is the same in every request between two core resets and flips at each core reset.
Its value after power-up is undefined.

The host answers every D2H request with exactly one response carrying its id, no earlier than the cycle after the request.
An entry's id is used again only after the response for it has freed the entry.


Credits
=======

Every grant that does not merge takes one request credit, and every write also takes one data credit.
Snoop responses of the device cache take data credits through ``d2h_snp_data_valid`` and ``d2h_snp_data_ready``.
Both pools are 0 after a core reset, and the link layer gives at most 64 credits of each kind.

Returns
-------

``d2h_crd_ready`` is 1 in every cycle in which the core is out of reset.
Counts on ``d2h_crd_req_rtn`` and ``d2h_crd_data_rtn`` are added to the pools only in cycles in which ``d2h_crd_ready`` is 1, and are lost otherwise.
A credit returned in cycle c can be taken by a grant in c+2 at the earliest.

Eligibility
-----------

A request needs the request pool to be nonzero.
A write also needs the data pool to be above ``DATA_RESERVE`` + 1, because one data credit per cycle is first reserved for snoop responses.
The CREDITS register shows both pools.

Snoop-response credits
----------------------

Out of reset, ``d2h_snp_data_ready`` is 1 in cycle c+1 exactly when the data pool was nonzero in c, and that credit has then left the pool.
A handshake in c+1 gives the credit to the device cache.
If there is no handshake in c+1, the credit returns to the pool at the end of c+2.
The device cache may raise and drop ``d2h_snp_data_valid`` in any cycle.

The data pool changes at the end of every cycle c by::

    data_pool(c+1) = data_pool(c) + returned(c-1) + unused(c-1)
                     - reserved(c) - write_granted(c)

    reserved(c)    = data_pool(c) != 0
    unused(c-1)    = d2h_snp_data_ready(c-1) & !d2h_snp_data_valid(c-1)

where ``returned(c-1)`` is the data-credit count returned in c−1 while ``d2h_crd_ready`` was 1.
The credits held by the block are the pool and the reserved credits that are neither taken nor back.
A reserved credit is out of the pool for two cycles when nobody takes it.
This gives the following rates:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Data credits held by the block, none taken (steady state)
     - ``d2h_snp_data_ready``
   * - 0
     - Always 0
   * - 1
     - 1 in one cycle of three
   * - 2
     - 1 in two cycles of three
   * - 3 or more
     - 1 in every cycle, and the data pool reads two below the credits held

While every offered credit is taken, ``d2h_snp_data_ready`` stays 1 until the pool is empty, one credit a cycle.
With three or more credits held and no snoop response taken, an engine write therefore needs more than ``DATA_RESERVE`` + 3 credits held (6 or more at the reset value of the reserve).


Snoops
======

``h2d_snp_ready`` is 1 in every cycle in which the core is out of reset.
A snoop handshaken in s0 stops every merge in s1, and blocks the window entry of its line at the end of s1, so that entry takes no merge from s2 on.
The device cache answers the snoop, and the block shows nothing else of it at its ports.
The sticky bit "snoop hit" is set when the snoop finds an entry.


Responses and completions
=========================

``h2d_rsp_ready`` is 1 in every cycle in which the core is out of reset.
A response handshaken in cycle r is decoded from its id:

* Bit 14 at 0 marks a tracked response for entry ``id[4:0]``. Bits 13 to 5 are ignored.
* Bit 14 at 1 marks an untracked response for engine ``id[13:10]`` and tag ``id[9:0]``.

The response is accepted when ``id[15]`` equals the epoch and, for a tracked response, the entry is below ``WINDOW_DEPTH``, valid and not already answered.
For an accepted response, the completions appear in r+4:

* Tracked, every engine attached to the entry gets its own tag and the response's status, all in the same cycle.
* Untracked, the named engine gets the tag and status.

A response that is not accepted gives no completion.
It increments DROP_COUNT (saturating at 65535) and sets the sticky bit "response dropped".


Requests that meet
==================

This section gives the outcome wherever two requests meet on one line, one entry, one engine or one credit.
Cycle g is a grant cycle, seen on the trace port in g+2.

Two reads of one line from one engine
-------------------------------------

A read that allocates an entry, or merges into one, attaches its engine to that entry.
Each later read of the line from the same engine issues its own untracked D2H request while the entry is valid, and each read gets its own completion.
Once the entry is freed, the next read of the line can allocate again.

Two merges from one engine
--------------------------

An engine attaches to an entry at most once.
When an engine merges into an entry in g, a read of the same line that it offers in g+1 or later cannot merge into that entry, and issues untracked while the entry is valid.

Reads of one line from two engines
----------------------------------

A read of engine A allocates an entry in grant cycle c.
A read of the same line from engine B is granted as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - B granted in
     - Outcome for B
   * - c+1
     - Issues untracked with its own D2H request
   * - c+2 or later
     - Merges into A's entry if the entry is usable by B, and completes with A's response. Otherwise issues untracked

An entry is usable by an engine while it is valid, not blocked by a snoop or a blocking grant, not answered, and the engine is not attached to it.

Merge against response
----------------------

The response for entry k is handshaken in r, and a read of k's line from engine B, not yet attached to k, is granted in g.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - g
     - Outcome for B
   * - r or earlier
     - Merges if k is usable by B in g, and completes in r+4 together with every other engine attached to k
   * - r+1 or r+2
     - Cannot merge into k, and issues untracked if granted
   * - r+3 or later
     - Entry k is free. The read allocates an entry if one is free

A tracked response that is dropped still stops merges into its entry index in r+1, and has no other effect.

Snoop against merge
-------------------

A snoop of line L is handshaken in s0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Grant in
     - Outcome
   * - s0 or earlier
     - A merge into L's entry attaches and completes with its response
   * - s1
     - No grant merges, for any line. A read that could have merged is granted only with a request credit, and then issues untracked
   * - s2 or later
     - L's entry is blocked. Reads of L issue untracked until the entry is freed

Snoop against allocation
------------------------

A read of line L that allocates an entry is granted in c, and a snoop of L is handshaken in s0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - s0
     - Outcome
   * - c−1 or earlier
     - The snoop precedes the read, and the entry is allocated unblocked
   * - c
     - The entry is allocated blocked and never takes a merge
   * - c+1 or later
     - The entry is blocked at the end of s0+1 if it is still valid

Snoop against response
----------------------

A snoop that finds an answered entry blocks it, which changes nothing, and the entry is freed as usual.
A snoop that arrives after the entry is freed finds nothing.

Blocking grants
---------------

A write or other-class request of line L granted in g blocks L's entry from g+1, if the entry is valid then.
A read of L allocating in c and such a request granted in g meet as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - g
     - Outcome
   * - c−1 or earlier
     - The blocking request is issued first and does not block the new entry. The read allocates, and later reads of L may merge into it
   * - c+1
     - The new entry is blocked
   * - c+2 or later
     - The entry is blocked

The two cannot be granted in the same cycle.
Merges granted in g or earlier attach.
From g+1 on, no read of L merges into the blocked entry, so a read of L that an engine offers after its own write of L has blocked the entry issues untracked.
A blocking request is issued untracked and gets its own completion.

Entry reuse
-----------

An entry freed by a response in r (at the end of r+2) can be allocated again by a grant in r+3.
A second response for an entry that is still being answered, or already free, is dropped.

Credit return against grant
---------------------------

A grant in cycle c sees the pools as they were before the returns of c−1 and c.
A return in c is first usable in c+2.

Snoop-response credit against engine write
------------------------------------------

In one cycle the snoop reservation is served first.
An engine write is granted only if the pool, less the credit reserved in that cycle, stays above ``DATA_RESERVE``.
A write and a snoop response never take the same credit.

Request credit and merges
-------------------------

A merge takes no credit, so merges are granted while the request pool is empty.

Register writes in mid-traffic
------------------------------

A register write performed at a ``clk_axil`` edge takes effect for the grant in the core cycle that starts at that edge.

* A new weight applies to the engine's running count. An engine that has already had at least the new weight − 1 grants in its position becomes youngest at its next grant.
* A new ``DATA_RESERVE`` applies to write eligibility from that cycle. Credits already reserved for snoop responses are not affected.
* A new ``STARVE_LIMIT`` applies to the running wait counts, which are not restarted.

Status clear against an event
-----------------------------

An event in the same core cycle as a STATUS clear sets its bit.

Order that is free
------------------

The order of responses from the host is free, and completions follow it.
Requests of different engines issue in grant order, and what the host does with two requests of one line is outside the block.


Registers
=========

Protocol
--------

* AW and W are captured independently. ``axil_awready`` is 1 when no write address is held, and ``axil_wready`` when no write data is held.
* The write is performed at the first ``clk_axil`` edge at which both are held and ``axil_bvalid`` is 0. ``axil_bvalid`` is 1 from the next cycle until its handshake.
* ``axil_arready`` is 1 while ``axil_rvalid`` is 0. A read handshaken at an edge returns the register's value at that edge, before any write performed at the same edge, with ``axil_rvalid`` 1 from the next cycle until its handshake.
* A response is OKAY (``2'b00``), or DECERR (``2'b11``) for an address outside the map or not a multiple of 4. A read with DECERR returns 0.
* Byte strobes are honoured. A write to a read-only register is ignored and answered OKAY.
* Every ready is 0 in every ``clk_axil`` cycle in which the AXI4-Lite logic is in reset.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 9 17 10 9 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - WEIGHT_LO
     - RW
     - 0
     - Engine e (0 to 7) at ``[4e+3:4e]``, weight − 1
   * - 0x04
     - WEIGHT_HI
     - RW
     - 0
     - Engine e (8 to 15) at ``[4(e−8)+3:4(e−8)]``, weight − 1
   * - 0x08
     - DATA_RESERVE
     - RW
     - 2
     - ``[5:0]`` data credits kept for snoop responses
   * - 0x0C
     - STARVE_LIMIT
     - RW
     - 255
     - ``[9:0]`` cycles a head may wait before it overrides age order, 1023 disables
   * - 0x10
     - STATUS
     - W1C
     - 0
     - Sticky bits. ``[0]`` response dropped, ``[1]`` starvation override used, ``[2]`` window full, ``[3]`` snoop hit
   * - 0x14
     - DROP_COUNT
     - RO
     - 0
     - ``[15:0]`` responses dropped, saturating
   * - 0x18
     - MERGE_COUNT
     - RO
     - 0
     - ``[31:0]`` merges, wrapping
   * - 0x1C
     - GRANT_COUNT
     - RO
     - 0
     - ``[31:0]`` grants, wrapping
   * - 0x20
     - CREDITS
     - RO
     - 0
     - ``[6:0]`` request pool, ``[14:8]`` data pool, ``[16]`` epoch (not reset)

Unlisted bits read as 0 and ignore writes.
In the merge-off revision of the 1.0 GHz grade, DATA_RESERVE bit 8 is the RW field MERGE_OFF (see the merge-off revision's note).
The four RW registers live in the AXI4-Lite domain.
STATUS, the counters and CREDITS live in the core domain, so a core reset clears them and an AXI reset does not.

Timing against the core
-----------------------

The core uses a RW register's new value from the core cycle that starts at the ``clk_axil`` edge of the write.
A read of a core register returns its value in the core cycle that ends at the ``clk_axil`` edge of the read handshake.
A write of ones to STATUS clears those bits in the two core cycles that follow the write's edge, and a bit whose event occurs in either of them stays set.

The merge and grant counters count at the end of the cycle after the grant.
DROP_COUNT and "response dropped" count at the end of r+1, "snoop hit" at the end of s1, "window full" at the end of the cycle after the grant, and "starvation override used" at the end of the grant cycle.


Resets
======

Each reset can be asserted alone, in the middle of traffic.
A reset pin is first sampled low at the edge that ends cycle k of its domain's clock, and first sampled high again at the edge that ends cycle m.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - Ports of that domain
   * - k+1, k+2
     - Work normally. Transfers in these cycles count as before the reset
   * - k+3 to m+2
     - In reset. Every valid and ready output is 0, so no port accepts or presents a transfer
   * - m+3
     - First cycle out of reset. Every ready that would be 1 is 1, and a transfer is accepted

The domain is in reset for as many cycles as edges sampled the pin low.
A pin sampled low by a single edge (m = k+1) gives a reset that behaves like a longer one, with k+3 as its only cycle in reset.

Core reset alone
----------------

* Every request accepted up to and including k+2 that has not completed by then is discarded. Its engine never gets a completion for it, and must treat it as lost.
* Requests queued at the reset are never issued, and no D2H request is presented from k+3 on.
* The credit pools are 0 at m+3, so ``d2h_snp_data_ready`` is 0 in m+3. Returns are ignored from k+3 to m+2, while ``d2h_crd_ready`` is 0.
* The epoch flips at the end of m+2. A response that carries the old epoch is dropped and counted.
* STATUS, DROP_COUNT, MERGE_COUNT, GRANT_COUNT and the pools in CREDITS read as 0 after the reset, and the AXI4-Lite registers keep their values.
  A read at a ``clk_axil`` edge up to the end of k+3 returns the value from before the reset, and a later one the cleared value.
* A D2H request can still be presented in k+1 and k+2, with the old epoch. Grants made in k+1 and k+2 show neither as D2H requests nor on the trace port.

The link layer rules that go with a core reset are in the Langur-D2H integration notes, section Link layer.

AXI reset alone
---------------

* Every AXI4-Lite register returns to its default at the end of the first ``clk_axil`` cycle in reset, and the core uses the defaults from the core cycle that starts at that edge.
* A transaction not completed by k+2 gets no response, and ``axil_bvalid`` and ``axil_rvalid`` are 0 in reset.
* A write performed at the end of k+2 changes its register for one ``clk_axil`` cycle before the default is loaded, and gets no response.
  A write whose last handshake is in k+2 would be performed at the end of k+3, the edge that loads the defaults, and has no effect (a STATUS clear included).
* Core traffic goes on, with the default weights, reserve and starvation limit.
* The core-domain registers keep their values.
