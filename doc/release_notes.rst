=============
Release notes
=============

Release 2.2
===========

Release 2.2 is commit 121ec94. It repairs four functional defects of
release 2.1's RTL and lays the block out again with the flow (run F2), with
release 2.1's outline, floorplan, macro places, pins, power grid and pin
order; the 1,200 MHz grade is made from the new layout by the same scripted
stage. Its ``make release`` on a clean checkout with an empty build folder
rebuilt both layouts to the record runs' checksums (base DEF 6b609f9d,
netlist 72da2284; grade DEF a89c897d, netlist 3ae9d970) and signed off both
grades side by side with the release bars (3,889 s, run record Release 2.2,
section Release run)::

    SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS toroa_dtl_1200: 31 passed; not applicable: antenna, levels, faults

Every own check passed but the grade's model check (below), so ``make
release`` exited 2.

A top level that uses release 2.1 changes the six Liberty views of each
grade; the LEF abstracts, the pin order and the port constraints are
unchanged. Its software sees the repairs below and nothing else.

=============================================== ================ ==================================================
change                                          commits          reason
=============================================== ================ ==================================================
the cfg phase register has no reset and alone   1558e9a          cfg_clk_out ran at the full core_a rate through
enables the cfg gate                                             every core reset
the pixel FIFO's read side takes no entry while 1558e9a          after a pix reset it offered old entries before
its reset notice is high                                         the flush request arrived
READ_ERROR and UNDERFLOW cross by a two-phase   1558e9a          two events inside one cfg_clk period, or while
handshake (dtl_event_send)                                       cfg_clk was stopped, cancelled
each read carries its frame's QoS values, the   1558e9a          reads raised after a fabric stall carried the
level chosen as the AR register loads                            QoS of before it
unit tests of the four repairs                  68b0a5a, 83b71d7 each failed on release 2.1's RTL
the functional ECO round times the inputs 6 ps  9549431          its input-delay reference register clocked 5.9 ps
early for hold                                                   later than sign-off's; run F1 missed the 8 ps
                                                                 hold goal at +5.35 ps
four-state check and benches start the cfg      9d21ebc, 26feac6 a register without a reset never becomes known
phase register two-state                        280a214, e4cb9ad from x
=============================================== ================ ==================================================

Against release 2.1 the base grade reads setup +61.9 to +58.2 ps at SS,
hold +9.74 to +10.34 ps at FF, cell area 7,696.6 to 7,701.24 um2, power
86.895 to 87.103 mW (an estimate) and core_clk insertion 311.3 to 334.7 ps
at SS; the 1,200 MHz grade takes 211 swaps (137) for setup +30.0 ps (+28.4)
and reads power 91.588 mW (91.372), an estimate. The grade's timing models
read the s_axil_out group's setup at FF up to 2.49 ps tighter than the
block, beyond the 2 ps bar of the model check. Known limitations are in the
README's open items.

Release 2.1
===========

Release 2.1 is commit 64256c0. It hands off two speed grades of the same
routed database: the base grade, release 2.0's layout at 1,125 MHz, and the
1,200 MHz grade (``toroa_dtl_1200``), made from it by the scripted ECO
stage 8_grade. Its ``make release`` on a clean checkout with an empty build
folder rebuilt release 2.0's layout byte for byte (DEF 3982a42d, netlist
0080fdbd) and the grade's stage, and signed off both grades side by side
with the release bars beside every own check (4,907 s, run record Speed
grade 1,200 MHz, section Release 2.1)::

    SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS toroa_dtl_1200: 31 passed; not applicable: antenna, levels, faults

A top level that uses release 2.0 and stays at 1,125 MHz changes only the
four perf and low Liberty views, whose AXI4-Lite arcs now credit the clock
path that cfg_clk_out shares with the cfg registers (integration notes,
section AXI4-Lite timing); the abstract, the scan_shift views and the pin
order are unchanged. A top that takes the 1,200 MHz grade changes the views
to views_1200/, its SDC, cfg_clk_out to 600 MHz in PERF and the SRAM power
assumed at 1.2 GHz (integration notes, section 1,200 MHz grade).

