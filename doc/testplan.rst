Test plan
=========

The receive path and the output framer are tested from their pins. A link
driver model plays the front end: 28 LVDS data pairs at 480 Mb/s, the 240 MHz
forwarded clock centered on the data and the 40 MHz bunch clock, sending the
model's pair frames back to back. The testbenches compare what the image
delivers with the model's case files bit for bit, and a few directed hooks in
the driver break one pair or one layer at a time to exercise the error and
relock rules of the link receivers. Every testbench is self-checking and ends
with the line ``N passed, N failed``, one count per named check. A check that
never ran counts as failed, so a scenario that does not reach a check cannot
pass it silently.

Testbenches
-----------

======================== ========================= ================================== ========================================
Testbench                Make target               Device under test                  Stimulus and reference
======================== ========================= ================================== ========================================
``tb_link_driver``       ``tb-driver``             the link driver model itself       ``tests/cases/tb/link_random``
``tb_rx``                ``tb-rx``                 ``rx_links`` with the DELAYF,      model cases ``badcrc`` (traffic) and
                                                   IDDRX2F, ECLKSYNCB and CLKDIVF     ``falselock`` (repeated layer), the
                                                   models                             directed false-lock payload, and
                                                                                      ``smoke`` with late frames
``tb_top``               ``tb-top``                ``chickweed_top`` from its pins,   the same as ``tb_rx``, with core_clk and
                                                   cell streams tapped inside         the event start from the image, then
                                                                                      register requests and resets
``tb_framer``            ``tb-framer``             ``tx_framer`` with the ODDRX2F     model case ``smoke`` (``frames.hex``)
                                                   models
``tb_fourstate``         ``tb-fourstate``          ``chickweed_top`` in Icarus        model case ``smoke``
``timing_unit_tb``       ``timing-unit``           ten ``timing_unit``, five          directed ``layer_frame_done`` patterns
                                                   ``LINK_START`` values in both
                                                   PLL B cases
``bunch_gap_tb``         ``timing-unit``           ``bunch_gap_monitor``              bunch clock with jitter and missing
                                                                                      edges
``unit_cluster_tb``      ``unit-cluster``          14 ``cluster_layer`` on the cell   directed unit cases and model cases,
                                                   stream                             ``clusters.hex``
``trigger_smoke_tb``     ``trigger-smoke``         ``trigger_path`` and the framer    model cases ``smoke``, ``isolated``,
                                                   core from the cell streams, ideal  ``badcrc``, ``full``, ``badtable``
                                                   strobes                            (``words.hex``), 13 core and link resets
``trigger_registers_tb`` ``trigger-registers``     register hub, slices, core and     directed accesses, bad and good geometry
                                                   link registers and the trigger     tables, requests that must fail
                                                   path
``tb_register_slice``    ``top-slice-test``        ``register_slice``                 random requests, resets and stops of the
                                                                                      far clock
``tb_system``            ``tb-system``,            ``chickweed_top`` from its pins,   generated case with every listed event
                         ``tb-system-calibration`` whole trigger path                 kind (``frames.hex``), calibration
                                                                                      cases
======================== ========================= ================================== ========================================

``tb_rx`` and ``tb_top`` share their checks (``tests/tb/rx_checks.vh``) and
take their cases from ``+case`` and ``+repeated_case``. The targets build the
model cases they need through the model's own rules. ``tb-cases`` regenerates
the directed link cases and compares them with the committed ones, and
``tb-calibration-cases`` does the same for the calibration cases. ``tb`` runs
the five of the receive path, the framer and the top level, and
``tb-system``. Verilator (``--timing``) runs the testbenches of the receive
path, the framer, the top level and the system. Icarus (``-g2012``) runs the
four-state one, which needs it, and the small benches of the timing unit, the
gap monitor and the register slice. ``tb-framer`` also runs once in Icarus.

Link driver
-----------

The driver computes the time of every bit from a common timeline, so the
frequency of the forwarded clock and of the bunch clock stay exactly locked
(12 bits per crossing) while the phases drift.

=========================== ========================= =================================================
Property                    Default                   Plusarg or variable
=========================== ========================= =================================================
link phase against bx_clk   3.0 ns                    ``+link_phase=``
slow drift of the link      1.0 ns, 250 us triangle   ``link_drift``, ``link_drift_period``
clock against data drift    0.12 ns, 30 us triangle   ``clock_drift``, ``clock_drift_period``
skew per pair               -0.35 to 0.35 ns, spread  ``+link_skew=`` (limit), ``+link_seed=`` (shuffle)
                            evenly and shuffled
unreliable window per edge  0.25 ns                   ``+link_window=``
=========================== ========================= =================================================

Inside the window around a data edge the line carries a random bit, and only
edges that change the level are scheduled, which keeps the event count low.
The IDDRX2F model adds its own random capture window (``+iddr_window_ps``) on
top. With the defaults the eye is about 1.5 ns, some 60 DELAYF taps.

The hooks act on events as numbered by the driver from time zero: a bad CRC
on one layer in one event (last CRC bit of the odd pair inverted), a pair
replaced by random bits between two times, the marker inverted on a pair for
a range of events, a layer payload replaced for a range of events, and stops
of the bunch clock and of the forwarded clock.

Receive path checks
-------------------

The run of ``tb_rx`` and ``tb_top`` has three parts. During calibration,
layer 4 carries a payload that is CRC-good both at its true offsets and at
false offsets 260 and 262 bits later, with the true marker inverted, so it
must lock at the false offsets (a forced false lock with good CRC). Layer 5
carries the model's repeated payload that holds the marker once more on each
pair. The other layers carry traffic from the start. Calibration ends when
every layer has delivered correctly for ten events, or after 110 events. Then
eight events later one layer (2) gets a bad CRC, and 30 events after the end
of calibration one pair (17, odd pair of layer 8) is replaced by random bits
for six events, which must make its layer relock.

Five more runs of ``tb_rx`` send the ``smoke`` case with late frames, clean
frames that begin while the receivers are still in their eye searches. Each
layer starts 3 us (``+frames_spacing_ns``) after the one before, so the first
frames arrive from about 10 to 50 us, each at another point of its layer's
search. Until then both pairs of the layer carry random bits. In the first
two runs a bit that would complete ``0xE4`` is inverted, so the random bits
never hold the marker. With ``+preamble_markers`` the bits are left as drawn
and hold the marker now and then, which is what the eye search sees when the
front end sends noise before its first frames.

=== ====================================================================================
Run Plusargs
=== ====================================================================================
1   ``+core_phase=0 +frames_after_ns=10000``
2   ``+core_phase=5 +link_phase=7.5 +link_seed=2 +frames_after_ns=11000``
3   ``+core_phase=0 +preamble_markers +frames_after_ns=10000 +frames_spacing_ns=3000``
4   ``+core_phase=5 +link_phase=7.5 +link_seed=2 +preamble_markers +frames_after_ns=11000
    +frames_spacing_ns=3000``
5   ``+core_phase=2.5 +link_phase=5.0 +link_seed=3 +preamble_markers +frames_after_ns=10500
    +frames_spacing_ns=3000``
=== ====================================================================================

These runs have no drift and no hook, so the directed checks are left out.
When the calibration ends, every sampling point must lie near the middle of
its eye, and the run prints the largest distance from the middle. Every pair
is then stepped by 600 ps towards its nearer data transition, and the layers
must go on delivering for 40 events. The sampling point must then still clear
the driver's unreliable window (250 ps) and the IDDRX2F capture window
(60 ps) around the transition, so before the step it needs at least 600 +
125 + 30 = 755 ps from the transition.

The checks collect each layer's cells by ``cell_slot`` and compare the event
when its ``layer_verdict`` comes. A stream belongs to core event ``k`` when
its ``cell_first`` follows the ``k``-th ``core_event_start``, even when the
stream runs on into the next slot, and it must carry sent event ``k - D``. D
is found once by matching the locked layers against the recent events, and
is then fixed, so a delivery that moves by an event fails the comparison. A
layer is compared from its first correct delivery on.

The cells of a flagged layer are not compared, because the receiver passes
them as they are read and the clusterer empties the layer. The emptying is
checked in the clusterer's unit testbench (flagged verdict empties the
layer, below).

=============================================================== ==========================================================
Check                                                           Rule
=============================================================== ==========================================================
case files consistent                                           every layers.hex line is the payload of its two pair frames, or zero when the CRC is bad
all 28 pairs lock                                               every layer locked within the receiver's bound after core_reset is released: 45 us, or 66 us for the two layers whose payload carries a second marker, and with late frames 53 us after the layer's first frame
event alignment found                                           one D matches every locked layer
layer payloads match layers.hex                                 every event of every compared layer: unflagged, the 544 cell bits by slot number and flags 000; flagged, the expected flags; every layer delivers by the end, with late frames from before the step
cell stream shape                                               every event of every layer: ``cell_first`` with the first cell, each of the 32 slots exactly once, no cell before the first ``core_event_start`` or between a verdict and the next ``cell_first``, the verdict one cycle after the last cell and at most 60 cycles after ``cell_first``, all 14 verdicts in one cycle
cell schedule as specified, the same in every layer and event   the first stream has the receiver's order (0, 1, 17, 2, 18 ... 15, 31, 16) in 32 consecutive cycles with the verdict next, its first cell in cycle ``WINDOW_END + 30`` after the event start before it (tb-rx only), and every later stream has the same slots in the same cycles
bad CRC flags only its layer                                    the hooked layer has flags 001 and carries its own cells, every other compared layer is exact
CRC error counted once                                          each layer's CRC counter steps by the number of bad CRCs sent (one event of lag allowed)
repeated payload with the marker on both pairs locks correctly  the last 8 calibration events of layer 5 are exact
forced false lock taken                                         layer 4 delivers the false-offset payload unflagged for at least 4 of the last 8 calibration events, both pairs locked
false lock recovers at the true offsets                         layer 4 delivers again within 40 events, and each pair's offset moved back by its false offset
disturbed layer relocks once and recovers                       layer 8 delivers again within 40 events after the disturbance, its relock counter stepped by one
relock leaves the other 27 pairs unchanged                      pairs of other layers keep their status (bit 1 aside) and alignment counters, other layers keep their relock counters, the partner pair keeps its tap and status
layer_frame_done once per good event, none for a bad one        over 16 sent events of steady traffic, every compared layer pulses once for each event sent with both markers and a good CRC and not at all for the others, each pulse counted for the latest event whose frames have ended on both pairs
sampling points within 0.41 ns of the eye middle                late frames only, just before the step every pair samples within 0.41 ns of the point halfway between the data transitions around it
sampling points clear of the step                               late frames only, every pair at least 755 ps from the nearer transition just before the step
no error or relock after the step                               late frames only, from two events before the step to the 40th after it, every pair keeps its status (bit 1 aside) and every layer its relock count, and the alignment and CRC counters step only by the markers and CRCs that the case breaks
=============================================================== ==========================================================

Output framer checks
--------------------

``tb_framer`` plays finalize. It writes each frame's word pairs 0 to 28
into the half of its slot, junk into pair 29 and into the zero bits of word
56, and commits in the slot before, with a write to pair 35 of the half in
the commit cycle. The write port takes two 24-bit words per link_clk cycle,
so a frame fits in one slot, and the bench sends a frame in every slot from
4 to 60, alternating halves, except slot 40, which gets no commit. Each frame
is written from 20 ns into the slot before its own. tx_enable rises in the
start cycle of slot 4, drops in cycle 40 of slot 25 during a frame and
rises again at slot 26. Event numbers are the slot number plus ``0xFFFFF0``,
so they also wrap.

The decoder takes a bit on every edge of ``tx_clk_out``, half a bit later, and
a pause of the clock ends a run of frames. Each run is cut into frames of 288
bits per pair.

============================================== ===============================================================
Check                                          Rule
============================================== ===============================================================
frame matches frames.hex                       the frame with its event number masked, marker and CRC taken from the reference line
frame marker                                   bits 1696 to 1711 are ``0xC5A3``
frame CRC                                      bits 1712 to 1727 equal CRC-16/CCITT-FALSE over bits 0 to 1711 as received
event number steps by one per slot             difference of consecutive frames equals their slot distance
bit 0 leaves 7 tx_sclk cycles after the start  first clock edge of a frame 7 cycles after the start cycle begins, within 1 ns
frame only in a slot that carries one          no frame in a slot without commit
idle before tx_enable                          clock low and data zero before slot 4
idle slots send nothing                        clock low and data zero in cycles 9 to 70 of every idle slot
enable drop cuts the frame at once             quiet from cycle 46 of slot 25, and the only partial frame is that one
frame in every slot                            every slot with a commit, slot 25 aside, sends exactly one whole frame
all frames decoded                             the number of whole frames equals the commits less the cut one
writer keeps its schedule                      every commit sampled at least 25 ns before the decision cycle of its slot
============================================== ===============================================================

Clusterer unit testbench
------------------------

``unit_cluster_tb`` (``make unit-cluster``) drives the 14 clusterers with the
cell stream and compares every published list with the model's
``clusters.hex``. The cases are the directed ones of ``tests/cases/units/``
and the model cases ``smoke``, ``badcrc``, ``badtable``, ``falselock`` and the
first 300 events of ``full``, one after the other in one run, each after its
geometry table has been written and checked.

The cells always come in the receivers' decoding order (slot 0, then slots
``k`` and ``16+k``, slot 16 last), because the order and address rule of the
input format is defined on that order and the clusterer checks the cells as
they arrive. Every event has its verdict in cycle 59 of its 60-cycle slot,
one cycle after its last cell, so the verdicts stay 60 cycles apart and the
next event's first cell may follow a verdict by one cycle. Between cells the
bench drives random addresses, energies, slots and flags with ``cell_valid``
low. The cycles of the cells change from event to event over three
schedules:

============================== ====================================================
Schedule                       Cycles of the 32 cells
============================== ====================================================
32 cycles back to back         cycles 27 to 58, as the receivers send them
spread over 59 cycles          cycles 0 to 58, gaps of 1 or 2
random gaps                    32 to 59 cycles ending in cycle 58, random gaps
============================== ====================================================

The stream allows gaps between cells, so the clusterer must not depend on
the cycles. ``make unit-cluster`` runs the cases twice, once with the
schedules in turn and once with the receivers' schedule alone
(``+schedule=0``).

