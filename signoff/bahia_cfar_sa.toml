# ==============================================================
# bahia_cfar_sa.toml  Sign-off configuration of bahia_cfar-sa
# ==============================================================

include  = "signoff/bahia_cfar_sa.limits.toml"
name     = "bahia_cfar-sa"
design   = "build/stepping_b/design.json"

# About 100,000 cells and 140,000 fill cells on a 3.9 mm2 die
patience = 4

# B's patched tree in the compact outline, laid out in its own folder
[vars]
build = "build/sa/flow"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# The extra rules take over an hour a part on this die, and a release of
# over 10,000 cells leaves them out as well
[decks]
extra_rules = false

# Kit macros
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cap_n"]
modes  = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a two-stage synchronizer"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# Hand-off views of make sa-views
[[rebuilt]]
committed = "views/sa/*.lef"
built     = "build/views_sa/*.lef"

[[rebuilt]]
committed = "views/sa/*.lib"
built     = "build/views_sa/*.lib"

[[rebuilt]]
committed = "views/sa/*.sdc"
built     = "build/views_sa/*.sdc"

# --------------------------------------------------------------
# Compact derivative's targets
# --------------------------------------------------------------

# The low-power derivative's timing and clock targets at 120 MHz: setup
# 0.40 ns, hold 30 ps at the fast corner in every mode, clk_core skew
# at most 0.40 ns
[[goal]]
figure = "setup_slack_ns"
min    = 0.40

[[goal]]
figure = "clock_skew_ns"
max    = 0.40

[[goal]]
figure = "hold_slack_ns"
min    = 0.030

# Power of the low-power derivative (72.9 mW) in the same workload run
# and corner
[[goal]]
figure = "power_mw"
max    = 73

# Standard-cell area at most the low-power derivative's (release 1.1)
[[goal]]
figure = "cell_area_um2"
max    = 1914210
