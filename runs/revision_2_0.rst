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

Release 1.3's database holds 6,846 hold buffers (instances named hold*, 5,029
BUFx2 and 1,817 BUFx4 RVT), 552.06 um2 of its 8,157.19 um2 of cell area. Its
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
