# ==============================================================
# shift.sdc    Scan shift mode constraints
# ==============================================================

set sdc_mode shift
source constraints/bahia_cfar.sdc
