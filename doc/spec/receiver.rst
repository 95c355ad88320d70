The link receivers (``rx_links``) turn the 28 input pairs into one cell stream
per layer in core_clk. Each pair has a DELAYF in front of an IDDRX2F, which
delivers four samples per rx_sclk cycle. Word alignment and bit slip are done
in fabric, so ALIGNWD of the IDDRX2F and of the CLKDIVF is tied low. A layer's
two pairs are aligned by one search engine that serves them in turn, checked
together with the layer CRC and written into a per-layer event buffer, from
which the layer's cells are read at a fixed phase of the core event.

Clocking
~~~~~~~~

The forwarded clock (``rx_clk_in``, 240 MHz, centered on the data) feeds two
ECLKSYNCB, one per left bank. The one of bank 6 clocks the IDDRX2F of pairs 0
to 15, the one of bank 7 those of pairs 16 to 27. One CLKDIVF (``DIV "2.0"``)
on the bank 6 edge clock makes rx_sclk (120 MHz), which clocks all receive
logic and is an output of the unit. A CLKDIVF may start on either edge of its
edge clock. This only moves the word boundary by two samples and is absorbed
by the word alignment.

Sample positions and offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IDDRX2F returns in each rx_sclk cycle four consecutive samples, Q0 the
earliest and Q3 the latest. All pairs count offsets against one frame
counter that runs from 0 to 71 on rx_sclk. Each layer holds its own copy,
a register of a counter that runs one cycle ahead. Neither has a reset, so
the copies never differ. A marker is recognized at one of four sample positions
``b`` (0 to 3) in the cycle with counter value ``c``, and its offset is
``4c + b`` (0 to 287). The offset is the marker's first sample position plus
12, taken modulo 288, so offsets keep the order of positions. The offsets of a
layer's two pairs differ by the skew between them in samples.

Eye search
~~~~~~~~~~

The engine first searches each pair's eye with its DELAYF (128 taps of about
25 ps, 3.2 ns in all, or 1.5 bit periods at 480 Mb/s). The DELAYF is loaded to
tap 0 (LOADN) and stepped up only (DIRECTION low), in 16 test points of 8
taps (0, 8, ... 120). The search follows one marker occurrence, the probe,
from point to point.

* At the first point, and whenever the probe has been lost, the probe is taken
  by the candidate search described below, at most three attempts per point.
  The search starts at offset 0, or after a lost probe at that probe's offset
  ``o``, so that it finds the probe again at ``o`` or ``o+1`` before any other
  marker.
* At every other point the probe is looked for during one frame at its offset
  ``o`` and at ``o+1``. Found at ``o``, the point is good. Found only at
  ``o+1``, the sampling point has crossed a bit edge since the previous point,
  so the point is good but starts a new run, and the probe moves to ``o+1``.
  Found at neither, the point is bad. Two bad points in a row lose the probe.

A run of good points goes on over a single bad point while the probe is
held at ``o``, and it ends when the probe moves to ``o+1`` or is lost. An end
of a run is an edge of the eye only where the probe was seen to cross a bit
edge: the probe moved to ``o+1`` at the next point, or the search after a
lost probe found it at ``o+1``. Every other end is open. That is the start of
a run whose probe was newly taken (the first probe of the search, or one
found at ``o`` or another offset after a loss), an end at point 15, and an
end whose probe was lost and not found again. Bad points also come from
missing frames, from random bits before the first frames and from broken
markers, so an open end tells nothing about the eye.

An edge is placed at the good point at that end of the run, except where a
bad point lies right inside it. That good point may then lie in the
transition and have found the marker by chance, so the edge is placed at the
good point beyond the bad one. For example, the points ``o+1``, bad,
``o+1``, ``o+1`` after a crossing put the lower edge at the third of them.

