Reset fixes of release 2.0
==========================

Two runs decided the reset changes of release 2.0 (review table, N4 and N5). Each was run first on the reset logic
of release 1.1, where it fails, and then on 2.0's.

Reset offset sweep (N4)
-----------------------

Release 1.1 emptied the write FIFO only when each domain saw both resets low through its own synchronizer, so its
interface required the two resets to overlap by at least eight ``fab_clk`` cycles or lie eight apart. The sweep in
``test=reset_length`` puts the falls of ``rst_n`` and ``fab_rst_n`` -20 to +20 ``fab_clk`` cycles apart in 82
trials, with lengths of 160 to 300 ns, random phases of both clocks, 2 to 8 calibration writes answered OKAY and
still queued, an access right after both releases, and a readback. The bench's reset-spacing check is off for it.

On the RTL of commit 36d9c06 (release 1.1's reset logic with the new divider) the run fails in trials 33, 34, 48,
51, 52 and 72, all with gaps or overlaps of a few tens of ns, with garbage written and writes lost::

    reset offset: trial 48, fab_rst_n fell -255.9 ns after rst_n, rst_n low 168.4 ns from 8.96 ns after a clk
    edge, fab_rst_n low 237.3 ns, gap 18.6 ns: queued write 2 of 7, calibration 038c reads 2d1502b8, neither the
    queued 45d702d5 nor the earlier 410f02f1
    ... queued write 5 of 7 landed, but write 1 did not
    BENCH FAIL

Cause: the fabric side had cleared its write pointer while the core side had not cleared its read pointer, so the
core popped entries that were never written and skipped the first queued one. Fix (e65c452): the fabric side alone
decides that both resets overlap, the core clears its read pointer in a four-phase handshake while no write of its
own is in flight, the fabric side clears its pointer only after the acknowledge, and the core waits to see the
cleared pointer before it reads the FIFO again. The AHB slave answers ERROR meanwhile. On the RTL of release 2.0
the same run passes::

    reset offset: 82 trials, falls up to 20 fab_clk cycles apart either way, 2 to 8 writes queued
    reset offset: 39 overlaps of 40 ns or more, every one emptied the FIFO
    reset offset: 28 with fab_rst_n up before rst_n fell or down 80 ns or more after rst_n rose, every queued write landed
    reset offset: 15 in between, 2 with only some of the queued writes landed
    reset offset: every outcome a prefix of the queue
    BENCH PASS

Cut fabric write (N5)
---------------------

A core reset that falls in the setup window of the ``clk`` edge that starts a fabric write can leave the request
registers with old or mixed bits while the write flop is set. A simulator without delays cannot make that race by
itself, so ``make cut-write`` runs the calibration block alone and sets the race up on the edge: the reset falls
0.1 ns after it, the write flop is captured high, and the request registers are forced to all old bits, all new
bits or a random mix, over 1,024 trials, each followed by a comparison of all 8,192 words. On release 1.1's block
(``make test-cut-write``, from db56212)::

    fault: another word changed, trial 2 (mixed) writing word 0x0bfc, word 0x1fec holds bfec7c21 for bfec7c4b
    fault: written word neither old nor new, trial 3 (mixed), word 0x1d32 holds 9aa2de7d, old bd32de41, new da88de7d
    cut write: FAIL, 622 of 1024 trials (122 all old, 0 all new, 500 mixed) changed another word or left the
    written one mixed

Fix (e65c452): the macros' write enable is qualified with the core reset level, which is low on the next edge. On
release 2.0's block::

    cut write: PASS, 1024 trials (256 all old, 256 all new, 512 mixed), 605 with the request registers on another
    word, 8192 words read back

Not checked: the check forces the registers instead of simulating the cells with delays, and a reset that falls
within the macro's own setup time of the edge on which a correct write reaches it can still leave that one word
undefined (interface, section "Resets").
