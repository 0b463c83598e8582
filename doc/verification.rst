=======================
Toroa-DTL verification
=======================

Reference model
===============

The reference model (``model/dtl_model.py``) is written in Python 3.11 with
the standard library only. It implements the data formats, walk order and line
slots of the block plan to the bit, and is the source of every expected value
in the case files. It provides:

* surface building: from a source image of RGBA1010102 pixels and a choice per
  tile (raw, or coded with given residual widths), the memory beats of the
  surface and its header plane;
* decoding: the source image decoded from memory, and the expected output of
  one frame as 62-bit entries;
* the walk: the header and tile bursts of one frame with address, ARLEN and
  descriptor, in walk order;
* the line-slot check over back-to-back frames;
* fetch figures per frame and the port-bound decoder rate.

The expected output is built from the memory image only. Each tile read of the
walk is decoded from its beats, rotated and mirrored inside the tile and
placed at its output position. A second path rotates the whole source image by
the pixel table of the plan, and the self-tests require both to agree.

The surface builder writes only well-formed coded tiles. Each channel minimum
in the header is the smallest value in the tile, every residual fits its
width, and a coded tile takes the fewest beats that hold it. Raw tiles get
length bits 3 in the header plane unless the caller gives others. Beats that
the builder does not write (the tail of a short coded tile's slot, gaps
between surfaces) hold ``deadbeef`` repeated, so that a read outside the
written beats returns data that is easy to recognize.

Output entries
--------------

An entry is the 62-bit word that enters the pixel FIFO, and one output
transfer of ``pix_data``, ``pix_sof`` and ``pix_eol``:

======== =================================================
bits     contents
======== =================================================
61       eol, last transfer of a line
60       sof, first transfer of a frame
59:30    right pixel (output x = 2m+1), bits 29:0 of the source pixel
29:0     left pixel (output x = 2m)
======== =================================================

Line slots
----------

``check_line_slots`` plays admission, band completion and line release in a
random order over a list of frame heights, with running line and band counts
that continue across frames. The walker sees the release count through an
8-bit Gray code delayed by up to three steps and admits by the difference rule
of the plan. The check fails when the difference rule and the direct rule
(band ``j`` needs ``4j-7`` lines released) disagree, when a band is admitted
over a slot whose line is not yet released, when a read finds another line in
its slot, when more than 11 lines are admitted and not released, or when no
step can be taken. An eager setting admits at the first chance with no delay,
which is the closest the walker can run behind the reader.

Frame heights of 32, 1440 and 3200 lines (not multiples of 11) and mixed
heights pass. Slots chosen by the line number within the frame fail at each of
these heights, for example with two frames of 32 lines: line 35 (line 3 of the
second frame) is written over line 25, which is not yet read.

Case files
==========

``python3 model/gen_cases.py`` writes the case folders under ``tests/cases``
from fixed seeds, and every case is below byte address 4 MB. Each folder
contains:

================= ==============================================================
file              contents
================= ==============================================================
``mem.hex``       memory image for ``$readmemh``, one 128-bit beat per line as 32
                  hex digits, beat ``i`` at byte address ``16*i``, after a
                  comment line
``frames.txt``    one frame configuration ``K`` per line: ``src_base hdr_base
                  pages_x pages_y rotation mirror``, hex, rotation 0 to 3 for 0,
                  90, 180 and 270 degrees
``expect_K.hex``  every entry of one whole frame of configuration ``K``, 16 hex
                  digits a line, after a comment line
``reads_K.txt``   the bursts of that frame in walk order: ``kind address arlen
                  descriptor``, hex, kind 0 for a header beat and 1 for a tile,
                  descriptor ``{frame start, coded, beats-1}``
``stats.txt``     fetch figures per configuration
================= ==============================================================

The order of header reads among tile reads depends on the header lookahead,
so ``reads_K.txt`` fixes the order of the tile reads and the order of the
header reads, and each header read comes before the first tile of its page in
that band. A page's header beat is read again in every band that crosses the
page.

=========== ========================== ============================== =====================================
case        surfaces (pages)           configurations                 tiles
=========== ========================== ============================== =====================================
orient      two of 2 x 2 (64 x 32)     0, 90, 180, 270, each without  raw, and coded of 1 to 4 beats with
                                       and with mirror, alternating   the width-sum edges 0, 5, 6, 13, 14,
                                       surfaces                       21, 22, 29; raw length bits 0 to 3