=============================================== ================ ==================================================
change                                          commits          reason
=============================================== ================ ==================================================
constraints take the core_a period from one     29dbe58          each grade sets its period; the base rebuilds
variable                                                         byte for byte
1,200 MHz grade: 137 threshold swaps and a      bf5f63e, d695b63 release 2.0's layout keeps +8.0 ps at 1,200 MHz,
balanced NOR3 and inverter mux gate                              and its OR3x4 leaves a 386.4 ps low phase
mux-output phase check after each sign-off      bf5f63e          the zero-delay testbench cannot see the gate's
                                                                 edges
testbench derived for 1,200 MHz by anchored     bf5f63e, ef845b3 the grade's rates and its power workload need
substitutions; the grade signs off with it                       core_a at 0.8333 ns; tb/ stays as locked
AXI4-Lite models credit the shared clock path   94c114e, c2193f3 release 2.0's models read s_axil_in hold 20 ps
                                                                 tighter than the block
both grades signed off side by side             d695b63          make signoff and make release
=============================================== ================ ==================================================

The grade against release 2.0's layout at 1,200 MHz (runs/grade_table.rst):
setup +8.0 to +28.4 ps at SS, hold +9.74 to +9.77 ps at FF, shortest phase
at the mux output 386.4 to 413.7 ps, SLVT 3.95 to 4.24%, power 91.366 to
91.372 mW with the workload at 1.2 GHz (an estimate, as the SRAM power is
assumed), core_clk insertion 311.3 to 321.4 ps at SS and scan_clk skew
55.3 to 66.3 ps at SS. Known limitations are in the README's open items.

Release 2.0
===========

Release 2.0 is commit 794ba0d: revision 2.0, ECO 1 rolled into the sources
and the block laid out again by the flow (run R2-J), with release 1.3's
outline, floorplan, macro places and orientations, pins, power grid and pin
order. Its ``make release`` on a clean checkout with an empty build folder
rebuilt the layout of record byte for byte and signed it off with the
release bars beside every own check (3,464 s, run record Revision
2.0, section Release 2.0)::

    SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults

FETCH.OUTSTANDING resets to 48 in rtl/, the reference model, the testbench
and the register unit bench, and the three registers now take names from
synthesis that match their reset value. No other functional change is part
of it. A top level that used release 1.3 changes only the six Liberty
views: the abstract equals release 1.3's by content and doc/pin_order.csv
is unchanged (integration notes, section Hand-off views). Against release
1.3 (run record Revision 2.0, section Before and after): setup +41.2 to
+61.9 ps at SS, hold +12.2 to +9.74 ps at FF (goal +8 ps), hold buffers
6,847 to 2,292, cell area 8,157.19 to 7,696.59 um2, power 87.667 to
86.895 mW (an estimate, as the SRAM power is assumed), scan_clk skew 50.0
to 55.3 ps at SS (project key 60 ps).

The flow takes what ECO 2 taught and repairs hold at its causes (plan,
section Revision 2.0; run record Revision 2.0):

================================================ ================ ==================================================
change                                           commits          reason
================================================ ================ ==================================================
ECO 1's patches applied to the sources; ECO      05c4792, 01a07c3 the revision builds from its sources, and the
stages, configurations and make targets leave    209791d          lock holds the rolled-in testbench
chains walked again after the tree by clock      e62edb7, 5757cab a chain stepped between leaves at almost every
leaf within each stretch of one domain                            flop (6,320 steps), each needing hold buffers
hold margin per round: the 8 ps goal plus the    033870d          a fixed 10 ps on estimates that differ from
measured estimate-over-sign-off difference;                       sign-off at each stage
routed rounds on OpenROAD's extraction
clock-gate step: SLVT gates where registers      e62edb7, 1a0eb18 ECO 2 found fifteen by hand; the flow now finds
launch under 50 ps at SS                                          them by query after setup repair
tree's scan-only buffer in front of the fab      e62edb7          ECO 2 removed it from the release 1.2 layout
root mux left out
clock gates copied for register groups more      a400e74          the rolled-in netlist gave one gate registers
than 40 um apart                                                  82 um apart (core_clk skew 130 ps in run R2-D)
tree links weighed at both corners               5bf5193, ac490cb the pass-through stage[0] flops clocked late at FF
                                                                  behind long wires (run R2-H)
