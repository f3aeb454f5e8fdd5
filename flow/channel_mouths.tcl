# ==============================================================================
# channel_mouths.tcl - partial blockages at the channel mouths
# ==============================================================================

# Nets between channels pass each pair of banks on the gcells beside its inner
# edge, and at the mouth's corners they meet the lane logic that placement
# packs beside the bank regions. In revision F that left 3 tracks of global
# route overflow at two corners of the west column. Partial blockages hold
# placement to a quarter of each corner, 30 um along the bank edge both ways
# and 30 um out from it. Soft ones, which keep only global placement out,
# cleared the overflow as well, but that layout missed setup at the
# parameter bank's read (run r25). Only set when CHANNEL_MOUTH_BLOCKAGES is 1.
if {![info exists ::env(CHANNEL_MOUTH_BLOCKAGES)] || !$::env(CHANNEL_MOUTH_BLOCKAGES)} return

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Corner box, out from the bank edge, and along it both ways from the corner
set mouth_width [expr {round(30.0 * $dbu)}]
set mouth_reach [expr {round(30.0 * $dbu)}]
set mouth_density 25.0

# Coefficient banks by column, bottom to top
set columns {west {} east {}}
foreach inst [$block getInsts] {
    if {![string match *256x64* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        dict lappend columns west [list [$box yMin] $inst]
    } elseif {[$box xMax] == [$core xMax]} {
        dict lappend columns east [list [$box yMin] $inst]
    }
}

set mouths 0
dict for {side banks} $columns {
    set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
    foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
        if {[$lower getOrient] ni {MX R180} || [$upper getOrient] ni {R0 MY}} continue
        set bottom [[$lower getBBox] yMax]
        set top    [[$upper getBBox] yMin]
        if {$side eq "west"} {
            set x0 [[$lower getBBox] xMax]
            set x1 [expr {$x0 + $mouth_width}]
        } else {
            set x1 [[$lower getBBox] xMin]
            set x0 [expr {$x1 - $mouth_width}]
        }
        foreach {y0 y1} [list [expr {$bottom - $mouth_reach}] [expr {$bottom + $mouth_reach}] \
                             [expr {$top - $mouth_reach}] [expr {$top + $mouth_reach}]] {
            set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
            $blockage setMaxDensity $mouth_density
        }
        incr mouths
    }
}
if {$mouths != 8} { utl::error FLW 951 "found $mouths channel mouths, expected 8" }
utl::info FLW 950 "partial blockages at the corners of $mouths channel mouths"