The eye is the longest run with at least one edge (the first one on a tie).
A run of fewer than three good points does not count, because random bits
before the frames can hold the marker in two frames and then one bit later,
which looks like a probe that crosses a bit edge. Nor does a run whose only
edge would place the tap beyond either end of the range (a lower edge above
point 11 or an upper edge below point 5).
Taps are set in steps of 4. With both edges at points ``s`` and ``e``, the
final tap is their middle, ``4 (s + e)``. With one edge, it lies 36 taps
inside the edge: ``8s + 36`` for a lower edge at ``s`` and ``8e - 36`` for
an upper edge at ``e``. A run over all 16 points gives tap 64. If no run
counts, the search starts again. The final tap is reached by loading tap 0
and stepping up.

The 36 taps are half the width of the good points of an eye. They span the
bit (2.08 ns) less the data transitions, which the link model of the
testbench takes as 0.31 ns (an unreliable window of 0.25 ns and the IDDRX2F
capture window of 0.06 ns), so 1.77 ns or 71 taps. The edge of the good
points lies within 8 taps of the point where the edge is placed, on either
side. It lies outside when the next point is bad, and inside when that point
sits in the transition and still found the marker in its one frame. That
happens often, because about four of the marker's bits follow a transition,
and each of them is then random.

The final tap therefore lies within 8.5 taps (0.21 ns) of the middle of the
eye, or 8 taps with both edges, while no more than one point next to an edge
finds the marker by chance. Two such points in a row, possible when the
transition holds two points, can take it up to 16.5 taps (0.41 ns) away. A
link whose transitions take more or less than 0.31 ns moves a tap placed from
one edge by half the difference.

For example, frames that begin after random bits while point 6 is searched
give a first probe at point 6 or 7, with an open lower end. If the probe then
moves to ``o+1`` at point 11, the run up to point 10 has its upper edge and
gives tap 44. Frames that begin so late that the probe crosses no bit edge
before point 15 leave no run that counts, and the search starts again with
the frames running.

Candidate search
~~~~~~~~~~~~~~~~

A candidate is an offset at which the marker ``0xE4`` is seen in two
consecutive frames. Candidates are searched in cyclic order of offset. A
search from offset ``s`` watches one full frame, from offset ``s+1`` round to
``s`` itself, and takes the first marker in that order. It then checks the
same offset exactly 72 cycles later. If the marker is there, the offset is the
pair's new candidate. The engine hands it to the pair through a register, and
the pair runs its frames from its next marker on. Otherwise the search
goes on from the failed offset. After an eye search the first search starts
from offset 287, so it begins at offset 0. A pair whose search fails 6 times
in a row repeats its eye search.

A search from ``s`` thus returns ``s`` itself when it is the only candidate,
and steps through all candidates of a repeated payload in turn. While the
engine searches for one pair, that pair delivers no frames. The other pair of
the layer keeps running.

Layer lock
~~~~~~~~~~

A layer tries one combination of candidates (``a`` on pair ``2l``, ``b`` on
pair ``2l+1``) at a time. The first two layer events after a new combination
are ignored, because a pair with a new candidate delivers its first frame
only from its second marker on. A combination locks the layer after 3 good
layer events and fails at its second bad one. An event is good when both
markers are in place at the candidate offsets and the layer CRC is good. One
bad event is forgiven so that a single broken frame from the front end costs
one event of the trial and not a round of searches. A wrong combination still
needs three good CRCs to lock.

After a failed combination, pair ``2l+1`` searches on from ``b``. When its
search reaches or passes the first candidate of its round, every ``b`` has
been tried with this ``a``, so pair ``2l`` searches on from ``a`` and pair
``2l+1`` starts a new round. When the search of pair ``2l`` also reaches or
passes the first candidate of its round, every combination has been tried
once. Both pairs then repeat their eye search and the search starts again.
A round ends on passing its first candidate, and not only on finding it
again, because that candidate may be gone. A false marker of a calibration
payload is the usual case: once ordinary events flow, the search never finds
it again, and a round that waited for it would never end. Failed offsets are
never excluded, only tried last. Because one pair holds its offset while the
other steps through all of its candidates, two half-correct combinations
cannot alternate without the correct one being tried in between. For example,
a repeated test event whose payload contains the marker once on each pair
(true and false offsets ``t0, f0`` and ``t1, f1``) finds the correct
combination within four tries.

