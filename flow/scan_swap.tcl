# Scan flops in place of plain ones
# The kit's scan flop has two more pins than its plain twin, so the database
# cannot swap the master in place: each flop is rebuilt under its own name
# with the same connections. SE joins scan_en now; SI waits for stitching.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    if {[string match DFF* $master_name]} {
      utl::error FLW 9101 "No scan twin for $master_name ([$inst getName])."
    }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_$suffix"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 9102 "Scan flop SDF${edge}x${drive}_$suffix is not in the libraries."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 9103 "Swapped $swapped flops for scan flops."
