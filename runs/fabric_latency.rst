========================
Fabric latency tolerance
========================

The frozen design was run in the top-level testbench with the fabric model's
latency raised from the plan's 100 ns, to find how far the decoder rate and
the underflow budget reach. The RTL was not changed. The testbench takes the
latency from ``+fabric_latency_ns=L`` and the FETCH.OUTSTANDING field of its
register setup from ``+outstanding=N`` (commit e9273bc), and every run prints
both, for example::

   fabric latency 105.0 ns, FETCH.OUTSTANDING 48, at most 48 bursts in flight

The model gives every burst the same latency from the AR handshake to the
first R beat, with one beat per fab_clk cycle and no other traffic. Each
figure is from one run at seed 1. The bench build is the Verilator build of
the sign-off bench step, which passed with the changed testbench and the
figures of the frozen design (``decoder_rate_pct`` 100, ``fourbeat_rate_pct``
83.7, frame from 1,701 to 65,703 ns).

Decoder rate
============

The workload run (coded tiles of 1 to 3 beats at 90 degrees, 2.45 beats a
tile with headers) prints ``decoder_rate_pct``. The search started at 100 ns
and halved the step down to 5 ns for each setting.

======= ============================= =============================
latency OUTSTANDING 32                OUTSTANDING 48
======= ============================= =============================
70 ns   100.0 (full FIFO window)      not run
75 ns   100.0 (full FIFO window)      not run
80 ns   no figure, bench fails        not run
85 ns   99.7                          not run
90 ns   94.9                          not run
100 ns  86.2                          100.0 (full FIFO window)
105 ns  not run                       103.1
110 ns  not run                       99.0
======= ============================= =============================

A figure without a note is measured over the longest busy stretch less 200 ns
at each end, because no tile beat was refused. Such a window measures the port
side, and the read-beat FIFO can absorb a surplus over it, so 103.1 at 105 ns
says that the port stayed ahead of the decoder and not that the decoder ran
faster than its rate. At 80 ns with 32 the read-beat FIFO filled, but only
for 904 ns::

   decoder_rate_pct window: 904.0 ns, 4064.1 tile pixels, 628 beats (0.695 beats per ns); rready low for 683.0 ns at most
   BENCH FAIL 65664.473 ns workload: sustained window of 904.0 ns is under 1 us

The bench then gives no figure, so 75 ns is the largest latency with a
figure of 100 at the reset value. With ``+trace`` the bursts in flight were
counted at each request. At 32, 148 of the 4,500 requests (75 ns) and 176
(85 ns) filled the limit. At 48 no request came near it: at most 42 bursts
were in flight at 100 ns and 40 at 105 and 110 ns, so the loss at 110 ns
comes from the walker's header lookahead and not from FETCH.OUTSTANDING. All
workload runs other than 80 ns at 32 ended with ``BENCH PASS`` and a
``scanout_rate_pct`` of 100.

Stall
=====

The stall run (raw tiles at 90 degrees, a 10 us fabric stall after the first
header read of band 3 and another after that of band 9) passes when no
pix_clk cycle inside the frame lacks data and STATUS.UNDERFLOW is clear. The
bench uses FETCH.OUTSTANDING 32 in this run. The runs at 48 were added to see
the setting that the workload needs.

======= ============================= =============================
latency OUTSTANDING 32                OUTSTANDING 48
======= ============================= =============================
100 ns  pass (sign-off bench step)    not run
150 ns  pass                          not run
200 ns  pass                          not run
225 ns  pass                          not run
250 ns  pass                          not run
255 ns  pass                          not run
260 ns  fail, 42 cycles               not run
265 ns  fail, 96 cycles               not run
270 ns  fail, 150 cycles              not run
275 ns  fail, 203 cycles              not run
300 ns  fail, 473 cycles              pass
305 ns  not run                       pass
310 ns  not run                       fail, 38 cycles
315 ns  not run                       fail, 86 cycles
325 ns  not run                       fail, 179 cycles
335 ns  not run                       fail, 272 cycles
350 ns  not run                       fail, 413 cycles
======= ============================= =============================

Every failing run stops the output before entry 8,640, the first transfer of
line 12 and of band 3, the band admitted just before the first stall::

   BENCH FAIL 28494.833 ns pixel output: pix_valid low inside frame 0 at entry 8640
   BENCH FAIL stall: 42 errors

The gap falls between lines, so STATUS.UNDERFLOW stays clear and only the
strict output check fails. The largest latency with no gap is 255 ns at 32
and 305 ns at 48.

Commands
========

From the worktree root, the sign-off bench step and then the bench binary it
built, with the command line of its run logs and the two plusargs::

   signoff run signoff/toroa_dtl.toml --only lock,design,bench -j 3 --out build/signoff/bench
   prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/bench/bench/obj/bench \
     +verilator+seed+1 +test=workload +fabric_latency_ns=105 +outstanding=48
   prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/bench/bench/obj/bench \
     +verilator+seed+1 +test=stall +fabric_latency_ns=255 +outstanding=32

Each run took about 2 s. The nine runs at the edges (workload at 75, 80 and
100 ns with 32 and at 105 and 110 ns with 48, stall at 255 and 260 ns with 32
and at 305 and 310 ns with 48) were repeated in the project's simulator from
the same files, with the same figures and failures.

A latency of 0 or less and an OUTSTANDING value outside 0 to 63 end the run
with ``BENCH FAIL`` before reset, which was seen with ``+outstanding=64``,
``+fabric_latency_ns=0`` and ``+fabric_latency_ns=abc``.

Not run
=======

Other seeds, a latency that changes from burst to burst, other traffic on the
fabric, the fourbeat, flip and widefull cases, 0 and 180 degrees (one header
beat per eight tiles, so fewer bursts), LOW mode and the gate-level netlist.
Steps finer than 5 ns were not tried, and the workload at 48 was not run
below 100 ns.
