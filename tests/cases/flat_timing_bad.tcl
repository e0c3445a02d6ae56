foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design dfu_partition
read_sdc constraints/dfu_partition/func.sdc

# SPINE OUTPUT
# fetch_addr[47] comes from one register alone, so with 80 buffers behind it its path is the worst of
# the design and starts at that register.
set port [get_ports {fetch_addr[47]}]
set paths [find_timing_paths -path_delay max -to $port -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint]
set starts [lsort -unique [lmap path $paths {get_full_name [get_cells -of_objects [get_property $path startpoint]]}]]
if {[llength $starts] != 1} {
  error "fetch_addr\[47\] has the startpoints $starts, not one register"
}
puts "delayed register [lindex $starts 0]"

# BUFFER CHAIN
set net [get_nets {fetch_addr[47]}]
set driver [get_pins -of_objects $net -filter "direction == output"]
disconnect_pin $net $driver
set previous [make_net delay_chain_0]
connect_pin $previous $driver
for {set index 0} {$index < 80} {incr index} {
  set buffer [make_instance delay_chain_buffer_$index [get_lib_cells */BUFx2_ASAP7_75t_R]]
  set next [expr {$index < 79 ? [make_net delay_chain_[expr {$index + 1}]] : $net}]
  connect_pin $previous [get_pins delay_chain_buffer_$index/A]
  connect_pin $next [get_pins delay_chain_buffer_$index/Y]
  set previous $next
}

write_verilog $::env(BAD_NETLIST)
