Hand-off views of both revisions
================================

``make handoff`` was run on the signed-off base layout in ``build/pnr``, the layout that the last whole
sign-off run (signoff-2) passed, at commit f59ef0f with the hand-off rules and scripts in the working
tree and not yet committed (run handoff-1). It checked the sign-off report, built the abstract, both netlists, both parasitics
files, the three timing models and both mode constraints in about 80 seconds on four threads, and then
stopped at the GDS:

::

  pass build/pnr/final.def is the file that sign-off judged (sha256 36f491a96aac)
  FAIL build/pnr/final.gds has changed since sign-off (sha256 2041da9cad41, judged e66fd5504756)

The GDS merge had been run again at 21:48, after the checkout's files were touched, because make judges
the merge by file dates. The GDS writer stamps every library and cell record with the time of writing.
With those 189 stamps set back to 20:43:25 in a scratch copy, the present file has exactly the hash
that sign-off recorded, so the layout is unchanged and only the write time differs. The GDS view will be copied once
sign-off has judged the present file, which the next whole sign-off run does. A merge that wrote no
time stamps would give the same file every time.

The final database gave back the judged DEF byte for byte, so every other view comes from the layout
that sign-off judged. Running the hand-off twice gave identical models, abstract, netlists and
parasitics.

Abstract and netlists
---------------------

The abstract was read back into the layout tool and held to the database:

::

  abstract: 1545 pins, 184.41 x 132.84 um, pins by layer: M5 455 M7 310 M6 325 M4 453 M8 2 M9 2
  abstract check: 0 faults

The 1,543 signal pins are on M4 to M7, as in the database, and VDD and VSS each have their 12 M8 and
17 M9 straps as pin shapes, so no step was needed to add supply pins. Every layer from M1 to M9 and the
threshold-voltage layers are blocked over the whole die. The logical netlist holds the 65,038 cells
and 20 macros; the physical one adds 5,261 tap cells and 267,411 fill cells, with their supply
connections. The layout has no decap cells.

Parasitics
----------

The platform's rules hold one model, and sign-off extracts all three corners from it, so the maximum
and minimum RC files are the same extraction. With sign-off's via resistances the layout tool's
extraction gives 128.8 pF of net capacitance, against 118.8 pF in sign-off's own extraction. The block's
netlist timed in OpenSTA with these parasitics and the project's functional constraints reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, hand-off parasitics
     - Setup, sign-off
     - Hold, hand-off parasitics
     - Hold, sign-off
   * - SS
     - +144.3 ps
     - +150.5 ps
     - +16.1 ps
     - +17.6 ps
   * - TT
     - +227.6 ps
     - +228.3 ps
     - +9.0 ps
     - +11.0 ps
   * - FF
     - +258.0 ps
     - +258.7 ps
     - +4.3 ps
     - +5.8 ps

The hand-off files are slightly pessimistic against sign-off, as the extra capacitance leads one to
expect.

Port check
----------

