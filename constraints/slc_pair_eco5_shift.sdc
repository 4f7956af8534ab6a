# the test top on release 1.6, the repair ECO on release 1.5, whose own clock insertion the port budgets add
set block_insertion_file slc_pair_eco5_insertion.sdc
source [file join [file dirname [info script]] slc_pair_shift.sdc]
