# ----------------------------------------------------------------------
# top_view_blocked_m8.tcl     Top abstract with M8 blocked over the die
# ----------------------------------------------------------------------
odb::dbBox_create $master [[ord::get_db_tech] findLayer M8] 0 0 [$master getWidth] [$master getHeight]