a lockup latch that clocks before every scan     5bf5193, ac490cb the fab stretch's latch set scan_clk's skew at
flop at SS gets a clock buffer in shift                           63.2 ps (run R2-F)
hold buffers beyond need taken out in the        563dda8, b03025e the rounds before routing repaired the
functional round, SRAM pins left alone                            pass-through inputs to +48 ps (run R2-J)
final netlist proved equal to the synthesized    4020b8a, 0c516e3 mode settled found no register relation; the
one register by register, lockup latches taken   500948e          lockup latch looked like a copy of a register
out
a 0.5 ps guard on the models' hold constraints   e98aacc          the models read input hold up to 0.22 ps looser
                                                                  than the block
one configuration, toroa_dtl; make signoff and   209791d          the revision replaces the stacked ECOs
make release with every own check
================================================ ================ ==================================================

Open and thin items are in the README. A top timed with the models needs
about 17 ps of hold delay on the AXI4-Lite inputs at FF (integration
notes, section Hand-off views).

Release 1.3 (commit f8bbc49) stands on its recorded release run. Its
``make release`` rebuilt its layouts to the recorded checksums (ECO 2 DEF
b22378de..., netlist 8fac584e...). A sign-off of a checkout of f8bbc49 now
fails the lock on tb/toroa_dtl_tb.sv alone, which the lock holds with ECO
1's change since revision 2.0 (seen with ``--only lock``: 1 of 58 locked
files changed); its other checks were not run again.

Revision 2.0, release candidate on run R2-F
-------------------------------------------

Commit d676e69 carried revision 2.0 on run R2-F's layout, whose ``make
release`` on a clean checkout signed it off (run record Revision 2.0,
section Release-candidate run of R2-F). It was not released: three of the
project's own keys were missed (hold buffers 4,200 against 3,400, scan_clk
skew 63.2 ps against 60 ps, one timing-model arc 0.218 ps looser than the
block against 0.2 ps), and the routed netlist's own equivalence proof ended
inconclusive. Release 2.0 closes each of them.

Release 1.3
===========

Release 1.3 is commit f8bbc49: release 1.2 with timing ECO 2 on its routed
database (stage 9_eco2, run E3). It recovers the two thin margins of release 1.2:
the fifteen small clock gates whose decoder registers launched setup paths
under 50 ps go from RVT to SLVT in place, one scan input gets a delay
buffer for the hold that the earlier launch costs, and the scan-only clock
buffer in front of the fab root mux goes, so that the fab branch, latest in
scan shift, clocks 14.5 ps earlier. Only the nets that these edits touch
are routed again; every other net keeps its wiring. Worst setup in perf at
SS is +41.2 ps (was +20.0 ps), scan_clk skew 50.0 ps at SS on the rising
edge (64.2 ps before, read as 79.7 ps on the falling edge until the clock
check changed). Pins, outline, abstract and function are release 1.2's;
the hand-off views are written from the ECO 2 database (run record
Hand-off views and model check, section ECO 2). rtl/, constraints/, flow/ and
eco/eco1 are those of release 1.2, whose layouts still build with their
checksums. The run record ECO 2 gives the plan, the census, the
equivalence run and the figures before and after; the run record Release
1.3 gives the release run.

