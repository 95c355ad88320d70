The latency is counted in bunch crossings from the first input word of an
event to the first output word of its frame. Let ``t_in`` be the time at which
the first marker bit of the event's earliest input pair reaches its pin, and
``t_out`` the time at which bit 0 of its output frame leaves ``tx_data[0]``.
With ``i(t)`` the index of the last rising edge of the bunch clock at
``bx_clk_in`` at or before ``t``, counted on the machine's grid of crossings
so that an edge missing from the pin still counts, the latency is
``L = i(t_out) - i(t_in)``.
L must be the same for every event, across relocks of any link and across
losses and returns of the bunch clock.

The requirement is 3.0 us from the first input word to the first output
word, in time. Counted in crossings as above, L of 120 still allows
``t_out - t_in`` up to 3,025 ns plus the output delay, so the two figures
disagree and the requirement's is kept: ``t_out - t_in`` must be at most
3,000 ns for the latest arrival phase, the largest ``d`` that a later
acquisition can give and an output delay of 16 ns. With the figures of the
receivers and the schedule below that is
``658.3 + 56.3 + 2,233.3 + 16 = 2,963.9`` ns (``t_in`` to ``T_A``, ``T_A``
to ``E``, ``E`` to bit 0 at the tx_sclk edge, output delay), so the image
meets it with 36 ns to spare and L is 117. The earliest case is
``650 + 14.6 + 2,229.2 = 2,893.8`` ns.

The budget below is the plan's and sums to 114 crossings. The figure that the
image achieves is a fixed number, set at design time, and reported in the
latency register. Units are added to the budget as they are built.

============================================ ========== ===== ======
Step                                         Clock      BX    Ends at
============================================ ========== ===== ======
Input frame on the wire                      rx_sclk    24    24
Deskew window, CRC verdict, crossing to core rx, core   4     28
Clustering after the last cell               core_clk   24    52
Sorter to the first record at the linker     core, link 4     56
Linking 64 records (42.7 BX) and drain       link_clk   46    102
Top 16 and the first finalized word          link_clk   8     110
Framer crossing, ODDRX2F, pads               link, tx   4     114
Margin                                                  6     120
============================================ ========== ===== ======

Budget against the units as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integrated path is measured by the trigger path smoke test
(``make trigger-smoke``), which drives the 14 clusterers with the model's
layer cells and checks every output word, and the receivers' part follows
from the latency figure below. Figures are in crossings from ``t_in``, for
the streaming receivers with the verdict in core cycle 5 and the clusterer's
47 cycles from the verdict.

========================================== ===== ===========================================================
Step                                       BX    Source
========================================== ===== ===========================================================
First input bit to the event edge ``E``    28    ``floor((h + ARRIVAL_RX) / 3) + 1``, h 3 to 5
``E`` to the layer verdict, core cycle 5   4.0   schedule, 100 ns in case 0
Verdict to ``cluster_done``                18.8  clusterer, 47 core cycles
Sorter start to its commit toggle          3.2   sorter, 8 core cycles
Commit to the linker start                 3.3   83.3 ns in case 0, of which 66.7 ns are needed
Linker start to ``table_ready``            48    linker, 72 link cycles
``table_ready`` to the first pair's commit 8.0   finalize, 12 link cycles
Commit to the framer decision              1.7   41.7 ns in case 0, of which 25 ns are needed
Decision to bit 0 on the pin               2.3   framer, 7 tx_sclk cycles
Total                                      117.3 ``OUTPUT_BX`` 89 plus 28, so L is 117
========================================== ===== ===========================================================

The smoke test found every frame at exactly ``OUTPUT_BX`` crossings after its
event edge, in both cases of PLL B combined with both of tx_sclk, and with
the receivers' cell order as well as its own spread order. The margins it
measured are those of the schedule below. From the first cell of an event to
bit 0 of its frame it measured 2,449.2 to 2,458.3 ns (98.0 to 98.3
crossings) with the receivers' order, in which the first cell comes 32 cycles
before the verdict, and 2,679.2 to 2,688.3 ns with its own order, which starts
55 cycles before the verdict.

The path is this short because the cells overlap the reception, the framer
reads while finalize is still writing, finalize writes each pair straight
from its last stage, and the framer's decision takes a commit that arrives in
the decision cycle itself. ``OUTPUT_BX`` depends on the cycle ``V`` of the
verdict as below, with every margin of the schedule kept. Every crossing of
``OUTPUT_BX`` above 89 adds 25 ns to the worst case of 2,963.9 ns, so a
verdict in cycle 9 or earlier keeps ``t_out - t_in`` within 3.0 us, and a
receiver change that moves it to cycle 10 or later puts the image over the
limit.

============= ========== =========== ========= ===
Verdict cycle LINK_START READ_OFFSET OUTPUT_BX L
============= ========== =========== ========= ===
1 to 4        5 to 6     41          88        116
5             7          44          89        117
6 to 9        8 to 9     47          90        118
10            10         50          91        119
11 to 14      11 to 12   53          92        120
============= ========== =========== ========= ===

Event phase
~~~~~~~~~~~

The timing unit counts crossings modulo 24 on bx_clk. We call the bx_clk
rising edge at which this count becomes 0 the event edge ``E``. Every event
slot of every domain is placed relative to ``E``, and the phase is taken from
the links so that ``E`` sits at a fixed distance after the arrival of the
layer frames.

Markers
^^^^^^^

The count reaches the other domains as two marker signals, launched from the
two edges of bx_shift_clk. That clock comes from PLL A with bx_clk and lags it
by one VCO period (2.08 ns), so its edges fall halfway between the rising edges
of tx_sclk in both of its phase cases, and well clear of the edges of core_clk,
link_clk and bx_clk. Times are nominal, relative to ``E``, and leave out clock
insertion delays.

