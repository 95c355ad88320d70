Design review
=============

The architecture plan was reviewed twice against the requirements, the
changes that put the trigger path into the image a third time, the change
of the input contract that removed the clusterers' arrival-order array a
fourth time, and the timing unit's ongoing acquisition with the bunch gap
monitor a fifth time, each time by working concrete cases through it. Each finding below is a
concrete case that breaks the plan, with the fix now in the design and the
test or run that covers it. Severity is critical when no event can be
processed, and major when some events or accesses give a wrong result.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - A 40 MHz forwarded clock into ECLKSYNCB and CLKDIVF gives a 40 MHz
       edge clock, since neither multiplies. The IDDRX2F then samples at
       80 Mb/s against 480 Mb/s and no link locks.
     - The front end forwards 240 MHz, centered on the data, on the PCLKT7_0
       pair into the edge clock of both left banks and one CLKDIVF. A pair
       relocks with its own DELAYF and bit slip only.
     - ``tests/tb/tb_top.v`` and ``tests/tb/tb_rx.v`` (all 28 pairs lock
       from the forwarded clock, one pair relocks under traffic);
       ``runs/top-pack.md`` (pack and place and route of the I/O ring)
   * - R2
     - critical
     - With 32 3D entries, 32 isolated pile-up 2D clusters of 20 fill the
       table, and the 14 2D clusters of an electron shower (19 each) find no
       entry. The largest 3D cluster of the sector (266) is lost.
     - 64 entries per linker, the number of 2D clusters kept, so only the
       required truncations remain.
     - ``model/tests/test_linker.cpp`` (isolated seeds then shower),
       model case ``tests/cases/model/isolated`` in
       ``tests/tb/unit_link_tb.sv``; ``runs/linker-ooc.md``
   * - R3
     - major
     - Linker A starts event n+2 while finalize still reads event n. The
       read-modify-write of the sums takes both EBR ports, so finalize would
       stall or read sums of the next event.
     - Two sum sets per linker, swapped at each event, and an input buffer
       that delivers one record per link cycle.
     - ``tests/tb/unit_link_tb.sv`` and ``tests/tb/unit_final_tb.sv``
       (back-to-back heavy events against the model); the top-level run
       of the whole path is not built yet
   * - R4
     - major
     - The linker needs about 64 LUT4 per 3D entry plus its comparison tree,
       far above the 2,500 LUT4 planned, so the device fill rises to about
       71%.
     - Plan 13,000 LUT4 for both linkers and replace the figure with the
       out-of-context result.
     - ``runs/linker-ooc.md``
   * - R5
     - major
     - PLL B compares phases at 20 MHz, so core_clk and link_clk lock on one
       of two phases against bx_clk, and CLKDIVF starts on either edge. A
       fixed-phase transfer then moves by a cycle and the latency by a
       crossing after a relock.
     - The timing unit measures the phase case after every lock and sets
       each stage's offset from it. Every such transfer keeps one destination
       period of slack in every case.
     - ``tests/tb/tx_smoke.v`` (four phase-case settings); the top-level
       run with a relock in the middle is not built yet
   * - R6
     - major
     - The event phase, taken again from asynchronous markers after a loss
       of the bunch clock, can land on either of two bx_clk edges.
     - Marker arrival is measured finer than a crossing, the edge is chosen
       with a guard band and held in a register.
     - ``tests/tb/tx_smoke.v`` (same edge after a loss with the arrival
       moved by 8 ns); several input phases at the top level not built
       yet
   * - R7
     - major
     - A table that makes two equal adjacent cells each other's direction 1
       yields no seed, and each cell reads its parent's cluster before it
       exists.
     - The table is checked when leaving the configuration state, and a bad
       table refuses the run. The model and the RTL make such a cell its own
       seed.
     - ``model/tests/test_cluster.cpp`` (inconsistent table),
       ``tests/tb/unit_cluster_tb.sv`` (table check and fallback)
   * - R8
     - major
     - The register handshake replays a transfer after a reset on one side,
       and an Ethernet-only reset makes the far slice write 0 to address 0.
     - Both halves of a slice take both resets through synchronizers, the far
       side reloads from the synchronized request at release, and an
       outstanding request completes with an error and is never carried out.
     - ``formal/register_slice.m`` (``make model``),
       ``tests/tb/tb_register_slice.v``; a reset of each domain alone at
       the top level is not built yet
   * - R9
     - major
     - With the SDRAM controller on core_clk, a bunch clock outage over 64 ms
       stops refresh and loses the spy and playback data.
     - The controller runs on mem_clk from the local oscillator, with staging
       EBRs as the crossings.
     - Not built yet
   * - R10
     - major
     - The spy ring covering all 32 MB wraps every 0.54 s and overwrites the
       playback events.
     - Separate spy and playback regions set by register, and the controller
       refuses to start either while they overlap.
     - Not built yet
   * - R11
     - major
     - A fixed calibration payload contains the 8-bit marker at another
       offset in about two cases out of three. A search that locks there sees
       the marker every event while every CRC fails, and the layer stays
       empty.
     - Lock needs the marker at a stable offset on both pairs and a good
       layer CRC for several events, and a run of failures relocks.
     - ``tests/tb/tb_rx.v`` (forced false lock on a payload that passes
       the CRC at two offsets)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - major
     - In a pipelined top-2 tree, record 3 sees entries A, B and C at 10, 11
       and 12 with a cone of 20, so C is dropped. Records 1 and 2 then move A
       to 15 and B to 14, and record 3 joins B although C at 12 is nearest.
       Only events in which both nearest axes move away show it.
     - The linker keeps one more candidate than there are undecided earlier
       records at every level, so no candidate that can win is dropped.
     - ``tests/tb/link_smoke_tb.v`` (this sequence, and ``make link-fault``
       with a list one candidate short), ``tests/tb/unit_link_tb.sv``
   * - S2
     - major
     - With the front end off, rx_sclk stops while its domain's reset stays
       released. A register read into the rx slice never gets its
       acknowledge, and every later request waits behind it.
     - An rx_sclk monitor on eth_clk asserts the rx reset while the clock is
       stopped, so outstanding and later requests complete with an error.
     - ``tests/tb/tb_register_slice.v`` (stopped far clocks); the
       top-level read during a stopped forwarded clock is not built yet
   * - S3
     - major
     - With a repeated payload that holds the marker once on each pair of a
       layer, pair 0 sits at the true offset and pair 1 at a false one. Both
       step away from their failed offset together, so the two pairs swap
       between true and false and never meet.
     - The search holds one pair's offset while the other tries all its
       candidates, then steps the first, and every combination is tried in
       each search.
     - ``tests/tb/tb_rx.v`` (repeated payload with the marker once on
       each pair)
   * - S4
     - major
     - A bx_clk toggle sampled in tx_sclk looks the same in both CLKDIVF
       phases, and in one phase a tx_sclk edge meets the launching edge, so
       the frame can start one tx_sclk cycle early or late after a relock.
     - Toggles are launched from both edges of a 40 MHz PLL A output shifted
       by 2.08 ns, whose spacing identifies the phase away from any sampling
       edge.
     - ``tests/tb/tx_smoke.v`` (both CLKDIVF phases); the routed delay of
       the marker paths is not checked yet
   * - S5
     - major
     - A host clears a sticky error, loses the reply, a new error sets the
       flag, and the retried write clears it again unseen.
     - Errors are free-running counters that are never cleared. The host
       compares with its last reading.
     - Register map in the specification; the register-bus counter test
       is not built yet

