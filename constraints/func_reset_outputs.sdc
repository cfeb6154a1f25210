# core reset to the gated valid and ready outputs
set reset_sync_flop [get_cells {u_core_rst.rst*}]
if {[llength $reset_sync_flop] != 1} {
  error "expected one second stage of the core reset synchronizer, found [llength $reset_sync_flop]"
}

# The synchronized core reset rises asynchronously and falls only at an edge
# at which ready_q and valid_q are already cleared by it, so it never launches
# a transition of wt_ready, rs_valid or eq_valid at a clock edge (make
# reset-path-proof). The path is false for setup and hold.
set_false_path -through [get_pins -of_objects $reset_sync_flop -filter "direction == output"] -through [get_ports {wt_ready rs_valid eq_valid}]
