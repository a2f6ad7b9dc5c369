.. ==============================================================
.. place-1.rst  First placement of the full netlist
.. ==============================================================

======================================
place-1 and place-2: first placements
======================================

place-1 took the full netlist (commit d1564e0, ``REF_CELLS`` = 6)
through floorplan, scan replacement, power grid, spares, global
placement, repair and detailed placement. Every stage passed its checks
(constraints, macros, supplies), and the floorplan check passed, but
placed timing was far from the target of -0.42 ns.

.. code-block:: text

   3_3_dpl  clk_core  WNS -2.104 ns  TNS -2482.473 ns  4038 endpoints

Read at global placement after electrical repair, the failing paths fell
into four groups.

- The east lanes' FIFO heads reached ``m_axis_tdata`` through the egress
  merge with no register between, 19.0 ns of arrival (-11.3 ns before
  repair_timing).
- ``s_axis_tready`` depended on ``s_axis_tdata`` through the command
  decode and the credits, a port-to-port path with 1.5 ns of budget.
- The core reset left one synchronizer and fanned out to 15,000
  registers across the 3 mm die, -5.0 ns recovery through a chain of
  sg13g2_buf_1.
- The flow timed ``scan_en`` and ``test_mode`` as free inputs against
  the 8.3 ns clock across the die (-1.85 ns on 14,000 scan enables),
  which no mode of the specification asks for.

The fixes in commit 5367b34 registered the ingress input in a skid
slice, gave every lane's word bus a slice, registered the reply credit
on its way back across the die, and added one reset stage for the hub
and for each lane, all released by the synchronizer on one edge. The
flow now places in func mode (commit 4303188). place-2 then gave:

.. table:: place-1 against place-2, slow corner, detailed placement

   ========  =============  =============  =================  ===================
   Run       clk_core WNS   clk_core TNS   Failing endpoints  Worst path
   ========  =============  =============  =================  ===================
   place-1   -2.104 ns      -2482.5 ns     4038               lane FIFO to egress
   place-2   -0.618 ns      -16.3 ns       210                window order stage
   ========  =============  =============  =================  ===================

The bench passed on the new RTL with shot_cycles 520 and latency_cycles
469. Hold was not reported in these two runs.
