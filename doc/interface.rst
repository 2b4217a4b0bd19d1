saluda-sme interface
====================

``saluda_sme`` takes shots from the detector front end on a 128-bit stream at the west edge. It sends each
shot's spectrum on a 32-bit stream and its records on a 64-bit stream at the east edge. An AHB-Lite slave at
the south edge gives software access to the calibration memory, the running average and the control and status
registers. The three streams run on ``clk`` and the AHB-Lite slave on ``fab_clk``. The two clocks are
asynchronous to each other.

The top has one parameter, ``SPIKE_DEPTH`` (12 to 64, 33 from release 3.0), the depth of the spike table.
Its value is set at synthesis, and it bounds the length of a shot's records. From release 3.1 the register
``CONFIG`` gives it to software (``TABLE_DEPTH``).

This document describes release 3.2, which mends two faults of release 3.1 in a new layout on the same outline
and pins (see Changes from release 3.1). Release 3.0 answers ERROR at 0x28.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 10 6 54

   * - port
     - direction
     - width
     - clock
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 108 MHz (9.259 ns)
   * - ``fab_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 50 MHz (20 ns)
   * - ``rst_n``
     - in
     - 1
     - released on ``clk``
     - south
     - core reset, active low, asserted asynchronously
   * - ``fab_rst_n``
     - in
     - 1
     - released on ``fab_clk``
     - south
     - fabric reset, active low, asserted asynchronously, released on a ``fab_clk`` edge within the AHB budget
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - ingress beat valid
   * - ``in_first``
     - in
     - 1
     - ``clk``
     - west
     - the beat is a header
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - west
     - header or column beat
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - the engine takes a beat on this edge (from a flop)
   * - ``spec_valid``
     - out
     - 1
     - ``clk``
     - east
     - spectrum beat valid
   * - ``spec_last``
     - out
     - 1
     - ``clk``
     - east
     - the beat is bin 1023
   * - ``spec_data``
     - out
     - 32
     - ``clk``
     - east
     - one bin, signed
   * - ``spec_ready``
     - in
     - 1
     - ``clk``
     - east
     - the framer takes a spectrum beat
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - east
     - record word valid
   * - ``rec_last``
     - out
     - 1
     - ``clk``
     - east
     - final word of a shot's records
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - east
     - one record word
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - east
     - the framer takes a record word
   * - ``ahb_hsel``
     - in
     - 1
     - ``fab_clk``
     - south
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``fab_clk``
     - south
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - south
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fab_clk``
     - south
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``fab_clk``
     - south
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fab_clk``
     - south
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fab_clk``
     - south
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fab_clk``
     - south
     - this slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ``fab_clk``
     - south
     - ERROR when high
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - south
     - read data
   * - ``scan_en``
     - in
     - 1
     - static in func
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static in func
     - south
     - scan mode, bypasses the core reset synchronizer
   * - ``scan_in``
     - in
     - 9
     - ``clk`` [7:0], ``fab_clk`` [8]
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk`` [7:0], ``fab_clk`` [8]
     - south
     - scan chain outputs

Streams
-------

The ingress, spectrum and record ports use the same valid/ready handshake on ``clk``:

- A beat transfers on a rising edge of ``clk`` at which valid and ready are both high.
- Once valid is high, the sender holds valid, the data and the last or first flag unchanged until the beat
  transfers. The engine keeps this rule on ``spec_*`` and ``rec_*``, and the front end must keep it on ``in_*``.
- Ready may rise or fall on any edge, with or without valid, and a receiver may hold it high while nothing is
  offered. ``in_ready`` comes from a flop and does not depend on ``in_valid``.
- Valid may be low between beats, and a stream is correct with any number of idle cycles between its beats.

Ingress beats
~~~~~~~~~~~~~

A shot is one header beat followed by 1,024 column beats.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - beat
     - ``in_first``
     - ``in_data``
   * - header
     - 1
     - shot ID in [31:0], normalization (unsigned Q1.15) in [47:32], [127:48] ignored
   * - column c (0 to 1023)
     - 0
     - row r (0 to 7) as an unsigned 16-bit sample in [16r+15:16r]

The header gives no spectrum beat. Column c is the c-th column beat after the header.

Spectrum beats
~~~~~~~~~~~~~~

Every shot gives exactly 1,024 spectrum beats in column order, one per bin, with ``spec_last`` high on bin 1023
and low on every other bin. ``spec_data`` is the bin ``y`` sign-extended to 32 bits, as given in the
saluda-sme specification, section "Column sum and normalization". A padded bin (see Framing) is 0.

Record words
~~~~~~~~~~~~

Each shot gives ``5 + 2*KEPT`` record words, where ``KEPT`` is at most ``SPIKE_DEPTH`` (33), so at most 71 words.
Software can size its record buffers from ``CONFIG`` (``5 + 2*TABLE_DEPTH`` words a shot).
``rec_last`` is high on the final word of the shot and low on every other word. The word layout and the flags are
given in the saluda-sme specification, section "Records". The records of a shot leave in word order after its post
pass. With shots back to back and a full table the first word leaves about 576 and the last about 744 clk cycles
after the next shot's header (about 868 at depth 64), while the spectrum of the next shot is being sent, so the
framer must not wait for records before it takes bins. ``rec_valid`` can be low between the words of one shot.