============== ============================ ============ ============
Marker         Launched on                  Rises at     Falls at
============== ============================ ============ ============
``mark_fall``  falling edge of bx_shift_clk E - 10.42 ns E + 14.58 ns
``mark_rise``  rising edge of bx_shift_clk  E + 2.08 ns  E + 27.08 ns
============== ============================ ============ ============

Each receiving domain takes a marker through its own chain of three
registers. The first stage of every chain in the tx_sclk, core_clk and
link_clk domains must see the marker change at least 0.5 ns away from its own
clock edges in both phase cases. This holds when the marker delay ``d`` lies
between -1.5 and +1.5 ns, where ``d`` is the launch clock arrival at the
marker register plus its clock-to-output and routed delay, less the capture
clock arrival at the first stage. We keep the marker registers and the first
stages in one small region (a placement constraint in the floorplan), so the
routed data delay stays below 1 ns, and the clock arrival difference between
the PLL A global clocks, the CLKDIVF output and the PLL B clocks is read from
the routed timing report. The rx_sclk chain is asynchronous and has no bound.

Phase cases
^^^^^^^^^^^

CLKDIVF can start on either tx_eclk edge, and PLL B compares at 20 MHz, so it
can lock with its outputs aligned to either of two consecutive bx_clk edges.
This gives each domain two phase cases, which the timing unit measures from
the markers in that domain on every event, after every lock. The case is
taken when two consecutive events give the same legal count.

========= ======== ===================== ===================== ========================== ====== ======
Domain    Period   Case 0 rising edges   Case 1 rising edges   Count                      Case 0 Case 1
========= ======== ===================== ===================== ========================== ====== ======
tx_sclk   8.33 ns  E + 8.33k ns          E + 4.17 + 8.33k ns   cycles from the rise of    2      1
                                                               mark_fall to that of
                                                               mark_rise
core_clk  10 ns    E + 10k ns            E + 5 + 10k ns        cycles mark_rise is high   2      3
link_clk  16.67 ns E + 16.67k ns         E + 8.33 + 16.67k ns  cycles mark_rise is high   1      2
========= ======== ===================== ===================== ========================== ====== ======

Any other count is illegal and leaves the domain's case invalid.
``phase_case`` reports the cases: bit 0 tx_sclk, bit 1 core_clk, bit 2
link_clk, and bit 3 set when all three are valid. Each bit is a level in its
own domain (bit 3 in tx_sclk), read through a synchronizer.

Event-start strobes
^^^^^^^^^^^^^^^^^^^

Each domain's strobe (``tx_event_start``, ``core_event_start``,
``link_event_start``) is high for one cycle per event slot. It is placed
``START`` cycles after the first clock edge of the domain that follows
``mark_rise`` going high, so it begins at the edge listed below. Because the
marker is launched 2.08 ns after ``E``, this edge is one period after ``E``
in case 0 and half a period after ``E`` in case 1. The per-case offset thus
comes out of the capture itself, and no capture ever has to choose between
two cycles.

========= ================ =================================== ===================================
Strobe    Parameter        Begins at, case 0                   Begins at, case 1
========= ================ =================================== ===================================
tx        ``TX_START``     E + (TX_START + 1) x 8.33 ns        E + (TX_START + 0.5) x 8.33 ns
core      ``CORE_START``   E + (CORE_START + 1) x 10 ns        E + (CORE_START + 0.5) x 10 ns
link      ``LINK_START``   E + (LINK_START + 1) x 16.67 ns     E + (LINK_START + 0.5) x 16.67 ns
========= ================ =================================== ===================================

The parameters lie between 0 and the cycles per event less one, and all three
are 0 by default. The image sets ``CORE_START`` to 4 for the receivers'
window, as derived under "Core event start" below, and ``LINK_START`` to 7
for the linkers (see Trigger path schedule). A strobe therefore never
moves by more than half its own period between cases, and two strobes of
different domains move against each other by at most 12.5 ns (half a link_clk
period and half a tx_sclk period). A fixed-phase transfer between domains is
designed with one destination period of slack on top of that. The output
leaves the pins at ``E`` plus a fixed time plus 0 or 4.17 ns, and ``TX_START``
is chosen so that both lie in the same crossing.

The strobes run whenever the markers arrive, acquired or not, and every
strobe follows a marker, so a domain has no strobe while its markers are
absent. When the acquisition shifts the event phase, each strobe moves once
to its new place. The shift only ever delays the next event edge (see step 3
below), so one slot of each domain is longer than usual and no slot is ever
shorter than 600 ns. Units must accept the long slot while
``phase_acquired`` is low.

The bx_clk domain counts the event edges from the first one after the
acquisition completes, starting at 0, and clears the count while
``phase_acquired`` is low. ``event_number`` (link_clk) takes the count of the
slot's event edge, modulo 2^24, in each ``link_event_start`` cycle, and is 0
while the phase is not acquired. A core or link reset, a PLL B unlock or a tx
reset therefore leaves the numbering alone, and the first frame after it
shows the lost slots as a gap. Only a new acquisition restarts the count. The
link_clk domain takes the count when it sees the marker rise, two or three
link_clk cycles after the event edge at which the count changed, and the
count then holds for the rest of the slot, so the transfer needs no
synchronizer.

Acquisition
^^^^^^^^^^^

