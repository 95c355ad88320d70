# Sorter, out-of-context timing on grade 7

The sorter (`rtl/sort/`) runs on core_clk at 100 MHz, so it is timed at
133 MHz, a third above. Every run below is `flow/ooc.sh NAME sorter 133 7 SEED`
on a copy of the files of `rtl/sort/` as they stood for that run (yosys
`synth_ecp5 -nowidelut`, nextpnr-ecp5 `--out-of-context --placer static`), with
seeds 1 and 2 side by side, and its reports are in `build/ooc/NAME-s7-seedN/`.
LUT4 is nextpnr's TRELLIS_COMB count, which includes the LUTs of the
distributed RAM and the carry cells. The plan's budget is 5,000 LUT4 and no EBR.

The committed design is the one measured as `sort` by `make
sortfinal-sort-ooc`. It reaches 120.4 and 118.8 MHz on grade 7 (seeds 1 and
2) at 5,309 LUT4, 7,000 FF and 129 RAMW. The 133 MHz target, the plan's 5,000
LUT4 and the aims of 4,500 LUT4 and 4,000 FF are all still missed. The latency
is 7 core cycles from `cluster_done` to the commit, and the ports, the read
window (addresses from t0 + 1 to t0 + 59) and the write schedule are those of
sort-r11, which the sections after the next one describe.

## Area and flip-flops

We cut the holding registers and one lane FIFO without touching the take
loop. `make sortfinal-sort-ooc` now runs seeds 1 and 2 side by side and prints
both summaries from the reports, and the sort-h runs are the same flow on
copies in `build/sort/`. The synthesis column counts LUT4, two per CCU2C and
six per DPR16X4 from `synth_ecp5 -nowidelut -noflatten`, which is the figure
that nextpnr prints as Total LUT4s before packing.

| Run | Change | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | LUT4 | FF | RAMW | Synthesis LUT4 |
|---|---|---|---|---|---|---|---|
| sort-h0 | sort-r11 again, the design before this work | 116.3 | 117.2 | 5,565 | 7,386 | 172 | 5,055 |
| sort-h1 | header sums and flags straight into the header output register, one lane 2 FIFO for both linkers, rank of a taken head from `head_rank` | 114.7 | 113.2 | 5,322 | 7,070 | 129 | 4,800 |
| sort-h2 | as sort-h1, `head_rank` removed and the rank taken from the read port | 114.8 | 117.3 | 5,293 | 7,000 | 129 | 4,779 |
| sort | sort-h2 with the lane 2 owner cleared by reset and a simpler lane 2 room flag (committed) | 120.4 | 118.8 | 5,309 | 7,000 | 129 | 4,791 |
| sort-hx | as sort-h2, staging registers replaced by an AND-OR funnel from `held_record` (not kept) | 120.0 | 123.6 | 6,527 | 3,368 | 129 | 6,013 |

The header held its 14 sums and 42 flags for one cycle in `sums_hold` and
`flags_hold` before they were copied into `input_header_data`. They now go
into `input_header_data` at `cluster_done`, and only the count fields are
loaded six cycles later. This relies on the linker sampling the header only
with `input_header_write`, which `cone_linker` does, and on the next
`cluster_done` coming at least 60 cycles later. The rank of a taken head came
from `held_rank`, a copy of `head_rank`, which in turn is always the read
port minus one. The staging registers now take the port rank itself, which is two
past the taken head by then, and `order_key` forms ~rank as 1 minus it. That
removed 140 flip-flops, and the 70 of `head_rank` had their enable on the take
loop.

Lane 2 had a FIFO per linker because the last writes of one event overlap the
first of the next. Lane 2 now takes only from cycle 10 of an event on
(`LANE2_FIRST`), and its one FIFO is flushed in cycle 9, the cycle in which the
previous event reads its last position at the latest. An owner bit gives the
lane 2 head to the writer of its event only. Lane 1 alone takes 57 heads in
the window, so lane 2 has 49 cycles for the 7 or more that it must add, and it
is still stopped by its reservation count. This saved 43 DPR16X4 (258 LUT4 in
the synthesis count).

