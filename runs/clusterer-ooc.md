# Layer clusterer, out-of-context runs

The clusterer (`cluster_layer`, files in `rtl/cluster/`) is timed alone on the
LFE5U-85F, speed grade 7, at 133 MHz, which is the 100 MHz core_clk with a
third to spare. Every run below used `flow/ooc.sh cluster cluster_layer 133 7
SEED` with the RTL files of `mk/cluster.mk` (`make cluster-ooc`, seed 1 by
default, `CLUSTER_SEED=2` for the second), so the outputs land in
`build/ooc/cluster-s7-seedN`. Seeds 1 and 2 were run side by side. Runs 1 to
18 were made on the earlier interface (32 consecutive slots in slot order,
latency counted from cell_first) and are summarized at the end. The baseline
runs of seeds 3 and 4 used the same script on a copy of the run 26 RTL, with
the name `cluster-base`, and the area split below a copy of the run 28 RTL
without the read port, named `cluster-noread`. Runs 31 to 39 cut the area of
run 30 and are described first. Run 29 takes the cells in processing order and
run 30 is its final RTL. The sections after them describe the run 28 design,
of which everything but the arrival order still holds.

## Area cut (runs 31 to 39)

Runs 31 to 39 took the unit from 4,814 to 3,959 LUT4 and from 2,744 to 2,124
FF. The ports, `DONE_LATENCY` (47), the list timing, the rules and the
results are those of run 30, and the unit still uses 9 DP16KD and 4
MULT18X18D. Fourteen units at 3,959 come to 55,426 LUT4, against 67,396 at
run 30. Like that figure, it is an estimate from the out-of-context run and
has not been packed into the image. Runs 31 to 36, 38 and 39 were first made
on copies (`flow/ooc.sh cluster-r2vN`, copies under `build/cluster/r2/`), and
runs 37 to 39 with `make cluster-ooc` on the RTL in the tree.

### How nextpnr counts

The TRELLIS_COMB count of nextpnr is the LUT4 count of yosys, plus two per
CCU2C, plus six per TRELLIS_DPR16X4, plus four for every carry chain and two
for the constants. The packer adds a carry-in cell and a carry-out cell of its
own to every chain, used or not. We found this with small packs
(`nextpnr-ecp5 --pack-only`): one 8-bit adder packs into 12 cells, one 32-bit
adder into 38, and 32 separate 8-bit adders into 386. The formula gives the
nextpnr count of run 30 and of every run from 33 on exactly from the netlist
of `flow/ooc.sh`. So a 5-bit compare written as `<` costs two CCU2C, a LUT4 and
four chain cells, nine in all, where about six LUT4 do it as gates. Run 30
had 130 chains (520 cells), 97 of them in the ranking. Run 39 has 40, and 33
of them are in the ranking, the 32 key compares and the count.

### Where the area was

The split below is `make cluster-split` (`synth_ecp5 -nowidelut -noflatten`,
LUT4 plus two per CCU2C plus six per DPR16X4). It leaves out the chain cells
and keeps the module boundaries, so it differs from nextpnr's count, lower at
run 30 and a little higher at run 39. A copy of the run 30 RTL gave the first
two columns.

| Part | Run 30 LUT4 | Run 30 FF | Run 39 LUT4 | Run 39 FF |
|---|---|---|---|---|
| Pass, queue logic, map clear, parent choice, publishing (`cluster_layer` itself) | 1,410 | 1,683 | 1,182 | 1,108 |
| Ranking (`cluster_rank`) | 1,584 | 993 | 1,530 | 953 |
| Table check | 199 | 128 | 173 | 63 |
| Cluster sums, 32 x 134 | 544 | | 544 | |
| Record parts, 64 x 26 and 64 x 13 | 389 | | 389 | |
| Cells by position | 175 (64 x 17) | | 79 (32 x 17) | |
| Queue, two halves of 16 entries | 96 (29 bits) | | 72 (24 bits) | |
| Cluster of each position, 32 x 5 | 31 | | 31 | |
| Whole unit | 4,428 | 2,804 | 4,000 | 2,124 |
| nextpnr, TRELLIS_COMB and TRELLIS_FF | 4,814 | 2,744 | 3,959 | 2,124 |

### What changed

* Parent by position. A cell now joins its parent's cluster when the parent
  has a lower position, where run 30 compared the keys {E, address}. In an
  event that keeps the order rule the positions follow the keys, so the two
  are the same, and an event that breaks it is published empty. The six
  neighbor addresses no longer travel from p3 to p8 (198 FF), and a 22-bit
  compare becomes a 5-bit one. A cell whose parent comes later is its own
  seed, as before, and a cell can now join only clusters opened in the same
  pass, even in a rejected event.
* Late products. E·u and E·v are formed from p7 into p8, E·u² and E·v² from
  p8 into p9, so u and v (20 bits) travel down the pipeline instead of up to
  92 bits of products. The dominance test and the choice within each pair of
  directions share one stage, so p6 holds the three survivors (42 FF) and p7
  only the parent.
* Positions from the phase. The pass never stalls, so stage k holds position
  `phase - k`, and the position registers of p1 to p8 are gone.
* Check on the pass registers. The table check reads the geometry words from
  the p3 registers, which hold the same block RAM outputs that it used to
  register itself (60 FF). It compares all three back pointers of a word with
  the cell and then picks one result by phase. The present bits and the tie
  order of a pair are taken when the pair is read, from the address going
  out, and wait two cycles for the answer (run 39).
* Pass two cycles earlier, cells one event deep. The pass is loaded one cycle
  after the verdict (phase 0 in V + 2), and `cluster_done` comes in phase 45
  instead of 43, so the latency stays 47. Position k is read in V + 2 + k,
  and the next event's cell k is written at the end of that cycle at the
  earliest, so one bank of the cell RAM is enough.
* Unopened clusters at key 0 and rank 31. The pass load clears every key to
  0 and every rank to 31, through the flip-flops' own set and reset. A cluster
  that never opens then lies below every update and never moves, and the
  updated cluster's old key always lies below its new one. The opened flags,
  the masks made with them and their copy at publishing are gone, and one
  32-bit register holds the compare for both the moves and the count. Rank 31
  is a valid rank only when all 32 clusters are open, so a false match of the
  lookup is always masked by `rank_valid`.
* Gates for short arithmetic. The counters, the rank increments and the
  compares of 5 to 9 bits are written as gates (functions `increment` and
  `lower`). With the energy compares of run 34 this removed 90 carry chains.
* Record reset in the block RAM. The 108 record bits from the block RAM are
  cleared by the DP16KD output reset when the rank is past the count
  (`RESETMODE` `SYNC` with `RSTB` driven, in the netlist), instead of by 108
  gates behind it.
* Queue. An entry no longer carries its tag (24 bits instead of 29). The tag
  is kept once per bank, because the queue never holds two events of one
  bank. Whether one or two entries wait, and the sweep, are registered, so the
  fill decision comes from flip-flops.
* No zero test in the dominance. A map entry of energy 0 cannot dominate,
  because every cell of the pass has an energy of 1 or more.
* Rank count begun early. The count of the keys above an update is summed
  four bits at a time in the compare cycle (24 FF), which takes two LUT4 off
  the rank loop.

The cycles of run 30 change as follows. The rest of its cycle table holds.

