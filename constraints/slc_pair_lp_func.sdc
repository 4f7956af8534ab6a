# the test top on the block's low-power revision, whose own clock insertion the port budgets add
set block_insertion_file slc_pair_lp_insertion.sdc
source [file join [file dirname [info script]] slc_pair_func.sdc]