flip        A and B, 1 x 4 (32 x 64)   A at 90, B at 90 (page flip),  as orient
                                       B at 270 mirrored (rotation
                                       change); 32 lines a frame
workload    1 x 90 (32 x 1440)         90                             coded, 1, 2 and 3 beats in shares of
                                                                      20, 40 and 40%
fourbeat    1 x 90                     90                             coded, width sums 22 to 29
stall       1 x 90                     90, then 90 mirrored           raw
widefull    45 x 1 (1440 x 16)         0                              coded as workload
=========== ========================== ============================== =====================================

Fetch figures
-------------

Beats per tile include header beats. The port bound is 3.556 beats per tile
(16 bytes per ns against 16 pixels per four 1.125 GHz cycles), and the rate is
the decoder rate that the port allows, capped at 100%.

=========== ======= ============ ============== ================ ========== ========
case        tiles   data beats   header beats   beats per tile   rate, 90   rate, 0
=========== ======= ============ ============== ================ ========== ========
workload    2,880   6,340        720            2.451            100%       100%
fourbeat    2,880   11,520       720            4.250            83.7%      86.2%
stall       2,880   11,520       720            4.250            83.7%      86.2%
widefull    1,440   3,163        180            2.322 (at 0)     100%       100%
=========== ======= ============ ============== ================ ========== ========

Self-tests
==========

``python3 -m unittest tests/test_model.py`` checks the model against
hand-worked vectors and against itself:

============== =================================================================
group          checks
============== =================================================================
TileFormat     swizzle slots, raw and coded bit layout against fixed beats,
               coded lengths at the width-sum edges, channel wrap, malformed
               tiles, header plane nibbles, encode and decode round trip
Orientation    pixel table corners, rotation and mirror identities, in-tile
               gather against the pixel table, walk output against the pixel
               table in all eight orientations, sof and eol positions
Walk           first bursts of a 90-degree frame, every tile read once, header
               count per band, header before its page, ARLEN from the header
               plane, no burst across 4 KB
LineSlots      running slots over frames of 32, 1440 and 3200 lines, failure of
               per-frame slots, bank addresses, Gray count steps, admission rule
FetchFigures   port bound, four-beat and raw rates at 90 and 0 degrees
CaseFiles      every case from memory against its source image, committed files
               equal to a fresh run of the generator, case files decoded from
               ``mem.hex`` against ``expect_K.hex``, total size below 6 MB
============== =================================================================

``DTL_MODEL_DIR`` points the tests at another copy of the model.

Testbench
=========

The top-level testbench ``toroa_dtl_tb`` (``tb/toroa_dtl_tb.sv``) holds the
block once, as instance ``dut``, and checks it only at its ports. It is written
from the block plan and the interface notes, reads the case files of the
reference model, and runs in Verilator (``--binary --timing``) and in the
simulator. One run is chosen by ``+test=NAME``. Each run ends with
``BENCH PASS``, or with ``BENCH FAIL`` and a count after one line for each of
the first failures. A failure line gives the time, the check, and the expected
and seen values.

Components
----------

================================ ======================================================================
module                           job
================================ ======================================================================
``tb_fabric``                    AXI4 read slave over the ``mem.hex`` image that checks the read
                                 requests (in order, one ID, first beat 100 ns after the AR
                                 handshake, up to 64 bursts accepted, one beat per fab_clk cycle
                                 while RREADY is high, stalls that hold ARREADY and RVALID low, and
                                 RRESP of SLVERR on request)
``tb_axil_master``               AXI4-Lite master on ``cfg_clk_out`` that checks the responses, with
                                 the address and data channels of a write offset by chosen numbers of
                                 cycles
``tb_pixel_checker``             drives ``pix_ready`` (always high, or high with a set probability)
                                 and compares every transfer with the expected frames
``tb_passthru_checker``          drives a new random ``wb_in`` every fab_clk cycle and compares
                                 ``wb_out`` with the word driven two cycles earlier, in every run
================================ ======================================================================