| Step | Cycle, verdict in cycle V |
|---|---|
| Count and order flag copied, pass loaded | V + 1 |
| Last queued map write, at the latest | V + 2 |
| Position k in p1, neighbors looked up | V + 3 + k, V + 5 + k |
| Position k opens or joins, its cluster's rank updated | V + 10 + k, V + 12 + k and V + 13 + k |
| Last rank update (k = 31) | V + 44 |
| Sweep of the finished bank | V + 38 to V + 53 |
| `cluster_done` with count, sum and `cluster_reject` | V + 47 |

The lookups now end at V' + 36 and the sweep at V' + 53 for a verdict in V',
so 32 cells queued behind the lookups are written by V' + 60, which is V at
the earliest. The first lookup of the next pass is in V + 5, three cycles
after the last possible write. The "map write late" check did not fire in any
run of the testbenches below.

### Runs

| Run | Change | Fmax seed 1, 2 (MHz) | LUT4 | FF | Worst path (ns) |
|---|---|---|---|---|---|
| 31 | parent by position, late products, positions from the phase, check on p3, record E held from the first read | 105.97, 99.45 | 4,641 | 2,217 | rank match into the held E (9.44, 10.06) |
| 32 | E kept twice again, pass two cycles earlier with one cell bank, rank 31 for unopened clusters | 105.85, 108.83 | 4,605 | 2,171 | rank loop into the rank enables (9.45, 9.19) |
| 33 | short counters and compares as gates | 110.86, 113.52 | 4,195 | 2,171 | rank loop (9.02, 8.81) |
| 34 | record reset in the block RAM, check compares first, 8-bit energy compares as gates, queue tag per bank | 116.24, 104.32 | 3,989 | 2,171 | rank loop (8.60); queue fill into the head registers (9.59) |
| 35 | queue counts and sweep registered | 118.23, 121.04 | 4,032 | 2,169 | rank loop (8.46, 8.26) |
| 36 | keys cleared to 0, opened flags gone | 116.65, 117.76 | 3,973 | 2,105 | rank loop (8.57, 8.49) |
| 37 | no zero test in the dominance, sweep set and cleared by phase | 107.47, 117.61 | 3,949 | 2,105 | rank count into the ranks (9.31) |
| 38 | rank count begun in the compare cycle | 115.78, 119.06 | 3,980 | 2,129 | rank loop into the rank enables (8.64, 8.40) |
| 39 | present bits and tie order of the check taken at the read | 123.35, 119.55 | 3,959 | 2,124 | rank loop into the rank enables (8.11, 8.36) |

Every run used 9 DP16KD and 4 MULT18X18D. Run 39 is the final RTL, with 138
TRELLIS_RAMW against 152 in run 30. Its worst path, seed 2:

```
Info:   clk-to-q  0.46  0.46 Source rank.held_target_TRELLIS_FF_Q_12.Q
Info:      setup  0.00  8.36 Source rank.rank_of[24]_TRELLIS_FF_Q_4.CE
Info: 2.12 ns logic, 6.24 ns routing
ERROR: Max frequency for clock 'clk': 119.55 MHz (FAIL at 133.00 MHz)
```

This is the old rank select and the rank compares into the enables of the
moving ranks, the loop of runs 26 to 30 without the count. The make target
exits with an error, as it must while 133 MHz is missed.

Three runs failed on the way. Run 31 held E for the record from the read in
the address cycle, to drop the 13 E bits of the 64 x 26 RAM. That put the rank
match, the distributed RAM read and its 4:1 select on one register path
(`published_rank` to `record_energy_held`, 9.44 and 10.06 ns), which in the
image would also start at the sorter's address register. Run 32 keeps E twice
again. Run 34 met the area aim, but seed 2 placed the queue's fill decision
far from the queue RAM, and the path from the pointer compare through the fill
decision, the queue RAM and the head select took 9.59 ns (104.3 MHz). Run 35
registers the pointer compares for the next cycle and the sweep flag, which
took those LUT4 levels off and cost 43 LUT4. Run 37 gave seed 1 at 107.47 MHz,
under run 30's 107.91, on the count of the keys above an update, which went
from the held compare through a 32-bit count into the new rank. Run 38 starts
the count in the compare cycle. Run 39 took 21 LUT4 out of the table check.

### Before and after

| Figure | Aim | Run 30 | Run 39 |
|---|---|---|---|
| LUT4 (nextpnr TRELLIS_COMB) | at most 4,000 | 4,814 | 3,959 |
| FF | at most 2,300 | 2,744 | 2,124 |
| DP16KD | 9, no new one under 400 LUT4 saved | 9 | 9 |
| MULT18X18D | | 4 | 4 |
| TRELLIS_RAMW | | 152 | 138 |
| Carry chains | | 130 | 40 |
| Fmax, grade 7, seeds 1 and 2 | not below run 30 | 107.9, 112.1 | 123.4, 119.6 |
| `cluster_done` after `layer_verdict` | 47 | 47 | 47 |

133 MHz is still missed, by 0.84 ns on seed 2, and 100 MHz is met with 1.6 ns
to spare.

These ideas were tried and not kept.

* Holding E for the record (run 31, above).
* Dropping the zero select in front of the cluster sums. A copy without it
  (wrong results, area only) was no smaller, because the select shares a LUT4
  with the read select of the 32-deep RAM.
* Picking the table check's addresses by fewer phase bits, which came out 49
  LUT4 larger after abc.
* Comparing the queue pointers for every possible fill ahead of the fill
  decision, 22 LUT4 more than the form of run 35.
* The 26 held record bits in a tenth DP16KD. It would save the 64 x 26 RAM
  (250 LUT4), less than the 400 LUT4 that a new block RAM must save.

### Checks

All on the run 39 RTL.

| Check | Result |
|---|---|
| `make cluster-lint` | clean |
| `make cluster-smoke` | `PASS 600 events`, 64 events rejected of 64 expected |
| `make unit-cluster` | 472,044 passed, 0 failed, in both of its runs |
| `make trigger-smoke` | 17 passed, 0 failed, in each of the six phase cases |
| `make tb-fourstate` | 2 passed, 0 failed |
| `make cluster-ooc`, seeds 3 and 4 | 120.08 and 120.03 MHz, 3,959 LUT4 and 2,124 FF |

The trigger path and the four-state run used the receivers, the sorter and
the linkers of the tree at the time, which other work was changing.

Planted faults in copies of the run 39 RTL, run with the smoke testbench by a
script under `build/cluster/r2/faults/` (not in the repository):

| Fault | Result with `make cluster-smoke` |
|---|---|
| parent taken even when it comes later | caught, 35 errors, first at event 48 (inconsistent table) |
| stage positions one off | caught, first at event 0 |
| keys not cleared at the pass load | caught, first at event 8 |
| record block RAM not cleared past the count | not caught |
| pass loaded one cycle later, same latency | caught, first at event 95 |
| queue tag kept for the other bank | caught, first at event 0 |
| second fill without the second pointer compare | caught, first at event 0, with 21,027 queue reports |
| unopened clusters at rank 30 | not caught |
| tie rule for directions 0 and 1 only | caught, first at event 86 |
| one bit of a four-bit count wrong | caught, first at event 16 |
| sweep one entry short | caught, first at event 173 (a reject 64 events after the skipped entry) |

