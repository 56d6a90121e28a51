========================
Langur-D2H specification
========================

Langur-D2H admits device-to-host line requests from the 16 engines of our CXL Type-1 accelerator and hands them to the cache in front of the chip's single x16 CXL port.
Every engine has its own request queue.
A one-cycle arbiter grants the oldest eligible head under request and data credits, and a read of a line that is already in flight attaches to the pending read instead of issuing again.
The host's response to that read then completes every attached engine in the same cycle.

The block is one flat ASAP7 level, ``langur_d2h``, of about 48,000 cells and 20 SRAM macros.
It runs at 900 MHz and sustains one grant per cycle, which is 900 M line requests/s.
Weights, the data-credit reserve and the starvation limit are programmed over a 32-bit AXI4-Lite port at 450 MHz.
What is seen at the ports is specified in the Langur-D2H interface specification, and what the chip must provide is in the Langur-D2H integration notes.

The rate is measured on the testbench's sustained workload, in which every engine offers a request in every cycle to one of 48 random lines (60% reads, 20% writes, 20% other classes) under weights of 1 to 4.
The host answers each request 8 to 40 cycles later and snoops one of the lines in 2% of cycles, the device cache asks for a snoop-response credit in 4% of its idle cycles, and the link layer returns each of its 64 credits of a kind 3 to 13 cycles after use.
Grants are counted on the trace port over 6,000 cycles, from 400 cycles after the traffic starts.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Contents
   * - Engine queue (16)
     - ``engine_queue``
     - Input register, queue macro, read stage, compare stage and two head slots
   * - Grant loop
     - ``grant_arbiter``
     - Eligibility, override stage, age matrix, weight and wait counters, request and data credit pools
   * - Merge window
     - ``merge_window``
     - Window entries, compare array, four tag macros, response pipeline and completion registers
   * - Cache port
     - ``cache_port``
     - D2H request register and the credit, snoop and response port registers
   * - Registers
     - ``axil_regs``
     - AXI4-Lite slave and register file, on ``clk_axil``
   * - Wrappers
     - ``sram_queue``, ``sram_tags``, ``clock_gate``, ``reset_sync``
     - The two macro types, the ICG cell and the reset synchronizer

The number of engines (16) and the queue depth (64 requests an engine) are fixed.
``WINDOW_DEPTH`` (D below) may take any value from 16 to 32, and every unit is written for the whole range.
It is 24 until the first synthesis settles it by the rule in Sizes and margins.
An entry index is always 5 bits wide.

The queues are one two-port ``fakeregfile_64x64`` macro per engine.
The tags of merged reads are held in four two-port ``fakeregfile_32x46`` macros with a write mask.
Both macro types have their read and write clocks on ``clk_core``.
The kit's behavioural model of these macros ORs written data into the word, ignores the write mask and does not compile, so we model them ourselves from the LEF pins and the Liberty timing.
Our model returns X for a read of a word written at the same edge and for read data after an edge without read enable.


Clocks and resets
=================

``clk_core`` runs at 900 MHz (1.111 ns) and clocks everything except the AXI4-Lite slave and its registers.
Those run on ``clk_axil`` at 450 MHz (2.222 ns).
``clk_axil`` is made outside the block by dividing the ``clk_core`` source by two, so its rising edges coincide with every second rising edge of ``clk_core``.
Every path between the two clocks is a timed synchronous path, and there is no asynchronous crossing.

Each domain has its own active-low reset pin (``rst_core_n``, ``rst_axil_n``), asynchronous at the pin.
A ``reset_sync`` wrapper samples the pin with two flops in series, and its output ``rst_early`` is the inverse of the second flop.
The domain registers ``rst_early`` once more to give ``rst``.
Every register is reset synchronously by ``rst``, because no ASAP7 scan flop has an asynchronous reset.

We count in cycles of the domain's own clock.
If the pin is first sampled low at the edge that ends cycle k, and first sampled high again at the edge that ends cycle m, the domain goes through these cycles:

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 64

   * - Cycle
     - ``rst_early``
     - ``rst``
     - Effect
   * - k+1
     - 0
     - 0
     - Normal operation
   * - k+2
     - 1
     - 0
     - Normal operation, except that every valid and ready output flop loads 0
   * - k+3 to m+1
     - 1
     - 1
     - Registers take their reset values at the end of each cycle, and every valid and ready output is 0
   * - m+2
     - 0
     - 1
     - Last reset cycle. Registers still take their reset values, valid and ready output flops load their normal next value, and the core epoch toggles at the end
   * - m+3
     - 0
     - 0
     - First cycle out of reset, in which a ready output can be 1

