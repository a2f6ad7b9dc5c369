.. ==============================================================
.. route-10.rst  A with a diode at every SRAM pin
.. ==============================================================

=====================================================================
route-10: A with a diode at every SRAM pin
=====================================================================

route-10 lays out A from synthesis with the SRAM pin diodes of
flow/diodes.tcl. It ran in the working copy with ``make final gds views
picture-layout`` at the pinned thread counts (6 for the placement and
tree stages, 12 for routing), on commit 03cf49f's RTL, constraints and
settings. The stages up to the tree are those of route-9: the databases
of synthesis to the tree stage equal, byte for byte, those of a rebuild
of commit 03cf49f made beside it in a clean clone, whose final database
equals route-9's (db89ae9c...).

Cause
=====

The SRAM abstracts give check_antennas neither the gates behind an SRAM
input nor the wire inside the macro, so the router's antenna check and
sign-off's pass nets into an SRAM that break the rule in the GDS. The
kit's antenna deck passes most of them too, because it counts a driver
or diode that only a higher metal joins. A stricter copy of that deck
(``make antenna-strict``, antenna.mk), which counts a layer's metal as
zero only for a gate that a diode or driver joins at that layer and
reads the SRAM layouts in the merged GDS, was run on route-9's GDS from
the clean-clone rebuild. Each net shows as two gate polygons, one line
each below, with the instance that holds the gate (found by location in
the final database). All eight nets end at gates inside three SRAMs:

.. code-block:: text

   antenna: gates over 200          16
   antenna: gates over 220          12
   FAIL Ant.b_Metal3            254.2  (2486.1,1393.425)  lane[1].u_lane.bank[0].u_sram.u_macro
   FAIL Ant.b_Metal3            232.8  (2462.13,188.34)   lane[3].u_lane.bank[0].u_sram.u_macro
   FAIL Ant.b_Metal3            231.2  (2917.44,1380.79)  lane[1].u_lane.bank[1].u_sram.u_macro
   FAIL Ant.b_Metal3            223.4  (2435.1,188.34)    lane[3].u_lane.bank[0].u_sram.u_macro
   FAIL Ant.b_Metal3            222.6  (2432.55,188.34)   lane[3].u_lane.bank[0].u_sram.u_macro
   FAIL Ant.b_Metal3            220.9  (2459.07,192.575)  lane[3].u_lane.bank[0].u_sram.u_macro
   STANDS Ant.b_Metal4          208.1  (2928.66,1393.425) lane[1].u_lane.bank[1].u_sram.u_macro
   STANDS Ant.b_Metal3          203.6  (2486.1,188.34)    lane[3].u_lane.bank[0].u_sram.u_macro
   ANTENNA CHECK FAILED

Fix
===

The global-route stage gives every SRAM input, and every gate that an
SRAM output drives, an sg13g2_antennanp after its repairs and before
the last global route, placed at the pin and moved out of the halo, so
that detailed placement puts it among the registers at the pins. A pin
whose net already has a diode within 150 um gets none. Placing them
after the tree stage keeps the 2,273 hold buffers of that stage from
parting a diode from its pin; a first try that placed them at the end of
placement repair left diodes on the driver side of hold buffers and
gave many pins a second diode at global route, and was stopped at
detailed routing. The ECO stage calls the same procedure for pins that
its own repairs and buffers move to new nets.

.. code-block:: text

   grt: 1684 diodes at SRAM pins
   eco: envelope_table.u_macro/A_DOUT[4] drives 64.5 fF, buffered at its pin
   eco: 1 diodes at SRAM pins

At global route 1,540 went to SRAM inputs, 30 to 110 um from their pin
once legalized (the halo on the pin edge is 40 um), and 144 beside
gates that an SRAM output drives. The ECO added one beside the buffer
that it put on an SRAM output.

Flow
====

The table compares the flow's own reports of route-10 and of the
clean-clone rebuild of route-9.

