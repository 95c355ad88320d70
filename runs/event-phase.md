# Event phase, event number and bunch clock gaps

Four faults of the timing unit were seen in system runs: a two-period gap of
the bunch clock moved L to 119 for good, a link reset or PLL B unlock
restarted the event number, falsely locked layers in the majority set the
event phase wrong for good, and the first frame after a bx reset had every
layer flagged. The mends are in the specification (Event phase, Acquisition
step 4, Core event start) and the clock and reset plan (Clock monitors).

A first development run of tb_system stopped the bunch clock for 50 ns
(`+bunch_loss_after=24 +bunch_loss_ns=50`) with the gap monitor in place.
The loss was seen 60 ns into the gap, the phase was taken again, and 64 of
64 frames matched at L 117 (23 passed, 0 failed).

The review of the change (Design review, fifth review) showed on a bench of
the timing unit alone that the ongoing measurement re-phased the image when
one link of spread layers relocked: L one crossing lower and about 6 us idle.
With the group size rule and a reach of two cycles, the same bench shows no
re-phase, and `make timing-unit` keeps those cases.

The system runs below were made with each new testbench both on the design
before this work and on the mended one.

| Run | Before | After |
|---|---|---|
| `tb-system`, second run: link reset, core and link reset, gaps of 2 and 3 periods, bx resets at 128 and 553 ns | event number 0x06 where 0x23 was due; L 119 to 128 after the gaps (48 of 66 frames); frames with a wrong CRC; schedule assertions; the register read 0 twice after each bx reset; a wrong frame after the bx reset at 553 ns | 28 passed, 0 failed, L 117, register 117 |
| `tb-system-calibration`, false frames 260 bits after the true markers | L 115 against a register of 117; after the bx reset L 117 and a frame with every cluster word zero | 28 passed, 0 failed |
| the same, 202 bits | every frame with all 28 alignment flags set and every layer emptied | 28 passed, 0 failed |
| the same, configuration left before the core has run | status 0x00420072 for 150 us, no check | check from 7.4 to 43.7 us, run started |
| `tb-system-long`, fifth run: gaps 300 ns into a frame, bx resets at 153 and 528 ns | 17 passed, 11 failed | 28 passed, 0 failed |

The idle slots after each disturbance in the second `tb-system` run were 8
of 10 allowed after the link reset, 15 of 18 after the core and link reset,
18 of 19 after a gap and 15 of 17 after a bx reset. The first input bit to
bit 0 with the 16 ns output delay took 2,939.9 to 2,944.1 ns (`make test` on
a clean clone of commit f1a402b, 30 of 30 checks, 15 min 49 s with other
simulations running beside it).

Not covered: a real PLL's output during a gap of the reference, which the
gap monitor makes irrelevant to L as long as each missing edge is seen; a
bunch clock with a duty cycle outside 36% to 64%.

## Stops of the input links and layers that fail for good

Two faults of the ongoing measurement were seen in system runs. A stop of the
forwarded clock and data of about 100 ns ended a correct phase: rx_sclk
stops with the forwarded clock, so the receivers' frame counter fell about
13 cycles behind, and for three events every layer still pulsed
`layer_frame_done` from frames that no longer held their markers, about 13
cycles from the true arrival. Two such measurements in whole groups ended
the acquisition and could store h again. In the calibration with false frames
on 9 layers, a correctly locked layer that failed for good kept every later
group at 13 layers, below the 14 of the acquisition, so the phase stayed at
the false frames with L 115.

A layer now pulses `layer_frame_done` only for a good event, and a
measurement counts when its group is more than half of a confirmed group that
follows layers lost for good (specification, Acquisition, step 4). The review
(Design review, sixth review) worked that rule against spread layers, a
stop with a new rx CLKDIVF phase and two false layers left alone, which led to
the reach of four cycles, the compact groups and the end of an acquisition
only with the count at 20 or less (G3, G6, G7, G9).

Each new run was made with the new testbench on the design before the change
and on the changed one.

| Run | Before | After |
|---|---|---|
| `tb-system`, stops of 90, 100 and 150 ns, first marker bit 2.2 ns after the bunch clock edge | 24 passed, 7 failed: phase_acquired dropped 0.95 to 1.54 us after the links returned, 31 to 33 of 33 to 34 slots idle, the event number restarted at 3, L 116 on 16 frames with the register at 117 | 31 passed, 0 failed: phase held, 133 frames compared (85 with the lost layers emptied and flagged), L and register 117 on each, layers locked again 16.0 to 17.6 us after each gap |
| the same at 12.4 ns | 29 passed, 2 failed: phase dropped, event number restarted | 31 passed, 0 failed: 143 frames compared (95 with lost layers), L and register 117 on each, locked again 16.0 to 21.1 us after each gap |
| `tb-system-calibration`, false_260 with layer 4 failed from the first ordinary event | 26 passed, 4 failed: L 115 with the register at 117 for 24 frames, until the run's bx reset | 30 passed, 0 failed: L and register 117 on all 48 compared frames, layer 4 flagged and empty in each |
| `timing-unit`, false_majority_failed, false cycles 33 and 18 | event edge not placed from the true frames | passed |

