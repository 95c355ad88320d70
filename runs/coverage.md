# Line coverage of the RTL

The release criterion is that the top-level testbench executes at least 90% of
the RTL's lines. `make coverage` measures it. It builds tb_system and tb_top
with Verilator line coverage (`--coverage-line`, otherwise the same sources
and options as `make tb-system` and `make tb-top`) into build/cov, makes the
same runs as those two targets, merges the two coverage files with
verilator_coverage and counts the lines of rtl/ in `tools/line_coverage.py`.
The behavioral ECP5 models in sim/ecp5 and the testbenches in tests/ are
left out. The target is not part of `make test`.

## How lines are counted

The specification does not say how the figure is measured, so we took the
following rules, which the script applies:

- A line counts when Verilator put a line or branch point on it, and it is
  executed when any point on it was hit in either run. These are the `DA`
  lines of `verilator_coverage --write-info`.
- Verilator puts points only in procedural code (`always`, `initial`,
  functions). Continuous assignments and instances carry none, so a file made
  only of those is listed apart and is not in the total. Eight files are of
  that kind (rx_links, sorter_choose, sorter_enable, sorter_live, sorter_take,
  top_clocks, top_resets, tx_framer).
- A file under rtl/ with procedural code and no points at all fails the check,
  because it was not elaborated by either testbench.
- The target fails when the total is below `COV_THRESHOLD` (90 by default),
  when either testbench run fails (non-zero exit, a last line that counts a
  failure, an assertion of the RTL), when a coverage file is missing or empty,
  or when a line of the info file does not parse.

Note that the figure counts 2,880 lines with points out of the 8,048 source
lines of rtl/. The rest are declarations, comments, `end` lines and
structural code. The summary line of verilator_coverage itself (82.00%, 3,739
of 4,555 points) counts points rather than lines and includes the ECP5 models
and the testbenches, so it is not the figure.

## Result

Run: `make coverage` on the tree at commit efb837e with this fragment and
script added, 2026-12-21 at 00:02 UTC. Both testbench runs passed (tb_system
`24 passed, 0 failed`, tb_top `14 passed, 0 failed`). Two earlier runs of the
same target on the same tree gave the same figures.

```
total over rtl/: 2779 of 2880 lines, 96.49% (threshold 90%)
coverage: 153 s of runs and report
coverage: passed
```

The total of 96.49% meets the 90% criterion.

| Unit | Lines | Executed | Coverage |
|---|---|---|---|
| rx | 691 | 661 | 95.7% |
| cluster | 477 | 469 | 98.3% |
| sort | 210 | 210 | 100.0% |
| link | 369 | 367 | 99.5% |
| final | 272 | 272 | 100.0% |
| tx | 125 | 124 | 99.2% |
| timing | 291 | 284 | 97.6% |
| top | 445 | 392 | 88.1% |
| Total | 2,880 | 2,779 | 96.49% |

The top unit is below 90% on its own. Its register blocks hold most of the
missed lines.

tb_system alone executes 2,711 lines and tb_top alone 2,599. tb_top adds 68
lines that tb_system never reaches (53 in the false-lock recovery and relock
paths of rx_search and rx_layer, 14 in the marker arrival window of the timing
unit, one in rx_pair), so both runs stay in the target.

## Lowest ten files

| File | Coverage | Unexecuted lines |
|---|---|---|
| rtl/top/rx_registers.v | 27.6% (8 of 29) | The whole read decoder of the receiver registers (pair status, alignment errors, layer CRC errors, relocks). Neither testbench reads the receiver register block over the bus. |
| rtl/top/register_slice.v | 77.6% (66 of 85) | The error completions of a request when the far side is in reset (idle, pending and busy states). No testbench resets one domain with a register transfer in flight. |
| rtl/top/register_hub.v | 83.8% (57 of 68) | Reads of the loss counters (`bx_loss_count`, `rx_loss_count`) and of `error_count`, and the error answer for an unmapped address. |
| rtl/rx/rx_restart.v | 90.8% (59 of 65) | Loss of the forwarded clock while running and during the edge-clock start, and the default state. The forwarded clock is never removed in these runs. |
| rtl/rx/rx_pair.v | 91.5% (75 of 82) | The function `crc_advance`, which is only called for localparams and so never runs in simulation, and offset 2 of the nibble select, which no lock chose. |
| rtl/top/bx_registers.v | 92.9% (13 of 14) | The error answer for an address other than the two the hub sends to this block, which the hub never does. |
| rtl/link/cone_group.v | 93.5% (29 of 31) | The `a == b` case of the `beats` function, which both callers exclude with `f != e`. |
| rtl/rx/rx_search.v | 95.4% (249 of 261) | The search that finds no marker in 72 words and gives up on a sampling point, an eye searched again, and the default state. |
| rtl/rx/rx_layer.v | 97.2% (176 of 181) | Loss of both eyes outside the wait state and the case where every offset combination was tried and the eyes are searched again. |
| rtl/timing/timing_unit.v | 97.5% (272 of 279) | Restart of the phase measurement when the synchronized bunch clock presence (`present_bx`) drops, a marker arrival later than 71 counts, and one branch of the marker wait. |

