# Cone linker

Each linker takes every second event. The sorter writes the event's sorted 2D
records and a header into the linker's input buffer in core_clk, and the
linker reads one record per link_clk cycle from its own `event_start`, links
the records into up to 64 3D entries by the specification's rule, and leaves
the entry sums in a table that finalize reads. The unit is `cone_linker` in
`cone_linker.v`, with the per-group cold candidate select in `cone_group.v`.

## Ports

| Port | Dir | Bits | Clock | Meaning |
|---|---|---|---|---|
| `core_reset` | in | 1 | core_clk | a commit while it is asserted is ignored; the commit crossing itself has no reset |
| `input_write_enable` | in | 1 | core_clk | writes `input_write_data` at `input_write_address` |
| `input_write_address` | in | 7 | core_clk | bit 6 buffer half, bits 5 to 0 rank |
| `input_write_data` | in | 138 | core_clk | 2D record |
| `input_header_write` | in | 1 | core_clk | writes `input_header_data` as the header of half `input_write_address[6]` |
| `input_header_data` | in | 241 | core_clk | event header, below |
| `input_commit` | in | 1 | core_clk | hands half `input_write_address[6]` to the linker |
| `link_reset` | in | 1 | link_clk | asynchronous reset of the link side |
| `event_start` | in | 1 | link_clk | one cycle, at each of this linker's event slots (every second `link_event_start`) |
| `cone_radius` | in | 11 | link_clk | R, held stable by run control |
| `seed_threshold` | in | 13 | link_clk | T, held stable by run control |
| `table_read_address` | in | 6 | link_clk | entry index |
| `table_read_data` | out | 162 | link_clk | entry one cycle after the address: S, SU, SV, SUU, SVV, EEM |
| `table_ready` | out | 1 | link_clk | one cycle when an event's table is complete |
| `table_entry_count` | out | 7 | link_clk | 3D entries of the event |
| `table_unlinked_sum` | out | 17 | link_clk | energy of unlinked 2D clusters |
| `table_unlinked_count` | out | 7 | link_clk | number of unlinked 2D clusters |
| `table_header` | out | 241 | link_clk | header of the event, passed through |
| `table_input_late` | out | 1 | link_clk | no commit arrived before the event's `event_start` |
| `energy_write` | out | 1 | link_clk | one cycle per join or opening: the entry's S has changed |
| `energy_index` | out | 6 | link_clk | entry index, with `energy_write` |
| `energy_value` | out | 17 | link_clk | the entry's new S, with `energy_write` |

The header is packed most significant field first: 2D count (9 bits), 2D
overflow (1), the 14 layer sums (13 each, layer 0 first), the 28 pair
alignment flags (pair 0 first), the 14 layer CRC flags (layer 0 first) and the
number of records written (7), 241 bits in all. The linker itself uses only
the record count, which it limits to 64.

## Input buffer and commit

The buffer holds two halves of 64 records in block RAM, written in core_clk
and read in link_clk. Only E, the four moment sums and an EM bit (layer below
8) are stored, so the layer and seed address never reach link_clk. The two
headers are core_clk registers.

`input_commit` toggles a register and records the half. The toggle crosses
into link_clk through two flip-flops, and the edge sets a pending flag with
the half. At `event_start` the linker takes the pending half, its record
count and its header. The half number and the header are multi-bit values
read across the crossing, which is safe because they were written before the
commit and do not change until the sorter fills that half again. The sorter
must therefore commit at least three link_clk cycles before `event_start`,
and must not write a half again until 66 link_clk cycles after the
`event_start` that took it, when the last record has been read.

If no commit arrived since the previous event, the event runs empty: no
records, a zero header and `table_input_late` set with the table. The image
never waits for data.

## Schedule

Slot n is addressed in cycle n after `event_start` (cycle 0, where the address
comes straight from the pending half). Every one of the 64 slots goes through
the pipeline, whether or not it holds a record, so the timing never depends
on the data.

| Stage | Cycle of slot n | Work |
|---|---|---|
| read | n | input buffer address |
| p1 | n + 1 | record out of the buffer, bitlen(E), reciprocal table index |
| p2 | n + 2 | products SU x R and SV x R |
| p3 | n + 3 | shift, rounding and limit to 1023 |
| a | n + 4 | all 64 distances, order inside each group of eight |
| c | n + 5 | one cold candidate per group, its S and bitlen(S) read |
| d | n + 6 | decision, joined state selected |
| w | n + 7 | entry array write, sum read, counters, `energy_write` one cycle later |
| s | n + 8 | sums added and written with S |

