read_db build/flow/scan.odb
source flow/timing.tcl

# placement is by wire length alone, because the timing-driven mode takes
# about eight times as long at this size. repair closes the gap.
global_placement -density 0.55

write_db build/flow/place.odb
