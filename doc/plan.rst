.. ==============================================================
.. plan.rst  Bahia-CFAR block specification and plan
.. ==============================================================

==========================================
Bahia-CFAR block specification and plan
==========================================

1. Design
=========

Bahia-CFAR is the detection block of a four-channel coded-pulse lidar
receiver. Each channel fires a 31-chip pseudo-random code, and the
correlator ahead of the block sends 16-bit magnitudes of 512 range bins
per shot, one bin of every channel per beat, on a 64-bit AXI4-Stream.
The block finds targets in each channel with an ordered-statistic CFAR
(OS-CFAR) on a sliding sorted window. For up to two strong targets per
channel and shot it subtracts the code's sidelobe envelope from a copy
of the shot, clamped at zero, and searches the cleaned residual again.
Detections, one end-of-shot word per channel and shot, and replies to
configuration reads leave on a 32-bit AXI4-Stream. A 137-bit waveform
bus of the capture block passes through the die on its own clock.

The block is one flat level, ``bahia_cfar``, in IHP SG13G2, with about
33,000 standard cells and nine SRAM macros. The A stepping tapes out
first. The B stepping is a metal-only change of A that uses spare cells
which A already contains (section 11).

What is seen at the ports, the word formats, the command set and the
exact detection arithmetic are given in the Bahia-CFAR interface
specification. This document gives the architecture, the budgets and
the physical plan.

2. Function
===========

2.1 Lanes
---------

Each channel has its own lane. A lane holds two residual banks
(two-port 512 x 16 SRAMs used in turn), a detector engine on the input
stream, a masker with its own re-run engine, a 16-word detector FIFO, an
8-word masker FIFO and one shot context for each bank. The shot context
holds the per-channel registers sampled at the shot's first beat, the
shot number and length, the two kept targets, the bins of the first and
last strong candidates, the strong count and the detection count, and
the error flags, so two shots in one lane never share state.

2.2 Detector
------------

The detector judges one CUT per cycle. Its window holds ``REF_CELLS``
lagging and ``REF_CELLS`` leading reference cells around two guard
cells on each side. Each step inserts the bin that enters the leading
side and the bin that moves from the guard into the lagging side, and
drops the leading cell that becomes a guard cell and the oldest lagging
cell. Every entry keeps its value and its rank. Whether each insert
sorts below an entry and whether each dropped cell ranks below it are
decided a cycle ahead in a compare stage, against the window as the
previous step leaves it. The entry then adds the four decisions to its
rank in one cycle, so the recurrence is a small adder. Rank selection,
the 16 x 8 threshold multiply and the compare are pipelined after it.

Cells beyond either end of a shot enter the window as full scale, so
they sort above every real cell. The rank is scaled down to the number
of real reference cells at the shot's edges, so the first and last CUTs
are judged on their real cells alone. After a shot's last bin the
ingress sends ``REF_CELLS`` + 2 flush steps, which judge the last CUTs.

2.3 Masker
----------

When the detector has judged the shot's last CUT and the shot's
envelope copy is in, the masker works on that shot's bank while the
next shot fills the other bank. Pass 1 takes the larger kept target.
Each pass reads the residual at its target and then reads, scales,
subtracts and writes the 63 bins within 31 bins of the target, one per
cycle. The re-run engine then judges again every CUT whose window
touched a changed bin. The second pass starts after the first re-run
has ended, so it sees the first pass's writes. The end-of-shot word
follows the last re-run.

The kept targets are chosen so that a sidelobe never takes a mask pass
from a real target. Candidates form groups, each starting more than 31
bins after the previous group's first candidate. The strong count counts
the groups, and each group offers its largest candidate, so the passes
go to the two largest groups that the count reports. Two such targets
can lie within 31 bins of each other, and pass 1 can then mask the
second one below the strong threshold. Pass 2 then takes as a
replacement target the shot's first candidate, or else its last, when
that candidate lies more than 31 bins from pass 1's target, and is
skipped when neither does, which happens only when every candidate lies
within reach of pass 1. The number of passes for each strong count is
given in the interface specification, section 6.4.

The masker loads the bins of the shot's first and last candidates from
the shot context with the targets in PREPARE. In pass 1's SETUP it
registers the replacement bin and whether that bin lies beyond pass 1's
reach. When pass 2 reads a residual below the threshold at the second
target and a replacement lies beyond the reach, the sequencer returns
to SETUP for the replacement pass instead of going to FINISH.

2.4 Ingress and egress
----------------------

The ingress parses the stream, sequences shots, holds the per-channel
registers and the envelope table, copies each lane's envelope from the
table at every shot end, keeps 16 credits for each lane's detector
FIFO, and holds ``s_axis_tready`` low where the interface specification
says. The egress merges the four lanes and the reply FIFO in round
robin. Lanes whose word belongs to a shot that has ended go first.

