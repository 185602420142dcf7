set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set y [expr {round(($reserved_track_offset + 1000 * $reserved_track_pitch) * $dbu)}]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M6] [$die xMin] [expr {$y - 16}] [$die xMax] [expr {$y + 16}] STRIPE
