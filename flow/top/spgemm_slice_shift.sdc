# ----------------------------------------------------------------------------
# spgemm_slice_shift.sdc  Scan shift mode of the slice top
# ----------------------------------------------------------------------------
set sdc_mode shift
source [file join [file dirname [info script]] spgemm_slice.sdc]
