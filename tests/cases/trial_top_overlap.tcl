# Instances closer than the block is tall
# Expected: u_antenna0 overlaps u_antenna1
set pitch 100.0
