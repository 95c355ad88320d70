Each clock domain has one reset, asserted asynchronously and released on the
third rising edge of its clock after the last source has gone away. The
sources are the board reset, the lock of the PLLs that make the clock, the
clock monitors and the domain's bit in the run control register. A domain
whose clock has stopped stays in reset until the clock runs again.

Settings loaded by the host (run control, cone radius, seed threshold) and
every error counter are cleared by the board reset only. No domain reset
touches them, so the host never has to load them again after a clock loss.
The board reset sets R and T to 0 and keeps the geometry and electron tables.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 28

   * - Domain
     - Typical cause
     - Traffic
     - Registers
   * - bx
     - bunch clock lost, PLL A unlocked
     - The event phase stops. The timing unit idles the outputs and takes the event phase again from the links after the release.
     - Latency and phase case answer with an error. The held phase distance is kept.
   * - rx
     - rx_sclk stopped (front end off)
     - Every layer loses lock and is emptied, with its flags set in the output frame, until it has relocked after the release. An event that the reset cuts before its verdict is never delivered. A core reset alone leaves every layer locked.
     - Pair status and counters answer with an error. The counters keep their values.
   * - core
     - PLL B unlocked
     - Every event in the clusterers, the sorter and the linkers is lost, and so are the events sorted in the eleven slots after the release, while the clusterers clear their cell maps. Their slots idle. A table check in progress starts again at the release.
     - Geometry tables answer with an error.
   * - link
     - PLL B unlocked
     - The frame on the wire is cut. Every event in the linkers and finalize is lost, and so are the events that start in the first four link slots after the release. Their slots idle.
     - Cone radius, seed threshold and the electron table answer with an error. The values are kept.
   * - tx
     - PLL A unlocked
     - The framer sends zeros and holds the output clock low.
     - Framer registers answer with an error.
   * - eth
     - PLL C unlocked
     - The trigger path goes on. A register request in flight is lost with the bus master.
     - Kept. Requests in flight are lost and never carried out later.
   * - mem
     - run control
     - Refresh stops, so SDRAM contents are lost after 64 ms. Spy capture and playback stop.
     - The SDRAM window answers with an error.
   * - rgmii_rx
     - PHY in reset
     - Received packets are dropped.
     - Not affected.

A slot whose event was lost to a reset idles for the whole slot, as when no
frame is available, and never carries a frame with a valid marker and CRC
whose content differs from the model's. The rules that make it so are under
Lost events and under the framer's Resets, both in the latency section.

The bunch clock loss and a PLL A unlock reset the bx, core, link and tx
domains together. A PLL B unlock resets core and link. Only the run control
bits reset a single domain of the bunch family alone, and the testbench uses
them to test each reset by itself.

Register slices
---------------

Every register access to a domain other than eth_clk goes through that
domain's register slice. The slice follows these rules.

* A request to a domain in reset completes at once with an error, that is
  with ``reg_done`` and ``reg_error`` in the third cycle after ``reg_valid``,
  two cycles after an eth_clk register would answer. It is never carried out
  later.
* A request outstanding when the far domain enters reset completes with an
  error, and is never carried out after the reset.
* It may have been carried out just before the reset, so an error reply to a
  write means that the write may or may not have taken effect. Every register
  is written by value, so the host can repeat the write.
* A request outstanding when the eth domain enters reset is lost with the bus
  master and is not counted in ``0x0028``, even when its reply arrives in the
  cycle in which the eth reset begins.
* A request issued in the first cycles after the far domain leaves reset,
  while the near half still sees the far half down (its eight-cycle hold and
  the synchronizer, under 1 us at the slowest far clock), completes with an
  error at once like a request to a domain in reset, and is never carried
  out. The first request after the near
  half has seen the far half come up is carried out normally, so a host that
  repeats a failed request gets the normal reply.

Inside the slice, the far half goes down on either domain's reset and stays
down for at least eight far clock cycles. While it is down, its acknowledge
follows the synchronized request toggle, so a request caught by the reset is
absorbed and the first new request after the release is the only one that
runs. The request toggle of the near half keeps its value through an eth
reset, because a cleared toggle could reach the far half as a request before
the reset does.

No port accepts a transfer while the logic behind it is in reset. A register
slice answers with an error instead of forwarding the access. Units with
ports between domains (the receivers' event buffers, the framer's frame
buffer, the spy and playback staging) state their own rule in their sections.
