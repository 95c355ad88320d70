# Cone linker, out of context on grade 7

The target is 80 MHz on LFE5U-85F speed grade 7 (60 MHz link_clk with a third
to spare), against the device budget of the architecture plan (section Device
budget): about 6,500 LUT4, 14 EBR and 12 MULT18 per linker. Every run below used `flow/ooc.sh` (synth_ecp5 -nowidelut,
nextpnr-ecp5 0.11 with `--placer static`, no allow-fail option), two seeds side
by side. The target is not met. The first three attempts reached 57.60 MHz at
best (run 5). The fourth attempt, at the end, aimed at half the area, cut it
by about a quarter and reached 61.48 and 59.47 MHz (run 16, the design in the
repository). The fifth attempt tried top-2 trees for the cold candidates and
a cheaper fetch of their state. Its best, run 24, took 16,622 TRELLIS_COMB at
59.52 and 58.15 MHz, and it was not kept, because it gives up the seed that
met 60 MHz for 6% of the area.

| Run | Design | Fmax seed 1 | Fmax seed 2 | TRELLIS_COMB | TRELLIS_FF | EBR | MULT18 | Latency |
|---|---|---|---|---|---|---|---|---|
| 1 | search tree with lists, serial update in the decision | 26.26 MHz | 27.40 MHz | 20,203 | 6,427 | 16 | 4 | 75 cycles |
| 2 | groups of eight, recency list, per-candidate join, mux select | 33.60 MHz | 35.29 MHz | 26,348 | 8,278 | 13 | 4 | 72 cycles |
| 3 | run 2 with the select and list update written as AND-OR | 53.07 MHz | 52.06 MHz | 26,469 | 8,278 | 13 | 4 | 72 cycles |
| 4 | third attempt: narrow cold select, held state fetched by one-hot, distance of the joined state in the next decision | 52.60 MHz | 51.96 MHz | 22,287 | 8,807 | 13 | 4 | 72 cycles |
| 5 | run 4 with a shifting recency list, k from threshold masks, S read in the select stage | 55.61 MHz | 57.60 MHz | 22,756 | 8,942 | 13 | 4 | 72 cycles |
| 16 | fourth attempt: k for the candidates only, sums in one block RAM, counters a cycle late, winner as an index | 61.48 MHz | 59.47 MHz | 17,652 | 8,223 | 15 | 4 | 72 cycles |
| 24 | fifth attempt: cold candidates' S and axis from one RAM per group | 59.52 MHz | 58.15 MHz | 16,622 | 5,103 | 15 | 4 | 72 cycles |

Fmax is the figure after routing. Latency is `event_start` to `table_ready`
as the smoke testbench sees it. TRELLIS_COMB counts LUT4s, the halves of
every CCU2C and the LUTs of distributed RAM, so it is the figure to compare
with the LUT4 budget.

## Calibration of the search

Before writing the first unit we timed the bare search: 64 distances and a
one-pass argmin tree between two registers, no loop around it (`flow/ooc.sh
cal-exp cal 80 7 1`, a throw-away file under `build/link/exp`). It reached
33.19 MHz with 7,457 TRELLIS_COMB and 1,317 TRELLIS_FF. A tree level costs
about 3.3 ns and the distances about 7 ns.

## Run 1: first complete linker (fails)

`flow/ooc.sh link cone_linker 80 7 SEED rtl/link/cone_merge.v rtl/link/cone_linker.v`.
The worst path (seed 1, 34.31 ns, of which 25.46 ns routing) was the decision
cycle: it dropped the last decision's entry from the root lists, read the
state of the surviving heads from distributed RAM, formed k, the step and the
new axis, S + E and its bitlen, and only then selected by the winner.

```
Info:   clk-to-q  0.46  0.46 Source last_index_TRELLIS_FF_Q.Q
Info:      logic  0.21  6.35 Source state_ram.0.8_DO_1_LUT4_C_Z_...
Info:      logic  0.38 20.62 Source state_ram.0.0_DO_3_..._CCU2C_S1$CCU2_COMB0.F
Info:      logic  0.21 33.87 Source pick_u_LUT4_Z_2.F
Info:      setup  0.00 34.31 Source hot_u[0]_TRELLIS_FF_Q_2.M
```

## Run 2: groups of eight and a recency list (fails)

The unit was rebuilt as `cone_linker.md` describes: 64 distances and the
pairwise order inside each group of eight in one stage, one cold candidate
per group in the next (best and second best, the second best taken when the
decision running in the same cycle touches the best), and a decision over 8
cold candidates and a three-entry recency list. Every candidate computes its
own joined state (step, difference to the next record, its distance, S + E,
bitlen, next k) in parallel with the 55 comparators, and the winner selects
one. The entry array is in flip-flops. The front end reads slot 0 in the
`event_start` cycle, which with the shorter search gives 72 cycles instead of
75. The smoke testbench, the five committed model cases and the planted fault
behaved as expected before this run.

`flow/ooc.sh link2 cone_linker 80 7 SEED rtl/link/cone_group.v rtl/link/cone_linker.v`

| Seed | After placement | After routing |
|---|---|---|
| 1 | 27.80 MHz | 33.60 MHz |
| 2 | 31.28 MHz | 35.29 MHz |

