# the test top on release 1.3's ECO of the low-power revision, whose own clock insertion the port budgets add
set block_insertion_file slc_pair_eco2_insertion.sdc
source [file join [file dirname [info script]] slc_pair_shift.sdc]