The ``layer_frame_done`` pulses of one event form a group. A layer pulses
only for a good event while locked (Link receivers), so the frames of a layer
that is failing, and is about to relock, take no part. A pulse opens a
new group when no pulse came in the 36 rx_sclk cycles before it, and the
group ends after 36 cycles without a pulse. The arrival ``T_A`` of an event
is the rx_sclk rising edge at which its pulses first number more than half of
the pulses of the previous group. For example, with 13 layers in the
previous event the arrival is the edge of the seventh pulse. We take the
majority instead of the earliest layer because a layer that has locked at a
false offset completes its frames at some other time within the frame. In the
top-level testbench one such layer completes 7 rx_sclk cycles (58 ns) ahead
of the others, and an arrival taken from it put every correctly locked layer
behind the receivers' window. A group that follows an event without any
pulse has no arrival. An arrival is kept when at least two pulses were
still missing to the majority and came together at that edge, because a
single outlying layer cannot supply them. Any other arrival is kept only if
it is also the majority edge of its own group once that group has ended.
Either is measured once its group has ended. For example, when a falsely locked layer was alone in the
previous event and three correctly locked layers join it, the arrival taken
from the false layer is dropped. In the next event the majority needs three
pulses, the three layers supply two of them together, and that arrival is
measured.

The rx_sclk domain counts the cycles from its synchronized ``mark_rise``
rising edge to ``T_A`` and calls the count ``a``. With the marker timing
above, ``T_A`` lies between ``a + 2.25`` and
``a + 3.25`` rx_sclk cycles after the event edge that launched the marker. For
a candidate edge ``j`` crossings after that event edge, the measured distance
from the arrival is ``m(j) = 3j - a - 3`` rx_sclk cycles, and the true
distance lies between ``m(j) - 0.25`` and ``m(j) + 0.75`` cycles.

The first acquisition after configuration takes the smallest ``j`` with
``m(j)`` at least the guard ``GUARD_RX`` (3 by default) and stores
``h = m(j)``. The new event edge then follows the arrival by between 2.75 and
5.75 rx_sclk cycles (22.9 to 47.9 ns) with the default guard. The stored
distance ``h`` is cleared only by loading the bitstream. The board reset, the
configuration state, bx_reset, losses of the bunch clock and every other reset
keep it, and it is stored again only when an acquired phase is lost to a move
of the arrival (step 4 below). Every later acquisition takes the ``j`` with
``m(j)`` equal to ``h - 1``, ``h`` or ``h + 1``, from a whole group (below).
Exactly one candidate qualifies, because candidates are three
cycles apart. This picks the same edge as before as long as the arrival has
moved by less than one rx_sclk cycle (8.33 ns) against bx_clk since the
first acquisition. A new rx CLKDIVF phase after a relock of the forwarded
clock can move the arrival by half a cycle, so the drift of the cables and
the front end must stay below 4 ns. Beyond that, the nearest edge is taken
and the event edge still follows the arrival by at least 1.75 rx_sclk cycles
(14.6 ns).

The distance ``h`` belongs to the majority edge of the layers that delivered
when it was taken, and a part of those layers can complete up to four
cycles from it. A layer accepts 3 cycles (12 samples) of skew between its
two pairs, and the layers of one event may reach the inputs 10.4 ns apart
(Interface, Links). With ten layers 2.15 ns and four 12.40 ns after a bunch
clock edge, for example, the four alone complete two cycles after the
majority of all fourteen when the word boundary falls between them, and the
candidate rule then takes the edge one crossing later. Each measurement
therefore returns the number of pulses of its own group as well as that of
the group before its arrival, and the smaller of the two is its size. The
bx_clk domain keeps, through every reset like ``h``, the size of the
measurement that stored ``h`` and the whole group ``W``, the size of the
last measurement that took an edge or confirmed the phase with at least
``W``. A measurement of at least ``W`` is whole, and only a whole group takes
an edge. A whole group whose own group is larger than the one that stored ``h`` and that finds the
arrival outside ``h - 1`` to ``h + 1`` of an edge placed since the last bx
reset or loss of the bunch clock stores ``h`` afresh, by the rule of the
first acquisition, because more layers deliver than when it was taken.
Within that range its size is kept as the size of ``h``. This also covers a
first acquisition made while only some layers had locked.

The layers of the measurement that stored ``h``, or that last gave it the
size of its own group, are kept with it as the stored layers, but only when
the majority edge of that measurement's own group lies within one cycle of
its arrival by the rule below. Otherwise no layers are kept. This happens
when the arrival was taken from pulses that came together while the rest of
the group came two cycles or more later, as when layers join in the event
measured.

After a bx reset or a loss of the bunch clock there is no edge to compare
with, and a move of the arrival by two cycles cannot be told from drift by
one against the bunch clock. Until an edge has been placed again, a whole
group therefore
keeps ``h`` only when both of these hold, and otherwise it stores ``h``
afresh by the rule of the first acquisition:

* the majority edge of the stored layers in its own group lies within one
  cycle of its arrival, that is at most half of those layers complete two
  cycles or more before the arrival and more than half complete by the
  cycle after it;
* at most half of its layers have moved, or exactly half with fewer than
  three (places below).

For example, with ``h`` stored from four layers whose majority edge lies two
cycles after that of all 14, the first group of 14 after a bx reset finds
the four two cycles after its arrival and stores ``h`` afresh. Drift of every
layer by one cycle, or a new rx CLKDIVF phase, moves the stored layers with
the arrival, so ``h`` and L stay as they were.

A re-acquisition that finds no whole group waits for one. Once neither ``W``
has been set nor a size below every size since has been measured for 256
slots (153.6 us, about twice the 74 us in which a layer with a second marker
on each pair locks), a measurement that is not smaller than those counts as
whole and sets ``W``, so that layers which have failed for good are left
out. While the phase is acquired the same rule lowers ``W`` without taking
an edge.

