# Finalize, out-of-context timing on grade 7

Finalize (`rtl/final/`) runs on link_clk at 60 MHz, so it is timed at 80 MHz,
a third above. Every run in the table is `flow/ooc.sh NAME finalize 80 7 1`
on the unit's files (seed 1, static placer), with its files in
`build/ooc/NAME-s7-seed1/`, except final-80i, which was run on a copy, and
final-80j and final-cut, run on seeds 1 and 2. The committed version is now
final-cut (section "Cutting the area" below). It meets 80 MHz on both seeds at
84.1 and 85.0 MHz with 5,076 LUT4 and 2,193 FF, which is within the flip-flop
aim but still above the 4,500 LUT4 aim and the plan's 3,500.

| Run | Change | Fmax (MHz) | LUT4 | FF | MULT18 | EBR |
|---|---|---|---|---|---|---|
| final-80 | first version | 72.2 | 5,375 | 2,580 | 12 | 2 |
| final-80b | word counter and cadence counter for the issue order | 84.3 | 5,368 | 2,587 | 11 | 2 |
| final-80c | lint cleanup, narrower pipeline registers (width rule before the change) | 82.6 | 5,310 | 2,580 | 11 | 2 |
| final-80d | widths from the exact numerator SUU x S - SU x SU, latency 12 | 54.0 | 5,697 | 3,391 | 22 | 2 |
| final-80e | found-above chain as one OR per slot | 61.4 | 5,702 | 3,391 | 22 | 2 |
| final-80f | found-above chain through kept groups of four | 59.2 | 5,710 | 3,391 | 22 | 2 |
| final-80g | slot match no longer gates the comparison, squares of the top nine bits of SU and SV from a table | 64.9 | 6,137 | 3,355 | 20 | 3 |
| final-80h | bitlen(S x S) from bitlen(S), normalization one stage later | 83.1 | 6,186 | 3,371 | 20 | 3 |
| final-80i | final-80h with two stages merged for latency 10 (not committed) | 67.9 | 6,311 | 3,122 | 20 | 3 |
| final-80j | pairs cut from the last stage (latency 11), commit with the first pair in the image, electron table read port; seeds 1 and 2 | 81.8, 82.7 | 6,422 | 3,324 | 20 | 4 |
| final-cut | ranked lists with their keys in LUT RAM, products in the multiplier registers, tail read from the linker, shorter shifters; seeds 1 and 2 | 84.1, 85.0 | 5,076 | 2,193 | 20 | 4 |

The plan's budget is 3,500 LUT4, 6 EBR and 12 MULT18.

## The exact variance numerator

The widths now follow the specification's rule with the numerator formed
exactly: `nu = SUU x S - SU x SU` (54 bits), then `DIV(nu, S x S, 2^20 - 1)`.
We compute S x S in the stage that reads S's reciprocal, and SUU x S and
SU x SU in the same stage as the products for u, v and em. The two are added
up in the next stage and subtracted in the one after. The numerator then
takes three 18 x 18 products with the reciprocal of S x S, and the 72-bit sum
is rounded and shifted by e like the other quotients. The width needs only
whether the quotient reaches 4,096, so the shifter keeps 13 bits and an OR of
the bits above. A negative numerator can only come from inconsistent sums and
is taken as zero.

This adds two stages. The first pair is written 12 link cycles after
`table_ready` instead of 10, and the commit 41 cycles after it instead of 39.
To keep the margin for back-to-back events at 36 cycles, the frame tail
(sector sums and flags) is loaded in event phase 4 instead of 2, because the
previous event's last tail word now leaves the pipeline two cycles later.

The multipliers are 20, against 11 before: SU and SV times R (two each), EEM
times R (one), S x S (one), SUU x S and SVV x S (two each), the low-by-low and
cross products of SU x SU and SV x SV (two each), and the numerators times R
(three each). The squares of the top nine bits of SU and SV come from a
512-entry table, which costs the third EBR. The widths of u and v cannot
share one datapath. Words issue three in every four link cycles to keep up
with one pair written per cycle, so u and v need six numerator divisions in
four cycles.

## final-80d to final-80g

The first run of the new datapath failed at 54.0 MHz. The worst path was the
running top-16 list again, now with 14.3 ns of its 18.5 ns in routing, because
the list sits among many more cells. The found-above chain (`hit_before`) was
a 16-step ripple. Writing it as one OR per slot (final-80e) or through kept
groups of four (final-80f) still left 15 to 20 LUT levels on the path, and we
did not work out how abc had arranged them. What helped was dropping the slot
match from the comparison. S of an entry never falls within an event, so its old slot is
never ahead of the new value, and the list being sorted with its valid slots
first makes `ahead` a prefix. The shift condition then needs only
`!ahead[s-1]` and the found-above bit.

