Sector backend specification
============================

The image receives one endcap sector event every 24 bunch crossings (600 ns)
on 14 layer links, finds 2D clusters in each layer, sorts them by energy,
links them into 3D clusters along projective cones and sends the 16 most
energetic 3D clusters with the sector sums on six output pairs. Every stage
runs on a fixed schedule taken from the bunch clock, so the latency is a
constant number of crossings and no stage ever waits on data.

This document fixes every format, rule and number that the RTL, the bit-exact
model and the testbenches share. Numbers are given once. Where the design
differs from the architecture plan, the reason is given where the rule is.

Event rate and sizes
--------------------

One event lasts 24 crossings of 25 ns. Its cycle counts follow from the clock
ratios.

========== ======= ================ =========================
Clock      MHz     Cycles per event Use
========== ======= ================ =========================
bx_clk     40      24               event phase, timing unit
rx_sclk    120     72               link receivers
tx_sclk    120     72               output framer
core_clk   100     60               clusterers, sorter
link_clk   60      36               linkers, finalize
========== ======= ================ =========================

The main sizes follow from the link format.

* A pair carries 24 x 12 = 288 bits per event, which is 72 words of 4 bits
  on rx_sclk.
* A layer has two pairs, so 576 bits, of which 16 carry markers and 560 carry
  the layer payload (32 x 17 cell bits and a 16-bit CRC).
* At most 14 x 32 = 448 cells, hence 448 2D clusters, exist per event. The
  sorter keeps 64 and the linker therefore needs 64 3D entries to lose no 2D
  cluster (the case of 32 isolated seeds followed by a 14-layer shower needs
  46 entries).
* The output frame is 72 words of 24 bits on tx_sclk, 1,728 bits.

Layers 0 to 7 are electromagnetic (EM) and layers 8 to 13 hadronic. Layer
``l`` uses input pairs ``2l`` and ``2l+1``.

Input link format
-----------------

Pair frame
~~~~~~~~~~

Each input pair sends one 288-bit frame per event, back to back, most
significant bit first. The frame is the 8-bit marker ``0xE4`` followed by 280
payload bits. The marker repeats every 288 bits and marks both the word and the
event boundary.

Layer payload
~~~~~~~~~~~~~

The 560-bit layer payload is cut in two halves. Bits 559 to 280 go out on pair
``2l`` and bits 279 to 0 on pair ``2l+1``, each half most significant bit
first right after its marker.

============ ======= ==========================================
Payload bits Width   Content
============ ======= ==========================================
559 to 16    544     32 cell slots, slot 0 first
15 to 0      16      CRC-16 over payload bits 559 to 16
============ ======= ==========================================

A slot is 17 bits: a 9-bit cell address followed by an 8-bit energy. Slot
``s`` occupies payload bits ``559-17s`` down to ``543-17s``.

The CRC is CRC-16/CCITT-FALSE: polynomial ``0x1021``, initial value
``0xFFFF``, no reflection, no final XOR, computed over the 544 cell bits in
transmission order. An all-zero payload therefore fails the check, so a stuck
front end is seen as an error.

Cells
~~~~~

A slot with zero energy is empty and its address is ignored. The front end
sends each layer's non-empty cells in descending order of energy, ties by
descending address, in the order in which the receivers decode the slots:
slot 0, then slot ``k`` and slot ``16+k`` for ``k`` from 1 to 15, and slot 16
last (Link receivers, Core side). For example, a layer with four cells puts
the highest in slot 0, then slots 1, 17 and 2. Empty slots may appear
anywhere, and a layer may carry fewer than 32 cells.

Taken in decoding order, every non-empty slot must have a lower key
``{E, address}`` than the non-empty slot before it, and no address may
appear in two non-empty slots. The address of an empty slot is never
compared. A layer event that the receivers pass without a flag and that
breaks either rule is rejected. It is emptied like a layer whose CRC failed
and its payload flag is set, so a front end that sends cells out of order or
twice is seen at once and never gives a cluster that the rules below would
not. A layer that the receivers flag keeps exactly their flags. The rules cost the clusterer one
comparator and one lookup per cell, where putting the cells in order on
arrival cost an array of 32 comparators in each of the 14 layers
(Device budget).