A locked layer stays locked until 3 consecutive events are bad. It then
counts a relock and starts a round at its current combination without trying
it, so pair ``2l+1`` searches on from ``b``. The combination that failed is
tried once more when the search of pair ``2l`` reaches or passes ``a``, and
only if that try fails too do the eye searches follow. A disturbance that
leaves the eye and the offsets as they were therefore costs no eye search.
With one candidate per pair the layer relocks at its old offsets after three
candidate searches and a trial. A relock moves only the layer's own DELAYF
taps and offsets.

Lock time
~~~~~~~~~

The engine serves eye requests before candidate searches and pair ``2l``
before pair ``2l+1``, so the two eye searches of a layer run one after the
other. The lock time is counted from the first release of ``core_reset``
after configuration, with the forwarded clock running. After ``rx_reset`` it
is counted from the release of ``rx_reset`` and has no clock start sequence.
The table gives the maximum of each step and the
range seen in tb-rx (link seeds 1 to 7, phase case 0). The candidate search
maximum is the largest seen, and the others follow from the RTL.

============================================= ========= ================
Step                                          Maximum   Seen in tb-rx
============================================= ========= ================
clock start sequence (120 core_clk cycles)    1.3 us    1.2 us
eye search of one pair                        15.5 us   10.1 to 14.8 us
candidate search of one pair                  4 frames  2 to 4 frames
trial that locks (2 ignored, 3 good, 1 bad)   7 frames  5 to 6 frames
trial that fails (2 ignored, 2 bad)           5 frames  3 frames
============================================= ========= ================

An eye search is at most 4.3 us for the probe at point 0 (a frame to reach
the start offset, then three attempts of two frames), 15 frames for points 1
to 15 and 2.1 us to step from tap 0 to a final tap of at most 124, with a
few cycles to spare. A marker pattern in the payload that a candidate search
meets before the candidate costs one frame more, because it fails its check
one frame later.

A layer whose pairs carry one stable marker each locks within 45 us. That is
1.3 us, two eye searches, two candidate searches and a locking trial, with
six frames for failing payload markers (44.9 us), rounded up. Every
combination that fails adds a failed trial and a candidate search (5.4 us),
and stepping pair ``2l`` adds two candidate searches (4.8 us). A layer whose
pairs carry a second stable marker each (a repeated calibration payload)
tries at most four combinations with one step of pair ``2l``, so it locks
within 45 + 3 x 5.4 + 4.8 = 66 us. These bounds hold when no eye search
loses its probe or is repeated and no trial meets more than one broken
frame. The probe is kept while no two neighboring test points of a pair
sample inside a data transition. With frames from the start, an eye search
is repeated only when its first probe comes at point 5 or later, because a
probe taken by point 4 crosses a bit edge a bit period (10.4 points) later,
before point 15. A transition makes at most two points bad, so that needs at
least three points in a row whose payload marker patterns use up all three
attempts.

Frames that begin after the release fall into the eye search of pair
``2l``, because a search without a run that counts starts again and the engine serves
pair ``2l`` first, so pair ``2l+1`` waits meanwhile. The search takes its
first probe at most 2.6 us after the layer's first frame begins. That is the
rest of a probe search that has just passed the marker's offset (one frame),
the step to the next point and the wait for its start offset (one frame and
24 cycles), and a search and check (two frames). The search goes on to point
15 and starts again only when the probe crosses no bit edge on the way, which
needs a first probe at point 5 or later, so at most 10 more points of one
frame each (6 us). The repeated search takes 15.5 us. Counted from its first
frame, the layer thus locks within 53 us, which is the 44.9 us above without
the 1.3 us clock start sequence and with 2.6 and 6 us added (52.2 us),
rounded up. With a second stable marker on each pair it locks within
53 + 3 x 5.4 + 4.8 = 74 us.

