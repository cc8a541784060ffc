# ASAP7 corner libraries

# Return the standard-cell and register-file Liberty files of one corner
# The fakeregfile macros have a typical view only, which serves every corner
# and which the SDC derates.
proc corner_libraries {corner} {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libraries $folder/asap7sc7p5t_[format $group $flavour $corner]
    }
  }
  lappend libraries $folder/fakeregfile_32x46.lib $folder/fakeregfile_64x64.lib
  foreach library $libraries {
    if {![file exists $library]} {
      error "missing library $library"
    }
  }
  return $libraries
}