The units are listed below with their estimates. The measured figures
are in section 10.

.. table:: Units

   ======================  ===================================================  ===========
   Unit                    Function                                             Estimate
   ======================  ===================================================  ===========
   ``cfar_ingress``        Parser, registers, table access, copy, credits       2,500 cells
   ``cfar_egress``         Reply FIFO, merge, output slice                      with ingress
   ``cfar_lane`` (x4)      Banks, detector, masker, FIFOs, shot contexts        7,000 cells
   ``cfar_engine`` (x8)    Sorted window, rank select, multiply, compare        2,800 cells
   ``cfar_window``         2 x ``REF_CELLS`` entries, two inserts, two drops    in engine
   ``cfar_masker`` (x4)    Envelope copy, scale-subtract-clamp, sequencing      1,200 cells
   ``cap_passthrough``     Two clk_cap stages of 137 bits                       300 cells
   wrappers                SRAMs, ``clock_gate``, ``reset_sync``                \-
   ======================  ===================================================  ===========

3. Shot timing
==============

3.1 Rate
--------

A shot of 512 bins takes 512 beats and ``REF_CELLS`` + 2 flush steps,
so a source that sends shots back to back gets one shot per 522 cycles
at ``REF_CELLS`` = 8 (520 at 6 and 526 at 12). The required rate is one
shot per channel every 1,024 cycles. The margin holds while the egress
carries fewer than about 500 words per shot, since it sends one word per
cycle and the credits then never run out. A shot without detections
runs at one beat per cycle because the credit loop (beat, lane entry,
window compare and update, rank select, multiply, compare and credit
return, with one more register each way for the east lanes) is shorter
than the 16 credits.

3.2 Latency
-----------

The latency budget is derived below for the worst lane, with the egress
always ready. It counts from the later of the shot's last beat and the
departure of the previous shot's last end-of-shot word, since the beat
that ends a shot waits for that word (section 3.3). For shots at the
required rate whose words the egress can carry, the previous shot's
words have left by the last beat, and the count starts there. A source
faster than the required rate after a heavy shot makes the beat wait
in the input slice, and the wait adds to the time from its transfer.
``W`` is ``REF_CELLS`` + 33, the half width of a re-run.

.. table:: Latency budget at REF_CELLS = 8

   =====================================================  ======  =======
   Step                                                   Cycles  Ends at
   =====================================================  ======  =======
   Detector tail, last 10 CUTs, pipeline, east stage      21      21
   Envelope copy, 32 entries per lane, lanes in turn      131     131
   Mask pass 1, residual read, 63 bins and pipeline       70      201
   Re-run 1, 2W + 1 CUTs and 2(``REF_CELLS`` + 2) cells   112     313
   Read of the second kept target, when pass 2 moves      4       317
   Mask pass 2                                            69      386
   Re-run 2                                               112     498
   =====================================================  ======  =======

The masker is therefore free about 498 cycles after the last beat,
before the next full shot's last beat at 522 or later. At
``REF_CELLS`` = 12 it is free after about 530 cycles, a few cycles
after the next shot's last beat at 526, so in this worst case that beat
can wait for the end-of-shot word (section 3.3). When every
re-run CUT is a detection, at most 4 x (16 queued + 20
tail + 2(2W + 1) re-run + 1 end of shot) = 812 words follow the last
beat (892 at ``REF_CELLS`` = 12). The egress serves that shot's words
ahead of replies and of newer shots, so the last one leaves by about
cycle 830 (910 at ``REF_CELLS`` = 12), inside the limit of 1,000 cycles.

3.3 Flow control
----------------

A detector FIFO never overflows because the ingress holds one credit
for each of its words, whatever the loop latency. The masker FIFO
stalls the re-run engine when full. The beat that ends shot ``s+1``
waits until every lane has passed shot ``s``'s end-of-shot word from
its masker FIFO on toward the egress, so a lane never holds more than
two shots and the shot number's bit 0 tells their words apart. The
word may still wait there while ``m_axis_tready`` is low, and with the
egress stopped the port then takes that beat and beats of shot
``s+2``.

4. Clocks and modes
===================

The block has two clocks and three modes. Both clock ports carry the
tester clock in the test modes.

.. table:: Clocks by mode

   =========  ===========  =============  ==================  ==================
   Mode       ``scan_en``  ``test_mode``  ``clk_core``        ``clk_cap``
   =========  ===========  =============  ==================  ==================
   func       0            0              8.333 ns (120 MHz)  10.0 ns (100 MHz)
   shift      1            1              40 ns (25 MHz)      40 ns (25 MHz)
   capture    0            1              40 ns (25 MHz)      40 ns (25 MHz)
   =========  ===========  =============  ==================  ==================

