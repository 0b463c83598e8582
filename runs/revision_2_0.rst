=====================================
Revision 2.0: layout from the sources
=====================================

Revision 2.0 lays the block out again from sources that hold ECO 1, with
release 1.3's outline, floorplan, macro places, pins, power grid and pin
order. The flow takes what ECO 2 taught and repairs hold at its causes (plan,
section Revision 2.0). Release 1.3 (commit f8bbc49, run E3's layout) is the
reference of every comparison here.

Hold buffers of release 1.3
===========================

Release 1.3's database holds 6,847 hold buffers: 6,846 from the flow's
rounds (instances named hold<n>, 5,029 BUFx2 and 1,817 BUFx4 RVT) and ECO 2's
delay buffer, 552.13 um2 of its 8,157.19 um2 of cell area. Its
sign-off power report gives them 0.640 mW internal, 0.219 mW switching and
0.0007 mW leakage power (0.860 mW of 87.667 mW). The table by round and by
endpoint is in the section Hold buffers by round and endpoint.

Hold margins
============

Each round repairs to the hold goal of +8 ps plus the difference between its
estimate and sign-off's figure at FF on the same endpoints. The differences
were measured on release 1.3's final layout (``make hold-estimates``,
generated table ``hold_estimates_table.rst``): each round's estimator was
run on that database in the session set-up of the round, and compared
endpoint by endpoint with sign-off's slack at FF in perf, low and scan_shift.
A positive difference means the estimate is optimistic. The reference
sessions equal sign-off's own slack list within 0.001 ps on every endpoint.

============================ ============ ======== ====== ======= ====== =======
round (estimator)            modes        at worst median 95 %    max    margin
============================ ============ ======== ====== ======= ====== =======
tree (placement estimate)    perf, low    +1.0     +0.5   +3.0    +77.7  8.5 ps
                             scan_shift   +1.0     +0.5   +2.9
global route (routing est.)  perf, low    +1.8     +0.5   +3.0    +38.5  8.5 ps
                             scan_shift   +1.8     +0.5   +2.9
shift (OpenROAD extraction)  scan_shift   +0.0     +0.0   +0.0    +0.6   8.6 ps
functional (same)            perf, low    +0.0     +0.0   +0.0    +0.6   8.6 ps
============================ ============ ======== ====== ======= ====== =======

