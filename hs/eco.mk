# ==============================================================
# eco.mk  Settings of the ECO of bahia_cfar-hs on the routed database
# ==============================================================

# Read by hs/hs.mk. Only the ECO stages depend on this file, so that a
# change here runs the ECO again and leaves the stages before it.

# The ECO rounds repair setup to 0.25 ns, for the 0.15 ns that sign-off
# must see at 7.143 ns.
HS_ECO_SETUP_MARGIN := 0.25

# Each round sizes the tree below the trunk again on its extraction
# (hs/balance.tcl): a cell whose registers' mean slow-corner arrival is
# more than the band from the clock's median moves one size, level by
# level from the top. On lp-1's final extraction these steps brought the
# leaves' spread from 0.549 to 0.401 ns (before the cells were routed
# again). The buffer behind a gate stops at sg13g2_buf_8: there, a
# larger one loaded the weak gate more than it gained (0.419 ns). The
# groups of one leaf that still arrive early with sg13g2_buf_1 get the
# delay cells below it; on lp-2's final extraction the leaves' spread
# then fell from 0.479 to 0.226 ns (before routing again).
export HS_ECO_DISTRIBUTION_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export HS_ECO_ELEMENT_CELLS      = sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export HS_ECO_LEAF_CELLS         = sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export HS_ECO_BALANCE_BAND       = 0.07
export HS_ECO_BALANCE_ROUNDS     = 4

# A clock gate farther than this (um, Manhattan) from the tree cell it
# drives is moved onto that cell. In hs-5's final database 925 of the
# 926 gates lay within 32 um of theirs, and the last 195 um away.
export HS_ECO_GATE_DISTANCE      = 60
