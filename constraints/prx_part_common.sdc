# ============================================================================
# prx_part_common.sdc : prx_part derates, drive and load
# ============================================================================

# Source it after the clock and the mode's case analysis, because the port
# budgets that follow count from the mean clock arrival.

source /opt/signoff/sdc.tcl

# ============================================================================
# Derates
# ============================================================================

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Memories
# The fakeram views are typical only, so their delays and checks carry 10% at
# every corner.
foreach macro {fakeram_256x128 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ============================================================================
# Drive and load
# ============================================================================

# The spine drives and loads the pins like a neighbouring block on the die.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
