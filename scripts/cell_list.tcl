# Approved cell list

package require Tcl 8.6

proc fail {message} {
    puts stderr "cell_list: error: $message"
    exit 1
}

# Parse options
set root [file dirname [file dirname [file normalize [info script]]]]
set output_dir [file join $root lists]
set check_only 0
if {[info exists env(FLOW_HOME)]} {
    set liberty_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
} else {
    set liberty_dir ""
}
for {set i 0} {$i < $argc} {incr i} {
    set option [lindex $argv $i]
    switch -- $option {
        --libdir { set liberty_dir [lindex $argv [incr i]] }
        --out    { set output_dir [lindex $argv [incr i]] }
        --check  { set check_only 1 }
        default  { fail "unknown option $option (use --libdir DIR, --out DIR, --check)" }
    }
}

# Find the slow-corner Liberty files of the three logic Vts
if {$liberty_dir eq ""} {
    fail "FLOW_HOME is not set and no --libdir was given"
}
if {![file isdirectory $liberty_dir]} {
    fail "Liberty folder $liberty_dir does not exist"
}
set vt_of_file {RVT R LVT L SLVT SL}
set liberty_files {}
foreach path [lsort [glob -nocomplain -directory $liberty_dir -types f *.lib *.lib.gz]] {
    if {[regexp {^asap7sc7p5t_[A-Z0-9]+_(RVT|LVT|SLVT)_SS_} [file tail $path] -> vt_name]} {
        lappend liberty_files $path [dict get $vt_of_file $vt_name]
    }
}
if {![llength $liberty_files]} {
    fail "no ASAP7 slow-corner standard-cell Liberty file (RVT, LVT or SLVT) in $liberty_dir"
}
puts "cell_list: reading [expr {[llength $liberty_files] / 2}] Liberty files from $liberty_dir"

# Read one file as text
proc read_liberty {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    if {[catch {read $channel} text]} {
        catch {close $channel}
        fail "cannot read $path: $text"
    }
    if {[catch {close $channel} message]} {
        fail "cannot read $path: $message"
    }
    return [encoding convertfrom iso8859-1 $text]
}

