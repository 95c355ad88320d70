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

Three changes of the design were proposed and reviewed by working cases
through them. None is built.

* The front end sends each layer's cells in descending order of energy and
  address, in the order in which the receivers decode the slots (0, 1, 17,
  2, 18 and so on), and the clusterer processes each cell as it arrives,
  taking its parent among the cells already arrived. For a consistent table
  the result is that of the present rules (20,000 random events of a model
  written from this specification gave no difference). It removes the order
  array and the pass after the verdict, and the list would be published
  about 12 core cycles after the last cell instead of 48. It needs three more
  rules. The map must take each cell's write before a later neighbor reads
  it, which its six read ports leave no room for in a 32-cycle stream, so the
  receivers must spread their reads over the frame with forwarding over the
  newest cells. A repeated address can no longer be decided by slot number,
  so it is dropped in decoding order or empties the layer. A cell out of
  order must empty and flag the layer, since a seed that is not a local
  maximum would break the requirements. With these the saving is about 1,300
  to 1,500 LUT4 per layer, 18,000 to 21,000 in all.
* Ranking the clusters after the last cell on a shared sorting network
  (Batcher's odd-even merge for 32 keys, 191 steps in 15 stages) adds logic:
  the selects that move 27-bit items between eight comparators and the
  registers come to about 4,500 LUT4, against about 1,700 for the present
  ranking. It is not pursued.
* A linker search that needs no spare candidate per group was not found.
  Every structure tried either gives a stale distance for the entry touched
  by the decision in the same cycle, or carries it as a spare in another
  form, or lengthens the loop.

With the first change the image would still need about 155,000 LUT4, so it
does not fit on its own. The linkers (35,304 LUT4) and the clusterers'
ranking (about 1,700 per layer) need changes of their own, and the next
review of the architecture starts from these figures.
