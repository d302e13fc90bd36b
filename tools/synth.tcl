set root $::env(ROOT)
set out $::env(STAGE_DIR)
set design $::env(DESIGN)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the SRAM views, which are in ns and pF, come last.
# The RVT buffers are read only for the port driver that the constraints name.
foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]] 0]
foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
set_dont_use {*_ASAP7_75t_R}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flip-flops are LVT and must have a scan twin, since the floorplan stage swaps DFFHQN for SDFH.
# DFFHQx4 has none, and latches and falling-edge flops have no place in this design.
set_dont_use {DFF*_SL ICG*_SL}
set_dont_use {DFFHQx4* DFFL* SDF* DHL* DLL*}

# REGISTERS
# Registers keep their names and polarity, and none is merged away, so that the register-level
# checks against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set files {}
foreach file $::env(RTL_FILES) {
    lappend files $root/$file
}
read_rtl -top $design {*}$files

# A unit synthesized alone brings its own constraints.
set sdc $root/constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_netlist $out/$design.v
write_reference -findings $out/reference.findings $out/reference.v

# REPORTS
report_results > $out/synth.rpt
report_checks -path_count 20 > $out/timing.rpt
report_cell_usage > $out/cells.rpt
report_design_area >> $out/cells.rpt

# Cells by kind and threshold flavour, with the SLVT share held to its limit.
set kinds {flop latch clock_gate buffer logic tie macro}
set flavours {L SL R -}
foreach kind $kinds {
    foreach flavour $flavours {
        set count($kind,$flavour) 0
    }
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob $master {
        fakeram*                 { set kind macro }
        DFF* - SDF*              { set kind flop }
        DHL* - DLL*              { set kind latch }
        ICG*                     { set kind clock_gate }
        BUF* - INV* - HB* - CKINV* { set kind buffer }
        TIE*                     { set kind tie }
        default                  { set kind logic }
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
        set flavour -
    }
    incr count($kind,$flavour)
}

set report [open $out/flavours.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s %8s" kind LVT SLVT RVT none total]
set total 0
foreach flavour $flavours {
    set column($flavour) 0
}
foreach kind $kinds {
    set row 0
    foreach flavour $flavours {
        incr row $count($kind,$flavour)
        incr column($flavour) $count($kind,$flavour)
    }
    incr total $row
    puts $report [format "%-12s %8d %8d %8d %8d %8d" $kind $count($kind,L) $count($kind,SL) $count($kind,R) $count($kind,-) $row]
}
puts $report [format "%-12s %8d %8d %8d %8d %8d" total $column(L) $column(SL) $column(R) $column(-) $total]
set standard_cells [expr {$total - $column(-)}]
set slvt_share [expr {100.0 * $column(SL) / max(1, $standard_cells)}]
puts $report [format "SLVT share of standard cells: %.1f%% (limit 25%%)" $slvt_share]
close $report

set report [open $out/flavours.rpt r]
puts [read $report]
close $report

if {$column(R) > 0} {
    puts "Error: the netlist holds $column(R) RVT cells"
    exit 1
}
if {$count(flop,SL) > 0 || $count(clock_gate,SL) > 0} {
    puts "Error: flip-flops and clock gates must be LVT"
    exit 1
}
if {$slvt_share > 25.0} {
    puts [format "Error: SLVT share %.1f%% is over 25%%" $slvt_share]
    exit 1
}
