# Drop limit of 0.2% of the supply
# Expected: over the limit of 0.20%
set limit 0.2