The runs after the change are those of `make tb-system tb-system-calibration`
on the committed RTL (16 min 15 s for both targets with other runs beside
them); the runs before are the same testbench on the commit before. Every
gap costs each layer about 30 events, which it delivers emptied and flagged.
The eight planted faults of the new checks (`make tb-system-planted`, rows
phasekept to faileddesign) each failed their check.

Not covered: a stop longer than the input clock monitor's timeout, which
resets the receivers and is a loss of the links; stops while a layer is
falsely locked.

## Partial groups and false frames near the true ones

Two cases left L one crossing from the register for good on commit e004458.
A re-acquisition after a bx reset, while ten of 14 layers were failing their
CRC, took the edge from the four that still delivered, and their majority
edge lay two rx_sclk cycles after that of all 14, so the edge one crossing
later qualified. In a calibration with false frames 15 or 16 bits ahead of
the true ones, the arrival at the true frames lay four cycles from the
stored distance, inside the reach of four cycles with which step 4 confirms
any part of the layers. Both came from decisions that ignored how many
layers the group held.

The timing unit now takes an edge only from a whole group, keeps the size of
the group that stored the distance, and keeps a place for each layer, so a
layer that relocks elsewhere is seen to have moved (specification,
Acquisition). A group larger than any that took or confirmed the edge, or
one in which at least half of the layers have moved, confirms only within
one cycle of the stored distance. A larger whole group that finds the
arrival farther away from an edge placed since the last bx reset takes the
distance afresh.

An earlier form of the change, without that last rule, passed the four runs
below but failed the same split case with link seeds 1 and 4. There the
first acquisition itself came while only the late layers had locked, the
frames left at L 116, and nothing later corrected it. The review of the
next form (Design review, seventh review) found four faults on a bench of
its own (H1 to H4), and its second pass on the mended form found eight more
(H5 to H12). They led to the place of each layer being kept through
rx_reset and stops of rx_sclk, to the rules for the confirmed group, for
counted groups that are not compact and for most layers moved, and to the
edge test of the larger group. On the committed RTL the review bench's
2,627 runs show problems only in five of the listed limits, 97 runs in all,
and 19 runs of `make timing-unit` repeat the mended cases.

The runs are `make tb-system-phase` with the new testbench on the RTL of
commit e004458 and on that of commit 4e91467. The split runs send layers 0 to 3
10 ns after the others, every pair inside the window of the latency figure,
with a bx reset while layers 4 to 13 send a bad CRC for 14 events.

| Run | Before | After |
|---|---|---|
| split, CLKDIVF phase 0 | 26 passed, 3 failed: L 118 on 41 of 72 frames, register 117 | 29 passed, 0 failed: L and register 117 on 72 frames, 35 after the ten layers returned |
| split, CLKDIVF phase 1 | the same, 41 of 72 at L 118 | the same as phase 0 |
| `false_272` calibration, bx reset after 24 frames | 27 passed, 3 failed: L 116 on 25 of 48 frames, register 117 | 29 passed, 0 failed: L and register 117 on 48 frames, 23 after the bx reset |
| `false_273`, the same | 27 passed, 3 failed: L 116 on 25 of 48 frames | the same as `false_272` |
| split with link seeds 1 and 4, both phases (development runs, not in the target) | not run | 29 passed, 0 failed each, L and register 117 on 72 frames |

`make tb-system`, `make tb-system-calibration` and `make tb-system-long`
passed on the RTL of commit 4e91467 with L and register 117 in every run (10, 8 and
25 min side by side). The three planted faults of the new checks (rows
designregister, burstlock and burstreturn of `make tb-system-planted`) each
failed their check.

`make timing-unit`, 75 runs of the timing unit alone, passed on the changed
RTL in about a minute with eight runs at a time. The same bench on the RTL
of commit e004458 fails 22 of its first 56 runs: false majorities at 36 to
38 cycles (16 to 8 bits ahead of the true frames), alone, with a failed
layer and relocking one at a time, the partial groups after a bx reset with
late layers one to three cycles behind, and layers failed for good around a
bx reset. The runs that guard the cases the reach of four cycles was made
for (spread layers with stops, absences of 300 slots and a failed layer, a
single layer that moves, drift of most layers, a layer that fails every
other event) pass on both. The runs added for H1 to H12 fail on the form
that each review pass ran and pass now.

