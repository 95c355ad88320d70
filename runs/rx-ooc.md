# Link receivers, out-of-context timing on grade 7

The receive logic `rx_logic` (all of `rtl/rx/` except `rx_links.v`, so without DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF) was synthesized and placed out of context with `flow/ooc.sh rx rx_logic 120 7 1 ...` (`make rx-ooc`), seed 1, static placer. The script takes one frequency for all clocks, so core_clk was held to 120 MHz as well, which is stricter than its 100 MHz. The targets are about a third above the clocks, 160 MHz for rx_sclk and 133 MHz for core_clk. All runs below failed on rx_sclk, and none meets the unit's budget of about 8,400 LUT4.

| Run | Design | LUT4 | FF | EBR | rx_sclk MHz | core_clk MHz |
|---|---|---|---|---|---|---|
| 1 | search per pair, 32-bit counters with carry chains | 16,073 and 2,598 CCU2C (synthesis) | 10,585 | 14 | 88.97 | 115.53 |
| 2 | bit-serial counters, leaner layer writes | 16,001 | | 14 | not run, stopped in placement | |
| 3 | one search engine per layer, shared by its two pairs | 12,980 | 10,870 | 14 | 100.98 | 127.49 |
| 4 | hand-over of the candidate through a register, EBR read through an output register | 13,014 | 11,262 | 14 | 103.83 | 148.77 |
| 5 | search engine takes the hits through a register and runs a cycle behind | 12,998 | 11,339 | 14 | 105.56 | 138.85 |

LUT4 is nextpnr's "Total LUT4s" (carry cells included), except in run 1. Run 5 is the committed RTL. Its report lines:

```
Info:     Total LUT4s:     12998/83640    15%
Info:      Total DFFs:     11339/83640    13%
Info: 	              DP16KD:      14/    208     6%
Info: Max frequency for clock 'core_clk': 138.85 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock  'rx_sclk': 105.56 MHz (FAIL at 120.00 MHz)
```

In run 1 the paths went from the shared frame counter through each pair's search state machine into the frame logic, and the error counters used 1,792 LUT4 in carry chains. We made the counters bit-serial (a 32-bit loop with one serial adder, copied to the output once per turn) and moved the compares against the frame counter one cycle ahead. The search state machine was then measured at about 250 LUT4 of the 390 of a pair, so in run 3 one engine serves both pairs of a layer, one after the other. That took off 3,000 LUT4 and doubled the eye search time, and the lock time in the smoke test went from about 21 us to 36 to 39 us.

Runs 4 and 5 removed the paths from the engine into the pairs' frame logic and from the EBR output into the cell registers, which brought core_clk above target. The remaining rx_sclk path lies inside the search engine, from its state register through 12 LUT levels to its own registers (2.9 ns logic, 6.6 ns routing). The next step is to split the engine's decision into a registered qualification of the hits and a one-hot state decode. The area is spread over the pair datapaths (about 160 LUT4 each, a third of it the 17-bit cell gearbox), the engines (about 400 each), the layers (about 190 each) and the readers (about 30 each).

Not checked: other seeds, grade 8, the I/O primitives and the ECLK to rx_sclk transfer inside the IDDRX2F, which only a place and route of the whole ring can time, and the routed delays of the Gray pointer crossing.

## Run 6, after the lock fixes

The lock fixes of `rtl/rx/rx_layer.v` (a search round ends when it reaches or
passes its first offset, the failed combination is tried once more before an
eye search, one bad event forgiven during a trial, and the verdict registered
before the lock state machine) were timed with `make rx-ooc`, seed 1, next to
the RTL before them with the same flow.

| | LUT4 | FF | rx_sclk MHz | core_clk MHz |
|---|---|---|---|---|
| before the fixes | 13,015 | 11,339 | 99.19 (fail) | 128.57 |
| after the fixes | 14,077 | 11,703 | 104.37 (fail) | 141.20 |

The same RTL as run 5 gave 99.19 MHz here against 105.56 MHz there, so the
placement alone moves rx_sclk by about 6 MHz from run to run. Only seed 1 was
run.

