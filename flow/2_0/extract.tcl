source [file join [file dirname [info script]] settings.tcl]

# Run by OpenROAD on a stage's DEF. The timing of the routed design reads these parasitics, because
# the router's own extraction puts the clock trunk's wide wires at half the resistance that sign-off
# extracts and reads hold at FF 7 to 10 ps better than sign-off does.
set def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)

read_lef $tech_lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def

# CUT RESISTANCES
# The technology LEF gives the cut layers no resistance, so the kit's estimates (kilohms a cut) are
# set on them before extraction.
set tech [ord::get_db_tech]
set file [open $platform_dir/setRC.tcl r]
set cuts 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
}
close $file
if {$cuts == 0} {
  error "extract: no via resistance found in $platform_dir/setRC.tcl"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "extract: $spef from [file tail $def], $cuts cut layers with resistance"
