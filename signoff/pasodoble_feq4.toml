# Four-stream derivative (release 2.0, make signoff release=2.0): the RTL of
# release 1.x elaborated at STREAMS = 4 by the design description's define,
# and the flow's build in build/feq4
include = ["signoff/pasodoble_feq4.limits.toml", "signoff/pasodoble_feq.common.toml"]
design = "designs/pasodoble_feq4.json"
patience = 4

[files]
synth = "build/feq4/flow/synth.v"
odb = "build/feq4/flow/final.odb"
gds = "build/feq4/flow/final.gds"

# the margins that release 1.1 set: hold at least +6 ps in both modes at
# every corner, for the 4 to 6 ps by which flat chip timing reads hold worse,
# and setup at least +9 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.009
