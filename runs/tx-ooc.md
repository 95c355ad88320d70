# Output framer and timing unit, out of context on grade 7

Runs of `flow/ooc.sh` (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11
`--out-of-context --placer static`, seed 1) on the LFE5U-85F, CABGA756, speed
grade 7. The framer is timed as `tx_framer_core`, the fabric part without
ECLKSYNCB, CLKDIVF and the seven ODDRX2F, because an ODDRX2F must drive a pad
and out of context there is none. `ooc.sh` puts one frequency on every clock,
so the framer ran with both clocks at 160 MHz (link_clk needs only 80). The
timing unit has six clocks, so it was run again by `make tx-ooc-clocks` with
each clock a third above its own rate (bx 53.3, core 133.3, link 80, tx and rx
160 MHz).

## Framer

The first run missed 160 MHz on tx_sclk. Its critical path started at the
EBR output without an output register (4.85 ns clock-to-output) and went
through the marker insertion mux. We added a second register after the
buffer read, so the EBR output drives a flip-flop only. That moves every word
one cycle later at the ODDRX2F inputs (cycle `READ_OFFSET + 5 + k`), which the
specification states.

| Run | tx_sclk MHz | link_clk MHz | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| first, EBR output into logic | 158.7 (fail at 160) | not printed | | | |
| second, registered EBR output | 164.1 | 804.5 | 183 | 131 | 1 DP16KD |

    tx_sclk                               164.1           160.0
    link_clk                              804.5           160.0

The margin on tx_sclk is 2.6%, thin for a unit that sits next to 61% fill.
The CRC update (24 bits per cycle) is the next path to pipeline if it drops
in the full design.

## Timing unit

The first run failed on bx_clk at 46.8 MHz against 160. The edge choice
divided the measured count by three in one cycle and fed the event counter
through a chain of carry cells (about 14 ns). We replaced both divisions by
three (the edge and the latency figure) with repeated subtraction over a few
dozen bx_clk cycles, which the acquisition has time for.

| Run | bx_clk | bx_shift_clk | core_clk | link_clk | tx_sclk | rx_sclk |
|---|---|---|---|---|---|---|
| first, all clocks at 160 | 46.8 (fail) | | | 152.2 | | |
| second, all clocks at 160 | 189.6 | | | 146.7 (fail at 160) | | |
| per-clock targets (`make tx-ooc-clocks`) | 189.6 / 53.3 | 442.5 / 53.3 | 232.5 / 133.3 | 146.6 / 80 | 185.6 / 160 | 241.0 / 160 |

Utilization is 476 LUT4 and 207 flip-flops, no EBR. The link_clk path is the
24-bit event number increment enabled by the strobe compare, which is ample
at 60 MHz.

The routed marker data delays of this placement were 1.30 ns
(bx_shift_clk rise to tx_sclk), 1.33 ns (bx_shift_clk fall to tx_sclk),
1.19 ns (to core_clk) and 1.45 ns (to link_clk), from the "Max delay" lines
of the all-at-160 run. They are above the 1 ns that the specification plans
with a placement constraint, which this run did not have. The clock arrival
differences that complete the marker bound need the full design with the
PLLs and CLKDIVF and are not checked here.

## Not checked

- ODDRX2F, ECLKSYNCB and CLKDIVF placement and the 240 MHz edge clock, which
  need the pads of the full design.
- Hold, which the out-of-context report does not summarize.
- Any seed but 1.

## Timing unit after the majority arrival rule

The acquisition now takes its arrival from the majority of the layers and has
two more register stages on rx_sclk. `make tx-ooc-clocks` failed twice on the
way (rx_sclk 122.7, then 156.1 MHz against 160) and passes with the final RTL.

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| rx_sclk | 160 | 175.2 |
| tx_sclk | 160 | 189.1 |
| core_clk | 133.3 | 225.0 |
| link_clk | 80 | 183.8 |
| bx_clk | 53.3 | 162.5 |

The unit grew from 476 LUT4 and 207 FF to 611 LUT4 and 259 FF.

## Framer with the 48-bit write port

The buffer now takes a pair of words per link_clk cycle, so a frame fits in
29 of the 36 link cycles of an event. The first try put the word select
between the EBR output and its fabric register and failed
(`flow/ooc.sh tx_framer_core tx_framer_core 160 7 1`):

```
ERROR: Max frequency for clock  'tx_sclk': 154.18 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  5.05  5.05 Source buffer.0.0.DOB15
Info:    routing  1.11  6.16 Net buffer_data[33] (62,46) -> (62,48)
```

With the select moved behind the second register, into the logic that
already forms the frame word, the same run passes: tx_sclk 165.6 MHz,
link_clk 765.7 MHz, 187 LUT4, 157 FF, 2 EBR (one before).

## Timing unit with the ongoing measurement and the bx_clk slot count

The acquisition now goes on measuring while the phase is acquired, the event
number is counted on bx_clk and taken into link_clk at the marker, and
tx_enable waits for the fourth tx strobe after the acquisition. The first
`make tx-ooc-clocks` failed:

