# The names that a functional ECO's repair may not touch: every instance of
# the start database except fillers, and every net except the supplies, one
# to a line as "inst NAME" or "net NAME". flow/eco.tcl marks each of them not
# to be touched while it repairs the ECO's database.

read_db $::env(DCAL_ECO_START)
set block [ord::get_db_block]

set out [open $::env(DCAL_ECO_KEEP).tmp w]
puts $out "# Instances and nets of [file tail $::env(DCAL_ECO_START)] that the ECO's repair may not touch"
set insts 0
set nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  puts $out "inst [$inst getName]"
  incr insts
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "net [$net getName]"
  incr nets
}
close $out
file rename -force $::env(DCAL_ECO_KEEP).tmp $::env(DCAL_ECO_KEEP)
puts "ECO keep: $insts instances and $nets nets of the start listed"
