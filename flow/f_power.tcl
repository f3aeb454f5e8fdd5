# ==============================================================================
# f_power.tcl - power of a stage of revision F on the workload
# ==============================================================================

set work_dir $::env(WORK_DIR)
set stage    $::env(STAGE)

# ------------------------------------------------------------------------------
# Design at the power corner
# ------------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The stage's constraints name the flow's own library in their driving cells,
# so the copy read here names the power corner's.
set stream [open $::env(SDC_FILE)]
set constraints [read $stream]
close $stream
if {[string first $::env(FLOW_CORNER) $constraints] < 0} {
    utl::error FLW 1201 "$::env(SDC_FILE) names no library of corner $::env(FLOW_CORNER)"
}
set stream [open $work_dir/power.sdc w]
puts -nonewline $stream [string map [list $::env(FLOW_CORNER) $::env(POWER_CORNER)] $constraints]
close $stream
read_sdc $work_dir/power.sdc

if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
}

# Names are kept plain, and escaped for the timer's queries.
proc plain {name} { string map {\\ ""} $name }
proc escaped {name} { string map {[ \\[ ] \\]} $name }

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

proc master_of {inst} { [$inst getMaster] getName }
proc is_gate {inst} { string match *_slgcp_* [master_of $inst] }
proc is_tree_cell {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst] }

set flops  [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { dict set macros [plain [$inst getName]] 1 }
}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![dict exists $macros $name]} { dict set flops $name 1 }
}

# Each clock is followed from its port through buffers, inverters and clock
# gates. Every cell on the way and every sink notes its clock pin and the gate
# above it, if any.
set tree   [dict create]
set gates  [dict create]
set sinks  [dict create]
set strays [dict create]
set queue {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 1202 "no clock port $port" }
    lappend queue [list [$bterm getNet] ""]
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net gate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        set pin  [[$iterm getMTerm] getName]
        if {[is_gate $inst] && $pin eq "CLK"} {
            dict set gates $name [list $pin $gate]
            lappend queue [list [[$inst findITerm GCLK] getNet] $name]
        } elseif {[is_tree_cell $inst]} {
            dict set tree $name [list $pin $gate]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $gate] }
            }
        } elseif {[dict exists $flops $name] || [dict exists $macros $name]} {
            dict set sinks $name [list $pin $gate]
        } else {
            dict set strays "$name/$pin" 1
        }
    }
}
if {![dict size $sinks]} { utl::error FLW 1203 "no register found on the clocks" }
foreach stray [dict keys $strays] {
    utl::warn FLW 1204 "the clock reaches $stray, which is neither a tree cell, a gate nor a sink"
}

proc class_of {name} {
    global gates tree sinks flops macros
    if {[dict exists $gates $name]}  { return "clock gates" }
    if {[dict exists $tree $name]}   { return "clock tree buffers and inverters" }
    if {[dict exists $macros $name]} { return macros }
    if {[dict exists $flops $name]} {
        if {[dict exists $sinks $name] && [lindex [dict get $sinks $name] 1] ne ""} { return "flops behind a clock gate" }
        return "free-running flops"
    }
    return "other logic"
}

# ------------------------------------------------------------------------------
# Activity of the workload
# ------------------------------------------------------------------------------

# The activity table gives the window's cycles, each clock gate's share of
# cycles passed, and each signal bit's toggles and share of time high.
set bits [dict create]
set gate_share [dict create]
set cycles 0
set window ""
set stream [open $::env(ACTIVITY_FILE)]
while {[gets $stream line] >= 0} {
    if {[string match "# window *" $line]} { set window [string range $line 9 end]; continue }
    if {[string match "#*" $line]} continue
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        bit       { dict set bits [lindex $fields 1] [lrange $fields 2 3] }
        gate      { dict set gate_share [lindex $fields 1] [lindex $fields 3] }
        cycles    { set cycles [lindex $fields 1] }
        period_ns -
        duration_ns {}
        default   { utl::error FLW 1205 "unparsed line of $::env(ACTIVITY_FILE): $line" }
    }
}
close $stream
if {$cycles <= 0 || ![dict size $bits] || ![dict size $gate_share]} {
    utl::error FLW 1206 "$::env(ACTIVITY_FILE) has no cycles, bits or clock gates"
}

# Register outputs, by the register's name in the RTL
set matched 0
set unmatched {}
dict for {name unused} $flops {
    if {[dict exists $gates $name]} continue
    regsub {\$_[A-Z0-9_]+_$} $name "" register
    if {![dict exists $bits $register]} {
        lappend unmatched $name
        continue
    }
    lassign [dict get $bits $register] toggles high
    set output [get_pins -of_objects [get_cells [escaped $name]] -filter "direction == output"]
    set_power_activity -pins $output -activity [expr {double($toggles) / $cycles}] -duty $high -clock clk
    incr matched
}