The clocks run at the periods of the plan (fab_clk 1.000 ns, core_a_clk 0.889
ns, core_b_clk 1.778 ns, pix_clk 2.778 ns, or 6.667 ns in LOW) from phase
offsets chosen so that no two clocks share an edge. ``scan_mode``,
``scan_en`` and ``scan_in`` are held low, and so is ``scan_clk`` except in
``modeswitch``, where it runs at 10 ns. The bench drives every
synchronous input on the falling edge of its clock and samples the outputs on
the rising edge. The three resets start low together and each is released at
its minimum length (16 fab_clk cycles, 100 ns and 16 pix_clk cycles). The
registers are always programmed in the order of the plan: the shadow
registers, then CTRL.UPDATE, then CTRL.ENABLE. A later configuration is written
while the current frame scans out, with CTRL written as 3 so that ENABLE stays
set.

Checks
------

Read requests are held to AXI4 and to the walk. ARVALID stays high with a
stable request until ARREADY, ARLEN is 0 to 3, addresses are beat aligned and
no burst crosses 4 KB. Every read falls in a header plane or a surface of the
case, header reads are one beat, and tile reads start at a 64-byte slot. The
tile reads of each frame must follow ``reads_K.txt`` in order with its ARLEN,
the header reads must follow it in order, and a tile read must come after the
header read of its page in the same band. The number of bursts in flight never
exceeds FETCH.OUTSTANDING. ARCACHE and ARPROT equal the FETCH fields, and ARQOS
is QOS_NORMAL or QOS_URGENT. A header beat is never refused.

Every pixel transfer is compared with ``expect_K.hex``, sof and eol included.
A frame must be whole: a sof inside a frame, or a transfer after a frame's last
entry that is not a sof, fails. While ``pix_valid`` is high and ``pix_ready``
low the output must hold. The strict runs named below also fail on any cycle with
``pix_ready`` high and ``pix_valid`` low inside a frame or between two frames.

On the register port every response must be OKAY, BVALID and RVALID hold
with their data until taken, RVALID comes in the cycle after the AR handshake,
and no response comes without a request. From the end of the power-on reset
``cfg_clk_out`` must have no high or low phase under 400 ps, and away from mode
switches and core resets its period must be two periods of the selected core
source.

While a reset is low, the ports of its domain must accept nothing:
``m_axi_arvalid`` and ``m_axi_rready`` low during a fab reset, the AXI4-Lite
ready and valid outputs low during a core reset, and ``pix_valid`` low during a
pix reset. The check starts four cycles after the reset falls, the time its
three-stage synchronizer and one register take.

After any reset, transfers may go on as a continuation of the frame in
progress, and the next sof must start a whole frame of the configuration in
use. A read request raised within 40 ns of the start of a core reset, or while
a pix reset is low, must continue the old walk. The first one raised after
every reset has ended must be the first header read of a new frame, and a
request raised between those times fails. A fab reset voids the old walk at
once.

A watchdog ends a run that makes no pixel transfer for 30 us, and every run
has a time limit.

Runs
----

=============== ========== ======================================================================
run             case       what it checks
=============== ========== ======================================================================
``workload``    workload   one whole frame of coded tiles at 90 degrees with ``pix_ready`` high
                           and FETCH.OUTSTANDING 48, and the start of the next, printing
                           ``decoder_rate_pct``, ``scanout_rate_pct``, and the frame's start and
                           end (``frame_start_ns``, ``frame_end_ns``) for the power window
``fourbeat``    fourbeat   the first lines of four-beat coded tiles, printing ``fourbeat_rate_pct``
``orient``      orient     eight frames back to back, each in the next configuration (every
                           rotation and mirror), ``pix_ready`` high 80% of cycles and ARREADY low
                           20% of cycles
``flip``        flip       page flip, then rotation and mirror change, frames back to back, every
                           line, and a fourth frame that repeats the third
``stall``       stall      raw tiles at 90 degrees and FETCH.OUTSTANDING 32, a 10 us stall just
                           after the first header read of band 3, and another just after that of
                           band 9 while the reader is in the last band of frame 0, with frame 1
                           mirrored, six lines into frame 1, and STATUS.UNDERFLOW and READ_ERROR
                           clear at the end
``modeswitch``  workload   PERF to LOW after two lines, pix_clk at 6.667 ns and a register read
                           in LOW for 3 us, pix_clk back at 2.778 ns and LOW to PERF, printing
                           ``switch_to_low_ns`` and ``switch_to_perf_ns``, each at most 30 ns,
                           all with scan_clk running at 10 ns and scan_mode low