After a relock at a combination whose eye and offsets are still good, the
layer delivers again within 22 events after its frames are clean. That is
the candidate search in progress, two more and a locking trial, provided
the disturbance has not made pair ``2l+1`` fail six searches in a row, which
starts its eye search. A layer held at a false combination, as in the forced
false lock of tb-rx, delivers again within 32 events of the first event that
breaks it: 3 bad events, a search and a failed try of ``(a, t1)``, three
searches and the locking trial of ``(t0, t1)``, and the delivery.

The unit's smoke test in Verilator locked all 28 pairs at 35.0, 38.0 and
35.0 us of simulated time on seeds 1 to 3 (``core_reset`` released at 0.2
us), with pair ``2l+1`` lagging pair ``2l`` by -8 to +8 samples, and at
42.8 us with a repeated payload that holds a second marker on each pair.
Its forced relock of layer 3 in that run (the marker of pair 7 inverted in
three events) left the layer flagged for 33 events.

Layer event
~~~~~~~~~~~

Each pair with a candidate runs its own frame from its marker. Its 70 payload
words go through a four-bit CRC and a gearbox that cuts them into 17-bit
cells. A pair hands each cell over as the 20 gearbox bits that hold it, and
the layer aligns the cell that it writes, so one aligner serves both pairs.
Below cell ``k`` of either pair lie ``(3 - k)`` modulo 4 bits of the next
cell, because both frames start the gearbox at a multiple of 4 bits (0 or
8). Pair ``2l`` delivers slots 0 to 15 and the upper 8 bits of slot 16,
pair ``2l+1`` the lower 9 bits of slot 16, slots 17 to 31 and the CRC. The
layer CRC is checked without a serial pass over both halves. Pair ``2l`` runs
a CRC register advanced by 280 zero bits (it holds ``A^280`` times the usual
register), pair ``2l+1`` a plain CRC register started at zero over its 280
bits, CRC field included. The payload is good when the two final values are
equal.

A layer event completes when both pairs have reached the end of their frames
within 3 rx_sclk cycles of each other. A skew of up to 12 samples between a
layer's two pairs is always accepted, one of 16 or more never, and one of 13
to 15 depending on where the earlier frame ends in its word. An event whose
ends lie further apart is incomplete and counts as bad. On completion the layer
writes a verdict word and advances its write pointer. A locked layer also
pulses ``layer_frame_done`` for a good event (both markers in place and the
CRC good), so the timing unit measures the event phase only from frames that
the layer delivers.

The flags of an event go with its verdict (``layer_flags``) to the clusterer,
which empties a flagged layer, and on into the output frame.

========================================= ============================ ==============================
Condition                                 Flag                         Counter, while locked
========================================= ============================ ==============================
layer not locked                          both alignment flags         none
marker of pair ``p`` missing              alignment flag of ``p``      pair ``p`` alignment errors
both markers in place, CRC bad            CRC flag                     layer CRC errors
incomplete event                          no frame, seen as late       both pairs' alignment errors
no frame or a frame outside the window    both alignment flags         none
3 consecutive bad events                  (relock)                     layer relocks
========================================= ============================ ==============================

Counters count only events of a locked layer, so they stay still while a link
is down. Only the board reset clears them (``rx_config_reset``), and they keep
their values through ``rx_reset``. Status bit 0 shows whether the layer is locked. The counters are
bit-serial. Their outputs change at most once per 32 rx_sclk cycles and show
an event at most 64 cycles after it.

Event buffer
~~~~~~~~~~~~

