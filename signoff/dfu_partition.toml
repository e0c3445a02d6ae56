include = "signoff/dfu_partition.limits.toml"
design = "designs/dfu_partition.json"

[files]
synth = "build/dfu_partition/1_synth.v"
odb = "build/dfu_partition/7_final.odb"
gds = "build/dfu_partition/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfu_partition/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dfu_partition/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfu_partition/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/dfu_sram_fault_pkg.sv", "tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/dfu_sram_fault_pkg.sv", "tb/sram/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# PORT BUDGETS
# The core port keeps the specification's 380 ps outside the partition. Every spine port is
# registered on both sides, and the top takes 600 ps of the period to cross the spine.
[[timing.port]]
name = ["scan_en", "scan_mode"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]

# The synchronized reset leaves 300 ps inside the partition, so that the gated core outputs still
# fall within the cycle in which rst_n asserts.
[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["core*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clock skew over the level's own registers
[[goal]]
figure = "clock_skew_ns"
max = 0.030

[[goal]]
figure = "utilisation_pct"
min = 56

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 26710

# PORTS THAT THE SPECIFICATION LEAVES CONSTANT OR UNREAD
[[allow]]
what = "constant_output"
names = ["fetch_addr[0]", "fetch_addr[1]", "fetch_addr[2]", "fetch_addr[3]", "fetch_addr[4]"]
reason = "fetch_addr is a byte address of a 32-byte descriptor line, so its five low bits are 0 (interface, partition ports)"

[[allow]]
what = "unread_input"
names = ["core_req_data[36]", "core_req_data[37]", "core_req_data[38]", "core_req_data[39]", "core_req_data[40]", "core_req_data[41]", "core_req_data[42]", "core_req_data[43]", "core_req_data[44]", "core_req_data[45]", "core_req_data[46]", "core_req_data[47]"]
reason = "bits 47:36 of a request are reserved and ignored (interface, request fields)"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's registers take rst_n synchronously from the top's synchronizer, which scan_mode bypasses, so nothing in the partition needs it; the port is in the planned port list"
