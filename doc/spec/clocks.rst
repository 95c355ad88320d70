The image has twelve clocks in four families. Clocks of one family have exact
ratios and fixed, though lock-dependent, phases. Clocks of different families
are asynchronous, and every transfer between them goes through one of the
crossings listed below.

============= ===== ========== ===============================================
Clock         MHz   Family     Source
============= ===== ========== ===============================================
bx_clk        40    bunch      PLL A from ``bx_clk_in``
bx_shift_clk  40    bunch      PLL A, 2.08 ns after bx_clk
tx_eclk       240   bunch      PLL A
tx_sclk       120   bunch      CLKDIVF /2 of tx_eclk
core_clk      100   bunch      PLL B from bx_clk
link_clk      60    bunch      PLL B from bx_clk
rx_eclk       240   forwarded  ``rx_clk_in`` through ECLKSYNCB
rx_sclk       120   forwarded  CLKDIVF /2 of rx_eclk
eth_clk       125   local      PLL C from ``osc_125``
mem_clk       100   local      PLL C
mem_shift_clk 100   local      PLL C, 5 ns after mem_clk
rgmii_rxc     125   PHY        ``rgmii_rxc``
============= ===== ========== ===============================================

The forwarded clock is frequency-locked to the bunch clock but has an unknown,
slowly drifting phase, so it is treated as asynchronous. Within the bunch
family, PLL B locks on one of two phases against bx_clk, and each CLKDIVF
starts on either edge of its edge clock. A transfer between bx_clk, tx_sclk,
core_clk and link_clk is therefore either a listed crossing or a fixed-phase
transfer with at least one destination period of slack in every phase case.

Crossings
---------

A single-bit level crosses through two flip-flops (three where noted) with no
logic between them. A multi-bit value crosses only as a Gray-coded pointer,
through dual-clock RAM written before its pointer moves, through dual-clock
RAM written and read at fixed cycles with a margin derived for every phase
case (the receivers' event buffer, the linkers' input buffers and the frame
buffer, each with its own rule below), or held stable from before a
synchronized toggle until after it is acknowledged. The bound on the
routed delay applies to every net from the launching flip-flop or RAM to the
first flip-flop of the destination, and must be met in the routed design.

Top level and register bus
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ==================== ============================================== =========
Signal                          From, to             Synchronizer                                   Bound
=============================== ==================== ============================================== =========
request toggle                  eth_clk, domain      two flip-flops                                 8 ns
request write, address, data    eth_clk, domain      held from the toggle until the acknowledge     8 ns
far_ready                       domain, eth_clk      two flip-flops                                 8 ns
acknowledge toggle              domain, eth_clk      three flip-flops                               8 ns
acknowledge data and error      domain, eth_clk      held from the acknowledge to the next request  8 ns
eth_reset into the far half     eth_clk, domain      reset synchronizer of 8 stages                 none
domain reset into the far half  domain, domain       reset synchronizer of 8 stages                 none
domain reset sources            any, each domain     reset synchronizer of 3 stages                 none
divided bx_clk and rx_sclk      bx, rx, eth_clk      three flip-flops, edge detect                  8 ns
PLL A lock                      async, eth_clk       two flip-flops                                 none
status levels                   domain, eth_clk      two flip-flops each                            none
latency_bx, phase_case          bx and others, bx    read in bx_clk, stable after acquisition       none
=============================== ==================== ============================================== =========

The 8 ns bounds keep every held value settled one eth_clk or rx_sclk period
before it is sampled. The same bound on the request toggle and far_ready is
what the eight-stage far reset relies on. The near half sees the far half go
down within three eth_clk cycles plus the routed delay, so a toggle that it
sends in that time reaches the far synchronizer within 24 ns + 8 ns + three
far cycles. The far half stays down for at least eight far cycles, which is
66.7 ns at 120 MHz and more at the slower far clocks, so it always absorbs
that toggle when it comes back up.

The phase case bits of the timing unit come from the tx, core and link
domains and are read in bx_clk. They change only while the phase is acquired,
so a read during acquisition may return a mixed value. The status levels
(table error, check in progress, run active, run refused, phase acquired, PLL
locks, domains in reset) are independent bits, each with its own
synchronizer.

Link receivers
~~~~~~~~~~~~~~

=============================== ==================== ============================================== =========
Signal                          From, to             Synchronizer                                   Bound
=============================== ==================== ============================================== =========
layer event buffer              rx_sclk, core_clk    dual-clock EBR, a block is read while it is    none
                                                     written, so its safety rests on the arrival
                                                     window and the read margins (Link receivers,
                                                     Read margins), not on the pointer