The bench takes the receivers' verdict from the case. The alignment flags
are those of ``sorted.hex``. The payload flag there is the receivers' CRC
flag when the layer's line in ``layers.hex`` fails its CRC, and a rejection
by the clusterer when the CRC is good. The model writes an all-zero line for
a layer that its receivers flag, and the bench then sends random cells with
energy, as a stale buffer block would carry. The directed cases write the
cells as read instead, so rule-breaking cells also meet a flagged verdict.
In every fifth event one more layer is flagged while it carries its own
cells (flags 001, 100, 010, 110 and 111 in turn). Every other time that
layer is one that the case rejects, if the event has one, and the flag then
hides the rejection. A flagged or rejected layer must publish nothing, and
``cluster_reject`` is expected exactly for a rejected layer whose verdict has
no flag.

The bench also checks each case against its own reading of the rule. For
every layer whose verdict has no flag, the payload flag of the case must be
set exactly when the cells in decoding order break the rule, and a rejected
layer must have a zero header in ``clusters.hex``.

==================================== ==========================================================================
Check                                Rule
==================================== ==========================================================================
table check flag                     ``check_error`` of every layer equals the bench's own test of the two table rules, after ``check_done`` and 20 cycles later
table check done strobe              one ``check_done`` per layer for each ``check_start``
cluster count and layer sum          at ``cluster_done`` of a layer that is neither flagged nor rejected, equal to the header line of ``clusters.hex``
flagged or rejected layer is empty   at ``cluster_done`` after a verdict with any flag or of a rejected layer, count 0 and layer sum 0
reject flag                          ``cluster_reject`` at every ``cluster_done``, high exactly for a layer that the case rejects and whose verdict has no flag
case flag follows the cell rule      at the start of each event, for every layer whose verdict has no flag, as described above
2D record by rank                    ``rank_record`` one cycle after its address equals the record of that rank, for ranks below the count
rank energy                          ``rank_energy`` in the cycle of its address, ranks below the count
rank energy past the count is zero   ``rank_energy`` of ranks at or above the count, so every rank of an empty layer
fixed latency                        ``cluster_done`` the same number of cycles after ``layer_verdict`` in every event and layer, across cases and schedules, and equal to the unit's ``DONE_LATENCY``
latency within the budget            at most 59 cycles from ``layer_verdict``, the 60 core cycles after the last cell of the latency budget
one list per event                   one ``cluster_done`` per layer and event, none without an event
==================================== ==========================================================================

Ranks are read in cycles 1 to 59 after ``cluster_done``, 0 to 31 and then 31
down to 5, so the end of the window is read too. A check that never ran is
reported as failed.

``cluster_smoke_tb`` (``make cluster-smoke``) runs one clusterer in Icarus
against a plain sequential reference of its own, on the project's grid and
on an inconsistent table, with 600 events. Its generator sorts each random
event into decoding order and breaks the rule in about one event in eight,
in one of four ways (two neighboring cells swapped, a cell given the address
of an earlier one, a cell copied into a later empty slot, a cell of 255 put
into an empty slot after the first cell). Directed events cover a rising
pair, a repeated address with falling keys, equal keys with empty slots
between, a full layer broken by slot 16 and a full layer in slot order
under a flagged verdict, each in all four of its schedules. It checks
``cluster_reject`` at every ``cluster_done`` next to the count, sum, records,
latency and the two core resets, and fails when no event was rejected.

Four-state run
--------------

``tb_fourstate`` runs ``chickweed_top`` in Icarus with the driver sending the
smoke case and the PLL lock shortened to 2 us. From 1 us after twice the PLL
lock time it samples, on every edge of core_clk, eth_clk and tx_sclk for 4 us,
every output pin except the SDRAM data bus and MDIO, and inside the image the
cell streams and flags, ``layer_frame_done``, the three event starts,
``tx_enable``, ``phase_acquired`` and the register handshake. No bit may be x
or z.

Coverage of the requirements and the specification
---------------------------------------------------

The status column says what these testbenches do today. A check listed as
failing has run and fails on the current RTL, as reported under results.

========================================================================== ========================================== =============================================
Case                                                                       Test                                       Status
========================================================================== ========================================== =============================================
Pair frame, marker, 280-bit halves, CRC-16 of the layer payload            tb-driver, tb-rx case checks               passing
All 28 pairs lock from the forwarded clock (review R1)                     tb-rx, tb-top                              passing
Every layer payload delivered bit for bit at a fixed event distance        tb-rx, tb-top                              passing
Cell stream: each slot once, verdict after the last cell, one schedule     tb-rx, tb-top                              passing in tb-rx
Bad CRC flags only its layer, counted once                                 tb-rx, tb-top                              passing in tb-rx
Flagged verdict empties the layer (no 2D cluster, layer sum zero)          unit-cluster                               passing
Cells out of order or with a repeated address reject the layer             unit-cluster, cluster-smoke                passing
Rule broken under a flagged verdict keeps the receiver's flags only        unit-cluster, cluster-smoke                passing
Clusterer takes the receivers' decoding order with any gaps                unit-cluster                               passing
Clusterer latency fixed from the verdict and within the budget             unit-cluster                               passing
Relock of one pair leaves the other 27 unchanged (R1)                      tb-rx, tb-top                              passing
Recovery from a forced false lock on a payload with the marker (R11)       tb-rx, tb-top                              passing
Repeated payload with the marker once on each pair, second review S3       tb-rx, tb-top                              passing in tb-rx
Lock on late frames, tap within 0.41 ns of the middle, then a 600 ps step  tb-rx                                      passing
Missing marker on one pair flags that pair only                            none                                       not yet built (hook exists)
Frame outside the core window flags both pairs                             tb-rx ``+start_shift=``                    not yet built as a check
Loss and return of the forwarded clock, restart of the edge clock          none                                       not yet built (hook exists)
rx_reset alone, error counters kept, first access after the release        tb-top                                     passing
core_reset and link_reset alone in mid-traffic, frames after the release   trigger-smoke, tb-system                   passing
Output frame format, marker, CRC, zero field replaced                      tb-framer                                  passing
Output serialization, six pairs, forwarded clock ``1010``                  tb-framer                                  passing
Frame timing, bit 0 seven tx_sclk cycles after the start cycle             tb-framer                                  passing
Both CLKDIVF phases of the framer                                          tb-framer                                  passing
Commit rules (late commit dropped, latest half sent)                       tb-framer                                  partly: schedule only
Idle before enable, in idle slots and after tx_enable drops                tb-framer                                  passing
tx_reset alone                                                             none                                       not yet built
No unknown control output after reset                                      tb-fourstate                               passing
Timing unit strobes, event number and tx_enable for every LINK_START       timing-unit                                passing
Event phase back at the true frames after a false majority                 timing-unit, tb-system-calibration         passing
Event phase after a restart that follows a partial or false acquisition    timing-unit, tb-system-phase               passing
Missing bunch clock edges seen as a gap, none on a clean clock             timing-unit                                passing
Every output frame equal to the model, with truncations                    tb-system                                  passing
Latency L constant and within 3.0 us, in every phase case (R5)             tb-system, tb-system-calibration           passing
Latency and event number kept through resets, gaps and bx resets           tb-system                                  passing
Event phase after bunch clock loss and return, idle outputs (R6)           tb-system                                  passing
Seeds, assignment, exactly one 2D cluster, bad table refused (R7)          unit-cluster, model                        passing
Register slice resets with a transfer in flight (R8)                       top-slice-test, trigger-registers          passing
Every failed register request returns reg_error and zero data              trigger-registers, tb-top, top-slice-test  passing
Configuration state left before the core has run                           tb-system-calibration                      passing
Clock constraints equal to the clock plan of the RTL                       top-pincheck                               passing
Spy, playback and SDRAM (R9, R10)                                          none                                       not yet built
Full events at full rate against the model (R3)                            tb-system-long with ``full``               passing in the last long run
========================================================================== ========================================== =============================================

Cases from the second review
----------------------------

Each of these has its own directed test.

1. The linker's top-2 tree loses the nearest 3D cluster with two undecided
   joins (S1). Linker testbench, directed sequence: cone radius 20, open
   entries A, B and C at distances 10, 11 and 12 from record 3, records 1
   and 2 join A and B and move them to 15 and 14. Record 3 must join C.
   Not yet built.
2. A stopped rx_sclk hangs the Ethernet register port (S2). tb-top: stop the
   forwarded clock (driver hook) while a read of pair status (``0x0100``)
   is in flight. The read must complete with ``reg_error``, a later read to
   another slice must complete normally, and the rx read must succeed after
   the clock returns and the layers relock. Not yet built.
3. Relock alternating between two half-correct alignments when both pairs of
   a layer carry the marker once in a repeated payload (S3). tb-rx and
   tb-top, layer 5 during calibration with the model's ``falselock``
   payload: the layer must deliver the payload exactly in the last eight
   calibration events. Built, passing in tb-rx.
4. A phase measurement that cannot tell the CLKDIVF phases apart and samples
   on a coincident edge (S4). tb-top runs with ``+clkdivf_phase=0`` and
   ``+clkdivf_phase=1`` and each ``+pll_phase``, plus a relock of PLL A in
   the middle, checking that bit 0 of each frame leaves at the same bunch
   crossing count after the first marker. tb-framer covers the framer's
   timing in both phases. The top-level part is not yet built.
5. A repeated write-one-to-clear erasing an unread error (S5), now that
   errors are free-running counters. tb-top: read a CRC error counter, send
   two bad CRCs, read it twice, write to it, read again. Both reads must show
   exactly two more, and the write must neither clear nor change it. The
   counter part without the register bus is in tb-rx (CRC error counted
   once). The register part is not yet built.

Results
-------

Figures of the runs of ``make tb-driver tb-framer tb-rx tb-top
tb-fourstate`` on the RTL of the commit that last changed this section
(Verilator 5.046, Icarus 13, ``+verilator+seed+1``).

=============== =========== ======================= =============================================
Testbench       Simulated   Wall time               Result
=============== =========== ======================= =============================================
tb-driver       3.6 us      0.2 s                   8 passed, 0 failed
tb-framer       37 us       0.07 s, Icarus 2 s,     12 passed, 0 failed in each of the three runs
                            build 15 s
tb-rx           121 us,     13 s per run,           14 passed, 0 failed in both badcrc runs, 10
                about 300   build about 50 s        passed, 0 failed in each of the five
                us late                             late-frame runs
tb-top          138 us      14 s, build 148 s       25 passed, 0 failed
tb-fourstate    9 us        8 s                     2 passed, 0 failed
=============== =========== ======================= =============================================

In ``tb-rx`` all 28 pairs locked 39.1 us after the start in both badcrc
runs. In the five late-frame runs every layer locked within 41.5 us of its
first frame, and the largest distance of a sampling point from the middle of
its eye was 0.152 to 0.196 ns (0.41 ns allowed). An earlier RTL locked over
link seeds 2 to 7 in both phases between 41.5 and 42.7 us, all 12 runs
passing.
The falsely locked layer delivers again 21 events after the first frame that
breaks its false offsets, and the disturbed layer 13 or 14 events after its
frames are clean again, with one relock. Every stream had its first cell in
cycle 33 after the event start before it (cycle -27 of the next slot), its
last in cycle 64 and its verdict in cycle 65. Earlier runs of these testbenches found three faults in the
receiver (a search round that never ended after a false lock, a relock that
always fell back to eye searches, and a lock time over the bound) and one in
the timing unit (a single early layer setting the event phase), all fixed
since. Three checks were also corrected where they contradicted the
specification: the counters may lag a delivery by up to 64 rx_sclk cycles,
a pair's alignment count may grow by the markers the case itself breaks, and
the lock bound is the receiver's, counted from the release of core_reset.

The simulated time is small against the CI budget: about 0.1 s of wall time
per microsecond for the receivers and the top level in Verilator. The lock
time of the receiver, not the simulation, sets the length of the runs.

``make unit-cluster`` passed both of its runs on the clusterer with
``cluster_reject``, each with 472,044 results and no failure, in about 9 s per
run. A run covers 374 events (5,236 published lists), of which 125, 125 and
124 took the three schedules in the first run, with 85 flagged lists and 13
rejected ones, every rejection of the cases. The clusterer published every
list 47 core_clk cycles after ``layer_verdict``, its ``DONE_LATENCY``, which
is 48 after the last cell and within the 60 of the budget.
``make unit-cluster-long`` passed with 5,903,240 results over 5,074 events,
all 2,000 of ``full`` and 3,000 ordinary events among them, with 17 rejected
lists.
``make cluster-smoke`` passed its 600 events, 64 of them rejected as its
reference expected, and 10 flagged events whose cells broke the rule raised no
``cluster_reject``.

Checks seen to fail
-------------------

Each check was made to fail once by a planted fault in a copy of the
testbench, built and run on its own. The lock, false lock recovery,
disturbed layer relock, other 27 pairs unchanged and CRC error checks were
also seen to fail on the receiver RTL before its fixes, and the lock check
once more with the bound for ordinary layers set to 30 us (11 layers over).
The checks of the cell stream were made to fail on copies of the receiver
RTL, each with one fault, in ``tb-rx`` at phase 0 (table below, figures are
bad results of all results of the check). These copies are not kept.

