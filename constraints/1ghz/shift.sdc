# Shift runs at 100 MHz in both grades, so this grade takes the shared shift constraints, which
# bound the raw reset wire to the functional core period set here.
set core_period_ps 1000
source [file join [file dirname [info script]] .. shift.sdc]
