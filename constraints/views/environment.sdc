# Derates for the hand-off views

# No driving cell or load on the ports
# The top level's own cells drive and load the block's ports. write_timing_model
# would count a driving cell's delay into every arc, the clock's too, and so
# make hold at the top look about 25 ps better than it is.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take 10% instead
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