The own clock check now reads scan_clk on the rising edge at every sink.
Release 1.2's scan_clk skew therefore reads 64.2 ps at SS, not 79.7 ps, and
its insertion 336.8 ps, not 355.4 ps; the other clocks read as before.

================================================ ================ ==================================================
change                                           commits          reason
================================================ ================ ==================================================
clock check on the rising edge of scan_clk,      5613e3c          the falling-edge figure was not the skew that the
compared with sign-off's arrivals                                 flops see (E2.1)
ECO stage 9_eco2 with its plan (eco/eco2)        fd286d5, b0523f0 setup of +20.0 ps and scan_clk skew of 64.2 ps
                                                 768a408          were thin for a block placed four times
ECO 2 routes its nets with every other net's     279f27a, d52cef4 run E2 moved 16 neighbouring nets' wires (E2.5);
wiring held; no clock gate moves above the goal                   a moved gate cost 7 ps once they were held
sign-off configuration toroa_dtl_eco2; make      fd286d5, 768a408 the ECO 2 layout is the one handed off, and all
signoff signs off three layouts                                   three layouts stay signed off
make release: release 1.2's checksums, then      f140772, f8bbc49 the two earlier layouts are unchanged, which the
the hand-off layout with the release bars                         checksums show; the hand-off layout is judged
hand-off views from the ECO 2 database           22f898e, 6da1eb6 the views belong to the layout that is handed off
ECO 1's register unit bench in make unit-tests   5033afb          it had run once, by hand
================================================ ================ ==================================================

Release 1.2
===========

Release 1.2 is release 1.1 with one functional ECO: FETCH.OUTSTANDING resets
to 48 in place of 32. At 32 the block missed its own decoder-rate target at
the fabric latency that the plan assumes, reading 86.2% at 100 ns on coded
tiles, where 48 holds 100% up to 105 ns (run record Fabric latency
tolerance). Software no longer has to program the field for the rated
throughput. 48 is the largest value the register accepts, and at 48 the
walker never had more than 42 bursts in flight, so no larger limit would
help.

The change was made as a late ECO on the routed database of release 1.1,
which still builds as it did: rtl/, constraints/ and flow/ are those of
release 1.1, and the RTL, reference model and testbench changes are patches
under eco/eco1 that make applies to a copy of the sources. One OR gate with
the core reset before each of the three register bits that change (bit 4 of
the field in the shadow, pending and active sets) was placed on free sites
next to its register, and only the touched nets were routed again. The run
record Release 1.2 gives the census, the equivalence runs and the figures
before and after.

================================================ ================ ==================================================
change                                           commits          reason
================================================ ================ ==================================================
FETCH.OUTSTANDING reset value 48 (eco/eco1       6fc2077          the reset value of 32 missed the decoder rate at
patches to the RTL, model and testbench)                          the plan's 100 ns of fabric latency (86.2%)
ECO stage 8_eco1 on the routed release 1.1       6fc2077, 9045d90 the change as a functional ECO, with the release
database (eco/eco1/layout.tcl)                                    1.1 layout left as it is
hand-off views from the ECO database; make       6fc2077, ed47246 the views belong to the layout that is handed
signoff and make release sign off both layouts                    off, and both layouts stay signed off
each sign-off at -j 4 in make signoff and make   711fda5          the two sign-offs that overlap stay within the
release                                                           machine's memory (35 GB at the peak)
================================================ ================ ==================================================

Release 1.1
===========

Release 1.1 corrects the timing models of release 1.0. No layout stage
changed: the layout, its GDS and netlists are those of release 1.0 (run
R10), and only the models committed in views/, their port SDC and the
scripts that write them differ. Its release run is recorded in the run table
(run record Release 1.1).