Uncertainty is 250 ps for setup and 50 ps for hold on clk_core, and
300 ps and 50 ps on clk_cap. Setup is signed off at the slow corner
(1.08 V, 125 C) and hold at the slow and fast corners, with 5% on-chip
variation. clk_cap is asynchronous to clk_core, and no functional path
joins them, since the pass-through lies wholly in the clk_cap domain.

Clock gates are the wrapper ``clock_gate`` around sg13g2_slgcp_1, with
``scan_en`` as the test enable. They gate the envelope copies, the
per-channel registers, the FIFO storage and each engine while it is
idle.

Every SRAM output is registered at the macro's pins with no logic in
front of the register. The 512 x 16 read access is 6.42 ns at the slow
corner (datasheet), about 6.75 ns with real slew, load and 5% OCV, which
leaves about 0.9 ns of the period for wire, setup and uncertainty. The
registers that drive the SRAM pins sit in the wrappers, next to the
macros.

5. Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. In test mode the synchronizer is bypassed,
so the tester drives the reset directly.

A reset must be held low for at least four cycles of its own clock, with
the clock running. One cycle lets the asynchronous clear act and the
synchronous clear of the SRAM pin registers take effect, and the others
cover a slow clock edge near the falling reset. The release then takes
the two synchronizer stages. The core reset reaches about 15,000
registers, so it passes one more stage for the hub and one for each
lane. Each release path then stays inside its region, and every region
leaves reset on the same edge, three cycles after ``rst_core_n`` rises.

- ``rst_core_n`` alone clears the core domain, every FIFO and credit, the
  registers and the shot counter, and drops the words that had not left.
  The pass-through keeps running. The envelope table is undefined
  afterwards and must be written again.
- ``rst_cap_n`` alone clears the pass-through's valid bits. The core keeps
  running, and no core port changes.
- Both together act as each one alone, with no order between them.

No SRAM input register has an asynchronous reset, so a reset edge close
to a clock edge cannot move the address of a write in flight. The
enables are cleared synchronously.

6. Floorplan
============

6.1 Outline
-----------

The outline is set by 52% utilization (cells and macros over the core)
and a 2:1 aspect ratio. The plan's first estimate was 0.736 mm2 of
macros, about 0.97 mm2 of standard cells after the clock tree and
repair, and about 0.03 mm2 of spare cells, so a core of about 3.32 mm2,
or 2,575 x 1,288 um. The first synthesis replaced the estimate. The
floorplan stage takes the synthesized cell area, adds the growth of scan
replacement and the spare groups, and sizes the core at 52% with the
macros. At ``REF_CELLS`` = 6 this gave a core of 3,084.48 x 1,542.24 um
inside a die of 3,124.80 x 1,587.60 um (4,960,932 um2, section 10). The
outline is frozen with the RTL (section 12), so the floorplan stage now
takes that core as given (``CORE_SIZE``) and the utilization follows
from the netlist, 52.5% at the current RTL.

6.2 Macros
----------

The SRAMs stand in two rows along the north and south core edges, four
in each row, with their pin edges facing the logic band in the middle.
The north row is in orientation R0 and the south row in MX. Lanes 0 and
1 use the north row and lanes 2 and 3 the south row. Each lane's two
banks sit side by side, lanes 0 and 2 at the west end and lanes 1 and 3
at the east end. The envelope table sits at the west edge beside the
ingress pins. Halos are 40 um on an SRAM's pin edge and 20 um on its
other edges.

6.3 Pass-through corridor
-------------------------

The space between the west and east macro pairs in each row is the
pass-through corridor. It is at least 300 um wide, centred on the die,
and holds no macro. The 137 bits enter within a 300 um window centred
on the north edge and leave at the same x on the south edge. Stage 1 of
the pass-through sits at the north end of the corridor and stage 2 at
the south end.

6.4 Pins
--------

Each interface has one edge. The ingress, clocks, resets and test
inputs are on the west edge, the egress and the scan outputs on the
east edge, the pass-through inputs on the north edge and its outputs on
the south edge. Data flows from west to east. ``cfar_ingress`` sits at
the west edge, ``cfar_egress`` at the east edge, and each lane's logic
in the band next to its own SRAM pair. A bus that crosses more than
1.5 mm of the die gets one pipeline stage, so the east lanes' inputs
are registered once more on the way. Every lane's word bus passes a
register slice before the egress merge, the reply credit is registered
on its way back to the ingress, and the ingress takes each beat into a
register slice, so that ``s_axis_tready`` comes from registers.

7. Power grid
=============

