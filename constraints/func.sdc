# ==============================================================
# func.sdc     Functional mode constraints
# ==============================================================

set sdc_mode func
source constraints/bahia_cfar.sdc