The rx_sclk domain also keeps the place of each layer, the cycle after the
marker in which its frame completes. A layer whose completion comes within
one cycle of its place takes the new cycle as its place, so the places
follow drift. A layer that completes two cycles or more from its place has
moved and keeps its old place, as a layer that relocks at other frames
does. A marker spacing longer than 72 cycles, after a shift of the phase, a
bx reset or a loss of the bunch clock, clears every place, and the next
completion of each layer sets it. A shorter spacing comes from a stop of
rx_sclk, which moves neither the marker nor the frames, and the places are
kept, as they are through ``rx_reset``. A stop that hides a whole marker
can read as a longer spacing and then clears them as well. The first marker
after a bx reset or a loss of the bunch clock clears them whatever spacing
was counted, because rx_sclk may have stopped while the marker moved. A layer that relocks at other frames
after either is therefore seen to have moved. A completion more than 71
cycles after the last marker, while the markers are absent, is not compared
with its place. The layers seen to have moved when the places are cleared
count as moved until an edge has been placed again, so a move seen before a
bx reset or a loss of the bunch clock still counts after it. Every place is
also cleared when the next measurement is asked for after ``h`` has been
stored, because a move counts against the arrival that ``h`` was taken from.
Each measurement returns how many layers of its own group have moved, the
layers of its own group, and whether the majority edges of the stored layers
and of its own group lie within one cycle of its arrival.

The sequence is run by the bx_clk domain.

1. After bx_reset is released and the synchronized ``bx_clock_present`` is
   high, wait 64 crossings.
2. Ask the rx_sclk domain for one measurement, with a four-phase handshake
   that holds ``a`` stable until it is acknowledged. The rx_sclk domain waits
   for its next ``mark_rise`` and then for the next arrival. It discards an
   arrival more than 71 cycles after the marker, or a single pulse that is
   not the majority edge of its finished group, and waits for the next
   marker.
3. Compute ``j`` with the rule above. If the distance is already stored and
   the group is not whole, drop the measurement and go back to step 2.
   Before the first edge after a bx reset or a loss of the bunch clock, a
   whole group that does not keep ``h`` by the rule above stores it afresh
   first. If the distance is stored and ``j`` is a multiple of 24, set
   ``phase_acquired``. Otherwise store ``h`` if it was not stored, shift the
   count so that the edge ``j`` crossings after the event edge becomes the
   new event edge, wait 48 crossings and return to step 2. A fresh ``h``
   whose ``j`` is a multiple of 24 needs no shift and no wait. The count is
   set back by ``j mod 24`` only in a cycle in which it stands at 22 or less and does not wrap below 0, so the marker of
   the old edge is never launched and the coming event edge is delayed by
   ``j mod 24`` crossings and never brought forward.
4. While ``phase_acquired`` is set, repeat steps 2 and 3 without the wait.
   A measurement larger than every group that has taken or confirmed the
   edge since the acquisition, or one in which more than half of the layers
   of its own group have moved, or exactly half with three or more moved,
   confirms the phase only when ``m(24)``, the
   distance to the next event edge, lies between ``h - 1`` and ``h + 1``, so ``j`` is a
   multiple of 24 and a re-acquisition would take the same edge. Any other
   confirms with ``m(24)`` between ``h - 4`` and ``h + 4``, that is with
   ``j`` 23, 24 or 25 modulo 24. That reach covers the 3 cycles of skew
   between the pairs of a layer and one cycle of drift or of a new rx
   CLKDIVF phase, so the majority edge of any part of the correctly locked
   layers confirms, and so does that of all of them when a single layer
   relocks elsewhere. A whole group larger than the one that stored ``h``
   that finds ``m(24)`` outside ``h - 1`` to ``h + 1`` stores it afresh,
   and the phase stays acquired when the fresh ``j`` is a
   multiple of 24. Two counted measurements in a row that do not confirm end
   the acquisition: ``phase_acquired`` drops and the count is shifted as in
   step 3, as it is for a fresh ``j`` that is not a multiple of 24. If the
   second one's ``m(j)`` equals ``h``, only the count was disturbed and ``h``
   still holds. Otherwise the arrival has moved against the bunch clock, so
   ``j`` and ``h`` are taken afresh by the rule of the first acquisition and
   ``h`` is stored again. A measurement counts only when the group before
   its arrival is more than half of the confirmed group, and when its own
   group is not compact, with a pulse more than four cycles from the
   arrival, only when at least half of ``W``, and two layers or more, have
   moved. The confirmed group
   is set to the group before the arrival of the measurement that sets
   ``phase_acquired``. Each confirmation raises it to the group before its
   own arrival when that is larger. It lowers it to that group when the
   group is one layer smaller and its own group is compact, and any
   measurement lowers it to a smaller group once the groups have not shrunk
   for 256 slots. A falsely
   locked layer, or a few, left alone while the others relock or come back
   one at a time thus never move the phase, because the groups that hold
   them are not compact and the first layers back do not lower the
   confirmed group. Layers that fail for good one at a time lower the
   confirmed group with them, and several at once after 256 slots, so a
   move of the layers that still deliver is followed however few they
   are. Every measurement waits until its group has ended, to know whether
   it is compact. The acquisition
   ends only where the count stands at 20 or less, four crossings or more
   before the next event edge, so that the link domain sees the slot count
   stop before the strobe of that edge.

