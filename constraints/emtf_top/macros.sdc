# -----------------------------------------------------------------------------
# macros.sdc : derates on the SRAMs, whose views are typical only
# -----------------------------------------------------------------------------

# Image SRAMs
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Weight SRAM
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
