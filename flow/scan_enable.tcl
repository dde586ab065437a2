# Buffer tree for scan_en, from the first placement
# Case analysis holds scan_en in the functional constraints, so the flow would
# buffer its fan-out for load and slew alone, wherever the placer happened to
# put the buffers. It gets a tree of its own instead: a leaf buffer for every
# group of nearby loads and a branch buffer for every strip of leaves, which
# the timing-driven placement that follows places with their loads.

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set leaf_size 24
set strip_count $::env(DCAL_SCAN_CHAINS)

set root [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc add_buffer {master name location input_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "${name}_out"]
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return [$inst findITerm A]
}

set positioned {}
foreach iterm $loads {
  lappend positioned [list {*}[centre [list $iterm]] $iterm]
}
set positioned [lsort -integer -index 0 $positioned]

set per_strip [expr {int(ceil([llength $positioned] / double($strip_count)))}]
set leaves 0
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set members [lrange $positioned [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
  if {[llength $members] == 0} {
    continue
  }
  set members [lsort -integer -index 1 $members]
  set leaf_inputs {}
  for {set first 0} {$first < [llength $members]} {incr first $leaf_size} {
    set group [lmap entry [lrange $members $first [expr {$first + $leaf_size - 1}]] {lindex $entry 2}]
    lappend leaf_inputs [add_buffer $leaf_master "scan_en_leaf_$leaves" [centre $group] $root $group]
    incr leaves
  }
  add_buffer $branch_master "scan_en_branch_$strip" [centre $leaf_inputs] $root $leaf_inputs
}

# Placement and repair would take the tree apart again
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

utl::info FLW 9301 "scan_en: [llength $loads] loads on $leaves leaf buffers under $strip_count branches."