```
ERROR: Max frequency for clock      'tx_sclk': 155.42 MHz (FAIL at 160.00 MHz)
ERROR: Max frequency for clock      'rx_sclk': 159.46 MHz (FAIL at 160.00 MHz)
```

The tx_sclk path ran from the strobe counter through `tx_strobe_next` into the
enable of `tx_enable`, one LUT longer for the strobe count. The rx_sclk path
ran from `group_count` through the majority of a closed group into the enable
of `ack_rx`. Both conditions beside the strobe are now registers, and the
majority of a closed group is registered too, since the group has been quiet
for 36 cycles when it is used. The second run passes.

| Clock | Target MHz | Before | After |
|---|---|---|---|
| rx_sclk | 160 | 175.2 | 169.8 |
| tx_sclk | 160 | 189.1 | 164.2 |
| core_clk | 133.3 | 225.0 | 191.8 |
| link_clk | 80 | 183.8 | 168.5 |
| bx_clk | 53.3 | 162.5 | 121.4 |

The unit grew from 611 LUT4 and 259 FF to 694 LUT4 and 316 FF. The tx_sclk
path is still the strobe counter's compare chain, eight LUT levels, 4% above
its target. Only seed 1 was run.

After the review's fixes (group size with each measurement, a reach of two
cycles, the link strobe's count for LINK_START below 2), the same run:
rx_sclk 161.4, tx_sclk 187.4, core_clk 194.7, link_clk 173.1, bx_clk 112.4
MHz, 750 LUT4 and 340 FF. rx_sclk keeps 0.9% above its target, on the path
from the group count into the arrival registers.

## Timing unit with the counted groups of the event phase

The event phase now counts a measurement against a confirmed group that
follows layers lost for good, reaches four cycles and waits for the end of
each group to see whether it is compact (specification, Acquisition). We
ran `make tx-ooc-clocks` (seed 1) on the commit before the change and on the
changed RTL, and seeds 2 and 3 of the same netlists by hand with
`--timing-allow-fail`, a development run, to see the spread.

| Clock | Target MHz | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 |
|---|---|---|---|
| rx_sclk | 160 | 145.6, 164.5, 157.3 | 170.3, 177.1, 163.4 |
| tx_sclk | 160 | 182.6, 183.3, 180.0 | 157.2, 171.9, 164.4 |
| core_clk | 133.3 | 196.5, 195.5, 191.7 | 190.3, 203.1, 210.0 |
| link_clk | 80 | 168.9, 164.3, 170.5 | 169.4, 169.4, 156.0 |
| bx_clk | 53.3 | 108.2, 110.2, 108.3 | 119.2, 120.7, 118.1 |

The commit before already missed the target on rx_sclk in seeds 1 and 3, on
the path from the group count into the arrival registers, which the change
does not touch; the record above (161.4 MHz) was a single seed. After the
change every clock meets its target in seeds 2 and 3, and seed 1 misses on
tx_sclk, on the strobe counter's compare chain, which the change does not
touch either. We read both as placement spread. The unit has 643 LUT4 and
359 FF (644 and 342 before).

Not run: the unit inside the image, which does not fit.

## Timing unit with the strobe wrap and the arrival terms registered

`make tx-ooc-clocks` failed on seed 1 at commit e004458:

```
ERROR: Max frequency for clock      'tx_sclk': 157.16 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.46  0.46 Source tx_strobe.phase_next_LUT4_Z_3_D_CCU2C_S1_S0_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.36 Source tx_enable_TRELLIS_FF_Q.CE
Info: 2.25 ns logic, 4.11 ns routing
```

The tx_sclk path ran from the strobe counter through its increment and its
compare with zero into `tx_strobe_next` and the enable of `tx_enable`, five
LUT levels. On seeds 3 to 7 rx_sclk had 0% to 4% of margin on the path from
`frame_any` through the first pulse of a group and the majority needed into
`arrival_seen`, six LUT levels, and seed 7 missed it at 160.0 MHz. We
changed three things:

- `event_strobe` registers one cycle ahead whether the counter will stand at
  its last value, so `strobe_next` is one LUT after the marker flip-flops.
  The strobes of every domain are unchanged.
- The majority that the first pulse of a group needs is registered from the
  count of the group before, which has been quiet for 36 cycles by then.
- The compact flag of a closed group and the choice to keep its arrival are
  registered, for the same reason.

The event phase change made at the same time (specification, Acquisition,
whole group and places) added a place per layer on rx_sclk and a compare of
the group sizes on bx_clk. Its first layout missed rx_sclk on seed 5 at
155.3 MHz, on the marker spacing compare (`since_marker` against 71, gated
by `marker_rx`) into the enables of the places, four LUT levels. The
spacing compare now has a register of its own, so the places are cleared one
cycle after the marker. After the review's changes seed 6 had rx_sclk at
163.8 MHz, on the compare of `since_frame` with 99 through `stale_next` into
the registered majority. That compare is now registered a cycle early
(`far`), which gives the same `stale` on every cycle because `since_frame`
saturates only after passing 99. The last changes of the review left seed 3
at 160.6 MHz on the compact flag of a closed group, two subtractions and
their compares in one cycle, so the subtractions now have a register stage
of their own. The flag is read 36 cycles after the last pulse of its group,
well after both stages have settled. The table is the same netlist flow as
`make tx-ooc-clocks` with seeds 1 to 8, before on commit e004458 and after
on the RTL of commit 4e91467.

