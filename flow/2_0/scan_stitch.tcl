# SCAN CHAINS
# Eight chains are stitched by location once the flops have their global places. A chain runs
# through one domain after another, with a lockup latch where the domain changes, and ends in the
# largest domain (clk_core), so that every scan output switches with one clock in mode func. The
# order and polarity of every chain go to scan_chains.json for the shift simulation.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} {
  error "scan stitch: no lockup latch master"
}

# DOMAINS
# A flop belongs to the functional clock that reaches its clock pin in mode func, regional gates
# included.
set domain_of [dict create]
set clock_net_of [dict create]
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    set clock_net [$block findNet [get_full_name $net]]
    if {$clock_net eq "NULL"} {
      error "scan stitch: no net [get_full_name $net] of clock [get_name $clock]"
    }
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set domain_of [$inst getName] [get_name $clock]
        dict set clock_net_of [$inst getName] $clock_net
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![dict exists $domain_of [$inst getName]]} {
      error "scan stitch: [$inst getName] is on no functional clock"
    }
    lappend flops $inst
  }
}

# SYNCHRONIZERS
# The first stage of a synchronizer may feed its second stage and nothing else, so the pair stays
# together in its chain and is never its end. Every other flop is a node of its own.
set nodes [dict create]
set paired [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {^(.*)\.stage_0(\$.*)$} $name -> prefix suffix]} {
    set second [$block findInst $prefix.stage_1$suffix]
    if {$second eq "NULL" || [dict get $domain_of $name] ne [dict get $domain_of [$second getName]]} {
      error "scan stitch: no second stage beside $name"
    }
    dict set paired [$second getName] 1
    dict set nodes $name [list $inst $second]
  }
}
foreach inst $flops {
  set name [$inst getName]
  if {![dict exists $nodes $name] && ![dict exists $paired $name]} {
    dict set nodes $name [list $inst]
  }
}

set by_domain [dict create]
dict for {name members} $nodes {
  lassign [[lindex $members 0] getLocation] x y
  dict lappend by_domain [dict get $domain_of $name] [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $members]]
}

