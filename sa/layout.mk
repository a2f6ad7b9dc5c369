# ==============================================================
# layout.mk  Clock tree, routing and final settings of bahia_cfar-sa
# ==============================================================

# --------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------

# Built by lp/cts.tcl. The root presents at most 8 fF at the clock pin,
# the trunk carries strong buffers, and a clock gate or its clone keeps
# up to 56 sinks within 400 um, seven leaf buffers of eight. A trunk leg
# gets a repeater for every 1,200 um: lp-2's legs (346 to 1,009 um from
# the branch point) each had one at 1,000 um, a fourth stage that took
# the mean insertion from lp-1's 2.131 to 2.335 ns.
export LP_CLOCK_ROOT_CELL         = sg13g2_buf_8
export LP_CLOCK_TRUNK_CELL        = sg13g2_buf_16
export LP_CLOCK_TRUNK_SPACING     = 1200
export LP_CLOCK_DISTRIBUTION_CELL = sg13g2_buf_8
export LP_CLOCK_FREE_CELL         = sg13g2_buf_2
export LP_CLOCK_ELEMENT_CELL      = sg13g2_buf_8
export LP_CLOCK_LEAF_CELL         = sg13g2_buf_4
export LP_CLOCK_GATE_SINKS        = 56
export LP_CLOCK_GATE_DIAMETER     = 400
export LP_CLOCK_GATE_LEAVES       = 1

# The buffer behind each gate is sized for balance in these steps, on
# placement estimates. In lp-2 the ends of the range did harm on the
# routed wires: sg13g2_buf_1 on a 240 um net took 0.42 ns, and
# sg13g2_buf_16 loaded its gate to 0.43 ns, so the tree stage keeps to
# the middle sizes and the ECO balances on the extraction.
export LP_CLOCK_BALANCE_CELLS     = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export LP_CLOCK_BALANCE_STEP      = 0.03
export LP_CLOCK_BALANCE_ROUNDS    = 6

export HOLD_SLACK_MARGIN    = 0.05

# Setup is repaired to this margin from the tree on. The gates' enables
# lose the half nanosecond between the gate level and the registers, and
# setup must keep 0.40 ns at sign-off.
export LP_SETUP_MARGIN      = 0.5

# The ECO repairs hold on the extraction before its own wires and the
# antenna rounds. In route-3 the final extraction read 24 ps less hold
# than the ECO had repaired to, so the ECO keeps 30 ps more than that.
export ECO_HOLD_MARGIN      = 0.08

# --------------------------------------------------------------
# Global routing
# --------------------------------------------------------------

# Capacity held back per layer. Metal2 and Metal3 carry most pin
# access, so they are kept freer for the detailed router.
export GRT_ADJUST_METAL2 = 0.65
export GRT_ADJUST_METAL3 = 0.50
export GRT_ADJUST_UPPER  = 0.15

# Clock nets above the leaves
export CLOCK_MIN_LAYER   = Metal4

export ANTENNA_DIODE        = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30

# --------------------------------------------------------------
# Detailed routing and fill
# --------------------------------------------------------------

# Decap cells break rule M1.b, so rows are filled with plain fill cells
export ROW_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ROUTE_END_ITER = 64