# Return {cell {input_count output_count}} for every cell of one file.
# The parse is strict on nesting so that a truncated or damaged file stops the run.
proc parse_liberty {path vt} {
    set text [read_liberty $path]

    # Strip comments and quoted strings
    set text [regsub -all {/\*.*?\*/} $text " "]
    if {[string first /* $text] >= 0} {
        fail "$path: unterminated comment"
    }
    set text [regsub -all {"[^"]*"} $text {""}]
    if {[string first \" [string map {{""} {}} $text]] >= 0} {
        fail "$path: unterminated string"
    }

    if {![regexp {^\s*library\s*\(\s*[A-Za-z0-9_]+\s*\)\s*\{} $text]} {
        fail "$path: no library group at the start of the file"
    }

    # Check brace nesting
    set depth 0
    foreach brace [regexp -all -inline {[{}]} $text] {
        if {$brace eq "\{"} {
            incr depth
        } elseif {[incr depth -1] < 0} {
            fail "$path: unbalanced closing brace"
        }
    }
    if {$depth != 0} {
        fail "$path: $depth groups are not closed (truncated file?)"
    }

    # Walk the groups and read each signal pin's direction
    set tokens [regexp -all -inline {(\w+)[ \t]*\(([^(){};]*)\)[ \t]*\{|\}|direction[ \t]*:[ \t]*(\w+)} $text]
    set opened [regexp -all {\{} $text]
    set stack {}
    set cells {}
    set headers 0
    foreach {match group argument direction} $tokens {
        if {$match eq "\}"} {
            lassign [lindex $stack end] kind name own_direction
            set stack [lrange $stack 0 end-1]
            if {$kind in {pin bus bundle} && ![info exists cell_name]} {
                fail "$path: $kind $name lies outside a cell"
            }
            if {$kind in {pin bus bundle} && $own_direction eq "" && [llength $stack]} {
                set own_direction [lindex $stack end 2]
            }
            switch -- $kind {
                pin {
                    switch -- $own_direction {
                        input   { dict set cells $cell_name inputs [expr {[dict get $cells $cell_name inputs] + 1}] }
                        output  { dict set cells $cell_name outputs [expr {[dict get $cells $cell_name outputs] + 1}] }
                        internal {}
                        default { fail "$path: cell $cell_name pin $name has direction '$own_direction'" }
                    }
                }
                cell {
                    if {[dict get $cells $cell_name outputs] == 0} {
                        fail "$path: cell $cell_name has no output pin"
                    }
                }
            }
        } elseif {$group ne ""} {
            incr headers
            if {$group eq "cell"} {
                if {[llength $stack] != 1} {
                    fail "$path: cell $argument is not at library level"
                }
                set cell_name [string trim $argument]
                if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell_name -> cell_vt] || $cell_vt ne $vt} {
                    fail "$path: cell $cell_name does not carry the file's Vt suffix _$vt"
                }
                if {[dict exists $cells $cell_name]} {
                    fail "$path: cell $cell_name is defined twice"
                }
                dict set cells $cell_name {inputs 0 outputs 0}
            }
            lappend stack [list $group $argument ""]
        } elseif {[llength $stack]} {
            lset stack end 2 $direction
        }
    }
    if {$headers != $opened} {
        fail "$path: [expr {$opened - $headers}] braces open no named group"
    }
    if {![dict size $cells]} {
        fail "$path: no cell group"
    }
    set result {}
    dict for {name counts} $cells {
        dict set result $name [list [dict get $counts inputs] [dict get $counts outputs]]
    }
    return $result
}

# Read every file and merge the cells
set library {}
foreach {path vt} $liberty_files {
    set cells [parse_liberty $path $vt]
    puts "cell_list:   [file tail $path]: [dict size $cells] cells"
    dict for {name pins} $cells {
        if {[dict exists $library $name] && [dict get $library $name] ne $pins} {
            fail "$name has pins [dict get $library $name] in one file and $pins in [file tail $path]"
        }
        dict set library $name $pins
    }
}
puts "cell_list: [dict size $library] distinct cells"

# Split a name into base, drive and Vt
proc cell_parts {name} {
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt
    return [list $base $vt]
}

proc drive_strength {base} {
    if {![regexp {x(\d*)(?:p(\d+))?f?$} $base -> whole fraction]} {
        return -1
    }
    if {$whole eq ""} { set whole 0 }
    if {$fraction eq ""} { set fraction 0 }
    return [expr {$whole + double("0.$fraction")}]
}

# Class 1: full adders, half adders and majority cells
set removed {}
set found {adder {} aoi {} xor {}}
dict for {name pins} $library {
    lassign [cell_parts $name] base vt
    if {[regexp {^(FA|HA|MAJI?)x} $base]} {
        dict set removed $name "adder or majority cell"
        dict lappend found adder $vt
    }
}

# Class 2: AND-OR-invert and OR-AND-invert cells with more than four inputs
set family {}
dict for {name pins} $library {
    lassign [cell_parts $name] base vt
    if {[regexp {^AOI\d+x} $base] || [regexp {^A\d(?:[AO]\d)+Ix} $base]} {
        set kind AND-OR-invert
    } elseif {[regexp {^OAI\d+x} $base] || [regexp {^O\d(?:[AO]\d)+Ix} $base]} {
        set kind OR-AND-invert
    } else {
        continue
    }
    set inputs [lindex $pins 0]
    if {$vt eq "R"} {
        lappend family "$base:$inputs"
    }
    if {$inputs > 4} {
        dict set removed $name "$kind with $inputs inputs"
        dict lappend found aoi $vt
    }
}
puts "cell_list: AND-OR-invert and OR-AND-invert family (base name:inputs): [lsort -dictionary $family]"

# Class 3: the two weakest drives of each two-input XOR and XNOR
foreach gate {XOR2 XNOR2} {
    foreach vt {R L SL} {
        set drives {}
        dict for {name pins} $library {
            lassign [cell_parts $name] base cell_vt
            if {$cell_vt eq $vt && [regexp "^${gate}x" $base]} {
                set strength [drive_strength $base]
                if {$strength <= 0} {
                    fail "cannot read the drive of $name"
                }
                lappend drives [list $strength $name]
            }
        }
        if {[llength $drives] < 3} {
            fail "$gate in Vt $vt has [llength $drives] drives, so removing the two weakest leaves too few"
        }
        set drives [lsort -real -index 0 $drives]
        foreach entry [lrange $drives 0 1] rank {weakest "second weakest"} {
            dict set removed [lindex $entry 1] "$rank drive of the two-input [expr {$gate eq "XOR2" ? "XOR" : "XNOR"}]"
            dict lappend found xor $vt
        }
    }
}

# Require every class to find cells in every Vt
foreach {class label} {adder "adder and majority" aoi "AOI and OAI over four inputs" xor "weak XOR and XNOR"} {
    foreach vt {R L SL} {
        if {$vt ni [dict get $found $class]} {
            fail "the $label class finds no cell in Vt $vt"
        }
    }
}

# Add the physical-only cells (taps, fillers, decaps), which have no Liberty view
set lef_dir [file join [file dirname [file dirname $liberty_dir]] lef]
set physical {}
foreach vt {R L SL} {
    set found_lef [glob -nocomplain -directory $lef_dir -types f asap7sc7p5t_28_${vt}_*.lef]
    if {[llength $found_lef] != 1} {
        fail "expected one cell LEF of Vt $vt in $lef_dir, found [llength $found_lef]"
    }
    set channel [open [lindex $found_lef 0] r]
    set text [read $channel]
    close $channel
    set count 0
    foreach {match name class} [regexp -all -inline -line {^MACRO\s+(\S+)\s*\n\s*CLASS\s+CORE\s+(WELLTAP|SPACER)\s*;} $text] {
        if {[dict exists $library $name]} {
            fail "$name is a physical-only cell in the LEF but has a Liberty view"
        }
        lappend physical $name
        incr count
    }
    if {$count == 0} {
        fail "[file tail [lindex $found_lef 0]] has no tap or spacer cell"
    }
}
puts "cell_list: [llength $physical] physical-only cells (taps, fillers, decaps) from the cell LEFs"

# Build both lists
set header "# Generated by scripts/cell_list.tcl from the installed ASAP7 Liberty and cell LEF files. Do not edit."
set approved [list $header]
foreach name [lsort [concat [dict keys $library] $physical]] {
    if {![dict exists $removed $name]} {
        lappend approved $name
    }
}
set removed_lines [list $header]
foreach name [lsort [dict keys $removed]] {
    lappend removed_lines [format "%-28s %s" $name [dict get $removed $name]]
}
set outputs [dict create \
    approved_cells.txt "[join $approved \n]\n" \
    removed_cells.txt "[join $removed_lines \n]\n"]
puts "cell_list: [expr {[llength $approved] - 1}] approved, [dict size $removed] removed"

# Compare with the committed lists
if {$check_only} {
    set stale 0
    dict for {file content} $outputs {
        set path [file join $output_dir $file]
        if {![file exists $path]} {
            puts stderr "cell_list: $path is missing"
            set stale 1
            continue
        }
        set channel [open $path r]
        set committed [read $channel]
        close $channel
        if {$committed ne $content} {
            puts stderr "cell_list: $path differs from the installed libraries"
            set stale 1
        } else {
            puts "cell_list: $path matches"
        }
    }
    if {$stale} {
        fail "committed lists are out of date; rerun scripts/cell_list.tcl"
    }
    exit 0
}

# Write both lists
file mkdir $output_dir
dict for {file content} $outputs {
    set channel [open [file join $output_dir $file] w]
    fconfigure $channel -translation lf
    puts -nonewline $channel $content
    close $channel
    puts "cell_list: wrote [file join $output_dir $file]"
}