The logic is therefore in reset for m − k cycles, one for every edge that sampled the pin low.

Valid and ready output flops are the one departure from a plain synchronous reset.
A valid flop's next value is ``!rst_early & !rst & condition`` and a ready flop's is ``!rst_early & (rst | condition)``, so every valid and ready output is 0 in every cycle in which ``rst`` is 1, no valid output shows state from before the reset, and a ready can be 1 in the first cycle after.
``d2h_snp_data_ready`` offers a data credit, so its flop takes the valid form (``!rst_early & !rst & snp_take``) and is 0 in m+3, when the pools are still 0.
The ``!rst`` terms matter only for a reset that a single edge samples, whose one cycle in reset would otherwise pass pre-reset state to the outputs.
The AXI4-Lite ready outputs are combinational from flops and include ``!rst`` directly.
No port accepts or presents a transfer while the logic behind it is in reset.

Every clock gate's enable is OR-ed with its domain's ``rst``, so the synchronous reset always reaches the registers behind a gate.

Core reset alone
----------------

A core reset clears the whole core domain.
That covers the queue pointers and counts, the head slots, the window entries with their attached bits, the credit pools (to 0), the cache-port registers, the completion registers, the counters and the sticky status bits.
The macro contents are not cleared, since the pointers and valid bits that cover them are.

Requests accepted before the reset are discarded without a completion.
Credit returns are ignored while ``d2h_crd_ready`` is 0.
The AXI4-Lite registers keep their values.

The ``epoch`` flop is the one core register that the reset leaves alone.
It toggles at the edge that ends the last reset cycle (m+2 above) and is bit 15 of every D2H request id.
A response whose id bit 15 differs from it is dropped and counted, so a late response to a request from before the reset cannot complete a new one.
Its value after power-up is undefined.
Two resets bring the epoch back to its old value, which is why the link layer must also discard responses to requests from before a reset (Langur-D2H integration notes, section Link layer).

AXI reset alone
---------------

An AXI reset returns every AXI4-Lite register to its default and drops any AXI transaction in flight.
Core traffic goes on.
The core sees the default values from the core cycle that starts at the ``clk_axil`` edge at which they are loaded.
Counters and sticky status bits live in the core domain, so an AXI reset does not clear them.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 10 52

   * - Mode
     - ``clk_core``
     - ``clk_axil``
     - ``scan_en``
     - Timing
   * - func
     - 1.111 ns
     - 2.222 ns
     - 0
     - Setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - Same corners, every port at 50% of the period

Scan capture runs with ``scan_en`` at 0 and is covered by the func constraints.
In shift mode every clock gate passes the clock, because its test enable is ``scan_en``.


Pipeline
========

Every stage's depth is fixed here and in the reference model, which is cycle-exact at the ports and at the trace port.
A stage added later for timing would move every grant, so a depth changes only together with the model.

Cycle c is the ``clk_core`` period between two rising edges, and "the end of c" is the edge that closes it.
A handshake in c means valid and ready are both 1 in c.
Decisions in a cycle use the registered state of that cycle, except where this cycle's grant is named.

Request path
------------

With an empty queue and no contention a request passes these stages:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Handshake at ``eng_req_*``
   * - 1
     - Input register, which bypasses the empty queue into the compare stage
   * - 2
     - Compare stage. The line address is compared with every window entry and with the allocation record
   * - 3
     - Head slot, candidate of the grant loop, granted
   * - 4
     - Grant register. The held slot is selected into the D2H request register
   * - 5
     - ``d2h_req_valid`` is 1

That is 5 cycles against the limit of 8.
A request that goes through the queue macro takes two more cycles, because it is written, read back and held in the read stage before it reaches the compare stage.

Engine queue
------------

Each engine has an input register ``in``, its queue macro (a FIFO of 64 words), a read stage ``rd`` (the read data register of the macro), a compare stage ``cmp``, and two head slots.

* ``pending`` (7 bits) counts requests accepted and not yet granted.
  ``eng_req_ready`` is a flop whose next value is ``!rst_early & (rst | pending + accept - grant < 64)``.
  An accepted word is loaded into ``in`` at the end of the handshake cycle.
* A word in ``in`` always leaves at the end of its cycle, so ``in`` never stalls.
  It bypasses into ``cmp`` when the macro holds no unread word, ``rd`` is empty and ``cmp`` can load.
  Otherwise it is written into the macro at ``wptr``.
