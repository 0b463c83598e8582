=======================
Toroa-DTL interface
=======================

This is what is seen at the ports and registers of ``toroa_dtl``. Formats,
walk order, resets and the flush are specified in the block plan
(doc/plan.rst).

Ports
=====

================================ ===== ====== =========== ==========================================
port                             dir   width  clock       function
================================ ===== ====== =========== ==========================================
``fab_clk``                      in    1                  fabric clock, 1.0 GHz
``core_a_clk``                   in    1                  display PLL, 1.125 GHz
``core_b_clk``                   in    1                  second PLL output, 562.5 MHz
``pix_clk``                      in    1                  panel PLL, 360 or 150 MHz
``scan_clk``                     in    1                  scan shift clock, 100 MHz
``cfg_clk_out``                  out   1                  cfg_clk forwarded to the register master
``core_clk_sel``                 in    1      async       0 selects core_a (PERF), 1 core_b (LOW)
``fab_rst_n``                    in    1      async       fab domain reset, active low
``core_rst_n``                   in    1      async       core and cfg reset, active low
``pix_rst_n``                    in    1      async       pix domain reset, active low
``m_axi_araddr``                 out   40     fab_clk     read address
``m_axi_arlen``                  out   8      fab_clk     burst length minus one, 0 to 3
``m_axi_arcache``                out   4      fab_clk     from FETCH.ARCACHE
``m_axi_arprot``                 out   3      fab_clk     from FETCH.ARPROT
``m_axi_arqos``                  out   4      fab_clk     FETCH.QOS_NORMAL or QOS_URGENT
``m_axi_arvalid``                out   1      fab_clk
``m_axi_arready``                in    1      fab_clk
``m_axi_rdata``                  in    128    fab_clk
``m_axi_rresp``                  in    2      fab_clk     any value but OKAY sets STATUS.READ_ERROR
``m_axi_rlast``                  in    1      fab_clk
``m_axi_rvalid``                 in    1      fab_clk
``m_axi_rready``                 out   1      fab_clk
``s_axil_awaddr``                in    12     cfg_clk
``s_axil_awvalid``               in    1      cfg_clk
``s_axil_awready``               out   1      cfg_clk
``s_axil_wdata``                 in    32     cfg_clk
``s_axil_wstrb``                 in    4      cfg_clk
``s_axil_wvalid``                in    1      cfg_clk
``s_axil_wready``                out   1      cfg_clk
``s_axil_bresp``                 out   2      cfg_clk     always OKAY
``s_axil_bvalid``                out   1      cfg_clk
``s_axil_bready``                in    1      cfg_clk
``s_axil_araddr``                in    12     cfg_clk
``s_axil_arvalid``               in    1      cfg_clk
``s_axil_arready``               out   1      cfg_clk
``s_axil_rdata``                 out   32     cfg_clk
``s_axil_rresp``                 out   2      cfg_clk     always OKAY
``s_axil_rvalid``                out   1      cfg_clk
``s_axil_rready``                in    1      cfg_clk
``irq``                          out   1      cfg_clk     level, high while an enabled event is set
``pix_data``                     out   60     pix_clk     left pixel in 29:0, right in 59:30
``pix_valid``                    out   1      pix_clk
``pix_sof``                      out   1      pix_clk     first transfer of a frame
``pix_eol``                      out   1      pix_clk     last transfer of a line
``pix_ready``                    in    1      pix_clk
``wb_in``                        in    576    fab_clk     pass-through bus, west edge
``wb_out``                       out   576    fab_clk     ``wb_in`` two fab_clk cycles later, east edge
``scan_mode``                    in    1      static      test mode
``scan_en``                      in    1      scan_clk    scan shift enable
``scan_in``                      in    16     scan_clk    chain inputs
``scan_out``                     out   16     scan_clk    chain outputs (low until chains are stitched)
================================ ===== ====== =========== ==========================================

AXI4 read master
----------------

Every burst is incrementing, 16 bytes a beat, with ID 0 (the port has no
ARID, ARSIZE or ARBURST pins). Tile bursts are 1 to 4 beats at a 64-byte slot;
header bursts are one beat. No burst crosses a 4 KB boundary. ARVALID, once
raised, stays high with its address stable until ARREADY; this also holds
through a flush. RREADY is low only while a tile beat waits for the full read-beat FIFO (and
during a fab reset); a header beat offered behind it waits too. A burst with RRESP other than OKAY is used as returned and
sets STATUS.READ_ERROR.

AXI4-Lite slave
---------------