Timing
------

With both ready pins high, column c transferred at edge E0 gives its bin in the spectrum output register at
edge E0 + 11, and the bin transfers at edge E0 + 12. The latency from transfer to transfer is therefore
12 clk cycles, and every held edge (see Back-pressure) adds one cycle to it.

The front end may send one shot every 1,040 clk cycles, measured from header to header. This leaves
15 cycles between a shot's last column and the next header. The engine takes this rate without dropping
``in_ready`` as long as no back-pressure comes from the east ports. A front end that sends shots faster is held
off by ``in_ready`` at a header, and no beat is lost, but no rate above one shot per 1,040 cycles is specified.

``in_ready`` is low in these cases only:

- while the engine holds for back-pressure (see below)
- while the ingress pads a shot that was cut short (see Framing)
- while a header waits for a free projection page, which cannot happen at the rated shot rate
- during a core reset. It rises on the third rising ``clk`` edge after ``rst_n`` rises (the first in
  ``test_mode``).

Back-pressure
-------------

Either east port can stop the whole engine, which includes the other east port's pipeline and the ingress. A
stall is requested on every edge at which one of the following is true for a port:

- its output register holds a beat (valid high) and its ready pin is low
- its output register and both skid entries would be full after the edge.

A ready pin that is low while its port offers nothing causes no stall. For a stall requested at edge e (the
edge that samples the ready pin low):

- ``in_ready`` is low from edge e + 1, and a beat offered at edge e + 1 still transfers.
- The pipeline holds from edge e + 2. The engine holds one edge for each edge at which a stall is requested,
  and the ingress refuses beats on the held edges only.
- Each east port keeps up to three beats (the output register and two skid entries). A port keeps handing its
  queued beats over while the engine is held for the other port.
- No beat is lost or repeated on any port, and the spectrum and records are bit-exact whatever the pattern of
  ready.

A hold of any length does not hold the fabric bus. Fabric accesses complete during a hold, because the memories
serve them while the pipeline is held.

Framing
-------

The ingress frames a shot by ``in_first`` and its column count. The bins always leave in frames of exactly
1,024 with ``spec_last`` on the last, so a framer that counts bins by position stays aligned.

- A column beat that arrives while a header is expected is taken (``in_ready`` stays high), dropped, and counted
  in ``FRAMING`` bits [15:0]. It gives no spectrum beat.
- A header that arrives before column 1023 of the current shot ends that shot early. The ingress holds
  ``in_ready`` low while it emits the missing columns as padded bins of 0, and it then takes the new header.
  The cut shot still gives 1,024 bins with ``spec_last`` on bin 1023, its records carry ``TRUNCATED``, and
  ``FRAMING`` bits [31:16] count it. A header that follows another header with no column between them gives a
  shot of 1,024 padded bins.

A dropped beat and a cut shot are counted on the first ``clk`` edge after the beat's transfer at which the engine
is not held. A header taken on the edge after a header that cut a shot waits until the padding of the cut shot ends
and the new shot starts. It then cuts the new shot, which is counted on the first edge after that start at which
the engine is not held.

Padded bins take part in the fit, the post pass and the running average as bins of 0.

Fabric port
-----------

Transfers
~~~~~~~~~

The slave takes a transfer in the address phase when ``ahb_hsel`` and ``ahb_hready`` are high and
``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY get a zero-wait OKAY. The slave has no burst, protection or lock
inputs, so a burst is served as a sequence of single transfers. Transfers are aligned to their size, and bytes
use little-endian lanes of ``ahb_hwdata`` and ``ahb_hrdata``.

- Calibration writes can be byte, halfword or word. Only the bytes written are changed. A halfword at offset 0
  of a word writes the pedestal and one at offset 2 the gain.
- Register writes use the whole word on ``ahb_hwdata`` whatever ``ahb_hsize`` says, so software should write
  registers with word transfers.
- A read of any size returns the whole addressed word on ``ahb_hrdata``.

Wait states
~~~~~~~~~~~

A calibration write enters an eight-entry write FIFO and ends with OKAY once it has a free entry. The core
drains the FIFO into calibration cycles that the lanes do not use. Every other access (register reads and
writes, calibration and average reads) first waits until the FIFO is empty, then crosses into the core by a
request and acknowledge handshake, and ends when the core has served it. The waits seen on
``ahb_hreadyout`` are:

- the clock-domain crossing on every access that crosses into the core. With the memories free and the FIFO
  empty, a register access takes 5 to 9 wait states and a calibration read about 7. Each calibration write queued
  ahead of the access adds about 2.5 ``fab_clk`` cycles, so a read behind eight queued writes takes about 19.
- for calibration accesses while a shot is streaming at the full rate, up to about 1,040 clk cycles (about
  9.6 us) with the FIFO empty, because the lanes read the calibration memory in every cycle from the header to
  column 1023 and the port is free in the 16 cycles between shots.
- behind n queued calibration writes while shots stream at the full rate, until the FIFO is empty. Each write
  takes five clk cycles and starts only in a cycle without a lane read, so the 16 free cycles between two shots
  write three or four of them. A register access then waits up to about 1,040 * ceil(n/3) clk cycles (about
  3,100 cycles or 29 us behind a full FIFO of eight), and a calibration access up to one shot more, about
  1,040 * (ceil(n/3) + 1) cycles (about 4,200 cycles or 39 us).
