# ==============================================================
# capture.sdc  Scan capture mode constraints
# ==============================================================

set sdc_mode capture
source hs/constraints/bahia_cfar.sdc