``make handoff-check`` (same run) timed each corner's model in a parent that instantiates the block
once, under the block's own functional constraints with ideal clocks and no further derates, beside the
block's netlist with the hand-off parasitics under the same constraints. It found the same 1,541 ports
in both, every one timed on both sides. The worst slack of each group, block / model, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
     - Model less block, SS
   * - cache port inputs
     - setup
     - 168.5 / 191.4
     - 227.6 / 246.4
     - 258.0 / 275.3
     - +22.8 to +22.9
   * - cache port inputs
     - hold
     - 31.6 / 103.1
     - 17.8 / 69.0
     - 11.5 / 51.3
     - +71.3 to +71.5
   * - cache port outputs
     - setup
     - 188.8 / 241.3
     - 240.5 / 278.3
     - 269.9 / 299.5
     - +50.5 to +52.5
   * - cache port outputs
     - hold
     - 94.6 / 95.9
     - 63.7 / 67.3
     - 45.4 / 51.0
     - +1.3 to +3.5
   * - engine inputs
     - setup
     - 156.2 / 178.8
     - 284.5 / 302.1
     - 340.0 / 357.2
     - +22.1 to +23.4
   * - engine inputs
     - hold
     - 34.6 / 106.3
     - 20.8 / 72.2
     - 9.7 / 49.7
     - +64.7 to +72.3
   * - engine outputs
     - setup
     - 211.7 / 274.0
     - 322.0 / 366.2
     - 385.9 / 420.4
     - +51.7 to +62.3
   * - engine outputs
     - hold
     - 113.6 / 115.9
     - 78.8 / 83.2
     - 57.7 / 64.1
     - +2.3 to +12.3
   * - AXI4-Lite inputs
     - setup
     - 857.0 / 880.0
     - 987.3 / 1,004.2
     - 1,056.3 / 1,069.8
     - +22.2 to +23.1
   * - AXI4-Lite inputs
     - hold
     - 30.6 / 58.3
     - 20.4 / 41.4
     - 10.3 / 27.1
     - +16.7 to +27.8
   * - AXI4-Lite outputs
     - setup
     - 980.7 / 999.7
     - 1,078.4 / 1,092.1
     - 1,134.9 / 1,145.7
     - +10.8 to +19.0
   * - AXI4-Lite outputs
     - hold
     - 111.4 / 116.4
     - 77.3 / 81.3
     - 56.3 / 59.9
     - +5.0 to +8.9
   * - grant trace outputs
     - setup
     - 361.9 / 416.7
     - 433.8 / 473.0
     - 474.1 / 504.5
     - +53.6 to +54.8
   * - grant trace outputs
     - hold
     - 149.8 / 154.2
     - 101.4 / 107.0
     - 72.4 / 79.5
     - +4.4 to +5.4
   * - scan inputs
     - setup
     - 382.2 / 405.0
     - 441.4 / 460.2
     - 474.8 / 492.0
     - +22.7 to +23.1
   * - scan inputs
     - hold
     - 16.1 / 43.9
     - 9.0 / 30.1
     - 4.3 / 21.1
     - +27.8 to +71.7
   * - scan outputs
     - setup
     - 426.4 / 478.3
     - 474.1 / 511.4
     - 501.7 / 530.9
     - +12.8 to +51.9
   * - scan outputs
     - hold
     - 100.1 / 101.7
     - 65.4 / 69.1
     - 45.8 / 51.4
     - +1.6 to +7.6

At the outputs, where sign-off's own timing facts give each port's slack, the block's figures lie within
8 ps of sign-off's (AXI4-Lite output setup at SS is 980.7 against 988.2 ps, the widest). No port's worst
path passes through a register file, so none of these figures rests on the macros' typical-only Liberty.
The models' minimum period (967.6 ps at SS, 700.9 at TT, 565.3 at FF) covers the paths through the
register files too, and is an estimate.

The model reads better than the block at every port, by 1 to 72 ps. The difference hardly varies within
a group (0.2 ps over the 71 cache-port inputs), so the arcs follow the block's paths and the offset lies
in the clock that the budgets count from. For ``eng_req_valid[0]`` at SS the block's hold check
launches the input at the early arrival of its reference register and captures it at the late arrival
of the register behind the pin:

::

  215.6  215.6   clock network delay (propagated)
  252.6  252.6   clock network delay (propagated)
   55.2   slack (MET)

so the block's constraints charge the port 37 ps of skew and on-chip variation. In the parent the timer
takes the model's largest clock tree delay off the ideal capture edge, while the hold arc holds the
capture latency of a session with a sharp clock edge at the pin (about 219 ps), which puts 35 ps on the
port's side:

::

  253.7 -245.7   macro clock tree delay
  124.1 -121.6   library hold time
  127.0   slack (MET)

Setup is offset the same way with the model's least clock tree delay, by 22 ps, and outputs with the
largest at the launch. The two reset inputs are left out of the table: the block bounds them by a
maximum delay that ignores clock latency, which the model turns into a setup arc to the clock pin, and
both sides are over a nanosecond.

A parent that times these models with ideal clocks therefore sees the ports better than the block's
sign-off did, by up to 72 ps on input hold. The integration notes say so, and ask for hold at the
block's inputs to be closed with a propagated tree or from the block's own figures above.

Constraints
-----------

The written functional constraints, read back by hand into OpenSTA with the netlist and the hand-off
parasitics, gave +144.3 ps setup and +16.6 ps hold at SS, and +258.3 ps and +4.5 ps at FF, against +144.3 / +16.1
and +258.0 / +4.3 ps from the project's own constraints. The written file names one reference register
for both corners, where the project's constraints choose one at each. The driving cell is written
without a library name, so the file reads at any corner.

In shift mode both reference registers sit behind clock gates. OpenSTA with the kit's own SEQ library
passes no rising edge through a clock gate whose scan enable is held at 1, so in that reader the ports
of the written shift constraints get no arrival and the first flop of each of the 8 chains is left
unconstrained. Sign-off reads a copy of the library that does pass the edge, and the project's shift
constraints choose another register in such a reader. The written shift constraints are correct for a
reader that clocks through the gates, and were not checked in one.

