lassign $argv top file_list sdc out_dir blackbox
set block_libs [lrange $argv 5 end]

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# LIBRARIES
# Slow corner, every Vt, standard cells first so that they set the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz \
                                   $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_220122.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
foreach lib $block_libs {
    read_liberty $lib
}

# CELLS
# Flops without a scan twin, negative-edge flops, latches and the platform's
# weak cells stay out. Scan flops come in after placement. Clock gating is
# not inferred, so clock gates come only from the wrapper.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHLx* DLLx*
    SDF*
}

# SOURCES
set channel [open $file_list]
set files [split [string trim [read $channel]] "\n"]
close $channel
if {$blackbox ne "" && $blackbox ne "-"} {
    read_rtl -top $top -blackbox $blackbox {*}$files
} else {
    read_rtl -top $top {*}$files
}

# REGISTERS
# Every RTL register keeps its own flop, in its own polarity, so that the
# sign-off comparison with the RTL can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The netlist for the flow is built flat. A build for counting keeps every
# module, optimised across its borders, so that cells are named by unit.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all -across
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes each clock as ideal, with no tree in front of the ports.
read_sdc -read_dir /opt/signoff $sdc
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# Instantiated clock gates stay, also those whose enable is constant.
set gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt

# CELLS BY UNIT AND VT
# Standard cells are counted by the first three levels of their name, which
# only the build that keeps modules has, and by Vt.
set units {}
set flavours {L 0 R 0 SL 0}
set blocks 0
foreach cell [get_cells -hierarchical *] {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
        incr blocks
        continue
    }
    dict incr flavours $flavour
    set levels [lrange [split [get_full_name $cell] /] 0 end-1]
    if {![llength $levels]} {
        dict incr units "(top level)"
        continue
    }
    foreach depth {0 1 2} {
        if {[llength $levels] > $depth} {
            dict incr units [join [lrange $levels 0 $depth] /]
        }
    }
}
set standard 0
dict for {flavour count} $flavours {
    incr standard $count
}
set channel [open $out_dir/units.txt w]
puts $channel [format "%-36s %8d" "standard cells" $standard]
puts $channel [format "%-36s %8d" "blocks and macros" $blocks]
dict for {flavour count} $flavours {
    puts $channel [format "%-36s %8d %6.1f%%" "Vt $flavour" $count [expr {100.0 * $count / max($standard, 1)}]]
}
if {[dict size $units] > 1} {
    puts $channel ""
    foreach unit [lsort [dict keys $units]] {
        puts $channel [format "%-36s %8d" $unit [dict get $units $unit]]
    }
}
close $channel

# NETLIST
write_netlist -flat -paths $out_dir/$top.v
