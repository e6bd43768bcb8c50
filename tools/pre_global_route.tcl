# NOISE CURES
# On global routes the repair buffers nets into and over hardened blocks against switching neighbours,
# which no limit of ours asks for: at the top that was 11,563 buffers in 10,232 nets, and the routes
# overflowed. These cures are left out; the setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# PORT BUDGET GUARD
# A level whose settings give PORT_GUARD_TCL has its slices' port budgets guarded in the repair at
# global routing too (flow/scripts/top_port_guard.tcl)
if {[info exists ::env(PORT_GUARD_TCL)] && $::env(PORT_GUARD_TCL) ne ""} {
    source $::env(PORT_GUARD_TCL)
}
