Power-up with the resets apart, and assertions in shift (release 3.2)
=====================================================================

Two faults of release 3.1 (review table, Z1 and Z2) decided the RTL change of release 3.2. Each has a run of the
patched testbench that fails on 3.1's crossing and passes on 3.2's, and each failing case stays in the build as a
``test-`` target.

Resets apart from power-up (Z1)
-------------------------------

The testbench's ``resets_apart`` run (``tb/resets_apart.patch``) starts with both clocks running and every input
idle, and with no reset. Each of four trials resets one domain alone and then the other, each exactly eight
``fab_clk`` cycles long, 4 to 23 cycles apart, with ``fab_rst_n`` released 1 to 9 ns after an edge, in both orders.
Then it reads ``ID``, loads calibration, sets the registers and runs a shot, checked bit-exact. Only the first trial
starts from the power-up state. A read whose ``ahb_hreadyout`` stays low for more than 64 ``fab_clk`` cycles fails
the run as a held bus. ``make resets-apart`` runs it from 32 start states, each register and memory bit of the
design drawn at random by the simulator, eight at a time (about two minutes; four at a time took four).

On 3.1's crossing (``make test-resets-apart``, which applies ``tests/cases/bench_unmended_crossing.patch`` to a copy
of the RTL) starts 7, 28 and 31 hold the bus in trial 0, in both orders::

    resets apart, start 7: FAIL
    AHB read f000 waited more than 64 fabric cycles
    trial 0 (core reset first, gap 23 fab_clk cycles, fab_rst_n released 7.2 ns after the edge, rst_n low 14.1 to
    174.1 ns, fab_rst_n low 651.2 to 811.2 ns): ahb_hreadyout low for more than 64 fab_clk cycles in a data phase,
    taken as a held bus
    resets apart, start 28: FAIL
    trial 0 (fabric reset first, gap 4 fab_clk cycles, fab_rst_n released 2.8 ns after the edge, rst_n low 271.1 to
    431.1 ns, fab_rst_n low 11.3 to 171.3 ns): ...
    resets apart, start 31: FAIL
    trial 0 (core reset first, gap 4 fab_clk cycles, ...)
    resets apart: 3 of 32 starts failed

An earlier form of the run, with a bus limit of 32 cycles and the assertions on from time 0, held the bus from 8
of 48 start states on 3.1's RTL (7, 28, 31, 38, 39, 42, 43 and 45) and from none on 3.2's.

Cause: ``clear_request``, both pointers and ``awaiting_zero`` had no reset, and only the clear handshake that
follows an overlapping reset of both domains set them. From a start with ``awaiting_zero`` at 1, no clear request
and the pointers apart, the core never popped, the FIFO never emptied, and a read, which waits for an empty FIFO,
never started. Pointers that power up more than eight apart had a second fault: the fabric side
saw the FIFO full only at exactly eight entries, so pushes could overwrite unread entries and wrap the count to
empty, losing writes answered OKAY.

Fix: ``awaiting_zero`` takes the core reset, and ``write_full`` is the top bit of the write pointer less the
synchronized read pointer, so the FIFO counts as full from eight entries up. The other registers stay without a
reset, since a reset of one domain alone must not move the pointers, and a clear request that powers up set runs
its handshake to the end by itself. On 3.2's RTL::

    resets apart: 0 of 32 starts failed

The read of ``ID`` took 6 ``fab_clk`` cycles in 125 of the 128 trials. In trial 0 from starts 28 and 31, which hold
the bus on 3.1, it took 17 and 18 cycles while stale entries drained, and from start 32 it took 8. Every shot was
bit-exact.

A reader who had not written the mend ran a bench of its own around the crossing, 920 runs from random start
states of every register and synchronizer flop, both orders, gaps of 0 to 5,000 ns and overlapping resets. It saw
no hang, no lost, repeated or reordered write answered OKAY, and no ERROR later than 600 ns after the last reset
edge, where 117 of 620 runs of the same bench failed on 3.1's RTL. It also ran 850 core resets of 160 to 163 ns
into every phase of a clear handshake without a dropped word being written. With the write pointer made to reach
the core one ``clk`` cycle after the clear request falls, the reset of ``awaiting_zero`` still passed with core
resets down to 50 ns, so the 160 ns minimum leaves about three times the margin. It found ZR1 to ZR3 (review
table).

Assertions in scan shift (Z2)
-----------------------------

The testbench's ``shift`` run (``tb/shift_assertions.patch``) resets both domains, sets ``test_mode`` and
``scan_en``, runs both clocks at 40 ns for 3,000 cycles with random ``scan_in``, and checks that ``scan_out`` is never
unknown once the chains would be full. On the crossing's assertions as released (``make test-shift-assertions``)::

    shift with assertions: FAIL (exit 1)
    core command fields loaded without a newly seen request    (2,999 times, from 1220.080 ns)
    fabric response loaded without a seen acknowledge          (1,978 times, from 1339.830 ns)

Cause: ``scan_en`` opens every clock gate, so the request and response registers load on every edge, and each
assertion was disabled only by its reset. Fix: every concurrent assertion of the RTL is also off while ``scan_en``
is high, and the two immediate checks of ``sme_segmenter``, which had no disable at all (ZR1), became concurrent
assertions with the same condition and a planted-fault case each in ``make test-assertions``. On 3.2's RTL the
run passes.

Assertions before the first reset (ZR3)
---------------------------------------

From a random start the RTL's own assertions fired before their domain's first reset, for example in 21 of 24
starts of the ``resets_apart`` run on 3.2's RTL::

    spike table read index moved while the table is free, index 0    (start 9, 13.890 ns)

Nothing is specified for a domain that has not been reset, so the run turns the assertions off at time 0 and on
again after the second release of its first trial. With a planted assertion that always fails, the first failure
came on the first edge after that release in both simulators (starts 7 and 9; start 1 in Verilator only). The
domain reset first is checked only at its ports until the other reset ends.

Not checked
-----------

- Metastability beyond the one-cycle skew of the reader's model, and resets inside an edge's setup window. The
  runs have no delays.
- A stopped ``fab_clk`` and scan capture.
- The netlist from random start states with the resets apart: the sign-off command's netlist runs start from
  random states but reset both domains together.
