ECO 2: CONFIG on release 3.0's spare cells
==========================================

Run eco-2 made release 3.1 from the final database of release 3.0 (commit 5238b0e's sources, rebuilt by ``make
finish``) with ``make eco``: an edit of the connections of the spare cells already placed, then a route of the
touched nets alone. It adds the read-only register ``CONFIG`` at 0x28 (review table, Y1). The figures below are the
flow's own, from the edit and route steps, ``make eco-layers`` and ``make eco-paths``; the whole sign-off run of the
result is recorded in runs/release-3.1.rst.

Cause
-----

The testbench patch (``eco/config_bench.patch``) reads ``CONFIG`` at the start of every run, while shots stream,
and on the first ``fab_clk`` edge after each reset, and takes the spike table depth from it. On release 3.0's RTL
all twelve runs of the list fail on the first read, since 0x28 answers ERROR there (``make test-eco-bench``)::

    533.830 ns, cycle 57: AHB read f028 size 2: ERROR, expected OKAY
    549.830 ns, cycle 59: CONFIG read at the start answered ERROR, so the first full table gives the spike table depth

That failing run is the reason for the change after the freeze. The RTL patch (``eco/config_rtl.patch``) takes the
slave's register range to 0x28 and returns ``{20'd0, METAL_REVISION, 1'b0, TABLE_DEPTH}`` at register index 0xA.
With it, all twelve runs pass in the simulator and in the sign-off command's testbench check.

The logic
---------

The change needs two things that the netlist of 3.0 lacks, and it builds each from spare gates:

- The slave's register range is the AND of the top byte's decode, address bits [7:6] low, and an o21ai that gives
  haddr[5:2] <= 9 as ~((haddr[3] | haddr[4]) & haddr[5]). With haddr[3] & haddr[2] on the o21ai's A1 in place of
  haddr[3], it gives haddr[5:2] <= 10, which takes in 0x28 and nothing else. A write there still meets the
  read-only decode, which answers ERROR. The AND is a spare mux whose A0 stays tied low.
- The read data of 3.0 is 0 at index 0xA in the two states that read the registers (IDLE and CAL_WRITE, state[1]
  low). A select, high at index 0xA in those states, is built from four gates: a nand2 of command_address[5] and
  the read decode's own nor2 that gives bits [4:3] = 01, a nand2 of the complements of command_address[2] and
  state[1], a nor2 of the two and an inverter for the complement. Each of the six bits of ``CONFIG`` that the old
  read path does not give (``TABLE_DEPTH`` bits 0 and 5, and all four bits of ``METAL_REVISION``) then goes into the
  response register's D with its value from a tie of the group that builds it, so that a later revision moves ties
  only. A bit is a mux (select_n ? old : tie), an a21oi with an inverter, or two nor2 with an inverter, as the
  group's cells allow. Bit 8's old read data is wired on Metal4, so its bit goes one gate back: the nand4 that
  drives its D takes, on its input A, that input ANDed with ~(select & tie) by a nand2 and a mux.

Every constant comes from a tie cell of a spare group: the three bits at 1 from the group's tie-high cell, the
three at 0 from the tie-low cell that already held the pin. The other 26 bits of ``CONFIG`` read the old path's 0.
``make equiv`` proves the routed netlist equal to the patched RTL resynthesized, in ``func``.

The layers
----------

A metal-only change costs one mask for each layer that it touches, so three ways of routing were tried, each
read with ``scripts/eco_layers.py`` against release 3.0's final DEF (a via counts on its cut layer and on the
metals that it joins):

.. list-table::
   :header-rows: 1

   * - routing of the touched nets
     - nets with other wires
     - layers changed
   * - every touched net routed anew, the router free on Metal2 to Metal5, other nets held with dont_touch
     - 41, two of them untouched nets moved to make way
     - Metal1 to Metal5, Via1 to Via4 (9)
   * - nets that only gain a pin keep their wire and get a branch; guides on Metal2 and Metal3; routed without
       timing, the touched nets first
     - 40
     - the same 9: the router leaves the guides' layers for long branches, and three nets read have wire on
       Metal4 and Metal5 already
   * - the router's top layer at Metal3 with every other net held as fixed wire; sources chosen among the
       registers' buffered copies whose wire stays on Metal3 and below; bit 8 in front of its nand4
     - 39
     - Metal1 (the landing pads of Via1 at cell pins only), Via1, Metal2, Via2, Metal3 (5)

