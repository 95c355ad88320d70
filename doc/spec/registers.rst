The register bus is 32-bit address and data in eth_clk. A request crosses into
the register slice of its clock domain with a toggle handshake. A request to a
domain in reset completes with an error at once and is never carried out
later. Requests are carried out in order. Until the Ethernet unit is built,
the testbench drives the bus master port inside the image.

Error events are counted in free-running 32-bit counters that only the board
reset clears. Settings are also kept through every domain reset. The host keeps its last reading and compares, so a repeated read or
a lost reply can never hide an error.

=========================== ====== =====================================================
Address                     Access Content
=========================== ====== =====================================================
``0x0000``                  RO     identifier ``0x43414C4F``
``0x0004``                  RW     run control, bit 0 configuration state (1 after reset), bits 14 to 8 hold a domain in reset (bx, rx, core, link, tx, mem, rgmii_rx)
``0x0008``                  RO     status, bit 0 table error, bit 1 bunch clock present, bit 2 event phase acquired, bit 3 input clock present, bits 6 to 4 PLL A, B and C locked, bit 7 table check in progress, bit 8 run active, bit 9 run refused, bits 22 to 16 domain in reset (order as in run control)
``0x000C``                  RO     latency L in crossings
``0x0010``                  RW     cone radius R, 11 bits
``0x0014``                  RW     seed threshold T, 13 bits
``0x0020``                  RO     bunch clock loss count
``0x0024``                  RO     input clock loss count
``0x0028``                  RO     count of requests completed with an error
``0x002C``                  RO     phase case, bits 3 to 0 as the timing unit reports them
``0x0100 + 4p``             RO     pair ``p`` status, bit 0 layer locked, bit 1 marker in place, bits 14 to 8 delay tap, bits 24 to 16 bit offset
``0x0200 + 4p``             RO     pair ``p`` alignment error count
``0x0300 + 4l``             RO     layer ``l`` CRC error count
``0x0380 + 4l``             RO     layer ``l`` relock count
``0x0010_0000 + A``         RW     geometry table, ``A = (layer << 13) + (cell << 4) + (word << 2)``
``0x0020_0000 + 4i``        RW     electron table entry ``i``, bit 0
``0x0040_0000`` and up      none   framer registers, none yet
``0x0080_0000`` and up      none   SDRAM window, not built yet
=========================== ====== =====================================================

A geometry entry is three words: word 0 holds neighbors 0 to 2 (bits 29 to 0
of the entry's bits 49 to 20), word 1 neighbors 3 to 5 (entry bits 79 to 50)
and word 2 holds u and v (entry bits 19 to 0). Tables are written only in the
configuration state. A table write outside it completes with an error, and so
does a write to a layer above 13 or a word above 2. The electron table reads
back in any state. A geometry table reads back in the configuration state
only, because the read borrows the port of the clusterer's pass for one
cycle: a read outside it, or of a layer above 13 or a word above 2,
completes with an error. A geometry read completes four core_clk cycles
after the slice hands it over.

Bits above a register's field (cone radius 31 to 11, seed threshold 31 to 13,
electron entry 31 to 1, geometry words 0 and 1 bits 31 to 30, word 2 bits 31
to 20) read as zero, and writes to them are ignored.

Run control and the table check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The image comes out of the board reset in the configuration state. The
geometry and electron tables are undefined until the host writes them, so the
host writes every entry of both before the first run, loads the settings and
then clears run control bit 0. Every clusterer then checks its geometry table
against the two rules of Layer geometry, which takes 3,587 core_clk cycles
(35.9 us), and status bit 7 is set meanwhile. When all 14 tables pass, the
run starts (status bit 8). When one fails, the run is refused: status bits 0
(table error) and 9 (run refused) are set and the outputs stay idle. Setting
bit 0 during the check stops it without a result (bit 7 clears), and clearing
it again starts a full check.

Run control is written only by the host, and a refusal leaves bit 0 clear. To
load corrected tables the host sets bit 0, which clears the refusal, writes
the tables and clears bit 0 again. The table error stays set until the next
check starts. Because the hardware never changes bit 0, a write by value that
only sets or clears a domain reset bit keeps the state as it is, and starts
no check.

