# QUERIES
# Every object query goes through strict, which stops the run when any pattern matches nothing,
# because a constraint on an empty list would otherwise be dropped with only a warning.
proc strict {query patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [$query -quiet $pattern]
        if {![llength $matched]} {
            error "$query $pattern matches nothing"
        }
        lappend found {*}$matched
    }
    return $found
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their delays carry twice the cell derate.
set sram_cells [strict get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DESIGN RULES
# 320 ps is the default transition limit of the kit's Liberty. The kit sets no fanout limit, and 32
# keeps the repair from leaving wide nets for the router.
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