- for average reads during a post pass, up to 512 clk cycles (about 4.8 us).

Outside a shot and outside a post pass, and during a hold, the memories are free for the fabric in every cycle.

ERROR
~~~~~

ERROR is the usual two-cycle response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high). A
transfer that ends in ERROR changes nothing. ERROR is answered at once, without waiting for the write FIFO or the
core, also with calibration writes queued. It is given for:

- an unmapped address (0x9000 to 0xEFFF, offsets 0x2C to 0xFF of the register block, and 0xF100 to 0xFFFF); in
  release 3.0 the offsets from 0x28
- a write to the running average (0x8000 to 0x8FFF)
- a write to a read-only register (``ID``, ``SHOTS``, ``RECORDS``, ``FRAMING``, ``CONFIG``)
- every access while the fabric domain sees the core in reset or empties the write FIFO (see Resets). Such an
  access is answered without waiting for the core, and an access that was waiting for the core when ``rst_n``
  fell also ends in ERROR.

Address map and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The address map and the register table are given in the saluda-sme specification, section "Fabric interface and
registers". Register offsets are from 0xF000. These access rules apply as well:

- Unused register bits read as 0, and written values in them are ignored.
- ``PIXEL_THRESHOLD``, ``SPIKE_THRESHOLD``, ``AVG_SHIFT``, ``WINDOW_A`` and ``WINDOW_B`` read back the written
  value at once, but a shot uses the values held when its header is accepted (saluda-sme specification, section
  "Per-shot settings").
- Writing 1 to ``CONTROL`` bit 0 requests an average restart. The bit reads 1 until a header takes the request,
  and the shot of that header carries ``AVERAGE_RESTARTED``. Writing 0 has no effect.
- ``SHOTS`` and ``RECORDS`` count modulo 2^32. The two ``FRAMING`` counts stop at 0xFFFF. Reading a counter does
  not clear it, and only a core reset does.
- All registers are in the core domain. A fabric reset alone leaves them unchanged, and a core reset sets them to
  their reset values.
- ``CONFIG`` reads 0x00000021 in release 3.2: ``TABLE_DEPTH`` 33 in [6:0] and ``METAL_REVISION`` 0 in [11:8]
  (release 3.1 reads 0x00000121). It is a constant, but it is read through the core like the other registers, so
  it gets ERROR while the core is in reset and in the first cycles after a reset, as they do.

Calibration words read back as written. Their contents are unknown at power-up, so software writes all 8,192
words before the first shot. The running average is unknown until the first post pass after power-up.

Shared resources and ordering
-----------------------------

Where two requests can meet on one address or resource, the outcome is as follows. "Order free" means that
either outcome is correct and a test must accept both.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - resource
     - outcome
   * - calibration memory
     - The lanes' reads always win, and a fabric write from the FIFO or a fabric read takes a cycle with no lane
       read. A write to a column that a shot in flight has not yet read may or may not be seen by that shot
       (order free), so software writes calibration between shots. A column is read on the first edge after the
       column before it (or the header) is taken at which no stall is requested (saluda-sme specification, section
       "Memories"). During a hold, the column taken on the last edge before it has therefore not been read yet only
       if the column before it was taken on the edge before. A fabric read returns the last write that preceded it
       on the bus, because reads wait for the FIFO to drain.
   * - running average
     - The post pass's read-modify-write uses the port in each of its 512 cycles and always wins. A fabric read
       of bin b during a post pass returns the value before or after that shot's update of bin b (order free).
   * - projection memory
     - The pager writes one page while the post pass reads the other, so the two do not meet on a page. The
       memory has no fabric access.
   * - shared multiplier and divider
     - Fit jobs go first when fit and moment jobs wait together, and results return in job order. Records
       always leave in shot order.
   * - settings registers
     - A write is taken at the next accepted header. A write that ends with OKAY before a header is accepted is
       used by that header's shot. A write that is still in progress when a header is accepted is used by that
       shot or the next (order free). A header can fall between two writes, so settings that belong together
       are written between shots.
   * - ``CONTROL`` bit 0
     - A request written while a header is accepted is taken by that header or the next (order free). Two
       requests before one header give one restart.
   * - status counters
     - A read at the edge of an increment returns the value before or after it (order free).
   * - reads and queued writes
     - A read or register access never overtakes a queued calibration write. The bus serves one transfer at a
       time, so every access takes effect in bus order.
   * - fabric during an egress stall
     - Accesses complete, because the memories serve the fabric while the pipeline is held.
   * - fabric during a reset
     - Every access gets ERROR while the fabric domain sees the core in reset or empties the FIFO. Calibration
       writes answered OKAY before that keep their place and are written after the reset, unless the FIFO is
       emptied. During a fabric reset the slave samples no transfer.

Resets
------