The first review found sound the link frames of 560 and 288 bits, the
1,728-bit output frame, the 60, 36 and 72 cycles per event, 64 records in 72
linker cycles, the latency budget of 114 crossings with 6 to spare, the PLL
VCO ranges, the seed rule on a hexagonal grid, the SDRAM traffic of 113 of
140 MB/s and the pin counts per bank.

Third review
------------

The third review covered the changes that put the trigger path into the
image: cells streamed during reception with the verdict after the last cell,
the framer reading while finalize writes, the fixed schedule of the whole
path with its transfers between clock domains, and run control with the table
check. The severity of T2 is critical because every later event of the layer
is wrong.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - major
     - With L counted in crossings, 120 allows up to 3,025 ns plus the output
       delay. At the latest arrival phase, a later acquisition and 16 ns of
       output delay the path gave 3,039 ns against the 3.0 us of the
       requirements.
     - The limit is kept in time (specification, Latency). The clusterer
       publishes nine cycles earlier, the linker starts at ``LINK_START`` 7
       and the framer decides at ``READ_OFFSET`` 44, so bit 0 leaves 75 ns
       earlier, ``OUTPUT_BX`` is 89 and the worst case is 2,963.9 ns.
     - ``make trigger-smoke`` (every frame at ``OUTPUT_BX`` after its event
       edge in every phase case); ``tests/tb/tb_system.v`` (latency of every
       event and the latency register)
   * - T2
     - critical
     - An rx reset in the two or three rx_sclk cycles between a layer's
       completion and its verdict write left the write block one ahead of
       the pointer for good. Every later event of the layer then carried the
       previous event's cells under a good verdict.
     - The cells, slot 16 and the verdict go into the block of the write
       pointer, which steps on the edge that writes the verdict, so a reset
       cancels both and the next complete event rewrites the block.
     - ``make rx-smoke`` (six receive resets around a completion; the old
       RTL gave 1,551 layer events with wrong cells under a good verdict)
   * - T3
     - major
     - A core reset, from run control or a PLL B relock, restarted the edge
       clocks of the receivers, so all 28 pairs searched their eyes again and
       every layer was flagged for up to 45 us.
     - A core reset restarts the edge clocks only while their start sequence
       has not finished once since configuration.
     - ``make rx-smoke`` (three core resets in mid-traffic, every pair stays
       locked; the old RTL lost 14 layers); ``tests/tb/tb_system.v`` (frames
       equal to the model after a PLL B relock)
   * - T4
     - major
     - A link reset during a frame stopped finalize's writes while the framer
       went on reading, so the rest of the frame came from the event two
       slots earlier and left with a valid marker and CRC.
     - A writer-alive level crosses into tx_sclk, and the framer cuts the
       frame and idles as with ``tx_enable`` low.
     - ``make trigger-smoke`` (link resets at five points of a frame; the old
       framer sent four mixed frames there)
   * - T5
     - major
     - A core reset reset the linker's commit toggle, which the link side
       took as a commit of an old half. A core reset after a commit left the
       linker reading records of an older event, and a linker slot without a
       commit went out as a clean empty event.
     - The commit crossing has no reset. A core abort level, held until the
       first event clustered after the clusterers' map clear, reaches
       link_clk, and every linker event that sees it, runs late or starts in
       the first four link slots after a link reset idles its slot.
     - ``make trigger-smoke`` (13 core and link resets; the old path sent 95
       frames with a valid CRC and wrong content)
   * - T6
     - major
     - A core reset during the table check reset the clusterers' checks, so
       the run never started and the status showed nothing wrong.
     - The check restarts when core_reset is released with a check pending.
       Status bits 7 to 9 show the check, the run and a refusal.
     - ``make trigger-registers``
   * - T7
     - major
     - The clusterers gave their geometry read ports to the check while the
       schedule went on, and the output was enabled in the next slot after
       the check, so the first three or four frames carried clusters made
       during the check.
     - The output is enabled at the fifth core strobe after the check ends,
       before the decision of the first event clustered after it
       (specification, Register bus).
     - ``make trigger-smoke``
   * - T8
     - minor
     - After a refusal the image set run control bit 0 again, so a host
       write by value with bit 0 clear started a new check and cleared the
       table error.
     - Only the host writes bit 0, and the refusal shows in status bit 9.
     - ``make trigger-registers``

