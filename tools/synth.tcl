# ==============================================================================
# synth.tcl - gatesyn synthesis of darbuka
# ==============================================================================
#
# gatesyn tools/synth.tcl FILE_LIST SDC OUTPUT_NETLIST

lassign $argv file_list sdc_file netlist
set root [pwd]
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first, since the first Liberty sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {256x64 256x48 256x32} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# Without the technology LEF the wire-load model of the Liberty is used, which
# more than doubles the area of a block this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Probe, hold and clock gate cells are unusable for mapping, and the scan flops
# are swapped in after the floorplan.
set barred {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# A netlist for a metal-only change maps its gates onto the spare cell types
# alone (SPARE_CELLS). Registers, ties and clock gates stay as they are.
if {[info exists ::env(SPARE_CELLS)] && [string trim $::env(SPARE_CELLS)] ne ""} {
    set kept {sg13g2_df* sg13g2_sdf* sg13g2_dl[hl]* sg13g2_*gcp_* sg13g2_tie* sg13g2_fill_* sg13g2_decap_*}
    foreach cell [get_lib_cells sg13g2_*] {
        set name [get_property $cell name]
        if {$name in $::env(SPARE_CELLS)} continue
        if {[llength [lmap pattern $kept { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        lappend barred $name
    }
}
set_dont_use [lsort -unique $barred]

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL keeps its own cell under its own name, so that the
# sign-off register check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources {}
set includes {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes -include [file join $root $folder]
        continue
    }
    lappend sources [file join $root $line]
}
close $channel

read_rtl -top darbuka -parameter LANES=16 {*}$includes {*}$sources
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

# ------------------------------------------------------------------------------
# Collection path
# ------------------------------------------------------------------------------

# The fraction bits below the narrowing are read by nothing yet, and a later
# rounding stage needs all 24 bits from the lane result registers through the
# collection bus into the VRF input register.
foreach pattern $::env(KEEP_REGISTERS) {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} { error "no register matches $pattern" }
    set_dont_touch $found
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize
report_results
write_netlist $netlist
