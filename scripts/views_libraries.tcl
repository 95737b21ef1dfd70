# Liberty of one corner

# Read the standard cells in both Vt flavours and the SRAMs at one corner
# (SS, TT or FF). The SRAMs have a typical view only, which serves every corner.
proc read_corner_libraries {corner} {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  foreach flavour {L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob -nocomplain $folder/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_2*.lib*]
      if {[llength $files] != 1} {
        error "views: expected one $group ${flavour}VT $tag library, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $folder/fakeram7_256x256.lib
  read_liberty $folder/fakeram_256x128.lib
}
