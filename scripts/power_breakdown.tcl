# Workload power per instance and clock structure

set run $::env(POWER_RUN)
set corner $::env(POWER_CORNER)
set out $::env(POWER_OUT)
set t0 [clock seconds]

proc fail {message} {
  puts "POWER FAILED: $message"
  exit 1
}

proc progress {message} {
  global t0 corner
  puts [format "%s %4d s  %s" $corner [expr {[clock seconds] - $t0}] $message]
}

# Drop the escapes from a name
proc plain {name} {
  string map {\\ {}} $name
}

# Check the inputs of the run
set power_script $run/power/power.tcl
set database $run/layout/final.odb
if {[info exists ::env(POWER_DATABASE)] && $::env(POWER_DATABASE) ne ""} {
  set database $::env(POWER_DATABASE)
}
set parasitics $run/parasitics/$corner.spef
set ports $run/power/ports.sdc
set activity $run/activity/activity.tcl
set mode $run/power/mode.sdc
foreach file [list $power_script $database $parasitics $ports $activity $mode] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# Take the libraries of the sign-off power step. The SS corner swaps each
# cell library for its SS twin, and keeps the SRAM views, which are typical only.
set handle [open $power_script]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
  fail "no library list in $power_script"
}
set corner_libraries {}
foreach library $libraries {
  set library [string trim $library \"]
  if {$corner ne "TT"} {
    set name [file tail $library]
    if {[string match asap7sc7p5t_* $name]} {
      if {![string match *_TT_* $name]} {
        fail "library $name has no TT in its name"
      }
      set library [file join [file dirname $library] [string map [list _TT_ _${corner}_] $name]]
    }
  }
  if {![file readable $library]} {
    fail "missing library $library"
  }
  lappend corner_libraries $library
}

# Load the layout as the sign-off power step does
suppress_message STA 1212
foreach library $corner_libraries {
  read_liberty $library
}
progress "[llength $corner_libraries] libraries read"
read_db $database

# Read the parasitics with the divider that the file names
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
progress "layout and parasitics read"
namespace eval ::so {}
source $activity
progress "activity annotated, [array size ::so::activity] pins"

# Write the power of every leaf instance
set registers {}
foreach register [all_registers -cells] {
  dict set registers [plain [get_full_name $register]] 1
}
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tregister\tinternal_w\tswitching_w\tleakage_w"
set count 0
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  puts $table [join [list $name [get_property $inst ref_name] [dict exists $registers $name] $internal $switching $leakage] \t]
  set total [expr {$total + $internal + $switching + $leakage}]
  incr count
  if {$count == 1} {
    progress "power computed"
  }
}
close $table
progress [format "%d instances, %d registers, %.3f mW" $count [dict size $registers] [expr {$total * 1e3}]]
if {$corner ne "TT"} {
  exit 0
}

# Find the clock roots of the functional mode
set handle [open $mode]
set roots [regexp -all -inline {create_clock [^\n]*\[get_ports \{?([^\]\}]+)\}?\]} [read $handle]]
close $handle
set clock_ports {}
foreach {line port} $roots {
  lappend clock_ports $port
}
if {$clock_ports eq {}} {
  fail "no clock port in $mode"
}

# Classify a master as buffer, clock gate or sink
proc master_kind {master} {
  global kinds
  if {[dict exists $kinds $master]} {
    return [dict get $kinds $master]
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set kind sink
  if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    set kind buffer
  } elseif {[string match ICG* $master]} {
    set kind gate
  }
  dict set kinds $master $kind
  return $kind
}

# Walk each clock tree from its port through buffers and clock gates. A net
# is listed with the net above it, its root, the nearest clock gate above it
# and its driver.
set kinds {}
set block [ord::get_db_block]
set nets [open $out/clock_nets.tsv w]
set sinks [open $out/clock_sinks.tsv w]
puts $nets "net\tparent\troot\tgate\tdriver\tdriver_cell\tloads"
puts $sinks "instance\tcell\tpin\tnet\troot\tgate"
set seen {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port has no net"
  }
  set queue [list [list [$bterm getNet] - $port - port:$port -]]
  set sink_count 0
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net parent root gate driver driver_cell
    if {[dict exists $seen [$net getName]]} {
      fail "clock net [plain [$net getName]] reached twice"
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set kind [master_kind $master]
      if {$kind eq "buffer" || ($kind eq "gate" && $pin eq "CLK")} {
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          fail "clock cell [plain [$inst getName]] drives no net"
        }
        set below $gate
        if {$kind eq "gate"} {
          set below [plain [$inst getName]]
        }
        lappend queue [list [$output getNet] [plain [$net getName]] $root $below [plain [$inst getName]] $master]
      } else {
        puts $sinks [join [list [plain [$inst getName]] $master $pin [plain [$net getName]] $root $gate] \t]
        incr sink_count
      }
    }
    puts $nets [join [list [plain [$net getName]] $parent $root $gate $driver $driver_cell $loads] \t]
  }
  progress "clock tree of $port: $sink_count sinks"
}
close $nets
close $sinks

# Write the activity of the pins that the reports read: clock ports, and
# every pin of the registers, clock gates and SRAMs
set table [open $out/activity.tsv w]
puts $table "pin\tdirection\tdensity\tduty"
set written 0
foreach port $clock_ports {
  if {![info exists ::so::activity($port)]} {
    fail "no activity on clock port $port"
  }
  puts $table [join [list $port input {*}$::so::activity($port)] \t]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {![dict exists $registers $name] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin $name.[[$iterm getMTerm] getName]
    if {![info exists ::so::activity($pin)]} {
      fail "no activity on $pin"
    }
    puts $table [join [list $pin [string tolower [$iterm getIoType]] {*}$::so::activity($pin)] \t]
    incr written
  }
}
close $table
progress "activity of $written pins written"