``resets``      orient     at 90 degrees, each reset alone with two or more bursts in flight,
                           each alone 300 ns into a 2 us fabric stall, all three together, and
                           each at six phases after a crossing transfer (an R beat for fab_rst_n
                           and core_rst_n, a pixel transfer for pix_rst_n), every reset at its
                           minimum length and followed by a check of 2 to 7 lines of the new
                           frame, the last by a whole frame
``regs``        orient     reset values, writable bits, WSTRB, read-only registers, address bits
                           1:0, undefined addresses, a read and a write of MODE at five offsets,
                           UPDATE without ENABLE, ENABLE, COMMIT and FRAME_COUNT, write-one-to-
                           clear, ``irq``, a half-written configuration, a pending set replaced
                           by a later UPDATE, UPDATE at six times around a commit, READ_ERROR,
                           UNDERFLOW, and ENABLE cleared in a frame
``widefull``    widefull   one whole 1440 x 16 frame at 0 degrees and the start of the next
=============== ========== ======================================================================

The ``workload``, ``fourbeat``, ``flip``, ``stall``, ``modeswitch`` and
``widefull`` runs are strict.

In ``resets`` the bench makes an access in the first cycle after each reset
ends. After ``core_rst_n`` it reads ID and CTRL at once (they must read their
reset values) and programs the configuration again. After ``fab_rst_n`` the
fabric has ARREADY high from the first cycle and answers the first burst in
the next cycle. After ``pix_rst_n`` ``pix_ready`` is high.

In ``regs`` the read of MODE is accepted at five offsets from the write. A
read whose AR handshake comes no later than one cycle after the later of the
write's AW and W handshakes must return the old value, and a later read the
new one, because the write takes place in the cycle after both channels are
held and RDATA is registered at the AR handshake. At least one offset must
give a read in the write's own cycle. Around a commit the bench polls
FRAME_COUNT once to find the commit time, then writes UPDATE at six times one
cfg_clk cycle apart across it, one trial every second frame. The next frame
must be wholly the old or wholly the new configuration, STATUS.PENDING read at
its start must be set exactly when it is the old one, and the frame after must
be the new one. UNDERFLOW is raised by running pix_clk at 0.6 ns for 500 ns,
which outruns the reader inside a line. A fabric stall only starves the output
between lines, which is no underflow, so the flag must then stay as the bench's
own count of cycles without data inside a line says.

Figures
-------

The rates are measured on the R channel, because the bench sees nothing
inside the block. Each accepted beat of a tile of ``c`` beats counts ``16/c``
pixels (header beats count none). The sustained window lies inside the
longest stretch in which tile beats come no more than 50 ns apart, and runs
from the first to the last tile beat refused for a full read-beat FIFO. While
the FIFO is full the decoder takes the beat accepted 64 beats earlier, so the
rate is the slope fitted through those lagged pixel counts, which keeps the
FIFO's mix of tile lengths out of the figure. A stretch with no refused beat
is bound by the port or the walker, and then the window is the stretch less
its first and last 200 ns. The figure is 100 times the rate over 4 pixels per
cycle of the bench's core clock (0.889 ns), and the bench says which window it
used. It also prints the window's port use in beats per ns, which tells a
decoder-bound window (below one) from a port-bound one (one).

``scanout_rate_pct`` is 100 times the transfers of the first whole frame over
the pix_clk cycles with ``pix_ready`` high from its sof to its last transfer.

The mode switch time runs from the change of ``core_clk_sel`` to the end of
the first ``cfg_clk_out`` period at the new rate (3.556 ns in LOW, 1.778 ns in
PERF, within 20 ps).

Running
-------

From the project root, with the kit's Verilog models of the cells that the RTL
instantiates, the two memory macros and the RTL and bench files of
``design.json``::

    verilator --binary --timing -j 2 -Wno-fatal --top-module toroa_dtl_tb -Mdir build/tb/obj FILES
    build/tb/obj/Vtoroa_dtl_tb +test=workload

