# ==============================================================
# bahia_cfar_hs.toml  Sign-off configuration of bahia_cfar-hs
# ==============================================================

include  = "signoff/bahia_cfar_hs.limits.toml"
name     = "bahia_cfar-hs"
design   = "$hs/design.json"

# About 100,000 cells and 180,000 fill cells on a 5 mm2 die
patience = 4

# B's patched tree with the speed grade's patches, in A's outline, laid
# out anew in its own folder
[vars]
hs    = "build/hs"
build = "build/hs/flow"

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
sdc  = ["hs/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["hs/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["hs/constraints/capture.sdc"]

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

# Hand-off views of make hs-views
[[rebuilt]]
committed = "views/hs/*.lef"
built     = "build/views_hs/*.lef"

[[rebuilt]]
committed = "views/hs/*.lib"
built     = "build/views_hs/*.lib"

[[rebuilt]]
committed = "views/hs/*.sdc"
built     = "build/views_hs/*.sdc"

# --------------------------------------------------------------
# Speed grade's targets
# --------------------------------------------------------------

# Setup and recovery keep 0.15 ns at 140 MHz. The clock tree keeps the
# derivative's targets: clk_core skew, and hold of at least 30 ps at the
# fast corner in every mode.
[[goal]]
figure = "setup_slack_ns"
min    = 0.15

[[goal]]
figure = "clock_skew_ns"
max    = 0.40

[[goal]]
figure = "hold_slack_ns"
min    = 0.030

# Power in the workload run at the typical corner, below A's 105.4 mW at
# 120 MHz
[[goal]]
figure = "power_mw"
max    = 100
