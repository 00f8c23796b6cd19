set mode func
set core_period 1000
set ::tile_views 1
source [file join [file dirname [info script]] olr_tile.sdc]
