Release 1.3 trials: the SRAM bypass on release 1.1's database
=============================================================

Release 1.3 adds the SRAM bypass of doc/design_review.rst row T1 as a
second ECO on release 1.1's final database, for pending row
stuck_at_test_coverage. The trials below ran the stage by hand, step by
step, on run R19's build (release 1.1's final database, R18's byte for
byte), at 8 threads where 1.3's make signoff uses 12, so their databases are
not those that a clean run will give. No clean run of release 1.3 has been
made yet.

Edits and placement
-------------------

eco13/edit.tcl adds 544 sg13g2_mux2_1 in front of the capture registers' D
pins, 625 sg13g2_xor2_1 and 79 select buffers, and 141 buf_2 for the
address, data and enable nets that would pass a fanout of 8 (85 nets; on 16
of them, which already had 8 loads, the buffer takes the net in front of
the driving buffer). Every start cell stays locked while the new cells are
legalized: 1,389 cells, 21,141 um2, an average displacement of 6.9 um and at
most 65.7 um.

Routing
-------

The first trial (E4a, functional inputs only) routed the changed nets with
flow/eco_route.tcl, as release 1.1 does, and ended with 249 router markers,
all shorts to VDD and VSS on Metal4 over FIFO 7's SRAM, on three write
address nets::

  violation type: Short
    srcs: net:VSS net:u_core/u_fifo_bank/net15606
    bbox = (1273.3400, 2018.7950) - (1273.5400, 2022.0250) on Layer Metal4

The incremental global route had kept the old guides of all 882 existing
nets that took new pins (882 of 884 changed nets had the start's guides
byte for byte), so the detailed route reached the new XOR gates off guide
and went straight over the macro, where the old guides went round its east
end. Giving the macros no routing capacity changed nothing, since no net
got new guides, and clearing the guides left the 882 nets unrouted.
eco13/route.tcl therefore makes every changed net again with its pins
before the incremental route ends, as flow/eco_route.tcl does for new nets.
The route then ended with 0 markers (E4a) and, with the BIST inputs of
finding B1 added, 1 marker that the first repair round's route removed
(E4).

================================ ========= ======== ========
Trial                            Changed   Markers  Time
================================ ========= ======== ========
E4a, old guides                  1,628     249      668 s
E4a, nets made again             1,628     0        576 s
E4, BIST inputs added            2,400     1        542 s
================================ ========= ======== ========

Setup at the boundary unit
--------------------------

The bypass adds no cell, pin or net to the paths from capture_b_q into the
boundary unit, and their wires are the start's: fifo_read_data[71],
net14946 and net15654 have the same wire length and segment count before and
after. Their slack still falls, from +0.468 to +0.200 ns on the worst of
them (g_port[2]'s capture_b_q[7] to slot_wide_q[1]), because sign-off's
extraction gives their nets more coupling capacitance to the new wires
beside them: 0.209 to 0.235 pF on the capture register's Q net and 0.171 to
0.191 pF after wire15655. The worst setup path of the design is therefore
+0.195 ns (E4) where R18 had +0.371 ns. A trial route with three times the
minimum spacing on every rerouted net gave +0.236 ns against +0.204 ns on
the same edits before the repair rounds, and left 2 router markers, so it
was not kept.

Repair rounds and the last repair
---------------------------------

The rounds of release 1.1 ran with eco13/sdc and eco13/route.tcl. Sign-off
of their result (E4, below) found one pin over its slew limit, A_DIN[5] of
g_port[1]'s SRAM at 0.5952 ns, on a net that a logic cell drives to the macro
and now to an XOR gate as well, and one start buffer moved: u_core.place13085,
resized from buf_2 to buf_4 by round 2's slew repair and put two rows lower.
The stage's last step repairs the design rules once more on sign-off's
parasitics of the routed rounds (one buf_4 added) and routes it (0
markers), and signoff/nacalar_cic.toml excepts the moved buffer with its
reason. Sign-off of that database (E4f): electrical 46 of 46, frozen 4 of
4, slack 99 of 99.

Sign-off of E4
--------------

``signoff run signoff/nacalar_cic.toml -D layout=... --only`` the layout,
timing and equivalence groups, on E4 before the last repair, with release
1.3's synthesis (1,361 s for LVS, 2,128 s for DRC, -j 5)::

  PASS  equiv        6 of 6 items passed
  PASS  slack        99 of 99 items passed
  PASS  lvs          26 of 26 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  FAIL  frozen       2 of 3 items passed
  FAIL  electrical   41 of 46 items passed
  OPEN  routing      5 of 6 items passed

================================== =============== ================
Figure                             R18             E4
================================== =============== ================
setup, slow (func, bist, tap)      +0.371 ns       +0.195 ns
hold, fast                         +0.031 ns       +0.036 ns
clock pin slew, worst              117.5 ps        117.1 ps
cell area                          722,795 um2     744,688 um2
utilization                        53.3%           54.1%
cells added, removed, resized,     613, 1, 2, 1,   1,463, 0, 1, 1,
moved, nets rerouted (frozen)      687 (on 1.0)    3,050 (on 1.1)
static drop at the BIST load       1.19%, 110.1 mW 1.20%, 111.0 mW
DRC markers, LVS                   0, pass         0, pass
================================== =============== ================

Patterns
--------

``make patterns`` (8 threads, where make patterns uses 12) on E4f's final
netlist, then the replay and the flipped copy:

================================== =============== ================
Figure                             R18             E4f
================================== =============== ================
faults, collapsed                  176,203         182,611
DS, DI, PT                         117,129,        124,690,
                                   41,908, 2,563   42,482, 1,215
UD, AU                             9,560, 5,043    11,544, 2,680
AU sram                            2,330           1,586
test coverage                      96.20%          98.08%
fault coverage                     90.99%          91.88%
FIFO read unit                     52.50%          81.71%
SRAM bypass unit                   --              94.23%
replay, bits compared              4,858,585       5,347,755
mismatches; flipped copy           0; fails        0; fails on 1
================================== =============== ================

A placed trial netlist with the functional inputs only (before finding B1)
gave 97.84%, and with the BIST inputs 98.12%. The fault injection was not
run on a trial netlist. scripts/bypass_sim passed on E4f's netlist (18
patterns, 9,792 capture bits compared with the compression of their port's
pins, 105,480 bits unloaded, 0 unknown, 615 s) and fails on R19's release
1.1 netlist (12,810 errors).

Run E5
------

Run E5 is the stage as make runs it, ``make NUM_CORES=12 release-1.3
eco13-views`` in R19's clone brought to commit f5f576c, on R19's release 1.1
build, which make held to eco13/release_1.1.sha256 and did not rebuild
(2,411 s). ``signoff run --only frozen,electrical,slack`` on its final
database: frozen 4 of 4 (cells added 1,464, removed 0, resized 1, moved 1,
nets rerouted 3,035), electrical 46 of 46, slack 99 of 99 (+0.195 ns setup,
+0.036 ns hold). Its LEF, Liberty and SDC views are committed in views/
(release 1.1's are in views/release_1.1), and its chain order view equals
release 1.1's byte for byte. A clean run must build them again for the
rebuilt check.

Not run on the trials: the rebuilt check (release 1.3's views are not
committed), the own checks as a whole, power of each mode, the fault
injection, and GDS-based checks after the last repair.
