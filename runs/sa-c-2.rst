.. ==============================================================
.. sa-c-2.rst  C stepping ECO on sa-3, stopped in the crossing route
.. ==============================================================

=====================================================================
sa-c-2: C stepping ECO on sa-3, stopped in the crossing route pass
=====================================================================

sa-c-2 runs the C stepping's ECO (sa_c/eco_c.tcl, unchanged) on sa-3's
final database (runs/sa-3.rst), with ``make sa-c-final`` in the working
copy. The rewiring and its checks passed. In every lane the strict
compare's bit-0 term is again one a22oi, in cones of 178 to 182 gates,
and each lane's rewired cone gave the strict compare in all 3,072
cases. The decodes, clears, next states and read selects matched the C
equations. The ECO used 76 spare cells, and 2.24% of the cell area is
left as spares. The local route pass closed in two rounds (0 markers,
0 antenna nets).

The crossing route pass, with the global-route adjustments of run
sa-c-1, stopped after three rounds with two Metal2 shorts against a
clock net that the ECO must not move, and one antenna net:

.. code-block:: text

   violation type: Short
     srcs: net:clk_core_lane2_leaf_2044_net net:eco_c_status_write_13
     bbox = (657.5000, 567.4850) - (657.7000, 567.9400) on Layer Metal2
   round 2: released 0 nets for the next round
   [ERROR FLW-0102] route of the rewired nets: 2 markers, 1 antenna nets

Round 1 left 32 markers and released 16 held signal nets. Round 2 left
two, on the one held clock net, and released nothing, so round 3 could
not do better. The C stepping is not laid out on the corrected
derivative. The next attempt has to keep that repeater's pins clear of
the clock wire, for example with another spare cell.