The third review found sound the read margins of the streamed cells (8.3 ns
at least, slot 16), the stream contract, the duplicate rule by slot number,
the schedule table and the margins of every transfer in every phase case, the
choice of linker, the reuse of the buffer halves, the placement of bit 0 in
its crossing, the long slot after a shift of the event phase and a tx reset
alone.

Fourth review
-------------

The fourth review covered the change of the input contract that removes the
clusterers' arrival-order array. The front end sends each layer's non-empty
cells in decoding order by falling key, the clusterer checks the order and
the addresses as the cells arrive, and a layer that breaks either rule is
emptied and raises its payload flag. The review worked the cases through the
edited specification and the planned clusterer before its RTL was written.
Its first finding was that a separate block RAM for the address test is not
needed, because the cell map already returns the entry that each write
replaces. The clusterer was built that way, so the faults of a separate table
(its sweep during the next stream, its tags and its clear, reads that meet a
write on the other port) do not arise and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - major
     - The address rule did not say "non-empty". Empty slots carry any
       address, so with 10 cells about a third of the layers would have been
       rejected by a reading that compares them.
     - Only non-empty slots are compared (specification, Cells). The
       clusterer queues and writes non-empty cells only.
     - ``--duplicates`` in the smoke, heavy and full cases copies cell
       addresses into empty slots; ``make unit-cluster``, ``tb-system``
   * - F2
     - major
     - The start of the order check was open. A previous key of all ones
       rejects a first cell of 255 at address 511, a key loaded from empty
       slots rejects valid layers, and one cleared only at the verdict lets a
       cut stream reach the next event.
     - The first non-empty cell of an event, counted from ``cell_first``, is
       not compared, and the previous key is loaded from non-empty cells
       only.
     - ``make unit-cluster`` (directed rule events), ``make cluster-smoke``
       (cut streams after resets)
   * - F3
     - major
     - The cell stream contract still said that a consumer must not depend
       on the slot order, while the clusterer now checks in arrival order.
     - The stream delivers the slots in decoding order, the order that the
       input format defines (specification, Internal interfaces).
     - The testbenches send decoding order only. No assertion checks
       ``cell_slot`` in the clusterer, which ignores it.
   * - F4
     - major
     - The payload flag of the output frame was set "when the CRC was good
       and the cells broke the rule", which would flag late or unlocked
       layers whose stale cells are out of order.
     - The rule applies only to a layer without receiver flags, and a
       flagged layer keeps exactly its flags (specification, Cells and
       Output frame).
     - ``badcrc`` case: order and address faults under a broken CRC and a
       missing marker
   * - F5
     - minor
     - If the model wrote zeros to ``layers.hex`` for a rejected layer, the
       receiver testbench would fail on a correct delivery, and the smoke
       case with a duplicate in every event would reject a layer each time.
     - ``layers.hex`` holds the whole payload of a rejected layer, and the
       smoke case repeats addresses in empty slots only.
     - ``make model-test``, ``tb-rx``
   * - F6
     - minor
     - ``cluster_reject`` could fire for events that meet the map clear after
       a reset, which are published empty with clean flags.
     - The clusterer gates it with the clear.
     - ``make cluster-smoke`` (no reject after a reset)
   * - F7
     - minor
     - Texts still called the payload flag the CRC flag, and the Device
       budget predated the decision.
     - Renamed in the specification and the case file description. The
       model keeps its field name ``crc_error``.
     - none (documentation)
   * - F8
     - minor
     - No register counts rejected layers, so a front end that sends cells
       in slot order shows only as empty layers with a CRC count of zero.
     - Not fixed. The payload flag of each frame shows the rejection.
     - none; listed under known issues

