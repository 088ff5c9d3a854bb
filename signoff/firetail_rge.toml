include = "signoff/firetail_rge.limits.toml"
design = "design.json"

[files]
synth = "build/firetail_rge/1_synth.v"
odb = "build/firetail_rge/8_final.odb"
gds = "build/firetail_rge/8_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/firetail_rge.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/firetail_rge_shift.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so the netlist from synthesis has neither"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in every domain that it reaches"

[[crossing]]
scheme = "reset"
from = ["u_regport.u_core_reset_flag.stage2_reg"]
modes = ["func"]
reason = "the core-in-reset flag of the register domain clears the core half of the handshake, and is released through a two-flop synchronizer on core_clk"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_reg", "u_regport.acknowledge_core_reg"]
reason = "the request and the acknowledge of the four-phase handshake each pass through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.access_write_reg", "u_regport.access_address[*]_reg", "u_regport.access_write_data[*]_reg"]
reason = "the access registers hold from acceptance until the acknowledge returns, and the core reads them only in the cycle that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_config.access_read_data[*]_reg"]
to = ["u_regport.reg_rdata[*]_reg"]
reason = "the read data holds in the core from the access until the request falls, and reg_rdata loads it when the synchronized acknowledge completes the access"

# write data bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CODE and TARGET take bits 0 to 12 and 16 to 23 of a write, and the interface ignores the others"

# review findings
[[fault]]
patch = "tests/faults/hold_one_entry.patch"
fails = "bench:run/test=slow"

[[fault]]
patch = "tests/faults/idle_past_127.patch"
fails = "bench:run/test=edges"

[[fault]]
patch = "tests/faults/live_code_config.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/live_target.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/ack_not_held.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/neighbour_at_zero.patch"
fails = "bench:run/test=edges"

[[fault]]
patch = "tests/faults/window_carry_over.patch"
fails = "bench:run/test=datapath"

[[fault]]
patch = "tests/faults/early_slot_start.patch"
fails = "bench:run/test=slow"

[[fault]]
patch = "tests/faults/power_seven_bits.patch"
fails = "bench:run/test=edges"

[[fault]]
patch = "tests/faults/write_unscanned.patch"
fails = "bench:run/test=overrun"

[[fault]]
patch = "tests/faults/peak_128_cycles.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/abandon_twice.patch"
fails = "bench:run/test=short"

[[fault]]
patch = "tests/faults/record_wait_head.patch"
fails = "bench:run/test=datapath"