## Runs 7 to 11, per-clock targets and the search engine

From run 7 on, `make rx-ooc` no longer calls `flow/ooc.sh`, because that
script sets one frequency for every clock. The target synthesizes
`rx_logic` once with the same `synth_ecp5 -nowidelut` and places it with
seeds 1 and 2 side by side (`--placer static`, grade 7), with rx_sclk
constrained to 160 MHz and core_clk to 133 MHz through a pre-pack script.
No run used `--timing-allow-fail`. Every run below missed 160 MHz on
rx_sclk, so the target exits non-zero.

Run 7 is the streaming core side with the search engine as in run 6. Its
rx_sclk path was again inside the engine, 11 LUT levels (2.54 ns logic,
7.07 ns routing). To find the cause, we placed `rx_search` alone in a
development run (seed 1, 160 MHz, with `--timing-allow-fail`, not kept),
where it reached 110 MHz. Yosys already recodes the engine state one-hot,
so the one-hot decode of the previous plan would have changed nothing. The
engine's register names showed two deep cones instead:

* the eye centre, from the run compare through two adders and the edge
  cases into `moves` (carry chains at both ends),
* the candidate search, from `scan_bit` through the mask, the hit
  qualification and `count == 71` or `count == 72` into `candidate_cycle`,
  `candidate_bit`, `count` and the state.

| Run | Change | LUT4 | FF | rx_sclk MHz, seeds 1 and 2 | core_clk MHz, seeds 1 and 2 |
|---|---|---|---|---|---|
| 7 | streaming core side, search as in run 6 | 14,094 | 11,601 | 104.1, 104.7 | 149.0, 136.6 |
| 8 | eye centre in two registered steps, S_CENTER waits for them | 14,091 | | 137.1, 138.4 | 135.3, 144.1 |
| 9 | hits qualified, search masks and counter ends registered beside the hits | 14,121 | 11,993 | 133.3, 143.5 | 147.4, 135.5 |
| 10 | counter turn start registered per layer, search limit registered | 14,067 | 12,008 | 147.8, 154.8 | 139.0, 141.1 |
| 11 | frame counter copied into every layer | 14,083 | 12,281 | 147.1, 142.8 | 147.4, 147.8 |

Run 11 is the committed RTL. Its report lines (seed 2):

```
Info:         logic LUTs:  11987/83640    14%
Info:         carry LUTs:   2096/83640     2%
Info: Max frequency for clock 'core_clk': 147.82 MHz (PASS at 133.01 MHz)
ERROR: Max frequency for clock  'rx_sclk': 142.76 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.46  0.46 Source layer[11].search.above_TRELLIS_FF_Q_1.Q
Info:    routing  1.74  2.20 Net layer[11].search.above[0] (80,59) -> (67,49)
```

The registered qualifications are exact because each one is used only
while its inputs have been stable for at least a cycle. A new candidate or
scan bit always restarts `count` at 0 or 1, so the registered masks and
the hit at the candidate bit are not used before count 71. The counter
ends are registered together with the state that uses them
(`count == 70` in S_VERIFY, `count == 71` in S_SCAN), and `count != 0` in
S_WAIT became "the previous cycle was S_WAIT", because every entry into
S_WAIT clears the count. The eye search takes two cycles longer. One
smoke test seed (Icarus) passed after each of runs 8 to 11, and the whole
set (seeds 1 to 3 and the relock run, in Icarus and Verilator) on the
committed RTL.

In run 10 the worst path of seed 1 went from the shared frame counter to
the boundary compare of a pair on the far side of the die (5.47 ns of
routing), hence the copies in run 11. After run 11 the worst paths are
again inside the engines: in seed 1 from the final run to `center_tap`
(7 levels with carry cells, 2.29 ns logic, 4.51 ns routing), in seed 2 from
the registered masks through 6 LUT levels into the state machine (1.71 ns
logic, 5.30 ns routing). Routing is now three quarters of every path, and
the two seeds of one RTL differ by up to 12 MHz, so single changes are
hard to judge from one pair of seeds.

