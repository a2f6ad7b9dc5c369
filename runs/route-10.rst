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
the clean-clone rebuild:

.. code-block:: text

   @ROUTE9_REPORT@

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

.. code-block:: text

   @ROUTE10_REPORT@

Sign-off
========

@SIGNOFF@

Not run or left out: the kit's extra DRC rules, DRC and LVS inside the
SRAMs, and glitch power, as in route-9. The strict deck ran on A's and
B's GDS only; the derivatives were not checked with it.