That moved the worst path in final-80g to the normalization of S x S, where
the bitlen loop over 34 bits became a 34-deep priority chain into the table
address:

```
clk-to-q   0.46   0.46 square_2
logic      0.21   8.43 square_bits_2 ... (bitlen chain)
logic      0.35  10.22 square_bits_2 ... CCU2C (34 - bits)
logic      0.21  13.87 square_normal_2
setup      0.19  15.41 reciprocal_table.0.0.ADB8
```

bitlen(S x S) is 2 bitlen(S) or one less, and bit 2 bitlen(S) - 1 of the
square tells which. The normalization and the table read go one stage later,
since the reciprocal of S x S is not needed before the numerator products.

## final-80h

The committed version passes with 0.5 ns to spare. Its worst path runs from
S's reciprocal table through the SV product, a path the change left alone:

```
clk-to-q   4.85   4.85 reciprocal_table.0.0.DOA5
routing    2.39   7.25 reciprocal_2[5]
logic      3.50  10.75 sv_high_3 ... MULT18X18D
setup      0.00  12.03 sv_high_3
```

The output register of the EBR should take most of the 4.85 ns off this path
for one more cycle of latency. It was not tried.

## final-80i, latency 10

We tried to win the two cycles back on a copy of the committed file: the
numerator difference feeds its three products directly, and the width goes
straight into the electron table address. The run failed at 67.9 MHz, but the
worst path was the running list again (14.7 ns, 13 LUT levels from
`list_index` to the clock enable of `list_index`), which has the same logic
as in final-80h. The list's timing therefore moves with the placement by
several nanoseconds, and the run did not show whether the merged stages would
meet 80 MHz. The committed version keeps latency 12.

## Where the LUTs go

The blocks were not synthesized separately, so the split below is a count by
hand. The two running top-16 lists, one per linker, come to about 1,700 LUT4:
32 slots, each with a 23-bit comparison of (S, index), an index match and a
load-or-shift select. They exist because the table interface delivers one
entry per cycle, and a scan of 64 entries would add 64 link cycles (43
crossings) to the latency. We expect most of the 876 LUT4 added by the
change to be in the adders of the exact numerators (four sums of three 54-bit
terms, two 55-bit differences and two sums of three terms into 72 bits), but
this was not measured. The shifters by e after the products are full barrel shifters,
because the bits above the kept window feed the clamp.

The committed version was also run with seeds 2 and 3 (`build/ooc/final-80h-s7-seed2/`
and `-seed3/`). Both pass, at 82.6 and 83.9 MHz, with the worst path again from
the reciprocal table into a product (em and SV).

Not checked: the input paths from the linkers, which are unconstrained out of
context, and more seeds for final-80i.

## Cutting the area (final-cut)

The LUT4 column above is nextpnr's TRELLIS_COMB count, in which a carry cell
counts two. For the split below we synthesized with `synth_ecp5 -nowidelut
-noflatten` and counted LUT4, two per CCU2C and six per DPR16X4. Before the
change finalize was one module, so we synthesized its two running lists on
their own (the list code of final-80j cut into a module of its own) and took
the rest as the difference.

| Part | Before, LUT4 + 2 CCU2C + 6 DPR16X4 | Before, FF | After | After, FF |
|---|---|---|---|---|
| Two running top-16 lists | 2,500 | 768 | 1,992 | 908 |
| Datapath, tail, gearbox and control | 3,688 | 2,556 | 2,691 | 1,285 |
| Whole unit | 6,188 | 3,324 | 4,683 | 2,193 |
| nextpnr TRELLIS_COMB, seed 1 | 6,422 | | 5,076 | |

Most of the old list went into its comparators. A 23-bit `>` maps to 11 CCU2C
plus 29 LUT4, because the carry chain gets a row of inverters in front of it.
Written as the carry out of a plain sum, with the slot's index kept inverted,
the same comparison is 12 CCU2C and no LUT4 (16 comparators measured alone:
176 CCU2C and 466 LUT4 against 192 CCU2C and 17 LUT4). We made the following
changes, each checked with the finalize smoke test before the next.

* Each list slot now keeps its key and a 4-bit height (15 less its rank).
  A write changes the key of one slot only, either the entry's own slot or the
  lowest one, and moves the heights of the slots in between. Since only one
  key is written per cycle, the keys also go into a 32-entry LUT RAM per
  linker, one half per event. At `table_ready` we take only the 16 heights,
  the count and the half, and word k reads the slot at height 15 - k from the
  RAM. This replaces the 16-entry snapshot of 390 FF and its two-way select.
