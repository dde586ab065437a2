# Instance power with the clock nets toggling and every other net held

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# Port loads are written in pF
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach constraints $::env(POWER_SDC) {
    read_sdc $constraints
}

# Workload activity
# The activity file keeps its table in the so namespace and sets every pin from it.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set clock_nets [dict create]
set handle [open $::env(POWER_CLOCK_NETS)]
foreach net [split [read $handle] \n] {
    if {$net ne ""} {
        dict set clock_nets $net 1
    }
}
close $handle
if {[dict size $clock_nets] == 0} {
    error "no clock nets in $::env(POWER_CLOCK_NETS)"
}

# Hold the data
# Each held pin keeps the workload's duty, so the state-dependent part of a
# register's clock-pin power is weighted as in the workload. Every duty is
# read before the first change, because a change makes the next read
# propagate the activities again.
set kept 0
set held [list]
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {[dict exists $clock_nets $name]} {
        incr kept
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set activity [get_property $pin activity]
        if {[lindex $activity 2] ne "user"} {
            error "pin [get_full_name $pin] has no workload activity"
        }
        lappend held $pin [lindex $activity 1]
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_nets $name]} {
        continue
    }
    if {![info exists ::so::activity($name)]} {
        error "input $name has no workload activity"
    }
    sta::set_power_input_port_activity $port 0 [lindex $::so::activity($name) 1]
}
if {$kept != [dict size $clock_nets]} {
    error "found $kept of [dict size $clock_nets] clock nets in the database"
}
puts "held pins [expr {[llength $held] / 2}], clock nets $kept"

set table [open $::env(POWER_OUT).new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
    set name [string map {\\ {}} [get_full_name $instance]]
    set power [sta::instance_power $instance [sta::cmd_scene]]
    puts $table [join [list $name [get_property $instance ref_name] {*}$power] \t]
}
close $table
file rename -force $::env(POWER_OUT).new $::env(POWER_OUT)
puts "HELD POWER DONE"
