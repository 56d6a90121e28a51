# The revision keeps its snoop-priority level as a module of its own, so that the cells of that
# module can be carried into the routed base. Everything else is synthesized as in the base.
set_keep_hierarchy snoop_priority
source tools/synth.tcl
