# ECO 2's change with one more gate, of a kind (a majority gate) that no spare island holds
source [file join [file dirname [info script]] ../../../eco/eco2_change.tcl]
lappend eco_cells majority {MAJ {A hold B keep C valid Y majority_out}}
