# ==============================================================
# flow.sdc     Implementation constraints, test pins free
# ==============================================================

set sdc_mode flow
source constraints/bahia_cfar.sdc