=================================================== ==============================================================
Check                                               Planted fault
=================================================== ==============================================================
eye center matches the frame                        one sampled bit inverted
unhooked frames equal the file                      a payload override on an event that the check takes as plain
window gives random bits                            window of zero width
bunch clock locked to the forwarded clock           bunch period 25.2 ns (25.01 ns passed, the resolution is one edge per run)
clock centered on the data                          forwarded clock 0.2 ns late
CRC hook flips one bit                              hook inverts bit 1 instead of bit 0
disturbed pair carries noise                        disturbance sends the frame bits
frame matches frames.hex                            one bit of one written word inverted
frame marker                                        0xC5A2 expected
frame CRC                                           CRC start value 0xFFFE
event number steps by one per slot                  event number one higher from slot 21 on
idle slots send nothing                             idle window moved one slot
idle before tx_enable                               quiet expected two slots beyond the enable
frame only in a slot that carries one               slot expectation moved by two
enable drop cuts the frame at once                  tx_enable drop moved past the end of the slot
bit 0 leaves 7 tx_sclk cycles after the start       8 cycles expected
all frames decoded                                  one frame more expected
writer keeps its schedule                           writes started 60 ns into the slot, so the commit is sampled too late
frame in every slot                                 ``+skip_slot=12``, a slot the writer leaves empty
case files consistent                               pair payloads of event 3 taken with one bit inverted
event alignment found                               one more matching layer required than exist
layer payloads match layers.hex                     one payload bit of layer 3 expected inverted, and a receiver that never sets the CRC flag (40 of 1,830)
event alignment found                               a receiver that leaves out the cell at position 20 of every stream (no sent event matches)
cell stream shape                                   the same receiver (3,206 of 3,206), one that sends the verdict two cycles after the last cell (2,814 of 2,814), and one whose read sequence runs before the first ``core_event_start``, with ``+start_shift=30`` (154 of 3,374, where the correct receiver passes the same run)
cell schedule as specified, the same in every ...   a receiver whose read sequence starts one cycle later in every other slot (1,401 of 2,815), one that reads slot 31 before slot 15 (1 of 2,815), and the late verdict (1 of 2,815)
bad CRC flags only its layer                        a receiver that never sets the CRC flag (1 of 12)
repeated payload with the marker on both pairs      two payload bits of layer 5 changed in the driver only
forced false lock taken                             false payload computed one bit off
layer_frame_done once per good event, none for ...  the receiver that pulses for every completed event of a locked layer, in both ``badcrc`` runs (5 of 192 in each)
sampling points within 0.41 ns of the eye middle    the receiver before the present eye search, in the three ``+preamble_markers`` runs (5, 5 and 6 of 28 pairs, up to 0.874 ns from the middle)
sampling points clear of the step                   the receiver's previous eye search, in both late-frame runs (5 and 7 of 28 pairs too close)
no error or relock after the step                   the same receiver, in both runs (536 counter comparisons failed)
control pins known after reset                      SDRAM data bit 0 (high impedance) added to the pins
=================================================== ==============================================================

The clusterer's unit checks were made to fail on the directed case alone
(``cluster_directed``) with the planted faults of ``make unit-plants`` and
``+plant=missing``, and on the whole case list of ``make unit-cluster`` with
copies of the clusterer. Two of these copies put a slot buffer in front of
the previous clusterer, which took a burst of 32 cells in slot order. The
buffer stores the cells by ``cell_slot`` and replays them in slot order after
the verdict, 84 cycles before ``cluster_done``. These and the duplicate
figures below date from the earlier cell contract. Two more copies, of the
clusterer with ``cluster_reject``, fail the order and address rule: one
ignores repeated addresses and one lets empty slots into the order check.
None of the copies is kept. A check that never ran was seen reported as
failed on a copy of ``cluster_directed`` with every layer flagged, where the
count and sum, both rank checks and the case flag check had nothing to check.

=================================== ===================================================================================
Check                               Bad input and result
=================================== ===================================================================================
table check flag                    ``+plant=table``, layer 0 expected with the other flag (2 of 56)
table check done strobe             ``+plant=strobe``, a strobe expected that never comes (28 of 56)
cluster count and layer sum         bit 0 of the first header of ``clusters.hex`` flipped (1 of 163), ``+plant=missing``, the first slot with energy of layer 0 left out of event 1 (7 of 163), and the slot buffer storing the cells by arrival instead of by slot, so that a later duplicate can win (8 of 5,139)
2D record by rank                   bit 0 of the first record flipped (1 of 1,403), ``+plant=missing`` (5 of 1,403), the arrival buffer (23 of 137,799)
rank energy                         bit 121 of the first record flipped (1 of 1,448), ``+plant=missing`` (5 of 1,448)
rank energy past the count is zero  ``+plant=unused``, energy 1 expected (8,464 of 8,464)
fixed latency                       ``+plant=latency``, one cycle more expected (168 of 169), and a slot buffer whose ``DONE_LATENCY`` says 83 against 84 measured (1 of 5,223)
one list per event                  ``+plant=done``, one list more expected (14 of 28)
flagged or rejected layer is empty  the clusterer with ``layer_flags`` ignored (82 of 83), which also fails rank energy past the count (2,073 of 165,432), bit 46 of the first header of ``sorted.hex`` set, a payload flag on sorted cells (1 of 19), and the copy without the address rule (3 of 98)
latency within the budget           the slot buffer, 84 cycles after the verdict (5,222 of 5,222)
reject flag                         ``+plant=reject``, every expectation inverted (182 of 182), bit 46 of the header of event 4 in ``sorted.hex`` cleared, so the rejection of layer 0 is not expected (1 of 182), the copy without the address rule (3 of 5,236) and the copy with empty slots in the order check (644 of 5,236, which also fails count and sum 644 of 5,138)
case flag follows the cell rule     bit 46 of the first header of ``sorted.hex`` set (1 of 176)
=================================== ===================================================================================

In ``cluster_smoke_tb`` the reject check failed on every published event with
``+plant_reject`` (598 errors), on the copy without the address rule (11
reject errors, 53 of 64 rejections seen) and on the copy with empty slots in
the order check (487 rejections against 64). The guard that fails a run
without any rejection was seen to fire on a copy of the bench that counts no
expected rejection.

Timing unit and bunch gap monitor
---------------------------------

``timing_unit_tb`` (``make timing-unit``) runs ten timing units on ideal
clocks that share bx_clk, tx_sclk and rx_sclk. They pair up by ``LINK_START``
(0, 1, 2, 7 as in the image, and 35), and the second unit of each pair gets
core_clk and link_clk one crossing later, so the two sit in opposite PLL B
cases. The bench plays the receivers' ``layer_frame_done``, one pulse per
layer and 72-cycle rx_sclk frame in a cycle that the scenario sets, or none.
It keeps its own count of the event edges since the last acquisition and
traces every link strobe back to the event edge at its place in the
specification's table (Latency, Event-start strobes).

The target starts its runs side by side, eight at a time, each with its own
log in ``build/tx/timing_unit``, and then prints the last line of every run
in the order of the list. A run passes only when it exits with zero and its
last line reads ``N passed, 0 failed`` with N at least 1, so a run that
crashes or passes its time limit of 300 s fails, and the target fails when
any run does. The whole list takes about 14 minutes of processor time, 3.5
minutes with four runs at a time.

=========================== =====================================================================================================
Scenario                    Layer completions and disturbances
=========================== =====================================================================================================
``number``                  all 14 layers in cycle 40, a bx_reset of 300 ns, then all layers in cycle 50 from 12 slots after the new acquisition
``spread``                  5 layers in cycle 40, 2 in 41 and 7 in 43, then layer 13 absent for 30 slots, and in a second run
                            for 300 slots (``+absent_slots=300``), long enough for the whole group to be lowered to the 13
                            while the phase is acquired
``spread_drift``            7 layers in cycle 40 and 7 in 41, rx_sclk 5.0 ns after bx_clk (``+rx_offset=5.0``) and then
                            drifted 8 ns to either side at 10 ps per cycle, layer 13 absent for 30 slots at each end
``false_alone``             layer 4 in cycle 35, 7 cycles ahead of the other 13 in cycle 42, which then stay away for 20 slots
``false_majority``          six runs, ``+false_cycle`` 33, 18, 19, 36, 37 and 38: layers 0 to 8 in that cycle through the
                            acquisition and 20 slots more, absent for 30 slots, then in cycle 40 with the others for 40 slots.
                            In two more runs an rx_reset of 200 ns comes three slots after the return (``+rx_reset_slots=3``,
                            false cycle 37) or ends at it (``+rx_reset_slots=0``, false cycle 42). The places of the layers
                            are kept through the reset, so the layers that relock have still moved and the phase must
                            follow them. In two runs with ``+rx_stop_ns=100`` (false cycles 43 and 37) rx_sclk stops for
                            100 ns as the false layers leave, and every layer goes quiet with them and comes back in cycle
                            40. The marker spacing across the stop is short, so the places are kept and the phase must
                            follow the layers that moved
``false_majority_failed``   as ``false_majority`` in two runs, ``+false_cycle`` 33 and 18, with one true layer (13, or 9 with
                            ``+failed_layer=9``) gone for good from 10 slots after the acquisition, before the false layers leave
``false_near_failed``       as ``false_majority_failed`` with the false frames four cycles or less ahead, in two runs,
                            ``+false_cycle=36`` (layer 13 failed) and ``+false_cycle=37 +failed_layer=9``. The true layers alone
                            stay within the reach and hold the phase. The false layers come back in cycle 40, two cycles or more
                            from their places and most of every group, and the phase must follow them
``false_near_stagger``      as ``false_near_failed`` in the same two runs, but the false layers relock one at a time, each away
                            for two slots and back one slot before the next one leaves. The phase may move only once the
                            seventh is back, when the moved layers are most of every group
``pause``                   every layer absent for three slots, then back in cycle 40, and in a second run rx_sclk stopped for
                            100 ns a slot into the pause (``+rx_stop_ns=100``)
``spread_return``           the completions of ``spread``, or 7 layers in cycle 40 and 7 in 41 with ``+two_cycles``, every layer
                            absent for five slots (``+stop_slots``) and then back one at a time, ``+gap`` slots apart, in an
                            order shuffled from ``+order_seed``
``spread_failed_relock``    the completions of ``spread`` with layer 13 gone for good. 270 slots later, when the whole group has
                            been lowered to the 13, layers 0 to 12 stop for five slots and come back one at a time, one slot
                            apart, in an order shuffled from seed 1, each in its own cycle. The phase must hold
``minority_moved``          the completions of ``spread`` with layer 13 gone for good, or with every layer in a second run
                            (``+failed_layer=-1``). Layer 7 then stops for five slots and comes back alone in cycle 41, two
                            cycles ahead of its place, so the majority edge of the layers that deliver lies two cycles ahead of
                            the stored distance. One moved layer is no move, and the phase must hold
``most_drifted``            the completions of ``spread`` with layer 13 gone for good, so the majority edge of the 13 lies two
                            cycles ahead of the stored distance. Every layer but 5 and 6 then moves one cycle earlier, twice,
                            ten slots apart, as drift would. Every place must follow its layer, and the phase must hold
``false_pair``              layers 0 and 1 in cycle 33, 7 cycles ahead of the other twelve in cycle 40. Layers 4 to 13 stay away
                            for 30 slots, layer 3 then for ``+drop_slots`` more (6 and 20 in two runs), and all are back for
                            the last 40 slots
``false_majority_failures`` layers 0 to 8 at ``+false_cycle`` through the acquisition and 10 slots more, ``+failures`` true layers
                            from 13 down gone for good one slot apart, and 10 slots later the false layers absent for 10 slots and
                            back in cycle 40 one at a time, ``+gap`` slots apart, in an order shuffled from ``+order_seed``
``partial_reset``           layers 0 to 9 in ``+main_cycle`` (40 by default) and 10 to 13 ``+late`` cycles later. The ten stop, a
                            bx_reset follows ten slots later, and the ten come back ``+away_slots`` after they stopped. The
                            re-acquisition must wait for the whole group, or take the four alone once their groups have not
                            shrunk for 256 slots
``partial_reset_dead``      as ``partial_reset`` with ``+late`` 2 and ``+away_slots`` 40, and layer 9 gone for good
                            ``+fail_wait`` slots before the ten stop. With 270 slots the whole group is lowered to the 13 live
                            layers while the phase is acquired, so the re-acquisition waits only while the four alone deliver.
                            With 100 it is still 14, and the re-acquisition waits 256 slots from the shrink to the four, well
                            past the return of the nine. The bx_reset comes ``+reset_slots`` after the stop (10, or 0)
``failed_reset``            ``+failures`` layers from 13 down gone for good, 2 and 6 in two runs, and a bx_reset 20 slots later.
                            The layers left must take the phase once their groups have not shrunk for 256 slots
``flaky_reset``             layer 13 fails every other event from ten slots before a bx_reset on. The other 13 must take the
                            phase once their groups have not shrunk for 256 slots
``false_near_dead``         as ``false_near_failed``, but ``+failures`` of the false layers, from 8 down, fail for good one slot
                            apart in place of a true layer. With two failures and false cycle 37 the seven that relock are
                            most of their own group of 12 and half of the whole group of 14, and with four failures and false
                            cycle 44 they are five of ten. The phase must follow them within the bound
``false_return``            all 14 layers in cycle 40 stop for five slots and come back one at a time, five slots apart
                            (``+gap=5``), in an order shuffled from ``+order_seed``. The third to the sixth to come back
                            (``+false_layers=4``) complete 21 cycles after the others (``+false_offset=21``), as falsely
                            locked layers would, and ten slots after the last return they stop for three slots and relock in
                            cycle 40. Three runs take four layers 21 cycles late, three 7 cycles late and four 21 cycles
                            early. The phase must hold throughout
``grown_reset``             layer 13 absent through the first acquisition. rx_sclk then drifts by ``+drift_ns`` in eight
                            steps, two slots apart, and moves half a cycle the same way with ``+rx_shift``, 8.07 ns in all,
                            earlier in one run and later in the other. A bx_reset follows, and layer 13 delivers from its
                            release on. The phase must hold through the drift, and the re-acquisition must keep h and take
                            the edge that the phase had before the reset
``early_failed``            layers 0 to 9 in ``+main_cycle`` and 10 to 13 five cycles later (``+late=5``). Three layers from 0
                            up fail for good at once (``+failures=3``), and three more 300 slots later (``+fail_wait=300``),
                            with main cycles 41 and 39 in two runs. With these rx_sclk phases the four late layers complete
                            in the cycle just before the first marker after a shift of the count. Their places must be set
                            after the clear, so that they never read as moved, and the phase must hold throughout
``pair_moved``              all 14 layers in cycle 40, then every layer but 0 and 13 gone for good, one every four slots.
                            Layer 13 then relocks ``+late`` cycles later (2 and 3 in two runs) for 40 slots and comes back
                            to cycle 40. One of the two layers left is no move, and the phase must hold
``false_several``           layers 0 to 8 at ``+false_cycle`` (33 and 47 in two runs) through the acquisition and 10 slots
                            more. False layers 0 to 4 and true layers 9 and 10 then fail for good at once, leaving four false
                            and three true layers, and ``+fail_wait=10`` slots later the four relock in cycle 40 one at a
                            time, each away for two slots. They never confirm the phase, so the confirmed group can only be
                            lowered once the groups have not shrunk for 256 slots, and the phase must then follow them
