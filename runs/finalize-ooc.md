# Finalize, out-of-context timing on grade 7

Finalize (`rtl/final/finalize.v`) runs on link_clk at 60 MHz, so it is timed at
80 MHz, a third above. Every run in the table is `flow/ooc.sh NAME finalize 80
7 1 rtl/final/finalize.v` (seed 1, static placer), with its files in
`build/ooc/NAME-s7-seed1/`, except final-80i, which was run on a copy, and
final-80j, run on seeds 1 and 2. The committed version (final-80j) meets the
target at 81.8 and 82.7 MHz. Its LUT4 and
MULT18 counts do not fit the plan's budget.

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
