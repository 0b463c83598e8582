=====================
Toroa-DTL block plan
=====================

Toroa-DTL is one scan-out pipe of a phone display processor. It reads 4x4 tiles
of RGBA1010102 pixels over an AXI4 read port, expands raw or coded tiles,
rotates (0, 90, 180 or 270 degrees clockwise) and mirrors them into output line
order, buffers the lines in eight SRAM line banks and drains them at two pixels
per pix_clk on a 60-bit RGB101010 valid/ready output. The block is flat and is
hardened once on ASAP7 and placed four times in a west-east row. A neighbor
pipe's 576-bit writeback bus passes through it in two fab_clk flop stages.

This document is the specification of the block. Ports and registers are
specified in the interface notes (doc/interface.rst), the review findings and
their tests in doc/design_review.rst.

RTL freeze
==========

The RTL is frozen at commit 4cb4aca. Its synthesis gives 36,352 cells
(10 macros, 1,004 clock gates) and 5,761.9 um2 of standard cells, so 52%
starting utilization with the 22,812.2 um2 of macros gives a die of
334.800 x 167.400 um (2:1, long axis west-east). The pin order is in the
integration notes (doc/integration.rst). Later RTL changes need a reason
from a report, a review finding or a failing test.

One change followed. The decoder-rate goal of the workload run read 99.5%,
because the header queue looked seven pages ahead instead of eight (finding
L1), and the queue now frees a page when the tile walker takes its record
(commit f79cc1e). Synthesis then gives 35,827 cells and 5,734.6 um2 of
standard cells. The outline and pin order stay as frozen, so the starting
utilization is 51.94%.

Data formats
============

Pixels
------

A source pixel is 32 bits, RGBA1010102:

======== ======= ========
field    bits    width
======== ======= ========
red      9:0     10
green    19:10   10
blue     29:20   10
alpha    31:30   2
======== ======= ========

An output pixel is the low 30 bits of the source pixel (alpha is dropped). An
output transfer carries two pixels: the left pixel in ``pix_data[29:0]`` and the
right pixel in ``pix_data[59:30]``.

Tiles and pages
---------------

A tile is 4x4 pixels. Inside a tile, pixel (x, y) has the raster index
``i = 4*y + x``. A tile occupies a 64-byte slot and every tile starts on a
16-byte beat boundary.

A page is 2048 bytes and holds 8 x 4 tiles (32 x 16 pixels). Pages are stored
in row-major order across the surface. For a surface of ``pages_x`` by
``pages_y`` pages, the page at page column ``px`` and page row ``py`` starts at

   ``page_addr = src_base + 2048 * (py * pages_x + px)``

Inside a page, the tile at tile column ``cx`` (0 to 7) and tile row ``cy``
(0 to 3) is stored in slot ``s``, where the slot index interleaves the
coordinate bits (the swizzle):

   ``s = {cx[2], cy[1], cx[1], cy[0], cx[0]}``

so the tile starts at ``page_addr + 64 * s``. ``src_base`` is 2048-byte
aligned.

Raw tiles
---------

A raw tile is four beats. Beat ``r`` holds tile row ``r``, and pixel ``x`` of
that row is in bits ``[32*x+31 : 32*x]`` of the beat.

Coded tiles
-----------

A coded tile is a 48-bit header followed by 16 packed residuals, padded with
zero bits to a whole number of beats. The tile is read as one little-endian bit
string: bit ``k`` of the string is bit ``k mod 128`` of beat ``k / 128``.

============ ======= =============================================
field        bits    meaning
============ ======= =============================================
min_r        9:0     red minimum
min_g        19:10   green minimum
min_b        29:20   blue minimum
min_a        31:30   alpha minimum
width_r      35:32   red residual width, 0 to 10
width_g      39:36   green residual width, 0 to 10
width_b      43:40   blue residual width, 0 to 10
width_a      45:44   alpha residual width, 0 to 2
(reserved)   47:46   zero
============ ======= =============================================

With ``S = width_r + width_g + width_b + width_a`` (0 to 32), the residuals of
pixel ``i`` start at bit ``48 + S*i``: red residual first (``width_r`` bits,
least significant bit first), then green, blue and alpha. A pixel's channel is
its minimum plus its residual, modulo 1024 for color and modulo 4 for alpha. A
well-formed tile never wraps.

A coded tile needs ``ceil((48 + 16*S) / 128)`` beats. A tile that would need
more than four beats (``S`` above 29) is stored raw. Residual widths that sum
to 0 to 5 give one beat, 6 to 13 two beats, 14 to 21 three beats and 22 to 29
four beats.

The decoder consumes exactly the number of beats that the header plane gives.
A coded tile stored in more beats than it needs is well formed, and its spare
beats are read and ignored.
A coded tile whose widths exceed 10 (2 for alpha) or whose residuals run past
its last beat is malformed: its 16 pixel values are undefined, but it still
produces 16 pixels and consumes its stated beats, so the tiles after it are not
affected.

Header plane
------------

Each page has one 128-bit header beat at ``hdr_base + 16 * (py * pages_x + px)``
(``hdr_base`` 16-byte aligned). Nibble ``s`` of the beat (bits ``[4*s+3 : 4*s]``)
describes the tile in slot ``s``:

========= ===================================================
bit       meaning
========= ===================================================
3         1: coded tile; 0: raw tile
2         reserved, zero
1:0       coded tile length in beats, minus one
========= ===================================================

A raw tile is always read as four beats, whatever bits 1:0 hold.

Surface and output geometry
===========================

The source surface is ``pages_x`` pages (32 pixels) wide and ``pages_y`` pages
(16 pixels) high, each 1 to 255. Its size in pixels is ``W = 32 * pages_x`` by
``H = 16 * pages_y``, in tiles ``Wt = 8 * pages_x`` by ``Ht = 4 * pages_y``.

The output frame is the source rotated clockwise by the selected angle and
then, if mirror is set, flipped left to right. For output pixel (x, y) of the
unmirrored image, the source pixel is:

========== ================ ==================
rotation   output size      source pixel
========== ================ ==================
0          W x H            (x, y)
90         H x W            (y, H-1-x)
180        W x H            (W-1-x, H-1-y)
270        H x W            (W-1-y, x)
========== ================ ==================

With mirror set, output pixel (x, y) takes the unmirrored pixel
(out_w-1-x, y). The output line width ``out_w`` must be at most 1440 pixels
(``pages_x`` at most 45 at 0 and 180 degrees, ``pages_y`` at most 90 at 90 and
270 degrees). A larger setting is a programming error: the block then scans
out undefined data in lines of 1,440 pixels, but keeps its line and frame
counts.

Output line width is always a multiple of 16 pixels and frame height a multiple
of 16 lines, so a frame has at least four bands.

Walk order
==========

A band is four output lines: one tile row of the source at 0 and 180 degrees,
one tile column at 90 and 270. Bands are walked in output order (band ``b`` of a
frame holds output lines ``4b`` to ``4b+3``), and inside a band the tiles are
fetched in increasing output x. Output tile ``t`` of band ``b`` (output pixels
``4t`` to ``4t+3``) comes from the unmirrored output tile ``u = t`` (or
``u = out_w/4 - 1 - t`` with mirror), whose source tile is:

========== ====================
rotation   source tile (tx, ty)
========== ====================
0          (u, b)
90         (b, Ht-1-u)
180        (Wt-1-u, Ht-1-b)
270        (Wt-1-b, u)
========== ====================

The tile lies in page (tx / 8, ty / 4) at page tile (tx mod 8, ty mod 4). The
walker reads a page's header beat before the first of that page's tiles in the
current band. A header beat is read again in every band that crosses its page;
nothing is kept from one band to the next. A band crosses ``out_w / 32`` pages at 0 and 180 degrees (eight
tiles of each) and ``out_w / 16`` pages at 90 and 270 degrees (four of each).

Line banks and line slots
=========================

An output line is at most 1440 pixels, 180 words of eight pixels. The eight
line banks hold 256 words each, organised as 11 line slots of 180 words (1980
of the 2048 words). Word ``w`` of a line is pixels ``8w`` to ``8w+7``; pixel
``8w+k`` is in bits ``[32*k+31 : 32*k]`` of the word.

Lines and bands are numbered by running counts that continue across frames.
Running line ``n`` uses slot ``n mod 11``, and word ``w`` of slot ``s`` is
stored in bank ``w mod 8`` at address ``23*s + w/8``. Both running counts are
cleared only by a flush (see Resets and flush), which restarts the pipe at
line 0 of a new frame in both the fab and core domains.

The walker admits running band ``j`` once the reader has released running line
``4j - 8`` (bands 0 and 1 need no release). A line is released when the last
of its words has been read from the banks. At admission, lines ``4j-7`` to
``4j-1`` may still be unread, so the new band's four slots held lines ``4j-11``
to ``4j-8``, all released. Admission works the same across a frame boundary,
so the next frame's first bands are fetched while the current frame's last
lines are read.

The release count crosses to fab_clk as an 8-bit Gray count, so each increment
changes one bit, including the wrap. The walker compares it with its band count
modulo 256 by difference: band ``j`` is admitted when
``(released - (4j - 7)) mod 256`` is below 128. At most 11 lines separate the
two counts, so the difference is never ambiguous.

The gather counts completed bands in the core domain, and the reader starts
running line ``n`` only when band ``n / 4`` is complete.

Fetch
=====

The walker issues one AXI4 read burst per tile (ARLEN 0 to 3, 16-byte beats,
incrementing, ID 0) and one single-beat burst per page header beat. Data returns
in order, so the walker routes each returned burst by a queue of the burst
kinds it issued: header beats are kept by the walker, tile beats go to the
read-beat FIFO. Header beats never enter the read-beat FIFO.

The header reads run ahead of the tile reads by up to eight pages inside the
admitted bands, not counting the page whose tiles are being read, so that a
page's header has normally arrived by the time its first tile is issued. Each
tile read pushes one descriptor (frame start mark, coded flag, beat count) into
the descriptor FIFO; the walker stops issuing when either FIFO path or the
outstanding-burst limit is full.

``RREADY`` is low only while a tile beat waits in the walker's input register
for the full read-beat FIFO; a beat offered behind it, header or tile, waits
too. The number of bursts in flight (issued and not ended by RLAST,
header reads included) is limited by the FETCH register, 1 to 48 (reset 48).

Fabric latency and the port bound
---------------------------------

The fabric latency assumed is 100 ns from the AR handshake to the first R
beat. At the port's 16 bytes per ns the decoder's 4 pixels per 1.125 GHz cycle
(281 Mtile/s) can be fed only while tiles average at most 3.56 beats including
header beats: 3.31 data beats at 90 and 270 degrees (one header beat per four
tiles) and 3.43 at 0 and 180 degrees (one per eight). Keeping 100 beats in
flight at 3.3 beats a tile needs about 31 bursts by this count. The measured bound
below shows that a limit of 32 is not enough on coded tiles at 100 ns, so the
limit resets to 48, the largest value the register accepts.
Coded tiles of four beats are fetch-bound at about 84% of the decoder rate at
90 degrees, a limit of the port and not of the decoder.

Shorter coded tiles need more bursts in flight for the same latency, because
the walker issues one burst a tile and a header burst every four tiles at 90
degrees, 0.35 bursts per ns at the decoder rate. The largest fabric latency
that the frozen design tolerates was measured with the testbench's fabric
model, which gives every burst the same latency (run record Fabric latency
tolerance):

=========================== ========== ============== ==============
bound held                  bench run  OUTSTANDING 32 OUTSTANDING 48
=========================== ========== ============== ==============
decoder_rate_pct at 100     workload   75 ns          105 ns
no output gap after a stall stall      255 ns         305 ns
=========================== ========== ============== ==============

