Power of release 2.0 by unit and kind
=====================================

Release 2.0 takes 41.57 mW on the workload at the slow corner (sign-off run signoff-6, commit e048849, whose final
layout equals release 2.0's). We split that figure by kind, unit, clock gate and register group with
``make power-table``, which runs ``scripts/power_table.py`` on the sign-off command's per-instance power
(``power/instances.tsv``), its activity file and the routed netlist of that run. The tables below are the script's
output, copied unchanged.

Findings
--------

- The clock tree takes 10.97 mW in 2,943 buffers: 5.04 mW in the 551 buffers ahead of the clock gates (both
  clocks) and 5.94 mW in the 2,392 behind them. The gates themselves take 0.18 mW.
- 21 register groups run their clock at the full rate while their outputs change on under 5% of the edges. They
  hold 4,198 flops and 14.20 mW of flop power, with 3.09 mW of leaf buffers behind their gates. The largest are the
  ungated ``u_average`` and ``u_projection`` (2.16 mW each), the ``~hold`` gates of ``u_pager`` (1.88 mW),
  ``u_post`` (1.79 mW) and ``u_fit`` (1.17 mW, whose outputs did not change once on the workload), the ungated
  ``u_regs`` (0.91 mW), ``u_fabric_cdc`` on ``fab_clk`` (0.75 mW) and ``u_record_out`` (0.73 mW).
- 20 of the 98 gates have an enable duty of 1.000 on the workload: the eight lanes, ``u_fit``, ``u_pager``,
  ``u_post``, the two pipeline gates of ``u_ingress`` and the control gates. The lanes and the ingress pipeline
  take new data on 9% to 47% of their edges and are not flagged.
- The macros take 3.81 mW, 3.67 mW of it in the four calibration macros, and the combinational logic 3.22 mW.

Each later change in release 2.1 names the row of these tables that it acts on, and the figures after it are given
in the section "After the changes".

Check of the script
-------------------

The per-instance power sums to the sign-off command's total within 0.01 mW, or the script fails. ``make
test-power-table`` gives it an instance table without the ``leakage_w`` column and an activity file with an
unparsed line (``tests/cases/power_table_*``), and both fail with the expected message. A missing file, a flop
clock pin without activity and a total that differs from the report also failed, each in one run by hand.

.. Written by scripts/power_table.py from build/signoff/saluda_sme/power/instances.tsv, build/signoff/saluda_sme/activity/activity.tcl, build/signoff/saluda_sme/layout/final.v, build/signoff/saluda_sme/report.json; do not edit by hand.

Power is the sign-off command's figure per instance. The instances sum to 41.57 mW against 41.57 mW in its report. The
clock roots, found back from the flops' clock pins, are ``clk`` (2.15982e+08 toggles/s) and ``fab_clk`` (9.99989e+07
toggles/s).

Power by kind
-------------

============================  ===========  =========  =====
kind                          clock        instances  mW
============================  ===========  =========  =====
flops                         ``clk``         15,899  22.61
flops                         ``fab_clk``        512   0.78
clock buffers ahead of gates  ``clk``            475   4.59
clock buffers ahead of gates  ``fab_clk``         76   0.45
clock gates                   ``clk``             98   0.18
clock buffers behind gates    ``clk``          2,392   5.94
combinational                                107,120   3.22
macros                                             9   3.81
other (fill, antenna)                        199,638   0.00
total                                        326,219  41.57
============================  ===========  =========  =====

The sign-off command's own split counts the clock gates as clock power, and fill and antenna cells as combinational.
The rows above, summed the same way, compare with it as follows.

=============  ===============  =============  ===============
group          rows above (mW)  sign-off (mW)  difference (mW)
=============  ===============  =============  ===============
sequential               23.39          23.39            +0.00
clock                    11.15          11.15            +0.00
combinational             3.22           3.22            +0.00
macro                     3.81           3.81            +0.00
=============  ===============  =============  ===============

Clock nets reach no pin other than buffer inputs, clock gate clock pins and the clock pins of flops and macros.

Power by unit
-------------

A unit is the first part of an instance name. Combinational cells with flat names, from synthesis and from timing
repair, are given to the unit whose cells their output cone reaches, through other flat-named cells, up to the next
flop, clock gate, macro or output port. Of 105,514 such cells, 102,692 reach exactly one unit. 2,649 reach several
units, 171 reach output ports only and 2 drive nothing, and these keep rows of their own. A clock buffer behind a gate
is counted in the gate's unit, and one ahead of the gates in the clock trunk.

