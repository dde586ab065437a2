# RTL and libraries of dcal, shared by synthesis and the equivalence check

# The top's sources, in the order that design.json lists them
proc dcal_rtl_files {root} {
    set channel [open $root/design.json]
    set text [read $channel]
    close $channel
    regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list
    set files {}
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $list] {
        lappend files $root/$name
    }
    return $files
}

# Slow corner, LVT first, SLVT beside it, macros last
proc dcal_liberty_files {} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib
    return $files
}