The top level must keep the fabric latency at or below 105 ns with
FETCH.OUTSTANDING at its reset value of 48. Software that lowers it to 32
holds the decoder rate on coded tiles only up to 75 ns (86.2% at 100 ns),
which was the reset value up to release 1.1. A 10 us fabric stall that starts
just after the first header read of a band leaves no gap in the output up to
305 ns at 48 and 255 ns at 32. These figures do not hold for a stall that
starts later in the band, up to just after the next admission (the underflow
budget's worst case), which leaves less time to refill. At 48 the walker never
had more than 42 bursts in flight, so the loss above 105 ns comes from its
header lookahead and not from the limit.

Prefetch window and QoS
-----------------------

The walker knows how many admitted lines are not yet released. Lines buffered
ahead of the reader are four for each admitted band less the lines released; a
band counts as admitted when the walker starts it. A read raised while fewer
than ``qos_lines`` (FETCH register) lines are buffered ahead of the reader
carries ``ARQOS = qos_urgent``, any other ``qos_normal``, with the values of
the read's own frame. A read held by ARREADY keeps its ARQOS.

Decoder
=======

The decoder takes one descriptor and the tile's beats, and emits the tile's 16
pixels in raster order, DECODE_PIXELS pixels (2 or 4) per core cycle, with no
bubble between tiles when beats are available. A header stage loads the next
tile's beats and parses its 48-bit header while the current tile drains, so the
residual read pointer of a tile advances by the per-tile constant
``DECODE_PIXELS * S`` each cycle (a one-cycle loop of a narrow add and select).
The shifter that extracts each cycle's residuals is split over two stages.

DECODE_PIXELS is 4. Widths 3, 5 and 6 would straddle tiles, and 5 or more
outruns the AXI port, so the RTL rejects any value but 2 and 4 at elaboration.

Gather and transpose
====================

The gather stores each decoded tile in output orientation (rotation, then
mirror, applied inside the tile), pairs two tiles that are adjacent in output
x, and writes the four 8-pixel words of the pair to the four lines of the band
over a 256-bit write bus shared by all banks. A bank does one access per cycle:
the reader's read has priority and a write to the same bank waits in the
gather's write queue, which holds the drained pair (four words, all to bank
``w mod 8``) and one output register. At the first group of a frame the gather
waits until the frame queue holds that frame's configuration.

Scan-out reader and pixel FIFO
==============================

The reader drains lines in running order. For each word it reads the bank into
that bank's word register and shifts two pixels per step onto the 60-bit read
spine into the 16-entry pixel FIFO (62 bits: two pixels, start of frame, end of
line). The pixel FIFO crosses into pix_clk, and the output register holds
``pix_data``, ``pix_sof`` and ``pix_eol`` stable while ``pix_valid`` is high
and ``pix_ready`` low. ``pix_sof`` marks the first transfer of a frame and
``pix_eol`` the last of each line. Lines and frames of 1,440 pixels follow
each other with no gap within the fabric latency of the integration notes.
Narrow lines cannot hide a header and a tile round trip in the eleven line
slots, so their lines can be separated by gaps.

An underflow is a gap inside a line: a pix_clk cycle with ``pix_ready`` high
and ``pix_valid`` low after a transfer without ``pix_eol``. Each gap counts
once and sets STATUS.UNDERFLOW. During a pix reset ``pix_valid`` is low from
the first edge of the synchronized reset.

Frame configuration
===================

Software writes the shadow registers and then CTRL.UPDATE. UPDATE copies every
shadow register into a pending set in one cycle and marks it valid; a later
UPDATE replaces a pending set that has not been taken. The walker requests a
configuration before band 0 of each frame (a four-phase request and
acknowledge from fab_clk to cfg_clk). It requests it after it has issued the
previous frame's last tile read, so the reads of two frames never interleave. The cfg domain answers only while
CTRL.ENABLE is set and a set is available: it moves a valid pending set to the
active set, or else keeps the active set, counts the commit, and acknowledges.
The walker then copies the active set, which stays stable until its next
request. A frame therefore uses one complete set, old or new.

A frame start mark travels with the frame's first tile descriptor. The core
domain keeps a queue of committed sets, filled from the commit count; the
gather takes the head of that queue at the mark and hands each completed band
to the reader with its line width and a frame start flag, so that the lines of
the old frame keep the old settings.

With ENABLE clear, no new frame starts: every frame already committed
completes and the output then stops. A commit starts a frame, and the walker
commits the next frame while the current one is shown.

Clocks and modes
================

============ ============================ =========== =========== =============
clock        source                       perf        low         scan_shift
============ ============================ =========== =========== =============
fab_clk      pin ``fab_clk``              1.0000 ns   1.0000 ns   scan_clk
core_a       pin ``core_a_clk``           0.8889 ns   0.8889 ns   scan_clk
core_b       pin ``core_b_clk``           1.7778 ns   1.7778 ns   scan_clk
core_clk     glitch-free mux output       core_a      core_b      scan_clk
cfg_clk      core_clk gated 1 in 2        1.7778 ns   3.5556 ns   scan_clk
cfg_clk_out  cfg_clk at its south pin     1.7778 ns   3.5556 ns   none
pix_clk      pin ``pix_clk``              2.7778 ns   6.6667 ns   scan_clk
scan_clk     pin ``scan_clk``             none        none        10 ns
============ ============================ =========== =========== =============

fab_clk, pix_clk and the core sources are asynchronous to each other. The core
root is a glitch-free three-input mux of core_a, core_b and scan_clk. Pin
``core_clk_sel`` (0 selects core_a) is asynchronous; it is synchronized to each
source, and each source is enabled through a clock gate only after the other
source's gate has closed, so only whole phases reach the output. While
``core_rst_n`` is low the mux selects core_a. Both PLL clocks must run whenever
``core_clk_sel`` or ``core_rst_n`` changes.

cfg_clk is core_clk through a clock gate that opens on alternate core cycles,
so it is high for one core phase in every two core periods. The phase flop has
no reset and runs through a core reset, so cfg_clk and cfg_clk_out keep this
waveform at all times, and the cfg registers see a core reset on every second
core edge. ``scan_mode`` changes only while scan_clk is low,
during test setup.

