===========
Release 2.2
===========

Release 2.2 repairs four functional defects of release 2.1's RTL, each seen
from the ports with legal input, lays the repaired RTL out again with the
flow and remakes the 1,200 MHz grade on the new layout with its scripted
stage. Outline, floorplan, macro places, pins, power grid and pin order are
unchanged, and both LEF abstracts equal release 2.1's by content.

The defects
===========

Each repair has a unit test that failed on release 2.1's RTL (verification
notes, section Unit benches, with the failing lines).

cfg_clk_out through a core reset
   The cfg phase register was reset by core_rst and the cfg gate was enabled
   by ``cfg_phase | core_rst``, so cfg_clk and cfg_clk_out ran at the full
   core_a rate (889 ps) for the whole of a core reset. The phase register now
   has no reset and alone enables the gate, so the waveform is core_clk
   divided by two at all times; the cfg registers see a core reset on every
   second core edge. Like the core mux's token registers it starts from any
   two-state value, so the four-state check and the clock-generation benches
   start it two-state. The four-state check's power-up force on a netlist
   register first counted the unknown transitions at time 0 as clock edges,
   released the phase register before the core clock started, and failed
   on the synthesized netlist with cfg_clk_out and eight controls unknown;
   it now waits for two rising edges from a known low.

Old pixels after a pix reset
   The pixel FIFO's read side compared its cleared pointer with the old
   synchronized write pointer after a pix reset and offered old entries
   until the flush request arrived, which a toggling core_clk_sel delays.
   The read side now takes no entry while its reset notice is high. The fab
   write sides (``drop`` includes ``fab_notice``) and the core sides (the
   flush controller resets to its flush state) already waited.

READ_ERROR and UNDERFLOW events lost in pairs
   Two toggle flips between two cfg_clk edges cancelled. Each event now
   crosses by a two-phase handshake (``dtl_event_send``): the toggle moves
   again only once the cfg side's registered copy has returned, and events
   in between are held and sent as one. Events seen while FLUSHING is set
   are still dropped. The crossing entries of both sign-off configurations
   name the senders' toggles and the acknowledges.

ARQOS fixed before a stall
   The request queue carried a QoS level chosen when a read was prepared.
   Each entry now carries its frame's QOS_NORMAL, QOS_URGENT and QOS_LINES,
   and the level is chosen as the AR register loads, from an urgency
   registered per entry from the next cycle's lines ahead. ARREADY still
   selects only between registers. Synthesis reads fab_clk at +65.3 ps at
   SS with ideal clocks (ARREADY to ``arqos``), against +73.0 ps for release
   2.1's RTL (ARREADY to ``ar_line``).

Synthesis gives 35,786 cells against 35,646.

Run F1: the first layout
========================

``make final`` from synthesis to stage 7_eco, with the flow unchanged,
routed with 2 tracks of global-route overflow and no detailed-route marker.
Sign-off's timing checks (``--only slack``) read::

    PASS  slack        51 of 51 items passed, 401 s
    figures: period_ns=1 setup_slack_ns=0.058202 hold_slack_ns=0.005354

Setup kept +58.2 ps, but hold fell to +5.35 ps at FF against the 8 ps goal,
at eleven pass-through inputs under 8.6 ps, all ``wb_in`` to
``u_passthru.stage[*]/D``::

    0.005354 u_passthru.stage[262]$_DFF_P_/D wb_in[262]
    0.006363 u_passthru.stage[47]$_DFF_P_/D wb_in[47]
    0.006624 u_passthru.stage[114]$_DFF_P_/D wb_in[114]

