# Release 1.1: the hold ECO (make hold-eco, flow/hold_eco.mk) on release
# 1.0's routed database. The netlist that equivalence starts from is 1.0's
# synthesis, since the ECO adds delay cells and changes no logic.
include = ["signoff/pasodoble_feq.limits.toml", "signoff/pasodoble_feq.common.toml"]
name = "pasodoble_feq-1.1"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/hold_eco/final.odb"
gds = "build/hold_eco/final.gds"

# Ports, pins, their order, the outline, the logic, the placement of every
# cell of 1.0 and the clock tree stay as release 1.0 has them. The ECO's
# delay cells are new cells, which none of these counts as a change, and the
# fill that the ECO takes out to place them and puts back is not counted.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]

# the ECO's targets: hold at least +6 ps in both modes at every corner, and
# setup at most 1 ps below release 1.0's +9.95 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.009
