# ==============================================================
# func.sdc     Functional mode constraints
# ==============================================================

set sdc_mode func
source hs/constraints/bahia_cfar.sdc
