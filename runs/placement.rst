Placement on the synthesized netlist
====================================

These runs place the real netlist (32,198 logic cells, CANDIDATES 32) with
scan flops from ``flow/scan.tcl``, the BIST clock gate, the stitched chains
and the fixed floorplan (die 2,680 um, core 1,670.88 um). Timing is taken
after detailed placement with ideal clocks and placement parasitics, in each
mode with its own SDC, by ``make timing-detail_place``. Setup is read at the
slow corner (1.08 V, 125 C) with the 5% derates and the uncertainties of the
limits, hold at both corners, each corner in a session of its own.

First placement and the constraints it showed up
------------------------------------------------

Global placement was timing-driven and routability-driven at a density of
0.55, followed by ``repair_design`` and legalization, without setup repair.

======== ========= ============ =======================================================
Mode     Clock     Worst setup  Worst path
======== ========= ============ =======================================================
func     core_clk  -0.585 ns    sorter ``magnitude_1`` to ``ahead_1``, stage 1
func     ring_clk  -2.533 ns    lockup latch (core_clk) to ``ring_status_q`` SCD
func     half_clk  -0.805 ns    lockup latch (fe_clk) to ``u_link/out_data`` SCD
bist     core_clk  -1.330 ns    ``ring_din`` at 5.6 ns to a ring register at 7.5 ns
shift    core_clk  -1.040 ns    ``rst_n`` through the reset tree, bound of 7.5 ns
======== ========= ============ =======================================================

Three of these were constraint faults.

The kit's scan flop checks SCD against CLK without a condition on SCE, so
OpenSTA timed every scan hop in functional mode, scan_en held low or not.
Where a chain passes between clock trees through a lockup latch, that hop
became a path between unrelated clocks. func, tap and bist now cut the
CLK-to-SCD check arcs of the scan flops with ``set_disable_timing``. Shift
and capture keep them.

``rst_n`` had a bound of 7.5 ns in every mode. In test mode it reaches every
register through the reset bypass, a buffer tree of 7.0 ns at placement, and
the 40 ns shift clock has 1.2 ns of uncertainty. The bound is now one period
of core_clk in the mode.

In bist mode the ring domain runs on core_clk at 7.5 ns, while it is held in
reset by mode_hold. The first bist SDC timed the front-end and ring inputs
against core_clk with the front-end budget. These pads and the outputs are
now bounded like asynchronous ones in bist mode (7.5 ns in, 15 ns out), and
the paths among the held ring and configuration port registers are false in
bist mode (they went to -1.787 ns once setup repair had run in func). The
early sign-off run notes that this false path lies inside one clock and
rests on the project's own argument, which is the reset that mode_hold
holds.

After the constraint fixes only the sorter path was left (func -0.585 ns,
four endpoints, TNS -1.475 ns). Its stage 1 drives ``nand3b_1`` and
``a21oi_1`` cells into 0.063 to 0.077 pF with slews above 0.9 ns, a sizing
fault of a netlist placed without setup repair rather than logic depth.

Setup repair, and a placement that stays up
--------------------------------------------

``repair_timing -setup`` now runs after legalization, followed by a second
legalization. Two faults had to be cleared on the way:

- With the three test muxes and the divider fixed beside the core_clk pad,
  timing-driven global placement aborted in its rebuffering step
  (``sta::RequiredCmp::requiredsSave``, signal 6, in
  ``rsz::Rebuffer::fullyRebuffer`` called from
  ``gpl::TimingBase::executeTimingDriven``). Global placement is now
  routability-driven only. It also ended with a shorter wire length (HPWL
  1.49 m against 1.92 m) and took 97 s against 290 s.
- Setup repair sized the divider up to ``sdfrbpq_2``, which then overlapped
  the fixed mux beside it (DPL-0033). The four fixed cells now stand ten
  sites apart.

Without the timing-driven passes the placed netlist starts setup repair far
worse: repair's own first estimate was -4.295 ns over 743 endpoints (TNS
-1,099.9 ns), the worst at the collector's ``slot_stubs``. Repair sized up 345
gates, removed 9 buffers and added 76, and ended at +0.002 ns by its
estimate.

================================ ================== ==============
Figure                           after global place after repair
================================ ================== ==============
func core_clk worst setup        -4.295 ns          -0.020 ns
func core_clk failing endpoints  743                2
cells                            39,207             39,274
cell area                        611,866 um2        613,884 um2
utilization (cells and macros)   51.6%              51.6%
repair buffers, share of area    6.1%               6.3%
================================ ================== ==============

These figures include the buffers on the test_mode and scan enable nets,
which global placement repairs with the mode registers' case analysis
lifted (``clock_tree.rst``, C7).

The worst path left runs in the sorter's stage 1, from ``magnitude_1`` to
``gathered_2[143]``, at -0.020 ns against -0.375 ns allowed (5% of 7.5 ns).
Every mode and clock at placement, slow corner, setup:

======== ========== ========== ========== ========== ==========
Mode     core_clk   fe_clk     half_clk   out_clk    ring_clk
======== ========== ========== ========== ========== ==========
func     -0.020     +0.402     +2.766     +0.224     +0.839
shift    +6.837     --         --         --         +6.454
capture  +5.074     --         --         --         +6.454
bist     -0.020     --         --         --         +0.839
tap      -0.020     +0.402     +2.766     +0.224     +0.839
======== ========== ========== ========== ========== ==========

No path needs an RTL change. Hold before the trees is not a figure to judge
(ideal clocks), and routing overflow is only the placer's estimate here: 14.4%
of its tiles over capacity at the end of global placement, against 13.0% in
the first, timing-driven run. The placer's density overflow ended at 0.099.
