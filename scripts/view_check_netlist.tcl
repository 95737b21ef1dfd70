# Link of the gate netlist against the cell and SRAM Liberty at one corner

source [file join [file dirname [info script]] views_libraries.tcl]
read_corner_libraries $::env(VIEW_CHECK_CORNER)
read_verilog $::env(VIEW_CHECK_NETLIST)
link_design pdcch_frontend

# Count the instances whose cell has no Liberty view
set unlinked 0
set count 0
foreach instance [get_cells -hierarchical *] {
  incr count
  if {[get_property $instance liberty_cell] eq "NULL"} {
    incr unlinked
    puts "view check: unlinked [get_full_name $instance] ([get_property $instance ref_name])"
  }
}
puts "view check: netlist instances $count unlinked $unlinked"
