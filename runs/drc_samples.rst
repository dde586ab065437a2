D1: more windows of the DRC deck
================================

The sign-off command runs the kit's DRC deck on a sample of 44 of the die's 216 windows, and ``--seed`` draws another
sample. On the layout of run F5 the check was run three more times (``signoff run signoff/dcal.toml --only drc --seed
N`` for N = 2, 3 and 4, in the clean checkout of F5), so that the four samples together take in 162 different window
clips (176 windows drawn, told apart by the checksum of each clip's GDS). Every run passed, with no marker outside the
13 rules that stock blocks break too:

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Result
     - Markers in the 13 rules not judged
   * - default (F5)
     - 44
     - PASS
     - 35,254
   * - 2
     - 44
     - PASS
     - 36,663
   * - 3
     - 44
     - PASS
     - 37,410
   * - 4
     - 44
     - PASS
     - 36,776

About 54 windows have still not been checked by the deck.

D2: more windows of the grade's layout
--------------------------------------

On the 1100 grade's layout of run G1 the deck ran on two more samples (``signoff run signoff/dcal_1100.toml --only
drc --seed N --out DIR`` for N = 2 and 3), beside the sample of G1's whole sign-off. The windows were told apart by
the area that each clip covers on every layer, which gives the same 44 windows for two runs of the default sample.
The checksums of the clip files, which D1 compared, differed here between those two runs.
The three samples take in 97 different windows of the 216, and every run passed:

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Result
     - Markers in the 13 rules not judged
   * - default (G1)
     - 44
     - PASS
     - 35,499
   * - 2
     - 44 (43 different)
     - PASS
     - 36,410
   * - 3
     - 44
     - PASS
     - 37,653

About 119 windows of the grade's layout have not been checked by the deck.