Seed 1 of the committed run is limited by the writer's look-ahead compare and
seed 2 by the take loop, neither of which we changed except that the lane 2
key RAM now feeds both writers:

```
seed 1
clk-to-q   0.46   0.46 read_pointer[1] copy
routing    1.04   1.50
logic      0.21   1.71 head_keys_2 DPRAM read
logic      0.21   3.43 energy compare
logic      0.21   6.00 equality and tie merge
logic      0.21   8.19 second_wins_next
setup      0.00   8.31 second_wins
1.92 ns logic, 6.39 ns routing

seed 2
clk-to-q   0.46   0.46 key_high
routing    1.60   2.06
logic      0.38   3.22 comparator carry out
logic      0.21   4.74 decide[0].any4
logic      0.21   5.49 decide[0].p
logic      0.21   7.35 decide[0].lane_take.taken
logic      0.21   8.30 live_update[0].next_live
setup      0.00   8.42 live[0]
2.46 ns logic, 5.96 ns routing
```

The runs between sort-h1 and the committed one (113.2 to 120.4 MHz) have the
same two loops, so we read their spread as placement, as between sort-r10 and
sort-r11.

Where the committed design spends its logic (synthesis count):

| Part | LUT4 | FF |
|---|---|---|
| 91 head comparators, 637 CCU2C | 1,274 | |
| two lane funnels, OR over the 14 staging registers of each lane | 1,350 | 3,918 |
| held head records, 14 of 134 bits | | 1,876 |
| three lane FIFOs with two key copies each, 129 DPR16X4 | 774 | |
| writer record multiplexers and write data | 276 | 276 |
| header output register | | 241 |
| head keys | | 196 |
| list counts, read ports and everything else | 1,117 | 493 |

Two other levers gave nothing. The 14-bit `>=` of the head
comparators already maps to 7 CCU2C and no LUT, and one 22-bit carry chain for
the writer's compare came out 21 LUT4 larger than the split compare
(synthesis only, not kept). The two copies of each head key in the RTL are
merged by yosys into one, so there is no duplicate to remove.

The aims cannot both be met with the present read port. A head can be taken
in consecutive cycles, and then the sorter needs the record of rank h and the
energy of rank h + 1 in the same cycle from a port that reads one rank, so
every layer must hold its head record (1,876 FF). Up to 64 records leave these
14 registers per 60-cycle event, and one 14-to-1 selection moves at most one
record per cycle, so two selections of about 139 bits are needed. With the
staging registers cleared by their synchronous reset, each selection is a
plain OR of 5 LUT4 per bit and costs 14 FF per bit. Without them it is an
AND-OR of about 9 LUT4 per bit. sort-hx measures the second way: 3,368 FF and
120.0 and 123.6 MHz, but 1,218 LUT4 more than the committed design. We kept the
staging registers because the image is short of LUT4 (210%) far more than of
flip-flops (117%). If flip-flops become the limit, sort-hx is a change of the
staging block only and passes the same smoke test (300 events). Meeting both
aims needs a different interface, for example a second read address on the
clusterers' lists for `rank_record` alone, so that a record can be fetched by
pointer when it is written. That costs a read port in each of the 14
clusterers and was not studied further.

