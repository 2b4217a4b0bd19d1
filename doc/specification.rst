saluda-sme specification
========================

saluda-sme reduces one XFEL spectrometer shot to a projected spectrum, a linear background fit, the spectrum's
centroid and second moment, and a table of its strongest spikes with their moments. It accepts one shot every
1,040 cycles of the 108 MHz core clock (period 9.259 ns). It is one flat hard macro on IHP SG13G2 with nine
single-port SRAMs, placed between the detector front end (west) and the link framer (east). The top module is
``saluda_sme``. Its power on the testbench's workload run at the slow corner, where the
timing targets stand, is at most 35 mW from release 2.1 on (release 2.0 took 41.57 mW).

Shot format
-----------

A shot is one header beat followed by 1,024 column beats on the 128-bit ingress. A beat transfers on a rising
edge of ``clk`` where ``in_valid`` and ``in_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - beat
     - ``in_first``
     - ``in_data``
   * - header
     - 1
     - shot ID in [31:0], normalization (unsigned Q1.15) in [47:32], the rest ignored
   * - column c (0 to 1023)
     - 0
     - row r (0 to 7) as an unsigned 16-bit sample in [16r+15:16r]

Each column gives one projection bin. The spectrum leaves on the 32-bit east port in column order, one beat per
bin, with ``spec_last`` on bin 1023. The shot's records leave on the 64-bit record port after its post pass.

Arithmetic
----------

Every step below is exact integer arithmetic. ``>>>`` is an arithmetic shift (floor), so "round half up" of
``v / 2^k`` is ``(v + 2^(k-1)) >>> k``. ``sat_n(v)`` clamps ``v`` to the signed n-bit range.

Pixel correction
~~~~~~~~~~~~~~~~

For row r of column c, with raw sample ``s`` and the calibration word's pedestal ``p`` (unsigned 16) and gain
``g`` (unsigned Q2.14):

#. ``d = s - p`` (signed 17 bits)
#. ``q = sat_16((d * g + 2^13) >>> 14)``
#. the pixel is ``q`` if ``q >= PIXEL_THRESHOLD`` (signed 16), else 0.

Column sum and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sum`` is the sum of the eight pixels (signed 19 bits). With the shot's normalization ``n`` (unsigned Q1.15)
the bin is ``y = (sum * n + 2^14) >>> 15``. Its magnitude stays below 2^19, and it is carried as a signed 24-bit
bin. A padded column (see Framing) gives ``y = 0``. ``spec_data`` is ``y`` sign-extended to 32 bits.

Background fit
~~~~~~~~~~~~~~

The fit set ``W`` holds every bin index x with ``A_FIRST <= x <= A_LAST`` or ``B_FIRST <= x <= B_LAST`` (a bin in
both windows counts once, and a window whose first bin is above its last is empty). Over ``W``:

.. list-table::
   :header-rows: 1

   * - sum
     - definition
     - width
   * - ``N``
     - number of bins
     - unsigned 11
   * - ``Sx``
     - sum of x
     - unsigned 20
   * - ``Sxx``
     - sum of x^2
     - unsigned 30
   * - ``Sy``
     - sum of y
     - signed 30
   * - ``Sxy``
     - sum of x*y
     - signed 40

With ``D = N*Sxx - Sx^2`` (never negative, and zero only for ``N < 2``):

- slope ``M = sat_48(trunc((N*Sxy - Sx*Sy) * 2^16 / D))``, a signed Q.16 value
- intercept ``C = sat_48(trunc((Sxx*Sy - Sx*Sxy) * 2^8 / D))``, a signed Q.8 value

``trunc`` rounds the quotient toward zero. When ``D = 0`` both are 0 and the record flag ``FIT_DEGENERATE`` is
set. When either quotient is clamped, ``FIT_SATURATED`` is set. The clamp bounds are
``-(2^47 - 1)`` and ``2^47 - 1``.

Post pass
~~~~~~~~~

For each bin x of the shot:

#. baseline ``b = (C * 2^8 + M * x + 2^15) >>> 16``
#. corrected bin ``v = sat_24(y - b)``. A fit from narrow windows can extrapolate far past 24 bits, so the
   difference is formed at full width (45 bits) before the clamp.
#. thresholded bin ``t = v`` if ``v >= max(SPIKE_THRESHOLD, 1)``, else 0. ``t`` is never negative.
#. running average ``a`` (signed Q24.8, 32 bits) of bin x is updated from ``v``:
   ``a' = a + (((v * 2^8) - a) >>> AVG_SHIFT)``, formed in 34 bits. ``a'`` always lies between ``a`` and
   ``v * 2^8``, so it needs no clamp. On the first shot after a core reset, and on the shot that takes an average
   restart, ``a' = v * 2^8`` (the macros power up unknown).

Segmentation and moments
~~~~~~~~~~~~~~~~~~~~~~~~

A spike is a maximal run of consecutive bins with ``t > 0``. Bins 0 and 1023 end a run like any zero bin outside
the spectrum. For each spike, and for the whole spectrum over all bins:

.. list-table::
   :header-rows: 1

   * - sum
     - definition
     - width
   * - ``S0``
     - sum of t (the intensity)
     - unsigned 34
   * - ``S1``
     - sum of t*x
     - unsigned 44
   * - ``S2``
     - sum of t*x^2
     - unsigned 54

- centroid ``= trunc(S1 * 2^16 / S0)``, unsigned Q10.16 (below 2^26)
- variance ``= trunc((S0*S2 - S1^2) * 2^12 / S0^2)``, unsigned Q20.12 (below 2^30)

The variance is one quotient. The difference of two truncated quotients would be off by up to about 128 LSB.
A spectrum with ``S0 = 0`` (a dark shot) has centroid and variance 0 and sets ``SPECTRUM_DARK``. A spike always
has ``S0 > 0``.