============================================ ======== ==========================================================
change                                       commit   reason
============================================ ======== ==========================================================
timing models with the reference registers'  23d58d8  timed as one instance against the block, the 1.0 models
arrivals in a port SDC, and derated                   were looser at every output (about 5%, the writer leaves
clock-to-output arcs                                  the derates out of clock-to-output arcs) and at the fab
                                                      and pix inputs (8.5 to 8.9 ps)
hand-off rules in scripts/handoff.mk, and    844f1c8  the model check and the abstract check of the run record
make handoff-check                                    Hand-off views and model check
AXI4-Lite ports of the models get two core   9b103ef  the models timed the cfg_clk registers on every core
cycles and cfg_clk's uncertainty in the               edge, so those ports were a core cycle tighter than the
port SDC (flow/handoff_ports.tcl)                     block (-536 ps setup slack at perf SS)
models take sign-off's slews where a held    a3cc459  the writer's timer gives held nets no slew, so the fab
input meets a switching output                        and pix clock roots read up to 5 ps faster and the models
(flow/handoff.tcl, flow/handoff_ports.tcl)            were up to 1.0 ps looser at fab_clk hold and outputs
============================================ ======== ==========================================================

The models of this release are nowhere looser than the block by more than
0.125 ps, and tighter where they cannot credit the clock path that the
AXI4-Lite registers share with cfg_clk_out (20 to 36 ps) and at the
latency-free bounds of the asynchronous and scan pins.

Release 1.0
===========

Release 1.0 is the first hand-off of Toroa-DTL to chip integration. Its
layout is the final layout of run R10, rebuilt from a clean checkout, and its
figures are those of the release run recorded in the run table. From this
release on, rtl/, constraints/ and flow/ change only with a new entry on this
page.

Changes since the RTL freeze
----------------------------

The RTL was frozen at commit 4cb4aca, and the outline and pin order were
given with the integration notes at commit 27f02c2.

================================================ ========= ==========================================================
change                                           commit    reason
================================================ ========= ==========================================================
header queue frees a page when the tile walker   f79cc1e   the queue looked 7 pages ahead instead of 8, and the
takes its record                                           decoder lost 1.2% of its cycles on coded tiles
power grid through the FIFO macros, wider mesh   5a52b35   static IR drop read 6.6% on VDD and 4.9% on VSS at the
                                                           read-beat FIFO macros
floorplan keeps the outline of the freeze        d31c8bb   the netlist's area only moves the utilization, and the
                                                           outline and pin order stay as given
SRAM clock copies aimed at the median arrival    4c18e10   scan_clk skew read 81.0 ps against the limit of 80 ps
ECO round for shift-mode hold at the fast corner 19c865a   17 shift-mode hold paths failed sign-off, which the flow
alone                                                      did not see with both corners loaded
input drivers left out when timing models are    6003085   a driver on the clock port was counted into every arc of
written                                                    the models, which made hold at the top look better
placed-timing estimate after a trial repair      b09300b   report only, written beside the placed database
================================================ ========= ==========================================================

None of the flow changes moved a pin or the outline. The testbench gained
settings for the fabric latency and FETCH.OUTSTANDING, and the scan clock now
runs through the mode-switch test.

Hand-off views
--------------

``make handoff`` builds every view from the final layout into build/handoff,
with a manifest that gives each file's size, checksum, mode, corner and the
commit it was built from. The LEF abstract and the Liberty timing models are
also committed under views/, and sign-off proves them equal to the ones built
from the layout. The integration notes list the views and the assumptions
that go with them.

Known limitations
-----------------

The timing models of release 1.0 are looser than the block at every output
by about 5% of the clock-to-output delay and at the fab and pix inputs by
8.5 to 8.9 ps at setup, so a top level timed with them must use the models
of release 1.1.

The open items of this release are listed in the README, each with its figure
and the run that gave it. Those that bind the top level are the fabric latency
of at most 105 ns with FETCH.OUTSTANDING programmed to 48, the bump pattern
behind the IR-drop figure, and the SRAM views, which are typical only, so that
every figure that includes the SRAMs is an estimate.