The worst path (seed 2, 28.3 ns, 6.9 ns logic and 21.6 ns routing) starts at
a cold candidate's distance, goes through a decision comparator and about
eight LUT levels of winner logic, and then through two carry chains named
after the selected difference before it ends in the front of the recency
list:

```
Info:   clk-to-q  0.46  0.46 Source cold_distance[7]_TRELLIS_FF_Q_5.Q
Info:    routing  1.74  2.20 Net cand_distance[10][5] (37,31) -> (51,31)
Info:      logic  0.38  3.11 Source $nextpnr_CCU2C_1755$CCU2_COMB0.F
Info:      logic  0.21 15.99 Source pick_du_LUT4_Z_2_D_..._CCU2C_A1_B1_LUT4_...
Info:      logic  0.38 19.91 Source pick_du_LUT4_Z_2_D_..._CCU2C_S1$CCU2_...
                         Sink recent_distance[0]_TRELLIS_FF_Q_7.DI
```

The cause is in synthesis, not in the structure. The select was written as
an if chain, which becomes a mux, and the per-candidate adders all share one
input (the record step p' - p, or E for S + E). Yosys then merges such adders
into one behind the mux (its sharing of mutually exclusive cells), so the
arithmetic that the structure keeps out of the loop lands after the winner
again. The fix is to write the select, and the recency list update that has
the same shape, as AND-OR, which forms no mux to share behind.

The area is also far from the plan, and larger than run 1. The synthesis
statistics give 4,937 CCU2C, 11,574 LUT4 and 181 DPR16X4. By our count the
64 distances take about 5,000, the 224 order comparators about 2,700, the two
data selects per group (distance, both differences, k and S of the best and
second best) about 4,500, and the 11 per-candidate joins with their 55
comparators about 3,500. The old tree carried fewer bits per candidate, so
the groups do not save area by themselves.

## Run 3: AND-OR select (fails, best so far)

`flow/ooc.sh link3 cone_linker 80 7 SEED rtl/link/cone_group.v rtl/link/cone_linker.v`

| Seed | After placement | After routing |
|---|---|---|
| 1 | 40.67 MHz | 53.07 MHz |
| 2 | 42.74 MHz | 52.06 MHz |

Synthesis now gives 4,938 CCU2C, 11,693 LUT4 and 181 DPR16X4, so the
sharing is gone at no cost. The worst path (seed 1, 18.8 ns, 2.7 ns logic and
16.3 ns routing) is no longer the decision loop. It runs inside the cold
select: from a recency index (the mask), through the best and second-best
logic of a group and the data select, into the cold candidate registers,
about twelve LUT levels in all:

```
Info:   clk-to-q  0.46  0.46 Source recent_index[1]_TRELLIS_FF_Q_4.Q
Info:      logic  0.21  5.05 Source cold_shift_c[3]_LUT4_Z_D_LUT4_Z_B_..._LUT4_D.F
Info:      logic  0.21 11.43 Source cold_shift_c[3]_LUT4_Z_D_LUT4_Z_B_..._LUT4_D_Z_LU...
Info:      logic  0.21 16.86 Source cold_difference_c[5]_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1.F
```

The stage decodes two recency indices, forms the best and second best from
28 order bits and the masks, and then selects 56 bits from eight entries twice.
Each of these is a few LUT levels, but in series they are too many for
12.5 ns, and with 26,000 TRELLIS_COMB spread over a wide area every level
costs more than 1 ns of routing. The decision loop itself does not appear
among the worst paths of this run.

## Where this leaves the linker

The best figure is 53.07 MHz (run 3, seed 1), two thirds of the target and
below the 60 MHz link_clk itself, at 26,469 TRELLIS_COMB per linker against
6,500 planned. The loop restructuring worked as intended: the compare and
select of the decision no longer limit. What limits now is the stage in
front of it, and the size.

The next step we would take, not run yet, is to split the cold select over
two cycles. The masks of recency slots 0 and 1 are known a cycle earlier
apart from the newest decision, so the best and second best can be formed
from the order bits one cycle ahead with three candidates kept, the data
selected in the following cycle, and the last decision handled by the same
second-best rule. That adds one stage of latency (73 cycles) and one spare
per group.

The size is the larger problem. About 5,000 TRELLIS_COMB go to the 64
distances, which any one-record-per-cycle search over 64 entries needs,
about 2,700 to the 224 order comparators, and about 4,500 to selecting full
candidate data (distance, both differences, k and S) out of each group
twice. Two linkers at this size take about 53,000 of the device's 83,640
LUT4, so the design does not fit next to the rest of the plan. Narrowing the
candidate data (S from a distributed RAM read by index, the second best only
as an index) and fewer, larger groups are the obvious directions, and the
budget in the plan needs to be revisited with these figures.

## Not checked

No run at 60 MHz was made. Hold times were not looked at because setup
fails. The 2,000-event model case (`make link-model`) was started on the run 2
design and stopped to keep within two cores for the place-and-route runs, so
it has not completed on any version.

## Third attempt: where the area and the delay go

We started from the synthesis statistics of run 3 with the hierarchy kept
(`synth_ecp5 -nowidelut -noflatten`, `build/link/stat`). The eight
`cone_group` instances held 993 LUT4 each, 7,944 in all, nearly all of it the
two data selects (best and second best, 56 bits each). The rest of the unit
was 4,938 CCU2C, 5,786 LUT4 and 181 DPR16X4. A throw-away calibration of the
pieces (`build/link/exp`, one cell each through `flow/ooc.sh`'s tools) gave
these figures:

| Piece | Before packing | TRELLIS_COMB after packing |
|---|---|---|
| distance, `|du| + |dv|` with two negations | 28 CCU2C, 18 LUT4 | |
| distance, ones' complement plus the sign bits | 18 CCU2C, 20 LUT4 | 70 |
| 11-bit comparator | 5 CCU2C, 1 LUT4 | 17 |
| 11-bit subtraction | 6 CCU2C | 18 |

The packer adds about six TRELLIS_COMB to every carry chain, so a short chain
costs half again its own size. That makes the 224 order comparators of the
groups about 3,800 TRELLIS_COMB and the 64 distances about 4,500, together
8,300 before any candidate is handled. Any structure that keeps the pairwise
order inside groups of eight therefore stays well above 10,000.

We weighed a global tree of two-input compares carrying only (distance,
index), which is about a quarter of the comparators. It cannot drop entries
late: an entry touched by a decision that is still running when the tree
starts has a stale distance, and the only cure is a spare per such decision
at every level (top-2 for one, top-3 for two). With the search over two
cycles that is two spares, and a top-3 tree costs more than the pairwise
order it replaces. Masking every candidate of the running decisions instead
makes the candidate set grow by one each record. We kept the groups of eight
and the one spare per group, which handles the decision running in the same
cycle, and attacked the data width, the number of chains and the loop.

## Run 4: narrow cold select (fails)

Changes against run 3: the group select carries only distance and local
index, with a one-hot of the chosen entry; the decision fetches `du`, `dv` and
k of the cold candidate with that one-hot as an AND-OR from a copy of the
per-entry state held one stage longer (flip-flops only, no LUTs); S is read
from a small RAM per group; every candidate computes `x` and `-x` of its
joined state, and the next decision forms the distance with a select and one
adder; distances use the ones' complement form. The smoke testbench, the five
model cases and the planted fault behaved as expected before this run.

`flow/ooc.sh link4 cone_linker 80 7 SEED rtl/link/cone_group.v rtl/link/cone_linker.v`

| Seed | After placement | After routing |
|---|---|---|
| 1 | 43.56 MHz | 52.60 MHz |
| 2 | 45.48 MHz | 51.96 MHz |

Synthesis gives 4,325 CCU2C, 8,993 LUT4 and 221 DPR16X4 (18,969 LUT4 before
packing), and TRELLIS_COMB drops from 26,469 to 22,287. The speed did not
move. The worst path of seed 1 (19.0 ns, 4.2 ns logic and 14.8 ns routing)
is the decision loop itself: a recency distance, its comparator, the winner,
`touch` and the move-to-front selects of the recency list, which fan out to
every bit of the list. Seed 2 (19.3 ns) runs from a cold index through the
group RAM, S + E, bitlen, the subtraction and clamp of k, and the pick:

```
Info:   clk-to-q  0.46  0.46 Source recent_x_v[0]_TRELLIS_FF_Q_1.Q
Info:    routing  1.66  3.44 Net tag_c_..._CCU2C_COUT_CIN_...
Info:      logic  0.21 12.39 Source touch_LUT4_Z.F
Info:      logic  0.21 13.61 Source take_above_LUT4_Z_1.F
Info:    routing  3.27 19.01 Net cold_local_c[3]_LUT4_D_Z_...
Info: 4.24 ns logic, 14.77 ns routing

Info:   clk-to-q  0.46  0.46 Source cold_local[1]_TRELLIS_FF_Q.Q
Info:    routing  3.41  3.87 Net cand_index[4][1] (82,59) -> (32,54)
Info:      logic  0.21  4.08 Source group[1].energy_store.0.0$DPRAM_COMB0.F
Info:      logic  0.21 19.12 Source recent_shift[0]_TRELLIS_FF_Q_DI_LUT4_Z_1.F
Info: 5.68 ns logic, 13.57 ns routing
```

## Run 5: shifting recency list and k from masks (fails, best so far)

The recency list no longer moves entries to the front. Slot r holds the entry
touched by the decision r + 1 cycles back, the list shifts every cycle, and a
slot that has just won goes invalid as it moves. Only the front depends on the
decision, through the pick, so the fan-out of `touch` and the move-to-front
selects are gone. k is carried as k - 1, and the k of a joined state comes
from six masks formed a cycle ahead from the next record's energy, tested
against S + E without a carry chain. bitlen(S) is formed after the decision
for the array. S of the best and the second best is read from the group RAM
in the select stage. The two smoke seeds and the planted fault passed before
the run.

`flow/ooc.sh link5 cone_linker 80 7 SEED rtl/link/cone_group.v rtl/link/cone_linker.v`

| Seed | After placement | After routing |
|---|---|---|
| 1 | 43.85 MHz | 55.61 MHz |
| 2 | 46.65 MHz | 57.60 MHz |

Synthesis gives 4,195 CCU2C, 9,850 LUT4 and 221 DPR16X4, TRELLIS_COMB
22,756. Both worst paths are now the decision loop into the record counters:
a recency distance, the comparators, the winner, `open`, and the clock enable
of `entry_count` (seed 2, 17.4 ns) or of `unlinked_sum` (seed 1, 18.0 ns),
with 13 to 14 ns of it routing and 2 to 3 ns on the last net alone:

```
Info:   clk-to-q  0.46  0.46 Source recent_x_u[1]_TRELLIS_FF_Q_9.Q
Info:      logic  0.21 12.72 Source open_LUT4_Z.F
Info:    routing  1.17 13.89 Net open (65,54) -> (78,56)
Info:      logic  0.21 14.10 Source entry_count_TRELLIS_FF_Q_CE_LUT4_Z.F
Info:    routing  3.26 17.36 Net entry_count_TRELLIS_FF_Q_CE (78,56) -> (31,45)
Info: 3.97 ns logic, 13.39 ns routing
```

## Where the third attempt leaves the linker

The best figure is 57.60 MHz (run 5, seed 2) at 22,756 TRELLIS_COMB, against
80 MHz and about 10,000. Neither target is met, and 57.60 MHz is still below
the 60 MHz link_clk. The area came down by 3,700 (14%), the speed went up by
4.5 MHz over run 3. Latency stays at 72 cycles.

The cause of the speed figure is the decision loop: distance of a recency
entry, a 17-bit comparator, two levels of winner logic, and a select or
enable with a fan-out of 60 to 80. That is about eight LUT levels, and at
this size every level costs 1.2 to 1.6 ns of routing, so the loop sits near
17 ns whatever we move around it. The unlinked counters can leave the loop (a
cycle later is fine for them), which would only expose the next path of the
same depth. Reaching 12.5 ns needs a loop of four or five levels, which this
per-candidate structure with eleven candidates does not give.

The cause of the area figure is the search itself: about 8,300 TRELLIS_COMB
for 64 distances and the pairwise order of the groups, plus the per-chain
packing overhead. Two linkers at this size take about 45,500 of the device's
83,640 LUT4. A linker near 10,000 needs a search without the pairwise order,
which in turn needs a way to drop late-touched entries without spares. We
found none that keeps one record per cycle, and record that as the open
point of this unit.

## Not checked (third attempt)

No run at 60 MHz was made, and hold times were not looked at. `make
link-model` (2,000 heavy events) was not run on runs 4 or 5; `make
unit-link`, `make link-smoke` and `make link-fault` were run on the run 5
design. The unlinked-counter change above was not made or timed.

## Fourth attempt: area

The aim of this attempt was about 11,000 TRELLIS_COMB per linker, half of run
5, with Fmax on grade 7 no lower than run 5 and the same latency and ports.
We reached 17,652 TRELLIS_COMB (78% of run 5) at 61.48 and 59.47 MHz (run
16), so the speed aim is met and the area aim is not. Runs 6 to 16 used
`flow/ooc.sh` as before, with the names given below, and all of them fail the
80 MHz constraint, which ooc.sh reports as an error.

### Where the area went

We first synthesized pieces of run 5 alone (`synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --pack-only --out-of-context`, throw-away files in
`build/link/exp2`) and then the whole unit after each change in the same
way. The table gives TRELLIS_COMB after packing. The pieces do not add up
exactly to the unit, because packing differs in context, so the last row is
the unit's figure from place and route less the pieces.

| Function | Run 5 | Run 16 |
|---|---|---|
| 64 distance units, `\|du\| + \|dv\|` | 4,354 | 4,354 |
| pairwise order, 8 groups of 28 comparators | 3,376 | 3,376 |
| group selects, 8 `cone_group` | 2,361 | 2,361 |
| k - 1 for all 64 entries | 2,494 | 0 |
| decision, fetch, sums, memories, input, position, counters | 10,171 | 7,561 |
| unit after place and route | 22,756 | 17,652 |

A distance unit is three carry chains (18 CCU2C) and 20 LUT4, 68
TRELLIS_COMB. A comparator of eleven bits costs 15 either as a chain (five
CCU2C, one LUT4 and the packer's chain ends) or as plain LUT4, so writing the
comparators as logic saves nothing. The per-entry k - 1 was the largest
single waste: a signed subtraction and two limits per entry, 39 TRELLIS_COMB
each, for a value that only the chosen candidates use.

### Changes kept

* k - 1 is formed for the candidates only. A cold candidate reads bitlen(S)
  with S from its group's RAM (five more bits per word, one shared bitlen
  after the decision) and limits bitlen(S) - bitlen(E) in the decision. A
  recency slot forms it from S with the masks, which now sit at the use and
  no longer after every candidate's S + E.
* The recency list carries `x` only. Its distance is formed as ones'
  complement magnitudes plus both signs, which synthesis maps to one chain,
  so the negated copies and their subtractors are gone.
* S, the four moments and EEM share one 162-bit word in block RAM. This
  removes 120 distributed RAM cells and costs one more block RAM than the
  plan (15 per linker against 14).
* The two headers are plain registers (a distributed RAM before), the
  header copy taken in cycle 3 is gone, the rounding of DIV shifts first and
  increments eleven bits, and the decision leaves as an index (the 64-bit
  one-hot of the pick is gone, run 13), with the front slot's index kept per
  group for the masks (runs 14 and 16). The six masks of k - 1 are one
  registered thermometer and its shifts (run 15, 152 TRELLIS_COMB and 185
  flip-flops less).
* The counters take each decision one cycle late, and the threshold test is
  registered in stage c.

Measured on the whole unit with `--pack-only` while the changes went in (on
the quad version of run 6, see below): the first two items and the quads
together gave 19,409, the block RAM sums and k at the use 17,574, the header,
rounding and array write changes 17,172, and k of the cold candidates from
the stored bitlen 16,863.

### Runs

| Run | Name | Design | Fmax seed 1 | Fmax seed 2 | TRELLIS_COMB | TRELLIS_FF | EBR | RAMW |
|---|---|---|---|---|---|---|---|---|
| 5 | link5 | before this attempt | 55.61 MHz | 57.60 MHz | 22,756 | 8,942 | 13 | 221 |
| 6 | link6 | quads of four with their pairwise order, merged in stage c; k at the use; sums in one RAM | 53.46 MHz | | 17,564 | 8,118 | 15 | 101 |
| 7 | link-varB | run 6 with header registers, rounding, cold k from stored bitlen, S read before the hit | 54.03 MHz | | 16,825 | 8,438 | 15 | 48 |
| 8 | link-varA | run 7 with the pairwise groups of eight back | 59.45 MHz | | 17,393 | 8,566 | 15 | 48 |
| 9 | link7 | run 8 with the counters one cycle late | 56.25 MHz | 57.94 MHz | 17,419 | 8,568 | 15 | 48 |
| 10 | link-varD | run 11 with the negated copies of `x` back | 60.22 MHz | | 18,510 | 8,634 | 15 | 96 |
| 11 | link-varC | run 9 with two S RAM copies and the 17-bit key | 62.11 MHz | 57.33 MHz | 17,913 | 8,568 | 15 | 96 |
| 12 | link-varE | run 9 with two S RAM copies | 57.43 MHz | | 17,930 | 8,568 | 15 | 96 |
| 13 | link-varF | run 11 with the winner as an index | 55.58 MHz | 57.69 MHz | 17,634 | 8,376 | 15 | 96 |
| 14 | link-varG | run 13 with the front index kept per group | 58.34 MHz | 62.24 MHz | 17,618 | 8,408 | 15 | 96 |
| 15 | link9 | run 14 with the masks as one thermometer | 60.81 MHz | 56.92 MHz | 17,470 | 8,223 | 15 | 96 |
| 16 | link-varI | run 15 with the per-group copy formed from the wins | 61.48 MHz | 59.47 MHz | 17,652 | 8,223 | 15 | 96 |

Fmax is after routing. All runs have 4 MULT18X18D and a latency of 72
cycles. Run 16 is the design in the repository: its copy under
`build/link/varI` and `rtl/link/` are the same files (compared with `cmp`).
Runs 6 to 14 and 16 read their RTL from copies under `build/link/`. Run 14's
logic with only comments changed and one unused register removed (`link8`,
seed 1) gave 59.29 MHz against 58.34 MHz, which shows how far the figures move
between syntheses that should be equal.

**Quads (runs 6 and 7).** Pairwise order inside quads of four needs 96
comparators instead of 224, and a group of eight then merges its two quads
with three comparators in stage c. It saved about 570 TRELLIS_COMB against
the pairwise groups (run 7 against run 8), but it puts a comparator behind
the masks in stage c, and stage c became the worst path of both runs:

```
Info:   clk-to-q  0.46  0.46 Source pick_onehot_..._TRELLIS_FF_Q_1.Q
Info:      logic  0.40 10.08 Source cold_local_c[0]_..._CCU2C_COUT_...$CCU2_COMB0.FCO
Info:      logic  0.21 18.39 Source group[0].energy_store.0.3$DPRAM_COMB1.F
Info:      setup  0.00 18.51 Source cold_energy[0]_TRELLIS_FF_Q_4.DI
```

We went back to the pairwise groups, whose stage c has no carry chain.

**Counters and the S RAM (runs 9 to 12).** Run 9's worst path (seed 1,
17.78 ns) went from a recency distance through the winner and the group's
hit into the S RAM read. The two reads of the best and the second best had
been merged by synthesis into one read whose address follows the hit. Two
RAM copies (run 12) removed that path. Runs 6 to 9 and 12 compared a recency
slot with an 11-bit key and the index order as carry-in, since
`{d1, i1} < {d2, i2}` holds exactly when `d1 < d2 + (i1 < i2)`, instead of
the 17-bit key {distance, index}. It was neither smaller nor faster (run 12
against run 11), so the 17-bit key stays. Bringing back the negated copies
of `x` (run 10) cost 600 TRELLIS_COMB and gained nothing.

**The pick (runs 11 and 13).** In run 11 seed 2 (17.44 ns) the winner drove
the 64-bit one-hot of the pick, with 3.3 ns on its last net. Run 13 keeps
only the index and decodes it later, which moved the decode of the front
slot's mask to the start of stage c, with 2.6 to 3.7 ns of routing on the
decoded bits, and stage c was worst again. Run 14 keeps a copy of the index
per group (a flag and the local index) so that each group decodes its own
eight bits. Its worst paths were the decision loop into the group's hit
and the cold join:

```
seed 1, 17.14 ns: decision loop into the group's hit
Info:   clk-to-q  0.46  0.46 Source recent_x_v[2]_TRELLIS_FF_Q_9.Q
Info:      logic  0.40  3.53 Source cold_local_c[2]_..._CCU2C_COUT_...
Info:      logic  0.21 17.02 Source cold_local_c[5]_LUT4_C.F
Info:      setup  0.00 17.14 Source cold_local_c[5]_LUT4_C_Z_TRELLIS_FF_DI.DI
Info: 4.33 ns logic, 12.81 ns routing

seed 2, 16.07 ns: cold join, bitlen(E) through k - 1, the step and the pick
Info:   clk-to-q  0.46  0.46 Source bits_d_TRELLIS_FF_Q_1.Q
Info:      logic  0.40  2.88 Source pick_x_u_..._CCU2C_S0_CIN_...
Info:      logic  0.21 15.94 Source pick_x_v_LUT4_Z_8.F
Info:      setup  0.00 16.07 Source recent_x_v[0]_TRELLIS_FF_Q_10.DI
Info: 4.73 ns logic, 11.33 ns routing
```

**The last two runs (15 and 16).** Run 15 only simplified the masks, and
its seed 2 (17.57 ns) went from a recency distance through the winner into
`pick_index` and then through the compare that formed the per-group copy.
Run 16 forms the copy from the wins directly, beside the pick. Its worst
paths are stage c from that copy and the decision loop into the hit:

```
seed 1, 16.26 ns: per-group copy, masks, best and second best, S RAM
Info:   clk-to-q  0.46  0.46 Source front_local[1]_TRELLIS_FF_Q.Q
Info:      logic  0.21 13.34 Source group[1].select.local2_LUT4_Z_1.F
Info:      logic  0.21 15.29 Source group[1].energy_second_store.0.2$DPRAM_COMB2.F
Info:      setup  0.00 16.26 Source cold_energy[1]_TRELLIS_FF_Q_1.DI
Info: 2.96 ns logic, 13.31 ns routing

seed 2, 16.81 ns: recency distance, comparators, winner, hit
Info:   clk-to-q  0.46  0.46 Source recent_x_u[1]_TRELLIS_FF_Q_10.Q
Info:      logic  0.38  4.29 Source energy_write_..._CCU2C_CIN_...
Info:      logic  0.21 16.69 Source cold_local_c[2]_LUT4_D.F
Info:      setup  0.00 16.81 Source cold_local_c[2]_LUT4_D_Z_TRELLIS_FF_DI.DI
Info: 4.09 ns logic, 12.72 ns routing
```

### Where the fourth attempt leaves the linker

The linker now takes 17,652 TRELLIS_COMB, and two of them about 35,300 of
the device's 83,640 LUT4, against about 45,500 before and 13,000 in the plan.
Of the 17,652, 10,091 are the 64 distances, the pairwise order and the group
selects, which every one-record-per-cycle search of this kind needs. The
11,000 aimed at is therefore out of reach without a search that drops late
entries without the pairwise order, as the third attempt already concluded.
Quads were the one such search we built, and they cost speed.

Speed is better than run 5 on both seeds (61.48 and 59.47 MHz against 55.61
and 57.60), but seed 2 is still below the 60 MHz link_clk and both are far
from 80 MHz. The worst paths carry 12.7 to 13.3 ns of routing against 3 to 4
ns of logic. Runs 14 to 16 show that the same design moves by about 3 MHz
from seed to seed, so a single seed above 60 MHz proves little.

### Checks of the new logic

We built nine one-off copies of the run 16 design, each with one fault in
logic that this attempt added, and ran the smoke testbench (seed 1, 120
events) on each (`build/link/mut`). Eight failed: the count without the
pending opening (1,244 errors), the front slot missing from the masks (44),
the masks unshifted (11), the per-group local index of a recency win dropped
(98), DIV without its rounding increment (79), the recency distance without
the sign of `x_v` (23), the second S RAM read at the best's address (4), and
the unlinked sum taken from the wrong stage (50). The ninth, the limit of k
at 6 instead of 7 for a cold candidate, passed, because no event of the
testbench joins a cold entry with bitlen(S) - bitlen(E) of 6 or more and
then depends on the one-unit move. We added a directed event for it (event
5 of the smoke testbench), which fails on that copy, and `make link-fault`
now plants this fault as well.

### Not checked

No run at 60 MHz was made, hold times were not looked at, and only seeds 1
and 2 were run. Runs 6, 7, 8, 10 and 12 ran seed 1 only, because they
decided between variants. The area figures of the pieces come from
pack-only runs, not from placement. The tests on the final design are listed
in the linker's description (section Status).

## Fifth attempt: top-2 trees and the cold state in a RAM

The aim was at most 10,000 TRELLIS_COMB per linker and at least 60 MHz on
grade 7 on both seeds, with the linking rule, the ports, the latency of 72
cycles and the timing of `energy_write` unchanged. Neither is met. Its best
design reads the state of its cold candidates from one small RAM per group and
keeps the pairwise order of run 16. It takes 16,622 TRELLIS_COMB (run 24,
1,030 fewer than run 16) and reached 59.52 and 58.15 MHz against 61.48 and
59.47. The loop must hold 60 MHz on grade 7, and run 16 does on seed 1, so run
24 was not kept and the repository still holds run 16. The top-2 trees that this attempt set out to build
saved another 800 but lost 3 to 6 MHz, and they are not in the repository.

### Where a tree can drop the entries in flight

A decision is known as a mask from the cycle after it. A tree node that keeps
the best and the second best of its inputs stays exact when one of them is
masked before the node compares, but when a mask arrives after the node has
reduced its inputs, the node's second best may be the wrong one. So every cycle
between the masks and the decision costs one more kept entry at every node. The
masks of slots n - 3 and n - 2 are known in stage c at the latest, and slot
n - 1 decides during stage c, so one spare is enough only if the whole
reduction after the masks fits in stage c. A tree spread over stages a and c
would need the best three at every node, which the fourth attempt already
found dearer than the pairwise order. A top-2 tree over all 64 entries in
stage c alone is six levels of compare and select, about 20 ns by the
calibration of the first attempt. We therefore put top-2 trees inside the
groups, with the order of each pair taken in stage a and the merges in stage c,
and kept the spare per group and the eight cold candidates.

### Cold state from a RAM

The fourth attempt fetched `du` and `dv` of each cold candidate with a
registered one-hot from copies of all 64 differences held one stage longer, and
read S and bitlen(S) in stage c from two RAM copies per group. Here one
distributed RAM per group holds S, bitlen(S) and the axis of its eight entries,
written with the entry array, and the decision reads it by the registered local
index and forms `du` and `dv` with one subtraction each. This removes 3,120
flip-flops and about 1,050 TRELLIS_COMB (run 19 against run 16), but the cold
candidates' joined state now starts with a RAM read and a subtraction, and
that path is the worst of run 19 on both seeds:

```
run 19, seed 1, 17.13 ns
Info:   clk-to-q  0.46  0.46 Source cold_local[0]_TRELLIS_FF_Q_1.Q
Info:      logic  0.21  3.62 Source group[0].state_store.0.9$DPRAM_COMB3.F
Info:      logic  0.38  7.42 Source $nextpnr_CCU2C_1111$CCU2_COMB0.F
Info:      logic  0.21 11.12 Source group[0].state_store.0.2_DO_3_CCU2C_B1_S1_LUT4_Z.F
Info:      logic  0.21 17.01 Source pick_x_u_LUT4_Z_10.F
Info:      setup  0.00 17.13 Source recent_x_u[0]_TRELLIS_FF_Q_10.DI
Info: 4.94 ns logic, 12.19 ns routing
```

### Runs

All runs used `flow/ooc.sh` on grade 7 with an 80 MHz target, so every one of
them reports the constraint as failed. Runs 17 to 23 read their RTL from copies
under `build/link-five/`, run 24 is `make link-ooc` on the files of the attempt,
which are the logic of run 19 with names and comments changed, and run 25 is a
last try at the worst path of run 24 that did not help (its worst path still
starts with 3.7 ns to the RAM output).

| Run | Name | Design | Fmax seed 1 | Fmax seed 2 | TRELLIS_COMB | TRELLIS_FF | EBR | RAMW |
|---|---|---|---|---|---|---|---|---|
| 16 | link-varI | before this attempt | 61.48 MHz | 59.47 MHz | 17,652 | 8,223 | 15 | 96 |
| 17 | link-5a | top-2 tree per group of eight, cold state from a RAM per group | 55.07 MHz | 54.13 MHz | 15,787 | 4,911 | 15 | 88 |
| 18 | link-5b | run 17 with groups of 16 (four cold candidates) | 42.04 MHz | | 14,413 | 4,843 | 15 | 44 |
| 19 | link-5c | pairwise order of run 16, cold state from a RAM per group | 58.38 MHz | 59.08 MHz | 16,598 | 5,103 | 15 | 88 |
| 20 | link-5d | run 17 with the entry of recency slot 1 masked in stage a | 52.36 MHz | | 15,742 | 4,847 | 15 | 88 |
| 21 | link-5e | run 20 with the differences fetched as in run 16, S from the RAM | 52.96 MHz | | 16,208 | 7,727 | 15 | 48 |
| 22 | link-5k | run 20 with an invalid bit per entry and the pair order taken on valid entries | 55.43 MHz | 55.25 MHz | 15,810 | 4,847 | 15 | 88 |
| 23 | link-5m | run 22 with the fetch of run 21 | 53.42 MHz | 51.16 MHz | 16,241 | 7,727 | 15 | 48 |
| 24 | link | run 19 cleaned up, `make link-ooc`, not kept | 59.52 MHz | 58.15 MHz | 16,622 | 5,103 | 15 | 88 |
| 25 | link-5p | run 24 with a second copy of the local index for the RAM read only | 57.24 MHz | | 16,600 | 5,103 | 15 | 88 |

Fmax is after routing. Every run has 4 MULT18X18D and a latency of 72 cycles.
On grade 8 (seed 1 only) run 22 reached 65.33 MHz and run 19 66.56 MHz.

Four more variants were only synthesized and packed (`synth_ecp5 -nowidelut`,
then `nextpnr-ecp5 --pack-only`), against 17,778 TRELLIS_COMB for the files of
run 16 in the same flow: groups of 32 with two cold candidates 14,017, run 18
with `du` and `dv` computed in one carry chain 14,365 (against 14,413, so the
shared chain is not worth it), and pairs registered sorted in stage a with the
four cross comparisons of each quad taken in stage c 16,519.

**Trees (runs 17, 18, 20, 22).** The tree costs 811 TRELLIS_COMB less than the
pairwise order with the same fetch (run 17 against run 19). The pairwise order
makes stage c pure logic over registered comparison bits, and the tree puts two
comparisons in series behind the masks. In run 17 stage c was the worst path
on seed 1, with about eight LUT levels before the first carry chain:

```
run 17, seed 1, 18.16 ns
Info:   clk-to-q  0.46  0.46 Source front_local[6]_TRELLIS_FF_Q.Q
Info:      logic  0.40 12.15 Source group[6].select.chosen_..._CCU2C_B0_COUT_CCU2C_CIN$CCU2_COMB1.FCO
Info:      logic  0.21 18.04 Source group[6].select.chosen_LUT4_Z_2.F
Info:      setup  0.00 18.16 Source cold_local[6]_TRELLIS_FF_Q_2.DI
Info: 4.35 ns logic, 13.81 ns routing
```

Masking the entry of recency slot 1 already in stage a (its decision is known
there) and keeping an invalid bit per entry took stage c off the worst path
(run 22), and the cold join from the RAM became the worst, at 18.04 and 18.10
ns. Fetching the differences as in run 16 instead (runs 21 and 23) cost about
450 TRELLIS_COMB and did not help: the worst paths went to the loop into the
group's hit (run 21), to the S read in the decision and back to stage c (run
23). Groups of 16 (run 18) would cut
the decision to seven candidates and save another 1,374 TRELLIS_COMB, but
stage c then has three merges in series and reached 42 MHz (23.78 ns, 17.14 ns
of it routing).

