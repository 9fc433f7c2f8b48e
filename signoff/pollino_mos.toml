include = "signoff/pollino_mos.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pollino_mos/synth/pollino_mos.v"
def = "build/pollino_mos/final/pollino_mos.def"
gds = "build/pollino_mos/final/pollino_mos.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
