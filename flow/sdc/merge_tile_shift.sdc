# ----------------------------------------------------------------------------
# merge_tile_shift.sdc  Scan shift mode of the tile
# ----------------------------------------------------------------------------
set sdc_mode shift
source [file join [file dirname [info script]] merge_tile.sdc]