* ``wptr``, ``rptr`` (6 bits each) and ``unread`` (7 bits) track the macro.
  A word held in ``rd`` still occupies its macro word and is read again while it waits, and the bound of 64 pending requests leaves room for it.
* At the end of each cycle the read stage reads the held address again if ``rd`` holds a word that ``cmp`` did not take.
  Otherwise it reads ``rptr`` if ``unread`` is nonzero, or stays empty.
  A word is never read at the edge at which it is written.
* ``cmp`` can load when it is empty or a head slot is free.
  It loads from ``rd`` or from the bypass, and keeps its word while both slots are full.

Head stage and compare
----------------------

In every cycle the line address in ``cmp`` is compared with every valid window entry and with the allocation record of that cycle.
Bit k of the result is set when entry k is valid and equal, or when the record is valid, names entry k and holds an equal address.

The head stage has two slots.
Each holds a valid bit, the request, a match vector ``vec`` (D bits), ``hit`` (any bit of ``vec``) and ``idx``, the encoded index of the set bit.
The pointer ``rp`` marks the older slot, which is the candidate of the grant loop.
Whenever the newer slot is valid the older one is too.

At the end of each cycle:

* ``cmp`` moves into a free slot, the newer position if the older is occupied.
  Its vector is the compare result less the entries freed at that edge.
* Every valid slot that was not granted adds the record's match and drops the freed entries, and its ``idx`` is encoded again.
* The granted slot (always the candidate) becomes invalid and ``rp`` flips, but its contents stay.
  In the next cycle it is the held slot, whose address, opcode, tag, ``hit`` and ``idx`` feed the issue stage.
  It can be reloaded at the end of that cycle.

With the held slot, the candidate slot and ``cmp`` refilled every cycle, one engine can win in every cycle.
A candidate does not see the record of its own cycle in ``vec``, so that match is reported to the grant loop separately (``cand_rec_hit``).

Grant loop
----------

The grant loop decides one grant in cycle c from registered state and updates the state at the end of c.
Entry k is usable by engine e in cycle c when all of these hold:

* entry k is valid, not blocked, not closing, and e is not attached to it
* the snoop register is empty
* the response register does not hold a tracked response for entry k, accepted or not
* the grant register does not hold a merge of engine e into entry k
* the issue stage is not blocking entry k

The eligibility of engine e follows::

    merge_ok[e]  = cand_valid & class == 00 & |(cand_vec & usable(e))
    req_ok       = req_pool != 0
    snp_take     = data_pool != 0
    write_ok     = data_pool - snp_take > data_reserve
    elig[e]      = cand_valid & (merge_ok[e] | req_ok & (class != 10 | write_ok))
    starving[e]  = wait[e] > starve_limit
    req          = |(elig & starving) ? (elig & starving) : elig

The 16-bit vector ``req`` leaves the override stage, which has room for a second priority level ahead of age order.
The age matrix ``older[i][j]`` resets to ``i < j``.
The winner w is the engine in ``req`` that no other engine in ``req`` is older than.

At the end of c:

* ``req_pool`` adds the registered request-credit return and loses one if a grant did not merge.
* ``data_pool`` adds the registered data-credit return and an unused snoop reservation, loses ``snp_take``, and loses one if a write was granted.
* The weight count of w (4 bits) is compared with the engine's field (weight − 1).
  At or above it, w becomes youngest and the count clears, otherwise the count increments.
* ``wait[e]`` (10 bits) clears on a grant, counts up to 1023 while the candidate is valid and not granted, and clears when there is no candidate.
  A limit of 1023 therefore disables the override.
