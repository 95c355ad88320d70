# Whole image, synthesis, pack and place and route

The image with the whole trigger path (14 clusterers, the sorter, two
linkers, finalize) was synthesized and packed for the LFE5U-85F, CABGA756,
speed grade 8, with `constraints/chickweed.lpf`. It does not fit: the logic
is 2.1 times the device and the flip-flops 1.2 times, so no placement exists
and no clock has a figure yet.

## Run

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
