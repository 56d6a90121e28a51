include = "signoff/langur_d2h.limits.toml"
design = "eco/design.json"
patience = 3
# clk_axil is clk_core divided by two outside the block, with aligned rising edges
related_clocks = [["clk_core", "clk_axil"]]

# The snoop-priority revision, made as an ECO on the routed base. Its reference netlist is the
# patched RTL synthesized with the new module kept whole.
[files]
synth = "build/eco/synth/langur_d2h.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# Power reads copies of the kit's Liberty with the internal and leakage power removed, so that each
# macro counts exactly the specification's figure under [power]. Timing in the copies is unchanged.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/kit/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.v"]

# CLOCKS AND CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axil_n"]
reason = "asynchronous at the pins, each synchronized by two flops in its own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# POWER
[power]
mode = "func"
workload = "test=workload"

# MUTANTS
# A mutant gate on a macro's clock pin turns the clock into a derived signal that races the data in
# simulation, so the macro wrappers, and the macro models inside them, are simulated as written.
[[mutants.keep]]
module = "sram_queue"
reason = "a macro wrapper: a mutant on the macro clock pin races the data in simulation"

[[mutants.keep]]
module = "sram_tags"
reason = "a macro wrapper: a mutant on the macro clock pin races the data in simulation"

# ECO
# The revision starts from the signed-off base layout. Macros stay where they are, which [frozen]
# cannot say while other cells may move, so the floorplan check holds them on the revision's layout.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_arbiter.u_snoop_priority.*"]
reason = "the six flops of the new rule hang on existing clock leaves of clk_core, and M8 and M9 carry only the power grid"

[[goal]]
figure = "cells_added"
max = 300

# 2% of the 59,278 placed instances of the base, taps and macros left out
[[goal]]
figure = "cells_moved"
max = 1185
