include = "signoff/pasodoble_feq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

[[timing.clock]]
name = "phy_clk"
modes = ["shift"]
period_ns = 8.138
