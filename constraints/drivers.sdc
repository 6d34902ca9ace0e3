# DRIVERS
# Kept apart from the port budgets, so that the timing views leave the neighbour's driver to
# the parent, as a block's Liberty must.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