Each reset is asserted asynchronously and must be held low for at least eight ``fab_clk`` cycles (160 ns) while
both clocks run. ``rst_n`` is released through a two-flop synchronizer on ``clk``, which ``test_mode`` bypasses
during scan. ``fab_rst_n`` has no synchronizer and must rise 0 to 9 ns after a rising ``fab_clk`` edge, the same
budget as the AHB inputs. The block times that release as recovery and removal. No port accepts a transfer while
the logic behind it is in reset. The two resets can fall and rise in any order and at any distance from each
other.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - The whole core domain is reset, including the registers and counters. Shots in flight are lost, and a
       register or read access in flight ends in ERROR. ``in_ready``, ``spec_valid`` and ``rec_valid`` are low.
       The fabric domain sees the reset through a two-flop synchronizer and then answers every access with
       ERROR, until it sees the release. Calibration writes keep their place in the FIFO. Every write answered
       OKAY, also one answered in the first ``fab_clk`` cycles of the reset before the fabric domain sees it, is
       written to the calibration memory after the core leaves reset, in bus order and before any later access
       takes effect. A write whose memory access the reset cut is written again with the same address and data.
       The memories keep their contents, and the first shot after the reset writes the running average instead
       of updating it (``AVERAGE_RESTARTED``).
   * - ``fab_rst_n`` alone
     - The AHB-Lite slave and the request side of the handshake are reset, and the slave samples no transfer.
       It takes a transfer whose address phase is on the first ``fab_clk`` edge after ``fab_rst_n`` rises.
       Writes already answered OKAY still reach the calibration memory. A register or read access in flight is
       either completed or never started by the core (order free). The core keeps running shots with the
       settings it has.
   * - both
     - Both of the above, and the FIFO is emptied if the fabric side sees the two resets together (below).
       Calibration writes answered OKAY and not yet written are then dropped. The core leaves reset with its
       registers at their reset values, and with an empty FIFO when it was emptied.
   * - power-up
     - The registers, the FIFO's pointers and its storage hold any values until a reset. Once each reset has been
       low for its minimum length, in any order and at any distance or together, the block drains the FIFO and
       answers every access. Pointers that powered up apart leave up to 15 stale entries, which the core writes
       to the calibration memory when it first runs. A write answered OKAY can queue behind them, but it reaches
       the memory after all of them. Software loads the calibration after the resets in any case, since its
       contents are unknown at power-up.

Only the fabric side decides whether the FIFO is emptied. It does so on a ``fab_clk`` edge at which
``fab_rst_n`` is low, or which is the first edge after ``fab_rst_n`` rises, and the core reset is seen through
the two-flop synchronizer on ``fab_clk``. The core side then empties its end of the FIFO, once no calibration
write of its own is in progress, and acknowledges. The decision therefore depends on the two resets as follows:

- If both pins are low together for at least two ``fab_clk`` cycles (40 ns), the FIFO is always emptied.
- If ``fab_rst_n`` rises before ``rst_n`` falls, or falls at least four ``fab_clk`` cycles (80 ns) after
  ``rst_n`` rises, the FIFO is never emptied.
- In between, the FIFO may or may not be emptied.

In every case the writes that reach the calibration memory are the first k of those answered OKAY, in bus
order, each once, followed by every write answered OKAY after the resets. A write cut by a core reset may be
written a second time, with the same address and data, and k is then counted with it.

While the FIFO is emptied, every access gets ERROR, as during a core reset. The window starts on the edge of the
decision and ends at most eleven ``fab_clk`` cycles (220 ns) after that edge or after ``rst_n`` rises, whichever
is later. A calibration write that the core had already started when the decision reached it is finished first,
so the window can also include its wait for a free cycle of the calibration memory. An access that gets ERROR
changes nothing.

A core reset that falls within the setup time of the ``clk`` edge on which a calibration write reaches the
memory can cut that write and leave that one word undefined. The write is repeated after the reset, unless the
FIFO is emptied. Software that resets both domains while it writes calibration writes the calibration again.

Release 1.1 emptied the FIFO only when each domain, through its own synchronizer, saw both resets low. The two
resets had to overlap by at least eight ``fab_clk`` cycles or lie at least eight apart, and a core reset within
about a nanosecond of the edge that starts a fabric access could write one other calibration word.

Changes from release 3.1
------------------------

Release 3.2 mends two faults of release 3.1 and is drawn anew from synthesis, so the chip must take all its masks
and views. The outline, the ports, the pins and their order, the supply pins, the clocks, the modes and the timing
budgets are release 3.1's (runs/, resets-3, signoff-11 and release-3.2):

- After a power-up with the two resets apart, in either order, the block now drains its write FIFO and answers
  every access (see Resets). Release 3.1 could hold ``ahb_hreadyout`` low for good after such a power-up. The
  chip's reset sequence needs no overlap of the two resets.
- The RTL's assertions are off while ``scan_en`` is high, which changes nothing in the silicon.
- ``CONFIG`` reads 0x00000021 (``METAL_REVISION`` 0), since the base layers are new. No spare cell is used.
- The timing models are new. At the slow corner the clock-to-output of ``ahb_hreadyout`` grows by 1.05 ns (to
  3.45 ns, 0.44 ns more at the fast corner), since the FIFO's full test now subtracts the pointers, and that of
  ``scan_out[7]`` by 1.14 to 1.30 ns (to 4.94 ns, in ``shift``) with the new placement of its chain. The setup of
  ``ahb_haddr[3]`` falls by 0.89 ns, as the decode no longer passes a spare gate. Every other check figure moves
  by at most 0.9 ns, every other output by at most 0.71 ns, and the clock insertion delays by at most 62 ps, all
  within the budgets (``scripts/compare_timers.py`` on the timer figures of both layouts).
