include = ["signoff/chitwan_dfu.limits.toml", "signoff/chitwan_dfu.bumps.toml"]
design = "designs/chitwan_dfu.json"
# The top is read flat with its four partitions, about 420,000 cells, so every tool gets three times
# its time-out.
patience = 3

[files]
synth = "build/chitwan_dfu/1_synth.v"
odb = "build/chitwan_dfu/7_final.odb"
gds = "build/chitwan_dfu/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chitwan_dfu/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/chitwan_dfu/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chitwan_dfu/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/dfu_sram_fault_pkg.sv", "tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/dfu_sram_fault_pkg.sv", "tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/dfu_sram_fault_pkg.sv", "tb/sram/fakeram7_256x256.sv"]

[[macro]]
name = "dfu_partition"
lef = "build/dfu_partition/dfu_partition.lef"
gds = "build/dfu_partition/7_final.gds"
lib = { slow = "build/dfu_partition/dfu_partition_slow.lib", typical = "build/dfu_partition/dfu_partition_typical.lib", fast = "build/dfu_partition/dfu_partition_fast.lib" }
report = "build/signoff/dfu_partition/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "outside reset, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode passes the reset pin straight to the clk domain for the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.*"]
to = ["u_mbist_ctrl.*"]
reason = "the TAP's run bit is a level that crosses to clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.*"]
to = ["u_tap.*"]
reason = "done is a level that crosses to tck through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_part*", "u_tagbank*"]
to = ["u_tap.*"]
reason = "the partitions' and the tag banks' BIST fail flags and signatures are held while done is 1, and the TAP captures them only when its synchronized done is 1"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1's TRST* sets the TAP to Test-Logic-Reset at once, with tck possibly stopped (Picture set for lectures Diagnostic of Digital Systems II, section 16), so it clears the TAP's flops directly; the specification (Clocks, resets and modes) holds it low for one tck cycle, and func.sdc bounds the path by a 943 ps maximum delay; the clk domain sees its effect only through the run synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "scan_in reaches only the scan muxes' test inputs inside the partitions, which scan_en = 0 deselects in func and mbist; the partitions' timing views do not carry that mux"

# Clock skew over the level's own registers
[[goal]]
figure = "clock_skew_ns"
max = 0.030

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 157484

# PORTS THAT THE SPECIFICATION LEAVES CONSTANT
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every read is of one 32-byte descriptor line at an aligned address, so the five low address bits are 0 (interface, AXI4 read port)"