Addresses are 12 bits, data 32 bits, accesses word-aligned (address bits 1:0
are ignored). The write address and data channels are accepted independently,
one of each at a time. A write takes place in the first cycle in which both are
held and the previous write response has been taken (or is taken in that
cycle), and BVALID follows in the next cycle. ARREADY is high while no read
response is pending, RVALID comes one cycle after the AR handshake and RDATA is
held until RREADY. WSTRB enables bytes. Undefined addresses read 0 and ignore
writes. Both responses are always OKAY. A core reset drops any access in
progress.

Where a read and a write reach the same register in one cycle, the read
returns the value from before the write. Where a write of CTRL.UPDATE and a
configuration commit fall in one cycle, the commit takes the pending set as it
was before that cycle and the write leaves the new set pending for the next
frame. Where a write of 1 to a W1C bit and a new event meet in one cycle, the
event wins and the bit stays set. UNDERFLOW and READ_ERROR events that arrive
while STATUS.FLUSHING is set are dropped, because a fab or pix reset returns
the event handshake of its domain to its start.

Pixel output
------------

Valid/ready. While ``pix_valid`` is high and ``pix_ready`` low, the data and
flags are held. A transfer is two pixels. ``pix_eol`` is set on the
``out_w/2``-th transfer of every line and ``pix_sof`` on the first transfer of
each frame. Lines and frames of 1,440 pixels follow each other without a gap
within the fabric latency of the integration notes. Narrower lines can be
separated by gaps, since the line slots cannot hide a header and a tile round
trip for them.

Pass-through
------------

``wb_out`` equals ``wb_in`` delayed by exactly two fab_clk cycles. The stages
have no reset; after a fab reset ``wb_out`` is valid two cycles after
``wb_in``.

Registers
=========

Reset values apply after ``core_rst_n``. Shadow registers read back the
value written, not the value in use. Bits outside the listed fields read 0 and
ignore writes.

========= ============= ==== ============ =====================================================
address   name          type reset        fields
========= ============= ==== ============ =====================================================
0x000     ID            RO   0x5444_0001  block identifier and revision
0x004     CTRL          RW   0x0000_0000  [0] ENABLE; [1] UPDATE (write 1, reads 0)
0x008     STATUS        mix  0x0000_0000  [0] PENDING (RO); [1] ACTIVE (RO); [2] FLUSHING (RO):
                                          a flush is under way, from a reset of any domain until
                                          the pipe restarts;
                                          [8] UNDERFLOW, [9] READ_ERROR, [10] COMMIT (W1C)
0x00C     IRQ_ENABLE    RW   0x0000_0000  [8] UNDERFLOW, [9] READ_ERROR, [10] COMMIT
0x010     FRAME_COUNT   RO   0x0000_0000  [15:0] configuration commits since core reset
0x020     SRC_BASE_LO   RW   0x0000_0000  [31:11] surface base address bits 31:11
0x024     SRC_BASE_HI   RW   0x0000_0000  [7:0] surface base address bits 39:32
0x028     HDR_BASE_LO   RW   0x0000_0000  [31:4] header plane address bits 31:4
0x02C     HDR_BASE_HI   RW   0x0000_0000  [7:0] header plane address bits 39:32
0x030     SIZE          RW   0x0001_0001  [7:0] PAGES_X; [23:16] PAGES_Y (0 is taken as 1)
0x034     MODE          RW   0x0000_0000  [1:0] ROTATION (0, 90, 180, 270 degrees); [4] MIRROR
0x038     FETCH         RW   0x0034_0030  [5:0] OUTSTANDING (1 to 48; 0 taken as 1, above 48
                                          as 48); [11:8] QOS_NORMAL; [15:12] QOS_URGENT;
                                          [19:16] QOS_LINES; [23:20] ARCACHE; [26:24] ARPROT
========= ============= ==== ============ =====================================================

FETCH.OUTSTANDING resets to 48 from release 1.2 on, in the shadow, pending
and active sets. Release 1.1 and earlier reset it to 32 (FETCH reads
0x0034_0020), which holds the decoder rate on coded tiles only up to 75 ns of
fabric latency.

SRC_BASE, HDR_BASE, SIZE, MODE and FETCH are shadow registers. CTRL.UPDATE
copies all of them into the pending set at once, with PAGES and OUTSTANDING
brought into range, and sets STATUS.PENDING. At
the start of each frame the pending set, if any, becomes the active set
(STATUS.PENDING clears, STATUS.ACTIVE sets, STATUS.COMMIT sets and
FRAME_COUNT counts); with no pending set the active set is used again and
COMMIT and FRAME_COUNT still count. A frame starts only while CTRL.ENABLE is
set and STATUS.ACTIVE or STATUS.PENDING is set.

``irq`` is high while any of STATUS[10:8] is set with its IRQ_ENABLE bit.