Two of them pass both testbenches of the project. Neither bench reads a
record past the count, and neither has a layer with exactly 31 clusters, the
one case in which a cluster that never opened shares a rank with an open one.
Run 30 also read zero past the count, but nothing checked it. A copy of the
smoke testbench under `build/cluster/r2/tb/` adds both (a zero check on every
record past the count, and 31 isolated seeds in place of the empty directed
event). It passes on run 39 and on the run 30 RTL, and fails on those two
faults (32,015 records past the count not zero, and 13 errors from the 31-seed
event, the first at rank 30). Both belong in the project's testbenches.

The table check of run 39 takes the tie order from the outgoing address. A
bench of the check alone under `build/cluster/r2/tie/` (an empty table, a
symmetric pair that breaks only the tie order, the same pair kept, and a
broken symmetry) passes on runs 38 and 39, and fails with the tie compare
removed ("tie only" not flagged) or taken one cycle early ("tie kept"
flagged). With the tie compare removed, `make cluster-smoke` still passes,
because its inconsistent table also breaks the symmetry, and the unit
testbench fails (2 failed in each of its runs).

`make cluster-split` failed as it must on a statistics file cut after its
first lines (`cluster-split: no module table in the statistics`).

### Not checked

The DP16KD output reset is taken from the netlist parameters only. Like the
read-before-write mode of the map, it is not simulated below the RTL, because
the yosys ECP5 library has DP16KD as a black box. The path from `rank_address`
through `rank_valid` into that reset is a new port path and, like the lookup,
is not timed out of context. The run 39 RTL has not been through the image's
synthesis and pack. The margin to the aim is 41 LUT4, and abc moved the
count of a few trial copies by 20 to 50 LUT4 on changes of a few gates,
so a small change may cross 4,000 again. Seeds 1 to 4 of run 39 spread from
119.6 to 123.4 MHz, those of run 38 from 113.0 to 123.8 MHz, and in run 37
seed 1 fell by 9 MHz on a change that did not touch its worst path.

The specification does not say what a rank past the count reads, and the
testbenches expect zero only for its energy. The area table of the
specification (Device budget) still gives the clusterers at 96,000 LUT4 from
run 28.

## Cells in processing order (runs 29 and 30)

The front end now sends each layer's non-empty cells already in processing
order, in the receivers' decoding order (specification, Input link format,
Cells). The arrival-order array (`cluster_order`) is therefore gone, together
with the position-to-slot match that fed the pass from it. As the cells come
in, we count the non-empty ones and store each at its position in the cell
RAM that used to be indexed by slot, and the pass reads position k in phase k.
The k-th non-empty cell in arrival order is thus processed k-th. The cluster is
named by its seed's position instead of its slot. The map and its write queue,
the sweep, the clear after reset, the parent choice, the sums, the ranking
(`cluster_rank`) and the publishing are those of run 28, and so is the pass
schedule, so `DONE_LATENCY` stays 47.

Two rules are checked on the way in, and an event without flags that breaks
either is rejected. It is published like a flagged one (count 0, layer sum 0,
every rank reads zero) and `cluster_reject` is high with its `cluster_done`.

### Ports

| Port | Bits | Use |
|---|---|---|
| `clk`, `rst` | 1, 1 | core_clk and core_reset, reset asserted asynchronously |
| `cell_valid`, `cell_first` | 1, 1 | one cycle per slot, first cell of the event |
| `cell_slot` | 5 | not used, the receivers still drive it |
| `cell_address`, `cell_energy` | 9, 8 | the slot's content, energy 0 for an empty slot |
| `layer_verdict`, `layer_flags` | 1, 3 | after the last cell, flags sampled with it |
| `cluster_done`, `cluster_count`, `layer_sum` | 1, 6, 13 | published list, 47 cycles after `layer_verdict` |
| `cluster_reject` | 1 | rule broken, set with `cluster_count` |
| `rank_address`, `rank_energy`, `rank_record` | 5, 13, 138 | read by rank from the cycle after `cluster_done`, E in the same cycle, record in the next |
| `table_write_enable`, `table_write_address`, `table_write_data` | 1, 11, 32 | geometry table write, address {cell, word} |
| `table_read_enable`, `table_read_address`, `table_read_data` | 1, 11, 32 | geometry table read, data in the third cycle |
| `check_start`, `check_done`, `check_error` | 1, 1, 1 | table check |

The parameter `LAYER` (4 bits) goes into bits 137 to 134 of `rank_record`.

`cluster_count`, `layer_sum` and `cluster_reject` are registers loaded at the
end of the cycle before `cluster_done`, so all three are valid in the
`cluster_done` cycle (V + 47 for a verdict in cycle V) and hold until the next
one. A reset clears them. `cluster_reject` is high exactly when the event's
verdict had no flag, its first cell did not come during the map clear after a
reset, and its non-empty cells broke the order or the address rule. In that
case `cluster_count` and `layer_sum` are zero. A flagged event and an event
that met the clear are published empty with `cluster_reject` low, whatever
their cells, because the rule applies only to events without flags and the
events that meet the clear are published "with clean flags" and then lost
(specification, Latency, Lost events). The trigger path ORs `cluster_reject`
into the payload bit of the layer's flags.

### Cycles

| Step | Cycle, verdict in cycle V |
|---|---|
| Last cell on the input | V - 1 |
| Last cell in the intake: stored at its position, key compared, queued | V |
| Count and order flag copied for the pass | V + 1 |
| Last queued map write, at the latest | V + 2 |
| Pass load | V + 3 |
| Repeated address of the last write compared, flag set at the end | V + 4 |
| Position k read, neighbors looked up | V + 5 + k, V + 7 + k |
| Position k opens or joins, its cluster's rank updated | V + 12 + k, V + 14 + k and V + 15 + k |
| `cluster_done` with count, sum and `cluster_reject` | V + 47 |

The last map write comes at V + 2 at the latest because the queue drains at
least one entry per cycle from the end of the previous event's lookups
(V' + 38, with V' at most V - 60) and two per cycle outside the sweep, while
cells arrive at most one per cycle. With all 32 cells queued behind those
lookups, the queue is empty at V' + 62. The "map write late" simulation check
did not fire in any run below.

### Order rule

Each non-empty cell's key {E, address} is compared in the intake register with
the key of the non-empty cell before it in the same event (`previous_key`,
one 17-bit comparator). A key that is not lower sets `misordered`, which the
first cell of the next event clears. It is copied for the pass one cycle after
the verdict, when the last cell has left the intake and before the next event's
first cell can get there. Note that two equal keys have equal addresses, so
a repeated key also breaks the address rule. The rule is checked in arrival
order, which the receivers make the decoding order of the specification, and
`cell_slot` is not looked at.

### Address rule

The three map copies were already mapped to DP16KD in read-before-write mode
(`WRITEMODE_A` and `WRITEMODE_B` are `READBEFOREWRITE` in the netlists of
runs 28, 29 and 30), and the queued writes leave the read data of their port
unused. So a queued write returns the entry that it replaces, and we take
copy 0's outputs from the p5 registers two cycles after each write. If that
entry has the writer's tag and a non-zero energy, an earlier cell of the same
event had the address. For example, cells of energy 60 and then 30 at address
77 give keys that fall, but the second write reads {tag, position 0, 60} and
the event is rejected. The result is held in one flag per bank, which the
first cell of the bank's next event clears and which is read at publishing.

The check costs no block RAM, 28 flip-flops of write delay and two 5-bit
compares, and it is exact for three reasons.

