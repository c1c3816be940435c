include = "signoff/bluetail_eq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/bluetail_eq/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/bluetail_eq/base/6_final.odb"
gds = "build/flow/results/sky130hd/bluetail_eq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bluetail_eq.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bluetail_eq.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