- The block takes 23.2 mW on the workload at the slow corner, against 22.3 mW, since the new placement's clock tree
  has more cells ahead of the clock gates (see Clocks).

Changes from release 3.0
------------------------

Release 3.1 is release 3.0 with ``CONFIG`` added by a metal-only change, so it takes 3.0's place on the chip with the
same outline, pins, abstract and supply. What the chip must know (runs/, eco-2 and release-3.1):

- Offset 0x28 of the register block is now ``CONFIG`` (0x00000121), read only. Release 3.0 answers ERROR there.
- The change is drawn on Metal2 and Metal3 and Via1 and Via2, with the landing pads of the new Via1 on Metal1. Every
  other layer, the cells and their places, the pins, the outline and the LEF abstract are release 3.0's, byte for
  byte in the LEF. A chip that takes 3.1 after 3.0 changes those five masks of the block.
- The timing models are new. At the AHB pins, the setup of ``ahb_haddr[2]`` and ``ahb_haddr[3]`` against
  ``fab_clk`` grows by 0.84 ns at the slow corner (to 2.27 ns) and by 0.28 ns at the fast one, and their hold falls by
  0.24 ns and 0.07 ns, since the register range's decode now takes haddr[2] through a spare gate. Every other check
  moves by at most 25 ps, every output by at most 7 ps, and the clock insertion delays by at most 0.2 ps (``make
  eco-model-changes``). The AHB budget of 9 ns is unchanged and met.
- 18 spare gates in three groups are used (see Spare cells).

Changes from release 2.1
------------------------

Release 3.0 keeps release 2.1's function, ports, clocks, modes and timing budgets, and the edges and order of its
pins. It is sized again to its specification, so the chip must take new views and a new outline:

- The block is smaller: 3036.48 x 1897.56 um (5.762 mm2) against 3139.20 x 1961.82 um (6.159 mm2). Every pin keeps
  its edge, its layer, its shape and its order along the edge, but the pins move with the outline (see Placement
  and views). The supply stripes keep their width, pitch and first positions, and there are 39 for VDD and 40 for
  VSS instead of 40 and 41.
- The spike table holds 33 spikes instead of 27, so a shot gives up to 71 record words instead of 59 (``KEPT`` in
  word 0 goes up to 33). The records of a shot still leave during the next shot's spectrum (above).
- The clock insertion delay is longer on ``clk`` (see Clocks). The timing models are new and keep their library
  names and arcs.
- The block takes 22.3 mW on the workload at the slow corner, against 21.7 mW, for the deeper table and the larger
  netlist.
- The spare cells are the same 24 groups of 16, on the same grid over the smaller core. The notes now give what a
  metal-only change must connect to use a spare register (see Spare cells).
- The scan chains are longer, since the table has more registers (see Scan).

Changes from release 2.0
------------------------

Release 2.1 takes release 2.0's place on the chip without change to the outline, the ports, the pins or their
order, the clocks, the modes, the timing budgets or the function. What the chip must know:

- The block takes 21.7 mW on the workload at the slow corner, against 41.57 mW for release 2.0, because its
  register groups are now clocked only when they load. The drop inside the block falls with it (see Supply).
- The clock insertion delay is shorter on ``clk`` and longer on ``fab_clk``, whose registers now sit behind clock
  gates too (see Clocks). The timing models are new and keep their library names and arcs.
- The block holds 384 spare cells in 24 groups for metal-only changes (see Spare cells).
- The fabric scan chain has 513 flops (one more), and the 48 spare registers are on no chain (see Scan).

Changes from release 1.1
------------------------

Release 2.0 takes release 1.1's place on the chip without change to the outline, the ports, the pins or their
order, the clocks, the modes or the timing budgets. What the chip must know:

- A shot can give up to 59 record words, where release 1.1 gave up to 29, because the spike table holds 27
  spikes instead of 12 (``KEPT`` in word 0 goes up to 27). The records of a shot still leave during the next
  shot's spectrum, later than before (above).
- The two resets may now fall and rise at any distance from each other. Release 1.1 needed them to overlap by at
  least eight ``fab_clk`` cycles or lie at least eight apart. A reset of both still empties the calibration write
  FIFO when the two overlap (see Resets), and the AHB slave answers ERROR for up to eleven ``fab_clk`` cycles after
  such a reset while the FIFO is emptied.
- A core reset that cuts a calibration write can no longer write another calibration word.
- Every flop of the block is on a scan chain, including the fabric reset level and its synchronizer. The chains
  are longer or shorter than release 1.1's, since the netlist is new (see Scan).
- The views, netlists and parasitics are new. The timing of the ports is given below from release 2.0's layout.

Integration notes
-----------------

These notes give what the chip needs to place, connect and time the block. Figures are from the layout of release
3.2 (runs/, signoff-11 and release-3.2), unless another run is named.

Placement and views
~~~~~~~~~~~~~~~~~~~

