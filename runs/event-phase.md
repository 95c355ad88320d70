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