### Where this leaves the linker

Run 24 is 16,622 TRELLIS_COMB, two of them 33,244 against 35,304 for run 16
and 13,000 in the plan, and 1 to 2 MHz slower than run 16. Run 24 has the same
worst path as run 19 on both seeds (16.80 and 17.20 ns), the cold candidates'
joined state behind the RAM read.

The smallest complete design we routed is run 18 at 14,413, and the smallest
packed is 14,017 with two groups. None of them comes near 10,000. The 64
distance units alone are about 4,350 (fourth attempt). The eight trees of run
17 come to about 4,900, the 5,737 of the pairwise order and group selects
measured in the fourth attempt less the 811 that run 17 saves against run 19.
Each decision candidate costs about 340 (run 18 against run 17, four
candidates fewer but a deeper tree). The position, the sums, the input and the
recency list come on top. A linker of 10,000 needs fewer distance units or
fewer decision candidates than one record per cycle over 64 entries gives with
this structure. We found no such structure, and the budget of the plan needs
to be revisited with these figures.

The worst paths of runs 17 and 19 to 25 were the decision loop, the loop into a
group's hit, the cold candidates' joined state and stage c, between 16.8 and
19.6 ns on grade 7 and each mostly routing (12 to 14 ns). Shortening one of
them by a LUT level only moves the worst path to the next.