One shared divider gives every quotient: the fit's two, and two for the spectrum and for each kept spike. It
divides a signed dividend of up to 102 bits by an unsigned divisor of up to 68 bits by restoring division, 48 steps
from the dividend's top 54 bits, and truncates toward zero. The first step's quotient bit is set exactly when the
quotient reaches 2^47, which saturates it to 2^47 - 1 with its sign (``FIT_SATURATED`` for the fit). A zero divisor
gives 0 and the divide-by-zero flag. A shared magnitude stage feeds twelve units in turn, each doing two steps a
cycle for 24 cycles, and a shared result stage applies the sign, so a quotient is ready 26 cycles after its request.
The turn is a one-hot ring, and each unit's load is a register of its own, set on the edge that takes the request
into the magnitude stage, so that no decode stands in front of a unit's start select.

Spike table
~~~~~~~~~~~

The table keeps the ``SPIKE_DEPTH`` spikes of the shot with the largest ``S0``, in order of decreasing ``S0``. A
new spike goes behind every entry whose ``S0`` is equal to or larger than its own, so spikes of equal intensity
stay in bin order. When the table is full, a new spike whose ``S0`` is not larger than the last entry's is
dropped, and otherwise the last entry falls out. ``FOUND`` counts every spike of the shot (at most 512) and
``KEPT`` is ``min(FOUND, SPIKE_DEPTH)``. ``TABLE_FULL`` is set when ``FOUND > SPIKE_DEPTH``.

The last pair of bins can close two spikes in one cycle (runs ending at bins 1021 and 1023). The segmenter then
holds the second spike for a cycle, since the table takes one spike per cycle.

Records
~~~~~~~

Each shot gives ``5 + 2*KEPT`` record words, with ``rec_last`` on the final word.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - shot ID [31:0], ``FOUND`` [41:32], ``KEPT`` [54:48], flags [63:56]
   * - 1
     - slope ``M`` sign-extended to 64 bits
   * - 2
     - intercept ``C`` sign-extended to 64 bits
   * - 3
     - spectrum centroid [31:0], spectrum variance [63:32]
   * - 4
     - spectrum ``S0`` [33:0]
   * - 5 + 2k
     - spike k centroid [31:0], spike k variance [63:32]
   * - 6 + 2k
     - spike k first bin [9:0], last bin [25:16], ``S0`` [63:30]

Unused bits are 0. Spike k is the k-th entry of the table, strongest first.

.. list-table::
   :header-rows: 1

   * - flag bit
     - name
     - meaning
   * - 56
     - ``FIT_DEGENERATE``
     - ``D = 0``, slope and intercept are 0
   * - 57
     - ``FIT_SATURATED``
     - a fit quotient was clamped to 48 bits
   * - 58
     - ``SPECTRUM_DARK``
     - no bin passed the spike threshold
   * - 59
     - ``TRUNCATED``
     - the shot was cut short and padded (see Framing)
   * - 60
     - ``TABLE_FULL``
     - spikes were dropped
   * - 61
     - ``AVERAGE_RESTARTED``
     - this shot wrote the running average instead of updating it

Framing
-------

The ingress frames a shot by ``in_first`` and its column count. It expects a header, then exactly 1,024 columns.

- A column beat (``in_first`` low) that arrives while a header is expected is accepted and dropped, and
  ``FRAMING.dropped`` counts it.
- A header that arrives before column 1023 ends the old shot early. The ingress holds ``in_ready`` low, emits the
  missing columns as padded columns (bin 0), and then takes the new header. The cut shot still leaves exactly
  1,024 bins with ``spec_last`` on bin 1023, so the framer's bin positions stay right, and its records carry
  ``TRUNCATED``. ``FRAMING.truncated`` counts it.

Per-shot settings
-----------------

Every setting that a shot uses is taken when its header is accepted. A header is accepted on the first ``clk``
edge after its transfer at which the engine is not held, or, for a header that cuts a shot, when the padding ends.
``SHOTS`` counts the header on that edge, and a register write or a restart request that reaches the core before
it, during a hold as well, is taken by that header's shot. A shot takes:

- the normalization and shot ID from the header beat
- ``PIXEL_THRESHOLD``, ``SPIKE_THRESHOLD``, ``AVG_SHIFT``, both fit windows and a pending average restart from the
  control registers.

The header travels down the front half as a marker, and each stage group loads its copy of the normalization and
the pixel threshold as the marker passes, so the last columns of one shot never see the next shot's values. The
remaining settings and the shot ID go into a two-entry store indexed by the shot's projection page. The pager
takes the fit windows from that entry, and the post pass loads its back bank (shot ID, spike threshold, average
shift, restart, truncation, slope and intercept) from it when the shot's post pass starts. Register writes
therefore reach the data at the next accepted header, and one shot always sees one set.

Shot schedule
-------------

Shot s is written into projection page ``s mod 2`` while the post pass of shot s-1 reads the other page.

#. When the pager has written the last bin of shot s, it hands the fit sums to the fit unit, which has the
   shared multiplier form the terms and the divider return ``M`` and ``C``.
#. The post pass of shot s starts when its fit is back, the post pass of shot s-1 has ended and the records of
   shot s-1 have left the table. It reads the page in 128 words over 512 cycles, two bins a cycle.
#. When the post pass has ended and the segmenter and the table's insertion pipeline are empty, the record unit
   asks for the spectrum's moments and then each kept spike's, and sends the records in order.
#. The ingress accepts the header of shot s+2 only when the post pass of shot s has read its page. At the full
   shot rate this never binds.

