Grant-trace regression and revision comparison
==============================================

The grant trace (``trace_valid``, ``trace_engine``, ``trace_merge``) is compared with the reference
model in every cycle of every bench run. Run grant-trace-1 repeats the random test over many seeds on
both revisions, each against its own model, and compares the base trace with the snoop-priority
revision's trace on the same stimulus. It ran on commit cba40b1, with the revision's bench patch as
committed later in 7d574f7 and the regression's own files in the working tree. The inputs were
these (first 16 hex digits of their SHA-256):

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
also runs with seeds 1 to 3 on both final netlists in the simulator, with the kit cell models of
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

The revision's bench patch only adds lines to ``tb/langur_d2h_tb.sv``: one more line in the pass
message, the ``snoop_priority`` test and its case item. The random and workload tests draw the same
stimulus as in the base bench, which the input hashes confirm: in all 113 pairs the inputs first
differ in the same cycle as the outputs or later.

Results
-------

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
------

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
drain limit would have to follow the backlog. The seeds stay in the regression as misses.

Other findings
--------------

- One seed draws a different stimulus in Verilator and in the netlist simulator, because
  ``drive_engines`` draws two random numbers as arguments of one call (``pick_line()`` and
  ``pick_opcode()``), whose order the language leaves open. Netlist seed 3 is therefore not the test
  of RTL seed 3. Within one simulator the stimulus is repeatable, and both revisions of a pair run
  in the same one.
- The full bench cannot run on a netlist in four states from an unknown power-up. The epoch flop has
  no reset, so the first response's epoch check is unknown and every completion register loads
  unknown data (base netlist, latency test, cycle 64). The netlist runs therefore start the kit
  flops from a state drawn from the seed (``tools/simulate.sh --power-up``). The RTL in the same
  simulator behaves alike unless its registers start at 0.
- The netlists show their power-up state on the trace port before reset (a grant in cycle 0), so
  grants are counted from cycle 12 on.

Not checked
-----------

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

``make -j2 regress`` writes the logs, traces, ``summary.txt`` and the three ``compare_*.txt`` reports
to ``build/regress`` (``REGRESS_DIR``). ``REGRESS_SEEDS``, ``REGRESS_WORKLOAD_SEEDS``,
``REGRESS_NETLIST_SEEDS`` and ``REGRESS_JOBS`` set the counts. Run grant-trace-1 took 11 minutes,
most of them in the three Verilator builds. ``make regress-ci`` runs random seeds 1 to 4 and
workload seed 1 on the RTL alone, and passes with the same inputs (15 runs, 138,650 grants).
``make regress-cases`` needs the traces of a previous run.