Mode switch
-----------

A change of ``core_clk_sel`` hands a token from the old source to the new one.
The old source closes its gate at its next falling phase and passes the token
on after its enable has fallen (four edges of the old source); the new source
synchronizes the token and opens its gate (three edges of the new source). A
switch takes about 9 to 11 ns in either direction, against the 30 ns limit.
No phase at the mux output is shorter than the half period of core_a less
the difference between the fall and rise delays of the clock path up to the
mux output, against the 400 ps limit: in the base grade the OR3x4 gate falls
later than it rises at SS, which leaves a low phase of 415.1 ps on release
2.2's layout (414.2 ps on release 2.0's), and the 1,200 MHz grade's NOR3 and
inverter keep both phases near its 416.7 ps half period (413.9 ps at the
shortest, section Speed grade 1,200 MHz). A select that keeps toggling
delays the switch but never shortens a phase. During sustained scan-out the
output continues across the switch, because the pixel FIFO and line banks
cover the missing core cycles. A switch that meets the first transfers of a
line after the output was idle can leave a gap inside that line.

Test mode
---------

``scan_mode`` selects scan_clk at every root (fab and pix through scan clock
muxes, core as the third input of the glitch-free mux with both functional
gates forced off and their test enables tied low) and makes the reset
synchronizers transparent. ``scan_en`` shifts. The cfg gate's test enable is
``scan_mode``, so it passes every scan_clk pulse in shift and capture. Sixteen
chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``. The RTL declares the
ports and ties the outputs low; chains are stitched by location after the
first global placement, with a lockup latch wherever a chain changes clock
domain, and none ends on a synchronizer's first stage. The clock-generation
flops (mux enables, their synchronizers and the cfg phase flop) are not
scanned.

Resets and flush
================

``fab_rst_n``, ``core_rst_n`` and ``pix_rst_n`` are asynchronous and active low,
one per domain (``core_rst_n`` covers core and cfg). Each is synchronized in
its own domain by a three-stage synchronizer, and every functional flop resets
synchronously from that synchronizer. While a domain is in reset, its ports
accept nothing: ``m_axi_arvalid`` and ``m_axi_rready`` are low during a fab
reset, the AXI4-Lite ready and valid outputs are low during a core reset, and
``pix_valid`` is low during a pix reset.

Flush
-----

A reset of any one domain flushes the whole pipe, because read beats,
descriptors and AXI bursts already in flight belong to the old frame and
bursts cannot be cancelled. A flush controller in the core domain runs it:

#. A domain leaving reset, or seeing its reset, raises a reset notice that
   stays high until it sees the flush request. While it is high, that
   domain's FIFO sides take no entry, since the other side's pointer may
   still be the old frame's. A core reset raises the flush request itself.
#. The flush request goes to fab_clk and pix_clk through synchronizers. The
   core units clear their state and hold their FIFO sides empty. Counted from
   the fall of the reset pin, a fab or pix reset stops new reads or transfers
   at its own port within four cycles of its clock, and at the other port
   within three core_clk cycles more and then two cycles of that port's
   clock. A core reset stops both within four core_clk cycles and then two
   cycles of each port's clock. Each crossing can take one cycle more for
   sampling. An ARVALID already raised and a transfer already offered are
   held until taken.
#. The fab side stops issuing, but holds an ARVALID already raised until it is
   accepted, counts it as outstanding, and accepts and drops returning beats
   until no burst is outstanding. It completes a configuration handshake in
   progress; while the flush request is high the registers answer a request
   without a commit, so a core reset, which clears the registers, never leaves
   the walker waiting for software. It then clears its FIFO write sides and
   counts, and reports drained once every drain condition, the synchronized
   release count at zero included, has held for eight fab_clk cycles, so that
   its last pointer change has passed the core side's synchronizers.
#. The pix side holds a transfer already offered until ``pix_ready`` takes it
   (unless pix_rst_n is low), then clears its FIFO read side and reports
   drained.
#. When fab and pix report drained and out of reset, and every FIFO side has
   seen the other side's pointer at zero, the controller releases the request.
   The pipe restarts at running line 0, band 0, of a new frame, with all 11
   slots free, in both domains.

A fab reset is also the fabric's reset, so bursts issued before it are void
and the walker's count restarts at zero. The restart waits on the drain, which
may fall inside a fabric stall; the minimum reset lengths cover the
synchronizers and pipelines only.

=============== ============================ =======================================
reset           minimum low time             what it must clear
=============== ============================ =======================================
``fab_rst_n``   16 fab_clk cycles (16 ns)    3-stage synchronizer, fetch pipeline
``core_rst_n``  100 ns                       mux handshake to core_a, 3-stage
                                             synchronizer, cfg registers, core
                                             pipelines
``pix_rst_n``   16 pix_clk cycles            3-stage synchronizer, output register
=============== ============================ =======================================

A core reset clears the registers, so software must program a new set and
UPDATE and ENABLE before the pipe restarts. After a fab or pix reset alone the
registers keep their values, and the pipe restarts with the active set, or the
pending set if there is one.

Reset order at power-up
-----------------------

At power-up the three resets are low together and every clock runs. From any
start state the core mux passes core_a within the time of a mode switch (about
11 ns), and the core reset reaches the core registers three core cycles later,
about 15 ns after power-up. A fab reset of minimum length is released through
its synchronizer about 18.5 ns after power-up, and a pix reset later still, so
both domains leave reset with the core values that they synchronize (flush
request, FIFO pointers, release count, configuration acknowledge) already reset.

A domain that leaves reset before the core registers are reset takes their
power-up values through its synchronizers and can leave its idle state. The
flush that the core reset starts still brings it to a known state, because the
walker then drops, completes any configuration handshake in progress, holds a
raised ARVALID until it is accepted, and drains. A four-state simulation cannot
show this recovery, since the walker's state and its configuration request stay
unknown through the handshake, so the four-state reset check counts the minimum
lengths from the arrival of the core reset.

