# Unit cases for the trigger path

`make_units.cpp` builds the directed cases of the unit testbenches from the
model library, and `make units` writes them into `build/units/cases/`. Each
event is built from the rules of the specification, and the generator stops
when the model does not give the result that the event is named for (for
example, record 3 of the trap event must join entry C). The files have the
format of the model's intermediate files, so the testbenches read directed and
generated cases alike.

| Case | Level | Content |
| --- | --- | --- |
| `cluster_directed` | cells | equal neighbors, plateaus, cells far from their seed, sorted cells with empty slots anywhere, layers that break the order or address rule, 32 cells per layer, a saturated corner, 448 equal clusters, 64 and 65 clusters, ties across layers, an empty event, layers emptied by their flags |
| `cluster_badtable` | cells | the inconsistent table, cells 170 and 203 of layer 3 at several energies |
| `link_trap` | records | R = 20: entries at 10, 11 and 12 from record 3, the first two moved to 15 and 14 just before it, also late in the table, with a gap, with three entries moved, and ten traps in one event |
| `link_shower` | records | 32, 50 and 63 isolated seeds followed by a 14-layer shower, and showers 96 and 97 from an entry |
| `link_ties` | records | distance ties to the older entry, including ties made by a join in the cycle before |
| `link_threshold`, `link_threshold_max` | records | seed threshold, unlinked sum and count, up to the largest unlinked sum |
| `link_radius_zero`, `link_radius_max` | records | cone radius 0 and 2,047 |
| `link_random_r40`, `link_random_r300` | records | 300 random sorted lists each at other registers than the default |
| `final_directed` | records | more than 16 entries reordered by joins, equal energies, division edges, 0, 1, 15, 16 and 17 entries, extreme header fields |

Every layer of a cell-level case is sent the way the front end must send it:
its cells sorted by descending energy, ties by descending address, in the
receivers' decoding order (slot 0, then slots k and 16+k, slot 16 last).
Empty slots may sit anywhere between them and often repeat the address of a
cell. The exceptions are the layers of the "rule broken" event, which are
sent exactly as listed below. The generator checks every layer against its
own reading of the rule and requires the model to empty exactly the rejected
layers and to set their payload flag.

| Layer | Cells in decoding order | Flags |
| --- | --- | --- |
| 0 | a swapped pair, 40 before 60 | payload |
| 1 | the same cell twice, equal keys | payload |
| 2 | 90, 60, then the first address again at 30, keys falling | payload |
| 3 | two cells of 50 with the address rising | payload |
| 4 | 31 sorted cells, then slot 16 one count above the cell before it | payload |
| 5 | 10, two empty slots, then 200 | payload |
| 6 | 31 sorted cells, then the first address again at 1 | payload |
| 7 | a swapped pair with a bad CRC | payload, from the CRC |
| 8, 9 | a swapped pair with a missing marker on pair 2l or 2l+1 | that alignment flag only |
| 10 | a rising key and a repeated address | payload |
| 11 | the same key twice with 20 empty slots between | payload |
| 12 | six sorted cells, accepted | none |
| 13 | a full layer with one swap at positions 20 and 21 | payload |

Unlike the model's cases, `layers.hex` of these cases holds the cells of a
flagged layer as the receivers read them, with the last CRC bit inverted in
a CRC-flagged layer. The bench can then tell a CRC flag (bad CRC) from a
rejection (good CRC and a payload flag) and sends the rule-breaking cells of
layers 7 to 9 with a flagged verdict, which must raise no `cluster_reject`.

Cell-level cases run through every unit. Record-level cases start at the
linker. `plant.py` copies a case and flips one bit of one line, which
`make unit-plants` uses to show that each check fails.

| Target | Cases | Time |
| --- | --- | --- |
| `unit-cluster`, `unit-sort` | directed, model smoke, badcrc, badtable, falselock, first 300 events of full | under two minutes with the build |
| `unit-link`, `unit-final` | the same and the record-level cases | under a minute |
| `unit-*-long` | all 2,000 events of full and 3,000 ordinary events | about two minutes each |
| `unit-plants` | one planted fault per check | a few seconds |