What was run on the committed files: `make unit-sort` (48,313 checks, 0
failed, latency 7), the same testbench on the case list of `unit-sort-long`
(668,713 checks over 5,074 events, 0 failed), `make sortfinal-sort-smoke`
(300 events, 16,600 records, 0 errors), `make sortfinal-faults` (all 9 sorter
faults and the 6 finalize faults detected), `make sortfinal-lint`, the
trigger path smoke test of `mk/top.mk` in all six phase cases (17 passed, 0
failed in every case, 498 frames against the model with 13 core and link
resets, and the same with the sorter of sort-h0), and the four-state run of
the top level (2 passed, 0 failed). The long unit run, the trigger path test
and the four-state run were built in `build/sort/` with the commands of their
make targets. The two new planted faults, `lane2_flushed_early`
(LANE2_FIRST 9) and `lane2_seen_by_both` (owner bit ignored), fail the smoke
test with 24 and 593 errors, and LANE2_FIRST 52 failed it too (42 errors),
because lane 2 then has too few cycles. `make sortfinal-sort-ooc` fails as it
must, since both seeds miss 133 MHz, and with a sorter that does not parse it
reports "no report from seed 1" and seed 2 and exits non-zero. The FIFO
pointer increment keeps the text of row 2 of `tests/mutations.tsv`, and that
planted fault (increment by 0) fails the smoke test with 16,598 errors.

Not checked: seeds other than 1 and 2, the system testbench, and the whole
image's placement with the new figures. The budget table of the
specification (Device budget) still gives sort-r11's 5,565 LUT4.

## Timing runs up to sort-r11

| Run | Change | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | LUT4 | FF | RAMW |
|---|---|---|---|---|---|---|
| sort-base | design as it stood before this work (that of sort-133f) | 88.4 | 89.1 | 6,409 | 7,351 | 168 |
| sort-r1 | take rule "at most one beater", end of list from the port rank, registered lane heads in the writer | 92.7 | 92.1 | 5,954 | 7,454 | 168 |
| sort-r2 | lane room as a multiplexer of three precomputed compares | 95.8 | 97.2 | 5,881 | 7,444 | 168 |
| sort-r3 | decision levels on kept wires, port rank cleared by a synchronous reset | 100.0 | 100.5 | 5,740 | 7,444 | 168 |
| sort-r4 | last decision stage in a kept module, a second copy for the head enables, end of list by equality | 107.5 | 112.7 | 5,643 | 7,360 | 168 |
| sort-r5 | writer compare split into energy chain, energy equality and tie chain, FIFO pointers cleared synchronously, four copies of the record select | 101.8 | 109.5 | 5,620 | 7,392 | 168 |
| sort-r6 | cluster count summed over three cycles | 117.3 | 106.8 | 5,592 | 7,472 | 168 |
| sort-r7 | writer choice worked out a cycle ahead and registered | 109.3 | 111.6 | 5,742 | 7,386 | 168 |
| sort-r8 | two copies of each head key, incrementers written out | 108.6 | 111.8 | 5,617 | 7,386 | 168 |
| sort-r9 | key part of each FIFO entry in its own RAM with its own read pointer | 107.7 | 105.1 | 5,591 | 7,386 | 172 |
| sort-r10 | next live flag in a kept module | 118.4 | 119.5 | 5,583 | 7,386 | 172 |
| sort-r11 | as sort-r10, head valid bit in its own register (committed before the area work) | 116.3 | 117.2 | 5,565 | 7,386 | 172 |
| sort-r12 | record rank taken from the port, writer operands chosen before one compare (not kept) | 113.6 | 116.1 | 5,623 | 7,316 | 172 |

Every version from sort-r1 on passed `make sortfinal-sort-smoke` (300 events)
on the same files, and every one except sort-r3 also passed `make unit-sort`
(48,269 checks against the model, latency 7).

## How the design spends its time

The structure is the one the sorter already had. Each cycle of the read window
the best list head goes to lane 1 and the best head of another layer to lane 2,
each lane feeds a FIFO per linker, and a writer per linker merges its two
FIFOs. A layer must be able to supply the head on consecutive cycles, so the
loop through the head register (register, comparator, decision, clock enable)
has to close in one cycle. That loop was the limit of sort-base:

```
clk-to-q   0.46   0.46 head_key[9]
routing    1.67   2.13
logic      0.38   3.30 CCU2C chain of the 14-bit comparison
logic      0.21   4.78 ... six LUT levels: (any, many) tree, take2, taken, capture
routing    1.28  11.32 head_key[9] clock enable
2.87 ns logic, 8.45 ns routing
```