The third is built. A top layer of Metal3 without fixed wire made the router route every net with wire above Metal3
anew (46,022 nets and 89,315 violations after one round), so the held nets are fixed for the call and set back
after it. A net that lies wholly inside a spare group in use (the closed gate's clock of group 8) may move to free
a pin, and did, on Metal2 and Metal3. No Metal1 wire is drawn: Metal1 changes only where a Via1 lands on a cell
pin. Metal4, Metal5, TopMetal1, TopMetal2 and the vias between them are unchanged, which the sign-off command's
``[frozen]`` check holds layer by layer.

The edit
--------

``flow/eco_config/edit.tcl`` finds every object by query: the decode gate among the loads of the buffered
haddr[3] by its function pins and its single nand4 load, the response register and the index and state registers
by name, their buffered and inverted copies by walking buffers and inverters from each register's output, the
spare groups nearest to where each piece of logic is needed, and for the bits the assignment to slots that gives the
least wire. Groups 3 (next to the index registers), 2 and 8 (west and north of the response register) are used.
These are its 58 pin moves (``build/eco/edit/reports/edits.tsv``). An old net numbered ``_0180xx_`` to
``_0182xx_`` is a spare group's tie or, on an output, the gate's open net, which goes; ``_004392_`` and ``_004397_``
are the tie-high nets of groups 8 and 2:

.. csv-table::
   :header: instance, cell, pin, old net, new net

   ``gen_spare[3].u_spare.u_mux``, sg13g2_mux2_1, S, ``_018130_``, ``net29485``
   ``gen_spare[3].u_spare.u_mux``, sg13g2_mux2_1, A1, ``_018130_``, ``net29484``
   ``gen_spare[3].u_spare.u_mux``, sg13g2_mux2_1, X, ``_018187_``, ``eco_config_address_3_and_2``
   ``_105293_``, sg13g2_o21ai_1, A1, ``net29485``, ``eco_config_address_3_and_2``
   ``gen_spare[3].u_spare.u_nand_0``, sg13g2_nand2_1, A, ``_018006_``, ``net8806``
   ``gen_spare[3].u_spare.u_nand_0``, sg13g2_nand2_1, B, ``_018006_``, ``_004407_``
   ``gen_spare[3].u_spare.u_nand_0``, sg13g2_nand2_1, Y, ``_018007_``, ``eco_config_index_5_3_n``
   ``gen_spare[3].u_spare.u_nand_1``, sg13g2_nand2_1, A, ``_018006_``, ``_003257_``
   ``gen_spare[3].u_spare.u_nand_1``, sg13g2_nand2_1, B, ``_018006_``, ``_000863_``
   ``gen_spare[3].u_spare.u_nand_1``, sg13g2_nand2_1, Y, ``_018044_``, ``eco_config_index_2_state_1_n``
   ``gen_spare[3].u_spare.u_nor_0``, sg13g2_nor2_1, A, ``_018006_``, ``eco_config_index_5_3_n``
   ``gen_spare[3].u_spare.u_nor_0``, sg13g2_nor2_1, B, ``_018006_``, ``eco_config_index_2_state_1_n``
   ``gen_spare[3].u_spare.u_nor_0``, sg13g2_nor2_1, Y, ``_018091_``, ``eco_config_select``
   ``gen_spare[3].u_spare.u_inv_0``, sg13g2_inv_1, A, ``_018130_``, ``eco_config_select``
   ``gen_spare[3].u_spare.u_inv_0``, sg13g2_inv_1, Y, ``_018174_``, ``eco_config_select_n``
   ``gen_spare[2].u_spare.u_nand_0``, sg13g2_nand2_1, A, ``_018008_``, ``eco_config_select``
   ``gen_spare[2].u_spare.u_nand_0``, sg13g2_nand2_1, B, ``_018008_``, ``_004397_``
   ``gen_spare[2].u_spare.u_nand_0``, sg13g2_nand2_1, Y, ``_018014_``, ``eco_config_enable_n_8``
   ``gen_spare[2].u_spare.u_mux``, sg13g2_mux2_1, S, ``_018138_``, ``eco_config_enable_n_8``
   ``gen_spare[2].u_spare.u_mux``, sg13g2_mux2_1, A1, ``_018138_``, ``_044583_``
   ``gen_spare[2].u_spare.u_mux``, sg13g2_mux2_1, X, ``_018193_``, ``eco_config_gated_8``
   ``_131663_``, sg13g2_nand4_1, A, ``_044583_``, ``eco_config_gated_8``
   ``gen_spare[2].u_spare.u_aoi``, sg13g2_a21oi_1, A1, ``_018138_``, ``eco_config_select``
   ``gen_spare[2].u_spare.u_aoi``, sg13g2_a21oi_1, A2, ``_018138_``, ``_004397_``
   ``gen_spare[2].u_spare.u_aoi``, sg13g2_a21oi_1, B1, ``_018138_``, ``_053262_``
   ``gen_spare[2].u_spare.u_aoi``, sg13g2_a21oi_1, Y, ``_018221_``, ``eco_config_rdata_n_0``
   ``gen_spare[2].u_spare.u_inv_0``, sg13g2_inv_1, A, ``_018138_``, ``eco_config_rdata_n_0``
   ``gen_spare[2].u_spare.u_inv_0``, sg13g2_inv_1, Y, ``_018152_``, ``eco_config_rdata_0``
   ``u_fabric_cdc.response[0]$_DFF_P_``, sg13g2_sdfrbpq_2, D, ``_053262_``, ``eco_config_rdata_0``
   ``gen_spare[8].u_spare.u_mux``, sg13g2_mux2_1, S, ``_018117_``, ``eco_config_select_n``
   ``gen_spare[8].u_spare.u_mux``, sg13g2_mux2_1, A1, ``_018117_``, ``_044569_``
   ``gen_spare[8].u_spare.u_mux``, sg13g2_mux2_1, A0, ``_018117_``, ``_004392_``
   ``gen_spare[8].u_spare.u_mux``, sg13g2_mux2_1, X, ``_018196_``, ``eco_config_rdata_5``
   ``u_fabric_cdc.response[5]$_DFF_P_``, sg13g2_sdfrbpq_2, D, ``_044569_``, ``eco_config_rdata_5``
   ``gen_spare[8].u_spare.u_aoi``, sg13g2_a21oi_1, A1, ``_018117_``, ``eco_config_select``
   ``gen_spare[8].u_spare.u_aoi``, sg13g2_a21oi_1, B1, ``_018117_``, ``_044592_``
   ``gen_spare[8].u_spare.u_aoi``, sg13g2_a21oi_1, Y, ``_018217_``, ``eco_config_rdata_n_9``
   ``gen_spare[8].u_spare.u_inv_0``, sg13g2_inv_1, A, ``_018117_``, ``eco_config_rdata_n_9``
   ``gen_spare[8].u_spare.u_inv_0``, sg13g2_inv_1, Y, ``_018142_``, ``eco_config_rdata_9``
   ``u_fabric_cdc.response[9]$_DFF_P_``, sg13g2_sdfrbpq_2, D, ``_044592_``, ``eco_config_rdata_9``
   ``gen_spare[2].u_spare.u_nor_0``, sg13g2_nor2_1, A, ``_018008_``, ``eco_config_select_n``
   ``gen_spare[2].u_spare.u_nor_0``, sg13g2_nor2_1, B, ``_018008_``, ``_004397_``
   ``gen_spare[2].u_spare.u_nor_0``, sg13g2_nor2_1, Y, ``_018105_``, ``eco_config_value_10``
   ``gen_spare[2].u_spare.u_nor_1``, sg13g2_nor2_1, A, ``_018008_``, ``_044594_``
   ``gen_spare[2].u_spare.u_nor_1``, sg13g2_nor2_1, B, ``_018008_``, ``eco_config_value_10``
   ``gen_spare[2].u_spare.u_nor_1``, sg13g2_nor2_1, Y, ``_018097_``, ``eco_config_rdata_n_10``
   ``gen_spare[2].u_spare.u_inv_1``, sg13g2_inv_1, A, ``_018138_``, ``eco_config_rdata_n_10``
   ``gen_spare[2].u_spare.u_inv_1``, sg13g2_inv_1, Y, ``_018139_``, ``eco_config_rdata_10``
   ``u_fabric_cdc.response[10]$_DFF_P_``, sg13g2_sdfrbpq_2, D, ``_044594_``, ``eco_config_rdata_10``
   ``gen_spare[8].u_spare.u_nor_0``, sg13g2_nor2_1, A, ``_018015_``, ``eco_config_select_n``
   ``gen_spare[8].u_spare.u_nor_0``, sg13g2_nor2_1, B, ``_018015_``, ``_004392_``
   ``gen_spare[8].u_spare.u_nor_0``, sg13g2_nor2_1, Y, ``_018078_``, ``eco_config_value_11``
   ``gen_spare[8].u_spare.u_nor_1``, sg13g2_nor2_1, A, ``_018015_``, ``_044596_``
   ``gen_spare[8].u_spare.u_nor_1``, sg13g2_nor2_1, B, ``_018015_``, ``eco_config_value_11``
   ``gen_spare[8].u_spare.u_nor_1``, sg13g2_nor2_1, Y, ``_018076_``, ``eco_config_rdata_n_11``
   ``gen_spare[8].u_spare.u_inv_1``, sg13g2_inv_1, A, ``_018117_``, ``eco_config_rdata_n_11``
   ``gen_spare[8].u_spare.u_inv_1``, sg13g2_inv_1, Y, ``_018118_``, ``eco_config_rdata_11``
   ``u_fabric_cdc.response[11]$_DFF_P_``, sg13g2_sdfrbpq_2, D, ``_044596_``, ``eco_config_rdata_11``

The route
---------

The edit touched 38 nets: 18 new, 13 that lost a pin and were routed anew (the old read data and the nand4 input
that moved, the ties that lost pins, the buffered haddr[3]) and 7 that only gained one and kept their wire (the
buffered haddr[2], the two tie-high nets and the four select sources). The route held the other 123,227 nets as
fixed wire; the incremental global route and the detailed route took about two seconds, with 3 violations after the
first round and none after the second. The global router bridged one antenna on a metal jumper, and the antenna
check found no violation. With the closed gate's clock of group 8, 39 nets have other wires, which the sign-off
command's ``nets_rerouted`` counts alike (signoff-10).

Figures
-------

Timing is the flow's own, on its extraction, in a session for each mode; the paths are ``make eco-paths``, which
times each layout on its own extraction with the slow and fast libraries.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (last route stage)
     - ECO 2 (route step)
   * - setup, slow, ``func``
     - +0.495 ns
     - +0.495 ns
   * - hold, fast, ``func`` and ``shift``
     - +0.078 ns
     - +0.078 ns
   * - setup, slow, ``shift``
     - +26.848 ns
     - +26.841 ns
   * - setup into the response register, slow: bits 0, 5, 8, 9, 10, 11
     - +4.613, +3.937, +3.345, +3.558, +3.778, +3.698 ns
     - +3.117, +1.510, +3.092, +2.603, +3.157, +2.945 ns
   * - hold into the response register, fast, the same bits
     - +0.343, +0.278, +0.284, +0.346, +0.321, +0.306 ns
     - +0.744, +0.581, +0.292, +0.588, +0.492, +0.521 ns
   * - setup into the slave's ``error_first_q``, ``wait_start_q``, ``fifo_write_q``, slow
     - +8.806, +8.615, +8.628 ns
     - +8.089, +7.899, +7.912 ns
   * - hold into the same, fast
     - +0.266, +0.255, +0.239 ns
     - +0.266, +0.255, +0.239 ns
   * - cells added, removed, moved, sized
     - n/a
     - 0, 0, 0, 0
   * - nets with other wires
     - n/a
     - 39
   * - layers changed
     - n/a
     - Metal1 (Via1 pads), Via1, Metal2, Via2, Metal3

Bit 5 loses most, 2.4 ns, since its mux is in group 8, 270 um north of the response register, and the select comes
from group 3. Every touched path keeps more than 1.5 ns of setup and gains hold, so nothing was repaired.

Checks on the change's layout, each run apart before the whole sign-off run: ``make equiv`` passes (135 output bits
and 2,554 macro pins compared, with the 65 copies of clock gates joined back first); ``--only frozen`` 15 of 15
items, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at
39; ``--only slack,electrical`` 42 of 42 and 19 of 19. A first ``[frozen]`` run that also held Metal1 failed on 27
Via1 pads, added or removed at the touched pins, so Metal1 is counted as changed. The whole sign-off runs are
signoff-10 and release-3.1.