Each layer has one dual-clock EBR of 1,024 words of 18 bits, written on
rx_sclk and read on core_clk. It holds 16 event blocks of 64 words. Words 0 to
31 of a block hold slots 0 to 31 as ``{address, energy}``, word 32 holds the
verdict (bit 3 locked, bit 2 marker of pair ``2l``, bit 1 marker of pair
``2l+1``, bit 0 CRC good). The layer has one write port and writes each cell
as soon as its pair has decoded it, the first pair first when both have one.
Slot 16 is written once the first pair's frame has ended, and the verdict
word after it.

The write pointer is the only block number of the write side. Every word of
an event, its cells, slot 16 and the verdict word, goes into the block that
the pointer names, and the pointer advances by one on the rx_sclk edge that
writes the verdict word, 2 or 3 cycles after the completion. It crosses into
core_clk in Gray code. The next event's first cell is set up at least one
cycle after that edge, because slot 0 ends in payload word 4 of the next
frame, so an event never spills into the block of its neighbor.

A receive reset (``rx_reset`` or the restart) that comes after a completion
and before its verdict write cuts the event. Its verdict is never written,
the pointer stays on its block, and the core side sees no arrival for it, so
that event slot is flagged. The next complete event after the relock is
written into the same block, cells and verdict together, and only then does
the pointer move. A cut event is therefore never delivered, neither with
its own flags nor as the cells of a later event. For example, with the
pointer at 5, an event that completes and is cut by a reset leaves its cells
in block 5. After the relock the next event rewrites block 5 and moves the
pointer to 6, and the core side reads that event from block 5.

Core side
~~~~~~~~~

The core side reads each layer's cells from the block that is still being
written, at fixed cycles, and gives its verdict once the frame's completion
has been seen. ``WINDOW_END`` is a parameter of ``rx_links`` (default 3).

The whole sequence of an event (reads, window, decision and outputs) is
timed from the ``core_event_start`` before it. It starts ``WINDOW_END + 27``
cycles after that strobe and then runs for 36 cycles whatever the strobe
does. We give its cycles counted from the next ``core_event_start`` (cycle
0), with cycles before it in the previous slot, which holds for the usual
slot of 60 cycles. After a shift of the event phase one slot is longer (see
Event-start strobes under Latency). Its next strobe then comes later, while the
sequence keeps its place after the previous strobe, so counted from that
strobe the window, the decision and the outputs lie earlier by the extra
cycles. This happens only while ``phase_acquired`` is low.

A layer event arrives when the synchronized write pointer steps by one. The
arrival is on time when it is seen in the window of 24 cycles that ends at
cycle ``WINDOW_END`` (cycles -20 to 3 by default). At cycle ``WINDOW_END + 1``
each layer decides. Exactly one on-time arrival, and no other arrival since
the previous decision, gives a valid event, and its flags come from the
verdict word. Anything else (no arrival, a late or early one, a pointer that
jumped) sets both alignment flags.

The read sequence of an event starts at cycle ``WINDOW_END - 33``, and a
long slot never cuts a stream. Every read goes to the block that the pointer will
step past, which is the synchronized pointer until the arrival and the
arrived block after it. Each read takes three cycles to reach the outputs
(the EBR address and output registers and the cell register). The read order
follows the decoding, since both pairs decode at the same time: slot 0, then
slot ``k`` and slot ``16+k`` for ``k`` from 1 to 15, and slot 16 last,
because its upper bits end the first pair's frame. The verdict word is read
after slot 16, so its data is there in the decision cycle.

=============================== ======================== =======================
Read                            Address cycle            Output cycle
=============================== ======================== =======================
slot 0                          ``W - 33``               ``W - 30``
slot ``k``, ``k`` = 1 to 15      ``W - 34 + 2k``          ``W - 31 + 2k``
slot ``16+k``, ``k`` = 1 to 15   ``W - 33 + 2k``          ``W - 30 + 2k``
slot 16                         ``W - 2``                ``W + 1``
verdict word                    ``W - 1``                ``W + 2``, as ``layer_verdict``
=============================== ======================== =======================

