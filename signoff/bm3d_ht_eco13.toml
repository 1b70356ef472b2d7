include = ["signoff/bm3d_ht_eco.limits.toml", "signoff/bm3d_ht_eco_common.toml", "signoff/bm3d_ht_eco13_frozen.toml"]
design = "build/eco13/src/design.json"
patience = 4

# Release 1.3 is release 1.2's final database with the reset handshakes' changed cones brought in
[files]
synth = "build/eco13/flow/1_synth.v"
odb = "build/eco13/flow/7_final.odb"
gds = "build/eco13/flow/7_final.gds"

# FROZEN BASE
# The cells that the ECO removes and the flops that it adds are listed, with the reason, in the included file that
# eco_frozen.py writes (make eco-frozen).
[frozen]
start = "build/eco/flow/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
