The LFE5U-85F has 83,640 LUT4 and as many flip-flops, 208 block RAMs and 156
MULT18. The plan gives the image 59,400 LUT4 (71%), 168 block RAMs and 92
multipliers, and placement on this device gets hard above about 90% of the
logic (75,000 LUT4). The table gives each unit from its own out-of-context
run on grade 7 (nextpnr's TRELLIS_COMB, in which a carry cell counts two and a
carry chain adds a few cells of its own), and the whole image from its pack.

================================ ====== ================ ================= ===================================
Unit                             Count  Plan LUT4 total  Built LUT4 total  Run
================================ ====== ================ ================= ===================================
Link receivers                   14     8,400            12,510            ``runs/rx-ooc.md``, run 13
Layer clusterers                 14     21,000           55,426            ``runs/clusterer-ooc.md``, run 39
Sorter                           1      5,000            5,309             ``runs/sorter-ooc.md``, area section
Cone linkers                     2      13,000           35,304            ``runs/linker-ooc.md``, run 16
Finalize                         1      3,500            5,076             ``runs/finalize-ooc.md``, final-cut
Framer and timing unit           1      3,000            about 750         whole-image synthesis
Register bus and its blocks      1      3,000            about 4,000       whole-image synthesis
SDRAM, spy and playback          1      2,500            not built
Whole image as packed            1      59,400           122,268 (146%)    ``runs/top-full-pnr.md``
================================ ====== ================ ================= ===================================

The image therefore cannot be placed. It came down from 175,891 LUT4 (210%)
and 98,016 FF (117%) because the front end now sends the cells in order
(Cells), which removed the clusterers' arrival-order array, and because the
clusterer, finalize, the sorter and the receivers were made smaller without
changing what they do. The flip-flops now fit (69,698, 83%).

Why it cannot fit
~~~~~~~~~~~~~~~~~

Suppose every unit but the clusterers reached the plan's own figure: 38,400
LUT4 for the receivers, sorter, linkers, finalize, framer, spy and SDRAM,
Ethernet and timing. For placement at about 90% each clusterer would then
have (75,000 - 38,400) / 14 = 2,614 LUT4, against 3,959 today. Two of its
parts are set by the rules and the rates rather than by how they are
written:

* The ranking, 1,530 LUT4. A layer's clusters must be in order when the
  list is published, and any cell of the pass can move its cluster past any
  other, so each of the 32 keys is compared with the key that changes in
  every cycle of the pass.
* The cluster sums and the published records, 32 x 134 bits with a
  read-modify-write port and the parts of the list that the sorter reads for
  60 cycles while the next pass runs, about 900.

That leaves about 180 LUT4 for the pass, the cell map control, the two cell
rules and the table check, which take about 1,500 today.

The pass could only be cheaper if it were slower, and the latency leaves it
no room. It takes one cell per core cycle, 32 cycles in the 47 between the
verdict and the published list. At one cell every two cycles the ranking
would need half its comparators, but the list would come 32 cycles later, and
the worst case in time would be 2,963.9 + 320 = 3,284 ns against the 3.0 us
of the requirements (Latency). Ranking once after the pass, with fewer
comparators working over several cycles, adds at least as much.

The linkers are the other large part. Each needs 64 distance units (about
4,350 LUT4) and a search that gives the nearest entry in every link cycle,
and five attempts (``runs/linker-ooc.md``) came no closer than 14,000 per
linker, against the plan's 6,500.

A placed image therefore needs a decision of the requirements, not only of
the design. Changes that would make room are a higher latency limit with a
slower pass, fewer layers per device, or a larger device than the largest
ECP5. None of them is reviewed.

Changes that were tried
~~~~~~~~~~~~~~~~~~~~~~~

* Cells in order from the front end, built. The clusterer takes the k-th
  non-empty cell as the k-th of the pass, and its arrival-order array of 32
  comparators went away: 6,857 to 4,814 LUT4 and 3,961 to 2,744 FF per
  layer, with the same latency and results for every accepted event. A second
  round on the rest of the clusterer brought it to 3,959 LUT4 and 2,124 FF.
* Processing each cell on arrival, reviewed earlier and not built. The map
  would have to take each cell's write before a later neighbor reads it, and
  its six read ports leave no room for that in a 32-cycle stream, so the
  receivers would have to spread their reads over the frame with forwarding
  over the newest cells. It would publish about 12 cycles after the last cell
  instead of 48, but it keeps the ranking and saves only the write queue.
* Ranking after the last cell on a shared sorting network (Batcher's
  odd-even merge for 32 keys) adds logic: the selects that move 27-bit items
  between eight comparators and the registers come to about 4,500 LUT4. Not
  pursued.
* Top-2 trees in place of the pairwise order of the linker's groups saved
  about 800 TRELLIS_COMB more but lost 3 to 6 MHz, and a search without a
  spare candidate per group was not found. Every structure tried either gives
  a stale distance for the entry touched by the decision in the same cycle,
  or carries it as a spare in another form, or lengthens the loop.
