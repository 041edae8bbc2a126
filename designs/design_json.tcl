# SOURCES
proc code_of {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text "" text
    return $text
}

set units {}
foreach path [lsort [glob rtl/*.sv]] {
    set name [file rootname [file tail $path]]
    dict set units $name path $path
    dict set units $name code [code_of $path]
}

# Packages are imported, modules are instantiated as NAME #(...) u_x ( or NAME u_x (.
proc needs {units name} {
    set code [dict get $units $name code]
    set found {}
    dict for {other entry} $units {
        if {$other eq $name} continue
        if {[regexp "\\m${other}::" $code] || [regexp "\\mimport\\s+${other}\\M" $code]} {
            lappend found $other
        } elseif {[regexp "\\m${other}\\s*(#|\[A-Za-z_\]\\w*\\s*\\()" $code]} {
            lappend found $other
        }
    }
    return $found
}

# Leaves first, then each unit after all that it needs, packages ahead of modules.
proc ordered {units top} {
    set seen {}
    set order {}
    set stack [list $top]
    while {[llength $stack]} {
        set name [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend stack {*}[needs $units $name]
    }
    set left [lsort [dict keys $seen]]
    while {[llength $left]} {
        set ready {}
        foreach name $left {
            set waiting 0
            foreach other [needs $units $name] {
                if {$other ni $order} { set waiting 1 }
            }
            if {!$waiting} { lappend ready $name }
        }
        if {![llength $ready]} { error "circular instantiation among $left" }
        set packages [lmap name $ready { expr {[regexp {\mpackage\M} [dict get $units $name code]] ? $name : [continue]} }]
        set ready [expr {[llength $packages] ? $packages : $ready}]
        lappend order {*}$ready
        set left [lmap name $left { expr {$name in $ready ? [continue] : $name} }]
    }
    return [lmap name $order { dict get $units $name path }]
}

# The kit's macros that the wrappers instantiate.
proc macros_of {units paths} {
    set found {}
    foreach path $paths {
        set code [dict get $units [file rootname [file tail $path]] code]
        foreach {match name} [regexp -all -inline {\m(fakeregfile_\w+)\s+u_\w+\s*\(} $code] {
            if {$name ni $found} { lappend found $name }
        }
    }
    return [lsort $found]
}

# JSON
proc quoted {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
proc strings {items} { return "\[[join [lmap item $items { quoted $item }] {, }]\]" }
proc listing {items indent} {
    if {![llength $items]} { return {[]} }
    set pad [string repeat " " $indent]
    return "\[\n$pad  [join [lmap item $items { quoted $item }] ",\n$pad  "]\n$pad\]"
}

# A run for each case file, the workload first.
# A list file designs/LEVEL.runs, where there is one, names the runs in
# their order, one a line, each of a case that exists: the sign-off command
# takes at most twelve runs a bench.
proc listed_runs {level pattern} {
    set channel [open designs/$level.runs]
    set runs {}
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} continue
        regexp {\+test=(\S+)} $line -> name
        if {![file exists tests/cases/[string map [list * $name] $pattern]]} {
            error "designs/$level.runs names $name, which has no case file"
        }
        lappend runs $line
    }
    close $channel
    return $runs
}

proc runs {pattern {level ""}} {
    if {$level ne "" && [file exists designs/$level.runs]} {
        return [listed_runs $level $pattern]
    }
    set names [lmap path [lsort [glob -nocomplain tests/cases/$pattern]] {
        regsub "^[string map {* (.*)} [file tail $pattern]]\$" [file tail $path] {\1} name
        set name
    }]
    if {![llength $names]} { error "no case files match tests/cases/$pattern" }
    set names [concat [lsearch -all -inline $names workload] [lsearch -all -inline -not $names workload]]
    # The randomised cases run under a second seed as well.
    set runs {}
    foreach name $names {
        lappend runs "+test=$name"
        if {[string match *random $name]} {
            lappend runs "+test=$name +seed=2"
        }
    }
    return $runs
}

proc write_design {units top files clocks resets bench runs {blocks {}}} {
    set config flow/$top/config.mk
    set config [expr {[file exists $config] ? [quoted $config] : "null"}]
    set text "{\n"
    append text "  \"top\": [quoted $top],\n"
    append text "  \"files\": [listing $files 2],\n"
    append text "  \"inc\": \[\],\n"
    append text "  \"clocks\": \[\n    [join $clocks ",\n    "]\n  \],\n"
    append text "  \"reset\": [lindex $resets 0],\n"
    if {[llength $resets] > 1} {
        append text "  \"more_resets\": \[[join [lrange $resets 1 end] {, }]\],\n"
    }
    append text "  \"bench\": {\n"
    append text "    \"top\": [quoted ${top}_tb],\n"
    append text "    \"files\": [strings $bench],\n"
    append text "    \"inc\": \[\],\n"
    append text "    \"data\": \[\"tests/cases\"\],\n"
    append text "    \"plusargs\": [listing $runs 4]\n"
    append text "  },\n"
    append text "  \"spec\": \"doc/spec.rst\",\n"
    append text "  \"model\": \"model/gat_model.py\",\n"
    append text "  \"macros\": [strings [concat $blocks [macros_of $units $files]]],\n"
    append text "  \"platform\": \"asap7\",\n"
    append text "  \"flow\": {\"config\": $config, \"sdc\": \[[quoted constraints/${top}_func.sdc]\]},\n"
    append text "  \"goal\": {\"figure\": \"bench_edges_per_kcycle\", \"claimed\": null},\n"
    append text "  \"lineage\": {\"kind\": \"own\", \"documents\": \[\]}\n"
    append text "}\n"
    set channel [open designs/$top.json w]
    puts -nonewline $channel $text
    close $channel
}

# TILE
set core_clock {{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}}
write_design $units gat_tile [ordered $units gat_tile] \
    [list $core_clock] \
    [list {{"port": "rst_n", "active": "low", "sync": true}}] \
    tb/gat_tile_tb.sv [runs tile_*.hex gat_tile]

# TOP
write_design $units gat_top [ordered $units gat_top] \
    [list $core_clock {{"port": "hclk", "period_ns": 1.25, "target_ns": 1.25}}] \
    [list {{"port": "rst_n", "active": "low", "sync": false}} {{"port": "hrst_n", "active": "low", "sync": false}}] \
    tb/gat_top_tb.sv [runs top_*_in.hex gat_top] gat_tile