Slot 63 is in s in cycle 71 and `table_ready` is asserted in cycle 72, so the
linker's fixed latency from `event_start` to `table_ready` is 72 link_clk
cycles (48 crossings). The latency table of the specification (section
Latency) gives 46 crossings (69 cycles) to linking 64 records and the drain,
so the linker takes 2 of the 6 crossings of margin in that table. The first
record is in the buffer before `event_start`, so the sorter's 4 crossings are
not part of this figure.

The table of an event is read from the `table_ready` cycle until the linker's
next `table_ready`, 72 cycles later. The counts and the header are held for
the same time. The header register taken at `event_start` is copied to
`table_header` in cycle 71, so the next `event_start` must come at least 72
cycles later, which the linker's event slots always give. The next event of
the same linker clears the entry state in its cycle 3, after the previous
event's last decision (its cycle 69) and last array write (its cycle 70).

## Linking loop

A record's decision depends on the axes as moved by every earlier join, and
the search over 64 entries takes two cycles before the decision. We therefore
split the candidates in two kinds. Entries touched by the last three decisions
are kept fresh in a recency list, and every other entry is cold, so its state
in the entry array is exact and its distance can be computed ahead.

The entry array (axis per entry and an open bit) is held in flip-flops and
written in cycle w, with the index of the newest decision decoded into the
enables. S and bitlen(S) of each entry live in a small distributed RAM per
group of eight, written at the same time. The distance stage of slot n
(cycle n + 4) therefore sees every decision up to slot n - 4, and the
decisions of slots n - 3 to n - 1 are not in it.

**Recency list.** Three slots. Slot r holds the entry touched by the decision
r + 1 cycles back, or nothing when that record was left unlinked. Each slot
carries the difference `x = p - a` to the record in the decision stage on
both axes and S. The decision forms `|x_u| + |x_v|` as ones' complement
magnitudes plus the two sign bits, which synthesis maps to one carry chain,
and k - 1 from S (below), so the list carries neither `-x` nor k. The list
shifts every cycle: the front takes the decision's pick and every other slot
takes the slot before it, moved on to the next record by `x + (p' - p)`. A
slot that has just won goes invalid as it moves, because its joined copy is
now at the front. The list thus holds exactly the entries touched by slots
n - 1, n - 2 and n - 3 when slot n is decided, and only the newest copy of an
entry is valid.

