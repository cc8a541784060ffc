# Register file built four times
# Expected: the register file takes
set block [ord::get_db_block]
set originals {}
foreach inst [$block getInsts] {
  if {[string match u_farrow/u_history/* [$inst getName]]} {
    lappend originals $inst
  }
}
foreach copy {1 2 3} {
  foreach inst $originals {
    odb::dbInst_create $block [$inst getMaster] "u_farrow/u_history/copy${copy}_[$inst getId]"
  }
}
