=======================
Snoop-priority revision
=======================

The revision adds one rule to the grant loop of Langur-D2H.
After a host snoop blocks merging on a line, the lowest-numbered engine whose head reads that line wins the next grant among eligible heads, once, ahead of age order.
The rule enters as a second level of the override stage, below the starvation level and above age order, and keeps its state in six flops in ``grant_arbiter``.
Everything that this note does not mention behaves as in the Langur-D2H specification.
The rule awaits the host vendor's interoperability approval, so both revisions ship, and the revision is made as an ECO on the routed base.


Normal operation
================

A snoop of line L is handshaken in s0 and held in the snoop register in s1.
If L is in a valid window entry, or in the allocation record of s1, that entry is blocked at the end of s1, and the same edge arms the priority with the entry's index.
When the record matches, the index is the record's entry, which is loaded blocked at that edge.
A line is never in two valid entries and the record's entry is not valid yet, so at most one index can match.
The priority is armed by exactly the snoops that set the sticky bit "snoop hit".

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Snoop of line L, found in entry k
   * - s0
     - Handshake at ``h2d_snp_*``
   * - s1
     - No merge is granted. Entry k is blocked and the priority is armed with k at the end of s1
   * - s2 to g
     - The priority is armed. In every cycle the heads that read k are found as below
   * - g
     - The first cycle from s2 on in which any engine is granted. The grant goes to the lowest-numbered head that reads k, if one exists, a request credit is free and no eligible engine is starving. The priority is disarmed at the end of g
   * - g+2
     - The grant shows on the trace port

Cycles between s2 and g without a grant leave the priority armed, however many there are.
The first grant after the hit uses it up, whichever rule chose the winner, so one snoop hit changes at most one grant.

Heads that read the line
------------------------

In a cycle in which the priority is armed with entry k, the head of engine e reads the line when all of these hold:

* its candidate is valid
* its class is 00
* its ``hit`` is set and its ``idx`` equals k

The grant loop compares each candidate's 5-bit ``idx`` with k.
An ``idx`` of 0 also stands for no match, so for entry 0 a head qualifies only with bit 0 of its vector set.

Only class 00 qualifies.
It is the one class that the specification treats as a read, and the one from which the snoop takes something, because only class 00 merges.
A write or other-class head of the same line never merges, so the snoop changes nothing for it, and it keeps its place in age order.

A qualifying head can never merge, because entry k stays blocked from s2 until it is freed, and a freed entry can only be allocated again by a grant, which disarms the priority first.
A qualifying head is therefore eligible exactly when the request pool is nonzero.
The grant loop uses ``req_pool != 0`` for the whole level instead of each head's eligibility, so that the level's select comes from registers, and an assertion in ``grant_arbiter`` checks that no qualifying head can merge while the priority is armed.

The winner
----------

The winner is treated as any other winner.
Its weight count, age position and wait counter are updated, and the request pool loses a credit.
Its line is in entry k, so its read issues untracked with the id ``{epoch, 1, engine, tag}`` and gets its own completion.


Special cases
=============

Starvation
----------

The starvation level stays on top.
If any eligible engine is starving in g, the oldest eligible starving engine wins, and that grant still disarms the priority.

We put starvation first because it is the block's livelock guarantee, and the host may snoop in every cycle.
Above starvation, a run of snoop hits could hold off a starving engine for as long as the run lasts.
Below it, each hit moves at most one grant and never one that starvation decides, so the starvation bound is the same as in the base revision.

A second snoop
--------------

A snoop hit while the priority is armed replaces the entry and leaves the priority armed.
A hit in g, whose grant disarms the priority, arms it again for the next grant.
The priority thus always names the entry of the most recent hit.
Two hits without a grant between them give one priority grant, for the second line.
A snoop that finds no entry changes nothing.

Resets
------

A core reset clears both registers, like every other core register, so no priority survives it.
An AXI reset has no effect on the priority.