**Cold candidates.** The distance stage computes all 64 distances
(`|du| + |dv|` in the same ones' complement form) and inside each group of
eight consecutive indices the 28 pairwise comparisons. In stage c each group
drops the entries in recency slots 0 and 1 (touched by slots n - 2 and n - 3),
and
forms the best and the second best of the rest by (distance, index). The
decision of slot n - 1 runs in the same cycle. If it touches the group's
best, the group passes the second best, otherwise the best. That decision can
touch an undropped entry only through the group's own cold candidate or
recency slot 2 (last touched by slot n - 4, so exact in the array), and both
are checked. Only the distance and the local index leave the group, with a
one-hot of the chosen entry. S and bitlen(S) of the best and of the second
best are read from the group's RAM in the same stage and selected by the same
hit. The RAM is kept in two copies, one per read, because synthesis merges two
reads of one RAM into a single read behind the hit, and the hit comes from the
decision loop. The decision fetches `du` and `dv` with the registered one-hot
as an AND-OR from a copy of the differences held one stage longer, and forms
k - 1 = bitlen(S) - bitlen(E), limited to 0 to 6, for the eight cold
candidates only. An earlier version kept k - 1 for all 64 entries, which took
about 2,500 TRELLIS_COMB of subtractors and limits for values that only the
chosen candidates use.

Why this equals the sequential rule: every open entry is either in the
recency list with its current state, or untouched since the array was read
and then either its group's cold candidate or beaten in its group by that
candidate, both with exact distances. The nearest in-cone entry over all
entries is thus the nearest in-cone entry among the 11 candidates. Ties
between a recency and a cold copy of one entry cannot arise with this list,
and if they did the tie would go to the lower position, the recency copy.

**Decision.** The recency slots form their distances from `x`, and the 11
candidates are compared pairwise on (distance, index), with only the distance
between cold candidates since their groups already order them. The results
are ANDed with the cone test into a one-hot winner over the candidates. In
parallel every candidate computes its own joined state for this record: the
step `(x >>> 1) >>> (k - 1)`, the new difference `x + (p' - p) - step` to the
next record `p'`, and S + E. A recency
slot takes k - 1 from its S without a carry chain: k reaches j when S reaches
`2^(bitlen(E) + j - 2)`, tested against six masks. The masks are one
thermometer of bitlen(E), registered as the record leaves stage c, and its
shifts by one to five bits, which are only wiring. The winner (or the opening, which is computed from the record
alone) selects one joined state into the front of the recency list as an
AND-OR. The entry leaves the decision as a 6-bit index, not as a 64-bit
one-hot, so the winner drives 45 bits of selects. The front slot's
one-hot, which stage c needs as a mask in the next cycle, is decoded there
from a copy kept per group, a flag that the entry is in the group and its
local index. The decision forms the copy from the wins beside the pick, not
from the picked index, to keep a compare off the loop. The new axis
`a' = p' - x` is written into the array one cycle later.

The entry count and the unlinked sum and count take each decision one cycle
late, in w. The next decision adds the pending opening to the count itself
(`entry_count + new_open`), so the winner drives one flip-flop per counter
instead of the enables of the count and its 64-bit one-hot, which was the
worst path of an earlier run. The threshold test `E >= T` of the record is
registered in stage c.

The example that motivated the spare (R = 20, entries A, B, C at 10, 11, 12
from record X, the two records before X moving A to 15 and B to 14) is a
directed case in the smoke testbench, with zero to four far records between
the openings and the joins. With two or more far records, B is cold when it
is joined and still looks best to its group for X, so the group must pass C.
`make link-fault` builds a copy whose groups never pass the second best and
requires the smoke testbench to fail on those events.

A second directed event checks the limit of k on a cold candidate. Entry A
opens with S = 8000, three far records follow so that A is cold, and a
record of E = 3 joins A from 100 units away. Its k is 12 before the limit, so
A moves by `(100 >>> 1) >>> 6 = 0`. A last record at exactly R = 200 from A
then joins it. With the limit at 6 instead of 7, A would move by one unit and
the last record would open an entry of its own. `make link-fault` also builds
that copy and requires event 5 to fail.

## Position

`pu = DIV(SU, E, 1023)` uses the reciprocal table of the specification,
`floor((2^27 - 1) / m)` for m from 512 to 1023, filled at elaboration by an
`initial` loop. Two multipliers of 23 x 18 bits form the products. The
rounding uses `(P + 2^(16+e)) >> (17+e) = (floor(P / 2^(16+e)) + 1) >> 1`, so
the product is shifted first and only eleven bits are incremented before the
limit to 1023. A record with E = 0 cannot come from a clusterer. The rule
leaves DIV undefined there, and the linker gives it position (0, 0).

## Sums

An entry's S, SU, SV, SUU, SVV and EEM (162 bits, the table entry as
finalize reads it) share one block RAM word, 64 entries per set and two sets.
An event accumulates into one set while finalize reads the other, and the
sets swap at `table_ready`. A join reads the entry in w and writes the sums
and the new S in s, and a join of the same entry in the next cycle takes the
sums from s instead of the RAM. An opening writes the record's own sums, so a
set is never cleared. The RAM has two read addresses (the join and the table
read), so synthesis keeps two copies of five block RAMs each. Together with
the input buffer (four) and the reciprocal table (one) that makes 15 block
RAMs, one more than the 14 per linker in the device budget of the
architecture plan. S and EEM took 120
distributed RAM cells before, which the packer counts as 480 TRELLIS_COMB
and 120 TRELLIS_RAMW, plus their read multiplexers.

`energy_write`, `energy_index` and `energy_value` report every change of an
entry's S in cycle s, for the running top 16 of finalize. The last one of an
event comes in cycle 71, before `table_ready`, and the first one of the
linker's next event in cycle 78 of this one.

## Status

The smoke testbench (`make link-smoke`) runs two seeds of 120 events (six of
them directed, the rest random in groups of back-to-back events) against its
own sequential reference, then the committed model cases under
`tests/cases/model/` against the model's `table3d.hex`. `make link-model`
runs the 2,000 heavy events of `build/cases/full`. The out-of-context runs
and their figures are in the linker's run record.

On the present design `make link-smoke`, `make link-fault`, `make unit-link`
(25,244 checks, none failed) and `make link-model` (2,000 events, no error)
pass, and the latency is 72 cycles.