The trigger path keeps its schedule in every state, but the output pairs idle
(zeros, clock low) in the configuration state, during the check, after a
refused run, and for the first slots of a run, as they do while ``tx_enable``
is low. Setting bit 0 during a run idles the outputs within 100 ns, and the
frame on the wire is cut short.

While the check runs, the clusterers give their geometry read ports to it,
so an event whose cells arrive during the check is clustered wrongly even if
the check passes. The outputs are turned on with the fifth core strobe after
the check ends, which makes the first frame sent that of the first event
whose cells all came after the check:

* The check ends in core slot ``j``, after that slot's strobe and before the
  next one. The cells of the event with its verdict
  in slot ``j + 1`` may have come before that, and those of the event with
  its verdict in slot ``j + 2`` come after the verdict of slot ``j + 1``, so
  the event of slot ``j + 2`` is the first good one.
* Its frame is decided 2,175 ns after the event edge of its slot (Trigger path
  schedule), and that of the event before it at 1,575 ns.
* The fifth strobe after the check begins at 1,845 to 1,850 ns after the event
  edge of slot ``j + 2``. The output enable is a core_clk register set at the
  end of that strobe cycle and reaches tx_sclk through two flip-flops, so it
  is seen in tx_sclk between 1,860 and 1,885 ns. That is 285 ns after the
  decision of slot ``j + 1`` and 290 ns before that of slot ``j + 2``.

Bit 0 of that frame leaves 2,233 ns after the event edge of slot ``j + 2``,
so the first frame leaves 2.8 to 3.4 us after the check ends.

The check result is kept through every domain reset, so a run goes on after
a core or link reset with the tables it has. A core reset during the check
stops the clusterers' check units, so the check starts again from the
beginning in the second core_clk cycle after the release, with status bit 7
set throughout.

The configuration state reaches core_clk and link_clk through two flip-flops
each, the output enable goes from core_clk to tx_sclk the same way, and the
table error, check, run and refusal levels return to eth_clk with the other
status levels. The core_clk copy of the configuration state starts set, as
run control does, so when the host clears bit 0 before core_clk has first
run, the check starts at the first release of the core reset.

The cone radius and the seed threshold can be written in any state. An event
that is being linked when one of them changes may be linked with both values,
so the host changes them in the configuration state when the output must
match the model.

Register slice protocol
~~~~~~~~~~~~~~~~~~~~~~~

A slice has a near half in eth_clk and a far half in the domain's clock. The
near half holds the address and data stable and toggles its request bit. The
far half carries out the request when its synchronized copy of the request
bit differs from its own acknowledge bit, then copies the request bit into the
acknowledge bit. The near half completes the request when the synchronized
acknowledge equals its request bit.

Each half takes both domains' resets. The rules below make the handshake
safe against a reset of either side at any moment. The Murphi model
``formal/register_slice.m`` (run by ``make model``) checks them with up to
four requests and three resets on each side, and found the last four rules as
counterexamples to simpler versions.

* The far half is down while its own reset or the synchronized eth reset is
  asserted, and carries out nothing while down. The near half sees a
  synchronized copy of that state.
* A request issued while the far half is seen down completes with an error at
  once and is never sent.
* A request outstanding when the near half sees the far half go down
  completes with an error in that cycle. It may have been carried out before
  the reset, and is never carried out after it.
* A request caught by an eth reset can still run until the far half sees that
  reset, and never after. Its reply is lost with the reset.
* At release the far half loads its acknowledge bit from the synchronized
  request bit. A reset is held until both synchronizers have settled, which
  takes at least three cycles of the slower clock after the other side has
  seen it.
* Neither the request bit nor the acknowledge bit is cleared by a reset. A
  cleared request bit reaches the far side as a new request before the reset
  does (a replayed write), and a cleared acknowledge bit acknowledges the next
  request before it runs.
* After a release the near half issues a new request only when the
  synchronized acknowledge equals its request bit, because a far reset can
  leave a stale acknowledge in the synchronizer.

The model leaves out the address and data, which the near half holds stable
while a request is outstanding, and the length of a reset. It lets each
synchronizer deliver at any later step, and stands for the minimum reset
length by releasing a side only once both synchronizers have settled. The
RTL meets that with an eight-cycle hold of the far half's down state, a
timing argument given in the clock section and not covered by the model.

An error reply therefore means that the request did not take effect after the
reset. Reads have no side effects and writes are idempotent, so the host can
repeat any failed request.