Here ``W`` is ``WINDOW_END``. With the default the cells leave at cycles -27
to 4 of the slot, slot 0 first at -27, slots 1 and 17 at -26 and -25, slots
15 and 31 at 2 and 3, slot 16 at 4, and the verdict follows at cycle 5. From
``cell_first`` to ``layer_verdict`` is 32 cycles.

Read margins
^^^^^^^^^^^^

A read is safe when the word was written at least one rx_sclk period
(8.33 ns) before the core_clk edge that latches the read address, in every
case that the window admits. The latest admitted case is an arrival seen in
cycle ``W``. The pointer passes two flip-flops on core_clk, so an arrival seen
in cycle ``W`` means that the pointer moved more than 10 ns before that cycle
began.

Let ``x`` be the number of rx_sclk cycles by which the write of a word
precedes the pointer move. A cell whose last bit is in payload word ``i`` (0
to 69) of its pair is written at the end of cycle ``F - 68 + i``, where ``F``
is the cycle in which that pair signals its frame end. The pointer moves at
the end of cycle ``C + 2``, where ``C`` is the later of the two frame ends,
or ``C + 3`` when the first pair ends last, because slot 16 is written in
between. Pair ends may differ by up to 3 cycles. Taking the least value over
these cases gives

* slot ``k`` (0 to 15), last bit in word ``floor((17k + 16) / 4)``:
  ``x = 71 - floor((17k + 16) / 4)``, from 67 for slot 0 down to 4 for slot 15,
* slot ``16+k`` (1 to 15), last bit in word ``floor((17k + 8) / 4)`` of the
  second pair: ``x = 69 - floor((17k + 8) / 4)``, the same values as slot
  ``k``, down to 4 for slot 31 (one cycle is lost when both pairs write in the
  same cycle),
* slot 16: ``x = 1``,
* verdict word: ``x = 0``.

For a read address in cycle ``R`` the latch edge is at the start of cycle
``R + 1``, so the margin is ``10 (R + 2 - W) + 8.33 x`` ns. The table gives
the four smallest. Every other slot has more than 26 ns.

============= ============ ===== ==========
Read          Cycle ``R``  ``x`` Margin
============= ============ ===== ==========
slot 16       ``W - 2``    1     8.33 ns
verdict word  ``W - 1``    0     10.0 ns
slot 15       ``W - 4``    4     13.3 ns
slot 31       ``W - 3``    4     23.3 ns
============= ============ ===== ==========

Slot 16 and the verdict word set the end of the stream. Read a cycle
earlier, slot 16 would have -1.7 ns and the verdict word none, so the last cell at ``W + 1`` and
the verdict at ``W + 2`` are the earliest that the window allows. Every
further cycle of late margin in the window therefore costs 10 ns of latency.

The smoke test measures the margin of every word of every unflagged layer
event, shifted to an arrival in cycle ``W``. It also drives one layer that
is seen in cycle ``W`` itself and must be read correctly, and one that is
seen at cycle 7 and must be flagged in every event.

Stream
^^^^^^

``cell_valid`` is high for the 32 cycles of the cells, with ``cell_first``
in the first one and the slot number in ``cell_slot``. ``layer_verdict`` is
high for one cycle right after the last cell, with the event's flags in
``layer_flags``, which hold until the next verdict. All 14 layers stream in
the same cycles.

A flagged layer still sends its 32 cells, and its energies are not zeroed.
They hold whatever its block held when each word was read. That is the
event's own cells when only the CRC failed, and may be a mix of a partly
written event and one 16 blocks old when the layer was late, early or
unlocked. The clusterer empties a layer whose verdict has a flag set.

No stream is sent before the first ``core_event_start``. While
``core_reset`` is asserted no stream is sent, and a stream under way is cut
without its verdict. After the release, the next stream starts with a full
read sequence. An arrival seen between the release and the first window
belongs to the cut sequence and is ignored, so the first full sequence gives
a valid event when its own arrival is on time.