``late_join``               the last ``+first_layers`` layers (5, or 3 in a second run) lock alone in ``+main_cycle=38``. The
                            others lock two cycles earlier (``+late=-2``) 7 slots after the start (``+join_slots=7.0``),
                            between the two measurements of the first acquisition. The larger group must take h afresh, and
                            the edge must be placed from all 14
``partial_first``           layers 0, 3, 6 and 9 complete ``+late`` cycles after ``+main_cycle`` and the other ten in it. Only
                            the four (``+first_layers=4``) or only the ten (``+first_layers=10``) deliver through the first
                            acquisition, and the others come back as a bx_reset begins, or as ``bx_clock_present`` drops for
                            ``+loss_ns``, so the first whole group after it holds all 14. With the four two or three cycles late,
                            h must be taken afresh and the edge placed from all 14 at the first acquisition after the restart.
                            With the four one cycle late, or the ten first, h, the register and the edge must be kept
``false_reset``             layers 0 to 8 at ``+false_cycle`` through the acquisition and 20 slots more, away for 10 slots and
                            back in cycle 40. ``+reset_slots`` later, before the phase is taken again, a bx_reset comes or
                            ``bx_clock_present`` drops for ``+loss_ns``. The first acquisition after it must place the edge from
                            the true frames
``drift_reset``             all 14 layers in cycle 40, rx_sclk drifted and moved half a cycle as in ``grown_reset``, then a
                            bx_reset, or a loss with ``+loss_ns``. h, the register, the edge and its distance from the arrival
                            must be kept. With ``+relock_first`` layers 0 to 8 first take the phase at ``+false_cycle`` and
                            relock in cycle 40, and the phase must be placed from the true frames before the drift
``join_reset``              layers 9 to 13 in cycle 40 take the phase alone. Layers 0 to 8 then join ``+late`` cycles later
                            in the event that a measurement takes, while the phase is acquired, or with ``+join_first`` in
                            that of the first measurement. A bx_reset follows 1 us after the bx_clk domain sees that
                            measurement acknowledged (``+restart_ns``, none with -1), or ``bx_clock_present`` drops for
                            ``+loss_ns``. The edge must end where a first acquisition from all 14 places it, as it does in the
                            run without the restart
``stop_reset``              all 14 layers in cycle 40, rx_sclk drifted and moved half a cycle as in ``drift_reset``. Then
                            rx_sclk stops for ``+rx_stop_ns`` from 50 ns after a marker, a bx_reset comes 50 ns into the stop,
                            and every layer fails from the stop for 30 slots (``+absent_slots``), as the receivers do until
                            they have relocked, and comes back in cycle 40. In a second form ``bx_clock_present`` drops for
                            ``+loss_ns`` with bx_reset held through the loss (``+loss_reset``), and an rx_reset comes
                            ``+rx_reset_ns`` after the restart begins. h, the register, the edge and its distance from the
                            arrival must be kept
``stale_places``            as ``drift_reset`` with ``+relock_first``, the false frames two cycles after the true ones
                            (``+false_cycle=42``). With h 3 from the false frames the true ones give h 5 on the same event
                            edge, so h is stored afresh without a shift while the nine layers still read as moved against
                            their places on the false frames. The drift leaves the edge more than 5.75 rx_sclk cycles after
                            the arrival, where a fresh h would move it a crossing earlier
=========================== =====================================================================================================

``spread_return`` also moves rx_sclk against the bunch clock while the layers
are away. With ``+rx_shift=1`` or ``-1`` rx_sclk stops for 100 ns a slot into
the pause and comes back half a cycle later or earlier, as it does on a new rx
CLKDIVF phase, and ``+drift_ns`` drifts it at 10 ps per cycle before the pause.
Its runs and those of ``false_majority_failures``, ``partial_reset`` and
``partial_reset_dead`` are the following.

============ ======================== =============== ========= ===============
Completions  rx_sclk                  ``+stop_slots`` ``+gap``  ``+order_seed``
============ ======================== =============== ========= ===============
40, 41, 43   not moved                5               3         3
40, 41, 43   half a cycle earlier     5               1         4
40, 41, 43   half a cycle later       5               3         3
40, 41, 43   drifted 1.5 ns earlier   5               3         4
40 and 41    not moved                5               1         1
40 and 41    half a cycle later       5               1         2
40 and 41    half a cycle earlier     5               3         5
40, 41, 43   not moved                300             3         3
============ ======================== =============== ========= ===============

================= ============== ========= ===============
``+false_cycle``  ``+failures``  ``+gap``  ``+order_seed``
================= ============== ========= ===============
33                1              1         1
18                2              3         2
19                3              1         3
33                4              3         1
18                5              1         2
================= ============== ========= ===============

========= ================ =============== ==========================================
``+late`` ``+away_slots``  ``+main_cycle`` Ten back
========= ================ =============== ==========================================
1         40               40              before the 256 slots
2         40               40              before the 256 slots
3         40               41              before the 256 slots
1         150              40              before the 256 slots
2         150              40              before the 256 slots
3         150              40              before the 256 slots
1         300              41              after the four alone have taken the phase
2         300              40              after the four alone have taken the phase
3         300              42              after the four alone have taken the phase
========= ================ =============== ==========================================

================ ================= ===============================
``+fail_wait``   ``+reset_slots``  Whole group when the ten stop
================ ================= ===============================
270              10                lowered to the 13 live layers
270              0                 lowered to the 13 live layers
100              10                still 14
100              0                 still 14
================ ================= ===============================

The runs of ``false_near_dead``, ``false_return``, ``grown_reset``,
``early_failed``, ``pair_moved``, ``false_several``, ``late_join``,
``partial_first``, ``false_reset``, ``drift_reset``, ``join_reset``,
``stop_reset`` and ``stale_places``, and those of ``false_majority`` with an
rx_reset or an rx_sclk stop, also set the rx_sclk phase (``+rx_offset``, in ns
after bx_clk, 3.1 by default).

=================== ========================================================================================= ==============
Scenario            Arguments                                                                                 ``+rx_offset``
=================== ========================================================================================= ==============
``false_near_dead`` ``+false_cycle=37 +failures=2``                                                           1.16
``false_near_dead`` ``+false_cycle=44 +failures=4``                                                           4.36
``false_return``    ``+false_layers=4 +false_offset=21 +gap=5``                                               1.26
``false_return``    ``+false_layers=3 +false_offset=7 +gap=5``                                                3.75
``false_return``    ``+false_layers=4 +false_offset=-21 +gap=5 +order_seed=2``                                2.82
``grown_reset``     ``+drift_ns=-3.9 +rx_shift=-1``                                                           0.25
``grown_reset``     ``+drift_ns=3.9 +rx_shift=1``                                                             0.25
``false_majority``  ``+false_cycle=37 +rx_reset_slots=3``                                                     7.52
``false_majority``  ``+false_cycle=42 +rx_reset_slots=0``                                                     3.13
``false_majority``  ``+false_cycle=43 +rx_stop_ns=100``                                                       7.27
``false_majority``  ``+false_cycle=37 +rx_stop_ns=100``                                                       2.10
``early_failed``    ``+main_cycle=41 +late=5 +failures=3 +fail_wait=300``                                     3.20
``early_failed``    ``+main_cycle=39 +late=5 +failures=3 +fail_wait=300``                                     1.80
``pair_moved``      ``+late=2``                                                                               0.0
``pair_moved``      ``+late=3``                                                                               4.10
``false_several``   ``+false_cycle=33 +fail_wait=10``                                                         1.46
``false_several``   ``+false_cycle=47 +fail_wait=10``                                                         5.72
``late_join``       ``+main_cycle=38 +late=-2 +join_slots=7.0``                                               7.55
``late_join``       ``+first_layers=3 +main_cycle=38 +late=-2 +join_slots=7.0``                               5.73
``partial_first``   ``+first_layers=4 +late=2``                                                               1.0, 5.0
``partial_first``   ``+first_layers=4 +late=3``                                                               1.0, 5.0
``partial_first``   ``+first_layers=4 +late=1``                                                               1.0
``partial_first``   ``+first_layers=4 +late=2 +main_cycle=39 +loss_ns=3000``                                  5.0
``partial_first``   ``+first_layers=4 +late=2 +main_cycle=41 +loss_ns=3000``                                  1.0
``partial_first``   ``+first_layers=4 +late=3 +main_cycle=41 +loss_ns=3000``                                  5.0
``partial_first``   ``+first_layers=10 +late=2``                                                              1.0
``partial_first``   ``+first_layers=10 +late=2 +main_cycle=41 +loss_ns=3000``                                 5.0
``false_reset``     ``+false_cycle=33 +reset_slots=2``                                                        1.0
``false_reset``     ``+false_cycle=38 +reset_slots=5``                                                        5.0
``false_reset``     ``+false_cycle=18 +reset_slots=3 +loss_ns=3000``                                          1.0
``drift_reset``     ``+drift_ns=-3.9 +rx_shift=-1``                                                           0.25
``drift_reset``     ``+drift_ns=3.9 +rx_shift=1 +loss_ns=3000``                                               0.25
``drift_reset``     ``+relock_first +false_cycle=33 +drift_ns=3.9 +rx_shift=1``                               0.25
``drift_reset``     ``+relock_first +false_cycle=19 +drift_ns=-3.9 +rx_shift=-1``                             5.0
``join_reset``      ``+late=2``                                                                               0.25
``join_reset``      ``+late=2 +loss_ns=3000``                                                                 0.25
``join_reset``      ``+late=2 +restart_ns=-1``                                                                0.25
``join_reset``      ``+join_first +late=2``                                                                   0.25
``join_reset``      ``+join_first +late=2 +loss_ns=3000``                                                     5.5
``join_reset``      ``+late=4``                                                                               2.5
``join_reset``      ``+join_first +late=5``                                                                   0.25
``stop_reset``      ``+drift_ns=-3.9 +rx_shift=-1 +rx_stop_ns=600``                                           0.25
``stop_reset``      ``+drift_ns=-3.9 +rx_shift=-1 +rx_stop_ns=600 +loss_ns=400 +loss_reset +rx_reset_ns=100`` 0.25
``stop_reset``      ``+drift_ns=3.9 +rx_shift=1 +rx_stop_ns=600``                                             4.0
``stale_places``    ``+false_cycle=42 +drift_ns=-3.9 +rx_shift=-1``                                           0.25
``stale_places``    ``+false_cycle=42 +drift_ns=-3.9 +rx_shift=-1 +loss_ns=3000``                             1.2
=================== ========================================================================================= ==============

============================================================== ====================================================================
Check                                                          Rule
============================================================== ====================================================================
phase acquired                                                 within 40 slots of the start and of the bx_reset release or the return of ``bx_clock_present``, and in ``late_join`` within 60 slots of the join, in ``join_reset`` without a restart within 40 slots of the join, and in ``stop_reset`` within 40 slots of the return of the layers
event number, LINK_START n                                     one check per ``LINK_START``: every link strobe after the acquisition carries the bench's count at its event edge, in both PLL B cases
acquired link strobes in both PLL B cases                      at least 3 such strobes for every ``LINK_START`` in each case
link strobe placed from its event edge                         every link strobe from one slot after the acquisition lies at the place of an event edge
phase_case against the clock phases                            valid bit set, and the core and link bits equal to the cases of the strobe's event edge
event number 0 while the phase is not acquired                 every link strobe of a slot after ``phase_acquired`` dropped, until it rises again
tx_enable rises at the fourth tx strobe after phase_acquired   low in the first three tx strobes after the acquisition, high from the fourth, and rising only in a strobe cycle (a strobe within three tx_sclk cycles of the acquisition may count as the first or not, because the level crosses two or three flip-flops)
tx_enable low while phase_acquired is low                      low from 4.5 tx_sclk cycles after the drop
latency register nonzero after the first acquisition           every bx_clk edge from the first acquisition on, through the bx_reset
phase_acquired held through relocks                            ``spread``, ``spread_drift``, ``false_alone``, ``pause``, ``spread_return``, ``false_pair``, ``spread_failed_relock``, ``minority_moved``, ``most_drifted``, ``false_return``, ``early_failed`` and ``pair_moved``, every bx_clk edge after the acquisition. In ``partial_reset``, ``partial_reset_dead``, ``grown_reset``, ``drift_reset``, ``stop_reset`` and ``stale_places`` up to the bx_reset or the loss (the marker before the stop in ``stop_reset``), in ``false_near_failed``, ``false_near_stagger`` and ``false_near_dead`` up to the return of the false layers (the seventh in ``false_near_stagger``) and again from the new placement, and in ``false_majority`` with an rx_reset or an rx_sclk stop and in ``false_several`` from the new placement
event edge fixed through relocks                               the same scenarios and spans, every event edge within 10 ps of the first, modulo 600 ns
event edge placed from the true frames                         at the end, h of 3 to 5, and the edge 2.75 to 5.75 rx_sclk cycles after the arrival and h - 0.25 to h + 0.75 cycles after it. In ``false_majority`` and ``false_majority_failed`` the acquisition must have been taken after the layers returned, in ``false_majority_failures`` after the false layers left, in ``false_near_failed``, ``false_near_stagger`` and ``false_near_dead`` after they returned (the seventh in ``false_near_stagger``), and in ``false_several`` after the last false layer left. In ``late_join`` the arrival is that of all 14 layers, the majority edge of the nine that join, and so it is in ``join_reset``, where with a restart the acquisition must have been taken after it. In ``partial_first`` and ``false_reset`` the acquisition must have been taken after the restart, and ``partial_first`` with ``+first_layers=4 +late=1`` and ``drift_reset`` leave the check out. Runs with ``+rx_shift`` or ``+drift_ns`` leave this check out, because they move the arrival against an edge that must stay where it is
latency register reads the design figure                       at the end, ``OUTPUT_BX + floor((h + ARRIVAL_RX) / 3) + 1`` with 89 and 78
event edge placed from the true frames within the bound        ``false_near_failed``, ``false_near_stagger`` and ``false_near_dead``, placed as above within 19 slots of the return of the false layers (the seventh in ``false_near_stagger``), ``false_majority`` with an rx_reset within 23 slots of the return and with an rx_sclk stop within 20, ``false_several`` within 283 slots of the time the last false layer left, and ``drift_reset`` with ``+relock_first`` and ``stale_places`` within 19 slots of the return
no acquisition from a partial group                            phase_acquired low on every bx_clk edge from the bx_reset release until the return of the whole group in ``partial_reset`` with ``+away_slots`` 40 and 150 and in ``partial_reset_dead`` with ``+fail_wait=270``, until 252 slots after the stop or the failures in ``partial_reset`` with ``+away_slots=300`` and in ``failed_reset``, and until 255 slots after the stop in ``partial_reset_dead`` with ``+fail_wait=100``
acquired once the whole group is back                          within 12 slots of the return in ``partial_reset`` with ``+away_slots`` 40 and 150, and in ``partial_reset_dead`` with ``+fail_wait=270``, where the whole group is the 13 live layers
acquired from a steady part after the bound                    within 268 slots of the stop or the first failure in ``partial_reset`` with ``+away_slots=300``, ``failed_reset`` and ``flaky_reset``, and within 272 slots of the stop in ``partial_reset_dead`` with ``+fail_wait=100``
event edge back at its place before the reset                  ``partial_reset``, ``partial_reset_dead``, ``failed_reset``, ``flaky_reset``, ``grown_reset``, ``drift_reset``, ``stop_reset``, ``stale_places`` and ``partial_first`` with ``+first_layers=10`` or ``+late=1``, every event edge while the phase is acquired after the bx_reset within 10 ps of the last one before the layers stopped or failed (before the bx_reset or the loss in ``grown_reset``, ``drift_reset``, ``stale_places`` and ``partial_first``, and before the stop in ``stop_reset``), modulo 600 ns. With ``+away_slots=300`` it applies from 20 slots after the ten return, because the four alone may take the edge a crossing late
stored distance kept through the reset                         the same scenarios, h at the end equal to h before the layers stopped or failed (before the bx_reset in ``grown_reset``)
latency register kept through the reset                        the same, for ``latency_bx``
edge placed at the first acquisition after the restart         ``partial_first`` and ``false_reset``, two slots after the first rise of ``phase_acquired`` after the bx_reset or the loss the phase is still acquired from that rise and the edge lies as in "event edge placed from the true frames", so no later measurement took h again
restart before the phase is taken again                        ``false_reset``, at the bx_reset or the loss ``phase_acquired`` is high and last rose before the false layers came back
event edge kept against the arrival                            ``drift_reset``, ``stop_reset`` and ``stale_places``, the distance of the event edge from the arrival at the end within 10 ps of its value just before the bx_reset or the loss
layers join during the first acquisition                       ``late_join``, h already stored from the first layers and ``phase_acquired`` still low when the others lock
layers join in the measured event                              ``join_reset``, when the bx_clk domain sees the measurement acknowledged, its group before the arrival holds the five first layers and its own group all 14, with the phase acquired, or with ``+join_first`` before h is stored
h stored without a shift while most layers read as moved       ``stale_places``, once the edge is placed from the true frames, h was last stored after the false layers came back, the count has not been shifted since they came back, and more than half of the layers read as moved when h was stored
drifted edge beyond the reach of a fresh h                     ``stale_places``, just before the bx_reset or the loss the edge lies more than 5.75 rx_sclk cycles after the arrival, so a fresh h would move it
scenario arguments in range                                    ``partial_reset_dead``, the failed layer among 0 to 9, ``+away_slots`` below 255, and ``+fail_wait`` at least 264 or at most 248, so that the whole group has been lowered, or has not, by the time the ten stop. ``false_near_dead``, ``+failures`` of 1 to 4, so that the false layers that relock are at least half of their own group. ``false_return``, ``+false_layers`` of 1 to 6, fewer than half of the whole group, and a false cycle other than 40 within the frame. ``early_failed``, ``+failures`` of 1 to 4, so that both steps fall among the ten early layers and some of them are left. ``late_join``, ``+first_layers`` of 1 to 6, so that the layers that join are most of the 14. ``partial_first``, ``+first_layers`` of 4 or 10 and ``+late`` of 1 to 3. ``join_reset``, ``+late`` of 2 or more and within the frame, because layers one cycle from the first ones pass for drift. ``stop_reset``, ``+rx_stop_ns`` above 50, so that the restart falls inside the stop
============================================================== ====================================================================