The remaining misses are the `$display` lines of the clusterer's internal
collision checks (which must never run), one table-check error branch, one
trigger-path flag stage and one read state of the framer core. The unexecuted
lines of every file, with their text, are written to build/cov/uncovered.txt,
and annotated sources to build/cov/annotated.

## Checks seen to fail

Each failure below was produced on purpose and the target or its report step
exited non-zero:

| Bad input | Command | Result |
|---|---|---|
| Threshold above the figure | `make cov-report COV_THRESHOLD=97` | `coverage: FAILED, 96.49% is below 97%`, exit 2 |
| Coverage file missing | top.dat moved away, `make cov-report` | `coverage: FAILED, build/cov/top.dat missing`, exit 2 |
| Info line that does not parse | script on a copy of merged.info with `DA:12` inserted | `unparsed line: DA:12`, exit 1 |
| Empty coverage file | script with an empty .dat | `coverage file missing or empty`, exit 1 |
| File with procedural code not covered | script on a copy of merged.info without the finalize record | `rtl/final/finalize.v has procedural code but no coverage data`, exit 1 |
| Failing testbench run | `make coverage TB_SYSTEM_RUN='+plant_lost_frame=5 ...'` (the planted lost frame of tb_system in front of the usual plusargs) | `system: run failed (exit 1)`, `system: no coverage file written`, `coverage: FAILED`, exit 2 |

The same report on a low threshold passed (`make cov-report COV_THRESHOLD=50`,
exit 0).

In the planted run tb_system stopped with `23 passed, 1 failed` and wrote no
coverage file. The report task of the testbenches leaves with
`std::exit(1)` when a check failed, before Verilator writes its coverage. A
failing top-level testbench therefore gives no coverage figure at all, only
the failure. Writing the coverage before that exit would need a change in the
report task, which this check does not own.

## Runtime

Building the two coverage binaries took 6 min 30 s (Verilator with `-j 2`).
With the binaries built, the whole target took 2 min 34 s of wall time in the
recorded run, of which tb_system took about 100 s and tb_top about 27 s (from
the times of their logs). An earlier run on a busier machine took 196 s for
the runs and report. The runs are made one after the other on one core. A
later `make coverage` rebuilds the binaries only when a source under rtl/,
sim/ecp5 or tests/tb changes.

## Weaknesses and what went unchecked

- The plusargs of the two runs are copied from mk/tb.mk, because that file
  keeps them inside its recipes. They must be changed here when they change
  there. A change of `TB_VERILATOR` alone does not rebuild the coverage
  binaries either.
- A file without procedural code is accepted without any proof that it was
  elaborated. All eight such files are instantiated, by chickweed_top or by the
  sorter, which we checked with grep on the sources, not with the tool.
- Line coverage says nothing of continuous assignments, expressions or
  toggles. The `assign` logic of the sorter lanes (sorter_take, sorter_choose,
  sorter_enable, sorter_live) is not measured at all.
- Only the CI runs are measured. The long runs of `make tb-system-long` and
  the unit testbenches are not merged in, since the criterion names the
  top-level testbench.