Other plusargs are ``+seed=N`` (random ``pix_ready``, ARREADY and pass-through
words), ``+cases=DIR`` (another case root) and ``+trace`` (one line per read
request). ``+fabric_latency_ns=L`` sets the fabric latency (100 ns by default),
and ``+outstanding=N`` the FETCH.OUTSTANDING field that the bench programs (48,
and 32 in ``stall``), which the bursts-in-flight check follows as the register
takes it. Each run prints the latency and the limit that it uses. A build with
``--x-initial unique``, run with ``+verilator+rand+reset+2``, starts the block
from random flop values.

The 1,200 MHz grade
-------------------

The testbench clocks core_a at 1,125 MHz. The 1,200 MHz grade is measured
by a copy that make derives from it (``make grade-bench-derive``,
``scripts/derive_bench.py``) by anchored substitutions, each of which must
match its count or the step stops: CORE_A_HIGH_NS and CORE_A_LOW_NS (once
each, to 0.416 and 0.417 ns), ``? 3.556 : 1.778`` in the cfg_clk_out period
check (twice), ``measure_switch(1'b0, 1.778`` (once) and ``offset = 1.778``
in the register-update trials (once), each to the 1.667 ns cfg period. No
other line changes. ``make grade-bench-selftest`` shows the step refusing a
bench with CORE_A_HIGH_NS renamed and one with a second ``offset = 1.778``.
``make grade-bench`` runs the workload, stall and mode-switch cases of the
copy on the RTL and holds their figures to the grade's limits; the grade's
sign-off runs every case of the copy. At 1,200 MHz the workload reads a
decoder rate of 101.1% at the 100 ns fabric latency, and about 100% at
101 ns.

Clock generation
----------------

``tests/clkgen/dtl_clkgen_tb.sv`` drives ``dtl_clkgen`` alone. core_a_clk and
core_b_clk start at random phases at least 50 ps apart, and the flops start
from random values. The bench makes 60 changes at random times, a quarter of
them a ``core_clk_sel`` change together with a ``core_rst_n`` pulse, a quarter
a ``core_rst_n`` pulse alone, each pulse at least 100 ns long. The mux must
settle on the source it is asked for (core_a during reset) within 30 ns: two
``core_clk`` edges on that source's edges, the time taken to the first. After
settling every ``core_clk`` edge must fall on the source and none may be
missing. No ``core_clk`` phase may be shorter than 400 ps, and ``cfg_clk``
must rise with ``core_clk`` on every second period and fall with it, outside
reset. Random flop values may open both gates at power-up, so these checks
start when the mux first settles, 30 ns after power-up, and the bench counts
the short phases before that. ::

    verilator --binary --timing -j 2 -Wno-fatal --x-initial unique --top-module dtl_clkgen_tb \
      -Mdir build/clkgen/obj $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v \
      rtl/dtl_sync.sv rtl/dtl_icg.sv rtl/dtl_clkmux.sv rtl/dtl_rst_sync.sv rtl/dtl_coremux.sv \
      rtl/dtl_clkgen.sv tests/clkgen/dtl_clkgen_tb.sv
    build/clkgen/obj/Vdtl_clkgen_tb +seed=1 +verilator+rand+reset+2 +verilator+seed+1

Unit benches
------------

The unit benches drive one unit alone, so they also check the internal
interfaces of the plan, which the top-level testbench cannot see.
``tests/unit/fifo`` runs the read-beat FIFO (``KIND=0``) and the descriptor
FIFO (``KIND=1``) with random traffic and clear handshakes between clocks of
random periods. It checks the data, the full depth and both ``cleared``
levels. The read side's ``rd_cleared`` must be low whenever its own pointer,
known from the pops since its clear, or the write pointer it has seen is away
from zero. ``tests/unit/decode`` checks every
group of the decoder, ``px_last`` and ``px_frame_start`` included, with random
``px_ready``. ``tests/unit/fetch`` drives the walker against a fabric model
with burst limits, a full FIFO, admission waits, flushes, error responses and
a fab reset. These three build and run in Verilator. The gather, reader,
pixel FIFO, register, flush and clock-generation benches under
``tests/unit/core`` and ``tests/unit/ctrl`` run in the project's simulator
over three seeds. ``make unit-tests`` runs all of them, and CI runs it on
every landing.

Four unit tests cover the repairs of release 2.2. Each failed on the RTL of
release 2.1 and passes on the repaired RTL:

================ ======================= ===================================================================
unit bench       test                    first failing line on release 2.1's RTL
================ ======================= ===================================================================
clock generation ``core_resets_in_mode`` ``cfg_clk_out period 0.888 ns at 120.326 ns, expected 1.778 ns
                                         (core_a, core reset)`` (seed 1, 3,578 errors)
pixel FIFO       ``pix_reset_core_held`` ``offered 7.5 ns after the pix reset, before the new frame: epoch
                                         74 index 80 sof 0 eol 0 (flush request not yet seen)`` (seed 1)
registers        ``test_event_pairs``    ``LOW, two READ_ERROR events 1 ns apart: STATUS 0x00000002,
                                         UNDERFLOW 0 READ_ERROR 0, expected 0 1`` (seed 1, 38 errors)
walker           QoS after a stall       ``read 12341ad180 of frame 31 raised with 8 lines ahead (QOS_LINES
                                         11) carries ARQOS 8, not QOS_URGENT 2``
================ ======================= ===================================================================

The clock-generation test checks the period and high time of every
``cfg_clk_out`` cycle before, through and after core resets in PERF and LOW,
and that the cfg registers get at least three pulses in each core reset. The
pixel FIFO test stops the write clock, resets the read side with old entries
in the FIFO and requires that no transfer is offered before the flush request
and that the next is the new frame's first. The registers test drives the
register unit through two event senders, as the block does, with two events
inside one cfg_clk period and two while cfg_clk is stopped; events during
FLUSHING are still dropped. The walker test stalls ARREADY with reads in the
request queue while the lines ahead drain below QOS_LINES, and changes the QoS
set between frames with reads of the old frame queued. It reads the walker's
``admit_band`` and ``released`` registers, which no port shows, to know the
lines ahead of the reader. The locked top-level testbench checks the
``cfg_clk_out`` period outside core resets only, so the waveform through a core
reset is covered by the unit test alone.

Surviving mutants
-----------------

A mutant that survives the top-level runs gets a test that fails on it, or a
written reason why no port can show it. The three survivors of the last whole
sign-off run are answered as follows.

====== ======================================== ==============================================
mutant change                                   caught by
====== ======================================== ==============================================
11     A2 of the fab root mux                   ``modeswitch``: with scan_clk running and
       (``u_clkgen.u_fab_root.u_mux``) stuck    scan_mode low, the extra fab_clk edges fail the
       at 1                                     pass-through and fabric checks at once
105    ``skid_last`` of the decoder stuck at 0  decoder unit bench (``px_last`` lost on a
                                                held last group); no port shows it
106    ``rd_bin == 0`` in the read-beat FIFO's  FIFO unit bench, ``KIND=0`` (``rd_cleared``
       ``rd_cleared`` stuck at 1                high with entries read since the clear); no
                                                port shows it