| Clock | Target MHz | Before, seeds 1 to 8 | After, seeds 1 to 8 |
|---|---|---|---|
| rx_sclk | 160 | 170.3, 177.1, 163.4, 166.6, 163.7, 161.7, 160.0 (fail), 174.2 | 181.0, 184.9, 190.1, 170.3, 185.3, 174.4, 189.0, 181.4 |
| tx_sclk | 160 | 157.2 (fail), 171.9, 164.4, 166.9, 163.0, 168.6, 167.2, 172.7 | 309.7, 298.4, 302.7, 303.6, 274.2, 310.1, 305.4, 304.9 |
| core_clk | 133.3 | 175.7 to 210.0 | 264.1 to 312.1 |
| link_clk | 80 | 156.0 to 177.5 | 255.6 to 282.9 |
| bx_clk | 53.3 | 118.1 to 128.0 | 112.0 to 117.6 |

The unit has 1,032 LUT4 (672 and 180 carry pairs) and 642 FF, against 643
and 359 before, most of it for the 14 places. rx_sclk is the slowest clock
against its target, 6.4% to 18.8% above it. Seed 4's path is the arrival
path from `frame_any`, six LUT levels, which the change did not touch:

```
Info: Max frequency for clock      'rx_sclk': 170.30 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.46  0.46 Source frame_any_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.87 Source arrival_seen_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 4.16 ns routing
```

Not run: the unit inside the image, which does not fit.

## Timing unit with the stored layers

The rule for the first edge after a bx reset or a loss of the bunch clock
(specification, Acquisition) added a count of the stored layers'
completions on rx_sclk, the layers of the group in the measurement result,
a synchronizer for the edge-placed level and a toggle for a stored
distance. The first layout of the change (commit d3b6a72) missed rx_sclk on
two of eight seeds, 145.8 MHz on seed 8 and 155.4 MHz on seed 5. Both
paths were the masked count of 14 completions, which synthesis built as a
chain of nine LUTs from the mask register:

```
Info:   clk-to-q  0.46  0.46 Source stored_layers_TRELLIS_FF_Q_13.Q
Info:      setup  0.00  6.86 Source stored_pulses_TRELLIS_FF_Q_2.DI
```

Commit d9682b7 registers the completions with the mask and counts them in
two halves of seven one cycle later, and the count around the arrival is
taken a cycle later to match. The bench of the unit alone gives the same
result on every run. The table is the netlist flow of `make tx-ooc-clocks`
with seeds 1 to 8, before on the RTL of commit d3b6a72 and after on that of
commit d9682b7. Seed 1 after is also `make tx-ooc-clocks` on a clean clone
of commit fe8419b, with the same figures.

| Clock | Target MHz | Before, seeds 1 to 8 | After, seeds 1 to 8 |
|---|---|---|---|
| rx_sclk | 160 | 165.5, 177.3, 165.9, 164.1, 155.4 (fail), 163.7, 168.0, 145.8 (fail) | 184.2, 177.1, 188.0, 183.2, 173.8, 189.5, 176.6, 182.9 |
| tx_sclk | 160 | 276.2 to 309.2 | 286.0 to 312.6 |
| core_clk | 133.3 | 258.1 to 311.8 | 267.5 to 298.0 |
| link_clk | 80 | 258.5 to 290.2 | 247.8 to 284.6 |
| bx_clk | 53.3 | 103.9 to 119.1 | 105.6 to 120.3 |

At commit d9682b7 the unit had 1,115 LUT4 (737 and 189 carry pairs) and 761 FF, against
1,032 and 642 at commit 4e91467. rx_sclk is again the slowest clock against
its target, 8.6% to 18.4% above it, and seed 5's path is the arrival path
from `frame_any` that the change did not touch (5.75 ns, 1.71 ns of it
logic).

Not run: the unit inside the image, which does not fit.

The review's mends (commit a09cee8) added a count of the whole group around
the arrival and the edge-lost toggle. The same flow on seeds 1 to 8 of that
RTL gives rx_sclk 186.3, 170.2, 190.4, 172.4, 184.7, 185.3, 180.4 and
187.3 MHz, tx_sclk 291.9 to 308.8 MHz, core_clk 263.4 to 302.8 MHz,
link_clk 256.7 to 290.0 MHz and bx_clk 98.7 to 110.6 MHz, every clock a
third above its rate. The unit has 1,135 LUT4 (747 and 194 carry pairs) and
790 FF. `make tx-ooc-clocks` on a clean clone of commit f666c34, whose
timing unit is the same, gives the seed 1 figures exactly. A rule tried and
taken back in between (commit fde6f08) gave rx_sclk 171.0 to 192.6 MHz.