The worst case for the rate is a run of shots back to back, each with more spikes than ``SPIKE_DEPTH``, so that
the table is full and every shot sends the most records. Counted from the edge P on which the post pass of shot s
starts, with ``D = SPIKE_DEPTH``:

.. list-table::
   :header-rows: 1

   * - step
     - cycles after P
   * - fit of shot s, taken about 37 cycles before P (six products, two quotients)
     - -37 to 0
   * - post pass, two bins a cycle
     - 0 to 512
   * - last spikes into the segmenter and the table, insertion pipeline empty
     - 512 to 524
   * - moment jobs: the spectrum and each kept spike, one job every four cycles on the shared multiplier, two
       requests a job two cycles apart, so ``2 * (D + 1)`` divisions
     - 524 to 524 + 4 (D + 1)
   * - last quotient, 26 cycles after its request, and the last record word formed
     - up to 561 + 4 D
   * - table cleared and released to the next post pass
     - 561 + 4 D

At ``D = 33`` the back end ends 693 cycles after P. The next post pass waits for the next shot's fit, which comes
1,025 cycles after this one when shots arrive back to back (a header and 1,024 columns), so the back end leaves 332
cycles spare. It fits the period up to ``D = 116``, and the depth sweep's largest depth, 64, takes 817 cycles.
With shots back to back, P comes about 52 cycles after the header of shot s+1, since the last bin of shot s is
written about 15 cycles after its column 1023 and the fit takes 37. The records of shot s therefore leave during
the spectrum of shot s+1, the first word about 576 and the last about 744 cycles after its header at ``D = 33``
(868 at ``D = 64``), so the framer must not wait for records before it takes bins.

The divider takes no ready. ``sme_moments`` never issues two requests less than two cycles apart (a moment job
issues on its second and fourth products, a fit job on its fourth and sixth, and jobs follow each other without a
gap), and each of the divider's twelve units holds a job for 24 edges, so the unit whose turn it is has always
finished. An assertion checks this on every load, in every bench run.

Back-pressure
-------------

``spec_ready`` and ``rec_ready`` low stop the whole engine. Each east port has an output register and a skid
buffer of two entries. They give data to the port by its valid/ready handshake, but take data only on an edge
where the pipeline stage behind them moves, so a held beat is never taken twice.

- A stall request is formed at the east edge from the ready pins and registered on the edge that samples them. It
  is raised while an output register holds a beat with its ready low, or while the output register and both skid
  entries would be full after the edge. The engine therefore holds one edge for each edge of back-pressure.
- On the next edge the request is copied into a hold register for each region (west, centre, east) and into the
  ``in_ready`` flop at the west edge. ``in_ready`` falls one edge after the ready pin is sampled, and the pipeline
  holds from the second edge. The last accepted beat is captured by the input register on the edge before the
  hold, and the two skid entries take the two results still in flight.
- The hold registers drive the enables of the clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) of every
  pipeline register group, and they block every pipeline access to the SRAMs.

With ``spec_ready`` and ``rec_ready`` held high, a bin transfers at the east pins 12 cycles after its column beat's
transfer at the west pins (the limit is 13). The stages are the input register, two more input stages (the third
meets the calibration read-data register), pedestal subtract, two gain-multiply stages, round, saturate and
threshold, the sum of four rows, the sum of eight with the first normalization stage, the second normalization
stage with rounding, one transport register and the output register at the east pins.

Held SRAM reads
~~~~~~~~~~~~~~~

A pipeline read issued on the last edge before a hold returns data while the pipeline is held. On the first held
edge the memory copies that data into a save register. When the hold ends, the read-data register takes the save
register in place of the macro output. The macro is therefore free for fabric accesses during the whole hold, and a
stall of any length never holds the fabric bus.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - word
     - organisation
   * - calibration
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 4
     - 256 bits
     - address = column; macro m holds rows 2m ([31:0]) and 2m+1 ([63:32]), each with gain [31:16] and pedestal [15:0]
   * - projection
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 3
     - 192 bits
     - address = page * 128 + column / 8; bin 8w+k in [24k+23:24k]
   * - average
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 128 bits
     - address = bin / 4; bin 4w+k in [32k+31:32k] as signed Q24.8

Each macro has one port, so each memory has one arbiter, and the pipeline always wins. A fabric access takes a
cycle in which the pipeline does not access that memory.

- The calibration read for column c is issued once, on the first edge after column c-1 (or the header, for column
  0) has been accepted, at which no stall is requested. Its read-data register waits at the macro pins until
  column c arrives. The port is free in every other cycle, which is at least 16 cycles a shot at the full rate and
  every cycle while the ingress is idle. While a shot streams at the full rate, a fabric calibration access with
  the write FIFO empty can therefore wait up to about 1,040 cycles (9.6 us). A queued calibration write takes five
  cycles and starts only in a free cycle, so the free cycles between two shots write three or four of them. With n
  writes queued ahead of it, a calibration access waits up to about 1,040 * (ceil(n/3) + 1) cycles, about 4,200
  cycles (39 us) behind a full FIFO of eight.
- The projection write waits in a one-word buffer when the post pass reads in the same cycle.
- The average memory's read-modify-write uses its port in every cycle of the 512-cycle post pass, so a fabric read
  of the average can wait about 4.8 us. Outside the post pass, and during a hold, the port is free.
- The projection and average memories always write whole words. The calibration memory uses bit masks for 32-bit
  fabric writes.
- ``A_DLY`` is tied high and the BIST ports are tied off inside the wrappers. The flops that drive ``A_MEN``,
  ``A_WEN`` and ``A_REN`` take reset synchronously, so an asynchronous reset never cuts a read. A calibration
  write is also qualified with the core reset level (see Clocks, resets and modes), so a core reset that falls
  within the macro's setup time of that write's edge can cut it and leave that one word undefined until it is
  written again.

