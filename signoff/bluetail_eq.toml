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

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]

[[timing.macro_pin]]
name = ["u_capture_ram0.u_sram/addr0", "u_capture_ram0.u_sram/wmask0", "u_capture_ram0.u_sram/addr1",
        "u_capture_ram1.u_sram/addr0", "u_capture_ram1.u_sram/wmask0", "u_capture_ram1.u_sram/addr1",
        "u_capture_ram2.u_sram/addr0", "u_capture_ram2.u_sram/wmask0", "u_capture_ram2.u_sram/addr1",
        "u_capture_ram3.u_sram/addr0", "u_capture_ram3.u_sram/wmask0", "u_capture_ram3.u_sram/addr1",
        "u_reference_ram.u_sram/addr0", "u_reference_ram.u_sram/wmask0", "u_reference_ram.u_sram/addr1",
        "u_snapshot_ram.u_sram/addr0", "u_snapshot_ram.u_sram/wmask0", "u_snapshot_ram.u_sram/addr1"]
reason = "the SRAMs' 0.04 ns limit on address and mask pins ends their characterized range, which no driver meets; these pins are held to the SDC's 0.5 ns"
