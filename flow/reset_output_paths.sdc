# The synchronized core reset reaches wt_ready, rs_valid and eq_valid through
# an AND with their flops. It rises asynchronously, and it falls only at an
# edge at which those flops have already been cleared by it, so it never
# launches an output transition at a clock edge. The path is false for setup
# and hold (make reset-path-proof), and is cut here so that the timing models
# carry the flop's path and not the synchronizer's.
set reset_sync_flop [get_cells u_core_rst.rst*]
if {[llength $reset_sync_flop] != 1} {
  error "expected one second stage of the core reset synchronizer, found [llength $reset_sync_flop]"
}
set_false_path -through [get_pins -of_objects $reset_sync_flop -filter "direction == output"] \
  -through [get_ports {wt_ready rs_valid eq_valid}]