A first acquisition therefore needs at least two measurements.
``phase_acquired`` (a bx_clk level) drops, and the sequence starts again at
step 1, when bx_reset is asserted or the synchronized ``bx_clock_present``
goes low.

A re-acquisition while only part of the layers deliver, after a bx reset for
example, waits with the slots idle until the whole group delivers again. If
it does not within 256 slots of the last shrink, the edge is taken from the
layers that deliver, and it can lie one crossing from the design figure
when their majority edge lies two cycles or more from that of the whole
group. This holds for layers that have failed for good as well, when their
completions spread over more than one cycle. Once the others return, their
group is larger than the one the phase was acquired with, so it confirms
only where a re-acquisition from all layers would take the same edge, and
otherwise two such measurements take the acquisition again. A layer that
fails every other event also keeps the groups below ``W``, and a
re-acquisition then waits the 256 slots as well. The slots are counted at
the event edges, so the count stops while the bunch clock is lost.

The usual move is that of falsely locked layers that were the majority at
the first acquisition, for example on a repeated calibration payload. The
event phase then follows their false frames, and until they relock the frames
carry their false payloads, unflagged, and leave early while the register
reads the design figure. Once they relock at their true offsets, they have
moved, and the groups in which they are the majority find the arrival at the
true frames, two cycles or more from ``h``. The acquisition is then taken
again, with a fresh ``h`` unless the true frames lie a whole number of
candidates from the false ones, and L and the latency register are back at
their design figures. This holds as well when some layers have failed for
good or relock one at a time. Frames sent during a calibration with false
markers are therefore not valid events.

The rules cannot tell apart every case, and these can leave L one crossing
from the register:

* false frames whose majority edge lies one cycle from that of the true
  frames, which can happen up to 7 bits from them, because they pass for
  drift, and likewise layers that lock one cycle from those of a first
  acquisition made while only some layers had locked;
* a bx reset or a loss of the bunch clock that comes after false layers
  have left their false frames and before half of the group has completed
  a frame at the new offsets, or while a re-acquisition is still shifting
  the count as they relock, because a move is seen only from such a
  completion against a place set before the places are cleared. The
  re-acquisition then takes the edge that the false ``h`` gives for the
  true frames, and it stays there;
* false layers that relock after so many others have failed for good that
  they are fewer than half of the layers left, or exactly half with fewer
  than three, because the wide reach then confirms the false edge;
* a stop of rx_sclk that hides a whole marker after false layers have
  taken the phase, because it clears the places before they relock;
* layers that complete right after a stop of rx_sclk in the slot that a bx
  reset or a loss of the bunch clock ends, because their completions are
  counted short and read as moves, and the re-acquisition then takes ``h``
  afresh. The receivers never complete a frame in that slot, because after
  a stop every layer fails its events until it has relocked (Link
  receivers), so this is a case of the unit alone;
* an acquisition taken from part of the layers after 256 slots, when the
  whole group that returns has completions more than four cycles from its
  arrival and none of its layers has moved, because such a group does not
  count.

Drift, a new rx CLKDIVF phase and layers whose completions spread over up to
four adjacent cycles move the majority edge by four cycles at most and
change nothing while the phase is acquired. A stop of the forwarded clock
shorter than the input clock monitor's timeout leaves the receivers' frame
counter behind the frames, so every layer fails its events until it has
relocked, about 30 events in the system testbench. Those events give no
pulses, and the phase holds.

Core event start
^^^^^^^^^^^^^^^^

The receivers take a layer event only when its completion is seen on
core_clk in a window of 24 cycles that ends at cycle ``WINDOW_END`` of the
core slot (cycle 0 is ``core_event_start``). With ``WINDOW_END`` 3 that is
cycles -20 to 3. We place ``core_event_start`` so that the completion of
every correctly locked layer falls in cycles -7 to -3, which leaves at least
6 cycles to the end of the window and 13 to its start. The figures below are
times after ``T_A``.

* The event edge follows the arrival by ``d`` between ``(h - 0.25)`` and
  ``(h + 0.75)`` rx_sclk cycles, with ``h`` 3, 4 or 5 at the first
  acquisition. That is 22.9 to 47.9 ns.
* The layer writes its verdict after the cell writes still queued and moves
  its write pointer, two or three rx_sclk cycles (16.7 or 25 ns) after its
  pulse in every testbench run. The pointer passes two
  flip-flops on core_clk, so the reader sees the completion in the core cycle
  that starts 10 to 20 ns after the pointer moved, in all 26.7 to 45 ns after
  ``T_A``.
* ``core_event_start`` begins at ``E + (CORE_START + 1) x 10 ns`` in case 0
  and ``E + (CORE_START + 0.5) x 10 ns`` in case 1, that is 50 or 45 ns after
  ``E`` with ``CORE_START`` 4.

The cycle ``k`` of the completion is therefore ``(26.7 ... 45) - d - (45 or
50)`` in units of 10 ns, from more than -71.2 to at most -22.9 ns, which is
cycles -7 to -3 because ``k`` is an integer. With the default ``CORE_START``
of 0 the same sum gives cycles -3 to 1 and leaves as little as 2 cycles of
margin, which an arrival taken from an early layer used up.

Drift moves the completion against a fixed event edge. The testbench applies
1 ns to either side on the links and 0.12 ns on the forwarded clock, far less
than a cycle. A later acquisition may take ``m(j)`` one cycle above or below
``h``, so ``d`` then lies between 14.6 and 56.3 ns and ``k`` between -7 and
-2, still 5 cycles from the end of the window. Each further rx_sclk cycle of
queued writes before the verdict costs 0.83 cycles of that margin. A layer
locked at a false offset 58 ns ahead of the others, as in the testbench, is
seen in cycles -12 to -9 and is still read.

