# ==============================================================
# fix.mk  Settings of the last repairs of bahia_cfar-hs (hs/fix.tcl)
# ==============================================================

# Read by hs/hs.mk; only the repair stage depends on this file.

# Sign-off bounds the clock slew at the registers at 150 ps at the
# typical corner. In lp-3 the worst register clock pin read 375 ps at
# the slow corner and 232 ps typical (0.62 times); the 22 pins over the
# bound were those at 250 ps and more at the slow corner, and pins at
# 235 ps passed. Tree cells are made stronger until their loads see at
# most 0.20 ns at the slow corner.
export HS_FIX_CLOCK_SLEW = 0.20

# The SRAMs' outputs are limited to 64 fF at the slow corner. An output
# over 60 fF gets a buffer at its pin (lp-3: 65.6 fF on one).
export HS_FIX_MACRO_CAP  = 0.060

# SRAM inputs are held below their slew limit with room for sign-off's
# own extraction, which read hs-2's envelope_table A_DIN[6] at 0.603 ns
# (limit 0.595 ns at the slow corner)
export HS_FIX_MACRO_SLEW = 0.50

# Setup is repaired to the ECO rounds' margin on the third round's
# extraction, for the 0.15 ns that sign-off must see at 7.143 ns
export HS_FIX_SETUP_MARGIN = 0.25
