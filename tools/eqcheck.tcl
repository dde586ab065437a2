# Equivalence of a dcal netlist with the RTL: tclsh tools/eqcheck.tcl NETLIST STAGES WORK_DIR [SOURCES..]
# Exits with the checker's own code, of which only 0 is a pass.

set tools [file dirname [file normalize [info script]]]
set root [file dirname $tools]
source $tools/dcal_inputs.tcl

lassign $argv netlist stages work
set netlist [file normalize $netlist]
set stages [file normalize $stages]
set sources [lmap source [lrange $argv 3 end] {file normalize $source}]
set names ""
if {[info exists ::env(DCAL_EQUIVALENCE_NAMES)] && $::env(DCAL_EQUIVALENCE_NAMES) ne ""} {
    set names [file normalize $::env(DCAL_EQUIVALENCE_NAMES)]
}
if {![llength $sources]} {
    set sources [dcal_rtl_files $root]
}

# The checker refuses inputs in its own folder and paths through a link, so it runs in the real folder with its
# inputs one level below.
file mkdir $work
cd $work
set work [pwd]
file delete -force in
file mkdir in

set lib_words {}
foreach lib [dcal_liberty_files] {
    lappend lib_words --lib $lib
}

# Reference
# scan_out is driven by the chains only after layout, so it is left out on both sides.
exec gatesyn ref --top dcal {*}$lib_words --remove-port scan_out -o in/ref.v --findings in/ref.found \
    {*}$sources >@ stdout 2>@ stderr

# Netlist without scan_out
set channel [open $netlist]
set text [read $channel]
close $channel
regexp -indices {module\s+dcal\s*\(([^;]*)\)\s*;} $text -> header
set ports {}
foreach port [split [string range $text {*}$header] ,] {
    if {[string trim $port] ne "scan_out"} {
        lappend ports $port
    }
}
set text [string replace $text {*}$header [join $ports ,]]
regsub {output\s+(\[[^\]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text

# With DCAL_EQUIVALENCE_NAMES a file of "OLD NEW" lines renames registers of the netlist's copy to the reference's
# names. A routed ECO keeps the names its registers had, and a register that lost its reset has another name in the
# reference's synthesis, which the checker's hints follow. Each name must stand exactly once.
if {$names ne ""} {
    set channel [open $names]
    set renamed 0
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 2} {
            error "unreadable line in $names: $line"
        }
        lassign [split [string trim $line] " "] old new
        set pattern "\\$old "
        set count [regexp -all -- "(?q)$pattern" $text]
        if {$count != 1} {
            error "register $old stands $count times in $netlist"
        }
        set text [string map [list $pattern "\\$new "] $text]
        incr renamed
    }
    close $channel
    puts "renamed $renamed registers of the netlist's copy"
}
set channel [open in/dcal.v w]
puts -nonewline $channel $text
close $channel

file copy $stages in/stages

# Job
# With DCAL_EQUIVALENCE_GATES=enables the netlist's clock gates may stand for the load enables of the reference's
# registers, for the proof of a gated design against the one it was gated from.
set gates ""
if {[info exists ::env(DCAL_EQUIVALENCE_GATES)] && $::env(DCAL_EQUIVALENCE_GATES) ne ""} {
    if {$::env(DCAL_EQUIVALENCE_GATES) ne "enables"} {
        error "DCAL_EQUIVALENCE_GATES is '$::env(DCAL_EQUIVALENCE_GATES)', which is neither empty nor 'enables'"
    }
    set gates "\nclock_gates: as_enables"
}
set channel [open job.yml w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/dcal.v', 'in/ref.v.boxes'\]
verilog_design1_top: 'dcal'
verilog_design2_top: 'dcal'
liberty_files: \[[join [lmap lib [dcal_liberty_files] {string cat ' $lib '}] {, }]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['core_clk', 'hclk', 'scan_clk'\]
control_rule: off$gates
constants: {scan_en: 0}
hints: \['in/stages'\]
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $channel

# Check
set status 0
if {[catch {exec eqcheck --config job.yml >@ stdout 2>@ stderr} message options]} {
    set status 1
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
        set status [lindex $code 2]
    }
}
puts "eqcheck exit $status in $work"
exit $status