Fabric interface and registers
------------------------------

The AHB-Lite slave runs on ``fab_clk``. Writes to the calibration memory go into a write FIFO (Gray pointers,
eight entries) that the core drains into free calibration cycles. Every other access (register reads and writes,
calibration and average reads) crosses by a request and acknowledge handshake, and waits until the write FIFO is
empty, so it never overtakes a queued write.

.. list-table::
   :header-rows: 1

   * - address
     - contents
     - access
   * - 0x0000-0x7FFF
     - calibration, column c and row r at 32c + 4r, gain [31:16], pedestal [15:0]
     - read, write (byte, halfword, word)
   * - 0x8000-0x8FFF
     - running average, bin b at 0x8000 + 4b (signed Q24.8)
     - read
   * - 0xF000-0xF0FF
     - control and status registers
     - see below

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - fields
     - reset
   * - 0x00
     - ``ID``
     - read only, 0x534D4501
     - 0x534D4501
   * - 0x04
     - ``CONTROL``
     - [0] ``AVG_RESTART``: write 1 to request a restart of the running average, reads 1 until a header takes it
     - 0
   * - 0x08
     - ``PIXEL_THRESHOLD``
     - [15:0] signed
     - 0
   * - 0x0C
     - ``SPIKE_THRESHOLD``
     - [22:0] unsigned
     - 1
   * - 0x10
     - ``AVG_SHIFT``
     - [3:0]
     - 4
   * - 0x14
     - ``WINDOW_A``
     - first bin [9:0], last bin [25:16]
     - 0, 63
   * - 0x18
     - ``WINDOW_B``
     - first bin [9:0], last bin [25:16]
     - 960, 1023
   * - 0x1C
     - ``SHOTS``
     - read only, headers accepted
     - 0
   * - 0x20
     - ``RECORDS``
     - read only, shots whose last record word has entered the record port's queue (output register and skid
       entries), which can be before that word is taken
     - 0
   * - 0x24
     - ``FRAMING``
     - read only, dropped beats [15:0], truncated shots [31:16], each saturating
     - 0
   * - 0x28
     - ``CONFIG``
     - read only, ``TABLE_DEPTH`` [6:0] (``SPIKE_DEPTH``, 33), ``METAL_REVISION`` [11:8] (0)
     - 0x00000021

Register writes use the whole word whatever ``ahb_hsize`` says. An access to an unmapped address, a write to the
average or to a read-only register, and every access while the core is in reset, get a two-cycle ERROR response.
Offsets 0x2C to 0xFF are unmapped.

``CONFIG`` lets software size its record buffers (``5 + 2*TABLE_DEPTH`` words a shot) without knowing the release.
It is a constant in the core's register read path, so it follows the rules of the other read-only registers.
``METAL_REVISION`` counts the metal-only changes made since the base layers were last drawn. It is 0 in release
3.2, whose layout is drawn anew, and a metal-only change of 3.2 would raise it with spare cells. Release 3.1, which
added ``CONFIG`` to release 3.0 by such a change, reads 0x00000121 (``METAL_REVISION`` 1), and release 3.0 has no
``CONFIG`` and answers ERROR at 0x28, as at every unmapped offset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func
     - period, shift
     - domain
   * - core
     - ``clk``
     - 9.259 ns
     - 40 ns
     - all processing, SRAMs, ``in_*``, ``spec_*``, ``rec_*``
   * - fabric
     - ``fab_clk``
     - 20 ns
     - 40 ns
     - AHB-Lite slave, write side of the FIFO, request side of the handshake

Only the periods in the table are specified, and every cycle count in this specification and in the interface
is for them. The clocks are asynchronous to each other.

``fab_clk`` may stop while the core runs shots, between transfers (``ahb_hreadyout`` high and no transfer in its
address phase) and with both resets high. The core drains queued calibration writes and ends its side of the
handshakes on ``clk`` alone. ``fab_clk`` must run again before either reset falls.

Each reset is asserted asynchronously. The core reset is released through a two-flop synchronizer on ``clk``,
which ``test_mode`` bypasses during scan. The fabric reset has no synchronizer. The chip releases ``fab_rst_n`` on
a rising ``fab_clk`` edge, within the fabric input budget (0 to 9 ns after the edge), and the release is timed at
the pin as recovery and removal against ``fab_clk``. The fabric side then leaves reset on one edge, like the bus
master beside it.

Each end of a crossing is reset only within its own domain, so neither reset can clear a register that the other
clock is sampling.

- A fabric reset alone resets the AHB slave and the request flop of the handshake. The FIFO's storage and pointers
  and the handshake's data registers are not reset by it, so writes already answered OKAY still reach the
  calibration memory, and a request that falls in reset is either completed or never started by the core. The core
  keeps running its shots with the settings it has.
- A core reset alone resets the whole core domain and any access in flight, and is seen by the fabric domain
  through a two-flop synchronizer. While the fabric domain sees the core in reset, the AHB slave answers every
  access with ERROR and never waits for the core. The FIFO's storage and pointers are not reset by it, so every
  write already answered OKAY, also one answered before the fabric domain saw the reset, reaches the calibration
  memory once the core leaves reset. Both pointers are kept in Gray code only, because either reset can cut a
  push or a pop, and an entry leaves the FIFO only after its memory write is acknowledged.