The block is a hard macro of 3036.48 x 1897.56 um, placed in R0 with its long side east-west, so that the west pins face
the detector front end and the east pins the link framer. Signal pins on the west and east edges are on Metal3, and
those on the south edge on Metal2. The ``in_*`` pins lie on the west edge between y = 401.5 and 947.9 um, the ``spec_*``
and ``rec_*`` pins on the east edge between y = 852.2 and 1618.7 um, and the south pins between x = 1629.6 and 2211.8
um, each in release 2.1's order. The block routes on Metal1 to Metal5 and its supply pins are on TopMetal1, so the chip
may route over it on TopMetal2 only.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``build/views/saluda_sme.gds``
     - the merged stream that sign-off read
   * - abstract
     - ``views/saluda_sme.lef``
     - outline, pins, TopMetal1 supply pins, obstructions on Metal1 to Metal5 and TopMetal1
   * - timing, slow
     - ``views/saluda_sme_slow.lib``
     - 1.08 V, 125 C, maximum RC, mode ``func``
   * - timing, fast
     - ``views/saluda_sme_fast.lib``
     - 1.32 V, -40 C, minimum RC, mode ``func``
   * - timing, shift, slow
     - ``views/saluda_sme_shift_slow.lib``
     - 1.08 V, 125 C, maximum RC, mode ``shift``
   * - timing, shift, fast
     - ``views/saluda_sme_shift_fast.lib``
     - 1.32 V, -40 C, minimum RC, mode ``shift``
   * - netlist
     - ``build/views/saluda_sme.v``, ``build/views/saluda_sme_power.v``
     - without and with supply pins
   * - parasitics
     - ``build/views/saluda_sme_rcmax.spef``, ``build/views/saluda_sme_rcmin.spef``
     - maximum RC for the slow corner, minimum RC for the fast corner
   * - constraints
     - ``build/views/saluda_sme_func.sdc``, ``build/views/saluda_sme_shift.sdc``
     - the block's constraints for each mode, self-contained

``make views`` builds them all from the final database, and ``make check-views`` holds the abstract to the DEF and
each timing model to the timer on the same database, mode and corner, within 10 ps. Every mode and corner has a
model and a library name of its own (``saluda_sme_slow``, ``saluda_sme_shift_slow`` and so on), so that the chip can
load the ``func`` and ``shift`` models together. They hold the setup and hold of every input, the clock-to-output of
every output, the recovery and removal of ``fab_rst_n``, the clock pins' insertion delay, pin capacitances and the
supply pins. They leave out paths inside the block, which show only as each clock's minimum period, the bound on
``rst_n``, which is in the constraints, clock uncertainty and power. Setup, hold, recovery and removal include the
block's 5% derates, while clock-to-output and insertion delays do not, so the chip applies its own.

The ``shift`` models are written with ``test_mode`` at 1 and both clocks at 40 ns. Besides the arcs of ``func``, they
hold the setup and hold of ``scan_en`` against ``clk`` and ``fab_clk``, which ``func`` holds at 0. Their other
figures are those of ``func`` within 1 ps. ``test_mode`` is constant in both modes, so no model has arcs on it, and
the chip must set it by case analysis.

Supply
~~~~~~

The supply pins are vertical TopMetal1 stripes, 5.0 um wide, that run the full die height. There are 39 for VDD and
40 for VSS, each net at a pitch of 75.6 um and the two nets 37.8 um apart. The first VSS stripe is centred at
x = 57.96 um and the first VDD stripe at x = 95.76 um. The chip's TopMetal2 grid must cross and strap every stripe.
TopMetal2 is free over the whole block. Where the chip's TopMetal2 lines are wider than 5 um and run side by side for
over 50 um, they must stay 5 um apart (the kit's rule TM2.bR), in straps and rings as well.

The static drop inside the block is taken at the slow corner (1.08 V, 125 C), where the targets stand, fed at all
its TopMetal1 pins with the workload's power there (23.2 mW, shots back to back with a full spike table). It is
0.075% on VDD (0.81 mV) and 0.063% on VSS (0.68 mV). Of the 3% allowed on each rail, the chip's grid may therefore
take 2.92% up to the block's pins. The figure takes every TopMetal1 stripe as an ideal supply along its whole
length, so the drop along a stripe between the chip's TopMetal2 straps falls in the chip's share. Release 3.1 gave
0.074% and 0.069% at 22.3 mW.

The flow's own check at the end of the flow reads 0.86% on VDD and 0.93% on VSS at the slow corner (0.92% and 0.96%
at the fast one). It is vectorless: every input toggles at a rate of 0.2 and the rate propagates through the logic,
which gives many times the workload's power, and spreads the current evenly over all
the logic, while the workload's activity follows the shots. It bounds the drop for activity far above the
workload's and is not the block's figure.

Fill
~~~~

The block carries no metal or active fill, and its timing was signed off without fill. The kit's density rules
apply over the whole die, so the chip's fill must enter the block on every layer that it fills (Activ, GatPoly,
Metal1 to Metal5, TopMetal1 and TopMetal2), working from the merged GDS and keeping the deck's spacing to the
block's shapes. Fill next to the block's signal wires adds coupling capacitance that its sign-off did not see. This
was not measured, and the chip's timing after fill should read the block with parasitics extracted with the fill.

Without fill, the kit's density deck reads these densities over the block's die, the SRAMs' layout included (run
density-3, ``make density``):

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - the deck's limits
   * - Activ
     - 32.45%
     - 35 to 55%
   * - GatPoly
     - 20.71%
     - at least 15%
   * - Metal1
     - 28.50%
     - 35 to 60%
   * - Metal2
     - 15.68%
     - 35 to 60%
   * - Metal3
     - 19.11%
     - 35 to 60%
   * - Metal4
     - 19.18%
     - 35 to 60%
   * - Metal5
     - 13.01%
     - 35 to 60%
   * - TopMetal1
     - 13.01%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 25 to 70%