=========================  ======  ========  =====  ========  ================  ================  =========  ========
unit                       flops   flops mW  gates  gates mW  clock buffers mW  combinational mW  macros mW  total mW
=========================  ======  ========  =====  ========  ================  ================  =========  ========
gen_lane[0]                   178      0.71      1      0.00              0.23              0.18       0.00      1.12
gen_lane[1]                   133      0.55      1      0.00              0.19              0.17       0.00      0.92
gen_lane[2]                   133      0.56      1      0.00              0.18              0.17       0.00      0.91
gen_lane[3]                   133      0.56      1      0.00              0.19              0.21       0.00      0.96
gen_lane[4]                   133      0.56      1      0.00              0.21              0.18       0.00      0.95
gen_lane[5]                   133      0.55      1      0.00              0.19              0.18       0.00      0.93
gen_lane[6]                   133      0.56      1      0.00              0.18              0.18       0.00      0.93
gen_lane[7]                   133      0.56      1      0.00              0.19              0.19       0.00      0.94
u_ahb                          24      0.04      0      0.00              0.00              0.02       0.00      0.05
u_average                     596      2.16      0      0.00              0.00              0.16       0.09      2.41
u_calib                       697      0.49      4      0.01              0.10              0.36       3.67      4.63
u_column_sum                  161      0.63      1      0.00              0.25              0.08       0.00      0.96
u_core_reset                    2      0.01      0      0.00              0.00              0.00       0.00      0.01
u_divider                   2,656      0.48     27      0.04              0.24              0.06       0.00      0.81
u_fabric_cdc                  582      1.06      0      0.00              0.00              0.06       0.00      1.12
u_fit                         335      1.17      1      0.00              0.52              0.00       0.00      1.70
u_ingress                     723      3.34      4      0.01              0.92              0.48       0.00      4.74
u_moments                   1,044      0.11     10      0.01              0.03              0.05       0.00      0.21
u_pager                       506      1.88      1      0.00              0.95              0.08       0.00      2.91
u_post                        495      1.79      1      0.00              0.66              0.03       0.00      2.49
u_projection                  598      2.16      0      0.00              0.00              0.07       0.05      2.27
u_record_out                  500      0.90      4      0.01              0.08              0.01       0.00      1.00
u_regs                        248      0.91      0      0.00              0.00              0.04       0.00      0.95
u_segmenter                 1,125      0.32      7      0.01              0.10              0.10       0.00      0.54
u_spectrum_out                104      0.40      1      0.00              0.03              0.00       0.00      0.43
u_spike_table               4,902      0.94     29      0.04              0.50              0.09       0.00      1.57
u_stall                         4      0.01      0      0.00              0.00              0.00       0.00      0.01
clock trunk (``clk``)           0      0.00      0      0.00              4.59              0.00       0.00      4.59
clock trunk (``fab_clk``)       0      0.00      0      0.00              0.45              0.00       0.00      0.45
several units                   0      0.00      0      0.00              0.00              0.06       0.00      0.06
output ports only               0      0.00      0      0.00              0.00              0.00       0.00      0.00
no load                         0      0.00      0      0.00              0.00              0.00       0.00      0.00
other (fill, antenna)           0      0.00      0      0.00              0.00              0.00       0.00      0.00
total                      16,411     23.39     98      0.18             10.97              3.22       3.81     41.57
=========================  ======  ========  =====  ========  ================  ================  =========  ========

Clock gates
-----------

The enable duty is the static probability of the gate's enable pin (GATE). The clock duty is the toggle rate of its
output (GCLK) over that of its root clock, which is the rate the flops behind it see. Flops and buffers are those
behind the gate up to the next gate.