The top-level testbench shows the following, counted over every event after
the acquisition (``tb_top`` runs with ``+pll_lock_ns=2000``).

============ ========== ===== ============ ===================== ================
Link phase   PLL phase  h     Core case    Completion cycle      False-lock layer
============ ========== ===== ============ ===================== ================
3 ns         0          4     1            -4                    -10
3 ns         1          5     0            -5                    -11
10 ns        0          3     1            -4 and -3             -9
10 ns        1          3     0            -4                    -10
============ ========== ===== ============ ===================== ================

The completion was seen 35.2 to 45.0 ns after ``T_A`` as the link phase
drifted. Runs with link seeds 2 and 3 (the other pair skews) gave cycle -4
for the locked layers and -10 for the false one.
With the arrival taken from the earliest layer and ``CORE_START`` at 0, the
same testbench (link phase 3 ns) acquired the phase from the falsely locked
layer, and every other layer was seen in cycle 5, two cycles after the
window, so no event could be read.

The cells of the event stream while it is still arriving, in cycles -27 to
4, and the verdict with the flags follows in cycle 5, after the window has
closed (specification, Link receivers). The receivers' smoke test measured
the verdict 805 ns (32.2 crossings) after ``t_in``. The margin of the window
adds to the trigger path from ``E`` that ``OUTPUT_BX`` counts, because the
core slot begins 40 ns later than with the default. The latency in crossings
stays the same for every event and acquisition, since ``CORE_START`` moves no
event edge and the output is still placed from ``E``.

``tx_enable`` (tx_sclk) is high while ``phase_acquired`` and
``bx_clock_present``, each synchronized into tx_sclk, are high and the
tx_sclk phase case is valid. It rises in the fourth ``tx_event_start`` cycle
after ``phase_acquired`` is seen in tx_sclk, and drops within four tx_sclk
cycles of ``bx_clock_present`` going low. The wait of three slots keeps back
the event decided in the long slot of the last shift, whose layers came
partly outside the receivers' window. The first frame sent is that of an
event edge one slot or more after ``phase_acquired``, and the last shift
comes at least 48 crossings before ``phase_acquired``, so a few events read
in full are idled as well.

Latency figure
^^^^^^^^^^^^^^

``ARRIVAL_RX`` is the number of whole rx_sclk cycles from ``t_in`` to
``T_A``, a figure of the link receiver (78 by default). Because ``T_A`` is the
majority edge, the figure holds only while the correctly locked layers
complete in the same rx_sclk cycle as the earliest pair would, which the
pair skew of the testbench (0.35 ns to either side) keeps. ``OUTPUT_BX`` is
``i(t_out) - i(E)`` for the event whose slot starts at ``E``, a figure of the
trigger path from the event edge to the output pins. The image sets it to 89
(see Trigger path schedule), which assumes an output delay below 16 ns from
the tx_sclk edge to the pin. The latency register reports

    ``latency_bx = OUTPUT_BX + floor((h + ARRIVAL_RX) / 3) + 1``

It reads 0 until the first acquisition has stored ``h`` and keeps its value
through every reset. When ``h`` is stored again, the register takes the new
figure about 30 bx_clk cycles later and reads the old one until then. With the guard
chosen so that ``GUARD_RX + ARRIVAL_RX`` is a multiple of
three (as the defaults are), L is a design constant and equals the register
whenever the first marker bit arrives between 2.1 and 12.5 ns after a bunch
clock edge at ``bx_clk_in``. Outside that window L is still the same for
every event and every acquisition, but it may be one crossing more or less
than the design figure, and the register may be one off. The testbench sets
its input phase inside the window for the exact check and outside it for the
constancy check.

Trigger path schedule
~~~~~~~~~~~~~~~~~~~~~

Every stage of the trigger path starts at a fixed cycle of its own domain's
event slot and never waits on data, so an event crosses the path on one
timetable. The numbers live in ``rtl/top/trigger_schedule.vh``, which the top
level, the trigger path and its smoke test include. The table follows one
event. Times are nominal and relative to the event edge ``E`` of the core slot
in which its verdict comes, and the cycle is counted from that domain's
strobe in the slot named.

=============================== ======= =================== =========== ===========
Step                            Domain  Cycle               Case 0      Case 1
=============================== ======= =================== =========== ===========
layer verdict                   core    5 of slot 0         100         95
``cluster_done``, sorter start  core    52 of slot 0        570         565
commit toggle (end of cycle 59) core    0 of slot 1         650         645
linker start, ``LINK_START`` 7  link    0 of link slot 1    733.3       725.0
``table_ready``                 link    0 of link slot 3    1,933.3     1,925.0
first pair and its commit       link    11 of link slot 3   2,116.7     2,108.3
commit toggle                   link    12 of link slot 3   2,133.3     2,125.0
framer decision                 tx      44 of tx slot 3     2,175.0     2,170.8
bit 0 leaves                    tx      51 of tx slot 3     2,233.3     2,229.2
=============================== ======= =================== =========== ===========

The strobe of each domain moves by half its period between its two cases,
and the transfers below are placed so that they hold in every combination of
the cases with one period of the receiving clock to spare. Core and link come
from PLL B and always share their case, so the tied combinations are the ones
that occur. The smoke test measures each margin in time in every run and
fails below the need.

