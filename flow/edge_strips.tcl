# ==============================================================================
# edge_strips.tcl - whole routing capacity in the die edge strips
# ==============================================================================

# The strips between the die edge and the core hold no cells, so Metal2 and
# Metal4 keep their whole capacity there when EDGE_STRIP_CAPACITY is 1, and
# the rows keep the adjustments of fastroute.tcl. In revision F the west
# strip carries the bank write data from channel to channel past each pair of
# banks, and with the rows' adjustment it overflowed by one track on 34
# gcells. Region adjustments are not kept in the database, so this runs
# ahead of every global route.
if {![info exists ::env(EDGE_STRIP_CAPACITY)] || !$::env(EDGE_STRIP_CAPACITY)} return

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set rows  [lmap value [list [$core xMin] [$die yMin] [$core xMax] [$die yMax]] { expr {$value / double($dbu)} }]

foreach {layer adjustment} {Metal2 0.65 Metal4 0.15} {
    set_global_routing_layer_adjustment $layer 0.0
    set_global_routing_region_adjustment $rows -layer $layer -adjustment $adjustment
}