Routing is about three quarters of every worst path in these runs. The 91
comparators take about 900 carry cells, a hop between two cells of the loop
costs 0.7 to 2 ns on grade 7, and the only lever that worked was to take LUT
levels, and with them hops, out of the loops.

## Cause and fix

Take loop (sort-r1 to sort-r4, sort-r10). A layer is taken exactly when at most
one other head beats it, so the lane decision is not needed inside the loop,
and the 13 beaters fold into three LUT levels: groups of four (any, many),
then two halves, then the take. The not-live case, the init cycle and a full
lane 2 are folded into the halves, so they cost no level. Abc restructured the
last level into two or three LUTs (sort-r2, sort-r3) until it was put into a
small kept module (`sorter_take`, with a copy `sorter_enable` for the 14 head
key enables). The other registers on the loop were cleaned up at the same
time: the port rank clear became a synchronous reset with priority over the
enable (no LUT in front of the enable), the end of a list became an equality
of port rank and count, the port rank increment was written out bit by bit
because yosys otherwise moves the enable into the adder's carry chain, and the
next live flag got its own kept module because abc kept pulling the lane-1
room logic in behind the take (sort-r9, two LUTs after the take). In sort-r10
the loop is down to the comparator and four LUTs:

```
clk-to-q   0.46   0.46 key_high
routing    1.84   2.30
logic      0.38   3.40 comparator carry out
logic      0.21   4.85 decide[9].any4
logic      0.21   5.81 decide[9].p
logic      0.21   6.75 decide[9].lane_take.taken
routing    1.36   8.11
logic      0.21   8.32 live_update[9].next_live
setup      0.00   8.44 live[9]
2.39 ns logic, 6.05 ns routing
```

Lane throttle (sort-r1, sort-r2). The reservation count sat behind the take
flags (14-input OR, adder, compare, then the live flag: 9.3 ns). The count now
tracks only the current event's lanes, and is compared against the three
limits its update can need, so the room flag is one multiplexer after the OR.
A full lane 1 now stops both lanes. This is safe because lane 1 always takes
the best remaining head, so while it holds 14 or more unwritten entries every
entry above the last of them is already selected.

Writer (sort-r4 to sort-r7, sort-r9). The merge compare of the 22-bit order
keys ran on one carry chain over four tiles, and its choice then fanned out to
138 multiplexer LUTs. The compare is now split (energy on a 13-bit chain,
energy equality on LUTs, the tie fields on a 9-bit chain), the choice is worked
out a cycle ahead for each of the three things the current cycle can do and
registered, four copies of the select drive the record multiplexer, and the
keys sit in their own RAM with their own read pointer. The visibility argument
is the one the writer already relied on: position i is selected by t0 + 2 + i
and readable from t0 + 5 + i, which is the cycle in which its choice is made.
In sort-r10 this path is level with the take loop:

```
clk-to-q   0.46   0.46 read_head (copy of read_pointer)
routing    1.90   2.36
logic      0.21   2.57 head_keys_a2 DPRAM read
logic      0.38   4.57 energy compare carry out
logic      0.21   7.51 equality and tie merge, then the three-way choice
setup      0.00   8.37 second_wins
```

Header count (sort-r5). With the loops shortened, the sum of the 14 cluster
counts in one cycle became the worst path (8 LUT levels, 9.8 ns). It is now a
registered tree over three cycles. The total is needed only for the record
count at t0 + 5 and the header at t0 + 6.

## Area

LUT4 went from 6,409 to 5,565. The saving came from the simpler take rule, the
pipelined count tree and the equality end-of-list test. For sort-r2, a pack of
the netlist (`nextpnr-ecp5 --pack-only`) showed where the rest goes:

| Part | LUT4 |
|---|---|
| 91 head comparators, carry cells included | about 1,850 |
| two lane funnels, 14-input OR over 143 bits each | 1,358 |
| four lane FIFOs and key copies (168 DPR16X4, 6 LUT4 each) | 1,008 |
| writer record multiplexers | 276 |
| everything else | about 1,400 |

