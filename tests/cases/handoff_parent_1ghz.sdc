# BLOCK CONSTRAINTS
# The parent's clocks stay ideal, so the timer counts the port budgets from the registers inside the
# block, by the clock tree delays that the model carries, as the block's own constraints do.
source constraints/1ghz/func.sdc

# DERATES
# The model's arcs already carry the block's derates, so the parent adds none of its own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