Not met: rx_sclk at 160 MHz. The best figure is 154.8 MHz (run 10,
seed 2), the committed RTL gives 142.8 to 147.1 MHz. Both clocks meet
their 120 and 100 MHz operating frequencies on both seeds. The next steps
would be a third stage for the eye centre, the S_VERIFY and S_SCAN
decisions (attempts, later hits, state) taken a cycle after the hits, and
a placement region per layer so that an engine is not spread over 15
columns.

Area: 14,083 LUT4 against the 8,400 planned, unchanged by this work. The
readers and the schedule of the streaming core side cost about the same as
the burst they replaced. Not checked: seeds 3 and 4, grade 8, and the
I/O primitives, as before.

## Run 12, the reset fixes

Run 12 times the reset fixes. The write side of `rx_layer` now has one
block number, the write pointer, for every word of an event, where it had a
block counter that ran ahead of the pointer. `rx_restart` runs the clock
start sequence for `core_reset` only while the sequence has not yet
finished, and `rx_reader` ignores arrivals between a core reset and the
first window. The flow is that of runs 7 to 11 (`make rx-ooc`, seeds 1 and
2 side by side, static placer, grade 7, rx_sclk at 160 MHz and core_clk at
133 MHz). No run used `--timing-allow-fail`, and the target again exited
non-zero because rx_sclk missed 160 MHz on both seeds.

| Run | RTL | LUT4 | FF | rx_sclk MHz, seeds 1 and 2 | core_clk MHz, seeds 1 and 2 |
|---|---|---|---|---|---|
| 11 | before the reset fixes | 14,083 | 12,281 | 147.1, 142.8 | 147.4, 147.8 |
| 12 | after the reset fixes | 14,043 | 12,111 | 157.2, 154.1 | 141.6, 140.3 |

Report lines (seed 2):

```
Info:         logic LUTs:  11951/83640    14%
Info:         carry LUTs:   2092/83640     2%
Info:      Total DFFs:     12111/83640    14%
Info: Max frequency for clock 'core_clk': 140.31 MHz (PASS at 133.01 MHz)
ERROR: Max frequency for clock  'rx_sclk': 154.13 MHz (FAIL at 160.00 MHz)
```

The fix removes three 4-bit registers per layer (the block counter and its
copies for slot 16 and the verdict) and adds one flip-flop per reader,
which matches the 170 fewer flip-flops. rx_sclk came out 10 to 11 MHz
faster, but neither worst path touches the changed logic. In seed 1 it runs
inside the search engine of layer 6, from `hit` to `candidate_bit` (1.71 ns
logic, 4.65 ns routing), and in seed 2 inside an engine's tap stepping
(`delay_move`, 1.50 ns logic, 4.99 ns routing). We therefore read the gain
as placement spread, which run 11 already showed at up to 12 MHz between
the seeds of one RTL, and not as an effect of the fix. The unit is at least
not slower than before.

core_clk lost 6 to 7 MHz and stays above its 133 MHz target. Its seed 1
path goes from the pointer synchronizer of reader 11 through the arrival
compare into the enable of `arrived_block` (1.71 ns logic, 5.35 ns
routing), whose logic the fix does not change. The seed 2 path is the EBR
read of layer 13 (5.05 ns clock to output, 2.08 ns routing into
`read_data`), which no RTL change here can shorten.

Not met: rx_sclk at 160 MHz, best figure now 157.2 MHz. Not checked, as
before: seeds 3 and 4, grade 8 and the I/O primitives.

## Run 13, area of the receivers and their register block

The image needs about twice the device's logic, and the receivers were
14,043 LUT4 out of context against the 8,400 of the plan, with the read
select of `rtl/top/rx_registers.v` on top of that. This run cuts both
without changing what the receivers do. In the equivalence runs below every
output of `rx_logic` and every register read stayed the same, bit for bit
and cycle for cycle, and a register read now completes one rx_sclk cycle
later.