Both revisions after sign-off (run handoff-2)
---------------------------------------------

After signoff-3 and signoff-4, ``make handoff`` and ``make handoff-eco`` built every view of both
revisions, the GDS included: each final GDS and DEF was the file that its sign-off report names
(base e79570aa38cc, revision c484eff2f323, first 12 hex digits of the SHA-256). The revision's
abstract has the base's 1,545 pins on the same layers and its 184.41 x 132.84 um, and the abstract
check found no fault. ``make handoff-check`` and ``handoff-check-eco`` gave the base's figures of
handoff-1 again, and on the revision differences from them of 1 ps or less, but for engine output
setup, whose worst port comes 7 ps closer in the revision.

.. list-table:: Worst port slack at SS, block and model (ps)
   :header-rows: 1

   * - Ports
     - Base, block
     - Base, model
     - Revision, block
     - Revision, model
   * - Cache port input, hold
     - 31.6
     - 103.1
     - 31.3
     - 102.7
   * - Cache port output, setup
     - 188.8
     - 241.3
     - 188.3
     - 240.8
   * - Engine output, setup
     - 211.7
     - 274.0
     - 204.8
     - 267.3
   * - Grant trace output, setup
     - 361.9
     - 416.7
     - 361.7
     - 416.4

Release 1.1 (runs handoff-4 and handoff-5)
------------------------------------------

Release 1.1 must hand off with the pins and outline of release 1.0.1. Run handoff-4 built the views
of release 1.0.1 (``make handoff handoff-eco`` in a clean checkout of 23b498d, on the layouts and
sign-off reports of signoff-6), to compare with. Run handoff-5 built the views of release 1.1 in
the clean checkout of signoff-7 at commit c85c3a3 (``make handoff handoff-eco handoff-check
handoff-check-eco``, 34 minutes). Both source checks passed (base 8bfa9487a81e, revision
b18cde2b1cf7), and the port check passed at SS, TT and FF on both revisions.

``scripts/lef_pins_compare.py`` compares two abstracts: macro name, size, origin, and every pin's
name, place in the order, direction and shapes. Each abstract of release 1.1 equals release
1.0.1's::

  lef compare: langur_d2h, size 184.41 x 132.84, 1545 pins equal in order, direction and shape

It fails on a copy of release 1.0.1's abstract with one pin shape moved by 0.144 um
(``FAIL pin axil_araddr[0] differs in direction or shape``, exit 1).

.. list-table:: Worst port slack at SS, block and model (ps), release 1.1
   :header-rows: 1

   * - Ports
     - Base, block
     - Base, model
     - Revision, block
     - Revision, model
   * - Cache port input, hold
     - 27.2
     - 87.1
     - 27.3
     - 86.3
   * - Cache port output, setup
     - 117.3
     - 159.9
     - 116.6
     - 159.7
   * - Engine output, setup
     - 188.6
     - 238.7
     - 187.6
     - 238.2
   * - Grant trace output, setup
     - 339.8
     - 382.3
     - 338.9
     - 381.9

The ports keep their budgets with less slack than in release 1.0.1 (cache port output setup 117.3
against 188.8 ps on the base, cache port input hold 27.2 against 31.6 ps); we did not trace the
paths that moved. Only the abstracts were compared with release 1.0.1's; the timing models differ,
as the layouts do.

From a clean checkout
---------------------

Run handoff-3 repeated ``make handoff handoff-eco handoff-check`` in the clean checkout of signoff-5
(commit 52bfb69, whose layout inputs equal those of 818690b), with the checkout's own sign-off reports,
and then ``make handoff-check`` on the revision's views. Both source checks passed on the GDS files of
that run, and the port tables at SS, TT and FF of both revisions are line for line those of
handoff-1 and handoff-2. Its abstracts (1,545 pins, 184.41 x 132.84 um, 0 faults), Liberty models,
netlists and maximum-RC SPEF are byte for byte the files of the earlier views:

::

  pass build/pnr/final.gds is the file that sign-off judged (sha256 0b24a6948013)
  pass build/eco/pnr/final.gds is the file that sign-off judged (sha256 08fca5ff5a00)
  port check: 0 failures

Not run or not checked
----------------------

- The abstract at a parent's placement, power grid and routing, in particular a parent grid that joins
  the M9 straps inside the block's M9 blockage.
- LVS of the physical netlist against the GDS.
- Models of the shift mode, which were not asked for, and the shift constraints in a parent.