The fourth review found sound the decoding order against the receivers' read
table, equal energies (an equal key is also a repeated address), the
inconsistent table of the ``badtable`` case, whose result is unchanged, the
first event after a core reset, a rejected layer's pass, whose cluster
numbers and sums cannot reach the next event, the latency of 47 cycles with
the order flag final at V + 1 and the address flag at V + 4, and the trigger
path, where ``cluster_reject`` and the receivers' flags of one event meet in
the ``cluster_done`` cycle for any clusterer latency up to 60. The block RAM
count of the image does not change (176 of 208).

Fifth review
------------

The fifth review covered the timing unit after four faults of the event phase
were mended: the acquisition keeps measuring while the phase is acquired and
takes the phase again when the arrival moves, the event number counts slots
on bx_clk from the acquisition, ``tx_enable`` waits for the fourth tx strobe,
and a missing edge at the bunch clock pin counts as a loss. The review worked
the cases through the edited specification and the RTL, with a bench of the
timing unit alone and runs of the system testbench. F1 to F4 were fixed before
the change was committed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - major
     - Layer completions spread over adjacent rx_sclk cycles (5 layers in
       cycle 40, 2 in 41, 7 in 43, or 7 and 7 in two cycles with 5 ns of
       drift). When one link relocks, the majority of the smaller group is
       an earlier pulse, two measurements find the arrival two cycles early,
       and the phase was taken again with a fresh distance: L one crossing
       lower and about 6 us of idle slots, again when the link returned.
     - A measurement counts only when the group before the arrival is at
       least as large as that of the acquisition, and the phase holds while
       the distance to the next event edge lies within ``h - 2`` to
       ``h + 2`` (specification, Acquisition, step 4).
     - ``make timing-unit``, spread and relock runs
   * - F2
     - major
     - A layer falsely locked 58 ns early stays alone while the other 13
       relock. The single-layer groups moved the phase to it, and frames
       went out three crossings early carrying only its false payload.
     - A group of one is smaller than the acquisition's and is ignored (F1).
     - ``make timing-unit``, lone false layer run
   * - F3
     - minor
     - With ``LINK_START`` 0 or 1 (the unit's default) the link strobe of a
       slot comes before its marker is seen, so ``event_number`` carried the
       count of the slot before, and the first two slots both read 0. The
       image uses 7.
     - For ``LINK_START`` below 2 the strobe takes the count of the slot
       before plus one.
     - ``make timing-unit``, event number for ``LINK_START`` 0, 1, 2, 7, 35
   * - F4
     - minor
     - The text said that the first frame after an acquisition is that of
       the first event whose layers came wholly after the shift. Four such
       events are idled first.
     - Text corrected (specification, Core event start).
     - review of the text
   * - F5
     - major
     - During a calibration with false markers on most layers the phase
       follows the false frames, and until those layers relock the frames
       carry their false payloads, unflagged, two or three crossings early,
       while the register reads the design figure. This holds before the
       change as well.
     - Not fixed in the design. The specification (Acquisition) says that
       frames sent during such a calibration are not valid events; the
       phase is taken again once the false layers relock.
     - ``make tb-system-calibration``

The fifth review found sound the drift of the rx phase by 8 ns either way
with every layer in one cycle, the return to the true frames after a
calibration with false frames 260 and 202 bits after the true markers (the
final edge and distance equal those of a first acquisition on the true
frames), the four-strobe wait and the cost of a tx reset (3 to 6 slots), the
slot count transfer (taken 41.7 or 50 ns after the event edge), the latency
register (117 for every distance from 3 to 5), and the gap monitor at a duty
cycle of 36% and 64% with 0.5 ns of edge jitter. It noted that the monitor
would see false gaps if eth_clk ran above 187.5 MHz, so it is now held in
reset with the eth domain while PLL C is unlocked.

Sixth review
------------

The sixth review covered two changes: the eye search, which now takes an end
of a run as an edge of the eye only where the probe crosses a bit edge, and
the event phase, which now counts only the pulses of good events and follows
a move with fewer layers than at the acquisition. It ran in two passes on a
bench of the timing unit alone, the receiver testbench with traced searches
and sweeps of link seeds, start times and random preambles. G1 to G5 came from
the first pass, G6 to G9 from the second, and all were fixed before the change
was committed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - major
     - A point inside a transition that finds the probe at ``o+1`` by
       chance, then a bad point, then good points. A run joined over the bad
       point took the chance point as its edge, and the tap came 0.32 to
       0.36 ns from the middle of the eye. One-edge runs placed 32 taps
       inside were 0.29 to 0.32 ns off when the edge point was a chance one.
     - An edge point with a bad point right inside it is replaced by the
       good point beyond. A run with one edge is placed 36 taps inside it.
       A lost probe found again at ``o`` no longer joins runs.
     - ``make tb-rx``, ``runs/rx-ooc.md`` sweep
   * - G2
     - major
     - Frames that begin at point 13, a crossing at 14: the run of points 14
       and 15 had a lower edge and won, and its tap of 148 was cut to 124,
       0.77 ns from the middle.
     - A run whose only edge puts the tap beyond the range does not count.
     - ``runs/rx-ooc.md`` sweep
   * - G3
     - major
     - Layer completions spread over cycles 40, 41 and 43, every layer
       stopped and back one at a time. When any group larger than half of
       the confirmed one counted, a group of 8 found the arrival three cycles
       early twice, and the phase was taken again one crossing off.
     - The reach is four cycles (G6).
     - ``make timing-unit``
   * - G4
     - minor
     - The step check of tb-rx needs 0.287 ns to the middle and the bound of
       the specification is larger.
     - Left as is: the 600 ps step is kept, and a pair at the bound for two
       chance points in a row (0.41 ns) would fail it (README, Known issues).
     - ``make tb-rx``
   * - G5
     - minor
     - The receivers' port table still gave ``layer_frame_done`` for every
       completed event.
     - Table corrected.
     - review of the text
   * - G6
     - major
     - Spread completions as in G3 with a stop that leaves rx CLKDIVF on the
       other edge, or 1.5 ns of drift, and layers back one by one: partial
       groups found the arrival four cycles away, and the phase was taken
       again with L one crossing below the register.
     - The reach is four cycles, the candidate on either side of the event
       edge (specification, Acquisition, step 4).
     - ``make timing-unit``
   * - G7
     - major
     - Two layers falsely locked 7 cycles early and the others relocking at
       different times. Confirmations by groups of two false and two true
       layers lowered the confirmed group to 4, and a group of two false and
       one true layer then counted and moved the phase to the false frames.
     - A confirmation lowers the confirmed group only when every pulse of its
       group lies within four cycles of the arrival. Every measurement waits
       for its group to end.
     - ``make timing-unit``
   * - G8
     - major
     - Random bits before the frames that hold the marker in two frames and
       then one bit later made a one-point run with an edge, which counted
       and kept a junk tap.
     - A run of fewer than three good points does not count.
     - review of the RTL, ``make tb-rx`` with ``+preamble_markers``
   * - G9
     - minor
     - With the measurement waiting for its group, an acquisition that ended
       in the last two crossings before an event edge let the strobe of a
       link domain with ``LINK_START`` 0 carry the slot count.
     - The acquisition ends only with the count at 20 or less.
     - ``make timing-unit``, number scenario

The review found sound the search after a lost probe, which starts at its
offset and finds ``o`` or ``o+1`` before any other marker, the lock bounds
recomputed from the RTL (one eye search 15.4 us, late frames 52.2 us),
placements with both edges (worst 0.166 ns of 210), calibrations with one to
five correctly locked layers failed for good (90 bench runs), and stops of
90 to 150 ns at four rx offsets.

Seventh review
--------------

The seventh review covered the acquisition's rules for part of the layers:
the whole group, the size of the group that stored ``h``, the place of each
layer and the tight reach (specification, Acquisition). It ran in two passes
on a bench of the timing unit alone that drives each layer from a command
script and checks L against the latency register at every event edge. H1 to
H4 came from the first pass (1,433 runs in 18 sets), H5 to H12 from the
second (1,199 more runs in 11 sets, on the design with H1 to H4 fixed).
H7, H9, the bx reset part of H4 and two parts of H10 are limits of the
rules, listed in the specification (Acquisition) and the README's known
issues. On the committed design the 2,627 runs show problems only in those
cases, 97 runs in all.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - major
     - Layers 0 to 8 falsely locked 12 bits early, layers 7 and 8 then fail
       for good and the other seven relock at the true frames. Seven moved
       layers were not more than half of ``W``, which still counted the two
       dead ones, so the wide reach confirmed the false edge for about 270
       slots, L 116 against a register of 117.
     - Most layers moved is judged against the measurement's own group, and
       at least half of it is enough.
     - ``make timing-unit``
   * - H2
     - major
     - Every layer stops for 5 slots and they come back one at a time, four
       of them falsely locked 21 cycles late. The compact confirmations of
       the first two lowered the confirmed group to 11, and a group of four
       true and four false layers then counted twice and moved the phase to
       the false frames for 12 slots, L 124.
     - The confirmed group is lowered only to a compact group one layer
       smaller, or to any group after 256 slots without a shrink. A group
       that is not compact counts only when at least half of ``W`` have
       moved.
     - ``make timing-unit``
   * - H3
     - major
     - Layer 13 absent at the first acquisition, drift of the arrival by
       almost one cycle, a bx reset, then all 14 deliver. The larger group
       stored ``h`` afresh after the reset, and the edge moved by one
       crossing.
     - A larger group stores ``h`` afresh only against an edge placed since
       the last bx reset or loss of the bunch clock.
     - ``make timing-unit``
   * - H4
     - major
     - A bx reset, a loss of the bunch clock or an rx_reset up to six slots
       after falsely locked layers relocked at the true frames, before the
       acquisition had been taken again. The places were cleared, and the
       re-acquisition kept the false ``h`` for good, one crossing off.
     - The places are kept through ``rx_reset``. The bx reset and the loss
       of the bunch clock remain (README, Known issues).
     - ``make timing-unit`` for ``rx_reset``
   * - H5
     - major
     - Nine false layers 3 cycles off take the phase, rx_sclk stops for
       100 ns and every layer relocks at its true offset. The marker
       spacing read short, every place was cleared, no layer had moved, and
       the true arrival confirmed the false edge, L 118 against 117.
     - Only a spacing longer than 72 cycles clears the places. A shorter one
       comes from a stop of rx_sclk, which moves neither the marker nor the
       frames.
     - ``make timing-unit``
   * - H6
     - major
     - Ten layers at cycle ``c`` and four at ``c + 5``, the early ones
       failing for good in two steps. A completion in the cycle before a
       marker was written after the places were cleared, so the four read as
       moved, the acquisition ended and L went from 117 to 119.
     - The places are cleared in both cycles after the marker.
     - ``make timing-unit``
   * - H7
     - major
     - Eight layers at ``c`` and six at ``c + 5``. The eight fail, a bx reset
       comes, the six take the edge after 256 slots, then the eight return.
       Their group is not compact and no layer has moved, so nothing counts,
       L 115 against 117.
     - Left as a limit. Counting such groups let false layers that return
       beside true ones move the phase (H2).
     - specification, Acquisition
   * - H8
     - major
     - Nine false layers and five true, seven layers failing at once, the
       false ones left relocking 10 slots later. The confirmed group was
       lowered only by a confirmation, none came, and L stayed 114.
     - Any measurement lowers the confirmed group once the groups have not
       shrunk for 256 slots.
     - ``make timing-unit``
   * - H9
     - major
     - Nine false layers 3 cycles off and five true, five failing at once so
       that four false and five true are left, the four relocking. Four of
       nine have moved, so the wide reach keeps the false edge, L 116.
     - Left as a limit.
     - specification, Acquisition
   * - H10
     - major
     - A first acquisition while only some layers have locked. Others that
       lock two cycles earlier between its two measurements were seen in a
       measurement whose group before the arrival was still the old one, and
       ``h`` of the part was kept, L 116. Others one cycle off, or a bx reset
       before they lock, keep ``h`` as well.
     - The larger group is judged by the measurement's own group. The cases
       one cycle off and with a bx reset are limits.
     - ``make timing-unit``
   * - H11
     - major
     - Twelve layers fail for good and one of the two left relocks two to
       seven cycles later. One moved layer of two counted as most, and the
       edge followed it, L 118 and 119.
     - Exactly half counts as most only with three moved layers or more, and
       a group that is not compact counts only with two moved layers or
       more.
     - ``make timing-unit``
   * - H12
     - minor
     - An rx_reset one bx_clk cycle after a measurement is acknowledged
       clears the result that the bx_clk domain is reading, so ``h`` is
       stored from a count of zero and stored again at the next
       measurement. All 24 such runs ended with the right edge.
     - Left as is.
     - review of the RTL

The review found sound the partial groups around bx resets and losses of the
bunch clock with late parts one to four cycles behind (132 runs), layers
returning one at a time over the full skew of the links (48), spread layers
with one to seven failed for good (78), false majorities 2 to 21.5 cycles
away with none to five layers failed (560), drift up to 3.9 ns with a new rx
CLKDIVF phase while part of the layers are away (56), rx_reset and stops of
rx_sclk with spread and dead layers (84), and a layer that relocks elsewhere
while most are away (80).

Eighth review
-------------

The eighth review covered the rule for the first edge after a bx reset or a
loss of the bunch clock: the stored layers, the moved layers kept across the
clearing of the places, the completions left out while the markers are
absent and the places forgotten after a stored ``h`` (specification,
Acquisition). It ran on a bench of the timing unit alone, 1,414 runs in 8
sets on the design under review and 1,125 on the design before it, each
restart beside a control run without it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - major
     - Layers 9 to 13 take the phase alone, and layers 0 to 8 join two,
       four or five cycles later in the very event that the next
       measurement takes. Its arrival comes from the five, kept because
       several pulses came together, and it stores all 14 as the layers of
       ``h``. A bx reset or a loss of the bunch clock after it keeps ``h``
       for the 14, whose majority edge is that of the nine, L 118 against a
       register of 117. 108 of 108 such restarts failed.
     - The layers are stored only when the measurement's own majority edge
       lies within one cycle of its arrival, and none otherwise.
     - ``make timing-unit``
   * - I2
     - major
     - All 14 layers, rx_sclk drifted 3.9 ns and moved half a cycle, then
       stopped for 600 ns across a bx reset. The counted marker spacing was
       short, so the places were kept against a moved marker, every layer
       read as moved, and ``h`` was taken afresh, one crossing from the
       edge before. The design before the change passed.
     - The bx_clk domain toggles a level whenever the edge is lost, and the
       next marker in rx_sclk clears the places whatever spacing it counted.
       The review's drift set then showed a second form, an rx_sclk stop of
       100 ns in the slot that the reset ends with the layers completing
       right after it (8 of 168 runs). Keeping only moves seen by the last
       marker of regular spacing passed those runs but lost 18 restarts of
       the false relocks a slot after the return, which the image can meet,
       while the receivers never complete a frame right after a stop. That
       form is therefore left as a limit of the unit alone.
     - ``make timing-unit``
   * - I3
     - minor
     - A bx reset while false layers are away from their false frames, or
       while a re-acquisition still shifts the count as they relock, clears
       the places before they complete anywhere new, so their move is never
       seen and the false ``h`` places the edge for the true frames. The
       list of cases in the specification said only "after false layers
       have relocked".
     - The list item states the whole window. Left as a limit.
     - specification, Acquisition

The change took the edge afresh in 201 restarts of the false relocks that
failed on the design before it, with no restart failing that had passed
there, apart from I2. The review found the new clock crossings safe: the
stored layers and the store toggle change only at the bx_clk edge at which
the request rises and are taken at least 16 ns later, and the kept moved
layers are read only at the close of a group, long after the edge-placed
level has settled. It did not cover a stop of bx_clk itself, metastability
at the crossings, or L measured in time rather than from the edge against
its control run.