A 14-bit `>=` costs 19 LUT4 after packing. Written as an addition or as a
subtraction with an explicit borrow it came out at 37 and 23. The four FIFOs
were needed because the last writes of one event and the first of the next
share cycles (the area work above shares the lane 2 FIFO). The first four parts alone come to about 4,500 LUT4, so the
budget cannot be met without a different structure, and no structure was found
that keeps the schedule and costs less.

## sort-r11 and the last timing attempt

sort-r11 differs from sort-r10 only in a register that lint asked for, and its
two seeds (116.3 and 117.2 MHz) against sort-r10's (118.4 and 119.5 MHz) show
the spread that placement alone gives here. Its worst paths are the two loops
once more, the take loop on seed 1 and the writer's look-ahead compare on
seed 2 (its 13-bit energy equality took three LUT levels):

```
seed 1  key_low -> comparator -> any4 -> p_many -> taken -> head_rank enable   8.60 ns
seed 2  read_head -> head_keys_b2 read -> equality tree -> merge -> choice     8.53 ns
```

sort-r12 moved the record's rank off the take loop (taken from the port one
cycle later instead of from a register loaded by the take) and chose the
writer's operands before a single compare, with the energy compared both ways
on two carry chains. The writer dropped off the worst path, but both seeds
were then limited by the take loop (8.80 and 8.61 ns) and came out lower, at
58 LUT4 more, so it was not kept.

## What did not work and what is left

- Two copies of each head key (sort-r8) did not shorten the key-to-comparator
  hop (still 1.5 to 2.1 ns) and were kept only because they cost no LUTs.
- A keep attribute on a wire did not stop abc from folding logic across it
  (sort-r9). Kept module boundaries did.
- The remaining 1 ns to 133 MHz is in both the take loop and the writer's
  look-ahead compare. The known way to take the comparators out of the take
  loop is to register the pairwise order and update it from precomputed
  comparisons of the next keys, which needs about three times the comparators
  (roughly 3,500 LUT4 more). That is not affordable within the budget and was
  not tried.

Not checked: seeds other than 1 and 2, the heap placer, and the paths from the
clusterers' `rank_energy` and `rank_record` and into the linkers' input
buffers, which are unconstrained out of context. The read port is cleared
synchronously, so `rank_address` and the FIFO pointers are cleared only if
core_clk runs while reset is asserted.

## Earlier runs

These runs tuned the sorter before the restructuring above. Each was
`flow/ooc.sh NAME sorter 133 7 1 rtl/sort/sorter.v`, seed 1 only.

| Run | Change | Fmax (MHz) | LUT4 | FF | RAMW |
|---|---|---|---|---|---|
| sort-133 | first version | 62.9 | 6,258 | 7,307 | 144 |
| sort-133b | loop variables local to each block, balanced "exactly one" tree, throttle from the previous cycle's takes | 86.9 | 6,062 | 7,307 | 144 |
| sort-133c | head valid bit folded into a 14-bit comparison, one take function per layer | 89.8 | 5,962 | 7,307 | 144 |
| sort-dev-nomerge | development run only, writer comparison stubbed out (`build/sortfinal/dev/`) | 87.5 | 5,744 | 7,135 | 140 |
| sort-133d | writer decides one cycle ahead from key copies, latency 6 to 7 | 85.0 | 6,383 | 7,329 | 168 |
| sort-133e | registered room flags for the lane throttle | 87.5 | 6,401 | 7,333 | 168 |
| sort-133f | registered writing flags in the writer | 88.4 | 6,409 | 7,351 | 168 |
| sort-133g | head keys cleared at cluster_done and a tie bit in the comparison (reverted) | 88.9 | 9,399 | 7,351 | 168 |

In sort-133 the exactly-one test was written as `x & (x - 1)`, a 14-bit
subtractor on a carry chain, and loop integers shared between always blocks
had become flip-flops. sort-133g showed that a comparison that differs between
its two directions stops yosys from sharing one carry chain per pair (919 to
1,556 CCU2C cells).
