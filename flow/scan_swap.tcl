# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flops first, since each is replaced in turn
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name]} {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> size vt]} {
      utl::error FLW 50 "[$inst getName] is a $master_name, which has no scan twin"
    }
    lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
  }
}

# Replace each by the scan flop of its size and Vt, with scan_en on SE.
# The master changes its pin set, so the instance is made anew.
foreach entry $flops {
  lassign $entry inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}
puts "Scan swap: [llength $flops] flops replaced by scan flops"
