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

D3: the low-power revision's layout
-----------------------------------

On the revision's layout (run LP2, whose database REL7 rebuilt with the same hash) the deck ran on 29 more samples
beside the whole sign-off's own, one sign-off run for each seed from 2 to 30 with a folder of its own (``make
dcal_lp-drc-samples LP_DRC_SEEDS="$(seq 2 30)"``, here two or three side by side on 3 or 4 threads each, 4 to 12
minutes a sample). ``scripts/drc_windows.py`` places each window clip in the 18 by 12 grid of 9.96 um windows by the
median centre of the layers that the clip cuts short, and counts the windows that the samples took in
(``make dcal_lp-drc-windows``). It stops on a folder without clips and on a clip that it cannot place.

Every one of the 30 samples passed, with 34,811 to 37,615 markers in the 13 or 14 rules (by sample) that stock blocks
break too, which the sign-off command does not judge. They took in 172 of the 216 windows:

.. list-table::
   :header-rows: 1

   * - Samples
     - Windows checked
   * - sign-off's own (LP2)
     - 44
   * - and seeds 2 to 4
     - 117
   * - and seeds 5 to 12
     - 156
   * - and seeds 13 to 22
     - 169
   * - and seeds 23 to 30
     - 172

The last 15 samples added only 11 windows, none after seed 26, and the 44 that no sample drew lie over the eight macros (columns 2 to 7
and 10 to 12 of rows 0 to 3, columns 4 to 7 of rows 8 to 11), along the south edge and in the north-east corner, where
the layout has few standard cells. The samples seem to favour windows with cells, so more seeds would add little. The
30 samples that the plan allows have run, and those 44 windows of the revision's layout have not been checked by the
deck.

D4: the 2:1 derivative's layout
-------------------------------

On the derivative's layout (run T1, whose database REL8 rebuilt with the same hash) the deck ran on 29 more samples
beside the whole sign-off's own, one sign-off run for each seed from 2 to 30 with a folder of its own (``make
dcal_2to1-drc-samples``, two side by side on 3 or 4 threads each, 8 to 14 minutes a sample). The sign-off cuts this
die into 231 windows, 21 along the long axis and 11 across, so ``make dcal_2to1-drc-windows`` runs
``scripts/drc_windows.py`` with that grid. Every sample took in 47 windows.

Every one of the 30 samples passed, with 34,640 to 38,142 markers in the 13 or 14 rules (by sample) that stock blocks
break too, which the sign-off command does not judge. They took in 179 of the 231 windows:

.. list-table::
   :header-rows: 1

   * - Samples
     - Windows checked
   * - sign-off's own (T1)
     - 46
   * - and seeds 2 to 4
     - 119
   * - and seeds 5 to 12
     - 167
   * - and seeds 13 to 22
     - 178
   * - and seeds 23 to 30
     - 179

The 52 windows that no sample drew lie over the capture row (columns 2 to 11 of rows 0 to 3) and the table row
(columns 14 to 18 of rows 6 to 10), and at a few corners of the die, where the layout has few standard cells. As for
the revision, the samples favour windows with cells, and the last eight added one window. The 30 samples that the plan
allows have run, and those 52 windows of the derivative's layout have not been checked by the deck.
