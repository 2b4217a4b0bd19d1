ECO 1 on the routed release 1.0
================================

Run eco-1 made release 1.1 from the routed database of release 1.0 (commit 93ae4be, rebuilt unchanged by
``make finish``) with ``make eco``, and held each step to the sign-off command's checks one group at a time
(``--only``, four cores) and to the project's own checks. The whole sign-off run of the result is signoff-5.

Cause
-----

The run ``test=reset_entry`` puts a calibration write and a read or register access on each ``fab_clk`` edge from
three before to three after ``rst_n`` falls, at six random phases each, and queues two to eleven writes behind a
shot in eight more trials. On the frozen RTL it fails with 173 lines. Writes answered OKAY are lost from edge -4
on, because the core reset cleared both FIFO pointers while writes were still queued::

    reset entry: trial 0, calibration 7f88 reads 2d8a02c2, expected 528302f3 (2d8a02c2 before the trial);
      write on edge -4 OKAY, rst_n 2.43 ns after a fab_clk edge and 6.45 ns after a clk edge: a write answered OKAY
      was lost
    reset entry: edge +1, 42 calibration writes and 6 reads or register accesses, 42 OKAY, 6 ERROR, 42 words wrong
    reset entry: 8 trials with writes queued behind a shot, 49 writes, 40 OKAY, 9 ERROR, 34 words wrong

That failing run is the reason for the RTL change after the freeze. The patch makes a reset of one domain alone
keep the FIFO, and only a reset of both empty it. The same run passes on the patched RTL, on twelve seeds.

Three designs of the fix
------------------------

- The first cleared each pointer through its data input while both resets were seen. A reading of the design
  before it was built found that the clear came from asynchronously changing signals (RE3 in the review table),
  and that the rule on the two resets' overlap was needed and had been stated loosely (RE1, RE2).
- The second put the clear on the pointers' reset pins and gave the core side a reset synchronizer of
  ``fab_rst_n`` on ``clk``. The flow's timing then failed recovery at both new flops by 1.312 ns: ``fab_rst_n``
  keeps its 9 ns input budget on ``fab_clk``, and the bound between the clocks is one core period::

      fab_rst_n (in)                                 9.532
      load_slew20075/X (sg13g2_buf_8)               10.359
      u_fabric_cdc.u_fabric_reset_sync.stage2_q/RESET_B   10.361 arrival
      max_delay 9.259, library recovery time -0.210     9.049 required
      slack (VIOLATED)                              -1.312

- The third, which was built, takes the fabric reset level from a ``fab_clk`` flop (``fabric_running``, reset by
  ``fab_rst_n``) through an ordinary two-flop synchronizer, as the other crossings do. The write pointer is reset
  by ``fab_rst_n | core_running`` and the read pointer by ``core_rst_n | fabric_running_seen``, each input the
  reset itself or a synchronizer's output.

The edit
--------

``flow/eco/edit.tcl`` finds every register through the synthesis records of the release and the patched
netlists and makes the patch's edits by hand: the binary read pointer and the six gates that fed it alone are
removed and its loads move to a Gray decoder of three XOR gates; the four Gray bits of each pointer get their new
reset nets through two OR gates; the write pointer's next state holds while the core reset is seen (four
multiplexers); the write pointer synchronizer loses its reset; the three new flops go on the nearest clock leaf
with room and are not scanned. Twelve registers take the names of the patched netlist because their reset
changed. Synthesis of the patched RTL is not used for the layout, only as the reference of the equivalence.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - edit
     - 15 cells added (3 flops, 3 XOR, 2 OR, 4 multiplexers, 2 tie cells, 1 buffer), 10 removed, 48 nets touched
   * - place
     - the new cells (303 um2) legalized with every release cell locked
   * - wire
     - 48 nets rerouted, 0 router violations, 0 antenna violations, 4 seconds
   * - hold
     - 1 delay cell (``sg13g2_dlygate4sd1_1``) on calibration macro 3 ``A_DIN[17]``, 22.5 ps by the flow's
       extraction
   * - route
     - 2 nets rerouted, 0 router violations
   * - all of ``make eco``
     - 1.5 minutes from the release database, on eight threads

Two first results did not stand. The sign-off command's electrical check found two pins with a fanout of nine
against the libraries' eight: a ``clk`` leaf that took both new synchronizer flops, and a write pointer bit that
took the new multiplexer. Each new flop now takes its own leaf with room, and a full net hands its scan data load
to a new buffer (``eco_fanout_1``). The router then warned of four nets with guides and no wire, the next-state
nets of the removed register, so the edit now sweeps dead gates back to the first gate with another load.

Figures
-------

Timing is the flow's own at the route stage, on its extraction, in a session for each mode.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route stage)
     - ECO 1 (route stage)
   * - setup slack, slow, ``func``
     - +0.332 ns
     - +0.332 ns
   * - hold slack, fast, ``func`` and ``shift``
     - +0.023 ns
     - +0.060 ns
   * - setup slack, slow, ``shift``
     - +24.933 ns
     - +24.933 ns
   * - scan chains
     - 7 of 2,550, 2,548, 508
     - chain 1 of 2,546 (the removed register held four of its flops), the others unchanged

Checks on the ECO layout, each run apart:

- ``--only frozen``: 7 of 7 items (ports, pins, pin order, outline, placement and clock tree unchanged but for the
  excepted registers and gates)
- ``--only structure,crossings``: 7 of 7 and 8 of 8 items; ``--only slack,electrical``: 42 of 42 and 19 of 19
- ``--only lock,design,bench,coverage,mutants``: all pass on the patched RTL and testbench
- ``make equiv``: PASS, the routed ECO netlist equals the patched RTL in ``func``
- ``make scan-sim``: 9 chains, 2,614 shifts; ``make xcheck`` on the patched RTL: PASS;
  ``make eco-check-floorplan``: 0 failures

Not done here: the whole sign-off run (signoff-5), DRC and LVS.
