.. ==============================================================
.. sizing.rst  Cell count against REF_CELLS
.. ==============================================================

=====================
Sizing of REF_CELLS
=====================

The plan sized the block at about 33,000 standard cells. The first
synthesis of the full RTL (commit fe0880c, ``REF_CELLS`` = 6) gave
69,463 logic cells and 14,247 flip-flops, about twice the plan. The
count was then taken at each even value of the legal range with
``make sizing``, which synthesizes the top with each value and counts
the cells with flow/cell_count.py. Buffers and tie cells are left out,
because the flow removes ABC's buffers before the floorplan.

The table below gives the counts at commit f222d0b (slow corner, ABC
area script).

.. table:: Cell count by REF_CELLS

   =========  ===========  ==========  ====================
   REF_CELLS  Logic cells  Flip-flops  Cell area (um2)
   =========  ===========  ==========  ====================
   6          68,844       14,715      1,233,464
   8          74,431       15,443      1,311,581
   10         88,533       16,319      1,453,631
   12         96,100       17,075      1,552,636
   =========  ===========  ==========  ====================

Every value stays above the planned 33,000 cells, so ``REF_CELLS`` is
set to 6, the nearest, and the figure stands at 68,844 cells, 2.09 times
the plan. The lanes make up most of it: each holds two window engines
with 2R rank registers and their comparators, a masker with a 32-entry
envelope copy, and two register FIFOs. The design was neither padded nor
cut, and the plan's size and outline are corrected from this count
(plan, section 9).

Not checked: the counts at odd values of ``REF_CELLS`` were not taken.
