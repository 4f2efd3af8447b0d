# Timing-driven placement repairs slew and load alone, so setup is repaired here, ahead of the clock
# tree, and the placed design is judged after it. The stock step leaves the cell bars unset.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
utl::report [format "place repair: worst setup slack %.1f ps before" [sta::worst_slack -max]]
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
utl::report [format "place repair: worst setup slack %.1f ps after" [sta::worst_slack -max]]