The grid uses Metal1 rails, TopMetal1 straps north to south and
TopMetal2 straps east to west, with the block's VDD and VSS pins on the
TopMetal2 straps. Metal5 straps over each SRAM join its Metal4 supply
pins (VDD!, VDDARRAY! and VSS!) to TopMetal1. Signals are routed on
Metal1 to Metal5 only. Static IR drop is held within 3% on each rail.

8. Spare cells and test
=======================

8.1 Spare cells
---------------

Spare groups stand on a 100 um grid over the standard-cell area, moved
off the macros and halos, so every placed cell lies within 100 um
(Manhattan distance) of a group. Each group holds a scan flop on a
clk_core leaf and on a scan chain, and a NAND2, NOR2, AND2, OR2, AOI21,
MUX2 and an inverter, with inputs tied. The gates' 15 inputs and the
flop's data input share two tie-low cells, eight loads each, because
the kit's Liberty limits every output to a fanout of 8. The cells of one
group take 134.3 um2 and its two tie cells 14.5 um2. The spare area must
be at least 2% of the standard-cell area.

8.2 Scan
--------

Scan is full, with eight chains. Chain 7 holds the clk_cap flops and
chains 0 to 6 the clk_core flops, balanced by location after placement.
The spare flops are on the chains. No chain ends on a synchronizer's
first stage. Shift runs at 25 MHz.

``scan_en`` and ``test_mode`` are held constant by case analysis in
every mode, so the flow buffers them by hand. Each gets an input buffer
at its pin and a fanout tree behind it, built with the case analysis
lifted. ``scan_en`` reaches about 17,000 pins.

9. Clock trees and routing
==========================

9.1 Clock trees
---------------

Each clock has its own tree from its pin on the west edge. The kit's
Liberty limits every output to a fanout of 8, clock nets included, so a
leaf cluster holds at most eight sinks within 60 um. The trunk is
buffered every 200 um with sg13g2_buf_4 to sg13g2_buf_16 (the tree
builder's root needs a distance of 50 to 200 um on this kit). At 100 um
the trunk to the east lanes took 17 buffer stages, and every free sink
sat 28 to 29 buffers below the port for 3.6 ns of insertion; at 400 um
the builder hung up to 32 clusters on one buffer where a gated subtree
was narrower than the distance (runs/route-4.rst). After the tree is
built, any clock driver with more than eight loads has them split into
groups of eight, each behind an sg13g2_buf_8.

The clock gates are sinks of the tree and drive trees of their own.
Synthesis leaves a gate wherever its enable logic pulled it, so each
gate is moved to the centre of the registers it drives before the tree
is built. The tree builder then pads the free branches and the SRAM
clock pins with delay buffers to the latency of the gated subtrees.

The lanes, the hub, the spare flops and the SRAM clock pins reach the
same mean arrival within 0.2 ns. The skew lies between clock gates: the
builder builds each gated subtree on its own and pads the free branches
to the deepest one, so the subtrees of the 445 gates arrive over about
0.6 ns, and registers behind two nested gates arrive last
(runs/clock-1.rst). The closure target of 0.40 ns of clk_core skew at
the slow corner is not met (0.771 ns in route-10's sign-off, section
10), and what limits it is in runs/route-6.rst.

Port budgets count from the mean clock arrival at the registers. Once
the tree is built, the SDC is read again with propagated clocks, and
every input and output delay then refers to that mean. Setup is
repaired at the slow corner. Hold is repaired at the fast corner, first
in func mode and then in shift mode, where the paths from one flop's
output to the next flop's scan input are timed, and again on
global-route parasitics.

9.2 Routing
-----------

Signals are routed on Metal2 to Metal5, with Metal1 for pin access
alone. The global router holds back 65% of Metal2, 50% of Metal3 and
15% of Metal4 and Metal5, which keeps the lower layers free for pin
access. Antennas are repaired after global routing, by layer jumpers
first and sg13g2_antennanp diodes where a jumper does not suffice, at a
ratio margin of 30%. The rows are filled with plain fill cells before
detailed routing, since the kit's decap cells break rule M1.b. Density
fill for Activ, GatPoly, Metal1 to Metal5 and both top metals is added
to the GDS in the block's top cell, where room allows (the fill places
no GatPoly shape).

The SRAM abstracts hold neither the gates behind an input nor the
macro's own wire, so the router's antenna check cannot judge a net that
reaches an SRAM. Every SRAM input and every gate that an SRAM output
drives therefore gets an sg13g2_antennanp beside it before the last
global route, after the repairs of that stage, so that no hold buffer
parts a diode from its pin. The ECO gives a diode to each pin that its
own repairs and buffers move to a new net. The GDS is then checked with
a stricter copy of the kit's antenna deck (``make antenna-strict``),
which reads the SRAM layouts and counts a diode or driver only from the
layer that joins it.