The cells of an accepted layer event are the layer's cells for the event.
The layer energy sum is the sum of their energies (13 bits, at most 8,160).

Layer geometry
--------------

Each layer has a 512-entry geometry table, one entry per cell address. It is
loaded through the register bus while run control holds the trigger path in
its configuration state.

=========== ====== =================================================
Entry bits  Width  Content
=========== ====== =================================================
79 to 20    60     neighbor ``d`` in bits ``10d+29`` to ``10d+20``
19 to 10    10     u, projective radius r/z, unsigned
9 to 0      10     v, azimuth in the sector, unsigned
=========== ====== =================================================

A neighbor field is a present bit (bit 9) and a 9-bit address. A cell at the
edge of the sector or of the layer has its missing neighbors with the present
bit clear. Directions 0 to 5 go around the cell, and direction ``d+3`` (modulo
6) is opposite ``d``.

A consistent table obeys two rules, which the hardware checks when run control
leaves the configuration state.

* Symmetry: if cell ``b`` is neighbor ``d`` of cell ``a``, then ``a`` is
  neighbor ``(d+3) mod 6`` of ``b``.
* Tie order: neighbors in directions 0, 1 and 2 have a higher address than the
  cell itself.

A table that breaks either rule refuses the run and raises the table flag.
The clustering result is still defined for any table, as given below.

The project's sector geometry is a hexagonal grid of 16 rows in r/z by 32
columns in azimuth per layer, with cell address ``32 x row + column``.
Direction 0 is the next column, 1 and 2 are the two cells of the next row
(towards larger and smaller azimuth), and 3 to 5 are their opposites. The
tables are written by ``tools/geometry.py`` into ``tests/cases/geometry/``.

Clustering
----------

Each layer is clustered on its own. We say that cell ``n`` dominates its
neighbor ``c`` when ``E(n) > E(c)``, or when ``E(n) = E(c)`` and ``n`` is
neighbor 0, 1 or 2 of ``c``. Absent neighbors and cells without a hit have
zero energy and never dominate.

Seeds
~~~~~

A cell is a seed when no neighbor dominates it. That is, the cell's energy is
strictly greater than that of its neighbors 0 to 2 and greater than or equal to
that of its neighbors 3 to 5. Of two equal neighbors exactly one can be a seed.

Assignment
~~~~~~~~~~

Cells are processed in descending energy, ties by descending address. A seed
opens a new 2D cluster. Every other cell has a parent, its dominating neighbor
of highest energy, ties going to the lowest direction number. The cell joins
the 2D cluster of its parent.

With a consistent table the parent is always processed first, because it is
higher in the processing order. With an inconsistent table the parent may not
have a cluster yet when the cell is processed. Such a cell becomes a seed and
opens its own 2D cluster. Every cell therefore joins exactly one 2D cluster.

Moments
~~~~~~~

Each 2D cluster accumulates, over its cells with the cell's u and v from the
geometry table, the sums below. All are exact unsigned integers.

========= ===================== ===== ===========================
Sum       Definition            Bits  Maximum
========= ===================== ===== ===========================
E         sum of E              13    32 x 255
SU        sum of E x u          23    8,160 x 1,023
SV        sum of E x v          23    8,160 x 1,023
SUU       sum of E x u x u      33    8,160 x 1,023 x 1,023
SVV       sum of E x v x v      33    8,160 x 1,023 x 1,023
========= ===================== ===== ===========================

The record also carries its layer and the address of its seed. The position
of a 2D cluster is ``pu = DIV(SU, E, 1023)`` and ``pv = DIV(SV, E, 1023)``,
with DIV defined below under arithmetic.

Ranking
~~~~~~~