* The grant register loads the grant, w, the merge bit and the class.
  Beside it are loaded the 16 candidate-versus-record matches, the free entry chosen in c (the lowest invalid entry other than the record's) and whether one was free.
* The winner's queue pops its head.

The sticky bit "starvation override used" is set in every cycle with a grant and a starving eligible engine.

Issue stage
-----------

In cycle c+1 the grant register and the held slot of w drive the issue stage.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Granted request
     - Action at the end of c+1
   * - Merge
     - Tag macro w/4 writes ``{1, tag}`` into slot w mod 4 of word ``idx``, through the mask. The attached bit of w in that entry is set. No D2H request. The merge counter increments
   * - Read, not merging
     - If ``hit`` was set at the grant, or the candidate matched the record in c, the read issues untracked. Otherwise it allocates the chosen free entry and issues tracked. With no free entry it issues untracked and sets the sticky bit "window full"
   * - Write or other class
     - Issues untracked. If ``hit`` was set or the candidate matched the record in c, the entry concerned (``idx``, or the record's entry of c) is blocked, provided it is still valid in c+1
   * - Every grant
     - The trace register loads w and the merge bit, and the grant counter increments

A non-merging grant loads the D2H request register, so ``d2h_req_valid`` is 1 in c+2.
The id is ``{epoch, 0, 9'b0, entry}`` for an allocation and ``{epoch, 1, w, tag}`` otherwise.

Allocation record
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Allocating read of engine w
   * - c
     - Granted. The free entry for it was chosen from the entries invalid in c
   * - c+1
     - The record (valid, entry, address) is compared with every engine's ``cmp`` and both head slots, and with each candidate. The free-entry choice of c+1 excludes the record's entry. At the end of c+1 the entry is loaded with the address, valid, not closing, attached to w only, and blocked if the snoop register of c+1 holds the same line. All four tag macros write that word, with w's slot set and every other slot cleared
   * - c+2
     - The entry is valid and can be merged into

A read whose line is in a valid entry, usable or not, or in the record of its grant cycle never allocates.
It merges if it can, and otherwise issues untracked.
So no line has more than one valid entry, and ``vec`` is one-hot or zero.

Window
------

Each entry holds valid, the 46-bit line address, blocked, closing, and a 16-bit attached vector.
The compare array is 16 compare-stage addresses against D entries.
The record compares sit in the engines.

The four tag macros are written at the entry index.
Macro m holds engines 4m to 4m+3, with engine 4m+j in bits ``[11j+10:11j]`` as ``{valid, tag[9:0]}``.
Bits 45 and 44 are written 0 on allocation and masked off on merges.

Snoop
-----

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Snoop of line L
   * - s0
     - Handshake at ``h2d_snp_*`` (``h2d_snp_ready`` is 1 whenever the core is out of reset)
   * - s1
     - The snoop register holds L. No merge is granted to any engine. L is compared with every valid entry and with the record of s1, and every match is blocked at the end of s1. The sticky bit "snoop hit" is set on any match
   * - s2
     - A matched entry is blocked and takes no further merge

Response and completion
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Response
   * - r
     - Handshake at ``h2d_rsp_*`` (``h2d_rsp_ready`` is 1 whenever the core is out of reset)
   * - r+1
     - The response register decodes the id. It is tracked when bit 14 is 0, with entry ``id[4:0]``. It is accepted when bit 15 equals the epoch and, if tracked, the entry is below D, valid and not closing. An accepted tracked response marks its entry closing at the end of r+1. A dropped one increments the drop counter and sets the sticky bit "response dropped". A tracked id masks merges into its entry in this cycle whether accepted or not
   * - r+2
     - For an accepted tracked response all four tag macros read word k, and entry k is freed at the end of r+2
   * - r+3
     - Every engine with a valid slot in the read word loads its completion register with its tag and the status. An accepted untracked response loads the register of engine ``id[13:10]`` with tag ``id[9:0]``
   * - r+4
     - ``eng_cpl_valid`` is 1 for those engines

Every merge into entry k is granted by r and written by the end of r+1, so the tag read at the end of r+2 never meets a write to the same word.
One response enters per cycle, so no engine gets two completions in one cycle.

Credits
-------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Credit return
   * - c
     - ``d2h_crd_req_rtn`` and ``d2h_crd_data_rtn`` (0 to 3 each) are registered if ``d2h_crd_ready`` is 1, and read as 0 otherwise
   * - c+1
     - The registered counts are added to the pools at the end of c+1. A grant in c+1 still sees the old pools
   * - c+2
     - The returned credits can be granted

Both pools are 7 bits and reset to 0.
The link layer gives at most 64 credits of each kind.

A snoop response of the device cache takes a data credit through a reservation.
In every cycle c in which the data pool is nonzero, one credit leaves the pool (``snp_take``) and ``d2h_snp_data_ready`` is 1 in c+1.
The port's valid and ready are registered at the end of c+1, and if no handshake took the credit it returns to the pool at the end of c+2.
Snoop responses can thus take one data credit per cycle, always ahead of engine writes, and a handshake never finds the pool empty.
An engine write is eligible only while the pool less this cycle's reservation is above the reserve.

Status and counters
-------------------

The sticky status bits, the drop counter, the merge counter and the grant counter live in the core domain.
An event of one core cycle is therefore never missed by the 450 MHz clock, which reads them across the synchronous crossing.
A write of ones to STATUS drives a clear mask in the AXI domain for one ``clk_axil`` cycle (two core cycles).
The core clears the bits only in the first of them, against a copy of the mask one core cycle late, so a bit whose event occurs in either cycle stays set.


Protocol models
===============

The merge, snoop, credit and reset rules are model-checked in two small Murphi models before the RTL of those units.
``formal/messages.m`` holds the messages between engines, the block, the link layer and the host, with the credit pools, the snoop reservation, the epoch and the core reset.
A message that a state does not expect is an error.
``formal/pipeline.m`` holds the compare stage, the head slots, the grant loop, the allocation record, the window entries, the tag writes and the response pipeline cycle by cycle, with only the stalls and bypasses given here.
Both check ownership, data, order and deadlock, at the smallest size at which requests collide.
Their findings, the decisions taken in writing them and what each leaves out are recorded in this section once they have run.


Floorplan
=========

The die is a wide rectangle of about 1.4:1 at a starting utilization of 50%, counting standard cells and macros together.
The outline is fixed at RTL freeze from the measured area (see Figures set at RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area (um2)
   * - Standard cells with scan and repair (estimate)
     - about 7,500
   * - 16 ``fakeregfile_64x64`` at 8.36 x 28.0 um
     - 3,745
   * - 4 ``fakeregfile_32x46`` at 6.08 x 16.8 um
     - 409
   * - Total
     - about 11,650
   * - Core at 50%
     - about 23,300

We plan a core of about 180 x 128 um (23,040 um2, 1.41:1).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Signal pins
   * - West
     - Engines 0 to 7, engine 0 at the north end
     - 632 (79 an engine)
   * - South
     - Engines 8 to 15, engine 8 at the west end
     - 632
   * - East
     - Cache port (``d2h_*``, ``h2d_*``)
     - 146
   * - North
     - AXI4-Lite, clocks, resets, grant trace and scan
     - 133

Each engine's pins form one group in engine order.
The west edge is the densest, at about 0.2 um a pin.

Macros
------

Both macro types have all their pins on one long edge, on M4, and obstruct M1 to M4 only, so signals pass over them on M5 to M7.

* Engines 0 to 7 have their queue macros in two columns near the west edge and four rows in engine order, even engines in the outer column and odd engines in the inner one.
  They are mirrored so that their pins face east toward their engine's logic, and a channel between the columns takes the outer column's pins.
* Engines 8 to 15 have theirs in one row along the south edge, each above its own pin group, with its pins facing the channel that carries its engine's logic.
* The four tag macros lie between the grant loop and the east edge, beside the window entries.

Four rows of 28.0 um take 112 um of the 128 um west edge, which leaves about 3 um above, below and between the rows for halos and routing.
The south row starts east of the west columns.

Placement
---------

* The head stages sit around the grant loop, with the compare array between the head stages and the window entries.
  The plan put the grant loop at the centre, but the timing-driven placer puts it near the east edge beside the issue stage and the D2H request register, where the loop meets its reserve (run place-19), so it is not fenced.
* The window entries and the tag macros lie between the grant loop and the east edge, and the D2H request, snoop, response and credit registers sit at the east edge by their pins.
* Completion registers sit toward their engines.
* The AXI4-Lite slave and its registers lie along the north edge.
* Macros have halos, and the macro channels carry soft blockages.
* The grant loop's region is held below the average density so that the snoop-priority revision fits.

Signals are routed on M1 to M7.
M8 and M9 carry power only.


Clocking
========

``clk_core`` enters on the north edge and is driven to a root at the centre, from which a balanced tree reaches every register.
The macro clock pins hang on the register tree, not on a tree of their own.
Each macro is clocked from the tree net that puts it ahead of the registers that write it, by what its worst input needs for the macro's 50 ps of hold at FF, as far as every path into the macro keeps the override stage's 110 ps at SS.

``clk_axil`` also enters on the north edge and drives the AXI4-Lite slave and its registers along that edge.
Its tree is balanced to the insertion delay of ``clk_core`` at the registers, because configuration and status paths cross between the domains in every cycle and the skew between the trees counts in both their setup and hold.
The largest skew allowed between the two clock pins is set in the Langur-D2H integration notes, and the SDC adds it to the uncertainty between the two clocks in both directions.

Gated branches skew against each other by about 30 ps, which the cycle budget carries.
A gate's enable must arrive before the clock at the gate, which is earlier than at its registers, so each gate is placed beside the registers it drives.


Scan
====

Every flop is a mux-D scan flop (SDFH), whose output is inverted, so the chains invert.
A bit shifted through a chain of N flops comes out inverted when N is odd, and the shift simulation expects that.
The chains are stitched after placement by location, and ``scan_out`` is tied to 0 in the RTL until then.
They are stitched again after the clock tree, clock gate by clock gate and leaf by leaf, so that nearly every shift link joins two flops of one leaf, and the grant arbiter's ungated leaves are shared out over chains 0 to 6.
Each stitch writes its own chain file, and the final layout's is the one that ships.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Chain
     - Clock
     - Flops (estimate, D = 24)
     - Ports
   * - 0 to 6
     - ``clk_core``
     - about 1,150 each
     - ``scan_in[0..6]``, ``scan_out[0..6]``
   * - 7
     - ``clk_axil``
     - about 180
     - ``scan_in[7]``, ``scan_out[7]``

No chain mixes the two clocks, so no lockup latch is needed.
The core chains are balanced against each other.
Shifting at 100 MHz loads the longest chain in about 12 us.


Clock gating
============

Register groups with a load enable sit behind the ``clock_gate`` wrapper, which holds an ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``.

* Gated: the ``in`` and ``cmp`` registers and the request part of the head slots, the window entries' address registers, the AXI4-Lite registers, the completion tag and status, the D2H address, opcode and id, and the trace engine field.
* Not gated: valid bits, match vectors, pointers, counters and other state.

Every gate's enable includes its domain's ``rst``, so the synchronous reset loads the registers behind it.


Power and IR drop
=================

The macros count 2.0 mW for each ``fakeregfile_64x64`` and 1.0 mW for each ``fakeregfile_32x46`` at full load, 36 mW for the 20.
At the 0.7 V typical supply at which sign-off computes the drop, that is 2.9 mA and 1.4 mA a macro.

The kit's Liberty for both macros carries placeholder power, 1.345 pJ on each edge of both clock pins and 129 uW of leakage, about 5 mW a macro at 900 MHz.
Sign-off adds the specification's figure to the Liberty's, which would count about 7 mW a macro.
Sign-off therefore reads a run-time copy of the macros' Liberty, made under ``build/``, with internal and leakage power removed and timing untouched.
Each macro then counts exactly 2.0 or 1.0 mW.

The logic's power comes from the activity of the sustained workload on the final netlist.

Static IR drop must stay within 2% on each rail, 14 mV at 0.7 V.
The block is one flat level, so the whole 2% is spent inside it, from its supply pins to the cell rails.

* M1 rails along the rows, straps on the lower layers, and a mesh on M8 and M9 whose straps are the block's supply pins.
* The macros' M4 rails are strapped on M5.
* The strap pitch on each layer is set by the power-grid script and checked against the 2% limit.


Sizes and margins
=================

Cells and window depth
----------------------

Almost all of a window entry's cost is its 16 address compares.
We build each compare as 46 XNORs reduced by a tree of about 16 NAND and NOR cells, which has the shape of the group-propagate tree of a lookahead adder (*Research on High-Performance Digital Arithmetic Unit Design*, section 2.1).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of one entry (estimate)
     - Cells
   * - 16 compares of 46 bits
     - about 990
   * - Snoop compare
     - about 60
   * - Address, valid, blocked, closing and attached flops
     - 65
   * - Usable and merge terms for 16 engines, state updates
     - about 100
   * - One vector bit in each of 32 head slots, with its update and encoder share
     - about 160
   * - Total
     - about 1,400

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rest of the block (estimate)
     - Cells
   * - 16 engine queues without their vector bits
     - about 11,200
   * - Grant loop
     - about 2,200
   * - Issue stage and cache port
     - about 1,300
   * - Response pipeline, tag ports and completion registers
     - about 700
   * - AXI4-Lite slave, registers, status and counters
     - about 800
   * - Clock gates, reset synchronizers, repair and fan-out buffers
     - about 3,800
   * - Total
     - about 20,000

The estimate is about 20,000 + 1,400 D cells, which gives 48,000 at D = 20 and 53,600 at D = 24.
The first synthesis at D = 24 gave 54,723 logic cells (buffers and ties aside), and the same RTL gave 49,500 at D = 20.
At D = 19 the committed RTL gives 48,770 and at D = 18 it gives 47,158, so an entry costs about 1,300 to 1,600 cells and D = 19 lies nearest 48,000 (runs, trial synthesis).
``WINDOW_DEPTH`` is therefore 19.
Throughput does not depend on D, because a read that finds no free entry issues untracked.

Cycle budget
------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty
     - −33
   * - SDFH clock to QN at SS (85 to 94 ps at 20 to 40 ps clock slew and 3 to 6 fF)
     - −95
   * - SDFH setup at SS
     - −25
   * - Skew between gated branches
     - −30
   * - 5% OCV on the remaining 928 ps
     - −44
   * - Logic and wire
     - about 880

Paths from the macros' read data start 218 ps after the clock and paths into them need 50 ps of setup.
Both figures come from the macros' typical-only Liberty derated by 10%, so every slack on a macro path is an estimate.

The pool counters add a registered return and subtract this cycle's grant.
We compute both outcomes of the grant from registered state and let the grant select one, in the manner of a carry-select adder (*Research on High-Performance Digital Arithmetic Unit Design*, section 2.1), so that only a 2:1 select follows the winner.
``write_ok`` needs no late input at all, since it equals ``data_pool > data_reserve + 1``.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 48

   * - Interface
     - Outside
     - Inside
     - Consequence
   * - Cache port
     - 722 ps (65%)
     - 389 ps
     - Less uncertainty and setup, an input has 331 ps of wire, and an output has 261 ps less the clock insertion delay. Every cache-port signal has its flop beside its pin and nothing else in the path
   * - Engine ports, trace
     - 500 ps (45%)
     - 611 ps
     - The ready computation (a 7-bit add and compare) follows the input valid
   * - AXI4-Lite
     - 890 ps (40% of 2,222)
     - 1,333 ps
     - The readies are combinational from flops, every other output is a flop
   * - Scan, in shift
     - 5 ns (50%)
     - 5 ns
     - No constraint on placement

Grant loop reserve
------------------

Every path that starts at or passes through the override stage closes with at least 110 ps (10% of the cycle) of setup slack at SS in the base design.
These are the grant loop itself, the grant register, the allocation record and the tag-macro write.
The snoop-priority revision adds 40 to 80 ps ahead of the grant, and the rest of the reserve covers the cells it moves.
The starvation limit and the weights reach the loop from ``clk_axil`` registers, so those paths also carry the pin skew between the clocks.

Hold
----

Hold uncertainty is 8 ps at SS and FF, and between the two clocks the pin skew is added to it.
The macro pins need about 50 ps of hold at every corner (estimate, from the typical-only Liberty).
Hold repair ahead of routing aims 6 ps above zero, the loss measured between global routes and extraction at FF.
After routing, the base is repaired on its extracted parasitics to 6 ps at FF, which covers what the snoop-priority revision takes from a base endpoint and the difference between the flow's extraction and sign-off's.
Each input port short of hold gets one delay cell of the size it needs.

Other limits
------------

* SLVT cells are at most 25% of the cells. LVT is the main flavour, for flops and clock buffers.
* An engine holds at most 64 pending requests, one queue macro's worth.
* Each credit pool holds at most 64 credits in 7 bits.
* With an empty queue and no contention the latency is 5 cycles of the allowed 8.


1.0 GHz speed grade
===================

The chip's faster part runs this block with ``clk_core`` at 1.0 GHz.
We build that grade, ``1ghz``, from the same RTL and snoop-priority patch, on the outline, pins, macro placement, power grid and scan ports of the 900 MHz grade.
Both revisions are made and signed off in the new grade under its own locked limits.

Clocks at 1.0 GHz
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mode
     - ``clk_core``
     - ``clk_axil``
   * - func
     - 1.000 ns
     - 2.000 ns, divided by two outside the block and edge-aligned
   * - shift
     - 10 ns
     - 10 ns

Setup and hold uncertainty stay at 33 and 8 ps, kept in picoseconds and not scaled with the period, and OCV stays at 5%.
The raw reset wires are bounded to one core period, 1,000 ps, in both modes.
The constraints otherwise keep the structure and the exceptions of the 900 MHz grade.

Cycle budget at 1.0 GHz
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty
     - −33
   * - SDFH clock to QN and setup at SS
     - −120
   * - Skew between gated branches
     - −30
   * - 5% OCV on the remaining 817 ps
     - −41
   * - Logic and wire
     - about 776

A register path has about 776 ps of logic and wire against about 880 ps at 900 MHz.

Port budgets at 1.0 GHz
-----------------------

The ports keep their percentages, so each class loses a different part of its time inside the block.

.. list-table::
   :header-rows: 1
   :widths: 40 24 16 20

   * - Interface
     - Outside
     - Inside
     - Loss at 1.0 GHz
   * - Cache port
     - 650 ps (65%)
     - 350 ps
     - 39 ps
   * - Engine ports, trace, ``scan_en`` and core scan ports in func
     - 450 ps (45%)
     - 550 ps
     - 61 ps
   * - AXI4-Lite
     - 800 ps (40% of 2,000)
     - 1,200 ps
     - 133 ps
   * - Scan chain 7 (``clk_axil``) in func
     - 900 ps (45% of 2,000)
     - 1,100 ps
     - 122 ps

Scan ports in shift keep 5 ns (50%).
Register paths within ``clk_core`` and between the two clocks lose 111 ps, and paths within ``clk_axil`` lose 222 ps, twice what the core loses.
A cache-port input has 292 ps of wire after uncertainty and setup, and an output has 222 ps less the clock insertion delay.

Reserve for the snoop-priority revision
---------------------------------------

The revision is made on this grade's routed base, which must leave it this share:

* At least 80 ps of setup slack at SS on every path that starts at or passes through the override stage, which is the revision's measured 70.6 ps in the 900 MHz grade plus the cells it moves.
* At least 10 ps at SS on every other path, because the revision reroutes about 500 nets around its cells.
* SLVT at most 24.5% of the base's cells, the 25% limit less 300 cells over about 61,000.
* The arbiter's region below the average density, as it was when the 70.6 ps was measured.

Hold uncertainty and the margins of Hold apply unchanged.

Power and IR drop at 1.0 GHz
----------------------------

Each macro's full-load power scales with its access rate, by 1,000/900 rounded up.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - mW
   * - 16 ``fakeregfile_64x64`` at 2.223 mW (3.2 mA at 0.7 V)
     - 35.568
   * - 4 ``fakeregfile_32x46`` at 1.112 mW (1.6 mA at 0.7 V)
     - 4.448
   * - Rest at 11.83 pJ a request and 1,000 M requests/s
     - 11.83
   * - Locked bound on the TT workload power, rounded down from 51.846
     - 51.8

The unchanged grid must hold the static drop within 2% per rail with these currents.
The rest (logic, registers, clock and hold cells) took 10.141 mW at 900.09 M requests/s in the 900 MHz grade, 11.27 pJ a request, and may take at most 5% more a request here.
Because the bound is rounded down, the rest has 11.78 mW in practice, 4.6% more a request than at 900 MHz.
The power is reported with its split by group.

Throughput and latency
----------------------

The testbench takes its clock period as ``+period_ns``, which sign-off sets to the first clock's period in the design file, 1.0 ns in the grade's own.
One grant in every cycle of the sustained workload then reads 1,000 M line requests/s, the locked minimum, and a single missed grant in the 6,000 counted cycles reads 999.83 M/s and fails.
The frequency itself is proved by timing, not by the testbench.
Latency stays at 5 of the allowed 8 cycles.


Snoop-priority revision
=======================

A later revision, made as an ECO on the routed base, adds one rule.
After a host snoop blocks merging on a line, the lowest-numbered engine whose head reads that line wins the next grant among eligible heads, once, ahead of age order.
The rule waits for the host vendor's interoperability approval, so both revisions ship.

The revision enters through the second level of the override stage.
It finds the heads that read the blocked line by comparing each candidate's 5-bit ``idx`` with the blocked entry, which keeps it near 200 cells.
Its own specification decides whether it or the starvation override wins.
A trial of it is synthesized against the base RTL before netlist freeze and must add at most 240 cells, repair buffers included.


Figures set at RTL freeze
=========================

The RTL was frozen at commit 51af1fd, and its last change is commit 9543179.
An RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Measured cell count
     - 48,770 logic cells (48,903 standard cells with buffers and ties) at D = 19, from synthesis at the slow corner
   * - Standard cell area
     - 6,854 um2 after synthesis, 7,432 um2 with every flop counted at its scan size
   * - Macro area
     - 4,154 um2 (16 at 8.36 x 28.0 um and 4 at 6.08 x 16.8 um)
   * - ``WINDOW_DEPTH``
     - 19, by the rule in Sizes and margins
   * - Core
     - 180.09 x 128.52 um (23,145 um2, aspect 1.401), 50.1% utilization at the start
   * - Die
     - 184.41 x 132.84 um (24,497 um2), with a 2.16 um margin around the core
