# Whole image, synthesis, pack and place and route

The image with the whole trigger path (14 clusterers, the sorter, two
linkers, finalize) was synthesized and packed for the LFE5U-85F, CABGA756,
speed grade 8, with `constraints/chickweed.lpf`. It still does not fit: after
the area work below the logic is 1.46 times the device, while the flip-flops
now fit at 83%. No placement of the whole image exists and no clock of it has
a figure. The specification (Device budget) shows why it cannot fit as
specified.

## Pack after the area work

`make top-pack` inside `make test` on a clean clone of commit 8f68feb (CI,
synthesis 219 s):

```
Info: 	              DP16KD:     176/    208    84%
Info: 	          MULT18X18D:      84/    156    53%
Info: 	          TRELLIS_FF:   69698/  83640    83%
Info: 	        TRELLIS_COMB:  138308/  83640   165%
Info: 	        TRELLIS_RAMW:    2277/  10455    21%
```

| Figure | Commit bc4cc80 | Commit 51d7c65 | Commit 8f68feb | Commit 3832516, without wide LUTs |
|---|---|---|---|---|
| TRELLIS_COMB | 175,891 (210%) | 146,951 (175%) | 138,308 (165%) | 122,268 (146%) |
| TRELLIS_FF | 98,016 (117%) | 79,847 (95%) | 69,698 (83%) | 69,698 (83%) |
| DP16KD | 176 | 176 | 176 | 176 |
| MULT18X18D | 84 | 84 | 84 | 84 |

Commit 51d7c65 is the sorted cell contract, which removed the clusterers'
arrival-order array. Between it and 8f68feb the clusterer, finalize, the
sorter and the receivers were cut without changing what they do. The units
out of context on grade 7 are now:

| Unit | Count | LUT4 each | LUT4 total | FF total | Record |
|---|---|---|---|---|---|
| Layer clusterer | 14 | 3,959 | 55,426 | 29,736 | `runs/clusterer-ooc.md`, run 39 |
| Cone linker | 2 | 17,652 | 35,304 | 16,446 | `runs/linker-ooc.md`, run 16 |
| Link receivers | 1 | 12,510 | 12,510 | 11,782 | `runs/rx-ooc.md`, run 13 |
| Sorter | 1 | 5,309 | 5,309 | 7,000 | `runs/sorter-ooc.md`, area section |
| Finalize | 1 | 5,076 | 5,076 | 2,193 | `runs/finalize-ooc.md`, final-cut |
| Sum of the units | | | 113,625 | 67,157 | |

The image was synthesized with wide LUTs until then, while every unit was
timed without them. Commit 3832516 has the RTL of 8f68feb, and its `make
top-pack` (CI, on a clean clone) synthesizes with `synth_ecp5 -nowidelut
-noflatten`. It takes 16,040 TRELLIS_COMB less, with the same flip-flops (a
synthesis of the same sources by hand, with the files read in another order,
gave 122,011):

```
Info: 	          TRELLIS_FF:   69698/  83640    83%
Info: 	        TRELLIS_COMB:  122268/  83640   146%
```

With wide LUTs the pack counts about 24,700 more than the sum. The register blocks, the
timing unit and the framer take about 5,000 of it. The rest is the difference
between the units in context and out of context, which we have not taken
apart. The image is synthesized without `-nowidelut`, and the savings do not
carry over whole: between 51d7c65 and 8f68feb the units' out-of-context
figures came down by about 14,300 LUT4 and the pack by 8,643.

## Development place and route of smaller images

To get every clock a figure with the real pins while the whole image does not
fit, `make top-dev-pnr TOP_DEV_LAYERS=N` builds the image with clusterers on
the first N layers only and places and routes it on grade 8 with
`--timing-allow-fail` (a development run, never for sign-off). The netlists
are those of commit 062d842 and the one after it (wide LUTs) and of ad6362a
(without). The RTL of ad6362a is that of 8f68feb, and the earlier one still
had the clusterer of run 30 and the receivers before run 13. Seed 1, static
placer. None of the runs finished routing before the end of the session, so
there is still no clock figure, no placement picture and no bitstream.