Unit interfaces
===============

The units and their clocks are:

================= ========== ==================================================
unit              clock      job
================= ========== ==================================================
``dtl_fetch``     fab_clk    walker, header lookahead, AXI4 read master,
                             admission, QoS, configuration request, fab flush
``dtl_rdfifo``    fab, core  read-beat FIFO, 64 x 128 bits in two
                             ``fakeregfile_64x64``, Gray pointers
``dtl_descfifo``  fab, core  descriptor FIFO, 64 x 4 bits in flops
``dtl_decode``    core       tile decoder
``dtl_gather``    core       tile transpose and mirror, pair assembly, write
                             queue, frame queue, band count
``dtl_banks``     core       eight ``fakeram7_256x256``, word registers, read
                             spine
``dtl_scanout``   core       line sequencing, release count
``dtl_pixfifo``   core, pix  16 x 62 pixel FIFO, pix output register, underflow
``dtl_regs``      cfg_clk    AXI4-Lite registers, pending and active sets, irq
``dtl_flush``     core       flush controller
``dtl_passthru``  fab_clk    576-bit writeback bus, two stages, no reset
``dtl_clkgen``    all        clock mux, cfg gate, scan muxes, reset synchronizers
================= ========== ==================================================

Streams between units are valid/ready: a transfer happens in a cycle with
both high, and data is held while valid is high and ready low. The internal
interfaces are:

=========================== ============================================================
interface                   signals
=========================== ============================================================
fetch to read-beat FIFO     ``beat_valid``, ``beat_data[127:0]``, ``beat_ready``
fetch to descriptor FIFO    ``desc_valid``, ``desc_data[3:0]`` = {frame start, coded,
                            beats-1[1:0]}, ``desc_ready``
read-beat FIFO to decoder   ``beat_valid``, ``beat_data[127:0]``, ``beat_ready``
descriptor FIFO to decoder  ``desc_valid``, ``desc_data[3:0]``, ``desc_ready``
decoder to gather           ``px_valid``, ``px_data[32*DECODE_PIXELS-1:0]``
                            (pixel 0 in the low bits), ``px_last`` (last group of a
                            tile), ``px_frame_start`` (every group of a frame's first
                            tile), ``px_ready``
regs to fetch (cfg)         active set fields, ``cfg_ack``; fetch drives ``cfg_req``
regs to gather (cfg)        active set fields, ``commit_count[1:0]``
gather to banks             ``wr_valid``, ``wr_bank[2:0]``, ``wr_addr[7:0]``,
                            ``wr_data[255:0]``, ``wr_ready``
gather to scanout           ``band_valid``, ``band_frame_start``, ``band_words[7:0]``,
                            ``band_ready``
scanout to banks            ``rd_valid``, ``rd_bank[2:0]``, ``rd_addr[7:0]``, shift
                            controls; banks return the read spine ``spine[59:0]``
scanout to pixel FIFO       ``entry_valid``, ``entry_data[61:0]`` = {eol, sof,
                            right pixel, left pixel}, ``entry_ready``
scanout to fetch            ``release_gray[7:0]`` (core register)
pixel FIFO to event sender  ``underflow`` (pix pulse, one per gap)
fetch to event sender       ``read_error`` (fab pulse, one per burst with RRESP not
                            OKAY)
event senders to regs       ``underflow_toggle`` (pix register), ``read_error_toggle``
                            (fab register); regs return ``underflow_ack``,
                            ``read_error_ack`` (cfg registers)
flush                       ``flush_req`` (core to fab and pix), ``core_flush`` (core
                            units), ``fab_notice``, ``fab_drained``, ``pix_notice``,
                            ``pix_drained``, FIFO ``*_cleared`` levels
=========================== ============================================================

Every asynchronous FIFO has the same sides: on each side a clock, the
domain's synchronous reset, a ``clear`` level that holds that side empty with
its pointer at zero, the stream, and a ``cleared`` level that is high while
the side's own pointer and its synchronized copy of the other side's pointer
are both zero.

UNDERFLOW and READ_ERROR events cross to cfg_clk by a two-phase handshake. The
sender in the event's domain moves its toggle once for an event and moves it
again only once the cfg side's registered copy of the toggle has returned
through a synchronizer. Events in between are held and sent as one, so no
event is lost at any rate or while cfg_clk is stopped, and each sets its
STATUS bit.

Sizes and margins
=================

Line banks
----------

Eleven slots of 180 words use 1,980 of the 2,048 words, and the highest
address is 23 x 10 + 22 = 252. The gather writes four words for every two
tiles, 0.5 words a cycle at four pixels a cycle; the reader reads one word in
four cycles at most (0.08 words a cycle in PERF: 720 Mpixel/s over 8 pixels at
1.125 GHz), so a bank is busy under 60% of cycles and the write queue only
absorbs the cycles in which the reader takes the bank being written.

Underflow budget
----------------

At the admission of band ``j`` lines ``4j-7`` to ``4j-1`` are unread: 7 lines of
1,440 pixels, 10,080 pixels or 14.0 us at 720 Mpixel/s. A 10 us fabric stall
that starts just after the admission leaves 4.0 us to fetch and decode the
band before the reader needs line ``4j``. The band is 360 tiles: decoding takes
1,440 core cycles (1.28 us), and fetching raw tiles at 90 degrees takes 1,440
tile beats and 90 header beats, 1.53 us at one beat per ns, plus 0.1 us of
fabric latency. The margin is 2.4 us.

FIFOs
-----

================== ========== ==========================================================
FIFO               depth      sized for
================== ========== ==========================================================
read-beat          64 beats   64 ns of port rate; it fills only while the decoder is
                              slower than the port, and then sets RREADY low
