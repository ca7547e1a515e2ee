Clock trees
===========

The trees start from the placement of ``runs/placement.rst``. The three test
muxes and ``half_divider_q`` stand fixed side by side at the core's south
edge, just north of the core_clk pad, and the ring_clk pad, which clocks the
TAP directly, is its neighbour. Timing below is ``make timing-cts``: each mode
with its own SDC read again on the built trees, clocks propagated,
placement parasitics, each corner in a session of its own.

First tree: the tree builder on every clock net
-----------------------------------------------

``clock_tree_synthesis`` ran on all clock nets that the functional SDC
defines, and setup and hold were repaired in one session with both corners
loaded.

- The mux inputs (A1) became leaves of the core tree. In test mode core_clk
  reached them 2.3 ns after the pad, so every tree behind a mux started late.
  Mean register latency in shift mode at the slow corner was 3.28 ns on the
  core tree, 5.17 ns on the fe tree, 4.14 ns on the half tree and 4.20 ns on
  the ring tree. The registers on the scan ports (fe, half, ring and core
  trees) were 1.9 ns apart, against 0.8 ns in shift and 0.4 ns in capture.
- Hold at out_data read -5.373 ns. The capture clock out_clk carried slow
  corner delays (5.38 ns through the out_clk pad) against fast data: with two
  corners in one session, a generated clock's latency mixes them. Repair
  added 328 hold buffers for it.

What changed
------------

- The core_clk pad feeds the three muxes and the divider directly. Their
  pins are taken off the pad net while the trees are built and put back
  afterwards, so the tree builder grows the core tree from its own root
  buffer. Trees are built from a list of roots: the pad net, the three mux
  outputs, the BIST clock gate and the ring_clk pad.
- ``flow/balance.tcl`` measures each tree's mean register latency from the
  core_clk pad in shift mode at the slow corner and puts delay cells at the
  roots of the shorter trees until they match the longest (the fe tree, whose
  root lies 1.7 mm south of its registers).
- Every repair runs in a session with one corner loaded: setup at the slow
  corner in func, hold at both corners in func, shift, capture, bist and tap,
  each twice because legalization can move a new buffer far from where it was
  fitted.
- The nets from the divider to the out_clk pad are closed to repair. A hold
  buffer that the shift repair fitted for the divider's scan hop had landed
  there and delayed out_clk by 1.07 ns, which left out_data 1.10 ns short of
  hold. The divider's scan output now has a buffer of its own.
- Hold repair stops at an output pad, so out_data ports still short of the
  50 ps margin get delay cells in front of their pads.

Tree latencies
--------------

Mean register latency from the pads, ns, before and after balancing:

============ ============== ============== ============== ==============
Tree         shift, slow    shift, slow    shift, fast    func, slow
             before         after          after          after
============ ============== ============== ============== ==============
core         3.217          3.672          1.863          3.672
fe           3.762          3.728          1.896          4.123
half         2.732          3.700          1.788          4.536
ring         2.786          3.754          1.736          4.023
TAP          1.530          1.530          0.768          1.530
============ ============== ============== ============== ==============

In func the fe tree is measured from the fe_clk pad at the north-west corner,
whose wire runs 1.7 mm south to u_fe_mux, and the half tree from the core_clk
pad through the divider.

Slack after the trees
---------------------

Run C8, the stage as ``make cts`` builds it now. Worst slack in ns, setup at
the slow corner, hold at both:

======== ======== ============ ============ ============
Mode     Clock    setup, slow  hold, slow   hold, fast
======== ======== ============ ============ ============
func     core_clk +0.050       +0.317       +0.099
func     fe_clk   +0.431       +0.073       +0.073
func     half_clk +3.151       +0.061       +0.147
func     out_clk  +2.318       +1.699       +0.069
func     ring_clk +2.288       +0.227       +0.066
shift    core_clk +6.832       +0.154       +0.050
shift    ring_clk +6.403       +0.227       +0.066
capture  core_clk +1.259       +0.153       +0.050
capture  ring_clk +6.403       +0.227       +0.066
bist     core_clk +0.050       +0.226       +0.050
bist     ring_clk +2.288       +0.227       +0.066
======== ======== ============ ============ ============