* Every non-empty cell of an event that did not meet the clear is written once
  through the queue, in arrival order.
* Two queue entries with one address never go out in the same cycle (the
  same-address bit of run 20), so a later write always reads the earlier one.
* An entry with the same bank and tag from an earlier event cannot be there.
  The sweep zeroes every entry within 32 uses of its bank, and the clear after
  a reset zeroes the entries of a cut stream or pass. A zeroed entry has
  energy 0, and a written one never has.

A repeated cell's map write cannot reach a later event. Both writes carry the
rejected event's own tag and are swept like any other entry before that tag
comes round again, and they never share a cycle, so no entry is left with a
mixed value. The pass of a rejected event still runs. With cells out of order a
parent may come later, and the cell then reads a stale cluster number and
updates sums and ranks of a cluster that this event did not open. The opened
flags, the rank array and the count restart at every pass load, and a
cluster's sums restart when it opens, so none of this survives into the next
event, and the published count of 0 hides the list itself.

### Runs

| Run | Change | Fmax seed 1, 2 (MHz) | LUT4 | FF | Worst path (ns) |
|---|---|---|---|---|---|
| 29 | cells by arrival position, no order array, order and repeated-address rules, `cluster_reject` | 108.1, 111.5 | 4,825 | 2,744 | rank loop into the rank enables (9.25, 8.97) |
| 30 | pass count reset (below) | 107.9, 112.1 | 4,814 | 2,744 | rank loop into the rank enables (9.27, 8.92) |
| 30b | run 30 with the ranking's moves decided from keys (below), not kept | 113.3, 112.5 | 5,785 | 2,759 | new rank count into the rank registers (8.82, 8.89) |

Runs 29 and 30 used 9 DP16KD, 4 MULT18X18D and 152 TRELLIS_RAMW on both
seeds. Run 30 is the final RTL (the comments were edited after it). Its worst
path, seed 1:

```
Info:   clk-to-q  0.46  0.46 Source rank.rank_of[0]_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  9.27 Source rank.rank_of[17]_TRELLIS_FF_Q_1.CE
Info: 2.77 ns logic, 6.50 ns routing
ERROR: Max frequency for clock 'clk': 107.91 MHz (FAIL at 133.00 MHz)
```

This is the rank loop of runs 26 and 28, which did not change. The old rank of
the updated cluster is selected out of 32 and compared with every rank. The make target
exits with an error, as it must while 133 MHz is missed.

Run 30b (`flow/ooc.sh cluster-keywin`, on copies under `build/cluster/keywin/`)
tried one way out of that loop. A cluster moves down when its key lies between
the updated cluster's old key and its new one, and the old key is the E and
seed read from the sums at p9. With a second 22-bit compare per cluster in the
compare cycle, the rank select and the rank compares go. It gave the same
counts, energies and records as run 30 on both check cases below, and the
worst path moved to the count of the clusters above (held_above into
rank_of). Over run 30 it gained 5.4 MHz on seed 1 and 0.4 MHz on
seed 2 for 971 LUT4 more, which would break the area aim, so it is not in the
RTL. Reaching 133 MHz would need both that and a count
split over two cycles.

### Before and after

| Figure | Aim | Run 28 | Run 30 |
|---|---|---|---|
| Cell order | processing order from the front end | any slot order, sorted on arrival | processing order, checked |
| LUT4 (nextpnr TRELLIS_COMB) | at most 5,200 | 6,857 | 4,814 |
| FF | at most 3,000 | 3,961 | 2,744 |
| EBR (DP16KD) | at most 10 | 9 | 9 |
| MULT18X18D | | 4 | 4 |
| Fmax, grade 7, seeds 1 and 2 | 105.6 and 109.8, 133 if possible | 105.6, 109.8 | 107.9, 112.1 |
| `cluster_done` after `layer_verdict` | 47 | 47 | 47 |

The area aims are met. Fmax is a little above run 28 on both seeds, but the
worst path did not change, so we count the difference as placement noise. 133 MHz is missed
by 1.8 and 1.4 ns, and the 100 MHz floor is met with 0.73 ns on seed 1.
Fourteen units at 4,814 come to 67,396 LUT4, against 95,998 at run 28. That is
an estimate from the out-of-context figure and has not been packed into the
image.

### Least latency

The pass schedule is kept so that `DONE_LATENCY` stays 47, but the pass can
start earlier now that no order array has to settle. A copy with the pass load one cycle after the verdict
(phase 0 at V + 2, `cluster_done` at V + 45) passed the check bench below on
both cases with no in-flight or map-late report. Starting one cycle earlier
still would need the count and the order flag taken from the intake in the
verdict cycle (44), and reading position 0 in the verdict cycle itself would
give 43, with the first lookup in V + 3 just after the last possible map write
in V + 2. Neither was tried. Below 43 the first lookup would meet that write
and need forwarding, so by this argument 43 is the floor of this pipeline and
45 the least that was run.

### Checks

`make cluster-lint` is clean. It failed on a copy with a misspelt signal
(`cell_cuont`), passed in through `CLUSTER_RTL`.

`make cluster-smoke`, with the smoke testbench as it stands in the tree for
the new rules, passed on run 30: `PASS 600 events`, with 64 events rejected of
64 expected and 10 flagged events that broke the rule. With the repeated-address
check removed (the first fault below), the same target failed with 203 FAIL
lines, the first `FAIL event 36: cluster_reject 0, expected 1`.

A throwaway bench under `build/cluster/tb/` (not in the repository) drives 14
clusterers with model case files and compares, for every layer and event,
`cluster_count`, `layer_sum`, `cluster_reject`, the 47-cycle latency and all 32
ranks of `rank_energy` and `rank_record` with the model's `clusters.hex` and
the payload flags of `sorted.hex`. The cells go in the receivers' decoding
order, in three schedules (a burst right before the verdict, cells spread over
the slot, a burst at the start), and every fifth or seventh event forces an
alignment or CRC flag on about half of its layers, which must then be empty
and not rejected. The model (`model/`, built into `build/cluster/model` with
the flags of `mk/model.mk`) wrote two cases:

| Case | Events | Content | Result |
|---|---|---|---|
| `rules` | 40 | seed 5, two empty slots per event that repeat a cell's address, order broken in 6 layer events (one also with a bad CRC), an address repeated in 5 (one of them also out of order), one marker error | 36,400 checks, 0 errors, 7 rejects expected and seen |
| `repeats` | 60 | seed 9, three empty slots per event that repeat a cell's address, two layers with a repeated address in every event, order broken in one more layer in 15 events | 54,600 checks, 0 errors, 128 rejects expected and seen |

Forced flags hit a layer event with a broken rule in both cases (events 4 and
34 of `rules`), so `cluster_reject` is seen to stay low there.

Planted faults in copies of the run 30 RTL, run with this bench on the
`repeats` case by a script under `build/cluster/faults/`:

| Fault | Result |
|---|---|
| repeated address not seen on port A writes | caught, first at event 0 |
| repeated address not seen on port B writes | caught, first at event 2 |
| reject raised for flagged events too | caught, first at event 13 |
| order rule not checked | caught, first at event 1 |
| repeated-address flag never cleared | caught, first at event 2 |
| rejected event keeps its count | caught, first at event 0 |
| each cell compared with the event's first cell, not the one before | caught, first at event 1 |

The script reports a copy that does not compile as not built and a run
without its closing line as not finished. Its first pass reported every copy
as not built, because the bench had lost the default of its latency macro.