- A reset of both domains empties the FIFO, and the fabric side alone decides it. ``clear_request`` is set on a
  ``fab_clk`` edge at which ``fabric_running`` (cleared by ``fab_rst_n``, set again on the first edge after its
  release) and ``core_running`` (the core reset through a two-flop synchronizer) are both low. The core side sees
  the request through its own synchronizer, masks ``entry_valid``, waits until ``sme_regs`` has popped any entry
  it took for a calibration write (``entry_taken``), clears the read pointer and raises ``clear_ack``. The fabric
  side clears the write pointer on the edge on which it sees ``clear_ack`` and drops the request. The core then
  drops ``clear_ack``, and compares the pointers again only after it has seen the cleared write pointer
  (``awaiting_zero``). From the decision until ``clear_ack`` is seen low again, the AHB slave answers ERROR as
  during a core reset, so no push can meet the clearing edge.
- ``clear_ack`` and ``awaiting_zero`` are the only registers of the handshake with a reset, the core reset. A
  core reset in the handshake therefore makes the core clear its pointer again on every edge until it leaves
  reset, and then acknowledge again and wait for the cleared write pointer again. A core reset also ends a wait
  that no handshake is left to end. That is safe because the write pointer's synchronizer follows the fabric side
  throughout the reset, which lasts at least eight ``fab_clk`` cycles, so the core never compares against a write
  pointer from before the clear. A reset that falls in the setup window of an edge can disturb the read pointer
  for that edge only.
- At power-up the pointers, the clear request and the FIFO's storage can hold any values, and no reset of one
  domain alone moves them. The fabric side counts the FIFO as full from eight entries up (the top bit of the
  write pointer less the synchronized read pointer), so pointers that power up apart are drained by the core,
  which writes the stale entries between them into the calibration memory when it first runs, and no push can
  overwrite an unread entry or wrap the count to empty. A write answered OKAY can queue behind up to seven stale
  entries, but it reaches the memory after all of them. A clear request that powers up set runs the handshake
  once and empties the FIFO. So once each reset has been low for its minimum length, in either order and at any
  distance, the FIFO drains and every access is answered. The calibration contents are unknown at power-up in any
  case, and software loads them after the resets.
- Both pins low together for at least two ``fab_clk`` cycles always empty the FIFO. ``fab_rst_n`` rising before
  ``rst_n`` falls, or falling four ``fab_clk`` cycles or more after ``rst_n`` rises, never does. In between the
  FIFO may or may not be emptied, and both domains follow the one decision, so the calibration memory always
  receives the first k writes answered OKAY, in bus order, each once. A write whose memory access a core reset
  cut can be written a second time with the same address and data. The handshake ends at most eleven
  ``fab_clk`` cycles after the decision or after ``rst_n`` rises, whichever is later, unless a calibration write
  that the core had started waits for a free cycle of the memory.
- Each reset must be held low for at least eight ``fab_clk`` cycles (160 ns) with both clocks running. This
  covers both synchronizers. No overlap or gap between the two resets is required.
- A core reset in the setup window of the ``clk`` edge that starts a fabric access can cut the request clock gate
  of ``sme_calib`` while ``fabric_write`` is captured, which leaves a mixed address with the write set. ``A_WEN``
  and the write's share of ``A_MEN`` are therefore qualified with the core reset level, which is low on the next
  edge. The cut write is not popped and is written again after the reset, unless the FIFO is emptied.
- No port accepts a transfer while the logic behind it is in reset. ``in_ready``, ``spec_valid`` and ``rec_valid``
  are low during a core reset, and the AHB slave answers ERROR as above.
- Release is synchronous in each domain. The core leaves reset on the second rising ``clk`` edge after ``rst_n``
  rises, and the fabric side sees that within three ``fab_clk`` edges more, so an access whose address phase falls in
  the first five ``fab_clk`` cycles after ``rst_n`` rises gets ERROR or completes normally, and changes nothing when it
  gets ERROR. After a reset that empties the FIFO the same holds for the end of the handshake. The AHB slave leaves
  reset on the first rising ``fab_clk`` edge after ``fab_rst_n`` rises, and a transfer whose address phase is sampled on
  that edge completes like any other. ``ahb_hreadyout`` is high during a fabric reset, as AHB-Lite requires, and the
  slave samples no transfer then.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1 and both clocks run
at 25 MHz. Scan chains never mix domains: eight chains in the core domain and one in the fabric domain, stitched
by location after the first placement.

Floorplan
---------

The die is a rectangle of 1.6:1 with the long side east-west. The core is sized so that standard cells of the scan
netlist (before tree and repair buffers) and the macros fill 62% of it. Release 3.0 sizes it again at its RTL
freeze (below): 1.917 mm2 of scan-netlist cells and 1.522 mm2 of macros give a core of 2996.16 x 1852.20 um, 490
rows of 6,242 sites, inside a die of 3036.48 x 1897.56 um (5.762 mm2, aspect 1.6002, under the 7 mm2 limit), which
they fill to 61.97%. The core margin is 20 um, rounded up to whole sites and rows. The settings then hold the
outline as rows and sites, and ``make check-floorplan`` holds the starting utilization at 62% within half a point.
Releases 1.0 to 2.1 had a die of 3139.20 x 1961.82 um, sized for release 1.0's netlist, which release 2.1's
smaller netlist filled to 56.32%.

- The four calibration macros line the west half: two along the north edge (R0, pins facing south) and two along
  the south edge (MX, pins facing north). Macro m holds rows 2m and 2m+1, with m = 0 and 1 in the north pair. The
  lanes sit along the pin edges in the band between the rows, and the ingress pins enter the band from the west.
- The band between the two calibration rows carries the front half and the arithmetic of the back end, and the
  centre between the calibration pairs and the average stack carries the rest of the pipeline. Release 2.1 leaves
  the placer to arrange the units there (below).
- The three projection macros form a stack at the north edge east of the calibration pair, facing south, with an
  80 um pin channel under each of the upper two.
- The two average macros form a stack at the south-east corner, facing north, with an 80 um channel over the lower
  one.