====== ======================================== ==============================================

Mutant 11 shows only while scan_clk is high with scan_mode low. The plan lets
scan_mode alone choose the roots and gives scan_clk no period in PERF and LOW,
so the block must ignore a running scan_clk there.

Mutant 105 changes nothing at the ports. The gather lowers ``px_ready`` only
while its input stage holds the first group of a tile in front of a full pair
store, or while the decoder offers the first group of a frame whose
configuration has not arrived. The pair store being filled changes only after
a tile's last group, so the stage can stall only on a first group. The
decoder's skid register then takes the second or third group of the tile and
never its last, and ``skid_last`` is always 0 in the block.

Mutant 106 changes nothing at the ports. The flush controller reads
``rd_cleared`` only while ``flush_req`` is high, and ``core_flush``, which
clears the read side, is high whenever ``flush_req`` is. The read pointer is
therefore zero from the second cycle of every flush. In the first cycle both
drained levels are still low, because the far sides raise them only after
seeing the new request, so the release condition fails whatever
``rd_cleared`` reads.

ECO 1 testbench
===============

Release 1.2 resets FETCH.OUTSTANDING to 48 by a functional ECO on the
release 1.1 layout. The RTL, model and testbench of release 1.1 stay in
rtl/, model/ and tb/, and the changes are patches under eco/eco1 that make
applies to a copy (``make eco1-source``), which the sign-off configuration
``toroa_dtl_eco1`` and CI (``make eco1-bench``) run. The patched testbench
differs from the one above as follows.

