# ==============================================================
# capture.sdc  Scan capture mode constraints
# ==============================================================

set sdc_mode capture
source constraints/bahia_cfar.sdc