- The AHB, clock, reset and scan pins share the south edge between the calibration pair and the average stack.
- The pins keep release 2.1's edges and order. Each interface has the stretch of edge that these macros give it
  (the west band between the calibration rows, the east edge above the average stack, the south edge between the
  calibration pair and the average stack), and each pin keeps its relative place in that stretch as the outline
  changes, at least two tracks from its neighbour.
- Every macro has a 20 um halo for the hold buffers that its inputs need (hold into a macro is about 0.85 ns on
  ``A_ADDR`` and 1.05 ns on ``A_DIN`` at the slow corner).

Release 2.0 gave each unit a region for global placement, planned from the data flow. For release 2.1 the bits and
workload toggles that cross between each pair of units (``make connections``) and the switching power in the wire of
each unit's nets (``make power-table``) were measured, plans were drawn from them, and they were compared with 2.0's
regions and with no regions, on the same netlist through routing and the power check (``make region-plans`` and
``make region-draws``, runs/, place-3, place-4 and place-5). The clock tree's cells are named, so that every plan
gets a tree of mostly inverters. At the flow's draw of the placer, the placement without regions had the least
routed wire (6.38 m against 6.48 to 8.54 m). Only 3.19 mW of its 21.73 mW is switched in wire, most of that in the
clock tree and in the input path from the west pins through the ingress to the lanes. Packing the input path in
front of its pins (``input_packed``) cut that to 2.83 mW and took 0.13 to 0.32 mW less at each of three draws of the
placer, but it drew the fabric side and the settings registers west after the lanes and lengthened the routed wire
by 0.04 to 0.10 m at each draw. Every other plan had more wire at placement on the mean of three draws, and the six
routed at the flow's draw took more power too. Ending the regions part way through global placement
(``region_release_overflow``) made both packed plans longer, since the placer's second start by itself costs about
2% of the placement's wire (runs/, place-6). Release 2.1 is placed without regions, since a plan is kept only if it
beats no regions on wire and power. The plans stay in ``flow/regions`` and the setting ``unit_regions`` picks one,
so that the comparison can be run again. Releases 3.0 and 3.2 are placed without regions too: the placement of
3.0 showed no cause for them (runs/, place-7).

The read data of the upper two projection macros leaves their pin channels by the east mouth and turns south round
the corner of the lowest macro to the post pass. On the 3.0 outline the spike table packs to that corner, and the
first placement overflowed eight gcell edges there. A strip 100 um wide along the stack's east side, from the upper
channel down past the corner, and a box of 100 um under the corner's east end are held at half density in a second,
incremental global placement that starts from the first (``mouth_step``). That keeps the placer's arrangement and
leaves no gcell edge over capacity. The same strip held from the start turned the arrangement over, and a strip
kept free only for legalization moved the overflow onto the macro's edge (runs/, place-7).

The picture shows the placed standard cells of release 3.2 coloured by unit (``make unit-image``, from the
placement database). Most synthesized gates carry no unit in their name, so each takes the unit of the registers
that it feeds or is fed by, found by a walk through the netlist.

.. image:: ../runs/images/place_units.png
   :width: 600

- The lanes gather in the south half of the west band, in front of the ``in_data`` pins and over the south
  calibration pair, with the column sum east of them.
- The divider fills the north half of the west band under the north calibration pair, and the moments multiplier
  lies east of it, west of the projection stack.
- The pager lies under the projection stack and the post pass south of it in the centre, with the fit beside it.
- The segmenter and spike table fill the east third. The record and spectrum output logic lies between them, the
  post pass and the east pins, and keeps the egress outputs 2.66 ns inside their 4.6 ns budget at placement
  (release 3.0: 2.96 ns).
- The fabric side lies behind the south pins, and the average logic along its stack.

Spare cells
~~~~~~~~~~~

Twenty-four groups of spare cells are placed on a grid of six columns and four rows over the core, each moved
off the macros and their halos to the nearest rows, so that a metal-only change finds spares within about 500 um
of any point. A group (``sme_spare_cells``) holds two ``nand2``, two ``nor2``, two ``inv``, a ``mux2``, an
``a21oi``, a ``buf_2``, two scan registers behind a clock gate whose enable is tied low, three tie-low cells and a
tie-high cell, 16 cells in all and 384 in the block. Every input is tied and every output is open. The cells are
kept from optimization in synthesis and held from repair in the flow, and they count in the cells, the
utilization and the power. The spare registers take their scan input from their own tied data and sit on no
chain, because their gate stays closed in every mode the timer sees. Release 3.2 uses none of them. Release 3.1
used 18 of the spare gates, in groups 2, 3 and 8, to add ``CONFIG`` (runs/, eco-2).

RTL freeze
~~~~~~~~~~

The RTL of release 3.0 is frozen at commit f361ecf, which sets ``SPIKE_DEPTH`` to 33 by the sizing rule (runs/,
synth-depth-3). The outline is sized for that netlist and frozen with it, and the flow no longer sizes the die from
the netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3036.48 x 1897.56 um (5.762 mm2, aspect 1.6002)
   * - core
     - 2996.16 x 1852.20 um, lower left corner at (20.16, 22.68) um, 490 rows of 6,242 sites
   * - starting utilization
     - 61.97% (1.917 mm2 of scan-netlist cells, 104,997 of them, and 1.522 mm2 of macros)

The first freeze was at commit a606149, after the first whole sign-off run (runs/, signoff-1) asked for no RTL
change, with a die of 3139.20 x 1961.82 um, 507 rows of 6,456 sites, at 61.88%.

A later RTL change needs a reason from a report, a review or a failing test. The first was the core-reset window
of the fabric FIFO (review table, RR1), made as ECO 1 on the routed release 1.0. Release 1.1 is that ECO, and it
rebuilds from its commit (db56212).

