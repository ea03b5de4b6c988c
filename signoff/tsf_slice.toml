include = "signoff/tsf_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/tsf_slice.synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func_fast"
sdc = ["constraints/tsf_slice_func_fast.sdc"]

[[mode]]
name = "func_slow"
sdc = ["constraints/tsf_slice_func_slow.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tsf_slice_scan_shift.sdc"]