- Several misses are unreachable by construction (bx_registers default,
  cone_group `a == b`, `crc_advance`, the clusterer's collision displays),
  which lowers the figure slightly. No waiver mechanism exists, and none is
  applied.
- The run checks of the target follow those of tb_run in mk/tb.mk but not the
  latency comparison of tb-system, which is a check of the design and not of
  coverage.

## Three runs, and the alignment check after the acquisition

`make coverage` had failed since commit 1ca2d4f in its tb_top run: the
coverage build locked some layers a little later, the tries of "event
alignment found" fell before the event phase was acquired (all layers
flagged, first tries at up to 37.4 us, acquisition at 38.6 us), and the
check gave up after four. The tries now start once the phase is acquired
(`events_placed` in `rx_checks.vh`, the phase in tb_top and always in
tb_rx). The coverage runs also follow the targets again: the second
tb-system run with its resets and gaps, and tb-top with its cases.

| Run | Lines hit | Hit by no other run |
|---|---|---|
| tb-system, bunch clock loss and PLL B relock | 2,851 | 4 |
| tb-system, resets and gaps | 2,857 | 0 |
| tb-top | 2,768 | 57 |
| all | 2,918 of 3,008, 97.01% | |

The least covered files are the register slice (82.4%, the paths of a far
reset during a request), the receivers' restart and pair logic (90.8% and
91.1%), the eye search (92.4%, the late-frame restart, which tb-rx runs but
coverage does not merge) and the timing unit (94.3%, the re-phase after a
move, which `make timing-unit` and `tb-system-calibration` run). The runs and
report took 380 s with the binaries built.

## With the link-stop runs

The eye search and the event phase changed, and tb-system got two runs with
stops of the input links, which `make coverage` now repeats too. Run on a
clean clone of commit f7c518c, 592 s of runs and report.

| Run | Lines hit | Hit by no other run |
|---|---|---|
| tb-system, bunch clock loss and PLL B relock | 2,875 | 0 |
| tb-system, resets and gaps | 2,885 | 0 |
| tb-system, link stops at 2.2 ns | 2,926 | 3 |
| tb-system, link stops at 12.4 ns | 2,915 | 0 |
| tb-top | 2,799 | 12 |
| all | 2,945 of 3,027, 97.29% | |

The eye search is at 95.7%, the timing unit at 93.9%. In the timing unit no
run reaches a measurement outside the reach, the wait for the count to stand
at 20 or less, the re-phase after a move, or a drop of the bunch clock
present level while bx_clk runs; `make timing-unit` runs the first three. In
the eye search no run reaches a run over all 16 points, a search that uses
up its attempts, or an eye request during a search.

## With the places of the event phase

The timing unit gained the whole group, the size of the stored distance and
a place per layer. `make coverage` on the RTL of commit 4e91467, 579 s of
runs and report:

| Run | Lines hit | Hit by no other run |
|---|---|---|
| tb-system, bunch clock loss and PLL B relock | 2,959 | 0 |
| tb-system, resets and gaps | 2,969 | 0 |
| tb-system, link stops at 2.2 ns | 3,010 | 3 |
| tb-system, link stops at 12.4 ns | 2,999 | 0 |
| tb-top | 2,883 | 12 |
| all | 3,029 of 3,131, 96.74% | |

The timing unit is at 90.8% (403 of 444 lines). In these five runs no
measurement fails to confirm, no re-acquisition waits for a whole group, the
distance is never taken afresh, the confirmed group is never lowered by the
256-slot rule, no shift is of zero crossings and the bunch clock present
level never drops while bx_clk runs. `make timing-unit` has scenarios
aimed at the first four of those paths, and `make tb-system-phase`, which
coverage does not merge, runs the re-acquisitions after a partial group and
a false relock.

## With the stored layers

The timing unit gained the stored layers, the kept moves and the edge-lost
toggle. `make coverage` on a clean clone of commit 6c1808d, whose RTL is
the committed one, 781 s of runs and report:

| Run | Lines hit | Hit by no other run |
|---|---|---|
| tb-system, bunch clock loss and PLL B relock | 3,051 | 0 |
| tb-system, resets and gaps | 3,061 | 0 |
| tb-system, link stops at 2.2 ns | 3,099 | 3 |
| tb-system, link stops at 12.4 ns | 3,088 | 0 |
| tb-top | 2,976 | 13 |
| all | 3,122 of 3,224, 96.84% | |

The timing unit is at 92.4% (496 of 537 lines). No run of the target
takes the distance afresh from a larger group or before the first edge
after a restart (lines 267 to 270), drops a group that is not whole before
the acquisition (255 to 258) or lowers the confirmed group by the 256-slot
rule (254). The runs that reach them are those of `make tb-system-phase`
and `make timing-unit`, which coverage does not merge.