.. table:: Flow figures of route-10 and route-9

   ================================  ==============  ==============
   Figure                            route-10        route-9
   ================================  ==============  ==============
   Cell area at global route         2,144,389 um2   2,135,168 um2
   Utilization at global route       60.5%           60.4%
   Global route overflow             0               0
   Antenna nets after routing        16              17
   Antenna rounds, antenna stage     2               2
   Antenna rounds, ECO               1               2
   Hold buffers in the ECO           1,184           1,179
   Router markers, antenna nets      0, 0            0, 0
   clk_core setup, final stage       +0.295 ns       +0.382 ns
   Hold, final stage                 +0.056 ns       +0.065 ns
   ================================  ==============  ==============

Strict antenna check
====================

``make antenna-strict`` on route-10's GDS passes. No SRAM gate is over
the ratio. The one net over 200 ends at a scan flop's input, which the
router's check passes with the same rule, and it stands within the
allowance of 220:

.. code-block:: text

   antenna: gates over 200          2
   antenna: gates over 220          0
   antenna: markers of other rules 0
   STANDS Ant.b_Metal3          200.2  (1427.95,522.23)   lane[2].u_lane.u_detector_fifo.word[12].data[9]_reg
   ANTENNA CHECK PASSED

Sign-off
========

The steps of ``make signoff`` after its prerequisites ran one by one:
``signoff run signoff/bahia_cfar.toml -j 8 --record``, then the scan
flush, reset check, floorplan check, path report, clock report and the
views' failing cases, all of which pass. The strict antenna check ran
apart, as above. Sign-off ends in SIGNOFF OPEN with 29 checks passed and
only the size check open.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 146 s
   PASS  electrical   28 of 28 items passed, 419 s
   SIGNOFF OPEN bahia_cfar (not signed off): 29 passed; open: size;
   not applicable: frozen, levels, faults, record

.. table:: Sign-off figures of route-10 and route-9

   ==================================  ====================  ====================
   Figure                              route-10              route-9
   ==================================  ====================  ====================
   clk_core setup, slow corner         +0.295 ns             +0.382 ns
   Hold, fast corner                   +0.056 ns             +0.065 ns
   Removal, fast corner, test modes    +0.152 ns             +0.150 ns
   clk_core skew, slow (sign-off)      0.771 ns              0.769 ns
   Power, workload run, typical        107.3 mW              107.2 mW
   Static IR drop                      0.154%                0.154%
   Coverage, lines and branches        99.26% and 98.11%     99.26% and 98.11%
   Mutants caught                      90% and 95%           90% and 95%
   Utilization, routed                 61.0%                 60.8%
   DRC, LVS                            clean, 11 of 11       clean, 11 of 11
   ==================================  ====================  ====================

The worst setup path moved from the ingress copy clock gate to lane 3's
detector FIFO read pointer (read_pointer[0] to read_pointer[3], +0.295
ns), after the diodes changed the legalization and repairs from the
global-route stage on. The SRAM read
paths keep +0.614 ns or more, and the reserves are 3.411 and 3.227 ns.

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16570      2.887      3.697      3.331      0.810      170      0.111
   clk_core  fast     16570      1.147      1.485      1.340      0.338      170      0.058

Rebuild
=======

``make final`` at commit 8d276e5 on another machine, from an empty build
folder, gave a final database with the same final-stage figures
(setup +0.295 ns, hold +0.056 ns, recovery +3.131 ns), 16 antenna
nets after routing as above, and views that equal the committed ones
byte for byte (6 of 6), with the same layout and clock pictures. The
first build kept no checksum of its final database, so the rebuild's
stands for route-10:

.. code-block:: text

   6_final.odb  ffe44d985098b5f0abefbe5ee210892d21667ddea9c1b923a8978cecf1dfc82a
   6_final.gds  f45c6d504764072c19cf3a5e94e8bf5f9cc5d927e019294b90b009d50a031da3

B's ECO eco-b-7 (runs/eco-b-7.rst) starts from it.

Not run or left out: the kit's extra DRC rules, DRC and LVS inside the
SRAMs, and glitch power, as in route-9. The strict deck ran on A's and
B's GDS only; the derivatives were not checked with it.