tap mode gives the same figures as func.

In C5 the out_clk hold at the fast corner was -0.004 ns. It is the link's
own: out_data falls through its pad in 1.41 ns while out_clk rises through
the same kind of pad in 2.35 ns, and the divider sits 2 mm from the out_clk
pad on the east side. Hold repair does not reach past an output pad, so
delay cells now go in front of the out_data pads that still miss the margin
(two in C8).

The registers on port paths in C6, late arrival in ns (mean, spread):

============================ ================== ==================
Registers                    func, slow         shift, slow
============================ ================== ==================
fe ports (48 ``port_q``)     4.141, -0.21/+0.20 3.746, -0.21/+0.20
link (16 ``out_data``)       4.520, +-0.005     3.684, +-0.005
============================ ================== ==================

In shift the divider, whose state leaves on out_clk, takes core_clk at the
root, 3 ns ahead of the trees. out_clk is therefore bounded as an
asynchronous output in shift and capture rather than timed against the
tester's clock.

Area and electrical limits
--------------------------

C6 used ``buf_16`` at every level of every tree (7.1% of the cell area) and
left the scan enable and test_mode nets without buffers: both are constant
in every mode's SDC, and repair skips constant nets, so 4,940 SCE pins saw a
146 ns slew. C7 builds the trees from ``buf_4`` and ``buf_8`` under a
``buf_16`` root, and global placement lifts the case analysis of the four
mode registers for its repair. C8 splits the two tree roots that the tree
builder left with 16 loads against the kit's limit of 8.

=================================== ========== ========== ==========
Figure                              C6         C7         C8
=================================== ========== ========== ==========
cells                               41,046     41,901     41,901
cell area, um2                      693,992    666,188    666,217
utilization (cells and macros)      54.5%      53.5%      53.5%
clock tree cells, share of area     7.1%       4.3%       4.3%
hold cells, share of area           0.9%       0.9%       0.9%
repair buffers, share of area       4.8%       6.0%       6.0%
pins over slew, cap or fanout       5,010      40         38
=================================== ========== ========== ==========

The 38 pins left in C8 are the 19 output pad pins into the board's 10 pF,
each over its Liberty slew and capacitance limits; sign-off holds them to
the pads' delay tables instead (``[[timing.macro_pin]]``).

Names and the netlist
---------------------

Sign-off's crossing check reads the layout's netlist with Yosys, which
stopped on C8: ``insert_buffer`` numbers buffer and net names from one
counter, so the balance cell ``balance_core7066`` shared its name with the
net of another. Nets of inserted cells now end in ``_net``. On the rebuilt
stage (same figures as C8) the crossing check passes all 25 items in every
mode, and ``scripts/check_chains`` passes all its rules.

What the timing check of sign-off said
--------------------------------------

The routing stage had routed a copy of an earlier tree (before balancing and
before the hold repairs in test modes). Sign-off's timing group on that
layout passed its sdc, constrained and exceptions checks with these SDCs,
the port budgets included: pads are timed against the clock at its pad, and
``at_mean_arrival`` is not used. It failed port skew in shift and capture
(1.71 ns against 1.2 and 0.6 ns, the fe tree 1.7 ns late), the hold of the
scan inputs (-3.92 ns) and setup in the sorter (-8.36 ns on that layout),
which the balanced trees and the repairs of C3 to C8 address. No sign-off
run has been made on a layout of C8 yet.

Open
----

- The forwarded clock runs 2 mm from the divider at the core_clk pad to the
  out_clk pad and is closed to repair. After routing its wire is extracted,
  and the out_data hold margin at the fast corner is 69 ps.
- Setup in func is +0.050 ns on core_clk, the repair margin. Routing and
  extraction will move it.
- Figures here rest on placement parasitics.
