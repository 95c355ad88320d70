The model and the testbenches exchange plain text files of lowercase hex
digits, one item per line, most significant bit first in each line. A case is
a folder under ``tests/cases/`` (or under ``build/`` for generated runs).

A line holds one number. An item whose width is not a multiple of four bits
therefore has leading zero bits in its first digit (a 138-bit 2D record takes
35 digits), and a reader refuses a line with a one in those bits. Bit strings
are written in the order they are sent, so the first bit sent is the most
significant bit of the first digit (frame bit 0, the first marker bit of a
pair frame, payload bit 559). A ``//`` comment may take a whole line or end
one, and readers skip it as ``$readmemh`` does. Every generated hex file
begins with such a comment that names its generator and options.

Case files
~~~~~~~~~~

========================== ======================================================
File                       Content
========================== ======================================================
``geometry/layer_LL.hex``  512 lines of 20 digits, the 80-bit geometry entry of each cell in address order, for layer LL (00 to 13)
``config.txt``             ``name value`` lines: ``events``, ``cone_radius``, ``seed_threshold``, ``geometry`` (folder), ``electron`` (file)
``electron.hex``           4,096 lines of one digit, bit 0 is the table entry
``pairs.hex``              28 lines per event, pair 0 first, each the 288-bit pair frame as 72 digits with its marker
``layers.hex``             14 lines per event, layer 0 first, each the 560-bit layer payload as 140 digits, as the receivers must deliver it (all zero for a layer with a link flag, whose cells the receivers pass on as read and the clusterer drops, so only the layers without a link flag are compared, and the whole payload for a layer that breaks the cell rules, which the receivers deliver with a clean verdict)
``frames.hex``             1 line per event, the 1,728-bit output frame as 432 digits, event number zero and CRC computed for that
``outpairs.hex``           6 lines per event, output pair 0 first, each the 288 bits that the pair sends for the frame, as 72 digits
========================== ======================================================

The ``geometry`` folder in ``config.txt`` is relative to the top of the
repository and ``electron`` to the case folder. Readers ignore names they do
not know. The model adds ``generator`` (its command line) and, in a
false-lock case, ``false_lock_layer``, ``false_lock_offset_even`` and
``false_lock_offset_odd``, the bit offsets (1 to 287 from the true marker) at
which the marker also appears on the layer's two pairs.

A frame checker masks the event number field, checks that it steps by one
from frame to frame, and checks the frame CRC that the image sent. The model
does this with ``calo_model check CASE FRAMES``, where FRAMES holds the
received frames in the format of ``frames.hex``. The command
``calo_model deserialize`` turns output pair streams in the format of
``outpairs.hex`` into frames.

Geometry tables
~~~~~~~~~~~~~~~

The tables are written by ``tools/geometry.py``. Row 0 is the innermost, and
odd rows are shifted by half a column towards larger azimuth. A row covers a
fixed step of r/z from 0.08 to 0.50, and its boundaries are cut in r on a
5 mm grid at the layer's own z (EM layers from 320 to 340 cm, hadronic layers
from 345 to 495 cm). The fields are the cell center quantized over the range:

* ``u = min(1023, floor(1024 x (r/z - 0.08) / 0.42))``
* ``v = min(1023, floor(1024 x phi / 60 degrees))``, with phi from the sector edge

A row is thus 64 units of u and differs by at most three units between
layers, and a column is 32 units of v. The inconsistent variant in
``tests/cases/geometry_bad/`` differs in one entry of layer 3, where cell 203
lists its direction 4 neighbor 170 also as direction 1. Cells 170 and 203 then
list each other as direction 1.

Intermediate files
~~~~~~~~~~~~~~~~~~

The model writes the results of each stage for the unit testbenches. Unused
lines are zero and every event has the same number of lines. Records and
headers are packed most significant field first in the order given.

