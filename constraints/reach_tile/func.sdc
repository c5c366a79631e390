# ==========================================================================
# func.sdc   reach_tile functional mode
# ==========================================================================

set clock_period 740.0
set scan_enable  0
source constraints/reach_tile/common.sdc