Nets that detailed routing leaves over the antenna ratio get diodes
alone, in up to three rounds, since jumpers would cut wires that the
detailed router drew. In each round, and in the ECO stage, every routed
cell is locked while the new cells are legalized, and the nets of the
new cells lose their wires and are routed again from incremental global
routes, so that the router reaches every new pin.

9.3 Parasitic corners
---------------------

The kit's extraction rules give nominal RC. Sign-off times the slow
corner with 12% more wire capacitance and the fast corner with 12%
less, and the ECO and final stages read their extracted SPEF in the
same way, by a copy whose capacitance unit carries the factor. The ECO
stage repairs loads with 5% margin on capacitance and slew and setup
with 20 ps, for the nets and cells that it adds after extraction.

9.4 Flat timing
---------------

The block is a single flat level with no hardened partition, so a flat
timing run across a hierarchy does not apply. Sign-off times the whole
block, macros by their Liberty, in every mode and corner.

10. Measured figures
====================

The figures below were measured in run route-10 on the current RTL,
laid out from synthesis with the SRAM pin diodes of section 9.2. Its
synthesis and floorplan equal those of run route-8, and its stages to
the clock tree equal those of route-9. It was made in the working copy.
The sign-off run ends in SIGNOFF OPEN, with only the size check open.
Each figure names its source, and timing of the routed block comes from
the sign-off run, with parasitics extracted at every corner. The runs
are recorded in runs/route-8.rst, runs/route-9.rst and
runs/route-10.rst.

.. table:: Measured figures of route-10

   ==================================  ======================  ==========================  ==========================
   Figure                              Plan                    Measured                    Source
   ==================================  ======================  ==========================  ==========================
   ``REF_CELLS``                       8                       6                           RTL default
   Logic cells at synthesis            about 33,000            73,588                      synthesis
   Flip-flops                          \-                      16,333                      synthesis
   Cell area at synthesis, no buffers  \-                      1.330 mm2                   synthesis
   Macro area                          0.736 mm2               0.736 mm2                   sign-off
   Core                                2,575 x 1,288 um        3,084.48 x 1,542.24 um      sign-off
   Die                                 \-                      3,124.80 x 1,587.60 um      sign-off
   Utilization at floorplan            52%                     52.5%                       floorplan stage
   Utilization routed, no row fill     \-                      61.0%                       sign-off
   Spare groups and area               about 2.9%              496 groups, 3.40%           floorplan check
   Shot period                         520 cycles at R = 6     520 cycles                  sign-off bench
   Shot latency, workload run          at most 1,000 cycles    470 cycles                  sign-off bench
   Shot latency, worst case            at most 1,000 cycles    770 cycles                  sign-off bench
   clk_core setup WNS                  met                     +0.295 ns                   sign-off
   clk_cap setup WNS                   met                     met                         sign-off
   Hold WNS                            met                     +0.056 ns                   sign-off
   Removal WNS                         met                     +0.152 ns                   sign-off
   Clock insertion, clk_core           \-                      3.33 ns slow, 1.34 ns fast  clock report
   Clock skew, clk_core, slow          \-                      0.810 ns                    clock report
   Port register spread, clk_core      \-                      0.111 ns                    clock report
   Masker write data reserve           at least 0.6 ns         3.411 ns                    path report
   Masker FIFO input reserve           at least 0.6 ns         3.227 ns                    path report
   Static IR drop, worst rail          at most 3%              0.154%                      sign-off
   Power, workload run, typical        \-                      107.3 mW                    sign-off
   ==================================  ======================  ==========================  ==========================

The cell count is 2.2 times the plan's figure at every legal value of
``REF_CELLS``, so the value nearest the plan was kept and the outline
grew with the measured area. The lanes' window engines and maskers,
with the register stages that placed timing called for, make up most
of it. The shot period and the first latency come from the bench's
workload run. The worst-case latency comes from the masking run's shots
of section 3.2, offered one per 1,024 cycles with every re-run CUT a
detection, in the sign-off bench (``bench_max_latency_cycles``).
The reserves and the clock figures are from the project's path and
clock reports on the final database, with each corner's scaled
extraction.

11. B stepping
==============

