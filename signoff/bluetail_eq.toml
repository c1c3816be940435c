include = "signoff/bluetail_eq.limits.toml"
design = "design.json"
patience = 4

# The layout is the post-route ECO stage's (make eco); its extraction runs on
# the routed design before it (make extract, variant = flow).
[vars]
flow = "base"
variant = "base_eco"

[files]
synth = "build/flow/results/sky130hd/bluetail_eq/$flow/1_2_yosys.v"
odb = "build/flow/results/sky130hd/bluetail_eq/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/bluetail_eq/$variant/6_final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_link.ack_toggle", "u_link.report_ack", "u_link.report_toggle", "u_link.req_toggle",
        "u_link.live", "u_link.live_sym"]
reason = "request, acknowledge and report toggles of the link, its live level into sym_clk and that copy's echo back into sys_clk, each through eq_sync's two flops"

[[crossing]]
scheme = "reset"
from = ["sym_rst_n", "sys_rst_n"]
modes = ["func"]
reason = "each pin enters only eq_reset_sync chains in the clocks whose flops it clears, asserted at once and released after two edges of that clock: sym_rst_n on sym_clk (u_sym_reset) and on sys_clk (u_sys_channel_reset, u_sys_link_reset), sys_rst_n on sys_clk only (u_sys_link_reset); no sym_clk flop takes sys_rst_n, which reaches that side only as the link's live level through eq_sync"

[[crossing]]
scheme = "other"
from = ["sym_rst_n", "sys_rst_n"]
modes = ["shift"]
reason = "in shift, test_mode bypasses every eq_reset_sync, so both pins reach each flop's reset directly; the test program holds both high while the chains shift (Bluetail-EQ integration, section Test mode)"

[[crossing]]
scheme = "qualified"
from = ["u_link.hold_rdata", "u_link.hold_report0", "u_link.hold_report1"]
to = ["u_link.cfg_out_data"]
reason = "held words, stable from before their toggle flips until it is acknowledged; the sender loads them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_link.req_write", "u_link.req_addr", "u_link.req_data"]
to = ["u_ctrl.pending_write", "u_ctrl.pending_addr", "u_ctrl.pending_data"]
reason = "held request words, stable until the request is acknowledged; the register file takes them on req_valid, which follows the synchronized request toggle"

# Hand-off views
# make views writes them and make views-commit copies them to views/, which it does only for
# views of 6_final. The SDC names the register nearest the mean clock arrival, so any change to
# the routed design changes it, and the views are committed again after each such change.

[[rebuilt]]
committed = "views/bluetail_eq.lef"
built = "build/views/bluetail_eq.lef"

[[rebuilt]]
committed = "views/bluetail_eq_ss_100C_1v60.lib"
built = "build/views/bluetail_eq_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/bluetail_eq_tt_025C_1v80.lib"
built = "build/views/bluetail_eq_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/bluetail_eq_ff_n40C_1v95.lib"
built = "build/views/bluetail_eq_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/bluetail_eq_func.sdc"
built = "build/views/bluetail_eq_func.sdc"

[[rebuilt]]
committed = "views/bluetail_eq_shift.sdc"
built = "build/views/bluetail_eq_shift.sdc"

# Faults of the project's own checks
# Each is planted in the copy's build (or its RTL) and the check is then run as make signoff
# or CI runs it. The planting scripts are in tests/cases/faults.

[[fault]]
name = "cell-list-synthesis"
build = "python3 tests/cases/faults/damage_netlist.py build/flow/results/sky130hd/bluetail_eq/$flow/1_2_yosys.v off-list"
command = "make check-cells FLOW_VARIANT=$flow"
says = "off-list sky130_fd_sc_hd__nand4_2"
needs = ["build/flow/results/sky130hd/bluetail_eq/$flow/1_2_yosys.v",
         "build/flow/results/sky130hd/bluetail_eq/$flow/2_floorplan.odb",
         "build/flow/results/sky130hd/bluetail_eq/$flow/3_place.odb",
         "build/cell_list/*", "build/cell_list/lib/*", "build/flow/sram_views/*"]

[[fault]]
name = "cell-list-final"
build = "python3 tests/cases/faults/damage_netlist.py build/flow/results/sky130hd/bluetail_eq/$variant/6_final.v off-list"
command = "make check-cells-routed FLOW_VARIANT=$flow"
says = "off-list sky130_fd_sc_hd__nand4_2"
needs = ["build/flow/results/sky130hd/bluetail_eq/$flow/1_2_yosys.v",
         "build/flow/results/sky130hd/bluetail_eq/$flow/2_floorplan.odb",
         "build/flow/results/sky130hd/bluetail_eq/$flow/3_place.odb",
         "build/flow/results/sky130hd/bluetail_eq/$flow/4_cts.odb",
         "build/flow/results/sky130hd/bluetail_eq/$flow/5_1_grt.odb",
         "build/flow/results/sky130hd/bluetail_eq/$flow/5_route.odb",
         "build/flow/results/sky130hd/bluetail_eq/$flow/6_final.odb",
         "build/flow/results/sky130hd/bluetail_eq/$flow/6_final.v",
         "build/flow/results/sky130hd/bluetail_eq/$variant/6_final.odb",
         "build/flow/results/sky130hd/bluetail_eq/$variant/6_final.v",
         "build/cell_list/*", "build/cell_list/lib/*", "build/flow/sram_views/*"]