We first measured where the area goes with a hierarchical synthesis of the
receive logic and the register block together, as the image connects them
(`make rx-area`, `synth_ecp5 -nowidelut -noflatten` of
`flow/rx_unit.v`, LUT4 equivalents with a CCU2C counted as 2). The
reference is commit 7cbce201 with the same flow.

| Module | Count | LUT4 eq, before | LUT4 eq, after | FF, before | FF, after |
|---|---|---|---|---|---|
| rx_search | 14 | 5,768 | 5,852 | 2,142 | 2,142 |
| rx_layer | 14 | 3,514 | 4,116 | 1,876 | 1,624 |
| rx_pair, both | 28 | 4,452 | 2,254 | 3,276 | 3,192 |
| rx_registers | 1 | 2,387 | 1,688 | 34 | 120 |
| rx_counter | 56 | 168 | 168 | 3,696 | 3,696 |
| rx_reader | 14 | 392 | 392 | 546 | 546 |
| rx_logic, rx_frame_copy | 1, 14 | 225 | 85 | 339 | 346 |
| rx_restart, rx_event_ram | 1, 14 | 60 | 60 | 276 | 276 |
| Total | | 16,966 | 14,615 | 12,185 | 11,942 |

The changes, each checked by the equivalence run described below:

* `rx_registers` decodes the address into one select line per register word
  (84 lines) in the cycle that the slice hands the read over, and ORs the
  selected word out of the four buses in the next. The old read was a mux
  tree on the address bits, 2,387 LUT4 for 2,688 inputs. The AND-OR costs
  about two thirds of a LUT4 per input, and the 14 status bits per pair that
  the receivers never drive are left out of it.
* The pairs no longer align their cells. A pair hands over the 20 gearbox
  bits that hold a cell, and the layer aligns the one it writes, so one
  17-bit 4:1 mux serves both pairs. The shift of cell ``k`` is ``-k`` modulo
  4 in both pairs, because every frame starts the gearbox at 0 or 8 bits, so
  it comes from the cell index. `rx_pair` asserts this in simulation.
* The 7-bit position counter of a pair was only ever compared with 1, which
  it reaches one cycle after a boundary while a frame runs, so it became a
  flag.
* The round test of `rx_layer` uses LUT compares, and takes the pair's own
  offset as the start of the search and the engine's `adopt_offset` as its
  end, which removes the two 9-bit start registers. `adopt_offset` holds the
  candidate for at least 70 cycles before the adoption, and the result is
  held from the adoption until it is read.
* The 14 frame counter copies are registers of one counter that runs a cycle
  ahead, instead of 14 counters with their own adders. They sit in a
  `keep_hierarchy` module (`rx_frame_copy`), because synthesis merged the 14
  equal registers into one otherwise.
* The eye centre of `rx_search` takes the last point of both runs in its
  first registered step (this costs area and was done for timing, see below).

Equivalence was checked by `make rx-equivalence`, which takes the receive
logic and `rx_registers` of commit 7cbce201 from git, runs them beside the
current RTL under `rx_smoke_tb` (`tests/tb/rx_links_compare.v` stands in
for `rx_links`) and compares every output on every edge of its clock, with a
random register read every 4 to 11 cycles. On the final RTL the four runs
(seed 1, the relock run, the rx reset run and the core reset run) passed
their smoke checks with 0 mismatches over 73,084 rx_sclk cycles, 61,000
core_clk cycles and 9,102 register reads. The run was seen to fail on three
faults planted in copies of the RTL: the position flag held low (cell
mismatches from 27.6 us on, and the smoke test failed), the marker bit
dropped from the status mask (the smoke test passed, the register reads
mismatched), and the second pair's gearbox started at 9 bits (the shift
assertion stopped the run).