The B stepping makes two changes, and A is built to take both with
spare cells alone. The masker writes one LSB instead of zero wherever
the difference is 0 or negative. Since A clears every write data bit on
an underflow, this ORs bit 0 with the NOR of bits 15 to 1, a tree of 16
spare gates per lane. A
sticky bit per channel is set by an end-of-shot word whose strong count
is 3 and is returned in bit 15 of that channel's end-of-shot words. It
needs a spare flop, two gates and a MUX2 per lane, and the flop's reset
pin joins the core reset. A count, load or end signal whose nearest
carrier lies more than 200 um from the lane's spare group reaches it
through spare inverters spaced at most 200 um apart, so that no long new
wire ends on a single gate input. The write data registers of a lane
lie up to 300 um apart, so the clamp tree's cells are taken along the
way from them to bit 0, each wire within the same 200 um, or less into a
gate smaller than an inverter's in proportion to its gate area.
Because both changes add logic to a lane
path, A keeps at least 0.6 ns of setup slack on the masker write data
and on the masker FIFO input. Bit 15 of the end-of-shot word already
has its FIFO storage and egress path, because it sits on an amplitude
bit of the detection word.

Only spare and existing cells are rewired in B. None is added, moved or
resized, the clock tree is untouched, and nothing below Metal1 changes.
Each change is proved equivalent to the patched RTL.

12. RTL freeze
==============

The RTL is frozen at the commit that declares this section, with
``REF_CELLS`` = 6. Synthesis of the frozen RTL gives 72,558 logic cells
(no buffers or ties) and 16,065 flip-flops in 1,310,168 um2 of standard
cells, with 736,100 um2 of macros. At 52% utilization and a 2:1 aspect
ratio this sets the outline below, measured in run route-1.

.. table:: Frozen outline

   ==================  =======================
   Figure              Value
   ==================  =======================
   Die                 3,124.80 x 1,587.60 um
   die_area_um2        4,960,932
   Core                3,084.48 x 1,542.24 um
   Core area           4,757,008 um2
   ==================  =======================

From here on, an RTL change needs a reason from a report, a review
finding or a failing test, and the change cites it. The last change
before the freeze qualifies ``m_axis_tlast`` with ``m_axis_tvalid``,
because the four-state reset simulation found ``m_axis_tlast`` unknown
from reset to the first egress word.

Changes since the freeze:

.. table:: RTL changes after the freeze

   ========================================  ==============================================  ==========================================
   Change                                    Reason                                          Effect at synthesis
   ========================================  ==============================================  ==========================================
   A pass-0 word waiting in a lane's output  Bench run ``order`` failed at core cycle         72,740 logic cells, 16,073 flip-flops,
   slice turns old when its shot ends; the   39,546: a reply left while all four lanes held  1,313,101 um2 (route-3); the outline is
   lane's closed-shot flags are registered   pass-0 words of a shot whose last beat had      unchanged
   beside the slice                          been accepted (interface specification 7.2)
   ========================================  ==============================================  ==========================================

13. Low-power derivative
========================

``bahia_cfar-lp`` is a derivative for a lower-power product. It has the
B stepping's function, synthesized from B's patched tree, and A's
outline, pins, pin order, modes and limits. Every layer is laid out
anew, in its own flow folder (lp/, build/lp), so that A's and B's stage
inputs keep their release 1.0 content. Its power goal is 84 mW, 20%
below release 1.0's 105.4 mW in the same workload run at the typical
corner, with setup at least +0.40 ns at the slow corner. Release 1.0
spends half its power in the clock network (section 10), so the
derivative changes the clock network first.

13.1 Clock network
------------------

The clk_core tree is built by lp/cts.tcl, level by level, with at most
eight loads on a leaf and seven on every driver above the leaves, since
the antenna repair can add a diode to a long upper net. From the pin
down, every register sees the same stages:

.. table:: clk_core levels of the derivative

   =====================  ===============  ==================================================
   Level                  Cell             Placement
   =====================  ===============  ==================================================
   Root                   sg13g2_buf_8     Beside the clock pin, 8 fF at the pin
   Trunk                  sg13g2_buf_16    One repeater a leg, legs of at most 1,000 um to a
                                           branch point at the centre of the region tops
   Region, three levels   sg13g2_buf_8     Each lane, the west hub and the east hub, groups
                                           of seven by location
   Gate level             sg13g2_slgcp_1   A clock gate, or for free registers a buffer
   Gate buffer            sg13g2_buf_1-16  One behind each gate-level cell, sized for balance
   Leaf                   sg13g2_buf_4     Eight sinks at most, registers and SRAM clock pins
   =====================  ===============  ==================================================

A gate-level cell serves at most 56 sinks, seven leaves of eight,
within 400 um (width plus height). A gate with more is cloned, each clone on the same enable and
test enable beside its own sinks. A gate clocked by another gate takes
the AND of both enables and the outer gate's clock, which gives the same
gated clock, since both latches are open while the clock is low and both
test enables are scan_en. The weak gate cell drives one buffer alone,
so that every gate sees the same load. With 16,338 clk_core sinks and
about 1,000 gate-level cells (960 in run lp-1), a region holds up to about 200 of them,
which three region levels reach with fanout seven (343).

