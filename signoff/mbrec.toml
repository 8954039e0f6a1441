include = "signoff/mbrec.limits.toml"
design = "design.json"

[files]
synth = "build/mbrec/synth/mbrec.v"
def = "build/mbrec/mbrec_final.def"
gds = "build/mbrec/mbrec.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mbrec.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "scan"
sdc = ["constraints/mbrec.sdc"]
vars = { MODE = "scan" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout flow"