Every layer but GatPoly needs fill inside the block's area, Metal2 to Metal5 the most (16 to 22 points), and the
deck's window rules fail on Activ and Metal2 to Metal5 as well. No layer is over its maximum.

Clocks
~~~~~~

Insertion delay from the clock pin to the registers, from the timing models, at the smallest input transition:

.. list-table::
   :header-rows: 1

   * - clock
     - slow, min to max
     - fast, min to max
   * - ``clk``
     - 1.377 to 1.801 ns (3.1: 1.374 to 1.859 ns)
     - 0.566 to 0.728 ns (3.1: 0.542 to 0.725 ns)
   * - ``fab_clk``
     - 0.593 to 0.635 ns (3.1: 0.601 to 0.645 ns)
     - 0.249 to 0.271 ns (3.1: 0.247 to 0.266 ns)

The SRAM clock pins are at the early end of the ``clk`` range (``make report-clocks``: 1.366 to 1.512 ns at the slow
corner, against 1.543 to 1.767 ns for the flops behind clock gates). The two trees have 310 cells ahead of the
clock gates and 3,746 behind them, where 3.1 had 156 and 3,722. The placement of 3.2 split 39 gates by cluster of
their registers, against 65 in 3.1, so there are 225 gates against 251, and the tree ahead of them, which toggles
on every edge, takes 3.18 mW against 2.41 mW. The block was timed with each clock
pin driven by an ``sg13g2_buf_4``, which gives about 66 ps of transition at the slow corner. The chip's tree should
deliver at most 150 ps at each clock pin, and the insertion delay grows with that transition as the timing models
give it. The two clocks are asynchronous inside the block, so the chip need not balance one against the other.

The worst hold slack inside the block is +34 ps at the fast corner in both modes (a data pin of a calibration macro),
and the worst setup slack +0.288 ns at the slow corner, on a divider step from the divisor register (release 3.1:
+52 ps and +0.456 ns). The
chip's flat timing, with its own tree in front of the clock pins, can read hold inside the block a few ps worse than the
block alone, and every path keeps at least 20 ps for that.

Port budgets
~~~~~~~~~~~~

The ``func`` column gives the input and output delays that the block was signed off with, which is the time that
the chip may take outside the block. The block takes the rest of the period, less the uncertainty. Budgets count
from the mean clock arrival at the block's registers. Each input is timed as driven by an
``sg13g2_buf_4`` and each output with a load of 20 fF. Every port has a buffer at its pin, which the table does not
count.

.. list-table::
   :header-rows: 1

   * - pins
     - side
     - clock
     - ``func``: delay outside the block
     - ``shift``
     - inside the block
   * - ``in_valid``, ``in_first``, ``in_data``, ``in_ready``
     - west
     - ``clk``
     - 3.7 ns of 9.259 ns, inputs and output
     - as in ``func``, at 40 ns
     - ``in_ready`` comes straight from a register. The inputs reach the first ingress register through one
       gate.
   * - ``spec_*``, ``rec_*``
     - east
     - ``clk``
     - 4.6 ns of 9.259 ns
     - as in ``func``, at 40 ns
     - Every output comes straight from a register. ``spec_ready`` and ``rec_ready`` reach the stall register
       through a few gates.
   * - ``ahb_*``
     - south
     - ``fab_clk``
     - 9.0 ns of 20 ns
     - as in ``func``, at 40 ns
     - ``ahb_hrdata`` comes from a register, ``ahb_hresp`` from two registers through one gate, and
       ``ahb_hreadyout`` from the slave's state registers, the FIFO pointers (through the 4-bit fill count), the
       FIFO clear handshake and the synchronized core reset through a few gates. The inputs are decoded before the
       slave's registers.
   * - ``fab_rst_n``
     - south
     - ``fab_clk``
     - released 0 to 9.0 ns after the edge
     - the same
     - recovery and removal at every fabric register
   * - ``rst_n``
     - south
     - ``clk``
     - asynchronous, within one core period to the synchronizer
     - the same, and bypassed
     - two-flop synchronizer
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - ``clk`` (chains 0 to 7), ``fab_clk`` (chain 8)
     - static, 2.3 ns kept outside
     - 9.0 ns of 40 ns
     - ``scan_out`` comes straight from the last flop of its chain, on chain 6 through a pair of inverters that
       timing repair put on the flop's functional net.

Resets
~~~~~~

- ``rst_n`` is asserted and released asynchronously. The core leaves reset on the second ``clk`` edge after it
  rises. ``fab_rst_n`` is asserted asynchronously and released by the chip's reset controller 0 to 9 ns after a
  ``fab_clk`` edge, like the bus master's own reset. The slave takes a transfer from the first ``fab_clk`` edge
  after ``fab_rst_n`` rises.
- Each reset is held low for at least eight ``fab_clk`` cycles (160 ns) with both clocks running. The two resets
  need no fixed overlap or gap, also at power-up. A power-on or chip reset that holds both low together for at
  least two ``fab_clk`` cycles always empties the write FIFO. Resets apart leave it to drain any stale entries
  into the calibration memory (see Resets above).
