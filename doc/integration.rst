============================
Langur-D2H integration notes
============================

Langur-D2H sits between the 16 engines and the cache in front of the x16 CXL port, and is delivered as one hard block, ``langur_d2h``.
These notes give what the chip must provide around it.
Its ports and their behaviour are in the Langur-D2H interface specification.


Revisions
=========

Two revisions of the block ship, and the chip takes one of them.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Revision
     - Function
     - Made from
   * - Base
     - As the Langur-D2H specification states: the grant goes by starvation, then age order.
     - The RTL, through the whole layout flow (``build/pnr``).
   * - Snoop priority
     - After a host snoop blocks merging on a line, the lowest-numbered engine whose head reads that line wins the next grant, once, ahead of age order (the snoop-priority revision's note).
     - An ECO on the base's routed database (``build/eco/pnr``): 243 cells added at 900 MHz and 285 at 1.0 GHz, none moved.

The rule awaits the host vendor's interoperability approval, which is why both revisions exist.
The two are alike at the ports: the same port list, pin shapes and places, outline, power straps, port budgets, drivers, loads and clocks, so either drops into the same place in the chip.
They differ only in the order of grants, which shows on the trace port and in the order of D2H requests, and in the scan chains, which the revision's six new flops lengthen by one or two (see Scan).
Every rule of these notes holds for both.

The 1.0 GHz grade has a third revision, merge off (``eco/merge_off.rst``), in which DATA_RESERVE bit 8, MERGE_OFF, turns read merging off while it is 1.
It is made as a metal-only ECO on the grade's base (``build/1ghz/metal/pnr``), which carries 70 clusters of spare cells for such changes, and it shares that base's masks up to V0.
With MERGE_OFF at 0, its reset value, it behaves as the base in every cycle.
Its chain 7 is one flop longer than the base's.



Speed grades
============

The block comes in two speed grades, each in both revisions, made from the same RTL and the same ECO patch.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Grade
     - ``clk_core``
     - ``clk_axil``
     - Layouts
   * - 900 MHz
     - 1.111 ns
     - 2.222 ns
     - ``build/pnr``, ``build/eco/pnr``
   * - 1.0 GHz
     - 1.000 ns
     - 2.000 ns
     - ``build/1ghz/pnr``, ``build/1ghz/eco/pnr``

Both grades have the same abstract: pins, pin order, pin shapes, outline and power straps are equal, so the chip places either grade in the same spot.
They differ in their timing views and constraints, which ``make handoff`` writes for the 900 MHz grade and ``make GRADE=1ghz handoff`` for the 1.0 GHz grade, and in the budgets that the chip may spend outside the block.
Every port keeps its share of the period, so at 1.0 GHz the chip has 650 ps outside on the cache port, 450 ps on the engine and trace ports and 800 ps on the AXI4-Lite port.
The macros draw 40 mW at full load in the 1.0 GHz grade, against 36 mW at 900 MHz, and the rules of the other sections hold for both grades.


Link layer
==========

The link layer drives the cache port.
Its flit packer uses a D2H request in the cycle in which it arrives.
Around a core reset it must follow four rules, because credit returns have no handshake and request ids carry only a one-bit epoch.

#. It restarts its D2H credit state with ``rst_core_n``. The block's request and data pools are 0 when it leaves reset, and every credit given before the reset is forgotten on both sides.
#. It returns credits only in cycles in which ``d2h_crd_ready`` is 1, and after ``rst_core_n`` is released it returns none until it has seen ``d2h_crd_ready`` at 0 and then at 1, from the release on. Returns in other cycles are lost.
#. It discards every D2H request and every snoop-response data transfer from the cycle in which ``rst_core_n`` is first sampled low until ``d2h_crd_ready`` next rises.
#. It discards every response to a request issued before the core reset. Two core resets bring the epoch bit back to its old value, so the block's own epoch check does not cover a response that outlives two resets.

The synchronizer keeps ``d2h_crd_ready`` at 1 for the cycle in which ``rst_core_n`` is first sampled low (cycle k) and the two after it, and the block can still present a D2H request in cycles k+1 and k+2.
Credits returned in cycles k to k+2 are counted and then cleared by the reset, which is why the second rule waits for ``d2h_crd_ready`` at 0 and then at 1 from the release on, and not from the fall of ``rst_core_n``.
A second ``rst_core_n`` pulse that arrives while the first reset is still in progress would otherwise let the link layer mistake the first reset's low for the second's.
The messages model (``formal/messages.m``) found both cases, and it passes with these rules.

The link layer gives at most 64 credits of each kind and returns at most 3 of each kind per cycle.
A data credit is reserved for snoop responses in every cycle in which the pool has one, and an unused reservation is out of the pool for two cycles.
For engine writes to flow, the link layer must therefore give more than ``DATA_RESERVE`` + 3 data credits, which is 6 or more at the reset value of 2.

The host answers every D2H request exactly once, with its id, and no earlier than the cycle after the request.


Engines
=======

* An engine takes a completion in every cycle, because completions have no ready.
* On a core reset an engine treats every request without a completion as lost. It gets no completion for any of them.
* The block does not check tags. An engine that reuses a tag gets one completion for each request.


Clocks
======

``clk_core`` is the 900 MHz clock.
``clk_axil`` is made outside the block from the ``clk_core`` source, divided by two, so that its rising edges coincide with every second rising edge of ``clk_core`` at the block's pins.
There is no asynchronous crossing between them, and every path between the domains is timed as synchronous.

The skew between the ``clk_core`` and ``clk_axil`` pins must stay within 10 ps, either way, at every corner.
The SDC adds those 10 ps to the uncertainty between the two clocks in both directions, which makes it 43 ps for setup and 18 ps for hold.
Inside the block the ``clk_axil`` tree is balanced to the ``clk_core`` insertion delay at the registers.

The AXI4-Lite ports are timed against ``clk_axil`` at its own pin.


Resets
======

``rst_core_n`` and ``rst_axil_n`` are active low and asynchronous at the pins, and each is synchronized in its own domain.
Either can be asserted alone at any time, in the middle of traffic.
Each must be held low for at least two cycles of its domain's clock so that at least one edge samples it low.
At power-up both are asserted.

The epoch flop (``u_cache_port.epoch``) has no reset, so a four-state simulation must deposit either 0 or 1 in it in a cycle in which the power-up reset holds the core in reset (k+3 to m+2 in the Langur-D2H interface specification, section Resets).
An initial value is not enough, because the flop's toggle term is unknown until the reset synchronizer has settled.

An AXI reset alone leaves core traffic running with the default register values.
The AXI4-Lite master is expected to be reset with it, since a transaction in flight gets no response.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports, in order
     - Layers
   * - West
     - Engines 0 to 7, north to south, each engine's pins together
     - M4, M6
   * - South
     - Engines 8 to 15, west to east, each engine's pins together
     - M5, M7
   * - East
     - Cache port (``d2h_*``, ``h2d_*``)
     - M4, M6
   * - North
     - ``clk_core``, ``clk_axil``, ``rst_core_n``, ``rst_axil_n``, AXI4-Lite, grant trace, scan
     - M5, M7

Signals are routed on M1 to M7 inside the block, and M8 and M9 carry its power mesh.


Port budgets, drivers and loads
===============================

The chip may spend these delays outside the block, on every input before the pin and on every output after it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``d2h_*``, ``h2d_*``
     - ``clk_core``
     - 722 ps (65%)
     - 389 ps
   * - ``eng_*``
     - ``clk_core``
     - 500 ps (45%)
     - 611 ps
   * - ``trace_*``
     - ``clk_core``
     - 500 ps (45%)
     - 611 ps
   * - ``axil_*``
     - ``clk_axil``
     - 890 ps (40%)
     - 1,333 ps
   * - ``scan_*``, in shift
     - 10 ns shift clocks
     - 5 ns (50%)
     - 5 ns

Every cache-port input goes straight into a flop beside its pin, and every cache-port output comes straight from one.
Engine, completion and trace outputs are flop outputs.
The AXI4-Lite readies are combinational from flops, and every other AXI4-Lite output is a flop output.

The block is timed with a ``BUFx2_ASAP7_75t_L`` driving every input and 10 fF on every output, in every mode.
A stronger driver or a lighter load is safe.
A weaker driver or a heavier load needs a buffer or a register outside.


Power grid
==========

The block's supply pins are the straps of its M8 and M9 mesh, VDD and VSS.
The parent connects to them on M9.

The static IR-drop limit of 2% a rail (14 mV at the typical 0.7 V) is spent entirely inside the block, from its pins to the cell rails.
The drop of the parent's grid down to these pins adds to it, and belongs to the parent's own budget.

At full load the macros draw 36 mW, that is 16 queue macros at 2.0 mW and 4 tag macros at 1.0 mW.
The logic's power, from the sustained workload on the routed netlist, is recorded with the first routed run.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - 1 in shift, 0 in functional mode. It also opens every clock gate
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - Chains 0 to 6, on ``clk_core``
   * - ``scan_in[7]``, ``scan_out[7]``
     - Chain 7, on ``clk_axil``

Both clocks run at 100 MHz in shift.
The scan flops have inverting outputs, so a chain of odd length returns its input inverted.
Each revision's chain file (``scan_chains.txt`` beside its final layout) gives every chain's flops in order.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Chain
     - Base, flops
     - Snoop priority, flops
   * - 0
     - 1,107
     - 1,108
   * - 1, 2
     - 1,107
     - 1,107
   * - 3
     - 1,106
     - 1,108
   * - 4, 5, 6
     - 1,106
     - 1,107
   * - 7 (``clk_axil``)
     - 175
     - 175


Hand-off views
==============

Each revision is handed over from its routed and signed-off database.
``make handoff`` writes the base revision's views to ``build/handoff/base`` from ``build/pnr``, and ``make handoff-eco`` writes the late change's to ``build/handoff/eco`` from ``build/eco/pnr``.
In the 1.0 GHz grade (``make GRADE=1ghz``) the folders are under ``build/1ghz``, and ``make GRADE=1ghz handoff-metal`` writes the merge-off revision's views to ``build/1ghz/handoff/metal``.
The make variables ``HANDOFF_SOURCE``, ``HANDOFF_DIR`` and ``HANDOFF_SIGNOFF`` name another layout folder, output folder and sign-off report.
No layout stage is run again.
The views are made only once the revision's sign-off report gives PASS and names the layout's final DEF, and the layout tool must write the same DEF again from the final database.
The GDS is copied only if it is the file that the report names.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - File
     - Use
     - Made from
   * - ``langur_d2h.gds``
     - The block's layout for the chip's GDS merge. The register-file macros are empty cells of their own name, to be replaced by their layout at the merge.
     - A copy of the final GDS.
   * - ``langur_d2h.lef``
     - Abstract for placement and routing at the parent.
     - The final database, with every layer that the block uses (M1 to M9) blocked over the whole die. Signal pins are on M4 to M7 at the edges, and VDD and VSS are the M8 and M9 straps. The abstract is read back and held to the database: pin names, directions, layers and die size.
   * - ``langur_d2h_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the functional mode for the parent's timing and clock tree.
     - One session for each corner, with only that corner's libraries, the extracted parasitics and a copy of the functional constraints without ``set_driving_cell``. The arcs include the block's derates.
   * - ``langur_d2h.v``
     - Netlist for simulation, equivalence and flat timing.
     - The final database, without fill, decap and tap cells.
   * - ``langur_d2h_physical.v``
     - Netlist for LVS and power at the parent.
     - The final database, every instance included, with the VDD and VSS connections.
   * - ``langur_d2h_max.spef``, ``_min.spef``
     - Parasitics for flat timing of the block inside the parent.
     - Extraction of the final database with the platform's rules and sign-off's via resistances.
   * - ``langur_d2h_func.sdc``, ``_shift.sdc``
     - The block's constraints in each mode, as signed off.
     - The project's constraints read on the final database at the slow and the fast corner, and written out as plain SDC.
   * - ``manifest.txt``
     - Record of what was handed over.
     - The SHA-256 of every view and of the source layout files.

Times are in ps and capacitances in fF.
The platform's extraction rules hold a single model, so the maximum and minimum RC files are the same extraction, as they are in sign-off.
The layout tool's extraction gives about 8% more wire capacitance than sign-off's (run handoff-1), so flat timing from these files is slightly pessimistic.

The written constraints name no script.
Each port delay counts from a reference register (``-reference_pin``), whose clock arrives at the block's mean register arrival, because that is where the port budgets are measured.
A parent that times the block flat must prefix that pin with the block's instance name.
A parent that times the Liberty models with ideal clocks takes the block's insertion delay from the models' clock tree delays, which the timer removes from the clock edge.
A parent with a propagated tree must clock its own registers on these ports at the block's insertion delay, which the models' clock tree delays also give.
The drivers and loads that the block assumes are those of the section on port budgets, drivers and loads.
In shift mode both reference registers sit behind clock gates.
A reader that passes no clock edge through a gate whose scan enable is held at 1, as OpenSTA does with the kit's own SEQ library, times none of the shift-mode ports from that file.

The models hold the functional mode only.
Scan shift is timed with the netlist, the parasitics and the shift constraints.
Timing on paths through the register-file macros rests on their typical-only Liberty, derated by 10%, and is an estimate.
No port's worst path passes through a macro, so the port arcs rest on the cells' own corners, and only the models' minimum period, which covers the macros' paths too, is an estimate.

A parent that times the models with ideal clocks sees every port 1 to 72 ps better than the block's own timing (run handoff-1), the most on input hold.
The block's constraints charge each port with the skew and on-chip variation between its reference register and the register behind the pin, and the models' clock tree delays leave that out.
Hold at the block's inputs must therefore be closed with a propagated tree, or with the block's own figures from the run record "Hand-off views of both revisions".