| Review bench set | Runs | With problems |
|---|---|---|
| bx reset or bunch clock loss after false layers relock | 70 | 7 |
| false frames one cycle from the true ones | 32 | 4 |
| first acquisition while some layers lock, and after it | 360 | 58, with the others one cycle off, or 1.5 cycles with drift, or with a bx reset or clock loss |
| whole groups that are not compact | 100 | 14 |
| several layers failing at once under a false majority | 144 | 6 |
| small groups with moved layers | 112 | 8, exactly half moved with fewer than three |
| the other 21 sets | 1,809 | 0 |

A sixth limit came from the bench of `make timing-unit`: a false majority
followed by a stop of rx_sclk of 300 or 500 ns, which hides a whole marker,
kept the false edge in 10 of 10 development runs at five rx phases. Those
runs are not in the target.

Not covered: the six limits, which the specification (Acquisition) and the
README's known issues list, and any run of the unit inside the image with
real ECP5 clocks.

## Restart after an acquisition from part of the layers

After a bx reset or a loss of the bunch clock the first edge came from the
stored distance `h` whatever layers it had been taken from. With a first
acquisition from four layers whose majority edge lies two rx_sclk cycles
after that of all 14, the first group of 14 after the restart placed the
edge one crossing early for good: L 116 with the register at 117. The rule
of commit 4e91467 that takes `h` afresh from a larger group needed an edge
placed since the bx reset, so it never applied there.

A plain fresh take after every restart mended that case but failed the two
`grown_reset` runs of `make timing-unit`, in which drift and half a cycle of
rx_sclk across a bx reset must leave `h` alone. The timing unit now keeps
the layers that stored `h` and, until an edge is placed again, keeps `h`
only when their majority edge in the group lies within one cycle of its
arrival and at most half of the group has moved (specification,
Acquisition). Moves seen before the places are cleared are kept until then,
completions while the markers are absent are not compared with places, and
the places are forgotten after a stored `h`.

The first layout of the change missed rx_sclk on two of eight seeds on the
masked count of the stored layers (`runs/tx-ooc.md`), which is now
pipelined. The review of the change (Design review, eighth review) found
two faults on a bench of the unit alone: layers joining in the very event
that a measurement takes were stored with an arrival that was not theirs
(I1), and an rx_sclk stop across a bx reset kept the places against a moved
marker (I2). Both are mended in commit a09cee8. A further change that kept
only moves seen by a marker of regular spacing passed the review's eight
drift runs with an rx_sclk stop in the slot of the reset, but lost 18
restarts of its false-relock set, so it was taken back (commit 54ea0a8).
Completions right after a stop do not reach the timing unit in the image,
because the receivers fail every event after a stop until they relock.

| Run | Before (commit 5c01092) | After (RTL of commit a09cee8) |
|---|---|---|
| `tb-system-phase` joinreset, CLKDIVF phases 0 and 1 | 31 passed, 2 failed: L 116 on 72 of 72 frames, register 117 | 33 passed, 0 failed: L and register 117 on 72 frames |
| `tb-system-phase` joinloss, phases 0 and 1 | 33 passed, 2 failed: L 116 on 72 of 72 frames | 35 passed, 0 failed: L and register 117 on 72 frames |
| `tb-system-phase` split and false runs | 29 passed, 0 failed each | the same |
| `timing-unit` partial_first and false_reset, 11 runs | 7 fail, 4 with the edge a crossing early and 3 with a stale `h` | pass |
| `timing-unit` join_reset and stop_reset, 9 runs | (commit d9682b7) 9 fail, `h` and the edge a crossing from the control run | pass |
| `timing-unit` stale_places, 2 runs | (a copy that never forgets the places) 2 fail | pass |
| `timing-unit` drift_reset and grown_reset, 6 runs | pass | pass |

On the review bench, the six sets on the committed RTL give the following
(the design before the change in the last column where it was run).

| Set | Runs | Fail now | Fail on commit 5c01092 |
|---|---|---|---|
| late joiners (I1) | 216 | 0 | not run (108 on commit d9682b7) |
| false relocks, restart at every point | 608 | 295, all in the window of the listed case | 496 |
| partial first acquisitions | 216 | 48, stored layers one cycle off | 72 |
| drift, stops, rx_reset, clock loss, repeated resets | 168 | 8, the stop in the slot of the reset | 0 |
| layers failed for good, 256-slot rule | 27 | 12, as on the design before | 12 |
| I1 window and I2 stop scan | 79 | 2, the bench's bx reset at the instant of an event edge | 29 |

Of the false relocks, 201 restarts that failed before now pass and none
that passed fails. On the committed RTL, `make tb-system`,
`tb-system-calibration` and `tb-system-phase` (eight runs) passed in CI at
commit f666c34, and `make tb-system-long` on a clean clone of the same
commit (26 min 20 s), each with L and the register at 117 in every run.

Not covered: a stop of bx_clk itself; metastability at the new crossings;
the unit inside the image with real ECP5 clocks, because the image does
not fit.