==========================================  ==============  =======  =====  ======  ===========  ==========  ========  ==========  =======
gate                                        unit            clock    flops  macros  enable duty  clock duty  flops mW  buffers mW  gate mW
==========================================  ==============  =======  =====  ======  ===========  ==========  ========  ==========  =======
gen_lane[0].u_lane.u_lane_gate.u_cell       gen_lane[0]     ``clk``    178       0        1.000       1.000      0.71        0.23     0.00
gen_lane[1].u_lane.u_lane_gate.u_cell       gen_lane[1]     ``clk``    133       0        1.000       1.000      0.55        0.19     0.00
gen_lane[2].u_lane.u_lane_gate.u_cell       gen_lane[2]     ``clk``    133       0        1.000       1.000      0.56        0.18     0.00
gen_lane[3].u_lane.u_lane_gate.u_cell       gen_lane[3]     ``clk``    133       0        1.000       1.000      0.56        0.19     0.00
gen_lane[4].u_lane.u_lane_gate.u_cell       gen_lane[4]     ``clk``    133       0        1.000       1.000      0.56        0.21     0.00
gen_lane[5].u_lane.u_lane_gate.u_cell       gen_lane[5]     ``clk``    133       0        1.000       1.000      0.55        0.19     0.00
gen_lane[6].u_lane.u_lane_gate.u_cell       gen_lane[6]     ``clk``    133       0        1.000       1.000      0.56        0.18     0.00
gen_lane[7].u_lane.u_lane_gate.u_cell       gen_lane[7]     ``clk``    133       0        1.000       1.000      0.56        0.19     0.00
u_calib.u_fabric_data_gate.u_cell           u_calib         ``clk``    128       0        0.000       0.000      0.04        0.00     0.00
u_calib.u_read_gate.u_cell                  u_calib         ``clk``    256       0        0.161       0.161      0.28        0.08     0.00
u_calib.u_request_gate.u_cell               u_calib         ``clk``     49       0        0.161       0.161      0.04        0.01     0.00
u_calib.u_save_gate.u_cell                  u_calib         ``clk``    256       0        0.000       0.000      0.08        0.00     0.00
u_column_sum.u_sum_gate.u_cell              u_column_sum    ``clk``    161       0        1.000       1.000      0.63        0.25     0.00
u_divider.gen_unit[0].u_gate_job.u_cell     u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[0].u_gate_step.u_cell    u_divider       ``clk``    116       0        0.018       0.018      0.01        0.01     0.00
u_divider.gen_unit[1].u_gate_job.u_cell     u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[1].u_gate_step.u_cell    u_divider       ``clk``    116       0        0.018       0.018      0.01        0.01     0.00
u_divider.gen_unit[2].u_gate_job.u_cell     u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[2].u_gate_step.u_cell    u_divider       ``clk``    116       0        0.018       0.018      0.01        0.00     0.00
u_divider.gen_unit[3].u_gate_job.u_cell     u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[3].u_gate_step.u_cell    u_divider       ``clk``    116       0        0.018       0.018      0.01        0.00     0.00
u_divider.gen_unit[4].u_gate_job.u_cell     u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[4].u_gate_step.u_cell    u_divider       ``clk``    116       0        0.018       0.018      0.01        0.01     0.00
u_divider.gen_unit[5].u_gate_job.u_cell     u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[5].u_gate_step.u_cell    u_divider       ``clk``    116       0        0.018       0.018      0.01        0.01     0.00
u_divider.gen_unit[6].u_gate_job.u_cell     u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[6].u_gate_step.u_cell    u_divider       ``clk``    116       0        0.018       0.018      0.01        0.00     0.00
u_divider.gen_unit[7].u_gate_job.u_cell     u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[7].u_gate_step.u_cell    u_divider       ``clk``    116       0        0.018       0.018      0.01        0.00     0.00
u_divider.gen_unit[8].u_gate_job.u_cell     u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[8].u_gate_step.u_cell    u_divider       ``clk``    116       0        0.018       0.018      0.01        0.00     0.00
u_divider.gen_unit[9].u_gate_job.u_cell     u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[9].u_gate_step.u_cell    u_divider       ``clk``    116       0        0.018       0.018      0.01        0.00     0.00
u_divider.gen_unit[10].u_gate_job.u_cell    u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[10].u_gate_step.u_cell   u_divider       ``clk``    116       0        0.018       0.018      0.01        0.00     0.00
u_divider.gen_unit[11].u_gate_job.u_cell    u_divider       ``clk``     78       0        0.001       0.001      0.00        0.00     0.00
u_divider.gen_unit[11].u_gate_step.u_cell   u_divider       ``clk``    116       0        0.018       0.018      0.01        0.00     0.00
u_divider.u_gate_control.u_cell             u_divider       ``clk``     90       0        1.000       1.000      0.32        0.17     0.00
u_divider.u_gate_magnitude.u_cell           u_divider       ``clk``    180       0        0.009       0.009      0.01        0.00     0.00
u_divider.u_gate_result.u_cell              u_divider       ``clk``     58       0        0.009       0.009      0.00        0.00     0.00
u_fit.u_clock_gate.u_cell                   u_fit           ``clk``    335       0        1.000       1.000      1.17        0.52     0.00
u_ingress.gen_store[0].u_store_gate.u_cell  u_ingress       ``clk``    100       0        0.000       0.000      0.07        0.00     0.00
u_ingress.gen_store[1].u_store_gate.u_cell  u_ingress       ``clk``    100       0        0.000       0.000      0.07        0.00     0.00
u_ingress.u_pipeline_gate.u_cell            u_ingress       ``clk``    388       0        1.000       1.000      2.26        0.68     0.00
u_ingress.u_stage1_gate.u_cell              u_ingress       ``clk``    130       0        1.000       1.000      0.93        0.24     0.00
u_moments.u_gate_control.u_cell             u_moments       ``clk``      9       0        1.000       1.000      0.03        0.01     0.00
u_moments.u_gate_divisor.u_cell             u_moments       ``clk``     68       0        0.005       0.005      0.00        0.00     0.00
u_moments.u_gate_first.u_cell               u_moments       ``clk``     50       0        0.005       0.005      0.00        0.00     0.00
u_moments.u_gate_fit_job.u_cell             u_moments       ``clk``    131       0        0.000       0.000      0.00        0.00     0.00
u_moments.u_gate_minuend.u_cell             u_moments       ``clk``     94       0        0.005       0.005      0.00        0.00     0.00
u_moments.u_gate_mom_job.u_cell             u_moments       ``clk``    139       0        0.004       0.004      0.00        0.00     0.00
u_moments.u_gate_operand.u_cell             u_moments       ``clk``    115       0        0.019       0.019      0.01        0.00     0.00
u_moments.u_gate_partial.u_cell             u_moments       ``clk``    219       0        0.019       0.019      0.03        0.01     0.00
u_moments.u_gate_product.u_cell             u_moments       ``clk``    109       0        0.019       0.019      0.01        0.00     0.00
u_moments.u_gate_request.u_cell             u_moments       ``clk``    110       0        0.009       0.009      0.01        0.00     0.00
u_pager.u_clock_gate.u_cell                 u_pager         ``clk``    506       0        1.000       1.000      1.88        0.95     0.00
u_post.u_clock_gate.u_cell                  u_post          ``clk``    495       0        1.000       1.000      1.79        0.66     0.00
u_record_out.u_gate_control.u_cell          u_record_out    ``clk``     44       0        1.000       1.000      0.16        0.08     0.01
u_record_out.u_gate_job.u_cell              u_record_out    ``clk``    139       0        0.004       0.004      0.01        0.00     0.00
u_record_out.u_gate_side.u_cell             u_record_out    ``clk``     54       0        0.004       0.004      0.00        0.00     0.00
u_record_out.u_gate_word.u_cell             u_record_out    ``clk``     65       0        0.009       0.009      0.00        0.00     0.00
u_segmenter.u_gate_control.u_cell           u_segmenter     ``clk``      7       0        1.000       1.000      0.03        0.01     0.00
u_segmenter.u_gate_input.u_cell             u_segmenter     ``clk``     57       0        0.080       0.080      0.02        0.01     0.00
u_segmenter.u_gate_linear.u_cell            u_segmenter     ``clk``    122       0        0.080       0.080      0.05        0.01     0.00
u_segmenter.u_gate_quadratic.u_cell         u_segmenter     ``clk``    208       0        0.080       0.080      0.08        0.02     0.00
u_segmenter.u_gate_result.u_cell            u_segmenter     ``clk``    142       0        0.000       0.000      0.01        0.00     0.00
u_segmenter.u_gate_run.u_cell               u_segmenter     ``clk``    285       0        0.080       0.080      0.10        0.03     0.00
u_segmenter.u_gate_spike.u_cell             u_segmenter     ``clk``    304       0        0.014       0.014      0.04        0.01     0.00
u_spectrum_out.u_transport_gate.u_cell      u_spectrum_out  ``clk``     26       0        1.000       1.000      0.10        0.03     0.00
u_spike_table.gen_slot[0].u_gate.u_cell     u_spike_table   ``clk``    152       0        0.001       0.001      0.00        0.00     0.00
u_spike_table.gen_slot[1].u_gate.u_cell     u_spike_table   ``clk``    152       0        0.002       0.002      0.00        0.00     0.00
u_spike_table.gen_slot[2].u_gate.u_cell     u_spike_table   ``clk``    152       0        0.002       0.002      0.00        0.00     0.00
u_spike_table.gen_slot[3].u_gate.u_cell     u_spike_table   ``clk``    152       0        0.002       0.002      0.01        0.00     0.00
u_spike_table.gen_slot[4].u_gate.u_cell     u_spike_table   ``clk``    152       0        0.003       0.003      0.01        0.00     0.00
u_spike_table.gen_slot[5].u_gate.u_cell     u_spike_table   ``clk``    152       0        0.003       0.003      0.01        0.00     0.00
u_spike_table.gen_slot[6].u_gate.u_cell     u_spike_table   ``clk``    152       0        0.004       0.004      0.01        0.00     0.00
u_spike_table.gen_slot[7].u_gate.u_cell     u_spike_table   ``clk``    152       0        0.004       0.004      0.01        0.00     0.00
u_spike_table.gen_slot[8].u_gate.u_cell     u_spike_table   ``clk``    152       0        0.004       0.004      0.01        0.00     0.00
u_spike_table.gen_slot[9].u_gate.u_cell     u_spike_table   ``clk``    152       0        0.005       0.005      0.01        0.00     0.00
u_spike_table.gen_slot[10].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.005       0.005      0.01        0.00     0.00
u_spike_table.gen_slot[11].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.005       0.005      0.01        0.00     0.00
u_spike_table.gen_slot[12].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.005       0.005      0.01        0.00     0.00
u_spike_table.gen_slot[13].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.006       0.006      0.01        0.00     0.00
u_spike_table.gen_slot[14].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.006       0.006      0.01        0.00     0.00
u_spike_table.gen_slot[15].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.006       0.006      0.01        0.00     0.00
u_spike_table.gen_slot[16].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.007       0.007      0.01        0.00     0.00
u_spike_table.gen_slot[17].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.007       0.007      0.01        0.00     0.00
u_spike_table.gen_slot[18].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.007       0.007      0.01        0.00     0.00
u_spike_table.gen_slot[19].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.007       0.007      0.01        0.00     0.00
u_spike_table.gen_slot[20].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.008       0.008      0.01        0.00     0.00
u_spike_table.gen_slot[21].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.008       0.008      0.01        0.00     0.00
u_spike_table.gen_slot[22].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.008       0.008      0.01        0.00     0.00
u_spike_table.gen_slot[23].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.009       0.009      0.01        0.00     0.00
u_spike_table.gen_slot[24].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.009       0.009      0.01        0.00     0.00
u_spike_table.gen_slot[25].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.009       0.009      0.01        0.00     0.00
u_spike_table.gen_slot[26].u_gate.u_cell    u_spike_table   ``clk``    152       0        0.009       0.009      0.01        0.00     0.00
u_spike_table.u_gate_broadcast.u_cell       u_spike_table   ``clk``    608       0        0.014       0.014      0.05        0.02     0.00
u_spike_table.u_gate_control.u_cell         u_spike_table   ``clk``    190       0        1.000       1.000      0.69        0.40     0.01
==========================================  ==============  =======  =====  ======  ===========  ==========  ========  ==========  =======

