# The base leaves 300 cells of SLVT to the revision, 25% less 300 of about 61,000 cells
BASE_SLVT_LIMIT = 24.5

# Spare-cell clusters go in after global placement, and their list goes with the layout
SPARE_CELLS = 1

# The 900 MHz grade's floorplan gives this grade its pins, so that both keep one abstract
PIN_SOURCE = build/pnr/floorplan.def

$(PIN_SOURCE): FORCE
	$(MAKE) --no-print-directory GRADE= $@

# The revision's carried logic is synthesized against this grade's core period
CORE_PERIOD_PS = 1000

# Synthesis at 1.0 ns moved the heads' candidate signals about 330 ps into the cycle, where the
# wrapper's fixed arrivals take 120 ps, so the wrapper is synthesized against the base's own.
ECO_MEASURED_ARRIVALS = 1