The bounds are in slots of 600 ns and follow from the acquisition rules
(specification, Latency, Acquisition) on the bench's timeline. Measurements
are decided three slots apart. A decision that shifts the count is followed
by the acquisition within six slots, one for the shift, two for the wait of
48 crossings and three for the measurement that confirms. After a return the
first group is not whole, because the group before its arrival held only the
layers that stayed, and the measurement under way may still hold it. A whole
group is therefore decided within six slots of the return, and the phase is
acquired within 12. When the ten stop, the first group of the four alone has
no arrival, because four are fewer than half of the group before. The second
is the last shrink, decided within seven slots of the stop, also when a
bx_reset at the stop adds its 64 crossings. With ``+fail_wait=100`` the 256
slots count from that shrink, and the acquisition comes within 7 + 256 + 3 +
6 = 272 slots of the stop. With 270 the whole group is lowered in time,
because the first group without layer 9 is measured within four slots of the
failure and the first decision after the 256 slots within three more, 263
slots in all.

When false layers relock as most of their own group, the edge is placed from
the true frames within 19 slots of their return. A measurement already under
way takes up to three slots and the first moved frame one more. Two counted
measurements, three slots each, end the acquisition, the shift takes up to
one slot and its wait two, and one measurement takes the phase again, or two
when a layer that was away is back and the larger group takes h afresh. An
rx_reset adds four slots, because it throws away the measurement under way
and the first group after its release has no arrival, so ``false_majority``
with an rx_reset allows 23. After an rx_sclk stop every layer comes back
together, and the first group back has no arrival because no layer delivered
in the event before, so ``false_majority`` with a stop allows 20.

In ``false_several`` the four false layers left never confirm the phase, and
their groups hold less than half of the confirmed group of 14, so none counts
until the confirmed group is lowered. That needs the groups to have stayed
unshrunk for 256 slots, counted at the latest from the last false layer that
leaves. As for layer 9 above, the smaller group is measured and decided within
eight slots past the 256, and the acquisition is then taken again within the
19 slots of a move, 256 + 8 + 19 = 283 slots in all.

Besides the runs of the target, 333 runs passed on the present unit:
``spread_return`` in both completion patterns, not moved, shifted half a
cycle either way and drifted 1.5 ns either way, with gaps of 1 and 3 slots
and seeds 1 to 12 (240 runs), ``false_pair`` with ``+drop_slots`` 2, 6 and 20,
and ``false_majority_failures`` with false cycles 33, 18 and 19, one to five
failures, gaps of 1 and 3 slots and seeds 1 to 3 (90 runs).

The newer scenarios passed 374 more runs on the present unit, at rx_sclk
phases drawn from 0 to 8.3 ns:

* ``false_near_dead`` with false cycles 33, 36, 37, 38, 43, 44 and 47 and one
  to four failures (56 runs), placed 9 to 14 slots after the return
* ``false_return`` with one to six false layers 7 or 21 cycles either way and
  gaps of 1, 3 and 5 slots (72 runs)
* ``grown_reset`` with drifts of 2.0 and 3.9 ns either way, each with a half
  cycle shift either way or none, at four rx_sclk phases (48 runs)
* ``false_majority`` with false cycles 33, 36, 37, 42, 44 and 47 and an
  rx_reset at the return or 1 to 8, 10 or 12 slots after it, at three rx_sclk
  phases (198 runs), placed 9 to 15 slots after the return

Each check was seen to fail, on an earlier version of the timing unit or on
a plant. The previous version of the timing unit fails ``event number,
LINK_START 35`` and the tx_enable check in every scenario, the placement from
the true frames in ``number`` and ``false_majority``, and the nonzero latency
register in ``number``. ``+plant_number`` adds one to the event count of one
unit (``LINK_START`` 2) six slots after the acquisition and fails its event
number check.

The runs that came with the present acquisition rules were also run on the
unit before them, which counts a measurement only when its group is at least
as large as that of the acquisition. It fails the placement from the true
frames in both ``false_majority_failed`` runs and in all five
``false_majority_failures`` runs, where the phase stays on the false frames
and the edge ends 55.6 or 70.6 rx_sclk cycles after the true arrival. It
passes the ``pause``, ``spread_return`` and ``false_pair`` runs, because it
never lets part of the layers move the phase. The last two were made to fail
on copies of the present unit, each with one rule taken back, which are not
kept. No copy failed the ``pause`` runs.

================================================ ============================================================================
Copy of the timing unit                          Runs that fail
================================================ ============================================================================
reach of two cycles (``h - 2`` to ``h + 2``)     the four ``spread_return`` runs with completions in cycles 40, 41 and 43,
                                                 phase_acquired held (240 to 385 bx_clk edges bad) and event edge fixed
                                                 (5 to 33 edges bad)
reach of one cycle                               the same four, ``spread`` and ``spread_drift``
reach of none (``m(24)`` equal to ``h`` only)    the same six, and ``spread_return`` with ``+two_cycles +rx_shift=-1``,
                                                 phase_acquired held (144 edges bad)
confirmed group lowered by every confirmation    both ``false_pair`` runs, phase_acquired held and event edge fixed, and with
whose group is smaller, compact or not           ``+drop_slots=6`` the placement, with h 5 and the edge 4.6 rx_sclk cycles
                                                 after the arrival
================================================ ============================================================================

The checks of ``partial_reset_dead`` were seen to fail on three more copies
of the present unit, which are not kept, and its argument check on
``+fail_wait=260`` and on the default failed layer (13). The present unit
failed the earlier form of that scenario, which kept the whole group at 14
while the phase was acquired and expected no acquisition for 255 slots after
the stop, in both of its runs (479 bx_clk edges bad in each).

================================================ ============================================================================
Copy of the timing unit                          Runs that fail
================================================ ============================================================================
whole group kept while the phase is acquired     ``partial_reset_dead +failed_layer=9``, acquired once the whole group is back
                                                 and the placement from the true frames
groups settled after 16 slots instead of 256     both ``partial_reset_dead`` runs without ``+reset_slots=0``, no acquisition
                                                 from a partial group (312 of 707 and 671 of 1,187 bx_clk edges bad) and the
                                                 event edge back at its place (21 of 38 edges bad)
groups never settled                             ``partial_reset_dead`` with and without ``+fail_wait=100``, acquired from a
                                                 steady part after the bound, acquired once the whole group is back and the
                                                 placement from the true frames
================================================ ============================================================================

The nine runs of ``false_near_dead``, ``false_return``, ``grown_reset`` and
``false_majority`` with an rx_reset came with five rules of the present unit,
and they were also run on the unit before those rules. That unit held a
measurement to the reach of one cycle only when more than half of the whole
group had moved, counted a measurement whose own group was not compact,
lowered the confirmed group by one on every compact confirmation with a
smaller group, took h afresh from a larger whole group also after a bx_reset,
and cleared the places of the layers at rx_reset. Each of the nine runs fails
on it as below and passes on the present unit. Of the 176 further runs of
``false_near_dead``, ``false_return`` and ``grown_reset`` listed above, it
fails 32, 28 and 11.

==================================================== ======================================================================
Run                                                  Checks that fail on the unit before
==================================================== ======================================================================
``false_near_dead``, cycle 37, two failures          placed within the bound and placed from the true frames, the phase left
                                                     on the false frames with h 5 and the edge 1.86 rx_sclk cycles after
                                                     the arrival
``false_near_dead``, cycle 44, four failures         the same, with h 3 and the edge 7.48 cycles after the arrival
``false_return``, four 21 cycles late                phase_acquired held (264 of 3,072 bx_clk edges bad) and event edge
                                                     fixed (17 of 128 edges bad, 175 ns away)
``false_return``, three 7 cycles late                the same (262 of 3,072 and 6 of 129, 50 ns away)
``false_return``, four 21 cycles early               the same (247 of 3,072 and 5 of 128, 175 ns away the other way)
``grown_reset``, 8.07 ns earlier                     event edge back at its place (20 of 20 edges bad, 25 ns early) and
                                                     stored distance kept (h 3 after the reset, 5 before)
``grown_reset``, 8.07 ns later                       stored distance kept (h 4 after the reset, 5 before)
``false_majority``, cycle 37, reset 3 slots after    placed within the bound and placed from the true frames, with h 4 and
                                                     the edge 1.10 cycles after the arrival
``false_majority``, cycle 42, reset at the return    the same, with h 5 and the edge 7.62 cycles after the arrival
==================================================== ======================================================================

The argument checks of ``false_near_dead`` and ``false_return`` were seen to
fail on ``+failures=5``, ``+false_layers=7`` and ``+false_offset=40``.

The runs of ``join_reset`` and ``stop_reset`` check two rules of the present
unit. It keeps the layers that stored h only when the majority edge of the
measurement's own group lies within a cycle of its arrival, and it clears the
places at the first marker after a bx_reset or a loss of the bunch clock
whatever spacing was counted. The unit before those rules fails each of these
runs except the one without a restart, as below, and passes every other run of
the list. In every ``join_reset`` run of the list the present unit ends with
the h and the edge that the same run gives without the restart
(``+restart_ns=-1``). One such run is in the list and four more were run
outside it, and the unit before passes all five with the same figures.

============================================================ ==========================================================================
Run                                                          Checks that fail on the unit before
============================================================ ==========================================================================
``join_reset``, acquired, bx_reset                           placed from the true frames, with h 5 and the edge 5.97 rx_sclk cycles
                                                             after the arrival, where the present unit ends with h 3 and 2.97
``join_reset``, acquired, loss                               the same
``join_reset +join_first``, bx_reset                         the same
``join_reset +join_first``, loss, rx_sclk at 5.5 ns          the same, with h 4 and the edge 5.34 cycles after the arrival (h 5)
``join_reset +late=4``                                       the same, with h 4 and the edge 3.70 cycles after the arrival (h 3)
``join_reset +join_first +late=5``                           the same, with h 5 and the edge 5.97 cycles after the arrival (h 3)
``stop_reset``, 8.07 ns earlier, bx_reset                    event edge back at its place (20 of 20 edges bad, 25 ns early), stored
                                                             distance kept (h 3 after the reset, 5 before) and event edge kept
                                                             against the arrival (2.94 cycles, 5.94 before)
``stop_reset``, 8.07 ns earlier, loss, bx_reset and rx_reset the same
``stop_reset``, 8.07 ns later, bx_reset                      stored distance kept (h 3 after the reset, 4 before)
============================================================ ==========================================================================