In the smoke test, with layer events seen at cycles -4 and -3, the verdict
left 805 ns (32.2 crossings) after the first marker bit of the event (seed 1,
``rx_smoke_tb``). In general it comes ``W + 2 - k`` cycles after an arrival
seen in cycle ``k``. Before the stream overlapped reception, the first cell
and the flags left at cycle 8 and the last cell at cycle 39.

Reset
~~~~~

The receive reset (rx_reset, or the restart of the edge clock) reaches each
layer through a two-stage synchronizer of its own, so a layer leaves reset
two rx_sclk cycles after the receive reset is released, and all layers in
the same cycle.

Clock crossings
~~~~~~~~~~~~~~~

======================================= ==================== ==========================================
Signal                                  From, to             Synchronizer
======================================= ==================== ==========================================
event buffer data                       rx_sclk, core_clk    dual-clock EBR, each word read at least 8.33 ns after its write for every admitted arrival (Read margins)
event buffer write pointer, 4 bits      rx_sclk, core_clk    Gray code, two flip-flops per bit
rx_sclk activity toggle                 rx_sclk, core_clk    three flip-flops
receive logic restart reset             core_clk, rx_sclk    asserted asynchronously, released by two flip-flops on rx_sclk
ECLKSYNCB STOP, CLKDIVF and IDDRX2F RST core_clk, primitives asynchronous control inputs of the primitives
======================================= ==================== ==========================================

The write pointers are not reset by ``rx_reset`` or by the restart (they
start at zero with the configuration), and the read side takes the current
pointer as its own during ``core_reset``. A reset of either side therefore
never makes a pointer jump or a stale block appear as new (see Event buffer
for an event cut by a reset).

Resets and clock loss
~~~~~~~~~~~~~~~~~~~~~

``rx_reset`` returns every pair to its eye search and every layer to
unlocked. It clears nothing in the event buffers and leaves the counters
unchanged. ``core_reset`` stops the streams (see Stream above) and does not
touch the receive side. The pairs stay locked through it, no eye search or
relock follows, and the streams resume with the first full read sequence
after the release.

A monitor on core_clk watches rx_sclk. When it sees no rx_sclk activity for
16 cycles, the forwarded clock is lost and the receive logic is held in its
restart reset, so every layer is down. When rx_sclk has run for 64 cycles,
the monitor runs the start sequence of the edge clock: STOP high for 24
cycles, the CLKDIVF and IDDRX2F reset for the middle 8 of them, then STOP
low. The restart reset is released once rx_sclk runs again, at least 32
cycles after STOP falls. The sequence therefore runs after configuration and
after every loss of rx_sclk that the monitor sees. ``core_reset`` starts it
again only while it has not yet finished, which covers the first lock of
PLL B after configuration. Once it has finished, ``core_reset`` leaves the
monitor running, so a loss of rx_sclk during ``core_reset`` is still seen.
Relock of a layer never uses STOP or the CLKDIVF reset.

The monitor runs on core_clk, so it cannot see a loss of rx_sclk while
core_clk itself is stopped (PLL B unlocked, as in the simulation model of
EHXPLLL). The top level then still asserts ``rx_reset`` from its own rx_sclk
monitor on eth_clk, so every layer relocks, but the start sequence is not
repeated. The CLKDIVF may then start on the other edge, which the word
alignment absorbs as after any start.

The smoke test checks both rules (``make rx-smoke-verilator``). With
``+rx_reset_test`` (seed 1) six rx resets were placed at cycles ``C+1``,
``C+2``, ``C+3``, ``C``, ``C+4`` and ``C-20`` of a completion ``C`` of one
layer. They cut 32 layer events between completion and pointer step, every
layer relocked within 37.2 us of each release, and every layer event checked
after a relock carried its own cells and flags (1,433 after the last reset).
With ``+core_reset_test`` (seed 2) three core resets of 20, 6 and 200
cycles in mid-traffic left every pair locked, with no restart and no relock,
and each time the next full sequence delivered a valid event.