write pointer, 4 bits           rx_sclk, core_clk    Gray code, two flip-flops                      8 ns
rx_sclk activity toggle         rx_sclk, core_clk    three flip-flops                               8 ns
restart hold                    core_clk, rx_sclk    reset synchronizer of 2 stages                 none
edge clock stop, divider reset  core_clk, rx_eclk    sequenced in core_clk while the edge clock     none
                                                     is stopped
=============================== ==================== ============================================== =========

Timing unit
~~~~~~~~~~~

=============================== ==================== ============================================== ============
Signal                          From, to             Synchronizer                                   Bound
=============================== ==================== ============================================== ============
event markers                   bx_shift_clk (both   three flip-flops, edge detect                  see below
                                edges), rx, tx,
                                core, link
measure request                 bx_clk, rx_sclk      two flip-flops                                 8 ns
measure acknowledge             rx_sclk, bx_clk      two flip-flops                                 8 ns
measure result, 36 bits         rx_sclk, bx_clk      held from the acknowledge until the request    8 ns
                                                     drops (count, both groups, moved layers,
                                                     compact flag, layers of the group, stored
                                                     layers and own group matched)
stored layers and store toggle, bx_clk, rx_sclk      taken when the request is seen, changed only   8 ns
15 bits                                              in the cycle in which the request rises
edge placed                     bx_clk, rx_sclk      two flip-flops                                 none
edge lost toggle                bx_clk, rx_sclk      two flip-flops                                 none
bunch clock present             eth_clk, bx and tx   two flip-flops                                 none
phase acquired                  bx_clk, tx           two flip-flops                                 none
slot count, 24 bits             bx_clk, link_clk     taken when the marker rise is seen, 33 ns or   30 ns
                                                     more after the count changed
bunch clock pin                 pin, eth_clk         three flip-flops (gap monitor)                 none
core and link case valid        core, link, tx_sclk  two flip-flops                                 none
=============================== ==================== ============================================== ============

The event markers carry the event phase into every domain, so their capture
edge sets the latency. Their routed delay plus clock skew must stay below the
distance from the launching bx_shift_clk edge to the destination edge that
the timing unit relies on in each phase case. The Markers part of the
latency section turns this into a marker delay between -1.5 and +1.5 ns,
which includes the clock arrivals at both ends.

Trigger path
~~~~~~~~~~~~

The trigger path hands each event from core_clk to link_clk and from link_clk
to tx_sclk at fixed cycles of the event slots, so these transfers are
fixed-phase and not synchronized. Their needs and least margins in every
phase case are in the trigger path schedule under Latency.

=============================== ==================== ============================================== =========
Signal                          From, to             Synchronizer                                   Bound
=============================== ==================== ============================================== =========
linker input buffer, records    core_clk, link_clk   dual-clock EBR, written before its slot is     8 ns
                                                     read, fixed phase
linker commit toggle            core_clk, link_clk   two flip-flops, 66.7 ns ahead of the linker    8 ns
                                                     start
linker header and half          core_clk, link_clk   held from the commit until the half is         8 ns
                                                     written again
linker turn                     link_clk, core_clk   two flip-flops, stable 10 ns around the read   8 ns
configuration state             eth_clk, core, link  two flip-flops, tables held stable by run      none
                                                     control
output enable (run state)       core_clk, tx_sclk    two flip-flops, from ``output_enable``, seen   8 ns
                                                     210 ns or more from a decision
core abort level                core_clk, link_clk   two flip-flops, seen within 50 ns, 93 ns       8 ns
                                                     ahead of the first clean linker start
frame pairs                     link_clk, tx_sclk    dual-clock RAM, each pair written a tx_sclk    8 ns
                                                     period or more before its read
=============================== ==================== ============================================== =========

Output framer
~~~~~~~~~~~~~

=============================== ==================== ============================================== =========
Signal                          From, to             Synchronizer                                   Bound
=============================== ==================== ============================================== =========
frame buffer, two halves        link_clk, tx_sclk    dual-clock RAM, a half is read only after its  8 ns
                                                     commit has been seen
commit toggle                   link_clk, tx_sclk    three flip-flops, edge detect, seen in the     8 ns
                                                     decision cycle at 16.7 ns ahead
committed half                  link_clk, tx_sclk    held from the commit toggle until the next     8 ns
                                                     commit
writer alive                    link_clk, tx_sclk    three flip-flops, cleared asynchronously by    8 ns
                                                     link_reset, output idle within 41.7 ns
=============================== ==================== ============================================== =========

The framer's CLKDIVF runs free, so tx_sclk never depends on tx_reset.
