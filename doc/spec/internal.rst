Units exchange data on a fixed schedule. Each domain gets an event-start
strobe from the timing unit, one cycle wide, once per event slot
(``core_event_start`` every 60 core_clk cycles, ``link_event_start`` every 36
link_clk cycles, ``tx_event_start`` every 72 tx_sclk cycles). Each unit has a
fixed latency in cycles from its input to its output, given as a parameter of
the unit, and never waits on data. Records are packed most significant field
first, in the order listed.

Cell stream, layer event buffer to clusterer (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receivers pass each cell on while the rest of the frame is still on the
wire, and the verdict on the layer event follows its last cell. A layer's two
pairs decode two halves of the payload at the same time, so the slots arrive
in decoding order (0, 1, 17, 2, 18 and so on to 15, 31, 16), which is the
order that the input format defines for the cells (Cells).

===================== ===== =====================================================
Signal                Bits  Meaning
===================== ===== =====================================================
``cell_valid``        1     one cycle per slot, 32 per event, at most one per cycle
``cell_first``        1     with the first cell of an event
``cell_slot``         5     slot number of the cell
``cell_address``      9     slot address
``cell_energy``       8     slot energy, zero for an empty slot
``layer_verdict``     1     one cycle after the event's last cell
``layer_flags``       3     with ``layer_verdict``: pair ``2l`` alignment, pair ``2l+1`` alignment, CRC
===================== ===== =====================================================

The cycles of the 32 cells and of the verdict within the core event slot are
fixed by the receiver and the same for every layer and event (specification,
Link receivers). Every slot is delivered exactly once per event in decoding
order, the verdict comes after the last cell of its event and before the
first cell of the next, at most 59 cycles separate ``cell_first`` from
``layer_verdict``, and two verdicts are at least 60 cycles apart (a long slot
after a shift of the event phase only adds cycles). A consumer must not
depend on the cycles between the slots. A core_reset cuts a stream at once
and its event gets no verdict, so the consumer drops a started event when
the next ``cell_first`` comes without a verdict in between.

The buffer removes nothing. The clusterer drops empty slots and checks the
non-empty ones in arrival order against the order and address rule of the
input format (Cells). A verdict with any flag set, or a layer event that
breaks the rule, empties the layer for the event: the clusterer publishes no
2D cluster and a layer sum of zero. A broken rule in an event whose verdict
has no flag set is reported with ``cluster_reject`` in the ``cluster_done``
cycle, and the trigger path sets the layer's payload flag (the CRC bit of
``layer_flags``) with it. The clusterer's latency is counted from
``layer_verdict``.

2D record, clusterer to sorter and sorter to linker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2D record is 138 bits: layer (4), E (13), SU (23), SV (23), SUU (33),
SVV (33), seed address (9). Layer is bits 137 to 134 and the seed address is
bits 8 to 0.

A clusterer publishes its ranked list once per event with a one-cycle
``cluster_done`` strobe, together with ``cluster_count`` (6 bits, 0 to 32) and
``layer_sum`` (13 bits). For a list published in cycle t0, ``rank_energy``
returns E for a ``rank_address`` given in cycles t0 + 1 to t0 + 60, in the
same cycle, and ``rank_record`` returns the record for an address given in
t0 + 1 to t0 + 59, one cycle after the address. A rank at or above the count
reads zero energy and a zero record.

The sorter writes each event's sorted records into the input buffer of the
linker that takes the event, linker A for even event slots and B for odd,
through one write port per linker, because the last records of one event and
the first of the next are written in the same cycles. Entry ``i`` holds the
record of rank ``i`` in the sorted order. With them it writes one 241-bit
header: 2D count (9 bits), 2D overflow, the 14 layer sums (layer 0 first),
the 28 pair alignment flags (pair 0 first), the 14 layer payload flags and the
number of records written (7 bits). The port tables at the top of
``rtl/sort/sorter.v`` and in ``rtl/link/cone_linker.md`` give the signals.

3D table, linker to finalize (link_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each linker keeps two sum sets and swaps them at each of its events. Finalize
reads the set of the finished event by entry index with a one-cycle latency.
An entry is 162 bits: S (17), SU (27), SV (27), SUU (37), SVV (37), EEM (17).
The linker also holds for finalize the entry count (7 bits), the unlinked sum
(17), the unlinked count (7) and the event header from its input buffer.

Reading 64 entries one per cycle to find the top 16 would cost 43 crossings,
so each linker also reports every change of an entry's energy as it happens
(``energy_write``, ``energy_index``, ``energy_value``, the new S after a join
or an opening). Finalize keeps a running top 16 per linker from these writes
and reads only those 16 entries once the table is ready.

Frame buffer, finalize to framer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Finalize writes the words of 24 bits of each frame into the framer buffer in
link_clk, word 0 holding frame bits 0 to 23 with bit 0 in word bit 23. It
writes word pairs 0 to 28 only, since the framer fills the zero field, the
marker and the CRC. A frame has 57 words before that field, and link_clk has
36 cycles per event, so the port carries two words per cycle (48 bits, word
``2p`` in the upper half), at address ``64b + p`` for pair ``p`` of buffer
half ``b``. The framer reads one pair every two tx_sclk cycles, the rate at
which finalize writes them, so finalize commits with its first pair and the
framer starts sending while the rest is written. The commit and read rules,
with the margins of the image's schedule, are in the framer and trigger path
sections under Latency.