* FETCH is written with byte strobe 0b1110, so FETCH.OUTSTANDING keeps its
  reset value in every run and the fabric model's bursts-in-flight check
  uses 48. The ``workload`` run therefore runs coded tiles at 100 ns of
  fabric latency without writing the field, and ``stall`` and
  ``modeswitch`` run at the reset value too. ``+outstanding=N`` still writes
  the whole register.
* Every run reads FETCH (0x0034_0030) in the first cycle after power-on.
  ``resets`` reads it after each core reset alone (with bursts in flight,
  in a fabric stall and at six phases after a crossing transfer) and after
  all three resets together. Before each such reset the run leaves 0x11 in
  the shadow's OUTSTANDING byte without an update, so a shadow set that
  kept its value through the reset would read back 0x0034_0011. A copy of
  the RTL whose shadow kept OUTSTANDING through the reset failed every one
  of these reads.
* ``regs`` expects 0x0034_0030 among the reset values and writes the run's
  FETCH again after its byte-strobe sweep, which leaves the field at 0.
* The unit bench of the registers expects the new reset value.
* The model holds the FETCH field layout, the 1 to 48 range and the reset
  values of the twelve registers that the bench checks, with three unit
  tests (``python3 -m unittest tests.test_model`` in the copy, 28 tests).

The pending and active sets reset to 48 as well, but an update always copies
the shadow set first, so no port shows their reset value. Equivalence with
the patched RTL covers them (run record Release 1.2).

The patched testbench was run once on the unpatched RTL (the bench and model
patches alone, ``--only lock,design,bench``). Every run failed at the
read-back after power-on, and the workload run still printed its rate:

.. code-block:: text

   BENCH FAIL 108.304 ns register port: register 038 read 00340020, expected 00340030 (mask ffffffff)
   FIGURE decoder_rate_pct 86.2

On the patched RTL the same runs pass (``make eco1-bench``):

.. code-block:: text

   fabric latency 100.0 ns, FETCH.OUTSTANDING 48 (reset value), at most 48 bursts in flight
   FIGURE decoder_rate_pct 100.0
   BENCH PASS

CI through placement
====================

CI builds the layout through global placement (``make place``) and then runs
three steps on the placed design: the equivalence check of its netlist
(``make equiv``), the early sign-off on its DEF (``make early``) and the
layout check (``make check-layout``, ``scripts/check_layout.py``), which holds
the DEF to ``flow/settings.tcl``. The placement stage itself stops when
``constraints/flow.sdc`` leaves an endpoint or a clock pin untimed once the
scan chains are stitched. The specification asks CI to fail on four kinds of
error, and each is stopped as follows.

=============================== ======================================== ==============================================
kind                            stopped by                               check
=============================== ======================================== ==============================================
unconstrained endpoint          placement stage, for ``flow.sdc``;       ``check_setup`` in ``flow/place.tcl``;
                                early sign-off, for each mode's SDC      ``constrained`` (endpoints, output_delay)
constraint that matches nothing early sign-off                           ``sdc`` (read), ``exceptions`` (paths)
illegal macro                   check-layout                             macro rules below
unconnected supply              check-layout                             supply rules below
=============================== ======================================== ==============================================

The placement stage does not stop a constraint that matches nothing, because
the timer only warns that the object is not found and drops the constraint.
The early sign-off judges neither macros nor supplies (its placement check
covers taps alone), so check-layout carries both until the whole sign-off run,
whose ``macros`` and ``grid`` checks judge them again on the final layout.

Layout rules
------------

Each of the eight banks and two FIFO macros must be placed in R0 or MY, lie
inside the core, have its origin on the 0.054 um site grid in x and its signal
pins on M4 tracks, and overlap no other macro. No cell and no row may lie in
the 1.0 um halo of a macro, and the bank pairs face their channels (west bank
MY, east bank R0).

VDD and VSS must be the only power and ground nets, each with its block pin.
Every power pin of every macro and cell must be on VDD and every ground pin on
VSS, either by name or through the ``*`` wildcard of the special net. Every
shape of a macro's VDD and VSS pins must carry a via of its own net, because
the macro grids reach the macros only there. A supply pin taken off its net in
the database is visible in the DEF, because the writer then lists every
connection by name, without that pin, in place of ``( * VDD )``. This was seen
once by disconnecting the VDD pin of a bank in OpenROAD and writing the DEF
again.

