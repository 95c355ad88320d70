# Sector trigger model

The model computes, bit for bit, the output frame that the image must send for
each event, from the 28 input pair frames through link decoding, clustering,
sorting, linking and finalize. It also generates events, writes the link bits
and the stage results into case folders, and checks frames received from the
image. File formats and the standard cases are described under "Model and
testbench files" in the specification.

## Building and testing

```
make refmodel       # build/model/calo_model and build/model/calo_model_tests
make model-test     # unit tests, geometry tables, committed cases
make model-cases    # smoke, full, badcrc, falselock, badtable, isolated into build/cases/
make model-commit-cases   # rewrite tests/cases/model/ after a deliberate change
make model-mutants  # planted faults, each must be caught
```

Run everything from the top of the repository, because the geometry folder
in `config.txt` is relative to it. The unit test runner ends with the line
`N passed, N failed` and exits non-zero on any failure. Its expected values
are worked out by hand in the tests on a small hexagonal grid of their own,
not taken from the model or from `tools/geometry.py`.

`tests/crosscheck.py` is a second, much slower implementation of the whole
path in Python, written from the specification rather than from the C++ code.
It recomputes the frames, layer payloads, output pair streams and every
intermediate file of a case from its `pairs.hex`. `model-test` runs it on the
committed cases and `model-cases` on every standard case, the 2,000 heavy
events of `full` included (40 s in the last run of `make model-cases`). Both
implementations come from one reading of the specification, so a rule misread
in the same way in both is not caught. Both targets also count the layers that
the cell rules reject in each case (three in `badcrc`, none elsewhere), so a
fault option that stops working is seen. A case that fails a check is
removed, so the next `make model-cases` makes it again.

`model-mutants` builds 24 copies of the model, each with one planted fault
(tie rules, the cell order rule compared by energy alone or against the first
cell, the address rule, cells taken in slot order, the payload flag of a
rejected layer, the generator's send order, the rule applied to a flagged
layer, CRC, division rounding, a 64-bit division product, axis shift, cone
edge, width shift and guard, overflow limits, a frame field, the serializer),
and requires the unit tests to fail on each. Two copies of `crosscheck.py`
without the order or the address rule must disagree with the committed
`badcrc` case. It also feeds the frame checker a good frame file and three bad
ones, and requires `run` and `crosscheck.py` to reject a changed
`frames.hex`.

Finalize forms the variance numerator `SUU x S - SU x SU` exactly, which sums
from real cells never make negative. A negative numerator, which only
synthetic sums can give, counts as zero in both implementations, as the
specification and the RTL have it.

## Commands

```
calo_model generate --out build/cases/mine --events 100 --seed 9 --heavy
calo_model run build/cases/mine                 # decode pairs.hex again and compare
calo_model check build/cases/mine received.hex  # frames from the image
calo_model deserialize outpairs.hex frames.hex  # six pair streams to frames
calo_model check-geometry tests/cases/geometry_bad
```

`calo_model` without arguments lists the generator options. A corruption is
given as `EVENT:LAYER` or `EVENT:PAIR`:

| Option | Fault |
|---|---|
| `--bad-crc EVENT:LAYER` | last CRC bit flipped |
| `--bad-marker EVENT:PAIR` | last marker bit flipped |
| `--bad-order EVENT:LAYER` | last two cells in decoding order swapped |
| `--repeat-address EVENT:LAYER` | a later cell takes the address of an earlier, more energetic one, keys still falling |

The cell faults are made before the CRC is computed, so the link is good and
only the cell rules catch them. `--plant LAYER:CELL:E` forces a cell energy
in every event. `run` prints the layers emptied by their link flags and those
rejected by the cell rules.

## Cell rules

The model checks the cells of every layer whose link flags are clear against
the order and address rule of the input format ("Cells" in the
specification), taking the non-empty slots in decoding order. A rejected layer
gives no 2D cluster and a layer sum of zero, and its payload flag is set in
the frame and in the `sorted.hex` header. Its payload stays in `layers.hex`,
because the receivers deliver it with a clean verdict.

The rule replaced the older one, in which a repeated address was dropped and
the lowest slot won. With a consistent table the frames of an accepted event
are the same under both, and the `full`, `smoke`, `badtable` and `isolated`
cases gave the same frames and stage files as before the change, with only
`pairs.hex` and `layers.hex` different. The `falselock` case repeats another
event, because the search for a layer with one extra marker per pair sees the
new slot contents. The payload flag is still called `crc_error` in
`FrameFields`, because the case writer of the unit testbenches uses that name.

## Event generator

Each event is built from its own seed, derived from `--seed` and the event
number with splitmix64, so an event does not depend on the events before it
and the same seed gives the same files with any compiler. All shower
arithmetic is integer.

* Pile-up: 3 to 12 deposits per layer (6 to 15 in heavy events) on random
  cells, mostly 1 to 5 counts and one in ten 5 to 24.
* Showers: up to 5 per event (20 in heavy events), placed at least twice the
  cone radius plus 16 units apart in (u, v) of layer 0. EM showers put most
  of their energy in layers 0 to 7, hadronic showers in layers 8 to 13, by a
  fixed profile per layer with a random factor of 0.85 to 1.15. An EM shower
  gives 70% of a layer's energy to the center cell, 12% to one preferred
  neighbor and 3.6% to each other neighbor. A hadronic shower gives 40%, 12%
  and 6%, spreads 18% over the second ring and moves by one cell now and then
  in layers 10 to 13.
* Deposits on a cell add up and saturate at 255. Each layer keeps its 32 most
  energetic cells, ties to the lower address, with planted cells first.
* Slot order: the kept cells go into random slots, filled in decoding order
  by falling key, as the front end must send them. Empty slots carry a
  random address, so the rule that an empty slot's address is ignored is
  exercised. `--duplicates N` then copies the address of a cell into N empty
  slots per event, which the address rule must not count.
* A heavy event is drawn again (up to 200 times) until it has more than 64 2D
  clusters and more than 16 3D clusters.

The electron table is either the rule below or random bits (`--electron
random`, used in the full case so that a wrong table index shows up). The rule
sets the bit when `em[7:4]` is at least 12, `width_u[7:4]` at most 3 and
`width_v[7:4]` at most 2.

Default registers are a cone radius of 96 and a seed threshold of 12.
