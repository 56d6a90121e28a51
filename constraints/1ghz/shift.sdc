# Shift runs at 100 MHz in both grades, so this grade takes the shared shift constraints and bounds
# the raw reset wire to its own core period.
source [file join [file dirname [info script]] .. shift.sdc]

# RESETS
# The raw reset wire is bounded to one core period of this grade, in place of the shared 1111 ps.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_axil_n}]