Release 2.0 reopens the RTL for these reasons only, each in the review table: the divider's size and the depth it
cost (N1, with the depth record runs/synth-depth-2.rst and the placed cells by unit), the workload that could not
see a slow back end (N3), and the reset findings N4 and N5. ECO 1 is folded into the sources as its base. Release
2.0 keeps release 1.1's outline, ports, pins and pin order, which the sign-off command holds to release 1.1's.

Release 2.1 reopens the RTL for clock and data gating only (review table, W2), each change acting on a row of the
power table of release 2.0 (runs/, power-1). Every register group that the table showed clocked with no new data
now has a gate that opens on the condition that loads it, and keeps ``~hold`` where the group held on a stall, so
that the stall still holds every pipeline register within two cycles of the ready pin. The function is 2.0's, and
the testbench and model are 2.0's, unchanged. Besides the gates, 2.1 adds one fabric-side flop (the clear of the
response register's gate, so that ``fab_rst_n`` stays a reset only) and the spare cell groups.

Release 3.0 reopens the RTL for two reasons in the review table. The divider's round-robin pointer was decoded in front
of the 184-bit start select of each unit, which was 2.1's worst setup path (X2); each unit now loads from a register of
its own, set from a one-hot turn on the edge that takes the request into the magnitude stage. The gating of 2.1 had
taken the design below its planned size (X1), so the depth is set by the sizing rule again. The function is 2.1's at the
new depth, and the testbench and the model are 2.0's, unchanged. After the freeze only a comment of ``sme_spare_cells``
changed (review table, X5), and synthesis gives the same netlist.

Release 3.1 adds ``CONFIG`` (review table, Y1) by a metal-only change to the routed database of 3.0, which make still
rebuilds from the frozen sources. The change to the RTL and to the testbench is a patch that the build applies to a
copy of them. The patched testbench reads ``CONFIG`` and fails on the RTL of 3.0, whose decode answers ERROR at 0x28,
and that failing run (runs/, eco-2) is the reason for the change after the freeze.

Release 3.2 reopens the RTL for two faults of release 3.1 in the review table. After a power-up with the two
resets apart, the write FIFO could stay undrained and the AHB slave could hold the bus for good (Z1), so
``awaiting_zero`` now takes the core reset and the fabric side counts the FIFO as full from eight entries up. The
RTL's assertions fired in scan shift (Z2), so each is now off while ``scan_en`` is high. Each fault has a run of
the patched testbench that fails on 3.1's RTL (runs/, resets-3). The ``CONFIG`` patch of 3.1 is folded into the
sources, with ``METAL_REVISION`` 0. Release 3.2 is a new run from synthesis on the outline frozen at 3.0's freeze,
with the same ports, pins and pin order, and its spare cells are all unused again. Its netlist of 105,056 cells
fills that outline to 61.95% (``make check-floorplan``). The testbench and the model stay
as released in 2.0, and what was added to the testbench since is kept as patches that the build applies to a copy.

Clocking
~~~~~~~~