Ports
~~~~~

============================== ====== ========= ======================================================
Port                           Bits   Clock     Meaning
============================== ====== ========= ======================================================
``rx_data``                    28     pads      LVDS input pairs, pair ``2l`` and ``2l+1`` for layer ``l``
``rx_clk_in``                  1      pad       forwarded clock, 240 MHz
``rx_reset``                   1      rx_sclk   receive reset, asserted asynchronously
``rx_config_reset``            1      rx_sclk   board reset alone, asserted asynchronously, clears the error counters
``core_clk``, ``core_reset``   1, 1             core clock and its reset
``core_event_start``           1      core_clk  event start strobe, once per 60 cycles
``rx_sclk``                    1                word clock, 120 MHz
``layer_frame_done``           14     rx_sclk   one-cycle pulse per good event of a locked layer
``cell_valid``, ``cell_first`` 14, 14 core_clk  cell stream of each layer
``cell_slot``                  14x5   core_clk  layer ``l`` in bits ``5l+4`` to ``5l``
``cell_address``               14x9   core_clk  layer ``l`` in bits ``9l+8`` to ``9l``
``cell_energy``                14x8   core_clk  layer ``l`` in bits ``8l+7`` to ``8l``
``layer_verdict``              14     core_clk  one cycle per event, after the layer's last cell
``layer_flags``                14x3   core_clk  with ``layer_verdict``: bit ``3l+2`` pair ``2l``, ``3l+1`` pair ``2l+1``, ``3l`` CRC
``pair_status``                28x32  rx_sclk   register layout of the pair status
``pair_alignment_errors``      28x32  rx_sclk   free-running counters
``layer_crc_errors``           14x32  rx_sclk   free-running counters
``layer_relocks``              14x32  rx_sclk   free-running counters
============================== ====== ========= ======================================================

Pair status bits 14 to 8 hold the current DELAYF tap, which is updated during
the eye search, and bits 24 to 16 the offset of the pair's latest candidate
(0 before the first). Bit 1 (marker in place) is the marker check of the
pair's latest frame.

The register block (``rx_registers``) reads these outputs for the register
bus. It decodes the address into one select line per register word in the
cycle that the slice hands a read over, and takes the word with an AND-OR of
the selected lines in the next cycle, so the value is that of the outputs in
that cycle and ``local_done`` follows a cycle later. Status bits that the
receivers do not drive read as zero.

Simulation models
~~~~~~~~~~~~~~~~~

The behavioral models of the ECP5 primitives are in ``sim/ecp5/``. They are
used only in simulation and are never read by synthesis. The options below are
plusargs of the simulation.

==================================== ============================================================
Plusarg                              Effect
==================================== ============================================================
``+delayf_step_ps=N``                DELAYF delay per tap, default 25 ps
``+iddr_window_ps=N``                IDDRX2F captures a random bit for a data change within N/2 ps of the edge, default 60
``+clkdivf_phase=0`` or ``1``        CLKDIVF first output rise on the first or second ECLK rise after reset, random per reset if absent
``+pll_phase=N``                     EHXPLLL phase case, taken modulo the number of cases, random per lock if absent
``+pll_lock_ns=N``                   EHXPLLL lock time, default 20,000 ns
==================================== ============================================================

A PLL phase case is the reference rising edge, counted from the first one
after time zero modulo the number of cases, on which the common period of
the outputs starts. The number of cases is that common period over the
reference period. PLL B (40 MHz reference, ``CLKI_DIV`` 2, 100 and 60 MHz
outputs) has two cases. The feedback output lines up with those reference
edges, and every output's phase is ``CPHASE + FPHASE/8`` VCO periods relative
to the feedback output. Outputs run from half the lock time, and ``LOCK``
rises at the lock time. A reference missing for four periods drops ``LOCK``
and stops the outputs until it returns and the PLL locks again.