The port B fault was missed on the `rules` case, whose repeated writes all
went through port A, which is why the `repeats` case was written.

One thing failed during the work. The first run of the bench, on the run 29
RTL, gave X for every count. The pass count had no reset, so
`phase < pass_count` was X after reset, and through `p1_valid` it reached the
queue's fill decision and the repeated-address flags. The count is now reset. In the device it was harmless
(phase stays 63 until the first pass load), but the four-state run needs it.
Run 30 is run 29 with that reset.

### Not checked

`make unit-cluster` was not run on run 30. Resets were exercised only by the
smoke testbench. The read-before-write behaviour of DP16KD is taken from the
yosys mapping library, which offers `WRITEMODE` `READBEFOREWRITE` for the map's
18-bit ports, and from our own RAM model. It has not been seen on a device.
A run of the bench with one unit replaced by the synthesized netlist of run 30
was tried and gave X on that unit, because the yosys ECP5 simulation library
has DP16KD only as a black box, so the netlist is not simulated either. The
mode is said to exist only for port widths of 9 and 18 bits in a public ECP5
RAM wrapper that we read, which the map's width meets, but we have not checked
this in the vendor's documentation. The trigger path with `cluster_reject`,
the image's pack and the port paths named in the run 28 section are not
covered by these runs.

## Design up to run 28

The clusterer takes the cell stream of the specification (Internal interfaces,
"Cell stream, layer event buffer to clusterer"). The slots of an event come in
any order and with any gaps, at most one per cycle, and `layer_verdict` follows
the last cell. The list is published a fixed 47 cycles after the verdict.

| Port | Bits | Use |
|---|---|---|
| `cell_valid`, `cell_first` | 1, 1 | one cycle per slot, first cell of the event |
| `cell_slot`, `cell_address`, `cell_energy` | 5, 9, 8 | the slot and its content |
| `layer_verdict`, `layer_flags` | 1, 3 | after the last cell, flags sampled with it |
| `cluster_done`, `cluster_count`, `layer_sum` | 1, 6, 13 | published list, 47 cycles after `layer_verdict` |
| `rank_address`, `rank_energy`, `rank_record` | 5, 13, 138 | read by rank from the cycle after `cluster_done`, E in the same cycle, record in the next |
| `table_write_enable`, `table_write_address`, `table_write_data` | 1, 11, 32 | geometry table write, address {cell, word} |
| `table_read_enable`, `table_read_address`, `table_read_data` | 1, 11, 32 | geometry table read for the register bus, data in the third cycle |
| `check_start`, `check_done`, `check_error` | 1, 1, 1 | table check, unchanged |

We keep the single pass in descending key order {energy, address} of the
earlier design. In that order a cell finds its parent's cluster already
final, and the sums need one read per cell. What changed is everything around
it.

* Arrival order (`cluster_order`). Every non-empty slot is stored at its slot
  number and compared with the stored cells. One subtraction per stored cell
  gives the order (the borrow) and the duplicate test (address bits all zero).
  The ranks count all non-empty cells, ties going below, so a duplicate keeps a
  rank and the pass skips it. A cell is kept unless a lower slot has its
  address, and a kept cell is dropped when a lower slot with the same address
  comes later. The duplicate rule therefore follows slot numbers whatever the
  arrival order. The count above a new cell is summed over two cycles, and its
  rank loaded one cycle after the other ranks move, with the move that the
  next cell gives it added in. Ranks and kept bits are final at the end of
  V + 2 for a verdict in cycle V.
* Cell map write queue. The cell map (three true dual-port block RAMs, bank
  from the event parity, tag from the next five event bits) is read on all six
  ports by the pass of the previous event while the next event's cells arrive.
  Kept cells therefore wait in a 32-entry queue in two distributed RAM halves
  and are written whenever the pass does not use the ports, two per cycle.
  Two queued cells with one address never go out in the same cycle, so the
  later one (the lower slot) wins. A simulation check reports any lookup that
  finds a queued entry of its own event ("map write late").
* Sweep. Sixteen map entries of the finished bank are zeroed in phases 36 to
  51, after the lookups, so every entry is swept within 32 uses of its bank,
  before its tag comes round again.
* Clear after reset. A reset can cut a stream, whose event number the next
  event then uses again, or a pass before its sweep, which leaves entries that
  would match an event 64 later. The whole map is therefore zeroed after every
  reset, two entries per cycle for 512 cycles. Meanwhile no kept cell is
  queued, and an event whose first cell comes during the clear is published
  empty, as if flagged.
* Pass. Three cycles after the verdict the ranks and kept bits are copied, and
  phase 0 follows. A flagged verdict copies no kept bits, so the layer is empty
  and its sum zero. The rank k cell is read at phase k + 1, its six neighbors
  are looked up at phase k + 3, and it opens or joins a cluster at phase k + 8.
  Only the chosen parent's key is compared with the cell's key (parent
  processed earlier, else the fallback seed of the specification, Clustering,
  Assignment). The layer sum is accumulated over the visited cells.
* Ranking (`cluster_rank`). Each cluster keeps its key {E, seed address} and
  its rank. An update compares the new key with all keys in one cycle, and in
  the next the clusters it passed (higher rank before, lower key now) move one
  down, while it takes the count of keys still above it. A new cluster passes
  nobody, because its key is below every cluster opened before it.
* Publishing. The last rank update lands at the end of phase 42. In phase 43
  `cluster_done` is high with the count and the layer sum, and the ranks, the
  opened flags and the count are copied for the lookup at the end of that
  cycle. A rank is looked up by matching it against the copied ranks, so the
  earlier table of the cluster at each rank, shifted on every update, is gone.
  `rank_energy` comes from distributed RAM in the address cycle, the record
  from block RAM (SU, SV, SUU, SVV above bit 4) and distributed RAM (E, seed,
  low SVV bits) read with the held cluster. Both hold two events.

| Step | Cycle, verdict in cycle V |
|---|---|
| Last cell on the input | V - 1 |
| Last cell compared, kept and ranked | V, V + 1, V + 2 |
| Ranks copied (pass load) | V + 3 |
| Rank k cell read, neighbors looked up | V + 5 + k, V + 7 + k |
| Rank k cell opens or joins, its cluster's rank updated | V + 12 + k, V + 14 + k and V + 15 + k |
| Last rank update (k = 31) | V + 46 |
| `cluster_done` high with count and sum, ranks copied | V + 47 |
| List read by rank | V + 48 to V + 107 |
| Sweep of the finished bank | V + 40 to V + 55 |

The latency is 47 cycles from `layer_verdict` (`DONE_LATENCY`), 48 from the
last cell, within the specification's 60 (Latency, the budget table). It is
fixed, and the smoke and unit testbenches check it on every event. The design
assumes verdicts at least 60 cycles apart, which the fixed event slot gives,
and at most 60 cycles from `cell_first` to the verdict. The last cell is
kept in V + 2 and can be written to the map in V + 4, three cycles before the
first lookup. The queue check above never fired in the smoke runs, which
include the receivers' schedule (32 consecutive cells in the order 0, 1, 17,
2, 18 and so on to 15, 31, 16, verdict right after).