- After a core reset alone, accesses can get ERROR for five ``fab_clk`` cycles after ``rst_n`` rises. After a
  reset that empties the FIFO, they can get ERROR for eleven ``fab_clk`` cycles after ``rst_n`` rises or after
  the decision (see Resets). An access that gets ERROR changes nothing.
- The framer should be reset with the core. A core reset in mid-shot ends the spectrum without ``spec_last``,
  and only a framer reset discards that partial frame.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops
     - pins
   * - 0 to 6
     - ``clk``
     - 2,105 each
     - ``scan_in[0..6]``, ``scan_out[0..6]``
   * - 7
     - ``clk``
     - 2,102
     - ``scan_in[7]``, ``scan_out[7]``
   * - 8
     - ``fab_clk``
     - 513
     - ``scan_in[8]``, ``scan_out[8]``

Every one of the block's 17,350 functional flops is on a chain (``make scan-sim``), including the fabric reset level
and its synchronizer. The 48 spare registers are on no chain: their clock gate is closed in every mode that the
timing models describe, so a chain through them could not be timed. Their scan input is tied with their data.

In ``func`` ``scan_en`` and ``test_mode`` are 0. In ``shift`` ``test_mode`` is 1 and bypasses the core reset
synchronizer, both clocks run at 25 MHz (40 ns), and ``scan_en`` is 1 to shift and 0 for the capture edge. Its
tree is planned by location, 7 levels deep with a worst slew of 0.408 ns at the slow corner, and timed in that mode
(runs/, clock-2). No chain mixes domains, and each chain shifts on the rising edge of
its clock. The chains are stitched in layout, so ``scan_out`` is 0 in the RTL and the netlist gives the order.

Spare cells
~~~~~~~~~~~

The block carries 24 groups of spare cells for metal-only changes, on a grid of six columns and four rows over the
core (group g in column g mod 6 from the west and row g div 6 from the south), each legalized round its grid point
outside the macros and their halos. Each group (``gen_spare[g].u_spare``) holds:

.. list-table::
   :header-rows: 1

   * - cells
     - kind
   * - ``u_nand_0``, ``u_nand_1``
     - ``sg13g2_nand2_1``
   * - ``u_nor_0``, ``u_nor_1``
     - ``sg13g2_nor2_1``
   * - ``u_inv_0``, ``u_inv_1``
     - ``sg13g2_inv_1``
   * - ``u_mux``
     - ``sg13g2_mux2_1``
   * - ``u_aoi``
     - ``sg13g2_a21oi_1``
   * - ``u_buffer``
     - ``sg13g2_buf_2``
   * - ``u_register_0``, ``u_register_1``
     - ``sg13g2_sdfrbp_1``, clocked through ``u_gate``
   * - ``u_gate.u_cell``
     - ``sg13g2_slgcp_1``, enable tied low, test enable on ``scan_en``
   * - ``u_tie_gates``, ``u_tie_complex``, ``u_tie_registers``, ``u_tie_high``
     - ``sg13g2_tielo`` (three), ``sg13g2_tiehi``

In release 3.2 every input is tied and every output is open, and no spare cell is used. The 384 cells count in
the block's cells, area and power. ``CONFIG`` is synthesized logic in 3.2, so a later change of
``METAL_REVISION`` takes spare gates near the register block's read path. Release 3.1 had used 18 of the spare
gates of groups 2, 3 and 8 for ``CONFIG`` (runs/, eco-2). A spare register is connected as follows, and a metal-only
change that brings one into use must rewire what the second column gives:

.. list-table::
   :header-rows: 1

   * - pin
     - as delivered
     - to use the register
   * - ``D``
     - tied low (``u_tie_registers``)
     - the new logic
   * - ``CLK``
     - ``u_gate``'s gated clock, whose ``GATE`` is tied low, so the register never clocks in ``func``
     - ``u_gate``'s ``GATE`` moved from the tie to the load condition, or to ``u_tie_high`` for a register that
       loads on every edge; ``u_gate``'s ``CLK`` is already on the ``clk`` tree
   * - ``RESET_B``
     - tied high (``u_tie_high``)
     - left tied high for a register without reset, or moved to a core reset net nearby, which is the
       synchronized ``rst_n`` of the block
   * - ``SCD``
     - tied low, with ``D``
     - left as it is
   * - ``SCE``
     - on the ``scan_en`` tree
     - left as it is

A spare register brought into use stays off every scan chain. In ``shift`` it loads its tied ``SCD`` on every edge,
so it holds 0 during the shift and cannot be set or observed from the chains, and the logic that it feeds or is fed
by in the change is not tested by any scan pattern. Putting it on a chain would cut a chain and change its length,
which a metal-only change should not do. Its clock timing is that of the ``clk`` tree leaf behind ``u_gate``, and
the chip must time the changed paths again.

Streams and software
~~~~~~~~~~~~~~~~~~~~

- The framer must take bins without waiting for records. A shot's records leave during the next shot's
  spectrum, and a record word held by ``rec_ready`` stops the spectrum as well. Neither ready pin may wait on the
  other port's beats.
- The calibration memory is loaded before the first shot, and calibration is changed between shots.
