# Macro turned by 90 degrees
# Expected: tap_ram\[2\].u_ram/u_macro is turned R90
set macro [[ord::get_db_block] findInst {tap_ram\[2\].u_ram/u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