================ ========= =====================================================================
File             Lines     Content per event
================ ========= =====================================================================
``clusters.hex`` 14 x 33   per layer, layer 0 first: a header of the 2D cluster count (6 bits) and the layer sum (13), then the 32 records by rank
``sorted.hex``   65        the sorter header, then the 64 records in sorted order
``links.hex``    64        per sorted record: present (1), linked (1), entry index (6), the entry's ``au`` and ``av`` after the record (10 each)
``table3d.hex``  65        a header of the entry count (7), unlinked sum (17) and unlinked count (7), then the 64 entries in the order opened
``words.hex``    72        the 24-bit frame words as finalize writes them, with the marker, CRC and event number zero
================ ========= =====================================================================

A 2D record is the 138-bit record of the internal interface and a 3D entry the
162-bit entry of the 3D table. The sorter header is 241 bits (61 digits): the
2D count (9), 2D overflow (1), the 14 layer sums (13 each, layer 0 first), the
42 link flags and the number of records written (7). The link flags are three
per layer, layer 0 first, each group being pair ``2l`` alignment, pair
``2l+1`` alignment and the payload flag, as in ``layer_flags``. The payload
flag here is the one of the frame, so it is also set for a layer that the
cell rules reject, whose ``clusters.hex`` header is zero. An unlinked record has
linked, entry and axis zero in ``links.hex``.

Model conventions
~~~~~~~~~~~~~~~~~

The model takes every receiver as locked at the true marker. An alignment
flag therefore comes only from a wrong marker in the event's own pair frame,
and the frames of a case are those of a run in which every layer is locked.
The events before lock, which the image flags, are for the testbench to skip.
A single broken marker or CRC leaves the layer locked, because the receiver
relocks only after three bad events in a row, so the model flags and empties
the layer for that event alone.
In the false-lock case every event is the same, so the testbench can replay
event 0 for as long as the lock takes and compare each locked frame with
frame 0.

Every generated layer is sent as the front end must send it (Cells). The
cells go into randomly chosen slots, filled in decoding order by falling key
``{E, address}``, and the other slots are empty with a random address. Two
options break the rule in one layer of one event before the CRC is computed,
so that only the cell rules catch it. ``--bad-order EVENT:LAYER`` swaps the
last two cells in decoding order, and ``--repeat-address EVENT:LAYER`` gives a
later cell the address of an earlier, more energetic one while the keys still
fall. ``--duplicates N`` copies the address of a cell into N empty slots per
event, which the address rule must ignore.

Seeds and parents are decided from the cell's own table entry. A neighbor
field that names the cell itself, or one cell in two directions, is used as it
stands, so a cell that names itself as neighbor 0 to 2 is never a seed by the
dominance rule and becomes a seed only through the fallback.

Standard cases
~~~~~~~~~~~~~~

``make model-cases`` writes the cases below into ``build/cases/`` and checks
each by decoding its ``pairs.hex`` again, with the second implementation and
by the number of layers that the cell rules reject (three in ``badcrc``, none
in the others). The small ones are also kept in
``tests/cases/model/``, and ``make model-test`` checks that the generator
still writes them unchanged.

============= ====== ====================================================================
Case          Events Content
============= ====== ====================================================================
``smoke``     20     ordinary events, each with one empty slot that carries the address of a cell
``full``      2,000  heavy events back to back (more than 64 2D and more than 16 3D clusters each), random electron table
``badcrc``    12     CRC of layer 0 in event 2, layer 13 in event 5, layers 7 and 8 in event 6 broken, marker of pair 21 in event 9, cell order broken in layer 4 of event 3 and layer 0 of event 11, an address repeated in layer 11 of event 4, and the same faults under the broken CRC of layer 7 in event 6 and the broken marker of layer 10 in event 9
``falselock`` 12     one event repeated, whose layer 5 carries the marker once more on each pair
``badtable``  12     inconsistent geometry, cells 170 and 203 of layer 3 at 200 in every event
``isolated``  4      32 isolated cells of 20 (rows 0, 2 .. 14, columns 0, 8, 16, 24, cell ``i`` in layer ``i mod 14``), then a shower of 19 at row 7 column 4 in all 14 layers, which needs 33 3D entries
============= ====== ====================================================================