Planted faults
--------------

``make ci-faults`` (``tests/ci_faults/run.sh``) plants each fault in a copy
of the placed design or of the constraints, runs the step that must stop it,
and requires that step to fail with the line that names the fault. It needs
``make place`` first and takes 10 to 13 minutes, most of it in the two early
sign-off runs. The bad DEFs are written from ``build/layout/3_place.def`` by
``tests/ci_faults/bad_def.py``, and the bad constraints are the two patches in
``tests/ci_faults``, applied to a copy of ``constraints/``. The early sign-off
reads a copy of the configuration that lists the PERF mode alone, which holds
each run to about five minutes. Its report then also fails on what leaving
LOW and scan shift out breaks (``scan_en`` and ``scan_mode`` held in every
mode, no clock on ``scan_clk``, limits that bind no mode), so only the line that names the fault
counts. The good placed design passes check-layout (179 items), and the early
sign-off with all three modes ends SIGNOFF PARTIAL on it.

The lines below were printed by one run of ``make ci-faults`` on the placed
design of run R10.

===================== ============================================ ==================== ================================================
case                  bad input                                    stopped by           line printed
===================== ============================================ ==================== ================================================
unconstrained_output  ``pix_eol`` left out of the pixel outputs'   placement stage      ``constraints leave endpoints or clock pins
                      output delays (``ports.sdc``)                                     untimed``
unconstrained_output  same                                         early sign-off       ``fail endpoints/perf: 1 endpoints are
                                                                                        unconstrained: pix_eol``
unmatched_exception   a Gray-pointer bound on                      early sign-off       ``fail read/perf: ...crossings.sdc:52: instance
                      ``u_scanout.release_grey*``, which matches                        'u_scanout.release_grey*' not found``
                      no cell (``crossings.sdc``)
unmatched_exception   same                                         early sign-off       ``fail paths: 1 of 21 exceptions match no path
                                                                                        in any mode``
macro_overlap         bank 1 moved 5.4 um east of bank 0's origin  check-layout         ``u_banks.g_bank[1].u_ram.u_ram clear of
                                                                                        u_banks.g_bank[0].u_ram.u_ram``
macro_off_site        bank 2 moved 0.027 um east                   check-layout         ``u_banks.g_bank[2].u_ram.u_ram at x = 87.993 um
                                                                                        on the site grid``
macro_off_track       bank 2 moved 0.024 um north                  check-layout         ``u_banks.g_bank[2].u_ram.u_ram signal pins on M4
                                                                                        tracks (523 off)``
macro_outside_core    FIFO macro 0 moved to the die's south edge   check-layout         ``u_rdfifo.u_ram.g_half[0].u_ram inside the
                                                                                        core``
macro_orientation     bank 5 turned to R180                        check-layout         ``u_banks.g_bank[5].u_ram.u_ram orientation S is
                                                                                        R0 or MY``
macro_keepout         a scan flop moved 0.54 um west of bank 0     check-layout         ``no cell in a macro halo (1 found:
                                                                                        u_banks.load_pending[0]$_SDFF_PP0_)``
supply_macro_pin      bank 0's VDD pin off the VDD net             check-layout         ``19 of 20 macro supply pins on their supply net
                                                                                        (u_banks.g_bank[0].u_ram.u_ram/VDD on nothing)``
supply_cell_pin       a scan flop's VSS pin off the VSS net        check-layout         ``96877 of 96878 cell supply pins on their supply
                                                                                        net (...load_pending[0]$_SDFF_PP0_/VSS on
                                                                                        nothing)``
supply_macro_grid     VDD grid vias over bank 3 removed            check-layout         ``u_banks.g_bank[3].u_ram.u_ram supply pins reach
                                                                                        the grid (109 of 219 shapes without a via)``
===================== ============================================ ==================== ================================================

Some errors are not planted. A macro turned by 90 degrees fails the
orientation rule, and its supply pins are then not traced, which also fails.
That a cell's supply pin touches its rail is left to the legal placement on
the rows and to the whole sign-off run. The power grid stage runs
``check_power_grid`` on VDD and VSS, which was not tried on a broken grid.