Register groups
---------------

Flops are grouped by the clock gate they sit behind, or by unit where they take the root clock directly. The clock
rate is the toggle rate of their clock pins over that of the root clock. Q toggles are given per root clock cycle (the
mean over the group's flops) and per rising edge of their own clock (the group's Q toggles over its clock edges).
Clock buffers are those behind the group's gate. Ungated groups share the trunk.

A group is flagged as clocked with no new data when its clock runs at 90% of the root rate or more while its Q outputs
toggle on under 5% of its clock edges. 21 groups are flagged. They hold 4,198 flops with 14.20 mW of flop power, and
3.09 mW of clock buffers sit behind their gates. Rows are in order of flop power.

==============  ==========================================  =====  ==========  ===================  ==================  ========  ================  ===========
unit            clock source                                flops  clock rate  Q toggles per cycle  Q toggles per edge  flops mW  clock buffers mW  no new data
==============  ==========================================  =====  ==========  ===================  ==================  ========  ================  ===========
u_ingress       u_ingress.u_pipeline_gate.u_cell              388       1.000               0.3137              0.3137      2.26              0.68
u_average       ``clk``, ungated                              596       1.000               0.0123              0.0123      2.16             trunk  yes
u_projection    ``clk``, ungated                              598       1.000               0.0036              0.0036      2.16             trunk  yes
u_pager         u_pager.u_clock_gate.u_cell                   506       1.000               0.0212              0.0212      1.88              0.95  yes
u_post          u_post.u_clock_gate.u_cell                    495       1.000               0.0099              0.0099      1.79              0.66  yes
u_fit           u_fit.u_clock_gate.u_cell                     335       1.000               0.0000              0.0000      1.17              0.52  yes
u_ingress       u_ingress.u_stage1_gate.u_cell                130       1.000               0.4664              0.4664      0.93              0.24
u_regs          ``clk``, ungated                              248       1.000               0.0119              0.0119      0.91             trunk  yes
u_fabric_cdc    ``fab_clk``, ungated                          488       1.000               0.0188              0.0188      0.75             trunk  yes
u_record_out    ``clk``, ungated                              198       1.000               0.0013              0.0013      0.73             trunk  yes
gen_lane[0]     gen_lane[0].u_lane.u_lane_gate.u_cell         178       1.000               0.0746              0.0746      0.71              0.23
u_spike_table   u_spike_table.u_gate_control.u_cell           190       1.000               0.0036              0.0036      0.69              0.40  yes
u_column_sum    u_column_sum.u_sum_gate.u_cell                161       1.000               0.0389              0.0389      0.63              0.25  yes
gen_lane[6]     gen_lane[6].u_lane.u_lane_gate.u_cell         133       1.000               0.0917              0.0917      0.56              0.18
gen_lane[2]     gen_lane[2].u_lane.u_lane_gate.u_cell         133       1.000               0.0910              0.0910      0.56              0.18
gen_lane[4]     gen_lane[4].u_lane.u_lane_gate.u_cell         133       1.000               0.0915              0.0915      0.56              0.21
gen_lane[3]     gen_lane[3].u_lane.u_lane_gate.u_cell         133       1.000               0.0910              0.0910      0.56              0.19
gen_lane[7]     gen_lane[7].u_lane.u_lane_gate.u_cell         133       1.000               0.0912              0.0912      0.56              0.19
gen_lane[1]     gen_lane[1].u_lane.u_lane_gate.u_cell         133       1.000               0.0904              0.0904      0.55              0.19
gen_lane[5]     gen_lane[5].u_lane.u_lane_gate.u_cell         133       1.000               0.0915              0.0915      0.55              0.19
u_divider       u_divider.u_gate_control.u_cell                90       1.000               0.0058              0.0058      0.32              0.17  yes
u_fabric_cdc    ``clk``, ungated                               94       1.000               0.0058              0.0058      0.32             trunk  yes
u_spectrum_out  ``clk``, ungated                               78       1.000               0.0383              0.0383      0.30             trunk  yes
u_calib         u_calib.u_read_gate.u_cell                    256       0.161               0.0623              0.3877      0.28              0.08
u_record_out    u_record_out.u_gate_control.u_cell             44       1.000               0.0028              0.0028      0.16              0.08  yes
u_segmenter     u_segmenter.u_gate_run.u_cell                 285       0.080               0.0087              0.1087      0.10              0.03
u_spectrum_out  u_spectrum_out.u_transport_gate.u_cell         26       1.000               0.0383              0.0383      0.10              0.03  yes
u_segmenter     u_segmenter.u_gate_quadratic.u_cell           208       0.080               0.0098              0.1221      0.08              0.02
u_calib         u_calib.u_save_gate.u_cell                    256       0.000               0.0000            no edges      0.08              0.00
u_ingress       u_ingress.gen_store[0].u_store_gate.u_cell    100       0.000               0.0000              0.2100      0.07              0.00
u_ingress       u_ingress.gen_store[1].u_store_gate.u_cell    100       0.000               0.0000              0.1900      0.07              0.00
u_spike_table   u_spike_table.u_gate_broadcast.u_cell         608       0.014               0.0037              0.2646      0.05              0.02
u_segmenter     u_segmenter.u_gate_linear.u_cell              122       0.080               0.0092              0.1149      0.05              0.01
u_calib         u_calib.u_request_gate.u_cell                  49       0.161               0.0471              0.2935      0.04              0.01
u_calib         ``clk``, ungated                                8       1.000               0.1606              0.1606      0.04             trunk
u_segmenter     u_segmenter.u_gate_spike.u_cell               304       0.014               0.0033              0.2364      0.04              0.01
u_calib         u_calib.u_fabric_data_gate.u_cell             128       0.000               0.0000            no edges      0.04              0.00
u_ahb           ``fab_clk``, ungated                           24       1.000               0.0298              0.0298      0.04             trunk  yes
u_moments       u_moments.u_gate_control.u_cell                 9       1.000               0.0054              0.0054      0.03              0.01  yes
u_moments       u_moments.u_gate_partial.u_cell               219       0.019               0.0027              0.1473      0.03              0.01
u_segmenter     u_segmenter.u_gate_control.u_cell               7       1.000               0.0043              0.0043      0.03              0.01  yes
u_segmenter     u_segmenter.u_gate_input.u_cell                57       0.080               0.0090              0.1127      0.02              0.01
u_ingress       ``clk``, ungated                                5       1.000               0.0001              0.0001      0.02             trunk  yes
u_stall         ``clk``, ungated                                4       1.000               0.0000              0.0000      0.01             trunk  yes
u_moments       u_moments.u_gate_product.u_cell               109       0.019               0.0040              0.2168      0.01              0.00
u_moments       u_moments.u_gate_operand.u_cell               115       0.019               0.0038              0.2072      0.01              0.00
u_divider       u_divider.gen_unit[4].u_gate_step.u_cell      116       0.018               0.0031              0.1708      0.01              0.01
u_divider       u_divider.gen_unit[2].u_gate_step.u_cell      116       0.018               0.0032              0.1759      0.01              0.00
u_divider       u_divider.gen_unit[6].u_gate_step.u_cell      116       0.018               0.0031              0.1680      0.01              0.00
u_divider       u_divider.gen_unit[0].u_gate_step.u_cell      116       0.018               0.0031              0.1681      0.01              0.01
u_divider       u_divider.gen_unit[8].u_gate_step.u_cell      116       0.018               0.0031              0.1726      0.01              0.00
u_divider       u_divider.gen_unit[10].u_gate_step.u_cell     116       0.018               0.0031              0.1728      0.01              0.00
u_divider       u_divider.gen_unit[5].u_gate_step.u_cell      116       0.018               0.0025              0.1349      0.01              0.01
u_divider       u_divider.gen_unit[1].u_gate_step.u_cell      116       0.018               0.0025              0.1381      0.01              0.01
u_divider       u_divider.gen_unit[3].u_gate_step.u_cell      116       0.018               0.0024              0.1321      0.01              0.00
u_divider       u_divider.gen_unit[7].u_gate_step.u_cell      116       0.018               0.0025              0.1367      0.01              0.00
u_divider       u_divider.gen_unit[11].u_gate_step.u_cell     116       0.018               0.0025              0.1411      0.01              0.00
u_divider       u_divider.gen_unit[9].u_gate_step.u_cell      116       0.018               0.0025              0.1406      0.01              0.00
u_divider       u_divider.u_gate_magnitude.u_cell             180       0.009               0.0015              0.1681      0.01              0.00
u_spike_table   u_spike_table.gen_slot[25].u_gate.u_cell      152       0.009               0.0023              0.2603      0.01              0.00
u_spike_table   u_spike_table.gen_slot[26].u_gate.u_cell      152       0.009               0.0024              0.2610      0.01              0.00
u_spike_table   u_spike_table.gen_slot[23].u_gate.u_cell      152       0.009               0.0022              0.2615      0.01              0.00
u_spike_table   u_spike_table.gen_slot[24].u_gate.u_cell      152       0.009               0.0023              0.2614      0.01              0.00
u_spike_table   u_spike_table.gen_slot[22].u_gate.u_cell      152       0.008               0.0022              0.2614      0.01              0.00
u_spike_table   u_spike_table.gen_slot[21].u_gate.u_cell      152       0.008               0.0021              0.2621      0.01              0.00
u_spike_table   u_spike_table.gen_slot[20].u_gate.u_cell      152       0.008               0.0020              0.2618      0.01              0.00
u_spike_table   u_spike_table.gen_slot[19].u_gate.u_cell      152       0.007               0.0019              0.2614      0.01              0.00
u_spike_table   u_spike_table.gen_slot[18].u_gate.u_cell      152       0.007               0.0018              0.2608      0.01              0.00
u_spike_table   u_spike_table.gen_slot[17].u_gate.u_cell      152       0.007               0.0018              0.2608      0.01              0.00
u_spike_table   u_spike_table.gen_slot[15].u_gate.u_cell      152       0.006               0.0017              0.2614      0.01              0.00
u_spike_table   u_spike_table.gen_slot[16].u_gate.u_cell      152       0.007               0.0017              0.2607      0.01              0.00
u_moments       u_moments.u_gate_request.u_cell               110       0.009               0.0021              0.2275      0.01              0.00
u_spike_table   u_spike_table.gen_slot[14].u_gate.u_cell      152       0.006               0.0016              0.2616      0.01              0.00
u_core_reset    ``clk``, ungated                                2       1.000               0.0000              0.0000      0.01             trunk  yes
u_spike_table   u_spike_table.gen_slot[13].u_gate.u_cell      152       0.006               0.0015              0.2610      0.01              0.00
u_spike_table   u_spike_table.gen_slot[12].u_gate.u_cell      152       0.005               0.0014              0.2605      0.01              0.00
u_spike_table   u_spike_table.gen_slot[11].u_gate.u_cell      152       0.005               0.0014              0.2611      0.01              0.00
u_spike_table   u_spike_table.gen_slot[10].u_gate.u_cell      152       0.005               0.0013              0.2620      0.01              0.00
u_spike_table   u_spike_table.gen_slot[9].u_gate.u_cell       152       0.005               0.0012              0.2617      0.01              0.00
u_segmenter     u_segmenter.u_gate_result.u_cell              142       0.000               0.0000              0.3116      0.01              0.00
u_spike_table   u_spike_table.gen_slot[8].u_gate.u_cell       152       0.004               0.0011              0.2625      0.01              0.00
u_spike_table   u_spike_table.gen_slot[7].u_gate.u_cell       152       0.004               0.0010              0.2609      0.01              0.00
u_record_out    u_record_out.u_gate_job.u_cell                139       0.004               0.0012              0.2624      0.01              0.00
u_spike_table   u_spike_table.gen_slot[6].u_gate.u_cell       152       0.004               0.0009              0.2613      0.01              0.00
u_spike_table   u_spike_table.gen_slot[5].u_gate.u_cell       152       0.003               0.0009              0.2628      0.01              0.00
u_spike_table   u_spike_table.gen_slot[4].u_gate.u_cell       152       0.003               0.0008              0.2614      0.01              0.00
u_spike_table   u_spike_table.gen_slot[3].u_gate.u_cell       152       0.002               0.0006              0.2601      0.01              0.00
u_spike_table   u_spike_table.gen_slot[2].u_gate.u_cell       152       0.002               0.0005              0.2638      0.00              0.00
u_spike_table   u_spike_table.gen_slot[1].u_gate.u_cell       152       0.002               0.0004              0.2612      0.00              0.00
u_divider       u_divider.u_gate_result.u_cell                 58       0.009               0.0026              0.2898      0.00              0.00
u_record_out    u_record_out.u_gate_word.u_cell                65       0.009               0.0029              0.3085      0.00              0.00
u_moments       u_moments.u_gate_minuend.u_cell                94       0.005               0.0012              0.2512      0.00              0.00
u_spike_table   u_spike_table.gen_slot[0].u_gate.u_cell       152       0.001               0.0002              0.2702      0.00              0.00
u_moments       u_moments.u_gate_mom_job.u_cell               139       0.004               0.0012              0.2624      0.00              0.00
u_moments       u_moments.u_gate_divisor.u_cell                68       0.005               0.0009              0.1899      0.00              0.00
u_record_out    u_record_out.u_gate_side.u_cell                54       0.004               0.0012              0.2909      0.00              0.00
u_moments       u_moments.u_gate_first.u_cell                  50       0.005               0.0013              0.2830      0.00              0.00
u_divider       u_divider.gen_unit[7].u_gate_job.u_cell        78       0.001               0.0002              0.2143      0.00              0.00
u_divider       u_divider.gen_unit[6].u_gate_job.u_cell        78       0.001               0.0001              0.1795      0.00              0.00
u_divider       u_divider.gen_unit[11].u_gate_job.u_cell       78       0.001               0.0002              0.2173      0.00              0.00
u_divider       u_divider.gen_unit[10].u_gate_job.u_cell       78       0.001               0.0001              0.1822      0.00              0.00
u_divider       u_divider.gen_unit[0].u_gate_job.u_cell        78       0.001               0.0001              0.1788      0.00              0.00
u_divider       u_divider.gen_unit[8].u_gate_job.u_cell        78       0.001               0.0001              0.1805      0.00              0.00
u_divider       u_divider.gen_unit[5].u_gate_job.u_cell        78       0.001               0.0002              0.2150      0.00              0.00
u_divider       u_divider.gen_unit[2].u_gate_job.u_cell        78       0.001               0.0001              0.1824      0.00              0.00
u_divider       u_divider.gen_unit[3].u_gate_job.u_cell        78       0.001               0.0002              0.2202      0.00              0.00
u_divider       u_divider.gen_unit[9].u_gate_job.u_cell        78       0.001               0.0002              0.2149      0.00              0.00
u_divider       u_divider.gen_unit[4].u_gate_job.u_cell        78       0.001               0.0001              0.1801      0.00              0.00
u_divider       u_divider.gen_unit[1].u_gate_job.u_cell        78       0.001               0.0002              0.2133      0.00              0.00
u_moments       u_moments.u_gate_fit_job.u_cell               131       0.000               0.0001              0.3531      0.00              0.00
==============  ==========================================  =====  ==========  ===================  ==================  ========  ================  ===========
