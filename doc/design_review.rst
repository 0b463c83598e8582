===================
Design review table
===================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below was accepted and the
plan corrected. A finding stays open until the test or run named in its row
passes; the README's status table gives the current result of each.

Plan review
===========

==== ======== ============================================== =============================================== =================================================
id   severity failing case                                   fix                                             test or run
==== ======== ============================================== =============================================== =================================================
R1   high     A per-frame line number picked the slot. With  Running line and band counts that continue      Bench ``flip`` (frames of 32 lines back to
              3,200 lines (290 x 11 + 10) the next frame's   across frames, slot = running line mod 11,      back at 90 degrees, every line checked) and
              first bands overwrote slots still holding the  admission by running count, release count       ``stall`` (a stall in a frame's last band);
              last lines of the frame being shown, and a     crossing as a free-running 8-bit Gray count     model self-test of the slot rule over frame
              per-frame Gray count wrapped 3,199 to 0 with   compared by difference.                         heights that are not a multiple of 11.
              three bits changing.
R2   high     Four-beat coded tiles need 1.125 beats per ns  The port bound (3.31 data beats a tile at       Bench ``workload`` prints
              at 4 pixels a cycle against the port's 1.0,    90/270 degrees, 3.43 at 0/180) is stated beside ``decoder_rate_pct`` on a coded mix inside
              so the decoder target cannot be met on them.   the rate target; four-beat tiles are a limit    the bound; ``fourbeat`` prints the fetch-bound
                                                             of the port.                                    rate.
R3   high     "DECODE_PIXELS nearest 50,000" chose 5, which  Only 2 and 4 are accepted; any other value      ``make elab-check`` elaborates with 3 and must
              straddles tiles, breaks the one-cycle pointer  fails elaboration; the planned size is          fail; first synthesis count in runs/.
              loop and outruns the port.                     corrected, never padded.
R4   high     A reset of one domain cleared only its own     Any one-domain reset flushes the whole pipe:    Bench ``resets``: each reset alone with bursts
              FIFO side, so old bursts, beats and            the walker drains bursts by RLAST, both FIFO    outstanding and during a stall, all together,
              descriptors became the restarted frame's       sides clear by handshake, restart waits for     at minimum length, at a sweep of phases, an
              data.                                          every domain to report drained.                 access in the first cycle after each reset.
R5   medium   The descriptor holds only the coded flag and   A header stage parses the next tile's header    Decoder unit test with back-to-back coded tiles
              beat count, so the per-tile residual width     from its first beat while the current tile      of different widths at full rate; bench
              was not known in time; decoding it on arrival  drains; the pointer loop adds a per-tile        ``workload``.
              cost a cycle a tile (80% rate).                constant.
R6   medium   One shadow at frame start served both ends of  Configuration commits at the walker's band-0    Bench ``flip``: page flip with a rotation and
              a pipe 7 lines apart, and register values had  admission by request and acknowledge; a frame   mirror change, old frame's last lines and new
              no crossing into fab_clk.                      start mark switches the gather and reader.      frame's first lines checked pixel by pixel.
R7   medium   With core_clk optional, both sources reached   core_clk is a combinational generated clock on  Sign-off crossings in perf and low with core
              the core registers behind the mux and the      the mux output, created after the tree, master  and cfg as one related domain.
              crossing check took them as a domain of their  of cfg_clk; the deselected source is kept off
              own.                                           the core registers.
R8   medium   Root cells (mux, separate scan mux, divider    scan_clk is the third input of the glitch-free  Own insertion and skew script at every corner
              flop) took 115 to 190 ps of the insertion      mux; cfg_clk is a clock gate on core_clk;       from the first clock tree.
              budget before the first tree buffer.           registers sit beside clock generation.
R9   medium   One feed point per bump on thin M9 exceeds 3%  Bumps on a 50 um pitch per rail, rails offset   Sign-off IR with sources from the committed
              static drop above about 70 um of bump pitch.   by half a pitch, each a 16 um pad footprint of  bump generator.
                                                             feed points.
==== ======== ============================================== =============================================== =================================================

Second review
=============

==== ======== ============================================== =============================================== =================================================
id   severity failing case                                   fix                                             test or run
==== ======== ============================================== =============================================== =================================================
S1   high     A fab or pix reset alone left the running      Every flush clears the line, band, slot and     Bench ``resets``: after each reset alone the
              counts apart: after a pix reset the discarded  release counts in both domains before the       next frame is checked from line 0 and frames
              lines were never released and the pipe hung;   restart handshake completes; the walker's       continue after it.
              after a fab reset 253 bands were admitted at   drained report waits for the synchronized
              once.                                          release count to read zero.
S2   medium   A 40-bit base written as two words could be    CTRL.UPDATE copies every shadow register into   Bench ``regs`` and ``flip``: a configuration
              committed between the two writes, so a frame   a pending set at once; a commit takes only a    left half written without UPDATE is never used;
              used half of the new setting.                  complete pending set, else the previous one.    the next frame uses the old or the new set.
S3   high     ICGs with SE on scan_en ORed the running PLL   The mux's functional gates have SE tied low     Control unit bench of the clock generation in
              clocks into scan_clk in shift, and the cfg     and enables forced off by scan_mode; the cfg    scan_mode (every root and the cfg gate pass
              gate opened on alternate cycles of an          gate's SE is scan_mode, so it passes every      each scan_clk pulse with the PLL clocks
              unscanned phase flop in capture.               scan_clk pulse.                                 running); scan shift simulation.
S4   high     A flush ignored an ARVALID waiting for ARREADY Pending ARs are held until accepted and count   Bench ``resets``: a core reset during a fabric
              and a pixel offered on a port not in reset,    as outstanding; the pix side holds an offered   stall with ARVALID high, and during pix_ready
              so an old burst's beats became the new page    transfer until pix_ready takes it, then         low with pix_valid high; AXI assertions in
              header and an offered pixel was withdrawn.     flushes.                                        the fabric model.
==== ======== ============================================== =============================================== =================================================

Findings of later runs
======================

==== ======== ============================================== =============================================== =================================================
id   severity failing case                                   fix                                             test or run
==== ======== ============================================== =============================================== =================================================
L1   medium   The header queue kept a page until its last    A page's entry is freed when the tile walker    Bench ``workload``: decoder_rate_pct reads
              tile read, so seven pages, not the eight of    takes its record, so eight pages look ahead.    100.0 (99.5 before); the walker's unit bench
              the plan, looked ahead of the tile reads. At                                                   expects eight pages ahead of the held one.
              90 degrees a header then came late every
              eight pages and the decoder lost 1.2% of its
              cycles.
L2   high     A FIFO macro draws as much as a bank on a      The FIFO macros get their own grid up to the    Sign-off ir on R7: 1.29% and 1.09%.
              quarter of its width, through two M5 straps    M8 mesh; the core grid's M5, M7, M8 and M9
              and no M7 strap: 6.6% drop on VDD.             straps are denser or wider.
L3   medium   SRAM clock pins on copies of a shallow leaf    Copies come from the deepest leaves only.       Own clock check: core_clk skew 37.4 ps at SS.
              arrived 45 ps ahead of every register: 86.9
              ps of core_clk skew.
L4   low      With scan_mode low, a running scan_clk must    Already so in the RTL; the plan's clock table   Bench ``modeswitch`` runs scan_clk at 10 ns
              not reach any root. No run drove scan_clk      gives scan_clk no period in PERF and LOW.       with scan_mode low.
              there, so a fault on the fab root's scan
              input went unseen.
==== ======== ============================================== =============================================== =================================================

Findings of the margin ECO
==========================

==== ======== ============================================== =============================================== =================================================
id   severity failing case                                   fix                                             test or run
==== ======== ============================================== =============================================== =================================================
E2.1 high     The clock check timed the core tree's scan_clk The check reads derived sequential views in     Clock check on release 1.2: 64.2 ps at SS (79.7
              sinks on the falling edge, which the core      which the clock gate's fall-only arc has no     before). make compare-sinks: within 0.001 ps of
              mux's OR3x4 delays about 26 ps more than the   condition, so the rising edge reaches every     sign-off's arrivals on every compared sink of
              rising edge, so a 60 ps key could pass while   sink; a sink without a rising arrival is a      each branch, on release 1.2 and ECO 2. Selftest:
              the rising-edge spread exceeds 80 ps (365.4 -  miss.                                           the kit's views fail (9,132 sinks without a
              282.8 = 82.6 ps with one SLVT delay on fab).                                                   rise), a 1 ps target fails.
E2.2 medium   Fab's latest sink is 16.9 ps under the core's  No delay is added. On the rising edge fab ends  Branch window in the ECO 2 run record, before the
              latest as the old check read it, and the       latest (336.8 ps) and core earliest (272.6 ps), edit. Clock check on ECO 2: scan_clk skew 50.0 ps
              smallest delay cell adds 25.6 to 39.7 ps at    so fab may move 4.2 to 42.5 ps earlier: the     at SS (key of 60 ps passes), 47.2 at FF, 46.5 at
              SS, so a fab delay makes fab the latest branch scan-only buffer in front of the fab root mux   TT.
              and fails the key.                             goes (-14.6 ps).
E2.3 high     Shift hold on data inputs between branches     Fab moves earlier, not later, so the core-to-   make eco2-shift-hold on sign-off's endpoint list:
              (R8's class, repaired to about +10 ps) falls   fab paths gain. Each class was read from sign-  169 paths between branches or through a lockup
              to about -12 to 0 ps with a fab delay cell     off's scan_shift hold at FF on the ECO 2        latch, none under 12 ps, worst 26.3 ps (24.8 on
              (14.5 to 21.6 ps at FF).                       database before the whole sign-off.             release 1.2). Hold goal of toroa_dtl_eco2.
E2.4 medium   An RVT ICGx4 in place of clockgate$_900 gains  Fourteen gates go to ICGx1 SLVT in place;       ECO 2 plan (build/eco2/plan.txt) and the setup
              only 5 to 13 ps at its 3.2 to 4.3 fF load      clockgate$_900, which that leaves at 41.5 ps,   goal of toroa_dtl_eco2 (setup_slack_ns at least
              (worst setup +25 to +33 ps, goal +40).         takes ICGx2 SLVT on the free site to its left.  0.040).
                                                             The plan, before the run, expected +45.9 ps on
                                                             the decoder and +45.4 ps worst (a port path).
                                                             Run E3 keeps clockgate$_900 in place as ICGx1   Run E3: +41.2 ps at the decoder as planned, the
                                                             SLVT (E2.5).                                    goal met; sign-off goals 15 of 15.
E2.5 high     The ECO's routing moved 16 neighbouring nets   The touched nets are routed in an OpenROAD      Run E3: nets_rerouted 4 (at most 7), every other
              (24 rerouted against the planned 7): the       session with every other net held as special    NETS entry of the DEF equal to 8_eco1's. The
              layout tool's incremental global route         wiring, and spliced into the edited DEF. Moving splice and routing scripts stop on a missing,
              destroys the wires of nets near the edits      a gate then costs about 7 ps of detours on its  already routed or unrouted net (each seen once
              (GRT-1278, 30 nets).                           leaf clock and enable nets, so the plan moves   on a bad input).
                                                             no gate above the 40 ps goal.
==== ======== ============================================== =============================================== =================================================

Findings of revision 2.0
========================

==== ======== ============================================== =============================================== =================================================
id   severity failing case                                   fix                                             test or run
==== ======== ============================================== =============================================== =================================================
V2.1 high     A plan that took scan inputs as unchecked by   The functional rounds keep repairing scan       Sign-off's hold in perf and low on the revision
              sign-off in perf and low would drop them from  inputs, and no hold exception is added. The     (hold goal 0.008 ns).
              the functional rounds, but sign-off reads the  chain order and the margins are the causes
              worst hold of R10 and run E3 there (+12.2 ps   that change.
              at u_pixfifo.pix_data[16]/SI, perf, FF).
V2.2 high     A last round on sign-off's parasitics with a   Each round's margin is the goal plus the        Margins with their measurements in the run
              margin of only the measured difference (about  measured difference: 8.5 ps before routing,     record Revision 2.0 (section Hold margins, made
              0 there) repairs to about 0 ps against a +8 ps 8.6 ps in the two routed rounds.                by make hold-estimates), and the hold goal of the
              goal, and scan inputs across leaves read                                                       revision's sign-off.
              +6.4 ps by estimate without their buffers.
V2.3 high     Once the lock holds the rolled-in testbench,   The README and release notes say that f8bbc49   README and release notes entry Release 2.0.
              release 1.3's own make release fails the lock  rebuilds to the recorded checksums, that its
              on tb/toroa_dtl_tb.sv, so "rebuilt with its    sign-off now fails the lock only, and that
              own make release" would be untrue.             release 1.3 stands on its recorded run.
V2.4 high     Sign-off's rebuilt check compares the LEF      views/ is renewed from the revision's           make abstract-compat (scripts/compare_abstract.py
              abstract as text; run E3's abstract names      database, and pin compatibility is checked by   against tests/fixtures/toroa_dtl_release_1_3.lef),
              stage 9_eco2 and lists the supply pins first,  content against release 1.3's abstract.         seen to fail on a pin moved by one track, a
              so an unchanged views/toroa_dtl.lef cannot                                                     removed obstruction, a changed layer and a
              equal the revision's and release 2.0 could                                                     truncated file.
              not pass.
V2.5 medium   Chains stitched only after the tree would      Stitching stays at placement, reordering stays  make check-chains on the final DEF (16 chains,
              leave CI's floorplan and scan check with no    within each stretch of one clock domain, and    lockup latches, chain ends), seen to fail on
              chains on the placed DEF, and chains reordered the chain check runs on the final DEF in make   a link across domains without a latch, a short
              after it would leave the final chains          signoff.                                        chain, a synchronizer first stage at a chain end
              unchecked.                                                                                     and an odd inverter count; scan shift simulation
                                                                                                             through all 16 chains.
==== ======== ============================================== =============================================== =================================================

Findings of the 1,200 MHz grade
===============================

==== ======== ============================================== =============================================== =================================================
id   severity failing case                                   fix                                             test or run
==== ======== ============================================== =============================================== =================================================
G1   high     The core mux's OR3x4 falls about 26 ps slower  An own check of the rise and fall arrivals at   make mux-phase after each grade's sign-off run
              than it rises at SS, so at 1,200 MHz the low   the mux output from sign-off's timing in perf   (perf and low, SS and FF), seen to fail on
              phase at the mux output is about 390.7 ps      and low at SS and FF for both grades, and a     release 2.0's layout at 833.3 ps (386.4 ps) and
              against the 400 ps limit (release 2.0 about    mux gate with balanced edges (SLVT NOR3x2 and   in its selftest with core_a at 800 ps.
              418 ps); the zero-delay testbench reads 416 ps INVx4) in the grade.
              and passes.
G2   medium   Crediting the shared clock path in the         Outputs' clock-to-output arcs are credited      The model check (make handoff-check) of both
              AXI4-Lite inputs alone leaves s_axil_out 20 to too, per corner, in perf and low; scan_shift    grades.
              32 ps tighter than the block and scan_shift's  keeps the present rule; the integration notes
              s_axil_in 47 to 72 ps tighter (a latency-free  state the condition for the top.
              bound), so a 2 ps bar on every group fails.
G3   medium   At 1,200 MHz the worst setup falls to about    A swap is taken only where every hold path      Sign-off hold at FF in every mode of the grade
              +8 ps; an LVT flop gains about 21 ps at SS but through the cell keeps the goal plus the        (hold goal 0.008 ns); the stage's report gives
              launches about 7 ps earlier at FF, so a scan   swap's FF gain plus 0.6 ps; combinational cells the least hold slack through a swapped cell.
              link at +9.6 ps would fall to about +2.7 ps.   first; hold buffers only where nothing else
                                                             closes a path.
G4   medium   "Each substitution matched exactly once"       The bench is derived by anchored substitutions  make grade-bench-selftest (a renamed constant
              fails on the locked testbench, where 1.778     with the count each must match; the grade's     and a repeated anchor both refused) and make
              occurs four times, and changing only the       figures come from the derived copy's runs.      grade-bench.
              period check fails the mode-switch run.
G5   medium   Two grades' record and release runs, with the  One build serves the baseline, the stage and    The run record's times (runs/grade_1200.rst).
              rebuild, baseline and CI, leave about 1.5 h of the record run; the record run signs off the
              a six-hour session for the ECO.                grade alone; the release signs off both side
                                                             by side; the grade lands listed open if it is
                                                             not closed in time.
==== ======== ============================================== =============================================== =================================================
