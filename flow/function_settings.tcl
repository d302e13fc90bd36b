source [file join [file dirname [info script]] capture_settings.tcl]

# FUNCTIONAL ECO OF RELEASE 1.2
# The ECO starts from the release 1.1 database and its sign-off parasitics, and takes its patch from
# the synthesis of the patched sources.
set start_dir $build_dir/capture_eco
set eco_dir $build_dir/function_eco
set patch_file $build_dir/function_patch/patch.tcl
set start_chains_file $build_dir/function_patch/start_chains.tcl
set eco_prefix eco12_

# New flops take the scan twin of the master that synthesis chose.
proc scan_master {master} {
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "function eco: no scan twin for $master"
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

# Placement of the new cells: rounds of averaging over the pins that each one joins, before legalization.
set placement_rounds 40

# The chain keeps its polarity after the inserted flops when their count is odd, by one inverter.
set chain_inverter INVx1_ASAP7_75t_L