``clk`` and ``fab_clk`` enter on the south edge and each gets its own tree, with at most eight loads per buffer
(the library's fanout limit). Every register group of the pipeline sits behind a clock gate (``sme_clock_gate``,
the kit's ``sg13g2_slgcp_1``, with ``scan_en`` as its test enable) that opens on the condition that loads the group,
so that the tree behind a gate is quiet while its group holds. The RTL of release 3.0 has 162 such gates on ``clk``
and ``fab_clk`` besides the 24 held gates of the spare cells, and only 103 ``clk`` registers and 29 ``fab_clk``
registers take a free-running clock.

The tree is built from the gate placement. After global placement each gate moves to the middle of the registers that it
clocks, so that its own tree stays inside its group and the free-running clock ends at the gate. Where that middle lies
more than 50 um from every register of the group, or inside a macro's halo, the group lies in two clusters, such as the
read registers of the north and south calibration pairs. The group is then split in two by nearest centre, and the
second cluster gets a copy of the gate (same enable, test enable and clock) at its own middle: 39 groups in release 3.2,
which then has 201 live gates on the two clocks (65 and 227 in release 3.0). The gates are legalized there and held,
since the repair, legalization and wire-length steps after placement moved them otherwise. Two of the 201 end more than
50 um from the middle of their registers, the farthest 74 um (release 3.0: three of 227, the farthest 71 um; release
2.1: 19 of 156, the farthest 474 um; runs/, clock-3).
The tree builder then builds, in one call, the trunk from the clock pin's buffer at the south edge to the gates, the
free registers and the SRAM clock pins, and the leaf clusters of at most eight registers under each gate. A second
style, which builds the trees behind the gates first and the trunk over them after, is a setting of the flow
(``clock_tree_style``) and was compared on the same placement (runs/, clock-2). It gave a longer trunk and more power,
so the single call is kept.

The SRAM clock pins hang on the register tree, not on a separate macro tree, so the 1,024-word macros are not
clocked early against their read-data registers, whose path leaves about 0.9 ns at the slow corner. They take the
leaf net of a buffer placed at the pin while the tree is built, and end up ahead of the flops: 1.366 to 1.512 ns
against 1.543 to 1.767 ns at the slow corner in release 3.2 (``make report-clocks``). That skew gives the hold
margin into the SRAMs' data and address pins. Port budgets count from the mean clock arrival at the registers.

``scan_en`` reaches the scan enable of all 17,398 scan registers and 225 clock gates through a tree planned at
placement (``flow/scan_enable.tcl``): the loads are split by location into clusters of at most eight, a buffer
goes to each cluster's middle, and so on up to the buffer at the pin, with each buffer sized from the Liberty's
transition tables and repeaters on branches over 900 um. The tree is held from repair. In release 3.2 it has 7
levels and 2,540 buffers and inverters, with a worst slew of 0.445 ns at the slow corner after routing (release
3.0: 2,541 and 0.408 ns; release 2.1: 2,401 and 0.681 ns; release 2.0's repair-built tree: 25 levels, 1.2 ns).

Power grid
~~~~~~~~~~

Metal1 rails feed the rows. Vertical TopMetal1 stripes carry the block's supply pins. Horizontal Metal5 stripes
cross the SRAMs' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``, upright on Metal4). Signals use Metal1 to Metal5,
and TopMetal2 is left to the chip. The static drop limit is 3% on each rail.

Sizing
------

The spike table depth ``SPIKE_DEPTH`` is a parameter of the top, with a range of 12 to 64. It is set to bring the
whole design nearest 105,000 cells by the flow's own synthesis (slow corner, 9.259 ns, registers kept), and the
schedule above holds at every depth of that range. ``make depth-sweep`` gave these counts for release 3.0 (runs/,
synth-depth-3, which lists every depth swept):

.. list-table::
   :header-rows: 1

   * - ``SPIKE_DEPTH``
     - cells
     - cells without buffers and ties
     - registers
   * - 12
     - 87,980
     - 85,007
     - 14,185
   * - 16
     - 91,538
     - 88,306
     - 14,797
   * - 24
     - 97,398
     - 93,578
     - 16,021
   * - 27
     - 99,791
     - 95,963
     - 16,480
   * - 32
     - 102,964
     - 98,875
     - 17,245
   * - 33
     - 104,997
     - 100,573
     - 17,398
   * - 34
     - 105,347
     - 101,179
     - 17,551
   * - 40
     - 110,191
     - 105,579
     - 18,469
   * - 48
     - 115,722
     - 110,651
     - 19,693
   * - 64
     - 128,368
     - 121,788
     - 22,141

Depth 33 is nearest 105,000 cells, so ``SPIKE_DEPTH`` is 33. Each slot costs 153 registers and about 770 cells over
the range. The counts include the 384 spare cells and the clock gates. The testbench and its model learn the depth
from the first shot that fills the table, since no port shows it.

Releases 1.0 and 1.1 had a divider of 47 stages that took a request every cycle. With it the design was 108,662
cells at depth 12 and 148,237 at depth 64, so the smallest accepted depth was nearest the planned size. The divider
of release 2.0 is sized to the schedule instead and saves about 16,500 cells, which buys 15 slots.

Release 2.1 kept depth 27 and 2.0's function. Its clock gates took the place of the load multiplexers of the
groups they clock, and its netlist came to 99,559 cells, 5.3% under the planned size, which release 3.0 restores.

Microarchitecture
-----------------

Every unit is one module in its own file under ``rtl/``. Modules in the core domain take ``clk``, the
synchronized core reset ``rst_n`` and, where they hold pipeline registers, the ``hold`` of their region and
``scan_en`` for their clock gates.

.. list-table::
   :header-rows: 1

   * - module
     - region
     - function
   * - ``sme_ingress``
     - west
     - input register, framing and padding, header capture, settings store, ``in_ready`` flop, calibration read requests
   * - ``sme_calib``
     - west
     - four 1024x64 macros, read-data and save registers, fabric access slots
   * - ``sme_lane`` (x8)
     - west
     - second input stage, pedestal subtract, two gain-multiply stages, round, saturate and threshold
   * - ``sme_column_sum``
     - west
     - sum of four rows per half, sum of eight with the first normalization stage, second stage with rounding
   * - ``sme_spectrum_out``
     - east
     - transport register, output register and skid buffer, ``spec_*``, stall request
   * - ``sme_stall``
     - east
     - stall request register and its region copies
   * - ``sme_pager``
     - centre
     - packs eight bins a word into the write page, sums the fit terms over both windows
   * - ``sme_projection``
     - centre
     - three 256x64 macros as one 192-bit word, write buffer, read-data and save registers
   * - ``sme_fit``
     - centre
     - holds the fit sums and results for each page, requests the fit from ``sme_moments``
   * - ``sme_post``
     - centre
     - schedule, back bank, page read, baseline, clamp, threshold, average update data
   * - ``sme_average``
     - centre
     - two 256x64 macros as one 128-bit word, read-modify-write, fabric reads
   * - ``sme_segmenter``
     - east
     - runs of nonzero bins, spike and spectrum sums
   * - ``sme_spike_table``
     - east
     - sorted insertion, ``SPIKE_DEPTH`` slots, one spike register per quarter of the table
   * - ``sme_moments``
     - centre
     - shared pipelined multiplier, forms every dividend and divisor, sequences fit and moment jobs
   * - ``sme_divider``
     - centre
     - shared divider, twelve interleaved units of two quotient bits a cycle, a request every two cycles, tagged
   * - ``sme_record_out``
     - east
     - record formatter, output register and skid buffer, ``rec_*``, stall request
   * - ``sme_ahb``
     - south
     - AHB-Lite slave on ``fab_clk``
   * - ``sme_fabric_cdc``
     - south
     - write FIFO and its clear handshake, request and acknowledge handshake, core-reset synchronizer into
       ``fab_clk``
   * - ``sme_regs``
     - south
     - control and status registers, routes fabric accesses to the memories
   * - ``sme_sram_1024x64``, ``sme_sram_256x64``
     - at the macro
     - SRAM wrappers
   * - ``sme_clock_gate``
     - everywhere
     - clock gate wrapper (``sg13g2_slgcp_1``)
   * - ``sme_sync``, ``sme_reset_sync``
     - at the crossing
     - two-flop synchronizer, core reset synchronizer with ``test_mode`` bypass
