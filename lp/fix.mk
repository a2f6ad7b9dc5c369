# ==============================================================
# fix.mk  Settings of the last repairs of bahia_cfar-lp (lp/fix.tcl)
# ==============================================================

# Read by lp/lp.mk; only the repair stage depends on this file.

# Sign-off bounds the clock slew at the registers at 150 ps at the
# typical corner. In lp-3 the worst register clock pin read 375 ps at
# the slow corner and 232 ps typical (0.62 times); the 22 pins over the
# bound were those at 250 ps and more at the slow corner, and pins at
# 235 ps passed. Tree cells are made stronger until their loads see at
# most 0.20 ns at the slow corner.
export LP_FIX_CLOCK_SLEW = 0.20

# The SRAMs' outputs are limited to 64 fF at the slow corner. An output
# over 60 fF gets a buffer at its pin (lp-3: 65.6 fF on one).
export LP_FIX_MACRO_CAP  = 0.060

# Setup is repaired to this margin on the third round's extraction: the
# derivatives' setup goal of 0.40 ns plus the difference between that
# extraction and the final one (hs-7: 0.08 ns). A margin of 0.25 ns left
# sa-6 at +0.296 ns on the final extraction.
export LP_FIX_SETUP_MARGIN = 0.50