``stale_places`` covers the clear of the places at the first request after h
is stored, which no other run of the list needs. Both units pass it. A copy of
the present unit that never clears the places there, which is not kept, fails
both of its runs and passes the other 100 timing unit runs. At the bx_reset or
the loss the nine relocked layers still read as moved against their places on
the false frames, so the first group after it takes h afresh. That copy ends
with h 3 and the edge 2.94 and 2.82 rx_sclk cycles after the arrival, against
h 5 and 5.94 and 5.82 before, and fails the checks of the edge back at its
place (20 of 20 edges bad, 25 ns early), of h kept and of the edge kept against
the arrival. The run needs false frames that give h 3 one candidate before true
frames that give h 5. With the true frames in cycle 40 this holds for rx_sclk
phases up to about 1.8 ns. At 2.0 ns the drift leaves the edge 5.73 cycles
after the arrival, where a fresh h takes the same edge, and the check of the
drifted edge fails. With ``+false_cycle=33`` the new h needs a shift, which
clears the places anyway, and the check of the store without a shift fails.

Besides the runs of the target, 116 more runs of the three scenarios passed on
the present unit:

* ``join_reset`` at rx_sclk phases of 0.25, 1.0, 2.5, 4.0, 5.5, 7.0 and 8.0 ns,
  acquired and in the first acquisition, 2, 4 and 5 cycles late, with a
  bx_reset and with a loss (84 runs)
* ``stop_reset`` at 0.25, 1.0, 2.5, 4.0, 5.5 and 7.0 ns, drifted either way,
  with a bx_reset and with the loss, bx_reset and rx_reset (24 runs)
* ``stale_places`` at 0, 0.5, 1.0 and 1.5 ns with a bx_reset and with a loss
  (8 runs)

The unit before fails all 108 runs of ``join_reset`` and ``stop_reset``, and
the copy without the clear at the request fails all eight of ``stale_places``.
The check that the layers join in the measured event was seen to fail on a
copy of the bench that joins them one marker later, which is not kept, and the
argument checks of ``join_reset`` and ``stop_reset`` on ``+late=1`` and on a
run without ``+rx_stop_ns``.

``bunch_gap_tb`` runs ``bunch_gap_monitor`` alone. Its eth_clk is 100 ppm
fast, so the sampling phase sweeps across the bunch clock, and every edge of
the bunch clock has its own jitter of up to 0.5 ns either way. The two runs
take duty cycles of 36% and 64%. Between 20,000 clean periods at either end,
the bench leaves out one rising edge, one falling edge, two periods and three
periods, each followed by 500 clean periods.

=================================== ================================================================================
Check                               Rule
=================================== ================================================================================
no gap on a clean bunch clock       gap low on every eth_clk cycle outside the fault windows
gap on one missing rising edge      exactly one gap pulse, rising from 3 eth_clk cycles into the long level to 6 cycles after it ends, and held for 255 cycles or longer, at most the level's length in cycles plus 256
gap on one missing falling edge     the same
gap on two missing periods          the same
gap on three missing periods        the same
=================================== ================================================================================

``+plant_no_fault`` sends clean periods in place of the faults and fails the
four gap checks, and so does the monitor built with a hold of 200 cycles
(``HOLD``), on the length of the pulse. A copy of the monitor that takes three
equal samples for a gap fails all five.

Trigger path tests
------------------

``trigger_smoke_tb`` drives the 14 clusterers of ``trigger_path`` with the
model's layer cells, in the receivers' slot order and in a spread order, with
ideal event-start strobes in every combination of the phase cases, and
compares every frame word that reaches the framer core with ``words.hex``. It
measures the transfer margins of the schedule in time and fails below their
needs, and a run of 13 core and link resets checks that every frame with a
valid marker and CRC is the model's and that each reset costs only the slots
that the specification's rule for lost events allows. ``trigger_registers_tb``
runs the register hub and slices with the core and link registers and the
trigger path.

=========================================== ==========================================================
Check                                       Rule
=========================================== ==========================================================
every frame word                            equal to ``words.hex`` for its event
fixed offsets                               every frame at ``OUTPUT_BX`` after its event edge
transfer margins                            each at or above its need in the schedule
resets                                      frames after a reset are the model's, or the slot idles
                                            within the allowed slots, or the frame is cut
geometry reads back                         a geometry word written in the configuration state reads
                                            back
first access after a reset                  completes, with the value or with an error and no
                                            effect, and a repeat within 1 us returns the value
table check                                 a bad table refuses the run, a good one starts it, a core
                                            reset during the check restarts it
=========================================== ==========================================================

The first-access check first expected the reply of the first request after a
link reset to be normal. The register slice answers such a request with an
error while it still sees the far half down, as the protocol of the register
bus specifies and its Murphi model checks, so the check failed on the RTL.
The specification's reset section said the opposite and now follows the
protocol, and the check follows the specification. The geometry read-back
check was written when the tables were write-only and expected an error; it
now expects the written value. Seen failing: the old framer with a link reset
(four mixed frames with a valid CRC), the old trigger path with core resets
(95 wrong frames with a valid CRC), and the geometry read before the read
port was wired (data zero). On the present schedule a linker start one link
cycle early (``LINK_START`` 6) fails the margin from the sorter commit (354 of
354), and a decision one tx_sclk cycle early (``READ_OFFSET`` 43) fails the
fixed offsets (271 of 271), both with core and tx in case 1. Both pass in case
0.

Failed requests
~~~~~~~~~~~~~~~

Every way in which a request can fail must complete with ``reg_error`` and
zero read data (Interface, Register bus). ``trigger_registers_tb`` and
``tb_top`` check every such reply, expected or not, and put each expected
failure right after a good read of a nonzero word, so that data held over
from that read would show. ``trigger_registers_tb`` covers the eth_clk
registers and the core, link, tx and mem blocks. ``tb_top`` covers the bx and rx
blocks while the receive checks run, from the moment pair 0 is locked and the
latency register is set, without changing anything those checks see. After
the receive checks it holds the bx and then the rx domain in reset through
run control, reads the 56 receiver error counters (28 alignment, 14 CRC and
14 relock counters) after the rx reset, and then asserts the board reset for
1 us.

============================================ ========================================================================
Check                                        Rule
============================================ ========================================================================
failed requests return zero read data        every reply with ``reg_error`` in the run
nonzero word read before each failure        the read before each expected failure returns known nonzero data without an error
read-only register written                   ``0x0000``, ``0x0008``, ``0x0020``, ``0x0024`` and ``0x0028``, and in ``tb_top`` ``0x000C``, ``0x002C``, ``0x0100``, ``0x0200``, ``0x0300`` and ``0x0400``
unmapped or misaligned address               a read and a write of each: ``0x0018``, ``0x001C``, ``0x0030``, ``0x00FC``, ``0x0100_0000``, ``0xFFFF_FFFC``, ``0x0002``, ``0x0005``, ``0x0020_0001`` and a geometry word plus 2, and in ``tb_top`` the holes of the rx blocks (``0x0170``, ``0x01FC``, ``0x0270``, ``0x02FC``, ``0x0338``, ``0x037C``, ``0x03B8``, ``0x03FC``) and ``0x0102``
unit not built                               the first and last word of the tx and mem windows
geometry address outside the tables          layers 14 and 15, word 3 of an entry, ``0x0012_0000`` and ``0x001F_FFFC``
electron table address out of range          ``0x0020_4000`` and ``0x002F_FFFC``
domain in reset                              the core, link, tx and mem domains held in reset from run control, each block's registers then read and written, and in ``tb_top`` the bx registers and the rx status and counters
domain entering reset during a request       PLL B drops three eth_clk cycles into a read of a geometry word and of an electron entry, so core and link enter reset while the request is in the slice
table access outside the configuration state a geometry read, a geometry write and an electron write after the run started
error counters nonzero before the resets     ``tb_top``: some alignment, CRC and relock counters and the request error count (``0x0028``) are nonzero
rx reset keeps the error counters            ``tb_top``: each of the 56 counters reads at least its value from just before the rx reset
board reset clears every error counter       ``tb_top``: ``0x0028``, ``0x0024`` and ``0x0020``, read first, and the 56 receiver counters all read zero
register bus answers after the board reset   ``tb_top``: the identifier reads back, and the rx domain leaves reset within 10 us
run control written                          ``tb_top``: every run control write completes without an error
register bus answers every request           ``tb_top``: no request waits more than 4,000 eth_clk cycles for ``reg_done``
============================================ ========================================================================

A read in the first cycles after a domain leaves reset may fail, as the
register slice protocol allows, so ``tb_top`` repeats it for up to 1 us.
Against the previous version of the register path, ``trigger_registers_tb``
fails four of these checks: zero read data (18 of 73 failed replies),
read-only register written (3 of 5), geometry address outside the tables
(12 of 12) and table access outside the configuration state (2 of 3).
``tb_top`` fails zero read data (2 of 30), read-only register written (2 of
6) and the clearing by the board reset (1 of 4) there. The other checks of
the table passed on that RTL and have not been seen to fail.

``tb_register_slice`` (``make top-slice-test``) runs one slice in Icarus
under 3,000 random requests with near and far resets, bursts of the shortest
far resets and stops of the far clock, at far clocks of 120, 100, 60 and
40 MHz. Word 15 of its far side refuses every access and still drives its
nonzero content. A request answered normally must have been carried out
exactly once and a read must return the register's value. A refusal by the
far side must come back as an error, and every error that the slice makes
itself must carry zero read data. A run passes only with more than 300
normal replies, some refusals, some errors of the slice itself and some
requests lost to a near reset. A copy of the slice without the reload at the
far release must fail. Copies that return the last acknowledged data with
their own error, or that drop the far side's error, were seen to fail at
60 MHz.

System testbench
----------------

``tb_system`` runs the whole image, ``chickweed_top`` with the trigger path,
from its pins. The link driver sends a model case on the 28 input pairs with
the forwarded clock and the bunch clock. The bench then works as a host
would. It waits until status shows PLL B locked and core and link out of
reset, writes the 14 geometry tables and the electron table through the
register bus master port (25,600 writes), reads a spread of entries back,
sets the cone radius and the seed threshold from the case's
``config.txt``, clears run control bit 0, and 40 us later (the table check
takes 36 us) reads run control and status. Every output frame is then taken
from the six output pairs and the forwarded clock, with the decoder of
``tb_framer``, and compared with the model's ``frames.hex``.

The event of a frame is found once by content: the first frame that matches
exactly one of the last 16 sent events fixes the pairing. Every later frame
belongs to the event sent a whole number of 600 ns periods later, so a frame
that is dropped, repeated or late by an event fails the comparison even when
neighbouring events are equal. The event number field is masked for the
comparison and checked to step by one per event, also across the resets that
keep the event phase.

The latency of every compared frame is counted as the specification defines
it, ``L = i(t_out) - i(t_in)``, with ``t_in`` the first marker bit of the
event's earliest pair (from the driver's own timeline) and ``t_out`` the
first edge of the forwarded output clock, at which bit 0 of the frame leaves
``tx_data[0]``. The bench counts the crossings on the nominal 25 ns grid of
the bunch clock, so an edge that is missing in a gap still counts. L must be
the same for every event of a run and equal to the latency register
(``0x000C``) for every event whose first marker bit comes 2.1 to 12.5 ns
after a bunch clock edge. The register is read after every acquisition. The
requirement's 3.0 us is checked in time: ``t_out - t_in`` plus an output
delay of 16 ns must be at most 3,000 ns for every compared frame. The runs
use a link phase of 6 ns, so every event is inside that window. The two runs
with link gaps take 2.55 and 12.75 ns instead, which put the first marker bit
of the earliest pair 2.2 and 12.4 ns after its crossing, near either end of
the window, and they cut the drift of the links to 50 ps
(``+link_drift=0.05``) to keep it there. One run at 14 ns checks only that L
stays the same.

Frames of events sent before the links locked, before the configuration
state was left or before the event phase was acquired are not compared.
Around a bunch clock loss the events from 200 crossings before the loss until
the phase is acquired again are left out, and the frames that come out for
them are counted as skipped. Every other frame is compared, through a loss
of PLL B lock and the disturbances below as well. A layer emptied by a link
gap or by a failed layer leaves a frame that the model does not have. When
such a frame's link flags differ from the model's, it is held to its layer
flags and sums instead: every flagged layer must have a zero sum, and every
other layer must have no flag and the model's sum.

Cases
~~~~~

The cases are written by the model's generator into ``build/tb/system/cases``
(``make tb-system-cases``). Every part uses seed 2 and the random electron
table, so the parts share one electron table and the default registers
(cone radius 96, seed threshold 12), and the CI case sends them one after
the other, 64 events that the driver repeats. The make rule refuses parts
whose electron tables or registers differ, and a ``pairs.hex`` without 28
lines per frame. Each of the three was seen to fail on copies of the parts
with one electron entry changed, the cone radius changed and one line
removed.

=========== ====== ================================================================ ===============================================
Part        Events Generator options (besides ``--seed 2 --electron random``)       Content
=========== ====== ================================================================ ===============================================
isolated    4      ``--isolated-shower``                                            32 isolated seeds of 20, then a 14-layer shower of 19
plateau     8      ``--duplicates 1`` and planted cells                             an empty slot with a cell's address, equal neighbours (layer 0 cells 100 and 101 at 60),
                                                                                    a flat patch of four (layer 5 cells 196, 197, 228,
                                                                                    229 at 30) and a chain of six equal cells (layer 9
                                                                                    cells 300 to 305 at 45), in every event
badcrc      12     ``--bad-crc 2:0 --bad-crc 5:13 --bad-crc 6:7 --bad-crc 6:8``     one broken CRC, two in one event, one broken
                   ``--bad-marker 9:21 --bad-order 3:4 --repeat-address 4:11``      marker, layers that the cell rules reject (two
                   ``--bad-order 6:7 --repeat-address 10:2``                        out of order, two with a repeated address, one
                                                                                    of them under a broken CRC)
heavy       40     ``--heavy --duplicates 1``                                       more than 64 2D and more than 16 3D clusters in
                                                                                    every event, back to back
full        2,000  ``--heavy --duplicates 1``                                       the long run, the same events as the model's
                                                                                    ``full`` case
=========== ====== ================================================================ ===============================================

Runs
~~~~

