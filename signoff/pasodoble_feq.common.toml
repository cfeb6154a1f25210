# The sign-off settings that release 1.0 (pasodoble_feq.toml) and release
# 1.1, the hold ECO (pasodoble_feq_1_1.toml), share.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc", "constraints/func_reset_outputs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "rflink_phy"
lef = "views/rflink_phy.lef"
lib = { slow = "views/rflink_phy_ss.lib", typical = "views/rflink_phy_tt.lib", fast = "views/rflink_phy_ff.lib" }
model = ["tb/rflink_phy.sv"]

[[timing.analog_port]]
name = ["rf_rx_p*", "rf_rx_n*"]
reason = "RF lanes run straight to the PHY's lane pins and carry no digital timing"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In func the scan ports carry no data: scan_en is held low, so scan_in
# reaches no register and scan_out follows the last flop of each chain for
# no reader. A budget of 0.1 ns keeps them timed against core_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.clock]]
name = "phy_clk"
modes = ["shift"]
period_ns = 8.138

[[crossing]]
scheme = "synchroniser"
from = ["u_phy.lock", "u_phy.err"]
reason = "the PHY's lock and error flags are asynchronous outputs of the macro"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_req", "u_cfg.access_ack", "u_cfg.access_ready"]
reason = "four-phase request and acknowledge between the ring node and the register file, and the register file's reset state as the ring node sees it"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy_rx.write_gray", "u_phy_rx.u_phy_rst.rst"]
gated_by = ["u_link.link_up"]
reason = "the word FIFO's Gray-coded write pointer, cleared while the link is down, and the PHY domain's reset state as the core sees it"

[[crossing]]
scheme = "qualified"
from = ["u_phy_rx.entry"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_index", "u_ring.access_wdata", "u_ring.access_write", "u_cfg.access_rdata"]
reason = "request fields hold while the synchronized request is high, and read data while the synchronized acknowledge is"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "u_cfg.phy_enable", "u_link.link_rst_req"]
modes = ["func"]
reason = "each reset asserts asynchronously at its reset synchronizer and is released there on the domain clock"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches where chains 0 and 1 pass from the PHY and ring flops to the core flops"

# the PHY's views as views/gen_phy_views.py writes them (make phy-views)
[[rebuilt]]
committed = "views/rflink_phy*.lef"
built = "build/phy_views/rflink_phy*.lef"

[[rebuilt]]
committed = "views/rflink_phy*.lib"
built = "build/phy_views/rflink_phy*.lib"
