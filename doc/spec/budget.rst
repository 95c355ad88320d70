The LFE5U-85F has 83,640 LUT4 and as many flip-flops, 208 block RAMs and 156
MULT18. The plan gives the image 59,400 LUT4 (71%), 168 block RAMs and 92
multipliers, and placement on this device gets hard above about 90% of the
logic (75,000 LUT4). The units as built are far above that. The figures of the whole-image
synthesis count LUT4, two per carry cell and four per distributed RAM block,
from the synthesis of ``runs/top-full-pnr.md``. The Ethernet MAC is not built
and its share of the plan's 3,000 for Ethernet and the register bus is not
counted.

================================ ====== ================ ================= ===================================
Unit                             Count  Plan LUT4 total  Built LUT4 total  Run
================================ ====== ================ ================= ===================================
Link receivers                   14     8,400            14,043            ``runs/rx-ooc.md``, run 12
Layer clusterers                 14     21,000           96,000            ``runs/clusterer-ooc.md``, run 28
Sorter                           1      5,000            5,565             ``runs/sorter-ooc.md``, sort-r11
Cone linkers                     2      13,000           35,304            ``runs/linker-ooc.md``, run 16
Finalize                         1      3,500            6,422             ``runs/finalize-ooc.md``, final-80j
Framer and timing unit           1      3,000            about 750         whole-image synthesis
Register bus and its blocks      1      3,000            about 3,900       whole-image synthesis
SDRAM, spy and playback          1      2,500            not built
Whole image as packed            1      59,400           175,891 (210%)    ``runs/top-full-pnr.md``
================================ ====== ================ ================= ===================================

The image therefore cannot be placed, and the release needs the logic cut by
a little more than half. Two units carry most of it.

A clusterer holds two arrays of 32 comparators. One puts the cells into
processing order as they arrive, the other keeps the 2D clusters ranked while
their sums grow. Each costs 1,500 to 2,100 LUT4, and both exist because the
pass in processing order can start only after the last cell and must end
within the latency. A linker holds 64 distance units, the pairwise order of
its eight groups of entries and the selects that feed the 11 candidates of
its loop, about 10,000 LUT4 that the loop's one record per link cycle needs.

These changes of the design would each remove a large share, and none is
made yet:

* The front end sends each layer's cells in descending order of energy and
  address, in the order in which the receivers decode the slots. The
  clusterer then takes each cell's neighbors and cluster as it arrives, which
  removes the order array and the pass after the verdict (about 1,800 LUT4
  and 30 core cycles per layer). The rule for a cell out of order and the
  parent rule for an inconsistent table must be written so that they match a
  pass in arrival order. For a consistent table the result is unchanged.
* With the pass gone, the ranking can run after the last cell in the freed
  cycles. Batcher's odd-even merge network for 32 keys has 191
  compare-exchange steps in 15 stages of at most 16, which is 30 cycles on
  eight shared comparators instead of 32 dedicated ones.
* The linker's search over 64 entries needs a way to leave out the entries
  touched in the last cycles without keeping a spare per group, which would
  remove the pairwise order (3,376 LUT4 per linker).

Each needs the review that any change of the architecture gets before it is
built.