A core reset clears the pass, the arrival order, the queue and the published
list (`cluster_done` low, count and sum zero, `rank_energy` zero). The event
whose stream or pass it cuts is lost and gives no `cluster_done`. The map is
then zeroed for 512 cycles, and the events whose first cell falls in that time
are published empty at the usual latency, about eight events after a reset
ends. The geometry tables and the event counter are kept, the counter on
purpose, because the map tags come from it.

## Latency cut from 56 to 47 (run 27)

The image met the limit of 120 crossings but was a little over the 3.0 us of
the requirements in time at the worst arrival phase (specification, Latency),
and every core cycle taken out of the clusterer moves the rest of the chain. We went through every registered
stage from the last cell to `cluster_done` and found nine cycles.

* Eight cycles were idle. The list was copied at phase 51, the end of the
  sweep, while the last rank update lands at the end of phase 42. Nothing
  after the pass waits for the publishing: the sweep and the queued map
  writes go on as before, and the next event's pass starts no earlier than
  V + 63. The copy is now made at phase 43.
* One cycle comes from what the sorter reads. It takes the count, the sum and
  the flags in the `cluster_done` cycle and reads ranks from the next cycle on
  (addresses from t0 + 1 to t0 + 59, port table of `sorter.v`), and both
  testbenches do the same. So `cluster_done`, the count and the sum go out in
  phase 43, taken from phase 42, when the count is already final, and the
  copy for the lookup is made at the end of phase 43. The lookup keeps its own
  copy of the count (6 FF), so in the `cluster_done` cycle the previous list
  still answers whole, in its sixtieth cycle.

For a list published in cycle t0, `rank_energy` answers for addresses in
t0 + 1 to t0 + 60 and `rank_record` for addresses in t0 + 1 to t0 + 59, the
record coming one cycle later. Before the change these windows were t0 to
t0 + 59 and t0 to t0 + 58.

Three further ideas gave no cycle.

* Starting the pass with the last cell instead of the verdict. The pass
  already starts in the first cycle in which the ranks are final: the last
  cell's rank is loaded at the end of V + 2 and the ranks are copied in V + 3.
  Knowing the last cell a cycle earlier (the 32nd cell, or the verdict one
  cycle after it) only helps if the order array also gets a cycle shorter,
  and its count over two cycles is what run 26 needed for timing.
* Publishing the low ranks early. The last cell of a pass can join any
  cluster and lift it over the one above it, so even rank 0 can change with
  the very last update. For example, two clusters of E 100 with seeds 50 and
  40 are ranks 0 and 1, and a last cell of energy 1 that joins the second
  swaps them. No rank is final before the last update.
* Taking a register out of the pass. The stages after the geometry and map
  block RAMs register their outputs, because the block RAM clock-to-output
  time is most of the cycle. The parent choice was split over three stages
  in the earlier runs to meet timing, and the register in front of the rank
  compare feeds the rank loop, which is the worst path of the unit. We did
  not try removing any of them, because each would lengthen a path that was
  split for timing.

The latency is the same for every event because `phase` restarts only at
the pass load, three cycles after each verdict, and `cluster_done` is decoded
from it. The pass visits rank k in phase k whatever the data (positions past
the kept cells are simply empty), and a cell needs 11 stages from its
position to its rank update, so the last update of any event lands at the end
of phase 42 at the latest. Two simulation checks in the RTL hold this up on
every event: one reports a count taken while a cell is still in p1 or p10,
the other a rank copy with a cell anywhere between the position register and
the rank update. `make cluster-smoke` fails on either message. With the copy
one cycle earlier (latency 46, planted) the smoke run reported 701 errors
(counts, energies and records) and 146 copies in flight, so 47 is the floor
for this pipeline and not a margin.

## Table read port

The geometry table can be read over the register bus in the configuration
state. A request puts its cell on the pass's geometry address register (p1)
for one cycle, and the entry comes back through the registers that hold the
block RAM outputs for the pass (p3), so the read uses no new block RAM and no
new RAM port. The word number follows the request through three registers
and picks the word out of p3.

| Port | Bits | Use |
|---|---|---|
| `table_read_enable` | 1 | request, one cycle per word |
| `table_read_address` | 11 | {cell, word}, as `table_write_address` |
| `table_read_data` | 32 | the word as written (word 0 neighbors 0 to 2, word 1 neighbors 3 to 5, word 2 u and v), unused bits zero, word 3 reads zero |

A request in cycle t returns its word in cycle t + 3, valid in that cycle
only, and a request can be made every cycle. A read takes the address of
whatever cell the pass has in p1 in that cycle, so that cell is clustered
wrongly. That is harmless in the configuration state, where the outputs idle,
and the reason the port is only for that state. During the table check,
words 0 and 1 return the check's entries instead, and the simulation reports
a geometry port collision.

The top level drives the port from the same register as the table writes. For
a read of `0x0010_0000 + A` in the configuration state it raises
`table_read_enable` of layer `A[16:13]` for one cycle with
`table_read_address = {A[12:4], A[3:2]}`, takes that layer's
`table_read_data` three cycles later and completes the request with it. A read
outside the configuration state, of a layer above 13 or of word 3 should
complete with an error, like a write.

## Before and after, runs 18 to 28

| Figure | Aim | Earlier design, run 18 | Run 26 | This design, run 28 |
|---|---|---|---|---|
| Stream | any slot order, gaps | 32 consecutive slots in order | any order and gaps | any order and gaps |
| LUT4 (nextpnr TRELLIS_COMB) | about 2,000 | 6,454 | 6,765 | 6,857 |
| FF | | 4,127 | 3,949 | 3,961 |
| EBR (DP16KD) | 7 to 8 | 9 | 9 | 9 |
| MULT18X18D | 4 | 4 | 4 | 4 |
| Fmax, grade 7, seeds 1 and 2 | 133 MHz | 116.6, 121.1 | 107.1, 112.2 | 105.6, 109.8 |
| Fmax, grade 7, seeds 3 and 4 | | | 108.7, 107.3 | 109.8, 110.6 |
| Latency | 60 after the last cell | 52 after the last cell | 56 after the verdict, 57 after the last cell | 47 after the verdict, 48 after the last cell |
| Geometry table read | register bus | none | none | 3 cycles, no new block RAM |

The stream interface, the latency and the read port are met. The area aim is
not: 14 units need about 96,000 LUT4 against the device's 83,640, and the
image still cannot be placed. The run 28 RTL is 92 LUT4 and 12 FF larger
than run 26. A run of it with the read port taken out (seed 1, 112.8 MHz)
gave 6,782 LUT4 and 3,955 FF, so the latency cut costs 17 LUT4 and 6 FF and
the read port 75 LUT4 and 6 FF. The port's logic is a word select of 30 data
bits with two or three inputs each and a select of 9 address bits. Timing at 133 MHz is missed by 1.9 and 1.6 ns, and the 100 MHz
floor is met with 0.5 ns on seed 1.

## Where the area went at run 26

A hierarchical synthesis of the run 26 RTL (`synth_ecp5 -nowidelut
-noflatten`, counting LUT4 plus two per CCU2C plus six per distributed RAM
block) gives 6,128 against nextpnr's 6,765.

| Part | LUT4 equivalent | FF |
|---|---|---|
| Cluster ranking (`cluster_rank`) | 1,582 | 993 |
| Arrival order and duplicates (`cluster_order`) | 1,525 | 999 |
| Pass, queue, map clear, parent choice, publishing (`cluster_layer` itself) | 1,588 | 1,889 |
| Cluster sums, 32 x 134 distributed RAM | 544 | |
| Record parts, 64 x 26 and 64 x 13 | 389 | |
| Cells by slot 64 x 17, queue 2 x 16 x 29, cluster table 32 x 5 | 302 | |
| Table check | 198 | 128 |