[[fault]]
name = "scan-shift-cut"
build = "python3 tests/cases/faults/damage_netlist.py build/flow/results/sky130hd/bluetail_eq/$variant/6_final.v chain-cut"
command = "make scan-shift FLOW_VARIANT=$flow"
says = "chain 3 breaks"
needs = ["build/flow/results/sky130hd/bluetail_eq/$variant/6_final.v"]

# The chain still traces with one scan enable tied low, so only the shift simulation sees it.
[[fault]]
name = "scan-shift-enable"
build = "python3 tests/cases/faults/damage_netlist.py build/flow/results/sky130hd/bluetail_eq/$variant/6_final.v chain-enable"
command = "make scan-shift FLOW_VARIANT=$flow"
says = "chain 3: edge"
needs = ["build/flow/results/sky130hd/bluetail_eq/$variant/6_final.v"]

[[fault]]
name = "reset-sim-final"
build = "python3 tests/cases/faults/damage_netlist.py build/flow/results/sky130hd/bluetail_eq/$variant/6_final.v link-reset"
command = "make reset-sim FLOW_VARIANT=$flow"
says = "control X or Z"
needs = ["build/flow/results/sky130hd/bluetail_eq/$variant/6_final.v"]

[[fault]]
name = "reset-sim-rtl"
patch = "tests/cases/faults/link_reset_rtl.patch"
command = "make reset-sim-rtl FLOW_VARIANT=$flow"
says = "control X or Z"

[[fault]]
name = "counter-test-rtl"
patch = "tests/cases/faults/s1_saturate_rtl.patch"
command = "make counter-test FLOW_VARIANT=$flow"
says = "COUNTER TEST FAIL"

[[fault]]
name = "link-reset-test-rtl"
patch = "tests/cases/faults/link_drop_rtl.patch"
command = "make link-reset-test FLOW_VARIANT=$flow"
says = "request taken as"

# The targets check reads the bench figures from the whole run's report, which is not there
# while that run judges its faults, since a run empties its folder first. These two read the
# passing figures in tests/cases/faults instead and judge the layout and clock reports alone, so the
# release rows that need the whole run's power, area and slack are left out of them.
[[fault]]
name = "clock-report-offset"
build = "ODB=build/flow/results/sky130hd/bluetail_eq/$variant/6_final.odb openroad -exit tests/cases/faults/late_clock.tcl"
command = "make targets FLOW_VARIANT=$flow SIGNOFF_REPORT=tests/cases/faults/bench_figures.json RELEASE_FIGURE_ROWS=0"
says = "FAIL  ss_100C_1v60 sym_clk"
needs = ["build/flow/results/sky130hd/bluetail_eq/$flow/2_floorplan.odb",
         "build/flow/results/sky130hd/bluetail_eq/$variant/6_final.odb",
         "build/flow/results/sky130hd/bluetail_eq/$variant/6_final.spef",
         "build/cell_list/*", "build/cell_list/lib/*", "build/flow/sram_views/*"]

[[fault]]
name = "targets-pin-side"
build = "ODB=build/flow/results/sky130hd/bluetail_eq/$variant/6_final.odb openroad -exit tests/cases/faults/move_pin.tcl"
command = "make targets FLOW_VARIANT=$flow SIGNOFF_REPORT=tests/cases/faults/bench_figures.json RELEASE_FIGURE_ROWS=0"
says = "elsewhere ['rx_valid"
needs = ["build/flow/results/sky130hd/bluetail_eq/$flow/2_floorplan.odb",
         "build/flow/results/sky130hd/bluetail_eq/$variant/6_final.odb",
         "build/flow/results/sky130hd/bluetail_eq/$variant/6_final.spef",
         "build/cell_list/*", "build/cell_list/lib/*", "build/flow/sram_views/*"]

[[fault]]
name = "floorplan-macro-turned"
build = "ODB=build/flow/results/sky130hd/bluetail_eq/$flow/3_place.odb openroad -exit tests/cases/faults/turn_macro.tcl"
command = "make check-floorplan FLOW_VARIANT=$flow"
says = "u_capture_ram0.u_sram R0 at y"
needs = ["build/flow/results/sky130hd/bluetail_eq/$flow/2_floorplan.odb",
         "build/flow/results/sky130hd/bluetail_eq/$flow/3_place.odb",
         "build/cell_list/*", "build/cell_list/lib/*", "build/flow/sram_views/*"]
