Clock and reset plan
====================

Every trigger-path clock is made from the bunch clock, so the ratios between
them are exact. PLL A locks to the bunch clock and makes bx_clk, the shifted
copy bx_shift_clk and the output edge clock tx_eclk. PLL B takes bx_clk as its
reference and makes core_clk and link_clk. The receive clocks come from the
forwarded clock of the front end without a PLL. Ethernet and SDRAM run from
PLL C on the local 125 MHz oscillator, so register access, refresh and spy
readout carry on while the bunch clock is lost. The fourth PLL of the device
is spare.

Clocks
------

============= ====== ===================================================== ============================================
Clock         MHz    Source                                                Loads
============= ====== ===================================================== ============================================
bx_clk        40     PLL A CLKOP                                           timing unit, bx register slice
bx_shift_clk  40     PLL A CLKOS2, one VCO period (2.08 ns) after bx_clk   event markers of the timing unit
tx_eclk       240    PLL A CLKOS, into the bank 3 ECLKSYNCB of the framer  ODDRX2F of the output pairs
tx_sclk       120    CLKDIVF /2 of the framer on tx_eclk                   framer, timing unit, tx register slice
core_clk      100    PLL B CLKOP                                           receiver event buffers, clusterers, sorter
link_clk      60     PLL B CLKOS                                           linkers, finalize, link register slice
rx_eclk       240    ``rx_clk_in`` (PCLKT7_0) into the ECLKSYNCB of banks   IDDRX2F of the input pairs
                     6 and 7
rx_sclk       120    CLKDIVF /2 of the receiver on the bank 6 edge clock   receivers, rx register slice
eth_clk       125    PLL C CLKOP                                           register bus, clock monitors, MAC transmit
mem_clk       100    PLL C CLKOS                                           SDRAM controller, mem register slice
mem_shift_clk 100    PLL C CLKOS2, 5 ns after mem_clk                      ``sdram_clk`` through an ODDRX1F
rgmii_rxc     125    PHY receive clock on PCLKT1_0                         MAC receive front end
============= ====== ===================================================== ============================================

The LPF has a FREQUENCY line for each clock input port and for each clock of
this table at the top level. rx_eclk and the framer's edge clock stay inside
their units, and nextpnr derives them from their inputs. ``make
top-pincheck`` computes every clock from the PLL and divider parameters of
the RTL, with the input ports at 40 MHz (``bx_clk_in``), 240 MHz
(``rx_clk_in``) and 125 MHz (``osc_125``, ``rgmii_rxc``) as the only given
figures. It fails on a line whose figure differs, on a clock without a line
and on a line for a net that carries no clock. ``make top-pack`` fails when
nextpnr reports that a user figure overrides the one it derived, or when a
PLL has no input frequency.

PLL settings
------------

The limits below are those of the sysCLOCK PLL timing table of the ECP5 and
ECP5-5G family data sheet: input 8 to 400 MHz, phase detector 3.125 to
400 MHz, VCO 400 to 800 MHz and outputs 3.125 to 400 MHz. Every PLL feeds
back from CLKOP, so the VCO runs at CLKOP times CLKOP_DIV and the phase
detector at CLKI / CLKI_DIV.

===== ======= ======== ======= ========= ======= ====== ============= ===== === ====== ======
PLL   CLKI    CLKI_DIV PFD     CLKFB_DIV VCO     Output Clock         MHz   DIV CPHASE FPHASE
===== ======= ======== ======= ========= ======= ====== ============= ===== === ====== ======
A     40 MHz  1        40 MHz  1         480 MHz CLKOP  bx_clk        40    12  11     0
\                                                CLKOS  tx_eclk       240   2   11     0
\                                                CLKOS2 bx_shift_clk  40    12  12     0
B     40 MHz  2        20 MHz  5         600 MHz CLKOP  core_clk      100   6   5      0
\                                                CLKOS  link_clk      60    10  5      0
C     125 MHz 1        125 MHz 1         500 MHz CLKOP  eth_clk       125   4   3      0
\                                                CLKOS  mem_clk       100   5   3      0
\                                                CLKOS2 mem_shift_clk 100   5   5      4
===== ======= ======== ======= ========= ======= ====== ============= ===== === ====== ======

All inputs, phase detectors, VCOs and outputs are inside the limits. The
lowest phase detector rate is PLL B's 20 MHz, and the highest output is
tx_eclk at 240 MHz.

The output phase is set by CPHASE in whole VCO periods and by FPHASE in
eighths of one. Outputs with equal CPHASE and FPHASE have a common rising
edge, so bx_clk and tx_eclk are aligned, and so are core_clk and link_clk
(common edge every 50 ns) and eth_clk and mem_clk (every 40 ns). The two
shifted outputs are:

* bx_shift_clk, CPHASE one above CLKOP, lags bx_clk by one period of the
  480 MHz VCO, 2.08 ns. The timing unit launches its event markers from both
  edges of this clock. A marker toggled by bx_clk itself would change on an
  edge that coincides with a tx_sclk edge in one of the two CLKDIVF phases,
  and it could not tell these phases apart.