The input delays take the register nearest the mean clock arrival as their
reference. The functional ECO round loads both corners, and there it takes
``u_passthru.wb_out[0]``, which clocks at 144.97 ps at FF, where sign-off's
single-corner sessions take ``u_passthru.stage[319]`` at 139.1 ps. The round
therefore read stage[262] at +10.5 ps, 5.1 ps above sign-off, and took out
its hold buffer (hold10228, 42.1 ps of slack less 27.8 ps of delay, above
the 9.6 ps it keeps). Six of the eleven inputs had lost a buffer that way;
the other five were never repaired, because the round read them above its
8.6 ps margin. A fast-corner-only session of the same round picked a third
reference (``u_fetch.desc_entry[0][0]``, 131.97 ps), so the reference is
not a property of the corner alone.

Two trials of the round on F1's input database were timed by sign-off:
the round at the fast corner alone (hold +10.34 ps, 1,836 hold buffers) and
the round with both corners and the inputs timed 6 ps early (hold
+10.34 ps, the worst input +15.9 ps, 1,834 hold buffers). Setup stayed at
+58.2 ps in both. The second keeps the slow corner in the session that
inserts hold buffers, so the flow takes it.

Run F2: the inputs timed early for hold
=======================================

Commit 9549431 (flow/hold_recovery.tcl) sets the ports' minimum input
delays 6 ps early in the functional round. Only 7_eco changed, and its DEF
equals the second trial's byte for byte. The round inserted 625 hold
buffers and took out 894; 1,834 stay. The flow's own report reads setup
+50.6 ps at SS (core_clk) and hold +2.2 ps at FF with the early inputs.

=================== ========= ========= ===========
figure              F1        F2        trial 1
=================== ========= ========= ===========
sign-off setup (ps) +58.2     +58.2     +58.2
sign-off hold (ps)  +5.35     +10.34    +10.34
worst input (ps)    +5.35     +15.9     +16.0
hold buffers        1,587     1,834     1,836
=================== ========= ========= ===========

Trial 1 is the round at the fast corner alone. F2's worst hold is now an
AXI4-Lite input (``u_regs.aw_word[4]``), as it was on F1 after the
pass-through inputs.

Stage 8_grade on F2 (run FG)
============================

The grade's plan ran on F2 unchanged. Its first session read +4.3 ps at SS in
perf with 37 endpoints under +25 ps (36 in the decoder, one in the gather's
write address). One round proposed 211 swaps (5 RVT to LVT, 203 LVT to
SLVT, 3 RVT to SLVT; 190 in the decoder, 21 in the gather), none went back
for hold (27.5 ps at least through a swapped cell at FF) and the session then
read +30.0 ps. The mux gate was rebuilt as before, and its five nets were
routed with every other net held (0 markers). The frozen check's exceptions
now name this netlist's mux nets (``_13315_`` to ``_13318_``) and root
buffer.

