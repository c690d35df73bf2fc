include = "signoff/sgu_tile.limits.toml"
design = "designs/sgu_tile.json"

[files]
synth = "build/sgu_tile/1_synth.v"
odb = "build/sgu_tile/6_final.odb"
gds = "build/sgu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgu_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgu_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement, and the grouped clock tree stitches them again in clock order"

# port budgets of the tile, derived from the top's cluster budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "snd_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