The weight of each kind of logic was measured in a small calibration
synthesis and pack (`nextpnr-ecp5 --pack-only`, a throwaway test that is not
in the repository). A 32 x 125 distributed RAM
with one read port packs into 512 TRELLIS_COMB, about six per 16 x 4 block.
A 32-entry array of 22-bit keys with a comparator and a rank counter per entry
packed into 2,159. A comparator costs one LUT4 per bit in carry logic, so 32
of them cost 550 to 700 before any counter or multiplexer is added.

The pass needs the cells in descending key order, and the ranking needs to
follow cluster sums that grow until the last cell. Each is a 32-entry array
of that kind, and together they are half of the unit. We looked at the ways to
drop one of them and found none that fits the 56 cycles of run 26 and the
nine block RAMs. At 47 cycles there is even less room.

* Cells in slot order with a union of labels (about 130 LUT4) removes the
  arrival array, but a cell's earlier descendants must then be merged into its
  parent's sums, which needs a second 134-bit read port on the sums (another
  544 plus an adder), the ranking must also remove clusters, and the seed
  address must be read by label. The estimate came to about 75 LUT4 less.
* Cells in ascending key order close each cluster once, so the ranking could
  take final keys only, but the order array stays and the sums again need two
  read ports.
* Ranking after the pass needs all 496 comparisons in the dozen cycles
  between the last sum (V + 44) and publishing at run 26's latency, which is
  more comparators than now. At 47 cycles there are three.
* Time-multiplexing either array over two cycles halves its comparators but
  takes one cell every two cycles, and the receivers send 32 cells in 32
  consecutive cycles (specification, Link receivers), so the ranks would be
  final 32 cycles late.
* Sums and records in block RAM would save about 930 LUT4, but the published
  list is read for 60 cycles while the next pass updates the sums, so they need
  two sets of four 36-bit block RAMs, 14 instead of 9 per unit.

The unit is thus far from the plan's 1,500 because both sorts must be done
within the event at one item per cycle, and every structure we found for that
has a comparator per entry. Reaching about 2,000 needs a change of the contract
rather than of the RTL, for example ranking done once per event by the sorter
for all layers together, a latency that leaves 32 cycles for a sequential
sort, or more block RAM per unit. That decision is open.

## Runs 19 to 28

| Run | Change | Fmax seed 1, 2 (MHz) | LUT4 | FF | Worst path (ns) |
|---|---|---|---|---|---|
| 19 | any slot order: slot-indexed arrival array, duplicates by slot, write queue, pass from the verdict, earlier ranking | 100.6, 97.8 | 7,496 | 4,032 | queue RAM, same-address compare, map address (9.9, 10.2) |
| 20 | ranking by rank counters and a match on the copied ranks, counts as adder trees, same-address flag kept in the queue entry | 101.1, 96.3 | 6,806 | 3,740 | rank match, distributed RAM, held record (9.9); queue RAM, map address (10.4) |
| 21 | queue head read a cycle ahead into registers | 94.9, 94.5 | 6,827 | 3,797 | queue count and pointer adders, queue RAM (10.5, 10.6) |
| 22 | read pointer kept with its next three values, record rest read with the held cluster | 102.8, 108.1 | 6,944 | 3,791 | rank loop into the rank enables (9.7); arrival count into a rank (9.2) |
| 23 | one subtraction per stored cell for order and duplicate, one precedence compare per cell | 107.1, 107.4 | 6,703 | 3,880 | rank loop into the rank enables (9.3, 9.3) |
| 24 | map cleared for 512 cycles after a reset | 104.6, 110.8 | 6,762 | 3,891 | arrival count into a rank (9.6); rank loop (9.0) |
| 25 | two unused wires and a comment removed | 104.6, 114.3 | 6,762 | 3,891 | arrival count into a rank (9.6, 8.8) |
| 26 | count above a new cell summed over two cycles, pass one cycle later, same latency | 107.1, 112.2 | 6,765 | 3,949 | rank loop into the rank enables (9.3, 8.9) |
| 27 | latency 47 (ranks copied in phase 43 with `cluster_done`, count and sum taken a cycle earlier), read port with its own address select on the three geometry RAMs and a held data register | 106.5, 106.3 | 6,851 | 3,988 | rank loop into the rank enables (9.4, 9.4) |
| 28 | read port through the pass's p1 address and p3 registers, data in the third cycle only | 105.6, 109.8 | 6,857 | 3,961 | new rank count into the rank registers (9.5, 9.1) |

Run 19 is the first cut on the new stream. Dropping the shifting rank table in
run 20 saved 614 LUT4 in the ranking. The queue paths of runs 19 to 21 ran from
a distributed RAM read through an adder or a compare into the addresses of
three block RAMs, and they went once the map addresses came from registers and
no adder sat before the queue read. Run 22 paid 139 LUT4 for a second
distributed RAM, so that E for `rank_energy` is read in the address cycle and
the rest of the record with the held cluster, which took the rank match off
the register-to-register paths. Run 24 added the map clear after a reset,
which a smoke case showed to be needed (below). Its worst path counted the
stored cells above an arriving cell (a tree of 32 bits) and loaded the count
as that cell's rank, with 0.4 ns to spare at 100 MHz. Run 26 sums the count
over two cycles and adds in the move that the next cell gives the new rank,
and the pass starts one cycle later, which the latency had room for. Run 26
was the final RTL before the latency cut. Its worst path, from the report of
seed 1:

```
Info:   clk-to-q  0.46  0.46 Source rank.held_target_TRELLIS_FF_Q_22.Q
Info:      setup  0.00  9.34 Source rank.rank_of[10]_TRELLIS_FF_Q.CE
Info: 2.49 ns logic, 6.84 ns routing
ERROR: Max frequency for clock 'clk': 107.09 MHz (FAIL at 133.00 MHz)
```

This is the rank loop of the ranking: the old rank of the updated cluster is
selected out of 32, compared with every rank, and the result enables the rank
registers that move down. Routing is three quarters of it. Taking the old rank
a cycle ahead with a correction for the update before (as the earlier design
did) puts as many logic levels on the new path, so we left it. Run 26 was
repeated on its final RTL, which differs from it only in comments, and gave
the same figures. The make target exits with an error, as it must while
timing fails.

Runs 27 and 28 cut the latency and added the read port. Run 27 gave the read
its own address select in front of the three geometry RAMs and a 32-bit data
register. Run 28 sends the read address through the pass's p1 register
instead and takes the data from the p3 registers, which saved 27 FF. Run 28
is the final RTL (the comments were edited after it). Neither run touched the
ranking, and both worst paths are still in it. Run 28, seed 1:

```
Info:   clk-to-q  0.46  0.46 Source rank.held_above_TRELLIS_FF_Q_18.Q
Info:      setup  0.00  9.47 Source rank.rank_of[30]_TRELLIS_FF_Q.DI
Info: 2.49 ns logic, 6.98 ns routing
ERROR: Max frequency for clock 'clk': 105.55 MHz (FAIL at 133.00 MHz)
```

Seed 1 came out 1.5 MHz and seed 2 2.4 MHz below run 26, on paths whose logic
did not change, so we ran seeds 3 and 4 on both RTL versions to see the
spread.