The receivers' own checks passed unchanged on the final RTL: `make rx-smoke`
(seeds 1 to 3, the relock run, the rx and core reset runs and both model
runs, 819 s), `make tb-rx` (14 of 14 checks in each phase case), `make
tb-top` (14 of 14, no RTL assertion) and `make tb-fourstate` (2 of 2).
`make trigger-registers` passed (18 of 18), but it builds none of the
changed files. `make rx-lint` and `make top-lint` are clean. None of these
reads a receiver register over the bus, so the equivalence run is the only
check of `rx_registers`.

Out of context on grade 7, seeds 1 and 2 side by side, rx_sclk at 160 MHz
and core_clk at 133 MHz as in runs 7 to 12. `make rx-ooc` places `rx_logic`
alone as before, and `make rx-ooc-unit` places the unit with `rx_registers`,
which also times the register read. Both targets exit non-zero, because
rx_sclk misses 160 MHz on every seed.

| Run | Design | LUT4 | FF | rx_sclk MHz, seeds 1 and 2 | core_clk MHz, seeds 1 and 2 |
|---|---|---|---|---|---|
| 12 | rx_logic before | 14,043 | 12,111 | 157.2, 154.1 | 141.6, 140.3 |
| 13 | rx_logic after | 12,510 | 11,782 | 149.1, 157.9 | 149.9, 140.2 |
| 13 | unit before (7cbce201) | 16,966 | 12,185 | 131.4, 124.1 | 148.8, 156.7 |
| 13 | unit after | 14,615 | 11,942 | 158.9, 155.9 | 149.4, 147.4 |

Report lines of the unit after (seed 2):

```
Info:     Total LUT4s:     14615/83640    17%
Info:      Total DFFs:     11942/83640    14%
Info: Max frequency for clock 'core_clk': 147.40 MHz (PASS at 133.01 MHz)
ERROR: Max frequency for clock  'rx_sclk': 155.90 MHz (FAIL at 160.00 MHz)
```

The register read was the worst path of the unit before, from a pair's
offset or marker register through the address mux into `local_read_data`
(6 LUT levels, 5.9 ns of routing in seed 1). After the change the worst
paths of the unit lie in the layer's CRC compare, from `crc_final` of a pair
through the 16-bit compare into `event_good` or the CRC counter's `pending`
(5 and 6 LUT levels, 4.7 and 4.8 ns of routing), logic that this work did
not change. An earlier placement of the same register block had its AND-OR
as the worst path at 150.0 MHz (seed 2), from a select line through 5 LUT
levels with 5.2 ns of routing.

`rx_logic` alone gave 149.1 and 157.9 MHz, against 157.2 and 154.1 MHz in
run 12. The worst path of seed 1 runs inside the search engine of layer 3,
from `hit` through the scan decode into one of the engine's registers
(6 LUT levels, 1.71 ns logic, 5.00 ns routing). Seed 2 has its worst path
inside `rx_layer` of layer 7, from a register of the verdict through the
lock decode into another (6 LUT levels, 4.62 ns routing). The synthesized
names do not tell which registers. Over this work, netlists that differ in
small steps gave 143.5 to 157.9 MHz on seeds 1 and 2, always with the worst
path in the engines or the layers' lock and verdict logic. The last two
differ only by a lint fix that narrowed one wire, and moved from 152.6 and
147.6 MHz to 149.1 and 157.9 MHz. One of those netlists had the eye centre as its worst
path, from `final_length` through the `final_last` adder and the edge cases
into `center_tap` (7 levels, 143.5 MHz in seed 1), hence the eye centre
change above. We read the rest as placement spread, as in runs 11 and 12.
On seed 3, placed the same way, the netlist of run 12 gave 151.7 MHz and the
final one 154.0 MHz (157.5 MHz before the lint fix), so the netlists before
and after lie within one spread.

Not met: the aim of 10,000 LUT4 and 8,000 FF for the receivers with their
register block (14,615 and 11,942), and rx_sclk at 154 MHz or more on both
seeds for `rx_logic` alone (149.1 MHz on seed 1). Two structures hold most
of what is left, and neither can change under the rules of this work:

* The 56 error counters take 3,696 FF (a 32-bit turn register and a 32-bit
  output register each), and their outputs feed the 1,792 counter inputs of
  the read select. Both exist because `rx_links` has the four 32-bit buses
  as ports, which the top level wires to `rx_registers` and which the
  testbenches read directly (`tb_rx`, `rx_smoke_tb` and `tb_top` through
  `rx_checks.vh`). With 56 count strobes in their place, the counters could
  live in one EBR in `rx_registers`, saving about 3,500 FF and 1,100 LUT4
  (estimate, not run). That changes the top level and three testbenches.
* The 14 search engines are 40% of the logic. One engine for two layers
  would save about 2,700 LUT4 and 1,000 FF (estimate, not run), but doubles
  the eye search time of a layer and makes one layer's relock wait for its
  neighbour, which changes the lock times and the status outputs.

Not checked: grade 8, the I/O primitives, the image place and route, seed 4,
the unit on seed 3, and `tb-system`.

## Eye search with frames that begin during the search

A front end that sends random bits without the marker for 10 to 50 us
before its first frames left one pair of each run 125 to 275 ps from a data
transition: the points searched before the frames counted as bad, and the
search took the start of the frames for an edge of the eye. The eye search
now starts again from point 0, once, when two points before the first probe
saw no marker at all or the previous pass found no good point.

Three simpler rules were tried on the way and dropped, each on a lock bound
of the specification (`make rx-smoke`, Verilator runs):

| Rule for starting again | Result |
|---|---|
| any first probe after point 0 | seed 1 lock 38.04 to 47.64 us, over 45 us (4 of 28 pairs miss point 0 with frames running) |
| two bad points before the first probe | seed 2 lock 47.05 us |
| one silent point | relock run 42.84 to 52.44 us |
| two silent points or an empty pass (kept) | 34.98, 38.04, 34.99 us, relock 42.84 us, as before |

`make tb-rx`, two runs with the frames of each layer beginning 3 us after
those of the layer before, from 10 or 11 us, then every pair stepped 600 ps
towards its nearer transition:

| Design | Pairs below 755 ps | Nearest | Counter changes after the step |
|---|---|---|---|
| before | 5 and 7 of 28 | 168 ps | 536 |
| after | 0 | 764 ps | 0 |

A private sweep of the receivers' smoke test with the late start from 10 to
50 us in 2 us steps on five seeds (105 runs) gave a nearest point of 100 ps
before and 701 ps after (median 792 ps), and lock at most 43.3 us after the
first frame.

Area and timing, grade 7, seeds 1 and 2, the same netlists as run 13 with
the new `rx_search.v` only:

| Build | rx_sclk MHz | core_clk MHz | LUT4 | Run 13 |
|---|---|---|---|---|
| `rx_logic` alone | 154.4 and 144.5 | 149.2 and 158.6 | 12,710 | 149.1 and 157.9 at 12,510 |
| receivers with register block | 147.9 and 152.1 | 147.1 and 157.0 | 14,685 | 158.9 and 155.9 at 14,615 |

The worst paths are in `rx_layer`'s lock and CRC control and the engine's
scan decode, none through the new flags. Seed 3 of `rx_logic` alone gave
139.5 MHz (154.0 before), on `rx_layer`'s lock control of layer 8. We read
the spread as placement, as in runs 11 to 13, but it was not shown. The unit
build with the register block also holds 28 LUT4 of the counters' board
reset and the other work of the same round.

Not covered: frames that begin while point 0 or 1 of the first pass is
searched (the tap may then be up to 16 taps high), and a broken marker
during an eye search, which can still cut the run of good points (pairs 9
and 21 ended 564 and 640 ps from a transition in a tb-rx run with the
badcrc case and frames from 10 us, not in CI).

## Eye edges only where the probe crosses a bit

With random bits that hold the marker now and then before the first frames,
the restart of the previous section never came: the candidate searches of
the points before the frames found marker patterns, so no point was silent,
and the run that began with the frames was centred as if the start of the
frames were an edge of the eye. tb-rx with `+preamble_markers` left 5 or 6
pairs of every run 0.33 to 0.87 ns from the middle of the eye.

