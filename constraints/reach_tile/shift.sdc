# ==========================================================================
# shift.sdc   reach_tile scan shift mode
# ==========================================================================

set clock_period 10000.0
set scan_enable  1
source constraints/reach_tile/common.sdc
