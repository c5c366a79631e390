# ==========================================================================
# bist.sdc   reach_tile memory BIST mode
# ==========================================================================
# The tile sees BIST only through its registered bist_* inputs, so the mode
# has the functional clock and scan_en held low.

set clock_period 740.0
set scan_enable  0
source constraints/reach_tile/common.sdc
