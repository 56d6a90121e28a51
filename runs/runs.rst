Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow corner in ps. Hold is
the worst hold slack in ps at the stage's corners. Area is the design area with macros. The record
named in the last column gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-24
     - 2c2870d
     - synthesis, 24 entries
     - +3 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 11,700
     - ``trial_synthesis.rst``
   * - place-24
     - 7398f57
     - detailed placement, 24 entries
     - +60.6 (placement RC), +6.2 (global route RC)
     - 0
     - +8.9, ideal clocks
     - none over capacity
     - not routed
     - not recorded
     - ``placement.rst``
   * - synth-19
     - 607faef
     - synthesis, 19 entries
     - +1 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 10,853
     - ``trial_synthesis.rst``
   * - place-19
     - dacf461
     - detailed placement, 19 entries
     - +120.1 (placement RC), +94.9 through the override stage (global route RC)
     - 0
     - not timed
     - not reported
     - not routed
     - 12,388
     - ``placement.rst``
   * - route-19
     - 0a90011
     - routed, filled and streamed, 19 entries
     - +138.3 (extracted, propagated clocks); sign-off +150.5
     - 0
     - +4.5 at FF; sign-off +5.8
     - none
     - 0 router violations
     - 13,105 (8,951 of cells)
     - ``route.rst``
   * - signoff-1
     - e656334
     - whole sign-off of route-19
     - +150.5 at SS
     - 0
     - +5.8 at FF
     - none
     - 0 (54 of 266 windows)
     - 24,497 die
     - ``signoff_first.rst``
   * - signoff-2
     - 9ef0f29
     - make signoff, every stage rebuilt, SIGNOFF PASS
     - +150.5 at SS
     - 0
     - +5.8 at FF
     - none
     - 0 (54 of 266 windows)
     - 24,497 die
     - ``signoff_first.rst``
