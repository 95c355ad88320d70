# Clock constraint checks

The pin check compared only the four FREQUENCY PORT lines with fixed figures.
The ten FREQUENCY NET lines came from the clock table of `tools/make_lpf.py`
and were compared with nothing, and the pack did not look at nextpnr's
warnings. A user figure on a PLL or divider output replaces the one nextpnr
derives from the PLL settings with a warning only, so a halved figure in the
generator would have timed that clock at half its rate.

`tools/check_lpf.py` now builds the clock plan from the RTL. yosys
elaborates the top (`hierarchy -check`, no synthesis, 20 s), and the script
follows every EHXPLLL, CLKDIVF and ECLKSYNCB from the four input ports, with
40, 240, 125 and 125 MHz as the only given figures. The VCO is the reference
divided by CLKI_DIV, times CLKFB_DIV and the divider of the feedback output,
and CLKFB must be driven by that output. Every FREQUENCY line must name a
clock of the plan and carry its figure, and every clock at the top level must
have a line. `make top-pack` fails on nextpnr's "Overriding derived
constraint" warning and when a PLL has no input frequency.

    check_lpf.py: 97 port bits, 134 pins, bank rules hold, 14 clock frequencies equal to the plan of the RTL
    top-pincheck: slow_clock.lpf fails as it must: check_lpf.py: core_clk: FREQUENCY NET of 50 MHz, the clock plan gives 100 MHz (clocks.pll_b CLKOP, VCO 600 MHz / 6)
    Warning:     Overriding derived constraint of 50.0 MHz on net core_clk with user-specified constraint of 100.0 MHz.
    top-pack: a user clock constraint stands in place of a derived one

Note that nextpnr 0.11.1 swaps the two figures in this warning. The LPF said
50 MHz and PLL B gives 100 MHz.

| Fault | Before | After |
|---|---|---|
| core_clk 50.0 in the generator's table, LPF regenerated, `make top-lpf top-pincheck` | passes | fails, plan gives 100 MHz |
| mem_shift_clk 50.0 in the generator's table (planted fault 5) | passes | fails, plan gives 100 MHz |
| tx_eclk 120 MHz in the LPF, `check_lpf.py` alone | passes | fails, plan gives 240 MHz |
| PLL B CLKOP_DIV 5 in the RTL, LPF unchanged | passes | fails, link_clk 50 MHz in the plan |
| PLL B CLKFB on link_clk | passes | fails, CLKFB not driven by CLKOP |
| core_clk 50 MHz in the LPF, `top-pack` with the pin check skipped | passes with the warning | fails |
| osc_125 without FREQUENCY PORT, `top-pack` with the pin check skipped | passes | fails, PLL C has no input frequency |

On the committed files `make top-pincheck` passes in 20 s, `make top-pack`
in 3 min 52 s and `make mutants` catches 5 of 5 in 2 min 19 s. The pack
log's checks for a missing derivation section, for no placed PLL and for
nextpnr's "Unable to determine output frequencies" line were run only on
edited copies of a pack log, because nextpnr gives none of these cases with
this design.