descriptor         64 tiles   a descriptor stays until the decoder takes it, 100 ns of
                              fabric latency plus the crossings after its burst is
                              issued; at 0.281 tiles per ns that is about 32 tiles, and
                              at 32 entries the walker stalled on a full FIFO and the
                              decoder waited 1.5% of cycles (workload run)
pixel              16 x 2 px  44 ns at 720 Mpixel/s: the reader's line turnaround and
                              the missing core cycles of a mode switch (about 10 ns)
header queue       8 pages    a page is held from its header read until the walker
                              starts its tiles; at 90 and 270 degrees a band takes four
                              tiles of a page, so eight pages are 32 tiles, 114 ns at
                              the decoder rate, against 104 to 130 ns (mean 109) from
                              header read to fill at 100 ns of fabric latency; holding
                              a page until its last tile read left seven pages and the
                              decoder waited 1.2% of cycles (workload run)
================== ========== ==========================================================

Outstanding bursts
------------------

At 100 ns of fabric latency and one beat per ns, 100 beats must be in flight.
At 3.3 beats a tile and a header beat every four tiles this is about 31
bursts. Coded tiles are shorter and need more at 100 ns, so FETCH.OUTSTANDING
resets to 48, the largest value the register accepts. The latency that each
setting tolerates is given under Fabric latency and the port bound.

Floorplan
=========

Data flows south to north. Read data enters on the south edge, crosses into
the core domain beside the AXI4 read pins, is decoded and gathered in the
south band, is written up into the bank row, is read back down onto the read
spine to the reader, and leaves through the pixel FIFO at the north edge.

================== ============ ===========================================================
band               height       contents
================== ============ ===========================================================
south logic        about 40 um  AXI4 read pins and the two FIFO macros at the center;
                                fetch, decode, gather, reader; clock generation at the
                                south center with the registers and AXI4-Lite pins beside it
bank row           84 um and    four pairs of banks; the west bank of a pair is mirrored
                   halos        (MY) and the east one R0, so both face a shared channel of
                                about 12 um with the pair's control and word registers
north corridor     37 um        the pass-through bus on M4 and M6, stage 1 near x = W/4 and
                                stage 2 near x = 3W/4; the pixel FIFO under the pixel pins
================== ============ ===========================================================

The banks block M1 to M4 only, so the write bus, the read spine and the
north-bound pixel wires cross them on M5 to M7, and the bus keeps to its
corridor away from the banks' west-east tracks. The south band needs its
40 um, so the corridor takes the 37 um that the 52% outline leaves above the
bank row. The 576 bus wires need 576 horizontal tracks there; 37 um holds
about 770 M4 tracks (48 nm pitch) and 578 M6 tracks (64 nm pitch), so the bus
takes under half of them. Its pins sit on every second track, M6 as far as
its heights between the supply straps go (268 bits) and M4 for the rest. The south edge carries
about 350 pins (194 for the AXI4 read port, 108 for AXI4-Lite and irq, 6 clock,
4 control and 34 test pins), about one per micrometre.

Power grid
==========

M1 and M2 carry the cell rails. Straps of both rails run on M5 to M9, and
the mesh on M8 and M9 is wide because no signal uses those layers.

======= ============ ======== ========== ===============================
layer   direction    width    pair pitch use
======= ============ ======== ========== ===============================
M5      vertical     0.12 um  5.4 um     rails to the upper grid
M6      horizontal   0.288 um 10.8 um    between M5 and M7
M7      vertical     0.544 um 10.8 um    between M6 and M8
M8      horizontal   2.0 um   10.8 um    mesh
M9      vertical     2.0 um   6.25 um    mesh and bump pads
======= ============ ======== ========== ===============================

Each bump is a 16 um pad on a 50 um grid per rail (see the integration
notes), so every pad lies over two M9 straps of its own rail. The line
banks have their M4 supply pins joined by M5 straps every 4.32 um, which
meet the core M6 straps. A FIFO macro draws about as much current as a
bank from a quarter of its width, and a core M7 strap need not cross it, so
its own grid has M5 straps every 1.08 um, M6 straps every 2.16 um and M7
straps every 2.16 um up to the M8 mesh.

Clock insertion budget
======================

============= ============ ======================================================
clock         limit        budget
============= ============ ======================================================
core_clk      350 ps       glitch-free mux (clock gate and OR, about 80 ps at SS)
                           and a tree of about 270 ps across the die on M5 to M7
cfg_clk       420 ps       core root, one clock gate (about 35 ps) and a short tree
                           to the register block beside clock generation
fab_clk       350 ps       scan mux (about 40 ps) and one balanced trunk to the
                           south AXI logic and the two corridor columns
pix_clk       350 ps       scan mux and the small tree of the pixel FIFO read side
============= ============ ======================================================

Skew within each domain is at most 80 ps.

Revision 2.0
------------

Revision 2.0 lays the block out again from sources that hold ECO 1, with
the outline, floorplan, macro places, pins, power grid and pin order of
release 1.3, so that a top level takes new timing views and an abstract of
the same content. Release 1.3 carried 6,846 hold buffers from four repair
rounds (13.7% of its standard cells). The revision changes the flow at the
two causes that the run records point to, and takes in what ECO 2 changed.

Scan order after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are still stitched at placement, in x order within each clock
domain, so that the floorplan and scan check traces them on the placed
design. Once the tree stands (stage 4_cts, before any repair), each chain
is walked again within each stretch of one clock domain: the flops are
grouped by tree leaf (flops behind clock gates on one leaf form one group),
the group nearest the current point is taken next, and within a group the
flops follow by distance, leaf by leaf. Chain membership, and so the 16
balanced lengths, the lockup latches and the chain ends, stay as stitched;
a synchronizer's first stage never ends a chain. The stage writes the steps
between tree leaves and the link length of each chain before and after. On
the rolled-in netlist the steps between tree leaves fall from 4,171 to 651
and the link length from 36.9 to 24.2 mm (4_1_cts of the first build,
before repair). The chain check of the placed design runs on the final
layout too.

Hold repair rounds
~~~~~~~~~~~~~~~~~~

