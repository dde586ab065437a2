S1: trial synthesis and the choice of TAPS
==========================================

The full design was synthesized at the slow corner with the project's synthesis script, once at each candidate
``TAPS``, to set the one parameter that sizes the block. The count includes the eight macros and is taken before scan
insertion and layout.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells, adder cells allowed
     - Cells, adder cells barred
     - Area barred (um2, macros included)
   * - 4
     - 24,717
     -
     -
   * - 6
     - 33,516
     - 43,886
     - 10,432
   * - 7
     - 38,433
     - 50,411
     - 11,329
   * - 8
     - 42,688
     - 56,739
     - 12,209

With adder cells allowed, ``TAPS = 8`` came nearest the planned 42,000 synthesized cells (50,000 less the plan's 8,000
cells of tree, hold and repair buffers), and the first placement runs were made at 8. The placed paths then showed that
the adder cell gave slow ripple chains (record P1 to P4), and synthesis now bars it. With the settings that the layout
uses, ``TAPS = 6`` comes nearest: 43,886 synthesized cells plus the 2,800 cells that placement added in P5 and the tree
and hold buffers still to come. The LMS engine is the largest unit (about 20,000 cells at 6 taps with adder cells,
against 14,000 in the plan), and the FIR comes second (9,200).