A layer ranks its 2D clusters by descending E, ties by descending seed
address. Rank 0 is the most energetic. A layer has at most 32 2D clusters.

Sorter
------

The sorter orders all 2D clusters of the event by descending E, ties by
ascending layer, then ascending rank, and keeps the first 64. The count of 2D
clusters before truncation (9 bits, at most 448) and an overflow flag (count
above 64) go to the output frame.

Cone linker
-----------

The linker takes the sorted 2D clusters one by one and builds up to 64 3D
clusters. A 3D cluster ``j`` has an axis ``(au, av)`` of two 10-bit values,
an energy ``S`` (17 bits) and the sums SU, SV, SUU and SVV of its 2D clusters
with the EM energy ``EEM``, the sum of E over its 2D clusters in layers 0 to 7.
Entries are numbered in the order in which they are opened.

For each 2D cluster with position ``(pu, pv)`` and energy E:

1. The distance to every open entry is ``|pu - au| + |pv - av|``. An entry is
   in the cone when the distance is at most the cone radius R (register,
   11 bits).
2. If any entry is in the cone, the 2D cluster joins the nearest one, ties
   going to the lowest index (the older entry).
3. Otherwise, if E is at least the seed threshold T (register, 13 bits, zero
   allowed), it opens a new entry with axis ``(pu, pv)``, ``S = E`` and its own
   sums.
4. Otherwise it stays unlinked. Its E is added to the unlinked sum (17 bits)
   and the unlinked count (7 bits) is incremented.

A join adds E to S and the record's sums to the entry's sums, and moves the
axis toward the 2D cluster by a power-of-two weight:

* ``k = bitlen(S) - bitlen(E) + 1``, limited to the range 1 to 7, where S is
  the entry's energy before the join and ``bitlen(x)`` is the position of the
  highest set bit counted from 1.
* ``au' = au + ((pu - au) >> k)`` and ``av' = av + ((pv - av) >> k)``, where
  ``>>`` is an arithmetic shift of the 11-bit two's-complement difference, so
  it rounds towards minus infinity.

The weight ``2^-k`` approximates ``E / (S + E)`` without a division in the
loop. The energy-weighted position of the 3D cluster is computed later from
its sums, so the approximation affects only which 2D clusters are linked.

Because 2D clusters arrive in descending energy, S is usually at least E and k
is usually 1 or more. The axis stays between its old value and the 2D
position, so it never leaves 0 to 1,023.

Finalize
--------

Finalize selects the 16 most energetic 3D clusters, by descending S with ties
to the lower index, and forms one 64-bit cluster word for each, highest first.
Unused words are zero. An overflow flag is set when more than 16 3D clusters
exist.

============ ====== ==============================================
Word bits    Width  Field
============ ====== ==============================================
63 to 47     17     energy ``S``
46 to 37     10     ``u = DIV(SU, S, 1023)``
36 to 27     10     ``v = DIV(SV, S, 1023)``
26 to 19     8      width_u
18 to 11     8      width_v
10 to 3      8      ``em = DIV(EEM x 256, S, 255)``
2            1      electron bit
1 to 0       2      zero
============ ====== ==============================================

The widths come from the second moments, with the numerator of the variance
formed exactly before the one division:

* ``nu = SUU x S - SU x SU``, exact (54 bits). It is never negative for
  sums of real cells, and a negative value counts as zero
* ``var_u = DIV(nu, S x S, 2^20 - 1)``
* ``width_u = min(255, var_u >> 4)``

and the same for v. Dividing first and subtracting after would lose the
variance: DIV keeps ten bits of S above 1,023, so ``SUU / S`` and ``u x u``
are each off by up to about 2,000 for a cluster near u = 1,000, while the
variance of a narrow cluster is a few hundred. Here DIV's error of 2^-9 is
relative to the variance itself. The electron bit is entry
``{em[7:4], width_u[7:4], width_v[7:4]}`` of the 4,096-entry electron table,
which is loaded through the register bus in the configuration state.

Division
--------