Before the grade's first sign-off run on F2, its area goal was set to F2's
7,701.2435 um2 (sign-off's placement check) plus the mux gate's 0.2479 um2,
7,701.492 um2, and its power goal to F2 with the 1,200 MHz workload (run
F2P, ``-D stage=7_eco --only power,ir``: 91.583 mW, 62.783 mW of cells and
28.8 mW of SRAMs) plus about 0.023 mW, 91.61 mW.

Record runs F2R and FGR
=======================

``make signoff SIGNOFF_ARGS=--record GRADE_SIGNOFF_ARGS=--record`` after
both hand-off sets and views were committed (07f4c19)::

    SIGNOFF PASS toroa_dtl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS toroa_dtl_1200: 30 passed; not applicable: antenna, levels, faults, record

=============================== ============= ============= ============= =============
figure                          base 2.1      base 2.2      grade 2.1     grade 2.2
=============================== ============= ============= ============= =============
setup at SS (ps)                +61.9         +58.2         +28.4         +30.0
hold at FF (ps)                 +9.74         +10.34        +9.77         +10.34
cell area (um2)                 7,696.59      7,701.24      7,696.84      7,701.49
power (mW, estimate)            86.895        87.103        91.372        91.588
IR drop (%, estimate)           1.34          1.38          1.38          1.46
hold buffers                    2,292         1,834         2,292         1,834
core_clk insertion at SS (ps)   311.3         334.7         321.4         341.0
scan_clk skew at SS (ps)        55.3          42.9          66.3          50.9
shortest mux phase (ps)         414.2         415.1         413.7         413.9
SLVT share (%)                  3.95          3.61          4.24          4.07
shift hold, worst (ps)          29.7          15.3          29.7          17.4
=============================== ============= ============= ============= =============

Every own check of the base grade passed: clocks with the 60 ps scan_clk
key, cells, scan shift 16 of 16, four-state reset on RTL and netlist, chains,
hold buffers, final netlist equivalence, abstract, models against the block
(the AXI4-Lite groups within the 0.2 ps and 2 ps bars), shift hold and mux
phase. The grade's own checks failed twice:

* The testbench derived for 1,200 MHz ran in four states with the cfg phase
  register unknown, read ``cfg_clk_out period 0.833 ns`` from 151 ns on and
  failed its workload, stall and modeswitch runs. Its runner now starts the
  register two-state like the benches (e4cb9ad); ``make grade-bench`` then
  passed (decoder 101.1%, switches 13.5 and 11.1 ns).
* The model check found the s_axil_out group's setup at FF 2.49 ps tighter
  than the block in perf (656.617 against 654.125 ps) and 2.10 ps in low,
  against the 2 ps bar::

      model_table: 2 model slacks are looser than the block by more than 0.2 ps, or tighter by more than 2.0 ps in s_axil_in s_axil_out (perf low):
      perf FF s_axil_out setup: block 656.617, model 654.125
      low FF s_axil_out setup: block 1544.448, model 1542.352

  The grade's credit is 26.4 ps at FF and 42.6 ps at SS (22.2 and 35.5 ps
  in the base grade), and the credited early arc lies above the late arc at
  38 outputs, by up to 12.2 ps at irq (8.5 ps in release 2.1's grade).
  Where they cross by more than 2 ps both meet 1 ps below the early arc, so
  setup takes the rest of the overlap. A trial with the meeting point 1.75 ps
  below the early arc left setup 2.001 ps and hold 2.047 ps tighter (perf FF
  and low FF), so no meeting point meets both bars on this layout; the
  script was left as it was and the miss stands. The models are tighter
  than the block there, not looser.

Every other own check of the grade passed: clocks at the specification's
limits, cells, scan shift, four-state reset, chains, hold buffers, final
netlist equivalence, abstract against the base grade's, shift hold and mux
phase.

Clock figures of release 2.2 are in ``release_2_2_clock_figures_table.rst``
(``make clock-figures`` on F2R's parasitics).

Release run
===========

``make release`` on a clean checkout of 121ec94 with an empty build folder
(3,889 s, exit 2) rebuilt every stage to the checksums of the record runs'
build: synthesized netlist 2dbb8a25, base DEF 6b609f9d and netlist
72da2284, grade DEF a89c897d and netlist 3ae9d970, and the twelve Liberty
views equal to the committed ones. Both grades were signed off side by side
with the release bars::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS toroa_dtl_1200: 31 passed; not applicable: antenna, levels, faults

Every own check of both grades passed, the grade's derived bench included,
except the grade's model check, which read the same two s_axil_out figures
as run FGR; that miss alone made ``make release`` exit 2. CI (``.ci/run`` on
a clean clone of 121ec94 with an empty HOME, beside the release run at
lower priority) passed 10 of 10 in 586 s.

Not checked
===========

* No stall that starts later in a band than the stall run's was run, so the
  stall tolerance is stated for that start only (plan, section Fabric
  latency and the port bound).
* The top-level testbench is locked and checks ``cfg_clk_out`` outside core
  resets only; the waveform through a core reset is checked by the unit
  test alone.
* No grade baseline run (the base grade's sign-off timing under the grade's
  constraints, as run B1200 was for release 2.0) was made on F2; the plan's
  first session stands in for it.
