include = "signoff/dfu_partition.limits.toml"
design = "designs/dfu_partition.json"

[files]
synth = "build/dfu_partition/1_synth.v"
odb = "build/dfu_partition/6_final.odb"
gds = "build/dfu_partition/6_final.gds"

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