# Inputs other than the clocks
set inputs 0
foreach port [all_inputs -no_clocks] {
    set name [plain [get_full_name $port]]
    if {![dict exists $bits $name]} { utl::error FLW 1207 "input $name has no activity" }
    lassign [dict get $bits $name] toggles high
    set_power_activity -input_ports $port -activity [expr {double($toggles) / $cycles}] -duty $high -clock clk
    incr inputs
}

# A gated clock pulses in the share of cycles whose edge finds the gate open.
# Every clock pin below the gate is given that activity, because a clock pin
# otherwise takes its clock's whole activity.
set gated_pins [dict create]
dict for {name unused} $gates {
    if {![dict exists $gate_share $name]} { utl::error FLW 1208 "clock gate $name has no activity" }
    dict set gated_pins $name [list [escaped $name]/GCLK]
}
dict for {name item} [dict merge $tree $sinks $gates] {
    lassign $item pin gate
    if {$gate eq ""} continue
    dict lappend gated_pins $gate [escaped $name]/$pin
    if {[dict exists $tree $name]} {
        foreach output [get_pins -of_objects [get_cells [escaped $name]] -filter "direction == output"] {
            dict lappend gated_pins $gate [escaped [get_full_name $output]]
        }
    }
}
dict for {name pins} $gated_pins {
    set share [dict get $gate_share $name]
    set_power_activity -pins [get_pins $pins] -activity [expr {2.0 * $share}] -duty [expr {0.5 * $share}] \
        -clock clk
}

utl::info FLW 1209 [format "activity: %d registers from the workload, %d not found, %d inputs, %d clock gates" \
    $matched [llength $unmatched] $inputs [dict size $gates]]
set stream [open $work_dir/unmatched.txt w]
puts $stream [join $unmatched \n]
close $stream

# Spare flops have no RTL. Other registers missing from the RTL's activity
# would be estimated by propagation alone, so only a few may be.
set foreign [llength [lsearch -all -inline -not $unmatched spare_*]]
if {$foreign > 0.01 * [dict size $flops]} {
    utl::error FLW 1214 "$foreign registers are neither in the RTL's activity nor spares (unmatched.txt)"
}

# In a run without delays a net changes at most once a cycle, while the
# timer's propagation adds up the changes of a gate's inputs. Logic outputs
# over one transition a cycle are held to it, until none is left over.
set logic_outputs {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[class_of $name] ne "other logic"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend logic_outputs [escaped $name]/[[$iterm getMTerm] getName]
        }
    }
}
set logic_outputs [get_pins $logic_outputs]
lassign [get_property [get_ports clk] activity] clock_density
set limit [expr {0.5 * $clock_density}]
set held 0
for {set pass 0} {$pass < 8} {incr pass} {
    set over {}
    foreach pin $logic_outputs {
        lassign [get_property $pin activity] density duty
        if {$density > 1.0001 * $limit} { lappend over $pin $duty }
    }
    if {![llength $over]} break
    foreach {pin duty} $over {
        set_power_activity -pins $pin -activity 1.0 -duty $duty -clock clk
    }
    incr held [expr {[llength $over] / 2}]
}
if {[llength $over]} { utl::error FLW 1215 "logic activity still over one transition a cycle after $pass passes" }
utl::info FLW 1216 "activity: $held logic outputs held to one transition a cycle"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power -digits 4 > $work_dir/groups.txt
report_power -instances [get_cells *] -digits 5 > $work_dir/instances.txt

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# A cell takes its unit from its name where synthesis kept the RTL's path.
proc named_unit {name} {
    if {[regexp {^g_lane\[\d+\]\.u_lane\.u_update\.} $name]} { return "update units" }
    if {[regexp {^g_lane\[\d+\]\.u_lane\.} $name]} { return lanes }
    if {[regexp {^(u_param|u_solution)\.} $name]} { return "param and solution banks" }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
    if {[string match spare_* $name]} { return "spares and ties" }
    return ""
}

# Other cells take the unit of the nearest named cell that they feed, found
# backwards from all named cells at once. The tree, ties and what feeds only
# the outputs stand apart.
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $tree $name]} {
        dict set unit $name "clock tree"
    } elseif {[string match sg13g2_tie* [master_of $inst]]} {
        dict set unit $name "spares and ties"
    } elseif {[regexp {^sg13g2_(fill|decap|antenna)} [master_of $inst]]} {
        dict set unit $name "fill and antennas"
    } elseif {[set found [named_unit $name]] ne ""} {
        dict set unit $name $found
        lappend queue $inst
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set found [dict get $unit [plain [$inst getName]]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
            if {![$source isOutputSignal]} continue
            set driver [plain [[$source getInst] getName]]
            if {[dict exists $unit $driver]} continue
            dict set unit $driver $found
            lappend queue [$source getInst]
        }
    }
}