The rounds stay where they are: after the tree (placement estimate), after
global route (global-routing estimate), then on the routed layout a shift
round (scan_shift constraints, fast corner alone) and a functional round.
Both routed rounds now read OpenROAD's extraction of their input with the
cut resistances set, which equals sign-off's, in place of the router's own
extraction. Sign-off checks hold at the scan inputs in every mode, so the
functional round keeps repairing them, and no hold exception is added.

Each round repairs to the hold goal (+8 ps at FF) plus the difference
between its own estimate and sign-off's figure at FF on the same endpoints,
measured per mode on release 1.3's final layout. The measurements and the
margins are in the run record of revision 2.0, section Hold margins, and
in flow/settings.tcl (hold_margins).

The functional round, the last, then takes out hold buffers that the
earlier rounds put in beyond need: the rounds before routing repair on
estimates of wires and slews that the routed layout does not keep, and
sign-off read the pass-through inputs of run R2-F at +48.4 ps in the
median against the +8 ps goal. On the round's extraction, equal to
sign-off's, a hold buffer goes when the worst hold slack through it, less
its own delay, keeps the round's margin and a guard of 1 ps, and only
where every pin that it reaches through further hold buffers is a register
input, since an SRAM pin's hold requirement grows with the slew that a
removal changes (run record Revision 2.0, run R2-J).

Clock gates and the scan clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree and again after global route, a flow step finds every clock
gate that synthesis inferred whose registers launch setup paths under
50 ps at the slow corner, and gives it the SLVT cell of the same outline
and pins (stage reports 4_cts_clock_gates.rpt and 5_1_grt_clock_gates.rpt).
In release 1.3 that query found fifteen of the decoder's field-extraction
gates. The don't-use list is unchanged for every other cell. The tree
builder's buffer on scan_clk in front of the fab root mux is removed once
the tree is built, since it made the fab branch the latest in shift.

Before the tree, a clock gate whose registers lie in groups more than 40 um
apart gets a copy for each further group, placed among its registers; the
group nearest the gate keeps it. This step came after the first runs of the
revision, when one gate of the rolled-in netlist with registers 82 um apart
put core_clk over its skew and insertion limits (run record Revision 2.0,
run R2-F).

Once the constraints are read after the tree, links of the tree (buffers
stacked in one place that drive one other tree buffer alone, with which
the builder evens a branch at the slow corner) are weighed at both
corners: a link goes where that brings its registers' mean arrival at the
fast corner nearer their clock's mean and leaves it at most 10 ps before
the mean at the slow corner. A branch whose delay lies much in long wires,
as the fab branch to the pass-through stage[0] flops does, clocks late at
the fast corner, where cell delays shrink and wire delays do not
(report 4_cts_clock_balance.rpt; run record Revision 2.0, run R2-H).

In the shift round, a lockup latch that clocks before every scan flop at
the slow corner in scan_shift takes a buffer in front of its clock pin; a
lockup latch's paths keep hundreds of ps in every mode, and run R2-F's
fab latch set scan_clk's skew at 63.2 ps against the project's 60 ps key
(report 7_1_shift_lockup_clocks.rpt).

Speed grade 1,200 MHz
=====================

The 1,200 MHz grade (``toroa_dtl_1200``) runs core_a at 1,200 MHz in PERF,
so cfg_clk and cfg_clk_out run at 600 MHz there. core_b, LOW, fab_clk,
pix_clk and scan_clk are as in the base grade. The grade is made from the
base grade's routed database (stage 7_eco) by a scripted ECO stage
(8_grade), so a top level takes it with the same abstract and pin order and
with its own timing models and SDC. The cell name stays ``toroa_dtl``. The
base grade is built and signed off as before.

The constraints take the core_a period from ``CORE_A_PERIOD`` (888.9 ps
unless set; 833.3 ps for the grade). core_a's setup uncertainty is 3% of
the period rounded up to 0.01 ps, and core_clk, cfg_clk, cfg_clk_out, the
AXI4-Lite budget of half the cfg period and the crossing bound of one core_a
period follow from the period. Each sign-off configuration sets the
variable in every mode.

The base grade's layout at 1,200 MHz
------------------------------------

The grade was planned on release 2.0's layout. Timed by sign-off's timing
checks with the grade's constraints (run B1200 in the run table), that
layout passed every timing check but kept only 8.0 ps of setup slack at
SS:

========== ============= ============= ============= =============
mode       setup SS (ps) setup FF (ps) hold SS (ps)  hold FF (ps)
========== ============= ============= ============= =============
perf       +8.0          +294.5        +27.0         +9.7
low        +82.6         +294.5        +27.0         +9.7
scan_shift +1,333.3      +1,656.0      +27.0         +9.7
========== ============= ============= ============= =============

Every setup endpoint under +25 ps at SS is a core_clk endpoint of the
decoder (31 endpoints, the px_data and skid_data registers behind the
pointer loop). The twenty worst paths start at the window_offset and
window_data registers (SDFH LVT, behind ICGx1 RVT clock gates) and pass 6
to 11 LVT and 10 to 18 SLVT cells each, no RVT cell: synthesis mapped the
loop in all three classes already. Under the 833.3 ps period the crossing
bounds keep at least 283.9 ps at SS (descriptor words), the AXI4-Lite inputs
+269.9 ps of setup and +10.5 ps of hold at FF, the outputs +506.4 ps, and the
paths from cfg_clk to core_clk +148.8 ps (core_clk to cfg_clk +623.5 ps).
The four figures come from ``scripts/path_groups.tcl`` on sign-off's
parasitics. On release 2.2's layout the plan's first session reads +4.3 ps
at SS in perf, with 37 endpoints under +25 ps, 36 of them in the decoder and
one in the gather (``u_gather.wr_addr[7]``).

The core mux's OR3x4 falls later than it rises, so the low phase at the mux
output is shorter than the half period. The mux phase check (make
mux-phase) read 414.2 ps for it at SS on release 2.0, where the constraints
give 444.5 ps, and 386.4 ps at SS and 402.5 ps at FF with core_a at
833.3 ps, against the 400 ps limit. Of the 30.2 ps between the late fall and
rise arrivals at SS, 27.4 ps are the OR3x4's own.