* mem_shift_clk lags mem_clk by 2.5 VCO periods of 2 ns, 5 ns or half a
  period. It drives the SDRAM clock pin through an ODDRX1F, so a command
  launched from a mem_clk I/O register reaches the SDRAM about half a period
  before the clock edge that samples it. The SDRAM controller's timing budget
  will settle the final value, and the 5 ns is a starting point.

PLL B compares at 20 MHz, that is every second bx_clk edge, so after each lock
core_clk and link_clk sit on one of two phases against bx_clk. The timing unit
measures this phase case after every lock.

PLL B takes bx_clk, the CLKOP output of PLL A, as its reference. In the
development place and route of the top level, nextpnr placed PLL A at the
lower right corner (``EHXPLL_LR``) next to the bunch clock input, PLL C at the
upper right corner (``EHXPLL_UR``) next to the oscillator and PLL B at the
lower left corner (``EHXPLL_LL``), and routed bx_clk from PLL A to PLL B's
reference without complaint. The cascade is therefore kept, and the bunch
clock is not fanned out to two PLLs.

Edge clocks
-----------

The receiver feeds the forwarded clock into two ECLKSYNCB, one per left bank,
and makes rx_sclk with one CLKDIVF on the bank 6 edge clock. The framer feeds
tx_eclk into one ECLKSYNCB of bank 3 and makes tx_sclk with a CLKDIVF. Both
dividers can start on either edge of their edge clock. The receiver absorbs
this in its word alignment, and the timing unit measures it for the output
side.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released on
the third rising edge of the domain's clock after every source has gone
away. The sources are combined before the synchronizer.

============== =========== ======================================================
Reset          Clock       Sources
============== =========== ======================================================
bx_reset       bx_clk      board, PLL A unlocked, bunch clock lost, run control
rx_reset       rx_sclk     board, rx_sclk lost, run control
core_reset     core_clk    board, PLL A or B unlocked, bunch clock lost, run control
link_reset     link_clk    board, PLL A or B unlocked, bunch clock lost, run control
tx_reset       tx_sclk     board, PLL A unlocked, bunch clock lost, run control
eth_reset      eth_clk     board, PLL C unlocked
mem_reset      mem_clk     board, PLL C unlocked, run control
rgmii_rx_reset rgmii_rxc   board, PHY held in reset, run control
============== =========== ======================================================

"Board" is ``board_reset_n`` low. "Run control" is the domain's reset bit in
the run control register, which the host sets and clears. The eth domain has
no such bit, because it carries the register bus that would have to clear it.

Three further resets follow the board reset alone: one in eth_clk for the
run control register, the clock monitors and the error counters of the
register bus, one in link_clk for the cone radius and seed threshold, and
one in rx_sclk (``rx_config_reset``) for the receivers' error counters. A clock loss therefore keeps
everything that the host has loaded.

A domain whose clock is stopped stays in reset, because the synchronizer
needs clock edges to release. This is intended. A reset never stops the clock
that releases it: the receiver's CLKDIVF and ECLKSYNCB are controlled from
core_clk by its own restart sequence, and the clock monitors' dividers have no
reset.

Clock monitors
--------------

Two monitors on eth_clk watch bx_clk and rx_sclk. Each divides the monitored
clock by 16 in its own domain and samples the divided clock on eth_clk. A
clock counts as present after eight edges of the divided clock, each within
128 eth_clk cycles (1.02 us) of the one before, and as lost after 128 cycles
without an edge.

============ =================== ================ ==============
Clock        Divided half period Present after    Lost after
============ =================== ================ ==============
bx_clk       200 ns              1.6 us           1.02 us
rx_sclk      67 ns               0.53 us          1.02 us
============ =================== ================ ==============

PLL A keeps its VCO running when the bunch clock goes away, so bx_clk need not
stop. The bunch clock therefore counts as present only while the bx_clk
monitor sees it and PLL A is locked. Loss of the bunch clock resets the bx,
core, link and tx domains, and the timing unit idles the outputs.

A gap of a few bunch clock periods is shorter than the monitor's timeout and
leaves PLL A locked, yet a PLL may drop output edges while it lines up with
the reference again, and the crossing count would then fall behind the
machine's. A third monitor therefore samples the bunch clock pin on eth_clk
every 8 ns. With a duty cycle between 36% and 64% each level lasts 9 to 16 ns
and is seen in three samples in a row at most. Four equal samples mean that
an edge went missing, and the bunch clock then counts as lost for 255
eth_clk cycles (2.04 us). The loss is counted like any other, the bunch
domains are reset, the outputs idle, and the phase is taken again with the
stored distance, so L is unchanged after the gap. Every missing edge is seen,
because a level of 32 ns or more holds four clean samples.

The receiver stops rx_sclk for 24 core_clk cycles (240 ns) during its own
edge clock restart. This gap is well below the 1.02 us timeout, so a restart
does not reset the rx domain.

A stopped rx_sclk, for example with the front end switched off, holds the rx
domain in reset. The rx register slice then answers every request at once
with an error, and a request that was waiting when the clock stopped
completes with an error instead of hanging the register bus.

Register slices
---------------

The register bus runs on eth_clk. Each of the domains bx, rx, core, link, tx
and mem has a register slice that carries one request at a time into the
domain and the reply back. The slice protocol and its reset rules are given
in the specification under Clocks and crossings and Resets.
