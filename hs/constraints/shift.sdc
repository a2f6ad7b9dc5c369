# ==============================================================
# shift.sdc    Scan shift mode constraints
# ==============================================================

set sdc_mode shift
source hs/constraints/bahia_cfar.sdc