# Nodes in columns, down the even columns and up the odd ones, so that a segment starts and ends on
# its north side. A column width of sqrt(3 / density) balances the hops along and across a column.
proc serpentine {nodes} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
  set best [expr {sqrt(3.0 * $width * $height / [llength $nodes])}]
  set columns [expr {max(2, 2 * round($width / $best / 2.0))}]
  set keyed {}
  foreach node $nodes {
    set column [expr {min($columns - 1, int(($columns * ([lindex $node 1] - $x_low)) / $width))}]
    set along [expr {$column % 2 ? [lindex $node 2] : -[lindex $node 2]}]
    lappend keyed [list $column $along $node]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# CHAIN LENGTHS
# The largest domain is cut into west-to-east stripes, one a chain. Each smaller domain is one
# segment at the head of the chain whose stripe holds its centre, and the stripes are then recut so
# that every chain has its share of the flops.
set total [llength $flops]
set main_domain {}
set main_size 0
dict for {domain domain_nodes} $by_domain {
  set size [tcl::mathop::+ {*}[lmap node $domain_nodes {lindex $node 3}]]
  dict set domain_size $domain $size
  if {$size > $main_size} {
    set main_domain $domain
    set main_size $size
  }
}
set main_nodes [lsort -real -index 1 [dict get $by_domain $main_domain]]
set targets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend targets [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

set first_cut {}
set count 0
set stripe 0
foreach node $main_nodes {
  incr count [lindex $node 3]
  if {$count >= ($stripe + 1) * $main_size / double($chain_count) && $stripe < $chain_count - 1} {
    lappend first_cut [lindex $node 1]
    incr stripe
  }
}

set heads [dict create]
set capacity $targets
dict for {domain domain_nodes} $by_domain {
  if {$domain eq $main_domain} {
    continue
  }
  set size [dict get $domain_size $domain]
  if {$size > [lindex $targets 0] / 2} {
    error "scan stitch: domain $domain has $size flops, too many for one segment"
  }
  set centre [expr {[tcl::mathop::+ {*}[lmap node $domain_nodes {lindex $node 1}]] / [llength $domain_nodes]}]
  set chain 0
  foreach cut $first_cut {
    if {$centre > $cut} {
      incr chain
    }
  }
  if {[lindex $capacity $chain] - $size < [lindex $targets $chain] / 2} {
    error "scan stitch: no room for domain $domain in chain $chain"
  }
  dict lappend heads $chain $domain
  lset capacity $chain [expr {[lindex $capacity $chain] - $size}]
}

set stripes [dict create]
set count 0
set chain 0
set limit [lindex $capacity 0]
foreach node $main_nodes {
  while {$count >= $limit && $chain < $chain_count - 1} {
    incr chain
    incr limit [lindex $capacity $chain]
  }
  dict lappend stripes $chain $node
  incr count [lindex $node 3]
}

# ORDER
set orders [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order {}
  if {[dict exists $heads $chain]} {
    foreach domain [dict get $heads $chain] {
      lappend order {*}[serpentine [dict get $by_domain $domain]]
    }
  }
  set tail [serpentine [dict get $stripes $chain]]
  set index [expr {[llength $tail] - 1}]
  while {$index > 0 && [lindex $tail $index 3] > 1} {
    incr index -1
  }
  set single [lindex $tail $index]
  set tail [concat [lreplace $tail $index $index] [list $single]]
  lappend order {*}$tail
  dict set orders $chain $order
}

# STITCHING
# Each SI takes the QN net of the flop before it, so a chain inverts at every stage. A lockup
# latch is open while the clock of the flop before it is low, so the next domain takes the bit one
# half period after it was launched, whatever the skew between the two trees.
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set records {}
set lockups 0
set tie_masters {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_SL TIEHIx1_ASAP7_75t_SL}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan stitch: no port scan_in or scan_out $chain"
  }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }

  set position 0
  set previous {}
  set latches {}
  set wire 0.0
  set flop_records {}
  foreach node [dict get $orders $chain] {
    foreach inst [dict get $nodes [lindex $node 0]] {
      set name [$inst getName]
      set domain [dict get $domain_of $name]
      if {$previous ne {} && $domain ne [dict get $domain_of [$previous getName]]} {
        set latch_name scan_lockup_${chain}_[llength $latches]
        set latch [odb::dbInst_create $block $lockup_master $latch_name]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [dict get $clock_net_of [$previous getName]]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${latch_name}_q]
        [$latch findITerm Q] connect $net
        lappend latches [format {{"instance": "%s", "after": %d, "from": "%s", "to": "%s"}} \
          $latch_name [expr {$position - 1}] [dict get $domain_of [$previous getName]] $domain]
        incr lockups
      }
      [$inst findITerm SI] connect $net
      if {$previous ne {}} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      }
      lappend flop_records [format {{"position": %d, "instance": "%s", "domain": "%s", "inverted": %s}} \
        $position [string map {\\ {} \" \\\"} $name] $domain [expr {$position % 2 ? "true" : "false"}]]
      set net [output_net $inst scan_${chain}_$position]
      set previous $inst
      incr position
    }
  }

  # The synthesized netlist ties every scan output low, through a port buffer. The buffer stays as
  # the port driver and takes the last QN in place of the tie.
  set out_net [$out_term getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [net_driver $out_net]}]
  if {$driver eq "NULL"} {
    error "scan stitch: scan_out\[$chain\] has no driver"
  }
  if {[[$driver getMaster] getName] in $tie_masters} {
    set tie $driver
    set tie_net $out_net
    $out_term disconnect
    $out_term connect $net
  } else {
    set input [$driver findITerm A]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set tie [expr {$tie_net eq "NULL" ? "NULL" : [net_driver $tie_net]}]
    if {![string match BUF* [[$driver getMaster] getName]] || $tie eq "NULL" || [[$tie getMaster] getName] ni $tie_masters} {
      error "scan stitch: scan_out\[$chain\] is driven by [$driver getName], not a tied buffer"
    }
    $input disconnect
    $input connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set last [dict get $domain_of [$previous getName]]
  if {$last ne $main_domain} {
    error "scan stitch: chain $chain ends on $last"
  }
  puts [format "scan stitch: chain %d of %d flops with %d lockup latches, %.0f um of hops at global placement" \
    $chain $position [llength $latches] $wire]
  lappend records [format "    {\"chain\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d,\n     \"lockups\": \[%s\],\n     \"flops\": \[\n      %s\n     \]}" \
    $chain $chain $chain $position [join $latches ", "] [join $flop_records ",\n      "]]
}
global_connect

set file [open $out/scan_chains.json w]
puts $file "{\"design\": \"$top\", \"chains\": \[\n[join $records ",\n"]\n\]}"
close $file
puts "scan stitch: $total flops in $chain_count chains, $lockups lockup latches, order in $out/scan_chains.json"
