# Worst setup and hold path of each class of endpoint on a layout
#
# Runs in the flow's environment on PATH_CLASSES_DB (a placed or later
# database of the flow's results) and writes PATH_CLASSES_OUT, one line a
# class: setup slack at the slow corner, hold slack at the fast corner, and
# the worst setup path's start and end. Wires carry the parasitics of
# PATH_CLASSES_SPEF where it is given, and are estimated from the placement
# otherwise. Before the clock tree is built the clocks are ideal, so an
# SRAM's write setup slack is its write room, the lead that its clock could
# take with no setup slack left (specification, Clock tree).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATH_CLASSES_DB)

set block [ord::get_db_block]
set built [expr {[llength [get_cells -quiet -hierarchical clkbuf_sram_*]] > 0}]
set ::hold_class_margins 0
set ::write_room_margins 0
set ::clock_tree_built $built
set here [pwd]
cd [file dirname [file dirname $::env(LAYOUT_SDC_FILE)]]
read_sdc $::env(LAYOUT_SDC_FILE)
cd $here
if {$built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(PATH_CLASSES_SPEF)] && $::env(PATH_CLASSES_SPEF) ne ""} {
  # Extracted parasitics of a routed layout, for both corners
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(PATH_CLASSES_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Pins of the macros: inputs other than the clock, and outputs
set macro_inputs [dict create]
set macro_outputs [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set wrapper [string range $name 0 [expr {[string first . $name] - 1}]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $pin eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      dict lappend macro_inputs $wrapper $name/$pin
    } elseif {[$iterm isOutputSignal]} {
      dict lappend macro_outputs $wrapper $name/$pin
    }
  }
}

# Data pins of the registers of a unit, by the instance name's prefix
proc register_data_pins {prefix} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${prefix}*" [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins [$inst getName]/D
  }
  return $pins
}

proc register_outputs {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set master [$inst getMaster]
    foreach pin {QN Q} {
      if {[$master findMTerm $pin] ne "NULL"} {
        lappend pins [$inst getName]/$pin
      }
    }
  }
  return $pins
}

set out [open $::env(PATH_CLASSES_OUT) w]
puts $out "class\tsetup_ps\thold_ps\tendpoints\tworst_setup_path"
proc report_class {out class args} {
  set setup [find_timing_paths -path_delay max -corner slow {*}$args -sort_by_slack -group_path_count 1]
  set hold [find_timing_paths -path_delay min -corner fast {*}$args -sort_by_slack -group_path_count 1]
  set setup_slack "n/a"
  set hold_slack "n/a"
  set path ""
  if {[llength $setup]} {
    set worst [lindex $setup 0]
    set setup_slack [format %.1f [get_property $worst slack]]
    set path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
  }
  if {[llength $hold]} {
    set hold_slack [format %.1f [get_property [lindex $hold 0] slack]]
  }
  set count [llength [find_timing_paths -path_delay max -corner slow {*}$args -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts $out "$class\t$setup_slack\t$hold_slack\t$count\t$path"
  puts [format "path classes: %-26s setup %8s ps  hold %8s ps  %5d failing endpoints  %s" $class $setup_slack $hold_slack $count $path]
}

# Lanes, their operands from the tone RAM output registers, the solver and
# the serving writer's divider
report_class $out lanes -to [get_pins [register_data_pins g_lane]]
report_class $out lane_operands -from [get_pins [register_outputs u_tone_ram_*.read_data*]] -to [get_pins [register_data_pins g_lane]]
report_class $out solver -to [get_pins [register_data_pins u_input_side.u_joint_estimator.u_solver.]]
report_class $out serving_writer -to [get_pins [register_data_pins u_serving_writer.]]

# SRAM writes (into the macro's inputs) and reads (out of its outputs)
foreach wrapper [lsort [dict keys $macro_inputs]] {
  report_class $out ${wrapper}_write -to [get_pins [dict get $macro_inputs $wrapper]]
}
foreach wrapper [lsort [dict keys $macro_outputs]] {
  report_class $out ${wrapper}_read -through [get_pins [dict get $macro_outputs $wrapper]]
}

# Ports by group, and the fabric clock's own paths
report_class $out tone_inputs -from [get_ports tone_*]
report_class $out serving_inputs -from [get_ports serving_*]
report_class $out soft_ready -from [get_ports soft_ready]
report_class $out soft_outputs -to [get_ports {soft_valid soft_data* soft_first soft_last soft_tag*}]
report_class $out ahb_inputs -from [get_ports ahb_*]
report_class $out ahb_outputs -to [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
report_class $out fabric -from [get_clocks fabric_clk] -to [get_clocks fabric_clk]
report_class $out core_to_fabric -from [get_clocks core_clk] -to [get_clocks fabric_clk]
report_class $out fabric_to_core -from [get_clocks fabric_clk] -to [get_clocks core_clk]
report_class $out all
close $out