================================ ============ ================================================ ============
Transfer                         From, to     Need                                             Least margin
================================ ============ ================================================ ============
sorter commit to linker start    core, link   toggle 3 link cycles and one more ahead, 66.7 ns 80.0 ns
linker turn to the sorter        link, core   stable 10 ns on both sides of its sample          186.7 ns
sorter record n to linker read   core, link   written before it is read                        96.7 ns
finalize commit to decision      link, tx     16.7 ns and one tx period, 25 ns                 37.5 ns
frame pair p to its read         link, tx     written before it is read                        54.2 ns
================================ ============ ================================================ ============

The least margins are over the two cases of PLL B and the two of tx_sclk.
With the core and link cases set apart, which cannot happen on the board, the
smoke test measured 75.0 ns for the commit and 181.7 ns for the linker turn
(core case 0 with link case 1, and core 1 with link 0), and the first record
keeps 91.7 ns by the same arithmetic, so all still meet their needs.

The sorter writes record n at the core edge ``Tc + 10n`` ns after the commit
toggle ``Tc``, and the linker reads it at ``L + 16.7(n + 1)`` from its start
``L``, so the record margin grows by 6.7 ns per record and is least for record
0. The frame pairs are written one per link cycle from the commit toggle
``Tw`` and read one per two tx_sclk cycles from ``D + 16.7`` ns, where ``D`` is
the decision cycle. Both run at 16.7 ns per pair, so the pair margin stays at
its least value along the whole frame and does not grow. A buffer half is
written again two events later (1,200 ns for the framer, 2,400 ns for a
linker), long after its last read.

The linker turn is the choice of linker. A link_clk register toggles in every
``link_event_start`` cycle and so names the linker of the next link slot.
Linker A takes the slots in which it is low and B the others. The core side
reads it through two flip-flops when the sorter starts and sends the event
to that linker, alternating the buffer halves of each linker, so the choice
follows the link side after any reset of either domain.

Lost events
^^^^^^^^^^^

An event that a reset may have damaged is never sent. Its slot idles, as for
any slot without a frame (see Idle under Output framer), so a frame with a
valid marker and CRC always carries the content that the model gives for its
event. The framer cuts the frame on the wire when its writer is lost (Resets
under Output framer). Ahead of the framer the trigger path decides for each
linker event whether it is lost, and finalize's commit of a lost event is held
back. Finalize still writes its pairs into the buffer half, which no decision
then takes.

A linker event is lost when any of the following holds.

* The core abort level was high, as seen on link_clk, in any cycle from the
  linker's start to its ``table_ready``.
* Its commit did not arrive before its start (``table_input_late``), so the
  linker ran empty.
* It starts in one of the first four link slots after a link reset. The reset
  clears the linkers' pending commits and the linker turn, so the first start
  of each linker after the release may take a stale half or none.

The abort level is a core_clk register that core_reset sets asynchronously.
It is cleared when the sorter starts the first event whose cells all came
after the clusterers had recovered from the reset. After the release every
clusterer zeroes its cell map for 512 core_clk cycles and publishes the events
that meet the clear as empty, with clean flags. We count the first strobe after
the release as the start of slot 1 and its cycles from there on. The release
comes one to 60 cycles before that strobe, so the clear ends by cycle 511. The
cells of the event with its verdict in slot ``k`` come after the verdict of
slot ``k - 1``, that is from cycle ``60(k - 2) + 6``, which is past 511 for
``k`` of 11 and more (cycle 546 for ``k`` = 11, 486 for ``k`` = 10). The sorter
takes the event of slot ``k`` at ``DONE_CYCLE`` (52) of the same slot, so the
abort level is cleared at the sorter start after the eleventh strobe.
``trigger_path.v`` derives both numbers from ``VERDICT_CYCLE``,
``CLUSTER_LATENCY`` and the length of the clear.

The level reaches link_clk through two flip-flops, within three link_clk edges
(50 ns) of a change. A core reset at time ``r`` cuts the record stream of the
event being written (records from ``Tc`` to ``Tc + 630`` ns). That event's
linker starts 80 ns or more after ``Tc`` and has its table 1,200 ns after
its start, so it sees the level by ``r + 50`` ns whether it started before or
after the reset. The level then stays high for more than eleven slots, so
every event that could hold cells, clusters or records from before the release
or from the clear sees it. The level drops at the end of cycle 52 of the slot
of the eleventh strobe and is seen on link_clk within 50 ns, while the clean
event's commit toggles 70 ns after the drop and its linker starts at least
80 ns later. The clean event is therefore kept with 100 ns to spare.

We idle the slot instead of sending a flagged frame. The flags in the frame
describe the links of an event that did arrive, and a receiver that checks
only the CRC would take a flagged partial event for a real one. The event
number of the next frame shows the gap.

The rule is conservative. It also drops events that were complete in a linker
when the core reset came, and the first four link slots after a link reset
even when their commit was not stale. In the reset run of the trigger path
smoke test (``make trigger-smoke``, 13 resets of 30 to 1,000 ns placed on
the frame, the record stream and the linker event) a core reset cost 13 to 15
slots and a link reset 7 to 9 slots, including the cut frame, in every phase
case. Every other frame of the run equalled the model's.

``OUTPUT_BX`` is 89. ``LINK_START`` and ``READ_OFFSET`` are the smallest that
meet the needs above, with one condition more on ``READ_OFFSET``: bit 0 must
leave 4.2 or 8.3 ns into its crossing (``TX_START + READ_OFFSET + 8`` one more
than a multiple of three), so that both tx cases and an output delay below
16 ns land in the same crossing.

Output framer
~~~~~~~~~~~~~