The phase cases come from the primitive models. ``+pll_phase`` picks the
lock phase of PLL B against bx_clk and ``+clkdivf_phase`` the tx_eclk edge
on which the framer's CLKDIVF starts. ``+pll_phase_relock`` and
``+clkdivf_phase_relock`` pick them again for every later lock and for a
restart of the edge clock, so one run crosses from one case to the other.
Which case of the specification a setting gives depends on the bunch clock
edge that the acquisition chose, so the results list the phase case register
(``0x002C``) as read back. A
bunch clock loss (``+bunch_loss_after=N``, 2 us after N compared frames)
stops PLL A, hence every bunch-family clock, and the bench checks that the
outputs idle from 1 us into the loss until the phase is acquired again. A
loss of PLL B lock alone (``+pll_b_unlock_after=N``, 500 ns) resets core and
link only.

============================== ===================================================================== ======== ================
Target                         Run                                                                   Events   PLL B, CLKDIVF
============================== ===================================================================== ======== ================
``tb-system`` (CI)             CI case, links started after the configuration, bunch clock loss      96       0 and 0,
                               after 32 frames, PLL B relock after 64                                         then 1 and 1
                               CI case, links started after the configuration, disturbances          96       1 and 1
                               CI case, links started after the configuration, link phase 2.55 ns,   72       0 and 0,
                               three link gaps                                                                then 0 and 1
                               the same with link phase 12.75 ns                                     72       1 and 1,
                                                                                                              then 1 and 0
``tb-system-long``             ``full``, links running during the configuration                      3,000    1 and 1
                               CI case, bunch clock loss after 32 frames                             96       1 and 0, then 0 and 1
                               CI case, PLL B relock after 32 frames                                 96       0 and 1, then 1 and 1
                               CI case, link phase 14 ns, bunch clock loss after 32 frames           96       1 and 1, then 0 and 0
                               CI case, disturbances                                                 96       0 and 1
``tb-system-calibration`` (CI) ``false_260``, bx reset after 24 frames                               48       0 and 0
                               ``false_202``, bx reset after 24 frames                               48       1 and 1
                               ``false_260``, layer 4 failed from the first ordinary event, bx       48       1 and 0
                               reset after 24 frames
                               configuration state left before the bunch clock starts                none     drawn at random
``tb-system-phase`` (CI)       CI case, layers 0 to 3 sent 10 ns after the others, bad CRC on the    72       0 and 0
                               others for 14 events, bx reset in the third, after 24 frames
                               the same                                                              72       1 and 1
                               ``false_272``, bx reset after 24 frames                               48       0 and 0
                               ``false_273``, bx reset after 24 frames                               48       1 and 1
                               CI case, four layers 10.25 ns after the others take the first         72       0 and 0
                               acquisition alone, bx reset 4 us after the first candidate of the
                               others, bx reset after 24 frames
                               the same                                                              72       1 and 1
                               the same with a bunch clock loss of 500 ns 1.5 us after the           72       0 and 0
                               candidate in place of the first bx reset
                               the same                                                              72       1 and 1
``tb-system-planted``          one short run per planted fault, listed below                         16 or 64 drawn at random
============================== ===================================================================== ======== ================

A run passes when every check passed and no assertion of the RTL fired (a
``%Error`` line). The targets also require every run that compares frames to
report the same latency. The table load takes 2.84 of the 3.03 ms that a CI
run simulates but only about 50 s of its wall time, because the links, which
dominate the simulation, are held until the configuration state is left. The
long run keeps them running, as a front end would.

Disturbances
~~~~~~~~~~~~

A run can list resets from run control and gaps of the bunch clock, each
after a number of compared frames and at a set time after the first bit of
the next output frame (``+link_reset_after``, ``+core_link_reset_after``,
``+bunch_gap_after`` with ``+bunch_gap_periods`` and ``+bx_reset_after``, each
a list separated by commas, with the times in the matching ``_offset_ns``
lists). A run control write lands within 8 ns of its time. A link reset, or a
core and link reset, is held for 100 ns and a bx reset for 1 us. A gap
removes the bunch clock at its pin for two or three periods from the first
rising edge after its time.

========================== ========================== ==========================
Disturbance                ``tb-system``              ``tb-system-long``
========================== ========================== ==========================
link reset                 after 16 frames, 100 ns    none
core and link reset        after 28 frames, 100 ns    after 80 frames, 100 ns
bunch clock gap, 2 periods after 44 frames, 100 ns    after 16 frames, 300 ns
bunch clock gap, 3 periods after 56 frames, 100 ns    after 32 frames, 300 ns
bx reset                   after 68 frames, 128 ns    after 48 frames, 153 ns
bx reset                   after 80 frames, 553 ns    after 64 frames, 528 ns
========================== ========================== ==========================

While a disturbance runs, every reset and every new acquisition that it brings
excuses from "one frame per event" the slots that it may cost (specification,
Latency, Lost events and Output framer). Such a window reaches back 3.6 us
from the assertion, for the events still in the linkers, finalize and the
framer. It reaches forward from the release by 2.2 us for a link reset, 6.6 us
for a core reset and 0.6 us for a tx reset, and up to the acquisition when the
phase is taken again. If the phase drops within 10 us of a gap, the bench
waits for the new acquisition. After each disturbance the latency register
must read its figure from before, and 8 frames must be compared within 40 us.
A link reset, a core and link reset and a PLL B relock keep the event phase,
so the event number must go on counting across them.

A link gap (``+link_gap_after`` with ``+link_gap_ns`` and
``+link_gap_offset_ns``, 100 ns and 150 ns by default) holds the forwarded
clock and every data pair low, and they then resume on their old timeline.
The lanes decide their bits ahead, so the gap is placed in the input event
three events after the first bit of the next output frame, at its offset
after that event's first bit. The receivers' CLKDIVF restarts on the phase
of ``+clkdivf_phase_relock``, and every layer fails a few events and relocks,
because the frame counter falls behind the frames. The frames of events sent
from the one before the gap until two events after every pair is locked again
may have lost layers. The two runs in ``tb-system`` have the following gaps,
each after 16, 32 and 48 compared frames, and they must keep the event phase
from the first acquisition to the end (``+phase_kept``).

========== =================== =================== ===================
Run        Gap after 16        Gap after 32        Gap after 48
========== =================== =================== ===================
2.55 ns    90 ns at 300 ns     100 ns at 20 ns     150 ns at 520 ns
12.75 ns   150 ns at 20 ns     90 ns at 520 ns     100 ns at 300 ns
========== =================== =================== ===================

A failed layer (``+layer_fail=L``) has both pairs held low, or carrying
random bits with ``+layer_fail_random``, from the event ``+layer_fail_after``
(1 by default) after the one sent at the first acquisition, or after the last
calibration event, to the end of the run. Every compared frame from then on
must show the layer flagged and empty, L and the latency register must stay
at their design figure, and the relock checks leave the layer out. Such a run
has no frame that matches the model bit for bit, so it does not declare that
check.

Calibration
~~~~~~~~~~~

``make tb-system-calibration`` runs the image on two committed cases,
``tests/cases/calibration/false_260`` and ``false_202``, written by
``make_calibration.cpp`` on the model's library (``make
tb-calibration-cases`` writes them again and compares). Each begins with one
calibration event, which the driver repeats until the event phase is first
acquired. In it nine layers (0, 2, 3, 5, 6, 8, 9, 11 and 13) carry the marker
a second time, 260 or 202 bits after the true one on both pairs, and the 280
bits behind the second marker form a payload with a good CRC. The other five
layers carry an ordinary event. From the second event after the acquisition
the driver sends the 16 ordinary events of the case in turn. The links start
47 ns into an event (``+link_start_phase=47``), which puts the second marker
ahead of the true one in the receivers' candidate search. The nine layers
therefore lock at their false frames first and are the majority at the first
acquisition, and the ordinary events must make them relock at the true
frames. Frames are compared from the later of the 32nd ordinary event and two
events after the phase is acquired again, and each run has a bx reset after
24 compared frames.

The third run repeats ``false_260`` with layer 4, one of the layers that lock
at their true frames, failed from the first ordinary event
(``+layer_fail=4 +layer_fail_after=1``), so the true frames must take the
phase back with 13 layers while the false ones relock.

The fourth run leaves the configuration state while the bunch clock, and with
it core_clk, is still absent at power-up (``+early_configuration_exit`` and
``+bunch_clock_absent``). The bunch clock starts 2 us after the run control
write. The table check must then run after the core reset and end with the run
started or refused, no earlier than its 3,587 core_clk cycles after the last
release of the core reset.

Event phase
~~~~~~~~~~~

``make tb-system-phase`` has eight runs, which go side by side four at a
time. The first two
take the event phase again while only part of the layers deliver. Layers 0 to
3 are sent 10 ns after the others (``+late_layers=000F
+late_layers_ns=10.0``), with the link phase at 2.35 ns and the pair skew cut
to 0.1 ns, so that every first marker bit lies between 2.2 and 12.5 ns after
its crossing and no two pairs are more than 10.4 ns apart. With
``+crc_burst_layers=3FF0`` the ten early layers send a bad layer CRC for 14
events (``+crc_burst_events``), long enough to lose their lock, and the first
bx reset comes in the third of those events. While the early layers are away,
the four late layers alone give the arrival, and their majority edge lies two
rx_sclk cycles after that of all 14 layers. With link seed 3 and a start 47
ns into an event, the first acquisition stores the distance of the early
layers, and the late majority edge lies two cycles behind in both CLKDIVF
phases. The frames of the events sent from the one before the burst until two
events after every pair is locked again may have lost layers, as around a
link gap. Every compared frame must leave at L 117 with ``latency_bx`` at 117,
and at least 16 frames must be compared for events sent after the early layers
are back.

The other two runs repeat the first calibration run on ``false_272`` and
``false_273``, whose second marker starts 16 and 15 bits before the next true
marker (bit 272 or 273 of the pair frame). On the odd pair it falls in the
layer's own CRC field, so ``make_calibration.cpp`` also solves for those CRC
bits. The false frames are then about four rx_sclk cycles ahead of the true
ones.

The last four runs take the first acquisition from part of the layers and
then restart it. Layers 0, 3, 6 and 9 send their first marker bit 12.40 ns
after the bunch clock edge and the other ten 2.15 ns after it
(``+late_layers=0249 +late_layers_ns=10.25``, pair skew 0.05 ns, no drift).
With ``+hold_configuration`` run control keeps the configuration state until
every layer has locked and the phase is acquired, and with
``+blank_marker_layers=3DB6`` the ten early layers send 0x00 in place of both
marker bytes until three events after the first acquisition, which the four
late layers therefore take alone. Their majority edge lies two rx_sclk
cycles after that of all 14. Once the markers are back, run control makes a
bx reset 4 us after the first candidate offset of an early pair
(``+candidate_bx_reset_ns=4000``, bits 0 and 8 written, then bit 0 alone
100 ns later), or the bunch clock stops for 500 ns from 1.5 us after it
(``+candidate_bunch_loss_ns=1500 +bunch_loss_ns=500``), so that the first
measurement after it sees the early layers in the majority. The run starts
once all 14 layers are locked, and a second bx reset comes after 24 frames.
Every one of the 72 frames must leave at L 117 with ``latency_bx`` at 117.
On the design before the stored layers were kept with the distance (commit
5c01092) all four runs left every frame at L 116 with the register at 117.

Checks
~~~~~~

===================================================== ===================================================================================
Check                                                 Rule
===================================================== ===================================================================================
case complete                                         frames, pair frames, 14 geometry tables, electron table and registers read, every frame with its marker, and every table file opened (a missing one no longer loads as zeros)
register bus answers                                  identifier ``0x43414C4F`` and run control in the configuration state
tables loaded without error                           every one of the 25,600 table writes completes without ``reg_error``
tables read back                                      6 cells of every layer and 13 electron entries read back as written
cone radius and seed threshold set                    both written and read back
configuration state left                              the run control write completes without an error
table accepted                                        40 us later run control bit 0 and status bit 0 (table error) are clear
table write refused outside the configuration state   a geometry write then completes with ``reg_error``
all 28 pairs lock                                     every pair status shows its layer locked within 200 us of the configuration
event phase acquired                                  ``phase_acquired`` within 250 us of the configuration
latency register read                                 the latency register answers without an error and is not zero, after every acquisition
frames match an event of the case                     one of the first 8 compared frames matches exactly one of the last 16 sent events
frame marker                                          every decoded frame, bits 1696 to 1711 are ``0xC5A3``
frame CRC                                             every decoded frame, bits 1712 to 1727 are the CRC of bits 0 to 1711 as received
frame matches frames.hex                              every compared frame without lost layers, event number masked, bit for bit, the first differing field named
event number steps by one                             between compared frames while the phase stays acquired, by the distance of their events, when no link or core reset came within 3 us before the earlier frame
event number kept through resets that keep the phase  the same rule when a link reset, a core reset or a PLL B relock came within those 3 us
latency the same for every event                      every compared frame has the L of the first
first input bit to first output bit at most 3,000 ns  every compared frame, from the first marker bit to bit 0 at ``tx_data[0]``, with 16 ns of output delay added
latency equals the latency register                   every compared frame whose first marker bit is 2.1 to 12.5 ns after its crossing
first marker bit outside the exact window             in the run at 14 ns instead of the check above, every compared frame's first marker bit is outside that window
one frame per event, none dropped                     every event from the first to the last compared one has exactly one frame, the excluded and excused events aside
all wanted events compared                            the run compared the number of frames it asked for
outputs idle while the bunch clock is lost            every 10 ns from 1 us into the loss until the phase is acquired again, clock and data low
frames resume after the bunch clock loss              at least 8 frames compared for events sent after the loss
frames resume after the PLL B relock                  at least 8 frames compared for events sent after the relock
event phase kept after the first acquisition          with ``+phase_kept``, ``phase_acquired`` never drops after the first acquisition and is high at the end
link gap as planned                                   from 3 ns after the start of each link gap to 0.5 ns before its end, no edge of the forwarded clock and every input pin low, sampled every 0.5 ns, and at least 8 clock edges in the 20 ns after it
layers relock after a link gap                        every pair, those of a failed layer aside, locked again within 100 us from five events after the gap
lost layers flagged and empty, the others as in ...   every compared frame around a link gap or after a layer failed whose link flags differ from the model's, by layer flags and sums as above
event number counts the slots across a link gap       after the first link gap, the event number steps by the distance of the events between compared frames, unless a bx reset or a bunch clock loss or gap came within 3 us before the earlier frame
latency and register at the design figure after a ... every compared frame after the first link gap has the L of ``+design_latency`` (or of the first frame), and so does the timing unit's ``latency_bx``
failed layer flagged and empty in every frame         every compared frame from the failed layer's first event, that layer with a flag and a zero sum
latency and register at the design figure with a ...  the same as after a link gap, for every compared frame from the failed layer's first event
disturbance settings read                             every list of disturbances reads as numbers separated by commas
bunch clock gap as planned                            only the rising edges before and after the gap reach the pin
latency kept after a bunch clock gap                  every frame that leaves after the gap has the L of the first
latency register keeps its figure after a bx reset    every read that completes in the 6 us after the release returns the figure from before, never 0
latency register unchanged after a disturbance        read once the disturbance is over, the figure from before it
frames resume after each disturbance                  at least 8 frames compared within 40 us after each disturbance
false frames lock a majority of the layers            32 events after the first ordinary event, at least 8 of the 9 layers with a second marker, and no other layer, have stepped their relock counters since the acquisition
layers locked again 32 events after the calibration   every pair locked at the end of the 32nd ordinary event (specification, Link receivers, Lock time)
latency equals the design figure                      every compared frame has the L of ``+design_latency`` (117)
latency register at the design figure                 every compared frame, the timing unit's ``latency_bx`` equals ``+design_latency``
CRC burst layers lost their lock and relocked         once every pair is locked again, the relock counters of all burst layers and of no other layer have stepped since the burst began
frames compared after the burst layers returned       at least 16 frames compared for events sent from two events after the burst layers locked again
outputs idle in the configuration state               with ``+hold_configuration``, clock and data low every 10 ns until run control leaves the configuration state
first acquisition in the configuration state          with ``+blank_marker_layers``, status bit 2 set and ``latency_bx`` at ``+design_latency`` while only the layers outside the mask are locked
candidate offset after the markers return             a pair of a blanked layer shows a non-zero candidate offset (pair status bits 24 to 16) after its markers return
bx reset from the first candidate as planned          run control written with bits 0 and 8 ``+candidate_bx_reset_ns`` after that candidate, then with bit 0 alone ``+candidate_bx_reset_hold_ns`` later
bunch clock loss from the first candidate as planned  the bunch clock stops ``+candidate_bunch_loss_ns`` after that candidate for ``+bunch_loss_ns``
every layer locks and the phase is acquired again     after the restart, every pair locked and status bit 2 set before run control leaves the configuration state
outputs idle while the phase is taken again           clock and data low every 10 ns from the restart until status bit 2 is set again
configuration state left while the core is in reset   early exit: the identifier reads back, status shows the core domain in reset, and run control bit 0 is cleared and reads back, all without an error
table check runs after the core reset                 early exit: status bit 7 seen within 150 us after the bunch clock starts
run starts or is refused after the table check        early exit: status bit 8, or bits 0 and 9, once bit 7 has cleared, at least 35.87 us after the last release of the core reset
===================================================== ===================================================================================

