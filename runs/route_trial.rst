First routed layout
===================

Run R1 routes the clock-tree database of run C8 (commit 7f615ce) with
``make route`` (flow/route.tcl, 8 threads) and streams it with ``make gds``.
It was then judged by ``signoff run signoff/nacalar_cic.toml -D
layout=... --only structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir -j 8``.
DRC and LVS were started on the GDS but had not finished when this record
was written, and gatesim, equiv and rtl were not run.

Routing
-------

=========================== ===================
Step                        Time
=========================== ===================
global route                1,058 s
antenna repair              17 s
detailed route              1,160 s
two antenna rounds          686 s
whole stage                 2,940 s, 4.6 GB
=========================== ===================

The router ended with no DRC marker and no antenna violation, and sign-off's
routing, antenna, placement, grid, macros, corners, sdc, constrained and
exceptions checks pass. Wire length is 3.73 m (Metal2 0.68, Metal3 1.07,
Metal4 0.94, Metal5 1.04), with 334,475 vias. Cell area is 667,638 um2 and
utilization 53.6%.

What failed
-----------

================= ============================================================================
Check             Result
================= ============================================================================
slack             setup -8.83 ns at slow in func and bist (624 endpoints), -1.69 ns at typical;
                  recovery -0.34 ns (52 endpoints); hold -0.064 ns at fast in shift and
                  capture (47 endpoints), -0.045 ns in func
electrical        1,453 pins over the slew limit at slow, 283 over the capacitance limit
clocks            slew 453 ps at typical on scan_lockup_2_3/GATE_N (22 pins over 150 ps)
routing           74 nets above Metal5: the signal pads' bond-pad connections on TopMetal2
parasitics        12 clock nets of the balancing cells without parasitics
structure,        not run: the netlist written from the database names a cell and a net
crossings,        balance_core7066, which Yosys refuses
power, ir
================= ============================================================================

Diagnosis
---------

The worst setup path runs from the sorter's stage-1 register
``ahead_1[41]`` to ``gathered_2[38]``. One ``sg13g2_nor2_1`` drives 594 fF
with a 7.6 ns slew, and the ``sg13g2_buf_1`` behind it drives 625 fF. The
recovery path is alike: ``buf_1`` fanout buffers on the core reset drive up
to 409 fF. These cells were sized against the placement estimate, which
read +0.050 ns, and nothing repairs them after global routing. The flow
lacks the usual repair of design rules and timing on global-route
parasitics, and the placer's own estimate had left 14.4% of its tiles over
capacity, so the sorter's crossbar nets took long detours.

The lockup latches' GATE_N pins hang on leaf nets of the trees without a
buffer of their own, which gives the 453 ps clock slew.

The name clash is the one that commit baf5a84 removes from the clock-tree
stage, after this database was built.

The 74 nets above Metal5 are the 74 signal pads' connections to their bond
pads, which are TopMetal2 by construction. No core signal is routed above
Metal5.

Next run
--------

- In flow/route.tcl, after global routing: parasitics from the global
  route, ``repair_design``, ``repair_timing`` for setup and hold, detailed
  placement and an incremental global route, before detailed routing.
- Less crowding over the sorter: a lower placement density there, or cell
  padding on the crossbar's cells, judged at global route against the
  congestion map.
- A buffer for each lockup latch's clock pin, or the latches as sinks of
  the tree.
- The clock-tree stage of commit baf5a84, so that the netlist checks can
  read the final netlist.