The buffer behind each gate-level cell is then sized, one size a round
for six rounds, so that the mean arrival of its registers at the slow
corner comes within 30 ps of the clock's median. Clock nets above the
leaves are routed on Metal4 and Metal5, the leaves on the signal layers.
clk_cap gets the same structure with two regions at the two ends of the
corridor and no gates. The targets are a clk_core skew of at most
0.40 ns and a mean insertion of at most 2.2 ns at the slow corner, and
fewer than 1,000 hold buffers over the tree stage and the ECO.

13.2 Resets and pins
--------------------

The hub's and each lane's third reset stage are kept apart through
synthesis (lp/synth.tcl) and placed at the centre of the reset pins
that each drives (lp/repair.tcl). All five are fed from the one core
synchronizer, so every region leaves reset on the same edge, three
cycles after release.

Each data and reset input drives one sg13g2_buf_1 (2.1 fF) just inside
the core beside its pin, held there with the net from the pin and, at a
pass-through pin, in the fence beside it. Each clock pin drives its
root buffer. The core comes within 6.72 um of the west and east die
edges, against A's 20.16 um, so that the root buffers stand within
10 um of their pins, and within 18.90 um of the north and south edges,
against A's 22.68 um, so that a cell beside a north pin stands within
20 um of it. The core is 3,111.36 x 1,549.80 um (4,821,986 um2), 1.4%
more than A's, and the macros stand at its ends as in A, which keeps the
corridor centred on the die. The power grid's straps keep A's offsets
from the die, so the supply pins are A's. Run lp-1 had A's north and
south margins and A's strap offsets from the core's edges (runs/lp-1.rst).

14. Speed grade
===============

``bahia_cfar-hs`` runs clk_core at 140 MHz (7.143 ns) in functional
mode, with the same uncertainty, derates and corners as A. clk_cap stays
at 100 MHz, scan shift at 25 MHz, and the port budgets keep their values
in nanoseconds. It starts from the low-power derivative: B's function,
the scripted clock network, the kept regional reset stages and the
buffered input pins, in A's outline with A's pins. It has its own
constraints (hs/constraints), flow folder (hs/, build/hs), RTL patches
(hs/rtl) and limits (signoff/bahia_cfar_hs.limits.toml, A's with the
functional clk_core period at 7.143 ns). Scripts that it does not change
are read from lp/ and flow/ as they are.

14.1 Period budget
------------------

After 0.25 ns of uncertainty, 6.893 ns remain for clock-to-output,
logic, wire and setup, each derated by 5% at the slow corner. Every
endpoint of the derivative under +1.34 ns at 120 MHz therefore misses
+0.15 ns at 140 MHz. The paths to fix were taken from a census of the
derivative's databases at 7.143 ns by path class (runs/hs-1.rst) before
any change.

14.2 SRAM clocks
----------------

The two-port macro's clock-to-output at the slow corner is 6.55 ns at
its 64 fF output limit and 0.19 ns clock slew, 6.88 ns derated, and the
scan flop at its pins needs about 0.32 ns of setup. With the macro
clocked with its registers, the read path lacks about 0.3 ns before any
wire, and the +0.15 ns target asks for a lead of at least 0.5 ns. Each
region's SRAM clock pins (A_CLK and B_CLK of the two-port macros, CLK
of the table, 17 pins) hang on one sg13g2_buf_8 behind the region's top
distribution buffer, four stages fewer than the registers see below that
buffer, which gives about 0.7 ns of lead at the slow corner. The tap is
left out of every balance step. The write side keeps several
nanoseconds, since the macro's setup is -1.27 to -0.07 ns on address,
data and mask and +0.3 to +0.6 ns on the enables, and read hold is
covered by the macro's clock-to-output at the fast corner (at least
1.8 ns).

14.3 Resets
-----------

The five regional reset stages are placed at the centre of their reset
pins as in the derivative. Each spare flop takes the reset net of the
region nearest to it (the derivative had every spare on one lane's net,
which failed recovery at 7.143 ns), and buffers left without a load are
removed. Every region still leaves reset on the same edge, three cycles
after release.

14.4 RTL patches
----------------

Five patches apply in name order on B's patched tree. Each keeps the
function seen at the ports and changes only where a path class breaks
the period.

.. table:: RTL patches of the speed grade

   ======================  ============================================  ===================================
   Patch                   Change                                        Path class (runs/hs-1.rst)
   ======================  ============================================  ===================================
   01_ingress_credit       A returned credit is spent from the next      Hub credit return, gate enables,
                           cycle; the credit flag is a register; the     ``s_axis_tvalid``
                           input slice loads its data in every free
                           cycle
   02_fifo_head            Head, empty and full of each FIFO in          Lane FIFO pop
                           registers
   03_engine_gate          The engine gate opens during reset through    Clock gate enables
                           a local register
   04_target_capture       Target compares for both banks, the bank      Detection capture
                           bit enabling only the loads
   05_masker_product       Eight 8x4 partial products, added in the      Masker product
                           next stage
   ======================  ============================================  ===================================

