# Scan chains stitched by location after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(DCAL_SCAN_CHAINS)

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] < $chain_count} {
  utl::error FLW 9201 "Only [llength $scan_flops] scan flops for $chain_count chains."
}

# First placement
# The flow skips its own placement without ports when the floorplan has placed
# every pin, so the chains get a quick one of their own here.
if {![[lindex $scan_flops 0] isPlaced]} {
  global_placement -density $::env(PLACE_DENSITY)
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_domain {inst} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return none
  }
  return [get_name [lindex $clocks 0]]
}

# Flop that drives a pin through buffers and inverters only, or NULL
proc source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Synchronizers
# Their stages stay together in the chain, each first stage ahead of the stage
# it feeds, so that no chain ends on a first stage. A synchronizer is a flop
# whose wrapper instance is named *sync*, and its stages are put in order by
# their connections.
set groups [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  set path [split $name "./"]
  set parent [join [lrange $path 0 end-1] .]
  if {[string match -nocase *sync* [lindex $path end-1]]} {
    dict lappend groups $parent $inst
  } else {
    dict set groups $name [list $inst]
  }
}

proc stage_order {members} {
  set ordered {}
  set remaining $members
  while {[llength $remaining] > 0} {
    set progress 0
    foreach inst $remaining {
      set source [source_flop [$inst findITerm D]]
      if {[lsearch -exact $remaining $source] < 0 || $source eq $inst} {
        lappend ordered $inst
        set remaining [lsearch -all -inline -not -exact $remaining $inst]
        set progress 1
      }
    }
    if {!$progress} {
      utl::error FLW 9202 "Synchronizer stages in a loop: [lmap inst $remaining {$inst getName}]."
    }
  }
  return $ordered
}

set items {}
dict for {group members} $groups {
  if {[llength $members] > 1} {
    set members [stage_order $members]
  }
  set first [lindex $members 0]
  lassign [location $first] x y
  lappend items [list $x $y [clock_domain [lindex $members end]] $members]
}

# Chains by strips from west to east, balanced to within one flop
# A synchronizer group that would overfill a chain waits for the next one.
set items [lsort -integer -index 0 $items]
set total [llength $scan_flops]
set base [expr {$total / $chain_count}]
set extras [expr {$total % $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chains_left [expr {$chain_count - $chain}]
  set goal [expr {$base + ($extras == $chains_left ? 1 : 0)}]
  set limit [expr {$base + ($extras > 0 ? 1 : 0)}]
  set size 0
  set taken {}
  set deferred {}
  while {$size < $goal && [llength $items] > 0} {
    set item [lindex $items 0]
    set items [lrange $items 1 end]
    set count [llength [lindex $item 3]]
    if {$size + $count <= $limit} {
      lappend taken $item
      incr size $count
    } else {
      lappend deferred $item
    }
  }
  if {$size < $goal} {
    utl::error FLW 9203 "Chain $chain holds $size flops, short of $goal."
  }
  if {$size > $base} {
    incr extras -1
  }
  set items [concat $deferred $items]
  lappend chains $taken
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Stitching, north to south in each strip
# Flops are grouped by clock domain within a chain, hclk ahead of core_clk, so
# that no chain ends on an hclk flop, which in func would drive a scan_out pin
# timed on core_clk. Where a chain passes from one tree to the other, a latch
# open on the low phase of the launching clock keeps the shift safe against
# the skew between the trees.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [lsort -command {apply {{a b} {
    set domain [string compare [lindex $b 2] [lindex $a 2]]
    if {$domain != 0} { return $domain }
    return [expr {[lindex $b 1] - [lindex $a 1]}]
  }}} [lindex $chains $chain]]

  set source_net [port_net "scan_in\[$chain\]"]
  set previous NULL
  set previous_domain ""
  set length 0
  foreach item $ordered {
    set domain [lindex $item 2]
    foreach inst [lindex $item 3] {
      if {$previous ne "NULL" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        lassign [location $inst] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $source_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set source_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $source_net
        incr lockups
      }
      [$inst findITerm SI] connect $source_net
      set source_net [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
      set previous $inst
      set previous_domain $domain
      incr length
    }
  }

  # The tie that held scan_out low goes
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $source_net
  if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[$old_net getITermCount] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  lappend lengths $length
}

utl::info FLW 9204 "Stitched [llength $scan_flops] flops into $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] with $lockups lockup latches."

source [file join [file dirname [info script]] scan_enable.tcl]