The eye search now takes an end of a run as an edge only where the probe is
seen at o+1 (specification, Eye search). A run goes on over one bad point,
an edge point with a bad point right inside it is replaced by the good point
beyond, a run with one edge is placed 36 taps inside it, runs of fewer than
three points and runs whose one edge puts the tap out of range do not
count, and a pass without a run that counts starts again. The restart on
silent points is gone.

A first version placed one-edge runs 32 taps inside, joined runs over a
lost probe found again at o, and counted runs of any length. The review
(Design review, sixth review, G1, G2 and G8) showed that an edge point
inside the transition carried a run 0.32 to 0.36 ns off centre, that a run
at point 14 was cut to tap 124, and that random bits could make a one-point
run with a false edge. The version here has the fixes.

Sweep of tb-rx late-frame runs, link seeds 1 to 30, each with 28 pairs:
frames from 10 us with core phase 0 and link phase 6.0 ns, and random bits
holding the marker with frames from 12.5 us, core phase 5 and link phase
7.5 ns. The testbench is that of this commit, the design that of the commit
before (`before`) and of this commit (`after`), the latter with a print of
every test point added for tracing.

| Runs | Design | Runs failing | Largest from the middle | Median | Pairs above 0.21 ns | Slowest lock after the first frame |
|---|---|---|---|---|---|---|
| random bits without the marker | before | 1 of 30 (0.478 ns) | 0.478 ns | 0.096 ns | 162 of 840 | 40.3 us |
| random bits without the marker | after | 0 of 30 | 0.215 ns | 0.074 ns | 4 of 840 | 45.1 us |
| random bits with the marker | before | 30 of 30 | 0.904 ns | 0.167 ns | 344 of 840 | 47.5 us |
| random bits with the marker | after | 0 of 30 | 0.256 ns | 0.074 ns | 7 of 840 | 41.5 us |

Of the eleven pairs above 0.21 ns we traced two, the one at 0.256 ns and one
of the nine at 0.215 ns, which share the same tap and sampling point. In
both, two points inside one transition found the marker by chance, the
first at o and the next at o+1, so the lower edge was taken a point early.
The specification bounds that case at 0.41 ns. The nearest transition after the change was 0.786 ns, so
every pair passed the 600 ps step. `make rx-smoke-verilator` locked all 28
pairs at 34.98, 38.04 and 34.99 us on seeds 1 to 3 and at 42.84 us with the
repeated marker, the same as before.

Out of context, grade 7, `make rx-ooc RX_OOC_SEEDS="1 2 3"`, both designs
run the same day:

| Design | rx_sclk MHz (seeds 1, 2, 3) | core_clk MHz | LUT4 | FF |
|---|---|---|---|---|
| before | 151.4, 154.4, 157.3 | 158.4, 141.8, 142.1 | 12,695 | 11,852 |
| after | 146.6, 154.8, 155.1 | 149.7, 154.8, 155.4 | 13,009 | 12,272 |

The change adds 314 LUT4 and 420 FF. In a first run the new best-run
compare was the worst path of seed 1 (153.5 MHz, a carry chain into the
enables of the best run), so the run terms are now registered a cycle ahead
and the centre takes one more cycle. The worst paths after that are the
engine's scan decode (seed 1), the engine's select (seed 2) and the lock
control of `rx_layer` (seed 3), none in the new logic. An intermediate
version without the three-point rule gave 160.1, 160.1 and 160.6 MHz, so we
read the spread of 146.6 to 160.6 MHz as placement, as in the runs above.
rx_sclk still misses its 160 MHz. The receivers with their register block
were not run.

Not covered: links whose transitions are wider or narrower than the 0.31 ns
of the link model, which move a one-edge tap by half the difference; two
points in a row inside a transition that both find the marker by chance,
which the sweep met ten times in 1,680 pairs and which can leave a pair up
to 0.41 ns from the middle.
