# Clock tree set-up

# The macros' clock pins leave the clock net until the tree stands and then
# hang on the register tree. Left on, the tree builder gives them a branch of
# their own that arrives well ahead of their registers, and hold repair pays.
global macro_clocks
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}

# Clock wires run on M5 to M7, so they are priced as M5 rather than as the
# platform's average layer
set_wire_rc -clock -layer M5

# Double width and spacing for the clock wires on their layers
create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}
