hierarchy -check

# The reset synchronizers stay whole until their cells are marked, because techmap drops the marks
# of the cells it replaces.
setattr -mod -set keep_hierarchy 1 iwe_reset_sync*
flatten

# synchronous resets and enables
# The front end gives a latch, such as a clock gate's, an undefined data input while it is closed.
# -mux_undef drops it, so that a latch whose data the reset fixes counts as set by the reset.
opt_expr -mux_undef
opt_clean
opt_dff
opt_clean

# single-bit cells
techmap
opt_clean

# reset synchronizers
setattr -set reset_synchronizer 1 iwe_reset_sync*/*
setattr -set reset_synchronizer_output 1 iwe_reset_sync*/o:*
setattr -mod -unset keep_hierarchy iwe_reset_sync*
flatten
opt_clean
hierarchy -check