| Seed | Run 26 RTL (MHz) | Run 28 RTL (MHz) |
|---|---|---|
| 1 | 107.1 | 105.6 |
| 2 | 112.2 | 109.8 |
| 3 | 108.7 | 109.8 |
| 4 | 107.3 | 110.6 |
| Mean | 108.8 | 108.9 |

The two versions have the same mean, and the seeds spread over about 5 MHz
in both, so the change in Fmax is placement noise. Every run meets 100 MHz.

## Checks up to run 28

`make cluster-smoke` (`tests/tb/cluster_smoke_tb.v`) drives 600 events, one
per slot of 60 cycles and every tenth slot longer (61 to 72 cycles), and
compares count, layer sum, every `rank_energy` and every `rank_record` with a
sequential reference in the testbench, and `cluster_done` with the fixed
latency from the verdict. The list is read in every cycle from the one after
`cluster_done` to the next `cluster_done`, ranks 0 to 31 first and random
ranks after them. In the cycle of the next `cluster_done` the old list must
still answer (an empty one after a reset). Every event has one of five slot orders (0 to 31,
k then 16 + k, random, 31 to 0, the receivers' order) and one of four
schedules (a burst right before the verdict, a burst at the start of the slot
and the last cell alone, random gaps, two cells every 3.5 cycles). The
directed events are sent in all five orders: two equal neighbors, a plateau
chain of eight equal cells, a falling ridge, duplicates with lower and higher
slots arriving in both orders, 32 cells in a patch, 32 isolated seeds, an
empty event, two full events with flagged verdicts, and the inconsistent
tables (cells that list each other as direction 1, and a direction 3 that
only the tie rule decides). The table check is run on the grid (no error), on
the inconsistent table (error) and after restoring it. Before each of the
first two checks the table is read back over the read port, all 2,048 words
of the grid and the 52 words of cells 399 to 411 after the inconsistent
entries are written. The reads go out in runs with random gaps, and each word
is compared in exactly the third cycle after its request. About one random
event in eight has a flagged verdict.

Two core resets are in the sequence. The first cuts a stream in its last
three cycles, so the next event's first cell comes in the first cycle after
the reset. The second cuts the pass of the event before, again with a cell in
the first cycle after it. The cut events must give no `cluster_done`, the
events whose first cell comes during the map clear must be published empty,
and no first cell may come within 16 cycles of the end of the clear. The
event whose pass is cut carries a cell in the addresses its own sweep would
have zeroed, and the event 64 later, which has the same bank and tag, carries
a lower neighbor of it that must stay a seed (the testbench reads the unit's
event counter to set this case up). A watchdog at 2 ms of simulated time
reports a time-out as a failure, and it was seen to fire with a shortened
limit. The run passes (`PASS 600 events`), and the target fails on any FAIL
line, any map or geometry port report, or a report of a publish in flight.

`make unit-cluster` (14 clusterers against the C++ model, directed, bad
table, false lock and full cases, with the stream in the receivers' order)
passes on the run 28 RTL: 462,208 checks passed, 0 failed, with every one of
the 5,223 lists at 47 cycles from the verdict, the unit's `DONE_LATENCY`. Its
testbench leaves the read port unconnected. `make cluster-lint` is clean, and
it was seen to fail on a copy with a misspelt signal.

Planted faults in copies of the run 28 RTL, made and run with the smoke
testbench by a throwaway script under `build/cluster/faults/` (not in the
repository):

| Fault | Result |
|---|---|
| ranks copied one cycle earlier, latency 46, testbench at 46 | caught, 701 errors from event 25 on, 146 count and 146 rank copies in flight |
| latency 48 in the RTL | caught, event 0 |
| word 1 of a read returns word 0 | caught, 525 errors |
| read data one cycle early | caught, 2,099 errors |
| read address taken from the wrong bits | caught, 1,572 errors |
| lookup with the new count in the `cluster_done` cycle | caught, 131 errors, first at event 14 |

With the read fault in place, `make cluster-smoke` with `CLUSTER_RTL` pointed
at the copy exited with an error. Two things failed during this work. A first
version of the read port held its data in a register, and the read-back then
went out one word per cycle without gaps, so a data register loaded one cycle
early gave only two errors, the last word of each burst. The gaps were added
for that. And the first smoke run with reads up to the next `cluster_done`
failed on a record read in the cycle in which a reset was asserted. The reset
clears the published list at once, so the testbench no longer checks the
record of an address given before a reset.

Planted faults in copies of the run 26 RTL, by the same kind of script:
under `build/cluster/faults/` (not in the repository), run with the smoke
testbench:

| Fault | Result |
|---|---|
| duplicates decided by arrival, not by slot | caught, first at event 16 |
| two queued cells with one address written together | caught, first at event 212 |
| map sweep disabled | caught, first at event 152 (tags come round after 64 events) |
| flags ignored at the verdict | caught, first at event 35 |
| ranking moves every lower key down, ignoring the old rank | caught, first at event 20 |
| latency 57 in the RTL | caught, event 0 |
| parent precedence by energy only | caught, event 0 |
| queue entries read in the cycle they are written | caught, event 0, with 156 map reports |
| map clear after reset writes nothing | caught, event 140 only (the stale entry case) |
| map clear after reset ends after one cycle | caught, first at event 68 |
| rank load of a new cell without the move from the next cell | caught, event 0 |

The runner first counted a copy that did not compile as caught. It now
reports such a copy as not built, and a run without its closing line as not
finished. The smoke target also failed on real faults during the work: two
queued cells with one address written in one cycle (fixed by the flag
above), and a testbench schedule that dropped a cell in slots over 65 cycles.
The hazard behind the map clear was found by working through a reset case,
not by a failing run. The stale entry case was added for it, and it fails
without the clear (table above).

## Earlier design, runs 1 to 18

Runs 1 to 18 took the clusterer from a merge-sort design (176 cycles from
`cell_first`, 108,028 LUT4, not placed) to the array design of run 18 (83
cycles from `cell_first`, 52 after the last cell, 6,454 LUT4, 4,127 FF, 9 EBR,
4 MULT18X18D, 116.6 and 121.1 MHz). Most steps split a loop or a long cone
across a register. The block RAMs are marked `no_rw_check`. This stays safe
in the new design, because no read whose data is used meets a write at the
same address in the same cycle: queued writes wait for cycles without
lookups, sweep and clear never share a cycle with them (a simulation check
reports it), two queued writes to one address never go out together, records
are written in
one bank and read in the other, and the geometry is written only in the
configuration state.

## Not checked at run 28

The new latency has not been run through the trigger path, whose schedule
(`CLUSTER_LATENCY` of the top level) still says 56, so `make trigger-smoke`
and the top-level testbenches will fail until the top level takes 47 and
wires the read port. Bus reads during a pass or during the table check, and
reads through the register slice, are not covered. Resets other than the two
core resets above, a table check overlapping
events, four-state behaviour after reset beyond the smoke run, and streams
with gaps or other orders in the unit testbench (its CI run uses the
receivers' order only) are not covered. The `rank_address` to `rank_energy`
path (match on the copied ranks, distributed RAM) and the block RAM output to
`rank_record` are port paths, which the out-of-context run does not time. In the image they meet
registers of the sorter and need checking there. The 133 MHz target and the
area aim are missed, as above.