* All 20 products sit in the MULT18X18D output register instead of fabric
  flip-flops (`final_product`). Yosys does not use these registers
  by itself on ECP5, so the primitive is instantiated under `SYNTHESIS`, and
  simulation uses a registered `a * b`.
* The tail words (sector sums and flags) are cut straight from the linker's
  held header and counts, which stay until that linker's next `table_ready`,
  72 cycles later. Only the select, the event number and the three sums are
  kept (74 FF instead of 416).
* We square the normalized S instead of S. The square then comes out
  normalized but for its top bit, which also gives bitlen(S x S), and the
  34-bit normalizing shifter goes away.
* The shifts by e before rounding go in two steps, by whole bytes and then by
  the rest, and keep only the bits that the rounding and the limit look at
  (a 21-bit window for the widths, 19 for u and v, 17 for em).

| Step, synthesis of the whole unit | LUT4 | CCU2C | DPR16X4 | FF | LUT4 + 2 CCU2C + 6 DPR16X4 |
|---|---|---|---|---|---|
| final-80j | 4,796 | 696 | 0 | 3,324 | 6,188 |
| ranked lists, LUT RAM keys, multiplier registers, tail from the linker | 3,597 | 742 | 24 | 2,215 | 5,225 |
| squared normalized S, widths shifted in two steps | 3,174 | 739 | 24 | 2,193 | 4,796 |
| u, v and em shifted in two steps | 3,075 | 739 | 24 | 2,193 | 4,697 |
| heights with a carry test instead of ranks (final-cut) | 2,869 | 835 | 24 | 2,193 | 4,683 |

The last step moved logic from LUT4 into carry cells and saved almost
nothing. We also tried the EM and hadronic sums as a tree of two-input adders,
which came out 134 larger than the sum that Yosys builds itself, and dropped
it.

Timing passes on both seeds with the worst path in a list, from a key through
its comparator and the count of slots ahead into the RAM write enable:

```
clk-to-q   0.46   0.46 linker_list[0].list.key_inverse[1]
logic      0.35   2.63 ... comparator carry out
logic      0.38   8.62 ... count of slots ahead, top bit
routing    1.40  10.85 ... update enable
setup      0.33  11.89 linker_list[0].list.shadow DPRAM WRE
```

The update needs only whether all 16 slots are ahead, which an AND of the
`ahead` bits gives far earlier than the top bit of the count. This was not
tried.

### Where the logic is now

The finalize module without its lists is 2,005 LUT4 and 343 CCU2C. Removing
the tail words from it takes away 795 LUT4 and 25 CCU2C, so the tail is the
largest block left: the two-way select of 234 header bits, the six-way select
of the 64-bit tail word and the sum of the 14 layer sums. The select of the
162-bit table entry between the linkers is 146 LUT4. Each list is 432 LUT4,
246 CCU2C and 12 DPR16X4, of which 192 CCU2C are the 16 comparators.

### Equality

The unit-level runs found no changed frame word. `make unit-final` gave
120,721 checks passed and none failed, with the first write 11 and the
commit 40 link cycles after `table_ready` as before.
`make sortfinal-final-smoke` checked 1,160 pairs of 40 events with no error,
and `make sortfinal-faults` caught all 13 planted faults. The tie fault now
drops the inversion of the slot's index in the list (117 errors). `make
trigger-smoke` failed in the four runs with the spread cell order (494 of 498
frames differ from the model) and passed in the two runs with the receivers'
order (498 frames each). The first of the failing runs fails the same way when
the trigger path is built with the previous finalize in the same working tree,
which at the time also held uncommitted changes to the clusterer, the model and
the cases. The failure is therefore not from this change, but the spread-order
runs have not been seen to pass with final-cut.

The new target `make sortfinal-final-ooc` runs the two seeds side by side, and
`sortfinal-ooc` now calls it. Given a file list without the list module it
failed on both seeds with exit status 2.

### What failed or was not checked

* The LUT4 aim of 4,500 is missed: 5,076 after packing (nextpnr adds 378 LUT4
  to the 4,698 of synthesis), 4,683 by the synthesis count. The flip-flop aim
  (2,500) and 80 MHz are met.
* The multipliers are still 20. Sharing them over the idle fourth cycle would
  save at most 4 and adds input selects in LUT4, so it was not tried.
* The netlist uses MULT18X18D with its output register, while every
  simulation uses the behavioral product. Yosys ships no simulation model of
  MULT18X18D, so a gate-level run needs one that models the register. We did
  not pack a bitstream with this setting. The Trellis database lists the
  register setting for the DSP tiles.
* The tail now depends on the linker holding its header and counts until its
  next `table_ready`, as the cone linker and both testbenches do. The
  specification (Internal interfaces, 3D table) says that the linker holds
  them but not for how long.
* Input paths from the linkers are unconstrained out of context, as before.