Results of the system runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run used Verilator 5.046, ``+verilator+seed+1`` and
``+pll_lock_ns=2000``. The rows of ``tb-system-long`` come from an earlier
RTL, before the disturbances, the calibration runs and the time limit were
added, and have not been repeated on the present one. ``make
tb-system-long`` took 25 min 47 s of wall time then, most of it the 3,000
heavy events of the first run after 2.9 ms of table load. The CI rows come
from runs on the present RTL.

========================================= ============ ========== ========= ============ ============================
Run                                       Compared     Matching   Latency   Register     Phase case (0x002C)
========================================= ============ ========== ========= ============ ============================
``full``, 3,000 events                    3,000        3,000      117       117          1000
CI case, bunch clock loss                 96           96         117       117          1001, then 1000
CI case, PLL B relock                     96           96         117       117          1110, then 1000
CI case, link phase 14 ns, loss           96           96         117       117          1000, then 1001
``make tb-system``, loss and relock       96           96         117       117          1111, then 1110
``make tb-system``, disturbances          96           96         117       117          1000
``false_260``                             48           48         117       117          1111
``false_202``                             48           48         117       117          1110, then 1000
link stops, input phase 2.2 ns            133          48         117       117          1111
link stops, input phase 12.4 ns           143          48         117       117          1000
``false_260``, layer 4 failed             48           0          117       117          1001
========================================= ============ ========== ========= ============ ============================

Phase case bits are tx_sclk (bit 0), core_clk (1), link_clk (2) and valid (3),
so both cases of every domain were run. In the link-stop runs the frames
that carry layers lost to a stop (85 and 95) and, in the run with layer 4
failed, every frame are compared layer by layer: each flagged layer empty,
every other layer with the model's flags and sum. The latency stayed at 117 crossings on
every compared event of every run, across each relock, and the 3,000 events of
the first run (the 2,000 of the case, then its first 1,000 again, since the
link driver repeats a case) went through at one event per 600 ns with no frame
missing, repeated or late. The run at 14 ns has its input phase outside the
window in which the register is exact, so there the register is compared with
no frame, as specified. Each run with a loss or a relock has one partial
frame, the frame on the wire when the bunch clock stopped or the link reset
came, which the specification lets the image cut, and the run with
disturbances has one for each of its six. In the CI runs the first output bit
left 2,939.3 to 2,944.7 ns after the first input bit, output delay included,
against the 3,000 ns of the requirement.

The events excused from "one frame per event" are those sent from 5 us
before a bunch clock loss until the phase is acquired again, from 5 us before
a PLL B unlock until 1 us plus 12 event slots after the release of the core
reset that follows it (the specification's rule for lost events idles the
slots up to the eleventh core strobe after the release), and the same after
the core reset of a bunch clock loss. Frames inside the window of a bunch
clock loss are not compared either, while those around a PLL B unlock are.

Earlier builds of the image failed four checks, each fixed since and each
passing on the runs above: after a PLL B relock the frames of about 50 events
had all cluster words zero (a core reset restarted the receivers' edge clocks,
specification Design review T3); after a bunch clock loss one event differed
in one cluster energy (a core reset left entries of the clusterers' cell map
that a later event took for its own, and the clusterer now clears its map
after every core reset); the trigger path's own assertions fired in the long
slot while the event phase is acquired (they skip every slot that is not 600
ns long, including the strobe cycle that ends it); and geometry table reads
completed with an error (the tables now read back in the configuration state).

System checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tb-system-planted`` runs each planted fault and requires its check to
report a failure after it ran (a check that never ran does not count). The
plants are plusargs of the bench, or bad inputs that the bench already
accepts. The first 22 planted rows were seen to fail in runs of the target, 17
of them on the build of the long runs and five on a later CI build. The next
14, from the time limit to the early exit, were seen to fail on the present
RTL with the target's own command lines, and so were the next eight, those of
the link gaps and the failed layer, and the last three, those of the design
register and the CRC burst. The missing case had first run on to the
time limit of its run, and the bench now stops at once when the case is
incomplete.
A planted run on the CI case takes 2 to 6 min.

===================================================== ===================================================================================
Check                                                 Planted fault
===================================================== ===================================================================================
frame matches frames.hex                              ``+plant_flip_event=30 +plant_flip_bit=700``, one bit of one expected frame inverted
one frame per event, none dropped                     ``+plant_lost_frame=5``, the fifth compared frame not counted
latency equals the latency register                   ``+plant_register_offset=1``, register taken one higher
latency the same for every event                      ``+plant_latency_step=1``, one crossing added to every odd event
frame CRC                                             ``+plant_received_bit=1720``, one received CRC bit inverted
frame marker                                          ``+plant_received_bit=1700``, one received marker bit inverted
register bus answers                                  ``+plant_identifier=43414C4E``, identifier expected one lower
cone radius and seed threshold set                    ``+plant_radius=95``, 95 written and 96 expected back
table accepted                                        ``+geometry=tests/cases/geometry_bad``, the inconsistent table of layer 3
table write refused outside the configuration state   ``+plant_stay_in_configuration``, run control bit 0 written as 1
configuration state left                              ``+plant_control_address=8``, run control written at the status address
all 28 pairs lock                                     ``+plant_dead_pair=3``, pair 3 carries random bits for the whole run
outputs idle while the bunch clock is lost            ``+plant_idle_from_start``, idle required from 1 us before the loss
case complete                                         a case folder that does not exist
all wanted events compared                            2,000 events asked for in 3 ms
frames resume after the bunch clock loss              a bunch clock loss of 1 ms that outlasts the run
event phase acquired                                  ``+plant_dead_bunch``, no bunch clock at all
frames match an event of the case                     ``+plant_flip_event=-2 +plant_flip_bit=5``, a bit of every expected frame inverted
first marker bit outside the exact window             ``+outside_register_window`` at the link phase of 6 ns
latency register read                                 ``+plant_dead_bunch``, so the bx domain stays in reset
frames resume after the PLL B relock                  a loss of PLL B lock of 1 ms that outlasts the run
tables loaded without error                           ``+plant_no_wait``, tables written before core_clk is out of reset
tables read back                                      none planted, it failed on earlier builds, whose geometry reads completed with an error
first input bit to first output bit at most 3,000 ns  ``+plant_time_ns=100``, 100 ns added to every measured time
event number kept through resets that keep the phase  ``+link_reset_after=4 +plant_number_step=1``, event number taken one higher in that check
bunch clock gap as planned                            ``+bunch_gap_after=4 +plant_gap_edges=1``, one edge more expected
latency kept after a bunch clock gap                  ``+bunch_gap_after=4 +plant_gap_latency=1``, one crossing added after the gap
latency register keeps its figure after a bx reset    ``+bx_reset_after=4 +plant_zero_read=3``, the third read after the release taken as 0
latency register unchanged after a disturbance        ``+link_reset_after=4 +plant_register_step=1``, register taken one higher after the reset
frames resume after each disturbance                  ``+link_reset_after=4 +plant_reset_left=1000``, the release leaves the tx domain in reset
disturbance settings read                             ``+link_reset_after=4,x``, a list with a letter in it
false frames lock a majority of the layers            ``false_260`` with ``+plant_no_calibration``, ordinary events from the start
layers locked again 32 events after the calibration   ``false_260`` with ``+plant_relock_bound=8``, relock required within 8 events
latency equals the design figure                      ``false_260`` with ``+design_latency=118``
configuration state left while the core is in reset   early exit with ``+plant_bunch_clock_early``, the bunch clock running from the start
table check runs after the core reset                 early exit with ``+plant_stay_in_configuration``, run control bit 0 written as 1
run starts or is refused after the table check        early exit with ``+early_limit_us=20``, 20 us allowed for the check
event phase kept after the first acquisition          ``+phase_kept +bx_reset_after=4``, a bx reset that drops the phase
link gap as planned                                   ``+link_gap_after=4 +plant_link_gap_short=20``, the links stopped 20 ns shorter than the gap that is watched
layers relock after a link gap                        ``+link_gap_after=4 +plant_relock_limit_ns=1``, relock required within 1 ns from five events after the gap
lost layers flagged and empty, the others as in ...   ``+link_gap_after=4 +plant_lost_frame_bit=1036``, one bit of the sum of layer 0 inverted in every frame with lost layers
event number counts the slots across a link gap       ``+link_gap_after=4 +plant_number_step=1``, event number taken one higher in that check
latency and register at the design figure after a ... ``+link_gap_after=4 +design_latency=118``
failed layer flagged and empty in every frame         ``+layer_fail=0 +plant_lost_frame_bit=1036``, the same bit inverted, so that layer 0 is not empty
latency and register at the design figure with a ...  ``+layer_fail=0 +design_latency=118``
latency register at the design figure                 ``+design_latency=118``
CRC burst layers lost their lock and relocked         ``+crc_burst_layers=3FF0 +crc_burst_events=1 +bx_reset_after=4``, one bad event, which drops no lock
frames compared after the burst layers returned       ``+crc_burst_layers=3FF0 +bx_reset_after=4``, the run ends after its 16 frames
===================================================== ===================================================================================

Constraints and planted faults
------------------------------

``make top-pincheck`` writes the LPF afresh from ``tools/make_lpf.py`` and
compares it with the committed one, then checks it with
``tools/check_lpf.py`` against the pin rules and against the clock plan. The
plan is computed from the PLL and divider settings of the RTL as yosys
elaborates it (``--design``). Every ``FREQUENCY`` line must name a net that a
clock input or a clock cell drives and give the frequency of the plan, and
every clock of the plan must have its line. The check must pass on the LPF
and fail on each of eight broken copies.

================== =================================================================
Copy               Fault
================== =================================================================
no_locate          ``rx_data[5]`` without its SITE
wrong_bank         ``led[0]`` in bank 0
not_true_lvds      ``tx_data[0]`` on a pin that is not a true LVDS output pair
split_layer        ``rx_data[9]`` and ``rx_data[16]`` swapped, so layer 4 spans two banks
unparsed           an IOBUF line without its semicolon
slow_clock         core_clk at 50 MHz
no_clock           the line of mem_shift_clk left out
renamed_clock      link_clk renamed linker_clk
================== =================================================================

``make top-pack`` fails when nextpnr reports that a user clock constraint
overrides a derived one ("Overriding derived constraint"), because the user
figure would then win with only a warning. It also fails when a placed PLL
has no input frequency, since nothing behind it is then derived, and when a
clock constraint names a net that does not exist, mem_clk aside, which has
no load until the Ethernet unit is built.

``make mutants`` plants each fault of ``tests/mutations.tsv`` in a copy of
the checkout and requires its check to fail there. All five are caught.

== ================================= ======================================================== ==========================
Id File and line                     Fault                                                    Check
== ================================= ======================================================== ==========================
1  ``rtl/tx/tx_framer_core.v`` 128   ``data_valid`` from ``||`` in place of ``&&``            ``tx-smoke``
2  ``rtl/sort/sorter.v`` 427         write pointer incremented by 0                           ``sortfinal-smoke``
3  ``rtl/final/finalize.v`` 164      word number starting at 1                                ``sortfinal-smoke``
4  ``constraints/chickweed.lpf`` 10  tx_eclk constrained at half its frequency                ``top-pincheck``
5  ``tools/make_lpf.py`` 155         mem_shift_clk at half its frequency in the clock table   ``top-lpf top-pincheck``
== ================================= ======================================================== ==========================