The credit loop gets one cycle longer and still fits the 16 credits.
The shot period and latency of the bench's workload run are unchanged.

14.5 ECO
--------

The speed grade's ECO rounds (hs/eco.tcl) first move any gate-level
cell that lies more than 60 um from the buffer it drives onto that
buffer, because the weak gate cell cannot drive such a wire with a
sharp edge (hs-5: one clone 195 um away, whose registers arrived 0.30
ns after the mean). The last repairs (hs/fix.tcl) repair setup on the
third round's extraction by sizing alone, to the rounds' 0.25 ns
margin, since a round's own estimate can miss what its routed wires
give (hs-6: -0.559 ns at a gate enable that the round read at +0.310
ns).


15. Compact derivative
======================

``bahia_cfar-sa`` is the low-power derivative (B's function at 120 MHz,
its clock network, regional reset stages and input buffers) in the
smaller slot of a cheaper chip. The chip's floorplan sets the outline,
so the derivative's utilization follows from it and is held to a window
of its own. The pins keep A's sides and order at new positions, so the
chip takes a new abstract. It has its own flow folder (sa/, build/sa),
settings and floorplan check, and its own limits
(signoff/bahia_cfar_sa.limits.toml, A's with the outline goal at most
3,900,000 um2). Scripts that it does not change are read from lp/ and
flow/ as they are.

15.1 Outline
------------

The die is 831 sites of 3.36 um by 369 rows of 3.78 um, 2,792.16 x
1,394.82 um (3,894,561 um2, aspect 2.002). With the derivative's
margins of 6.72 um west and east and 15.12 um north and south, the core
is 827 sites by 361 rows, 2,778.72 x 1,364.58 um (3,791,786 um2). One
more row puts the die over the locked goal (3,905,115 um2). One more
site would still fit (3,899,247 um2) but moves the aspect further from
2:1 for 0.1% of core area, so the die keeps 831 sites.

The area follows below. The nine macros take 735,980 um2. The halos,
clipped at the core edge and shared between the banks of a pair, leave
2,835,979 um2 of rows between them.

.. table:: Area at the floorplan

   ===================================  ==========  ==============
   Item                                 um2         Share
   ===================================  ==========  ==============
   Cells after synthesis and ties        1,435,138
   Scan allowance                          233,477
   Spare groups (310)                       44,435
   Cells, scan and spares                1,713,050  60.4% of rows
   Macros                                  735,980
   Utilization (cells and macros)                   64.6% of core
   ===================================  ==========  ==============

The tree, repair and hold buffers add about 4% of the core, so the
routed block stands near 69%. The floorplan check allows 63% to 67% at
the floorplan and at most 71% placed or routed, without row fill.

15.2 Floorplan
--------------

The SRAM rows keep their order and orientation, each lane's pair in its
corner. The corridor between the west and east pairs is 1,088.3 um wide
and centred, and the pass-through stages stand at its north and south
ends. The envelope table is at the west edge, midway up the logic band.
The pins keep A's sides and order: the 137 pass-through pins in a 300 um
window centred on the north edge and at the same x on the south edge,
82 pins on the west edge spread over the logic band outside the table's
halo, and 43 on the east edge. Each pin keeps one row clear of every
halo edge, so that its input buffer finds a free row beside it.

The power grid keeps its layers and the Metal5 straps over each SRAM.
The TopMetal1 and TopMetal2 straps stand 13.6 um inside each core edge
and are spread evenly between, at 74.37 um (TopMetal1) and 74.30 um
(TopMetal2), the nearest to A's 75.6 um that fits the smaller core.

Spare groups stand on a 100 um grid over the core, one on each square
that has free rows. The 82 squares that lie wholly under macros and
halos get none, which leaves 310 groups, 44,435 um2, 2.6% of the cell
area at the floorplan, and every placed cell within 100 um of a group.

15.3 Routing and area
---------------------

Signals have Metal2 to Metal5 over the rows and Metal5 alone over the
SRAMs. The placement target density is 0.70, three points above the
routed fill of the rows between the halos. The floorplan gives each
tied pin a tie cell of its own (16,428 cells, mostly the reset pins of
registers without a reset, 6% of the cell area), and after global
placement the ties of up to eight pins of one kind within 20 um share
one cell, which removes 10,692 of them (77,600 um2). Standard-cell area
is tracked at every stage by group (``make sa-area``), and sign-off's
``cell_area_um2`` must end at most at the derivative's 1,914,210 um2.
