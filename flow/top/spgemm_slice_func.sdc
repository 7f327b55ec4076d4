# ----------------------------------------------------------------------------
# spgemm_slice_func.sdc  Functional mode of the slice top
# ----------------------------------------------------------------------------
set sdc_mode func
source [file join [file dirname [info script]] spgemm_slice.sdc]