### Checks of this attempt

On the run 24 design `make unit-link` (25,110 checks, none failed), `make
unit-link-long` (131,870 checks, none failed), `make link-smoke` (two seeds of
120 events and the five model cases) and `make link-fault` pass, and the
latency is 72 cycles. `make link-model` (the 2,000 heavy events, 12 minutes)
gave no error. None of these testbenches looks at `energy_write`, so we
also traced `energy_write`, `energy_index`, `energy_value` and `table_ready`
in every cycle of the smoke testbench (seed 2, 120 events) on run 16's files
and on run 24's. The two traces of 2,976 lines are identical. The
same trace from a copy with the limit of k at 6 differs from line 53 on.

The planted faults of `make link-fault`, moved to run 24's group file,
still failed the smoke testbench (8 errors for the group without its second best,
2 for the limit of k). The assertion that finds the planted line fails on a
group file without it. On the tree of runs 22 and 23 we planted two faults of
its own and ran the smoke testbench (seed 1): without the stage c mask of
recency slot 0 it gave 26 errors, and without the stage a mask of the entry
that is in recency slot 1 at stage c it gave 23. The files of runs 17 and 19
to 23 and of the sorted-pair variant passed the smoke testbench (run 17 the
whole `make link-smoke` and `make link-fault`, the others one seed). Run 18 and
the two other packed variants were not simulated.

`make link-ooc` now runs both seeds side by side and prints both summaries. It
fails, as before, because neither seed reaches 80 MHz. The repository went
back to run 16's files, with the planted faults at their old place, and the
files of run 24 are not kept.

### Not checked

No run at 60 MHz was made and hold times were not looked at. Runs 18, 20, 21
and 25 ran seed 1 only. The trigger path smoke test and the four-state
testbench, which see the linker inside the image, were not run, because they
build in other units' folders. The grade 8 figures are from seed 1 only. The area of the
pieces is inferred from differences between whole designs, not from separate
syntheses.
