# Synthesis of pdcch_frontend

# Output folder, and "units" to keep the modules for counts per unit
set output [lindex $argv 0]
set by_unit [expr {[lindex $argv 1] eq "units"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM
file mkdir $output

# Read SS libraries, LVT and SLVT, with the SRAM macros last
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries \
    $library_folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $library_folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $library_folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $library_folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $library_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $library_folder/fakeram7_256x256.lib $library_folder/fakeram_256x128.lib
read_liberty $libraries

# Bar the thin cells that crowd the pins, flops without a scan twin and
# negative-edge flops; scan flops and clock gates only come from the RTL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* DHL* DLL* DFFASRHQNx1_* ICG*}

# Read the RTL, package first, from SYNTH_SOURCE where a patched copy is
# synthesized
set source_root .
if {[info exists ::env(SYNTH_SOURCE)]} {
  set source_root $::env(SYNTH_SOURCE)
}
set sources [lsort [glob $source_root/rtl/*.sv]]
set package $source_root/rtl/pdcch_pkg.sv
set sources [linsert [lsearch -all -inline -not -exact $sources $package] 0 $package]
read_rtl -top pdcch_frontend {*}$sources

# Keep registers by their RTL names, the replicated broadcast copies included
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

if {$by_unit} {
  set_keep_hierarchy -all
}

# Eight threads, or SYNTH_THREADS where a caller shares the machine
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads
# Functional constraints, or SYNTH_SDC for another part such as a speed grade,
# which may read files from its own folder and from constraints/
set sdc constraints/pdcch_frontend_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc $::env(SYNTH_SDC)
}
set sdc_folders [lsort -unique [list constraints [file dirname $sdc]]]
set read_dirs {}
foreach folder $sdc_folders {
  lappend read_dirs -read_dir $folder
}
read_sdc {*}$read_dirs -read_dir /opt/signoff $sdc

if {$by_unit} {
  synthesize
  write_netlist $output/pdcch_frontend_units.v
  exit
}

# Synthesize, keeping the stages for the equivalence check
synthesize -stages $output/stages

write_netlist $output/pdcch_frontend.v
report_results
report_cell_usage -flat
report_checks -path_count 20 -group_path_count 5
report_wns
report_tns