# ------------------------------------------------------------------------------
# Classes and table
# ------------------------------------------------------------------------------

set classes {"flops behind a clock gate" "free-running flops" "clock tree buffers and inverters" "clock gates"
             "other logic" macros}
set units {lanes "update units" u_vrf u_seq u_regs u_apb u_coef u_param_in u_sol_out "param and solution banks"
           "clock tree" "spares and ties" "fill and antennas"}
set columns {flops clock logic macros}
set column_of [dict create "flops behind a clock gate" flops "free-running flops" flops \
    "clock tree buffers and inverters" clock "clock gates" clock "other logic" logic macros macros]

proc add {array_name key value} {
    upvar 1 $array_name sums
    if {![info exists sums($key)]} { set sums($key) 0.0 }
    set sums($key) [expr {$sums($key) + $value}]
}

set counted 0.0
set stream [open $work_dir/instances.txt]
for {set skip 0} {$skip < 3} {incr skip} { gets $stream }
while {[gets $stream line] >= 0} {
    if {[llength $line] != 5} { utl::error FLW 1210 "unparsed line of the instance report: $line" }
    lassign $line internal switching leakage total name
    set name [plain $name]
    set class [class_of $name]
    set where [expr {[dict exists $unit $name] ? [dict get $unit $name] : "outputs and top"}]
    if {$where ni $units} { lappend units $where }
    foreach key {internal switching leakage total} { add by_class $class,$key [set $key] }
    add by_class $class,cells 1
    add by_unit $where,cells 1
    add by_unit $where,[dict get $column_of $class] $total
    add by_unit $where,total $total
    set counted [expr {$counted + $total}]
}
close $stream

# The instances must add up to the design's total.
set stream [open $work_dir/groups.txt]
set groups [read $stream]
close $stream
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $groups -> design_total]} {
    utl::error FLW 1211 "no total in the group report"
}
if {abs($counted - $design_total) > 0.002 * $design_total} {
    utl::error FLW 1212 [format "the instances add up to %.4f W, the design to %.4f W" $counted $design_total]
}

proc mw {watts} { format %.2f [expr {1000.0 * $watts}] }

set report [open $::env(REPORT_FILE) w]
puts $report "# Generated by flow/f_power.tcl from $::env(ODB_FILE)"
puts $report "stage      $stage"
puts $report "corner     $::env(POWER_CORNER), parasitics [expr {$::env(SPEF_FILE) ne "" ? "from $::env(SPEF_FILE)" : "estimated from placement"}]"
puts $report "activity   $window, $cycles clk cycles"
puts $report [format "registers  %d from the workload, %d not found (unmatched.txt), %d inputs, %d clock gates" \
    $matched [llength $unmatched] $inputs [dict size $gates]]
puts $report "logic      $held outputs held to one transition a cycle"
puts $report "total_mw   [mw $design_total]"
puts $report ""
puts $report [format "%-34s %7s %12s %12s %11s %9s %6s" class cells internal_mw switching_mw leakage_mw total_mw share]
foreach class $classes {
    foreach key {cells internal switching leakage total} { add by_class $class,$key 0.0 }
    puts $report [format "%-34s %7d %12s %12s %11s %9s %5.1f%%" $class [expr {int($by_class($class,cells))}] \
        [mw $by_class($class,internal)] [mw $by_class($class,switching)] [format %.3f [expr {1000.0 * $by_class($class,leakage)}]] \
        [mw $by_class($class,total)] [expr {100.0 * $by_class($class,total) / $design_total}]]
}
puts $report ""
puts $report [format "%-26s %7s %9s %9s %9s %10s %9s" unit cells flops_mw clock_mw logic_mw macros_mw total_mw]
foreach where $units {
    foreach key [concat cells total $columns] { add by_unit $where,$key 0.0 }
    if {$by_unit($where,cells) == 0} continue
    puts $report [format "%-26s %7d %9s %9s %9s %10s %9s" $where [expr {int($by_unit($where,cells))}] \
        [mw $by_unit($where,flops)] [mw $by_unit($where,clock)] [mw $by_unit($where,logic)] \
        [mw $by_unit($where,macros)] [mw $by_unit($where,total)]]
}
close $report
utl::info FLW 1213 "f-power: stage $stage, [mw $design_total] mW, table in $::env(REPORT_FILE)"