Threshold swaps
---------------

A swap replaces a cell by the cell of another threshold class with the same
outline and pins, so no wire moves. The swaps are chosen on OpenROAD's
extraction of the base grade's layout, one mode and corner a session
(``eco/grade_1200/plan.sh``). At SS in perf, every path still under a
target of 28 ps takes one class faster at a time: combinational cells RVT
to LVT, then LVT to SLVT, then the launch and capture registers. After each
pass every mode is timed at FF with all swaps applied, and a proposed cell
goes back where the hold slack of any path through it falls under 8.6 ps:
the 8 ps hold goal plus the 0.6 ps that the revision's own sessions read
above sign-off at FF. Because the slack is read after the swap, it already
holds the delay that the swap takes off at FF. Clock buffers, clock gates,
latches, macros and the clock generation never swap, so the clock tree
below the mux stays as the base grade has it. Hold buffers are added only
where a path can be closed no other way, each named in the plan with its
reason.

The plan for release 2.2's layout swaps 211 cells, 190 on decoder paths and
21 on the gather's write-address path:

============= ===== ============================================
swap          cells where
============= ===== ============================================
RVT to LVT    5     combinational
LVT to SLVT   203   combinational
RVT to SLVT   3     combinational
============= ===== ============================================

The worst setup slack at SS then reads +30.0 ps in the plan's session. The
least hold slack through a swapped cell is 27.5 ps at FF, so no swap goes
back and no hold buffer is planned. SLVT cells make up 4.07% of the
standard cells of the grade (1,818), against 3.61% in the base grade and
the 32% limit. Release 2.0's layout took 137 swaps
(11 RVT to LVT, 125 LVT to SLVT, one RVT to SLVT, all in the decoder) for
+28.4 ps.

Core mux gate
-------------

The mux's output gate is rebuilt as an SLVT NOR3x2 followed by an SLVT
INVx4, the NOR3x2 on free sites next to the old gate and the inverter in its
place. By the kit's tables at 30 ps input slew and 10 fF (``scripts/
cell_edges.py``):

=================== ====== ====== =========== ====== ====== ===========
gate                rise   fall   fall - rise rise   fall   fall - rise
                    SS     SS     SS          FF     FF     FF
=================== ====== ====== =========== ====== ====== ===========
OR3x4 RVT           50.2   94.7   +44.5       27.6   47.0   +19.4
OR3x4 LVT           39.2   70.5   +31.3       22.3   38.8   +16.5
OR3x4 SLVT          32.2   57.4   +25.3       18.9   34.7   +15.8
NOR3x2, INVx4 SLVT  33.0   30.1   -2.9        19.8   18.3   -1.5
=================== ====== ====== =========== ====== ====== ===========

Its rise delay at that load equals the OR3x4's within 1 ps. With the
2.8 ps that the source's own path adds at SS, both phases at the mux output
are expected within 3 ps of the 416.7 ps half period at SS and FF. On the
layout the NOR3x2's larger input loads the core_a gate and the rerouted
output net is longer, so on release 2.2's layout core_clk's insertion rises
by 6.3 ps at SS (334.7 to 341.0 ps) and 4.1 ps at FF, within the 350 ps
limit, and the skew of scan_clk, whose core branch passes the gate, from
42.9 to 50.9 ps at SS, within the 80 ps limit (run record Release 2.2). The four nets of the old gate and the new inner net are
routed again in a session where every other net's wiring is held
(``eco/grade_1200/route_held.py``) and spliced into the edited layout
(``scripts/def_splice.py``). The constraints find the mux output through
the inverter.

The shortest phase at the mux output
------------------------------------

In both grades the shortest phase at the mux output is set by the mux
gate's edges, not by the half period alone: the mux phase check times it
after each sign-off run in perf and low at SS and FF, pairing late with
late and early with early arrivals, and fails any phase under 400 ps.

Goals and power
---------------

The grade's goals stand in signoff/toroa_dtl_1200.toml: setup slack at
least +25 ps over every mode and corner (the grade's 3% setup uncertainty
once more beyond the check), hold at least +8 ps, cell area at most
7,701.492 um2 (the base grade's 7,701.2435 um2 and the mux gate's
0.2479 um2) and power at most 91.61 mW.

Sign-off's power check takes the workload's activity only from a run that
clocks core_a at the signed-off period, so the grade's sign-off runs the
testbench derived for 1,200 MHz (make grade-bench-derive), through a design
description of its own (build/grade_bench/design.json, written by make from
design.json); the locked testbench in tb/ is unchanged and the base grade
runs it as before. The base grade's layout with that workload and the SRAM
power assumed at 1.2 GHz reads 91.583 mW (run F2P: 62.783 mW of cells and
28.8 mW of SRAMs). The power goal is that figure, about 0.003 mW of leakage
of the swaps and 0.02 mW for the internal power of the swapped cells and
the mux gate, an estimate. The area and power goals were set from run F2
before any sign-off run of the grade on that layout (run record Release
2.2).

At 1,200 MHz the decoder's 4 pixels per cycle take 300 Mtile/s, so the
port feeds it only while tiles average at most 3.33 beats including header
beats (3.08 data beats at 90 and 270 degrees, 3.21 at 0 and 180). The
workload case averages 2.45 beats per tile. The grade's testbench runs
(make grade-bench) put the largest fabric latency that holds the decoder
rate at about 101 ns, against 105 ns at 1,125 MHz.

Runs
----

The base layout is built once (about 10 minutes), and the grade's stage on
it (about 12 minutes, most of it the plan's sessions). The grade's record
run signs off toroa_dtl_1200 alone, since the base layout and its figures
do not move. A release builds both layouts and both hand-off sets, then
signs off the two grades side by side with the threads split (each about
40 to 60 minutes at 6 threads).
