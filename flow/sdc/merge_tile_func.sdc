# ----------------------------------------------------------------------------
# merge_tile_func.sdc  Functional mode of the tile
# ----------------------------------------------------------------------------
set sdc_mode func
source [file join [file dirname [info script]] merge_tile.sdc]