All divisions use one reciprocal rule, so the RTL needs one 512-entry table
and a multiplier per quotient. For ``den`` at least 1:

* ``e = bitlen(den)``
* ``m = floor(den x 2^10 / 2^e)``, which lies in 512 to 1,023
* ``R = floor((2^27 - 1) / m)``, an 18-bit table entry at index ``m - 512``
* ``DIV(num, den, qmax) = min(qmax, (num x R + 2^(16+e)) >> (17+e))``

The product is exact (up to 72 bits for the variance, whose den ``S x S``
has up to 34 bits). For den below 1,024 the rule uses the whole of den.
Above that, m keeps the top ten bits of den, so the relative error is below
2^-9 and a position is off by at most two units of the 1,023 range. A cell is
32 units wide in v and 64 in u.

Output frame
------------

Finalize fills a 1,728-bit frame per event. Bit 0 is sent first. A field is
sent most significant bit first.

============= ===== ==================================================
Frame bits    Width Field
============= ===== ==================================================
0 to 1023     1024  cluster words 0 to 15
1024 to 1205  182   layer energy sums, 13 bits each, layer 0 first
1206 to 1221  16    EM sum, layers 0 to 7
1222 to 1237  16    hadronic sum, layers 8 to 13
1238 to 1254  17    total sum
1255 to 1271  17    unlinked sum
1272 to 1280  9     2D cluster count before truncation
1281 to 1287  7     3D cluster count
1288 to 1294  7     unlinked count
1295          1     2D overflow, more than 64 2D clusters
1296          1     3D overflow, more than 16 3D clusters
1297 to 1324  28    alignment flag per pair, pair 0 first
1325 to 1338  14    payload flag per layer, layer 0 first
1339 to 1362  24    event number
1363 to 1695  333   zero
1696 to 1711  16    frame marker ``0xC5A3``
1712 to 1727  16    frame CRC, CRC-16/CCITT-FALSE over bits 0 to 1711
============= ===== ==================================================

A pair's alignment flag is set for an event when its layer was not locked or
its marker was missing at the locked offset. A layer's payload flag is set
when both markers were in place and the CRC failed, or when the layer had no
receiver flag and its cells broke the order or address rule (Cells). A layer with any of
its three flags set is emptied for the event: its cells are dropped before
clustering and its energy sum is zero.

The event number counts event slots from the acquisition of the event phase,
modulo 2^24. It comes from the timing unit, so the model takes the first
frame's number from the image and checks that it steps by one.

Output serialization
~~~~~~~~~~~~~~~~~~~~

The frame is sent as 72 words of 24 bits, one per tx_sclk cycle, word 0
first. Within word ``w``, output pair ``p`` carries frame bits ``24w + 4p``
to ``24w + 4p + 3`` in that order, through one ODDRX2F per pair. Each pair
therefore carries 288 bits per event at 480 Mb/s. The forwarded output clock
is the pattern ``1010`` on a seventh ODDRX2F, a 240 MHz clock edge-aligned
with the data. While the bunch clock is lost, or before the event phase is
acquired, the data pairs send zeros and the forwarded clock is held low.

The output idles in the same way for whole slots in the configuration
state, during the table check, after a refused run, until the first event
clustered after the check, and in the slots of events lost to a core or link
reset (Latency, Lost events). A link reset or entering the configuration
state cuts the frame on the wire, and a cut frame carries no marker and no
CRC. A frame with a valid marker and CRC therefore always holds the model's
content for its event.

Device budget
-------------

.. include:: spec/budget.rst

Link receivers
--------------

.. include:: spec/receiver.rst

Latency
-------

.. include:: spec/latency.rst

Clocks and crossings
--------------------

.. include:: spec/clocks.rst

Resets
------

.. include:: spec/resets.rst

Register bus
------------

.. include:: spec/registers.rst

Internal interfaces
-------------------

.. include:: spec/internal.rst

Model and testbench files
-------------------------

.. include:: spec/files.rst
