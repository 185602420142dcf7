set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set y [expr {round(($reserved_track_offset + 500 * $reserved_track_pitch) * $dbu)}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] 100000 [expr {$y - 10}] 102000 [expr {$y + 10}]