No credit or no reader
----------------------

If no request credit is free in g, the level is empty and g grants a merge by age order, if any is eligible, which disarms the priority.
If no head reads the line in g, the grant goes by age order and disarms the priority too.


State and ports
===============

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Register
     - Bits
     - Reset
     - Next value
   * - ``snoop_armed``
     - 1
     - 0
     - 1 at the end of a cycle with a snoop hit, else 0 at the end of a cycle with a grant, else unchanged
   * - ``armed_entry``
     - 5
     - 0
     - The hit's entry index at the end of a cycle with a snoop hit, else unchanged

The requirements estimate five flops for the change.
It takes six, because at a ``WINDOW_DEPTH`` of 32 every 5-bit value names an entry, so the entry register alone cannot mark that the priority is idle.
The flops are ungated and reset by ``rst``.

The revision adds no port and no AXI4-Lite register.
A priority grant is seen only in the order of grants: on the trace port in g+2, with ``trace_engine`` the winner and ``trace_merge`` 0, and as an untracked D2H request in g+2.
The sticky status bits keep their meaning.


Logic and timing
================

The rule is a module of its own, ``snoop_priority``, inside ``grant_arbiter``.
It takes the merge window's snoop compare (one-hot over the entries), the record's match and the record's entry, and encodes them into the 5-bit entry index in the cycle of the compare.
It holds the two registers and compares the entry with the 16 candidates' ``idx``.
A find-first over the qualifying heads gives the lowest-numbered one.

All of this comes from registers, so it runs beside the eligibility logic and not behind it.
The module reads the base's request after the starvation level and replaces it, bit by bit, where the priority wins and no eligible engine starves.
This is the same order of levels as above, because a starving engine's request is the starvation level's whole output, and without one that output is ``elig``.
On the late path from eligibility to the age matrix the revision thus adds one select per engine, whose late inputs are the base request and the starvation flag.
The module is kept whole in the revision's synthesis, so that the ECO can carry exactly its cells into the routed base (see the ECO record in the runs).
Every path through the override stage must still close with the reserve in the specification's Grant loop reserve.


Verification
============

The reference model of the base revision has no such rule, so a bench run on the revision's RTL mismatches it at the first grant that the priority gives to another engine than age order would.
The revision's bench needs a model with the rule, and these cases:

* a hit on a valid entry, with qualifying heads on engines other than the oldest, granted in s2 and after some cycles without a grant
* a hit on the record (snoop handshaken in the allocating read's grant cycle)
* entry 0, with reads that match no entry offered at the same time
* no free request credit in g, and no qualifying head in g
* an eligible starving engine in g
* hits in two consecutive cycles, and a hit in g
* a core reset while the priority is armed


Trial synthesis
===============

``make eco-trial`` (from ``eco/eco.mk``) applies ``snoop_priority.patch`` to a copy of the RTL in ``build/eco/rtl``, synthesizes the copy and the base RTL with the project's synthesis script and functional constraints, one after the other, and compares the two cell counts.
It fails if the patched netlist has more than 240 more standard cells than the base.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cells at ``WINDOW_DEPTH`` = 19
     - Base
     - Patched
     - Added
   * - Standard cells
     - 48,903
     - 48,430
     - −473
   * - Standard cells less buffers and ties
     - 48,770
     - 48,317
     - −453
   * - Flip-flops
     - 7,920
     - 7,926
     - +6

A second synthesis of the same RTL gives the same netlist, byte for byte.
Any change of the text draws the gates anew, though, and the whole netlist moves with it.
In two other draws of the gate order the base came out 340 and 200 cells smaller, and the patched netlist 99 and 51 cells larger than the base of the same draw.
The whole-design count therefore cannot resolve a change of this size, and does not show that the revision adds fewer than 240 cells.
Its six flops are the one exact figure, and the ECO's own count on the routed base decides.