| Run | Netlist | Clusterers | TRELLIS_COMB | Router | Result |
|---|---|---|---|---|---|
| dev-layers2 | wide LUTs | 2 | 84,117 (100.6%) | | stopped while legalising, over the device |
| dev-layers1 | wide LUTs | 1 | 78,898 (94%) | router1 | about 102,000 overused when stopped, 88 min after the start |
| dev-layers0 | wide LUTs | 0 | 73,655 (88%) | router1 | 25,270 overused after 8,400 s of routing, stopped |
| dev-layers0-r2 | wide LUTs | 0 | 73,655 (88%) | router2 | overuse fell to 25,000 by iteration 9, then rose to 40,000, stopped |
| nw0 | without | 0 | 63,887 (76%) | router1 | 39,283 overused after 3,530 s, falling no more, stopped |
| nw2 | without | 2 | 72,245 (86%) | router1 | 65,603 overused after 3,120 s, stopped |
| nw2-r2 | without | 2 | 72,245 (86%) | router2 | 41,287 overused at iteration 14, stopped |

Even at 76% of the logic the router does not converge, so the image is more
congested than its fill suggests. The wide buses between the units (138-bit
records from 14 layers into the sorter, 162-bit table entries from two
linkers into finalize) are the first suspects, but we did not look at the
congestion map, and a floorplan of the trigger path was not tried.

## Earlier run, commit bc4cc80

`make top-pnr` on a clean clone at commit bc4cc80 (yosys `synth_ecp5` with the
hierarchy kept, 238 s, then `nextpnr-ecp5 --pack-only`):

```
Info:               DP16KD:     176/    208    84%
Info:           MULT18X18D:      84/    156    53%
Info:              EHXPLLL:       3/      4    75%
Info:           TRELLIS_FF:   98016/  83640   117%
Info:         TRELLIS_COMB:  175891/  83640   210%
Info:         TRELLIS_RAMW:    2492/  10455    23%
top-pnr: TRELLIS_FF: 98016/83640 is over the device
top-pnr: TRELLIS_COMB: 175891/83640 is over the device
top-pnr: the image does not fit the LFE5U-85F, no placement run
```

Block RAM (176 of 208), multipliers (84 of 156), I/O (97 of 365), PLLs (3 of
4) and the edge clocks fit.

## Placement attempts

Two development runs were made earlier in the session on a snapshot of the
working tree while the trigger path was being wired, not on a commit, at
208.75% of the logic. Both failed, and they decided that `make top-pnr`
stops at the pack utilisation instead.

| Run | Options | Result |
|---|---|---|
| try0 | `--placer static --timing-allow-fail`, seed 1, stopped at 30 min | still in global placement, COMB overlap 48% and falling slowly |
| try0h | default heap placer, seed 1 | `ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_956$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts` after about 10 min |

## Where the logic goes

Figures are the units' own out-of-context runs on grade 7, each named by its
record. The plan's budget is in the specification, Device budget.

| Unit | Count | LUT4 each | LUT4 total | FF total | Record |
|---|---|---|---|---|---|
| Layer clusterer | 14 | 6,857 | 96,000 | 55,450 | `runs/clusterer-ooc.md`, run 28 |
| Cone linker | 2 | 17,652 | 35,304 | 16,446 | `runs/linker-ooc.md`, run 16 |
| Link receivers | 1 | 14,043 | 14,043 | 12,111 | `runs/rx-ooc.md`, run 12 |
| Finalize | 1 | 6,422 | 6,422 | 3,324 | `runs/finalize-ooc.md`, final-80j |
| Sorter | 1 | 5,565 | 5,565 | 7,386 | `runs/sorter-ooc.md`, sort-r11 |
| Sum of the units | | | 157,334 | 94,717 | |

The rest of the 175,891 is the register blocks (the receive status
registers alone synthesize to about 2,600 LUT4), the timing unit, the
framer, and the difference between nextpnr's count in context and out of
context. The clusterers are 61% of the logic and the linkers 22%.

## Not done

No placement, so no clock figure, no worst path, no placement picture and
no check of the routed crossing delays. The bitstream was not packed.