The framer sends one frame per tx_sclk event slot. Let ``s`` count tx_sclk
cycles in the slot, with ``s = 0`` in the ``tx_event_start`` cycle. In the
decision cycle ``s = READ_OFFSET`` (parameter, 0 by default and 44 in the image) the framer
decides whether the slot carries a frame, and it reads word ``k`` of the
chosen buffer half in cycle ``READ_OFFSET + 1 + k``. Word ``k`` is at the
ODDRX2F inputs during cycle ``READ_OFFSET + 5 + k``, with the clock pattern
``1010`` on the clock ODDRX2F in the same cycle, so the frame occupies cycles
``READ_OFFSET + 5`` to ``READ_OFFSET + 76``, five cycles into the next slot.
Within each ODDRX2F, D0 goes out first. A word leaves from the tx_sclk rising
edge two cycles after the start of the cycle in which it is at the inputs, so
bit 0 of the frame leaves ``READ_OFFSET + 7`` tx_sclk cycles after the start
of the ``tx_event_start`` cycle, plus the output buffer delay.

The framer replaces frame bits 1363 to 1727 as they go out. The zero field is
sent as zeros, the marker ``0xC5A3`` is inserted, and the frame CRC is
computed over bits 0 to 1711 as sent. The buffer content there is ignored, so
a writer needs to fill words 0 to 56 only.

Buffer and commit
^^^^^^^^^^^^^^^^^

The buffer has two halves of 36 word pairs. The writer (link_clk) writes
pair ``p`` of half ``b`` (words ``2p`` and ``2p+1``) at address ``64b + p``,
with ``frame_write_data[47:24]`` holding word ``2p`` and
``frame_write_data[23:0]`` word ``2p+1``, and then pulses
``frame_write_commit``. Pairs 0 to 28 carry every frame bit below the field
that the framer fills. The commit applies to the half of the latest write
at or before the commit cycle. A frame is available for a slot when a commit
reached the tx_sclk domain after the previous decision cycle and by the
start of this one. A commit sampled at a link_clk edge at least 16.7 ns before
the decision cycle begins is always in time, and one sampled less than 8.4 ns
before it never is. A commit seen in the decision cycle itself goes with that
decision. The available frame is the half of the most recent
commit. A committed half that is not sent in its slot is dropped, so a late
frame never goes out in a later slot.

The framer does not wait for a whole frame. It reads pair ``p`` of the
chosen half at the tx_sclk edge that begins cycle ``READ_OFFSET + 2 + 2p``, one
pair every two tx_sclk cycles, which is the rate of a writer that writes one
pair per link_clk cycle. A writer may therefore commit with its first pair
and go on writing while the frame goes out, as long as it stays ahead of the
reads: every pair must be written at a link_clk edge before the tx_sclk edge
that reads it, by one tx_sclk period or more in every phase case. Finalize
in the image commits with pair 0 and writes pairs 1 to 28 in the next 28
link_clk cycles, and the schedule of the trigger path places the decision
cycle 37.5 ns or more after that commit and every read 54.2 ns or more after
its write. A writer that commits after its last pair, as finalize's own
testbenches do, meets the same rule with room to spare.

The writer must not write the half being sent from the decision cycle that
chose it until 73 tx_sclk cycles later, and commits must be at least eight
link_clk cycles apart.

Idle
^^^^

The output idles, with every data pair at 0 and the forwarded clock held low,
for a whole slot when ``tx_enable`` is low in its decision cycle or no frame
is available for it. If ``tx_enable`` goes low or the writer is lost during a
frame, the output idles from the next cycle on and the rest of the frame is
lost. tx_reset resets the ODDRX2F asynchronously, so the output stops at
once, possibly inside a bit. This can leave one pulse on ``tx_clk_out`` that
is shorter than a bit (2.08 ns), for example about 600 ps. A frame is never
started in the middle of a slot.

Resets
^^^^^^

A tx_reset alone idles the output, clears the availability and loses the
frames committed while it is asserted. The buffer content is kept, and the
first slot after the release takes a frame only if a commit arrives after
the release. A link_reset alone ignores writes and commits while it is
asserted and in the cycle of its release. The commit crossing has no reset,
so neither reset makes a commit appear.

A tx_reset also clears the tx_sclk phase case in the timing unit. The case
must be measured again on two markers before ``tx_enable`` can rise, at the
next tx strobe, so the first frame after the release goes out in the third
slot that begins after it. With the frame that the reset stops, a tx reset
of 30 ns to 1 us costs 3 to 6 slots.

A link_reset also means that the pairs behind a committed first pair may
never be written. The framer therefore treats a lost writer as it treats
``tx_enable`` low. A link_clk flip-flop (writer alive) is cleared
asynchronously by link_reset, so a stopped link_clk counts as well, and is set
again by the first link_clk edge after the release. It reaches tx_sclk
through three flip-flops. While the synchronized level is low, the output
idles, the frame on the wire is cut and the available frame is dropped. A
frame committed before the reset is thus never sent after it, and the first
frame after the release needs a commit made after the release.

The synchronized level falls on the third tx_sclk edge after link_reset is
asserted, or on the fourth when the first stage resolves late, and the output
idles from the next edge, at most 41.7 ns after the assertion. The last word
sent was read from the buffer at most one tx_sclk cycle (8.3 ns) after the
assertion. Every pair is written 54.2 ns or more before its first read, so
every word that leaves was written before the reset, 45.8 ns to spare, and a
cut frame never carries a marker or a CRC.

In the timing unit, each domain's reset clears that domain's strobe and
measurement. The marker synchronizers have no reset. A bx_reset stops the
markers, clears the event count and ``phase_acquired``, and keeps the stored
distance ``h``. An rx_reset aborts a measurement, which the rx_sclk domain
takes up again after the release because the request is still pending.
