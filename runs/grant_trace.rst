Grant-trace regression and revision comparison
==============================================

The grant trace (``trace_valid``, ``trace_engine``, ``trace_merge``) is compared with the reference
model in every cycle of every bench run. The grant-trace regression repeats the random test over many
seeds on both revisions, each against its own model, and compares the base trace with the
snoop-priority revision's trace on the same stimulus. Run grant-trace-4 is the current one: the
regression of release 1.1, on the final netlists that ``make signoff`` built from a clean checkout
of the release commit. Every run passed, as in grant-trace-3 (release 1.0.1) and grant-trace-2,
which first ran with the bench whose drain follows progress. Run grant-trace-1 is kept below with its 49 drain time-outs.

Run grant-trace-1 ran on commit cba40b1, with the revision's bench patch as committed later in
7d574f7 and the regression's own files in the working tree. The inputs were these (first 16 hex
digits of their SHA-256):

.. list-table::
   :header-rows: 1

   * - Input
     - SHA-256
   * - ``eco/snoop_priority.patch``
     - e6a71149924facc6
   * - ``eco/snoop_priority_bench.patch``
     - 0bb7796ce87cf657
   * - ``build/pnr/final.v`` (base)
     - 1ab14e0c9c055413
   * - ``build/eco/pnr/final.v`` (revision)
     - 35c35e13d94b118d

The whole regression was repeated at commit c447b92, with every file of it committed and the
revision's layout rebuilt by ``make signoff`` (``make regress REGRESS_JOBS=4``, 15 minutes). Every
figure in the tables below came out the same.

What we ran
-----------

``make regress`` (``tb/regress.mk``) builds three RTL benches with Verilator and runs each seed as
one single-threaded process, at most eight at a time:

- the base RTL on the base bench and model
- the revision's RTL (``eco/snoop_priority.patch``) on the revision's bench and model
  (``eco/snoop_priority_bench.patch``)
- the revision's RTL on the base bench and model, with ``snoop_armed`` forced to 0
  (``tb/snoop_priority_off.sv``), so that the rule never fires

The random test runs with seeds 1 to 100 and the workload test with seeds 1 to 10. The random test
also runs with seeds 1 to 10 on both final netlists in the simulator (1 to 3 in grant-trace-1), and
the workload test with seed 1 (since grant-trace-3), with the kit cell models of
``scripts/cell_models.py`` and ``scan_en`` held at 0 by the bench. ``tb/trace_dump.sv`` is bound
into the bench and writes one line a cycle: the trace, the revision model's priority grants, and a
hash of the bench's inputs and of the design's outputs. ``scripts/grant_regress.py`` judges each
log as the sign-off does (a last line of BENCH PASS, no failure, error or assertion) and checks that
the trace holds as many grants as the bench counted. ``scripts/grant_trace_compare.py`` compares the
traces run by run.

How the traces are compared
---------------------------

Both revisions see the same stimulus for as long as their outputs agree, because the bench is
reactive: responses, credits and new requests follow what the design issues. We therefore compare
a base run and a revision run of the same test and seed cycle by cycle, from cycle 12 (where the
bench starts comparing) up to and including the first cycle in which the traces differ. A run pair
passes when all of these hold:

- the first difference is the revision's first priority grant that age order would have given to
  another engine (the model's ``priority_moved``), shown two cycles after its grant cycle
- no output differs before the cycle after that grant, and no input differs before an output does
- without such a grant, the two runs agree in every cycle, at every output, and end together
- every priority grant of the revision shows on its trace as an issued grant, in a cycle in which
  the model's priority was armed

After the first difference the runs serve different engines and draw different responses, so no
later grant can be paired with a base grant. We do not try to resynchronise. The rest of each
revision run is covered by its own model in every cycle, and the held-off runs show that the
revision differs from the base in nothing but the rule: there the revision's trace must equal the
base trace in every cycle of the whole run.

Since grant-trace-2 the bench draws one random value per statement, so a netlist run sees the
stimulus of the RTL run of its seed. Each netlist trace must then equal the same revision's RTL trace
in every cycle from cycle 12, at every input and output and in the model's flags
(``grant_trace_compare.py --views``).

The revision's bench patch only adds lines to ``tb/langur_d2h_tb.sv``: one more line in the pass
message, the ``snoop_priority`` test and its case item. The random and workload tests draw the same
stimulus as in the base bench, which the input hashes confirm: in all 113 pairs the inputs first
differ in the same cycle as the outputs or later.

Run grant-trace-4
-----------------

Grant-trace-4 is the regression of release 1.1. It ran at commit c85c3a3 in the clean checkout of
run signoff-7, right after that run's ``make signoff``, on the final netlists that it built
(``make regress REGRESS_JOBS=6``, 15 minutes with the bench builds, beside the release run of the
base). Its summary names the inputs (first 16 hex digits of their SHA-256)::

    commit c85c3a3c94d4
    sha256 e6a71149924facc6  eco/snoop_priority.patch
    sha256 bf6d7f0e9e324324  eco/snoop_priority_bench.patch
    sha256 3630af20af965f43  build/pnr/final.v
    sha256 9dc6a015a6544175  build/eco/pnr/final.v

The RTL, the testbench and both patches are those of grant-trace-3 byte for byte, since release 1.1
changes only the layout, so the RTL runs repeat grant-trace-3 and give its figures in every column.
The netlists are new.

.. list-table:: Bench against its own model (run grant-trace-4)
   :header-rows: 1

   * - Revision
     - View
     - Test
     - Seeds
     - Passed
     - Failed
     - Grants compared
   * - base, snoop priority, snoop priority held off
     - RTL
     - random and workload
     - 1-100 and 1-10
     - 110 each
     - 0
     - as in grant-trace-3
   * - base
     - netlist
     - random
     - 1-10
     - 10
     - 0
     - 111,273
   * - base
     - netlist
     - workload
     - 1
     - 1
     - 0
     - 7,451
   * - snoop priority
     - netlist
     - random
     - 1-10
     - 10
     - 0
     - 112,950
   * - snoop priority
     - netlist
     - workload
     - 1
     - 1
     - 0
     - 7,451
   * - all
     -
     -
     -
     - 352 of 352
     - 0
     - 4,132,573

Every trace comparison passed. Each netlist's trace equals the RTL trace of the same seed in every
cycle (118,724 grants compared on the base, 120,401 on the revision), and the 11 netlist pairs of
base against revision first differ in the same cycle as the RTL pairs of the same seed (cycles 60
to 2,944, cycle 377 for workload seed 1), with 2,486 priority grants of which 2,209 moved. The
workload run on each netlist kept 900.09 million grants a second and drained in 1,097 cycles
against a bound of 3,380 (base) and in 1,095 against 3,378 (revision), with at most 2 cycles
without progress.

Not run in grant-trace-4: ``make regress-cases drain-cases``, which judge the comparison and the
drain on spoiled traces and hosts and do not read the netlists; they passed in grant-trace-3 on the
same bench and scripts.

Run grant-trace-3
-----------------

Grant-trace-3 is the regression of release 1.0.1. It ran at commit 23b498d in a clean checkout with
an empty build folder, right after that checkout's ``make signoff`` (run signoff-6), on the final
netlists that run built (``make regress REGRESS_JOBS=6``, 15 minutes with the bench builds, beside
the release run of the base). Its summary names the inputs (first 16 hex digits of their SHA-256)::

    commit 23b498d21de5
    sha256 e6a71149924facc6  eco/snoop_priority.patch
    sha256 bf6d7f0e9e324324  eco/snoop_priority_bench.patch
    sha256 1ab14e0c9c055413  build/pnr/final.v
    sha256 6086b22f1721fac8  build/eco/pnr/final.v

The netlists are byte for byte those of signoff-5 that grant-trace-2 judged. Commit 23b498d adds one
thing to the bench runs of grant-trace-2: the workload test with seed 1 on both final netlists
(``REGRESS_NETLIST_WORKLOAD_SEEDS``), which grant-trace-2 had listed as not run. The bench and the
RTL are those of grant-trace-2.

.. list-table:: Bench against its own model (run grant-trace-3)
   :header-rows: 1

   * - Revision
     - View
     - Test
     - Seeds
     - Passed
     - Failed
     - Grants compared
   * - base, snoop priority, snoop priority held off
     - RTL
     - random
     - 1-100
     - 100 each
     - 0
     - as in grant-trace-2
   * - base, snoop priority, snoop priority held off
     - RTL
     - workload
     - 1-10
     - 10 each
     - 0
     - as in grant-trace-2
   * - base
     - netlist
     - random
     - 1-10
     - 10
     - 0
     - 111,273
   * - base
     - netlist
     - workload
     - 1
     - 1
     - 0
     - 7,451
   * - snoop priority
     - netlist
     - random
     - 1-10
     - 10
     - 0
     - 112,950
   * - snoop priority
     - netlist
     - workload
     - 1
     - 1
     - 0
     - 7,451
   * - all
     -
     -
     -
     - 352 of 352
     - 0
     - 4,132,573

.. list-table:: Trace comparisons (run grant-trace-3)
   :header-rows: 1

   * - Pair
     - Runs
     - Runs whose traces differ
     - Pairs that pass
     - Grants compared
     - Priority grants (moved)
   * - base against revision, RTL, random 1-100 and workload 1-10
     - 110
     - 110
     - 110
     - 38,901
     - 29,038 (25,914)
   * - base against revision held off, same runs
     - 110
     - 0
     - 110
     - 1,296,819
     - none
   * - base against revision, netlists, random 1-10 and workload 1
     - 11
     - 11
     - 11
     - 2,594
     - 2,486 (2,209)
   * - base RTL against base netlist, random 1-10 and workload 1
     - 11
     - 0
     - 11
     - 118,724
     - none
   * - revision RTL against revision netlist, random 1-10 and workload 1
     - 11
     - 0
     - 11
     - 120,401
     - 2,486 (2,209)

The RTL figures equal those of grant-trace-2 in every column. In each of the 11 netlist pairs the
first difference falls in the same cycle as in the RTL pair of the same seed (cycles 60 to 2,944;
cycle 377 for workload seed 1). The workload run on each netlist kept 900.09 million grants a second,
granted in every cycle of its 6,000-cycle window, and drained in 1,097 cycles against a bound of
3,380 (base) and in 1,095 against 3,378 (revision), with at most 2 cycles without progress. The
revision's netlist gave 7 priority grants in that run, all against age order.

In the same checkout, ``make regress-cases drain-cases`` then passed (6.5 minutes): the four spoiled
traces were rejected, and both spoiled hosts failed the drain with the lines shown under
grant-trace-2, to the cycle.

Not run or not checked in grant-trace-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The netlists ran random seeds 1 to 10 and workload seed 1. Random seeds 11 to 100 and workload
  seeds 2 to 10 ran on the RTL alone.
- The rule is not held off on the netlists, for the reason given under grant-trace-1.
- The stall limit and the Verilator start state are as in grant-trace-2.

Run grant-trace-2
-----------------

Grant-trace-2 ran on the files of commit 3a13216 (``make regress REGRESS_JOBS=8``, 3 minutes after
the bench builds), and was repeated with the same figures at commit e2a4654 with a clean working
tree. It judged final netlists equal to those that ``make signoff`` built from a clean checkout in
run signoff-5 (``build/pnr/final.v`` 1ab14e0c9c055413, ``build/eco/pnr/final.v`` 6086b22f1721fac8).
The revision's RTL patch is unchanged (e6a71149924facc6), and its bench patch was regenerated for
the new line numbers of the base bench with the same lines (bf6d7f0e9e324324).

What changed in the bench
~~~~~~~~~~~~~~~~~~~~~~~~~

The drain had a fixed limit of 4,000 cycles, and 6,000 in the random test. In grant-trace-1 every
failed run stopped there while the design was still granting or the host still answering. The
drain now fails in two ways only:

- after ``DRAIN_STALL_LIMIT`` cycles without a grant, D2H request, accepted engine request, host
  response taken, completion or credit return, counted only while no engine is holding a request
  back at its own rate. The limit is 269 cycles: the longest host response latency that any test
  draws (220, core-reset test), the longest credit delay (41, random test) and the request-to-issue
  latency (8). The bench fails at once if a test draws a longer latency or delay than these.
- at a bound taken from the backlog when the drain starts. Every request that the engines still
  hold or that the design has accepted needs at most one host response at one a cycle, plus a credit
  turn (credit delay, issue latency and the pool) for every pool's worth of requests, where the pool
  is the smaller of the request pool and the data pool above the reserve. The stall limit is added
  once.

The core-reset test's wait for a quiet design uses the same rule, in place of its own fixed 1,500
cycles, and each test's watchdog moves out by the drain's bound. Every drain prints its length,
its bound and its longest stretch without progress.

Two other bench faults came up. ``drive_engines`` drew a line and an opcode as two arguments of one
call, and ``axil_access`` and two register writes of the random test did the same. Verilator
evaluated them in another order than the netlist simulator. Each value is now drawn in a statement of
its own, left to right. This changes the RTL stimulus of every random and workload seed: the RTL
traces of grant-trace-1 and grant-trace-2 part in cycle 48 in every random run and in cycle 59 in
every workload run. The new RTL traces equal the netlist traces of grant-trace-1 for the same seed
from cycle 12 on (seeds 1 and 2 to the end, seed 3 up to its old time-out). The workload runs still
grant in every cycle of the window.

With the new stimulus, revision seed 44 stopped with ``bench ran out of tags on engine 0``: engine 0
had all 1,024 of its tags outstanding, most of them waiting for host responses. An engine cannot
issue without a free tag, so the bench's engines now wait for a completion instead. No run that
passed changed with this.

Seed 3 before and after
~~~~~~~~~~~~~~~~~~~~~~~

Base seed 3 on the netlist failed in grant-trace-1 with the stimulus that the RTL now draws for the
same seed, so it shows the change on one stimulus. The RTL and netlist runs of grant-trace-2 equal
that old run in every cycle up to its end::

    grant-trace-1, base netlist, random seed 3:
    BENCH FAIL: random: cycle 21516: traffic did not drain: 610 requests outstanding, 606 responses pending

    grant-trace-2, base RTL and netlist, random seed 3:
    drain: 6611 cycles, bound 31295, longest stretch without progress 0
    random: 15950 grants, 15906 D2H requests, 15950 completions, 1716 snoops, 2469 snoop responses in 22187 cycles
    BENCH PASS

The backlog was host responses, 606 of them still pending at the old limit, and the drain took 611
cycles more than that limit. Seed 40, the base seed that waited for request
credits in grant-trace-1, now draws another stimulus and drains in 3,611 cycles.

.. list-table:: Drains of the random test (run grant-trace-2)
   :header-rows: 1

   * - Revision
     - Runs
     - Longest drain (cycles)
     - Runs over 6,000 cycles
     - Largest bound
     - Drain over bound, worst
     - Longest stretch without progress
   * - base
     - 100
     - 9,091
     - 13
     - 44,539
     - 0.40
     - 21
   * - snoop priority
     - 100
     - 8,566
     - 14
     - 42,064
     - 0.40
     - 21
   * - snoop priority, held off
     - 100
     - 9,091
     - 13
     - 44,539
     - 0.40
     - 21

Over the eleven runs that sign-off makes of the bench, the longest stretch without progress in a
drain is 22 cycles (credits test), against the limit of 269.

The watchdog was seen to fail on a bad input (``make drain-cases``). Each case is a copy of the bench
whose host misbehaves once the drain starts, run through the regression runner::

    drain_host_silent: FAIL base rtl random seed 9: BENCH FAIL: random: cycle 15572: traffic stopped
      draining: no grant, request, response, completion or credit return in 269 cycles, 4387 requests
      outstanding, 3424 responses pending
    drain_host_slow: FAIL base rtl random seed 1: BENCH FAIL: random: cycle 27435: traffic did not drain
      within 12191 cycles, the bound from its backlog: 944 requests outstanding, 931 responses pending

In the first the host stops answering and returning credits. In the second it answers once every
200 cycles, inside the stall limit, so that only the bound ends the run.

Results of grant-trace-2
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Bench against its own model (run grant-trace-2)
   :header-rows: 1

   * - Revision
     - View
     - Test
     - Seeds
     - Passed
     - Failed
     - Grants compared
   * - base
     - RTL
     - random
     - 1-100
     - 100
     - 0
     - 1,222,309
   * - base
     - RTL
     - workload
     - 1-10
     - 10
     - 0
     - 74,510
   * - snoop priority
     - RTL
     - random
     - 1-100
     - 100
     - 0
     - 1,225,300
   * - snoop priority
     - RTL
     - workload
     - 1-10
     - 10
     - 0
     - 74,510
   * - snoop priority, held off, base bench
     - RTL
     - random
     - 1-100
     - 100
     - 0
     - 1,222,309
   * - snoop priority, held off, base bench
     - RTL
     - workload
     - 1-10
     - 10
     - 0
     - 74,510
   * - base
     - netlist
     - random
     - 1-10
     - 10
     - 0
     - 111,273
   * - snoop priority
     - netlist
     - random
     - 1-10
     - 10
     - 0
     - 112,950
   * - all
     -
     -
     -
     - 350 of 350
     - 0
     - 4,117,671

.. list-table:: Trace comparisons (run grant-trace-2)
   :header-rows: 1

   * - Pair
     - Runs
     - Runs whose traces differ
     - Pairs that pass
     - Grants compared
     - Priority grants (moved)
   * - base against revision, RTL, random 1-100 and workload 1-10
     - 110
     - 110
     - 110
     - 38,901
     - 29,038 (25,914)
   * - base against revision held off, same runs
     - 110
     - 0
     - 110
     - 1,296,819
     - none
   * - base against revision, netlists, random 1-10
     - 10
     - 10
     - 10
     - 2,280
     - 2,479 (2,202)
   * - base RTL against base netlist, random 1-10
     - 10
     - 0
     - 10
     - 111,273
     - none
   * - revision RTL against revision netlist, random 1-10
     - 10
     - 0
     - 10
     - 112,950
     - 2,479 (2,202)

In every base-against-revision pair the first difference is the revision's first moved priority
grant. It falls between cycles 55 and 14,123 (median 115), after 3 to 3,057 matching grants (median
56). Before it, 20 priority grants went to the engine that age order would also have chosen. Each
workload run kept 900.09 million grants a second on both revisions. ``make regress-cases`` passed,
with a fourth spoiled trace that the views comparison rejects (``the views' inputs differ from cycle
20``).

Sign-off checks with the new bench (run bench-checks-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks that read the bench ran on both configurations at commit 3a13216, on the layouts of
run signoff-5 (``signoff run CONFIG --only bench,mutants,coverage,gatesim,power,ir,record``, each
with its own ``--out``). Both ended SIGNOFF PARTIAL with every check that ran passing. The base
reported these lines, and the revision the same with 16 bench and 24 gate-simulation items::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       4 of 4 items passed
    figures: bench_line_requests_mps=900.09 bench_request_latency_cycles=5 power_mw=46.329

.. list-table:: Bench figures before and after (signoff-5 against bench-checks-1)
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Revision before
     - Revision after
   * - line coverage
     - 99.5%
     - 99.5% (414 of 416)
     - 99.5%
     - 99.5% (441 of 443)
   * - branch coverage
     - 98.4%
     - 98.4% (121 of 123)
     - 99.2%
     - 99.2% (132 of 133)
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - gate simulation items
     - 22
     - 22
     - 24
     - 24
   * - line requests (M/s)
     - 900.09
     - 900.09
     - 900.09
     - 900.09
   * - power at TT (mW)
     - 46.341
     - 46.329
     - 46.352
     - 46.356

No mutant survived, and coverage did not fall. The only figure that moved is power, by 0.03% and
0.01%, because the workload's stimulus changed with the draw order. ``runs/signoff.csv`` was
renewed for ``power_mw`` alone, with ``signoff run CONFIG --only power --record`` on each
configuration (run record-1). Every other recorded figure is unchanged.

Not run or not checked in grant-trace-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The netlists ran random seeds 1 to 10 and no workload run. Seeds 11 to 100 ran on the RTL alone.
- The rule is not held off on the netlists, for the reason given under grant-trace-1.
- The stall limit rests on the bench's own latencies. A design stall shorter than 269 cycles that
  repeats is caught only by the bound, which was 2.5 times the longest drain or more.
- The Verilator runs start every register at 0, as in grant-trace-1.

Run grant-trace-1
-----------------

Results of grant-trace-1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Bench against its own model (run grant-trace-1)
   :header-rows: 1

   * - Revision
     - View
     - Test
     - Seeds
     - Passed
     - Failed
     - Grants compared
   * - base
     - RTL
     - random
     - 1-100
     - 85
     - 15
     - 1,225,323
   * - base
     - RTL
     - workload
     - 1-10
     - 10
     - 0
     - 74,510
   * - snoop priority
     - RTL
     - random
     - 1-100
     - 82
     - 18
     - 1,247,445
   * - snoop priority
     - RTL
     - workload
     - 1-10
     - 10
     - 0
     - 74,510
   * - snoop priority, held off, base bench
     - RTL
     - random
     - 1-100
     - 85
     - 15
     - 1,225,323
   * - snoop priority, held off, base bench
     - RTL
     - workload
     - 1-10
     - 10
     - 0
     - 74,510
   * - base
     - netlist
     - random
     - 1-3
     - 2
     - 1
     - 27,426
   * - snoop priority
     - netlist
     - random
     - 1-3
     - 3
     - 0
     - 28,444
   * - all
     -
     -
     -
     - 287 of 336
     - 49
     - 3,977,491

.. list-table:: Base against revision (run grant-trace-1)
   :header-rows: 1

   * - Pair
     - Runs
     - Runs whose traces differ
     - Pairs that pass
     - Grants compared
     - Priority grants (moved)
   * - RTL, random 1-100 and workload 1-10
     - 110
     - 110
     - 110
     - 36,444
     - 31,594 (28,111)
   * - RTL held off, same runs
     - 110
     - 0
     - 110
     - 1,299,833
     - none
   * - netlists, random 1-3
     - 3
     - 3
     - 3
     - 354
     - 590 (534)

Every run has at least one moved priority grant, so every pair diverges, and in every pair the first
difference is exactly that grant. The rule moves grants early: the first difference falls between
cycles 55 and 7,750 (median 103), after 3 to 3,863 matching grants (median 50). Before it, 18 priority
grants went to the engine that age order would also have chosen and left the traces equal. Each
workload run kept 900.09 million grants a second on both revisions.

Misses
~~~~~~

All 49 failed runs end in the bench's drain time-out, for example::

    BENCH FAIL: random: cycle 21396: traffic did not drain: 1583 requests outstanding, 1576 responses pending

The random test ends with ``drain(6000)``, and in these seeds the backlog does not clear in 6,000
cycles. In 45 of them it is host responses (the port takes one a cycle, and phases with a low
response rate leave thousands pending). In the other 4 (base seed 40, revision seeds 86 and 99, and
seed 40 held off) few responses are pending, and the heads wait for request credits. We followed seeds
40, 86 and 99: grants went on at the credit return rate until the time-out, with no stall. In every
failed run the outputs matched the model in every cycle before the time-out. The held-off runs fail
in the same 15 seeds as the base, at the same cycles. The base netlist's seed 3 fails the same way,
and so does the base RTL in the same simulator with that seed. The fix belongs in the bench, whose
drain limit would have to follow the backlog. That fix was made for grant-trace-2.

Other findings
~~~~~~~~~~~~~~

- One seed draws a different stimulus in Verilator and in the netlist simulator, because
  ``drive_engines`` draws two random numbers as arguments of one call (``pick_line()`` and
  ``pick_opcode()``), whose order the language leaves open. Netlist seed 3 is therefore not the test
  of RTL seed 3. Within one simulator the stimulus is repeatable, and both revisions of a pair run
  in the same one. Grant-trace-2 showed that this held for every seed, not for seed 3 alone.
- The full bench cannot run on a netlist in four states from an unknown power-up. The epoch flop has
  no reset, so the first response's epoch check is unknown and every completion register loads
  unknown data (base netlist, latency test, cycle 64). The netlist runs therefore start the kit
  flops from a state drawn from the seed (``tools/simulate.sh --power-up``). The RTL in the same
  simulator behaves alike unless its registers start at 0.
- The netlists show their power-up state on the trace port before reset (a grant in cycle 0), so
  grants are counted from cycle 12 on.

Not checked in grant-trace-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing after the first difference is compared between the revisions, and on the netlists the
  rule is not held off, because the forced register is found by its RTL name.
- The netlists ran the random test with 3 seeds only, and no workload run.
- The Verilator runs start every register at 0. Random power-up states on the RTL are left to the
  sign-off's gate simulation.
- Both layouts were in progress during the run, so the netlist results hold for the hashes above.
- The comparison's own checks were seen to fail on three spoiled traces (``make regress-cases``):
  a grant moved before the first priority grant, the model's flags removed, and an input changed at
  cycle 20.

Repeating the run
-----------------

``make -j2 regress`` writes the logs, traces, ``summary.txt`` and the five ``compare_*.txt`` reports
to ``build/regress`` (``REGRESS_DIR``). ``REGRESS_SEEDS``, ``REGRESS_WORKLOAD_SEEDS``,
``REGRESS_NETLIST_SEEDS`` and ``REGRESS_JOBS`` set the counts. Run grant-trace-1 took 11 minutes,
most of them in the three Verilator builds, and grant-trace-2 took 7 minutes with the builds.
``make regress-ci`` runs random seeds 1 to 4 and workload seed 1 on the RTL alone.
``make regress-cases`` needs the traces of a previous run. ``make drain-cases`` builds its two spoiled
benches (8 minutes) and needs nothing else.