The two routed rounds repair on OpenROAD's extraction with the cut
resistances set, whose SPEF equals sign-off's apart from its header, so their
estimate differs from sign-off only where the repair's own buffers and wires
come in. Nothing repairs after them, so they take the largest difference
seen (+0.6 ps): 8.6 ps. The tree and global-route rounds are followed by the
routed rounds, which catch what their spread leaves, so they take the
median difference (+0.5 ps): 8.5 ps. Their long tails lie at SRAM input
pins (+77.7 ps at a bank's wd_in[152]); without macro pins the largest is
+20.5 and +25.1 ps. The router's own extraction, which the routed rounds used
until now, reads +0.6 ps (median) and up to +7.1 ps above sign-off.

Flow sessions with constraints/flow.sdc read the pass-through inputs
(``u_passthru.stage[*]/D``) 9 to 17 ps below sign-off even on sign-off's
parasitics, so those endpoints are repaired beyond need. The cause
(constraints or the session's timer) was not separated.

Expectations and goals
======================

Set before run R2-B, the first run with these margins:

* Hold buffers: about 3,000 (trial R2-A reached 4,139 with the old 10 ps in
  every round), so about 3,846 fewer than release 1.3: about 310 um2 and
  0.124 mW of switching and leakage power (0.0806 um2 and 0.032 uW a
  buffer, release 1.3's averages).
* The rolled-in sources: run R2-0 (the release 1.3 flow on them) gave
  8,067.13 um2 against 8,157.19, of which 32.4 um2 in hold buffers, so about
  58 um2 come from synthesis.
* Goals in ``signoff/toroa_dtl.toml``: setup_slack_ns at least 0.040,
  hold_slack_ns at least 0.008, cell_area_um2 at most 8,157.19 less half of
  368 um2 (7,973.2), power_mw at most 87.667 less half of 0.124 mW
  (87.605). The own check of hold buffers allows 3,400.

Runs
====

Run R2-0: the release 1.3 flow on the rolled-in sources
-------------------------------------------------------

The flow of release 1.3 (before ECO 2's stages) on the rolled-in netlist,
as a reference for the netlist's own effect: 49,014 cells, 8,067.13 um2,
6,266 hold buffers (tree round 2,245, global route 2,098, shift 1,359,
functional 564), 519.63 um2 of them.

Run R2-A: trial of the new steps, old margins
---------------------------------------------

The new steps (chain reorder, clock-gate step before any repair, scan-only
buffer removed, routed rounds on OpenROAD's extraction) with the old fixed
10 ps in every round, to try the scripts. It ran before the goals and the
margins above were set, and is not a candidate for release.

* Chain reorder: steps between tree leaves 4,171 to 651, between leaf nets
  6,320 to 1,851, link length 36.9 to 24.2 mm (``4_cts_scan_order.rpt``).
* Clock gates: 42 gates under 50 ps at the tree stage, since the step ran
  before setup repair (``4_cts_clock_gates.rpt``: clockgate$_462 at
  -14.9 ps), and 2 more after global route. The step now runs after setup
  repair in both stages.
* Hold buffers: 1,538 after the tree, 1,315 after global route, 834 in the
  shift round, 452 in the functional round, 4,139 in all (343.3 um2); cell
  area 7,898.20 um2.
* Sign-off's slack check alone (``signoff run --only slack``): setup
  +48.7 ps, hold +10.87 ps at ``u_passthru.stage[482]/D`` in perf at FF;
  worst scan input +11.9 ps.
* The chain check stopped on the final DEF: timing repair had put chain
  links behind inverter pairs (``rebuffer2050``, INVx6) and a functional
  CKINVDCx20. The chain check and the scan simulation's tracer now follow
  inverters and require an even count; the chain check then passed (16
  chains of 691 to 692 flops, 3 lockup latches).

Run R2-B: the plan's margins
----------------------------

The committed flow (1a0eb18: margins 8.5, 8.5, 8.6 and 8.6 ps, clock-gate
step after setup repair). Its sign-off stopped on crossings (section Run
R2-D), so run R2-D, with that fixed, is the layout of record.

* Chain reorder as in R2-A (the netlist and placement are the same up to
  the tree).
* Clock gates: 7 after the tree and 4 after global route go to ICGx1 SLVT
  (``4_cts_clock_gates.rpt``, ``5_1_grt_clock_gates.rpt``), clockgate$_900
  among them; release 1.3 swapped 15.
* Hold buffers: 1,505 after the tree, 1,404 after global route, 464 in the
  shift round, 422 in the functional round: 3,795 (319.1 um2), against the
  plan's expectation of about 3,000 and the own limit of 3,400. Cell area
  7,865.02 um2.
* Where they go (endpoints fed, counting each buffer once): the tree round
  feeds 464 pass-through inputs, 154 scan inputs and 157 SRAM pins; the
  global-route round 439, 199 and 322; the shift round 351 scan inputs;
  the functional round 210 pass-through inputs and 106 fetch data inputs.

The pass-through inputs take 1,185 buffers for 576 bits (release 1.3:
1,644). Each wb_in bit is timed from the mean fab_clk arrival (about
144 ps at FF, sign-off's reference register u_passthru.wb_out[214]), but
the stage[0] flops sit on leaves that clock about 33 ps later (177 ps), so
every bit needs about 25 ps of delay beyond its input buffer. The smallest
hold cell the flow may use, BUFx2, adds about 18 ps, so most bits take two
or three: on the final layout, bits with two read a median of +31.6 ps and
bits with three +38.1 ps at FF (perf). The global-route estimate also reads
the clock branch to the pass-through column about 6 ps later than the tree
stage's estimate and about 9 ps later than sign-off (clkbuf_3_0_0 to the
leaf: 182.3 against 177.1 ps at the flop), so that round adds a buffer to
bits that the tree round had left at about +20 ps.

Run R2-C: no hold repair at global route (not taken)
----------------------------------------------------

R2-B's database after the tree, with the global-route round's hold repair
left out, to see what that round's estimate costs. The global-route stage
still inserted 205 buffers during setup repair; the routed rounds then
added 1,031 and 911 (1,941 and 1,621 nets rerouted, against 905 and 813):
3,652 in all, 143 fewer than R2-B, with 7,843.52 um2. The routed rounds
needed almost all that the global-route round had added, so its estimate
is not the main cause, and the flow keeps its four rounds.

Run R2-D: no stretch ends on a synchronizer's first stage
---------------------------------------------------------

Sign-off of R2-B failed crossings::

    fail synchroniser/u_rdfifo.u_wr_pointer.gray*: u_pixfifo.write_gray[3] to
    u_pixfifo.u_write_pointer_sync.stage[0][3]: stage 1 of 2 must feed one
    flip-flop of its own clock and nothing else, and feeds scan_lockup_1,
    u_pixfifo.u_write_pointer_sync.stage[1][3]

The reorder kept a first stage off each chain's end, but not off the end of
a stretch, where it feeds the lockup latch in front of the next domain. The
reorder now swaps a first stage away from every stretch end, and the chain
check fails a first stage that feeds a lockup latch (seen on R2-B's final
DEF; it passes on the placed DEF and on release 1.3's). R2-D is the
committed flow at 5757cab, built from an empty layout folder.

* Hold buffers: 1,494 after the tree, 1,360 after global route, 439 in the
  shift round, 439 in the functional round: 3,732 (313.41 um2). The own
  limit of 3,400 is missed by 332 (signoff/pending). Cell area 7,870.87
  um2.
* Chain check on the final DEF: 16 chains of 691 to 692 flops, 3 lockup
  latches, no first stage at a stretch end; chain links pass 887 buffers and
  inverters (667 BUFx2).

Run R2-E: a 20 ps skew bound for the tree (not taken)
-----------------------------------------------------

The hold buffers across leaves and at the pass-through inputs follow from
the tree's skew, so R2-E bounded it at 20 ps in place of 40 (``-max_skew``),
all else as R2-D. It gave 3,589 hold buffers (1,555, 1,269, 400 and 365),
143 fewer, and 7,881.18 um2, 10 um2 more, with the fab hold at FF reading
+4.6 ps in the layout session against +7.5 ps. Not taken: the gain is small
and the tree's own figures were not checked in sign-off.

The pass-through clock
----------------------

At the tree stage the pass-through column's leaves arrive at the fab
root's median (stage[0] leaves 294 to 296 ps at SS against a median of
294.1 ps, wb_out leaves 281 to 286 ps), so the tree builder sees nothing to
balance, and a step that hangs late pass-through leaves on copies aimed at
the median (as the SRAM clock pins are) found no leaf to move in a test
session on R2-D's tree. After routing, the long west branch
(clkbuf_3_0_0 and clkbuf_4_0_0, 25 ps each at FF) makes the stage[0] flops
clock 33 ps after sign-off's reference register, which sits on an early
wb_out leaf. The placement estimate of the clock wires does not see it.
This is the largest group left (1,185 buffers on 576 wb_in bits in R2-B)
and stays open.

Run R2-F: a clock gate copied for each group of its registers
-------------------------------------------------------------

The own clock check on R2-D (``make signoff SIGNOFF_ARGS=--record``, beside
a sign-off run that passed every timing, electrical and layout check it had
reached) missed the specification's limits on core_clk and scan_clk::

    MISS clock_skew_core_clk_perf_slow  130.3 ps, limit 80
    MISS clock_insertion_core_clk_perf_slow  406.7 ps, limit 350
    MISS clock_skew_scan_clk_scan_shift_slow  142.0 ps, limit 80

Six registers set it (``u_gather.pair_store[0][0][2][1][0]`` to ``[5]``,
405 to 409 ps at SS in scan_shift); the next is at 336.7 ps. Synthesis of
the rolled-in sources gave their clock gate, clockgate$_795, registers in
two places 82 um apart (x = 127 and 209 um); the tree put the gate's
subtree root next to the far group, 64 um from the gate, and came back to
the six registers through a second 72 um wire. In release 1.3 the same gate
drove only the six, placed together. Run R2-0 (release 1.3's flow on the
rolled-in sources) has the same structure.

Before the tree, the flow now gives a clock gate a copy for each group of
its registers that lies more than 40 um from the others, about what one
leaf of the tree spans, placed among that group; the group nearest the
gate keeps it. On R2-D's placement that makes 76 copies (64 at 60 um, 48
at 80 um), most of them gather gates with one register far from the rest.
The copies take the gate's clock, enable and test enable, so the function
is unchanged; the final netlist equivalence job does not prove it, since it
finds no partner for the copies (section Record run).

R2-F is the committed flow at a400e74, built from an empty layout folder:

* 76 clock-gate copies; clock gates to SLVT as in the gate reports.
* Hold buffers: 2,020 after the tree, 1,332 after global route, 477 in the
  shift round, 371 in the functional round: 4,200 (360.88 um2), about 470
  more than R2-D, all in the tree round, where the copies' new subtrees add
  leaves. Cell area 7,865.90 um2.
* Own clock check at SS: core_clk skew 54.3 ps and insertion 311.6 ps
  (perf), fab_clk 32.6 and 243.1, cfg_clk 22.7 and 304.0, pix_clk 19.3 and
  190.2; scan_clk 63.2 ps, over the project's 60 ps key (flops and macro
  pins alone 55.6 ps): the earliest sink is the lockup latch scan_lockup_0
  on the fab branch (251.5 ps), the latest bank 5's SRAM clock pin
  (314.7 ps). In release 1.3 the fab branch clocked latest in shift, which
  is why ECO 2 took out the scan-only buffer in front of its root mux; in
  the revision the fab branch clocks earliest, and the flow keeps that
  buffer out as item 3 of the revision asks.
* Sign-off's slack check alone: setup +59.1 ps, hold +13.07 ps.

Run R2-G: lockup latches at the median (not taken)
--------------------------------------------------

R2-F's scan_clk skew of 63.2 ps runs from the lockup latch scan_lockup_0
on the fab branch (251.5 ps at SS) to bank 5's SRAM clock pin (314.7 ps).
R2-G hung each lockup latch's clock pin on a leaf copy aimed at its root's
median, as the SRAM clock pins are, all else as R2-F. The tree stage
estimated the fab latch at 276.8 ps, but after routing it read 253.9 ps,
and the skew 60.5 ps (flops and macros 53.5 ps), still over the key.
Sign-off's slack check read setup +46.6 ps (R2-F +59.1) and hold
+10.73 ps, with 4,162 hold buffers and core_clk skew 47.2 ps. Not taken:
it misses the key still and costs 12.5 ps of setup. In release 1.3 the fab
branch clocked latest in shift, which is why ECO 2 took out the scan-only
buffer in front of its root mux; on the revision's tree the fab branch is
the earliest, and the flow keeps that buffer out as the revision asks.

Run R2-H: tree links weighed at both corners, the lockup latch buffered
----------------------------------------------------------------------

Sign-off read R2-F's pass-through inputs (``u_passthru.stage[*]/D``) at
+48.4 ps of hold at FF in the median and +19.9 ps at the worst, against the
+8 ps goal, and their stage[0] flops clocked late at FF: the tree's branch
to them runs through 19 and 18 ps of wire from the fab root (about 290 um)
and then through links, tree buffers stacked in one place that drive one
other tree buffer alone. Wire delay is the same at both corners while cell
delay shrinks at FF, so a branch that the builder evens at the slow corner
with links clocks late at the fast one. The tree stage's placement estimate
of those two wires equals their routed delay within 0.4 ps, so the
estimate is not the cause. The two sessions of a plain OpenROAD timer on
R2-F's final database, one with the flow constraints and one with perf's,
read stage[100]/D at +50.38 and +51.15 ps, the same as sign-off, so the
flow constraints are not the cause of this endpoint's excess either (the
note in section Hold margins had found the flow sessions 9 to 17 ps below
sign-off at these endpoints on release 1.3; only stage[100] was compared
here, 0.8 ps apart).

R2-H (commit ac490cb) adds two flow steps:

* After the tree, ``flow/clock_balance.tcl`` takes out a link where that
  brings its registers' mean arrival at FF nearer their clock's mean and
  leaves it at most 10 ps before the mean at SS (report
  4_cts_clock_balance.rpt). It took out clkbuf_3_0_0 and clkbuf_3_1_0 of
  the fab tree (213 and 363 stage[0] flops, +15.1 and +16.6 ps at FF, +10.7
  and +12.8 ps at SS, 12.9 to 13.0 ps of delay at FF and 20.1 to 20.2 ps at
  SS) and kept clkbuf_4_0_0, which would have left its flops 19.8 ps before
  the mean at SS, where stage[0] already came 19.5 ps after the earliest
  scan flop in shift (the limit of 10 ps is set from that).
* The shift round buffers the clock pin of a lockup latch that clocks
  before every scan flop at SS in scan_shift, measured by a session of its
  own on the round's extraction (scripts/lockup_arrivals.tcl, report
  7_1_shift_lockup_clocks.rpt). At FF scan_lockup_0 came 1.9 ps after the
  earliest flop, so the test is made at SS. It buffered scan_lockup_0
  (251.7 ps against 259.4 ps at u_passthru.wb_out[338]).

Hold buffers 3,815 (tree 1,585, global route 1,536, shift 454, functional
240; DEF 0e8bcda7...). The global-route round now took 826 buffers on
stage[0]/D against 656 in R2-F, since the global-routing estimate reads the
branch a few ps later than the tree stage. The own clock check on an
OpenROAD extraction of the layout (the hand-off's SPEF) read scan_clk
55.3 ps at SS (259.4 to 314.7 ps, bank 5's SRAM clock pin latest), core_clk
48.2 ps and 311.4 ps of insertion, fab_clk 25.2 ps, all in limits. Its
hand-off was stopped for run R2-J.

Run R2-I: wide wires on late branches (trial, not taken)
--------------------------------------------------------

A trial gave tree nets with a wire over 10 ps at FF to a load whose
registers clocked over 5 ps after their clock's mean there, and no such
wire to an early load, twice the width and spacing (``create_ndr``,
``assign_ndr``) before the links were weighed: six nets, among them the two
fab nets to the stage[0] branch. The tree stage's estimate then read the
stage[0] flops at +3.6 ps at FF and -0.8 ps at SS, and no link went. But
the router laid those nets at the default width (every segment TAPER in
the DEF), so the routed branch came back late, and the functional round
added 1,006 buffers (767 on stage[0]/D): 4,039 in all. Not taken; the step
left the flow.

Run R2-J: hold buffers beyond need taken out in the functional round
--------------------------------------------------------------------

The rounds before routing repair on estimates of wires and slews that the
routed layout does not keep: on R2-F the BUFx4 that the tree round put
beside stage[100]'s flop took 47 ps at FF once the input buffer at the pin
drove it through a routed wire of 64 ps slew, and the four hold buffers on
that input added 82 ps where the path needed about 25. The functional round
(flow/hold_recovery.tcl) now repairs hold as before and then takes out a
hold buffer when the worst hold slack through it, less its own delay,
keeps the round's margin (8.6 ps) and a guard of 1 ps, passing again until
none goes, one buffer of each chain a pass (report 7_eco_hold_recovery.rpt).
The joined net has no extracted wire until it is routed, which reads hold
earlier than it is, so later passes stay on the safe side.

A first version on R2-H's database took out 2,203 buffers (1,612 left);
sign-off's slack check (``signoff run --only slack``) read hold +2.96 ps,
with seven SRAM data pins under +8 ps (bank 3 wd_in[213] the worst): an
SRAM pin's hold requirement grows with the slew that a removal changes,
which the joined net's missing wire hides. Every other endpoint kept
+9.18 ps or more. The step now takes out only buffers whose every pin
reached through further hold buffers is a register input. On R2-H's
database that took out 1,523 (2,292 left: tree 1,431, global route 720,
shift 45, functional 96), and the slack check read setup +61.9 ps and hold
+9.74 ps. The ECO stage now holds its locked cells by name, since an edit
can take cells out.

Final equivalence job
---------------------

The final netlist job (``make final-equiv``) now compares the routed
netlist with the synthesized one register by register (registers:
paired), with the tree's clock-gate copies taken as copies of their gate
(cloned_gates: allow), and with the scan lockup latches and the repair
buffers behind them taken out of the routed netlist by
scripts/drop_lockups.py, their scan inputs tied low: with scan_en held low
nothing reads them, and the script refuses a lockup that reaches anything
but scan inputs, and a lockup count other than the placed netlist's. Why
the earlier tries ended inconclusive: on R2-F a setup-repair inverter
(rebuffer7875) drives both scan_lockup_0's data pin, which follows the fab
stretch's last flop, stage[455], and, through a second inverter,
u_passthru.wb_out[455]/D, so the checker took the latch for a copy of that
register. On R2-F's netlist
the job ended::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0; control_rule: off (glitches on clocks and resets are not looked for); cloned_gates: allow (copies of a clock gate are taken to power up alike); boxes, compared at their pins alone: 10

With the first AND2x2 of the routed netlist made an OR2x2
(``make final-equiv-selftest``) it did not pass: "INCONCLUSIVE (exit 2):
unmatched-registers m_axi_arvalid differs, with registers that no name
pairs"; the checker does not call it NOT EQUIVALENT while the clock-gate
copies stand unpaired. On R2-J's netlist ``make final-equiv-selftest``
ended the same way, naming m_axi_rready ("selftest final equivalence: a
changed gate fails (exit 2)"). scripts/drop_lockups.py has a selftest of one good
and three bad netlists in ``make own-checks-selftest``.

Record run of R2-F
------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=12`` on R2-F's layout
(commit c8e9b19 with its views), the last check ending 2,198 s into the sign-off:

    SIGNOFF PASS toroa_dtl: 29 passed; not applicable: frozen, antenna, levels, faults, record

Goals 9 of 9: setup_slack_ns 0.059077 (at least 0.040), hold_slack_ns
0.01307 (at least 0.008), cell_area_um2 7,865.9 (at most 7,973.2), power_mw
87.528 (at most 87.605, an estimate as the SRAM power is assumed). The own
checks beside it:

* clock check: every functional clock within the specification's limits at
  every corner (core_clk 54.3 ps skew and 311.6 ps insertion at SS in perf,
  314.5 ps in low; fab_clk 32.6 and 243.1; cfg_clk 22.7 and 306.9; pix_clk
  19.3 and 190.2); scan_clk 63.2 ps at SS, over the project's 60 ps key
  (listed), 52.3 ps at FF;
* cells: SLVT share 3.54% (1,656 of 46,803), start utilization 51.92%;
* scan shift through all 16 chains; four-state reset check on the RTL and
  the netlist;
* chain check on the final DEF: 16 chains of 691 to 692 flops, 3 lockup
  latches, no first stage at a stretch end;
* hold buffers 4,200 against 3,400 (listed);
* final netlist against the RTL: the RTL against its synthesized netlist
  (mode replace) EQUIVALENT; that netlist against the routed one (mode
  settled) INCONCLUSIVE (exit 2): "no relation between the registers was
  found" after 669 s, with the 76 clock-gate copies and scan_lockup_0 left
  without partner. A try with the checker's clock gates read as enables
  (not committed) also ended inconclusive after its 465 s share, naming
  u_passthru.wb_out[455] and scan_lockup_0 without partner too, and one
  with registers paired and cloned gates allowed (not committed) stopped on
  "unmatched-registers": two compare points rest on u_passthru.wb_out[455],
  which it found merged with scan_lockup_0. The cause was not traced. Not
  proved; listed. Sign-off's own equivalence and rtl checks pass;
* abstract against release 1.3's by content: PASS;
* shift hold between branches and through the lockup latches
  (``make shift-hold``): 144 paths, none under 8 ps, worst 29.1 ps.

The model check (``make handoff-check``) finds the wb_in hold arc of the
perf and low FF models 0.218 ps looser than the block (18.604 against
18.386 ps), over its 0.2 ps; this is listed. The AXI4-Lite groups are 20 to
32 ps tighter than the block, as before.

Release-candidate run of R2-F
-----------------------------

``make release`` on a clean checkout of d676e69 with an empty build folder
(3,648 s: flow, hand-off views, then the sign-off with the release bars
beside every own check) rebuilt the layout of record byte for byte (DEF
d1cca783..., netlist d8ad90aa..., synthesized netlist 39552ef4..., each
equal to the record run's) and ended::

    SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 22 of 22 against runs/signoff.csv and rebuilt 7 of
7 against views/. The own checks read as in the record run: scan shift 16
of 16, four-state, cells, chains and abstract pass, the RTL against the
synthesized netlist is EQUIVALENT, and the listed misses stand (scan_clk
63.2 ps, hold buffers 4,200, the routed netlist's equivalence INCONCLUSIVE
after its 560 s share); the shift hold between branches keeps 144 paths, none
under 8 ps. ``make release`` therefore exits 2. By the issue's bar (every
own check passing) the run does not cut release 2.0, and release 1.3 stays
the signed-off hand-off.

Record run
==========

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=12`` on R2-J's layout
(commit 1d82e64 with its views; DEF 3982a42d..., the same as the trial's),
the last check ending 1,960 s into the sign-off, beside every own check::

    SIGNOFF PASS toroa_dtl: 29 passed; not applicable: frozen, antenna, levels, faults, record

Goals 9 of 9: setup_slack_ns 0.061886 (at least 0.040), hold_slack_ns
0.009741 (at least 0.008), cell_area_um2 7,696.6 (at most 7,973.2),
power_mw 86.895 (at most 87.605, an estimate as the SRAM power is assumed).
The own checks beside it all pass (``make signoff`` exit 0):

* clock check: core_clk 48.1 ps skew and 311.3 ps insertion at SS in perf
  (313.7 ps in low), fab_clk 25.2 and 243.5, cfg_clk 22.1 and 303.2,
  pix_clk 19.2 and 190.2; scan_clk 55.3 ps at SS, within the project's
  60 ps key (259.4 ps at u_passthru.wb_out[338] to 314.7 ps at bank 5's
  SRAM clock pin), 52.3 ps at FF;
* cells: SLVT share 3.95% (1,774 cells), start utilization 51.92%;
* scan shift through all 16 chains; four-state reset check on the RTL and
  the netlist;
* chain check on the final DEF: 16 chains of 691 to 692 flops, 3 lockup
  latches;
* hold buffers 2,292 against 3,400 (tree 1,431, global route 720, shift 45,
  functional 96);
* final netlist against the RTL: the RTL against its synthesized netlist
  EQUIVALENT (mode replace), and that netlist against the routed one
  EQUIVALENT (mode strict, register by register; inputs held:
  scan_en=0; cloned_gates: allow; 10 boxes compared at their pins);
* abstract against release 1.3's by content: PASS;
* shift hold between branches and through the lockup latches: 147 paths,
  none under 8 ps (worst 29.7 ps).

``make handoff-check`` on the views of this layout: every model within
0.2 ps of the block or tighter once each hold constraint carries the 0.5 ps
guard (wb_in hold at FF 9.705 against 9.983 ps; without the guard 10.205,
0.222 ps looser, as R2-F's 0.218 ps); the abstract check passes. The
AXI4-Lite inputs' hold at FF reads +3.9 ps in the block without input
drivers and -16.8 ps in the model (R2-F +17.8 and -2.3 ps): the recovery
took their buffers down to sign-off's +10.5 ps with the environment's
drivers.

CI (``.ci/run`` on a clean clone of a15d878, empty HOME) passed 8 of 8 in
849 s, niced beside this sign-off; the commits after it change records,
views of record and documents only.

Before and after
================

``make revision-table`` writes the table of release 1.3 (run E3's layout)
against the revision (R2-J, the record run's layout) at every mode and
corner: ``revision_table.rst`` (generated). The revision's hold buffers by
round, endpoint and clock relation are in ``revision_hold_account_table.rst``
(``make hold-account``, generated), release 1.3's in
``hold_account_table.rst``. Causes of the figures that move:

* Setup +41.2 to +61.9 ps at SS, and no setup endpoint under 50 ps in perf
  (8 before): the clock-gate step swapped the gates whose registers still
  launched under 50 ps after repair, and the tree, placement and repair are
  new; the hold-buffer recovery takes delay off paths only.
* Hold +12.2 to +9.7 ps at FF: the functional round now takes out hold
  buffers down to its margin of 8.6 ps plus the 1 ps guard on sign-off's
  parasitics, where the buffer steps had left the worst endpoint higher.
  The worst is a scan input, u_gather.stage_data[18]/SI (+9.74 ps), then
  u_decode.load_tile[35]/SI (+9.87 ps) and the AXI4-Lite inputs (+10.5 ps).
* Hold buffers 6,847 to 2,292: scan inputs 3,277 to 126 (chains walked by
  clock leaf, and the recovery), data inputs 2,584 to 1,096 (the pass-through
  inputs, whose stage[0] flops no longer clock late at FF after the tree's
  two links went, and the recovery), SRAM pins 944 to 998 (left to the
  rounds: the recovery skips them). By round: tree 2,594 to 1,431, global
  route 1,542 to 720, shift 2,040 to 45, functional 670 to 96, the last two
  after the recovery took out 1,523.
* Hold-buffer area 552.13 to 206.65 um2 and power 0.860 to 0.471 mW: 4,555
  fewer buffers; 1,357 of those left are BUFx4.
* Cell area 8,157.19 to 7,696.59 um2 (-460.6): hold buffers -345.5 um2, the
  rest from synthesis of the rolled-in sources (35,646 cells against
  35,817) and repair; 76 clock-gate copies add about 22 um2. Placed cells
  50,220 to 44,869, utilization 56.70% to 55.86%.
* Power 87.667 to 86.895 mW: combinational -0.65 mW (fewer cells), hold
  buffers -0.39 mW, clock network +0.18 mW (76 gate copies and their
  leaves), registers +0.09 mW.
* fab_clk skew 40.8 to 25.2 ps and insertion 263.7 to 243.5 ps at SS: new
  tree, and the two links above the pass-through stage[0] flops taken out
  (their latest arrival at FF 163.4 to 151.8 ps against R2-F). core_clk
  skew 41.2 to 48.1 ps: new tree on the revision's netlist and placement.
* scan_clk 50.0 to 55.3 ps at SS: the fab branch, latest in shift in
  release 1.3, now clocks early (its latest 322.3 to 284.6 ps); the lockup
  latch that clocked first (R2-F 251.5 ps) takes a clock buffer (275.0 ps),
  and the earliest sink is a wb_out flop at 259.4 ps.
* IR drop 1.60% to 1.34% (VDD): fewer cells near the south edge; an
  estimate, as the SRAM power is assumed.
* Scan wire length 93.5 to 83.9 mm over the chain links, total wire length
  654.8 to 622.3 mm: shorter chains and 4,555 fewer buffers.
* SLVT share 3.24% to 3.95% (1,774 cells): the tree's buffers are SLVT,
  the 76 gate copies bring subtrees of their own, and 9 gates went to
  SLVT (8 after the tree, 1 after global route); the hold buffers that
  left were RVT, so the share of the rest grows. The split was not counted.

Release 2.0
===========

``make release`` on a clean checkout of 794ba0d with an empty build folder
(3,464 s: synthesis, flow, hand-off views, then the sign-off with the
release bars beside every own check) rebuilt the layout of record byte for
byte (DEF 3982a42d..., netlist 0080fdbd..., synthesized netlist
39552ef4..., each equal to the record run's; the models equal views/) and
ended::

    SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 22 of 22 against runs/signoff.csv and rebuilt 7 of
7 against views/. Every own check passed, and ``make release`` exited 0:
cells, scan shift through 16 chains, four-state reset check, the clock
check with scan_clk at 55.3 ps against the 60 ps key, the chain check on
the final DEF (16 chains of 691 to 692 flops, 3 lockup latches), 2,292
hold buffers against 3,400, the final netlist EQUIVALENT in both steps,
the abstract equal to release 1.3's by content, and the shift hold between
branches (147 paths, none under 8 ps). ``make handoff-check`` on the same
build passed: no model looser than the block by more than 0.2 ps, and the
abstract check. The table of release 1.3 against the revision is
``revision_table.rst`` (section Before and after), made from the record
run, whose layout this run rebuilt.

CI (``.ci/run`` on a clean clone of 3cc69d8, empty HOME) passed 8 of 8 in
733 s; the commits after it change records only.
