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
