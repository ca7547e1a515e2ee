Wire RC of the flow's estimates against sign-off's extraction
=============================================================

Placement, the clock trees and the repair at global route time the design
on estimated wire parasitics, which come from the set_layer_rc and
set_wire_rc figures that flow/setup.tcl loads with every stage. Until now
those were the platform's own file, fitted on other designs. On run R5 the
repair at global route ended with::

   worst slack max 0.037
   tns max 0.000

while sign-off's extraction of the routed result read, at the same sorter
endpoint (``gathered_3[53]``)::

   -2.0839   slack (VIOLATED)

So the flow repaired against a picture about 2 ns too kind, and the sorter
reached sign-off unrepaired. This record measures what the extraction gives
per layer, compares it with the platform's figures and proposes new ones.

Method
------

Sign-off extracts with OpenROAD's extract_parasitics on the kit's OpenRCX
rules, 20 ohm per cut on Via1 to Via4 (4 and 2.2 ohm on TopVia1 and
TopVia2, 22 ohm on Cont), and writes the slow corner with the capacitance
times 1.12 and resistance as extracted. We took R5's routed database as
sign-off exported it, and its slow SPEF. For every one of the 41,355 nets,
the routed length per layer and the via cuts per cut layer were read from
the database's DEF, and the total capacitance (ground plus coupling, as in
the SPEF's D_NET line) and the sum of the resistors from the SPEF. A least
squares fit of net resistance on the lengths per layer and the via counts,
and of net capacitance on the lengths per layer, over the 32,025 signal
nets with more than 5 um of wire (16,348 nets of 20 um or more for the
capacitance), gives the figures per um. Nets with 85% or more of their
wire on one layer serve as a check. The rules file itself gives the
resistance per um (0.44 ohm/um at 0.2 um on Metal2 to Metal5), which the
fit reproduces.

The estimates were then compared with the extraction in OpenROAD sessions
on the slow corner Liberty, sdc/func.sdc, propagated clocks and on-chip
variation as sign-off sets them:

- extraction: R5's routed database with sign-off's slow SPEF, which
  reproduces sign-off's -2.0839 ns and a func TNS of -48.233 ns,
- global-route estimate: R5's ``route_global.odb`` (the database that the
  route stage writes after the repair, which holds the global-route guides)
  with ``estimate_parasitics -global_routing``, once with the platform's
  figures and once with the proposed ones,
- placement estimate: the same database with ``estimate_parasitics
  -placement``, which uses set_wire_rc.

The 20 nets are the nets of sign-off's worst sorter paths in slack order
(paths to ``gathered_3[53]``, ``[54]``, ``[41]`` and ``[66]``), each driver
output pin on the path, skipping 7 nets with less than 20 um of wire.
Capacitance is the net's total at the slow corner (pins and wire). Wire
delay is the arrival at the path's load pin less the arrival at the driver
pin, the later of rise and fall, with sign-off's 5% late net derate.

Per layer
---------

Resistance is in ohm per um or ohm per cut, capacitance in fF per um.
"Extracted" is the fit on R5 at the slow corner, whose capacitance includes
sign-off's factor of 1.12. "Proposed" is nominal capacitance, which the
patch scales by 1.12 at slow and 0.88 at fast.

============= ========== ========== ============ ============ ========== ==========
Layer         R before   R extr.    R proposed   C before     C extr.    C proposed
                                                              (slow)     (nominal)
============= ========== ========== ============ ============ ========== ==========
Metal2        2.535      0.436      0.44         0.169        0.196      0.175
Metal3        1.543      0.441      0.44         0.183        0.187      0.167
Metal4        0.631      0.434      0.44         0.166        0.213      0.190
Metal5        0.684      0.441      0.44         0.086        0.214      0.191
Via1 to Via4  2.0        20.0-20.1  20           --           --         --
TopVia1       0.4        --         4            --           --         --
TopVia2       0.22       --         2.2          --           --         --
signal wire   2.073      0.44       0.44         0.173        0.206      0.184
clock wire    2.486      0.44       0.44         0.145        0.182      0.162
============= ========== ========== ============ ============ ========== ==========

The platform's figures put Metal2 and Metal3 at 5.8 and 3.5 times the
extracted resistance, vias at a tenth of it, and Metal5 at 40% of its
capacitance. Nets on one layer agree with the fit: median capacitance of
0.171, 0.194, 0.191 and 0.197 fF/um on Metal2 to Metal5, and 0.44 to 0.45
ohm/um after the vias. The capacitance fit on lengths alone takes the
pin-access shapes and via landings of each net into the per-um figure,
since neither estimate counts them otherwise. The signal wire figure is
the total capacitance over the total length of the 7,014 signal nets of
100 um or more, and the clock figure the same over every clock net. On R5
the signal wire runs 23% on Metal2, 32% on Metal3, 23% on Metal4 and 22%
on Metal5, and clock nets run on Metal2 to Metal5 only (81% on Metal2 and
Metal3), with nothing on TopMetal1, so no TopMetal1 figure is needed.
Metal1 carries no routing and was not measured. The patch leaves it at the
platform's figures.

The 20 nets
-----------

Net names are under ``u_core/u_sorter``. Capacitance in fF, wire delay in
ps, routed length in um, all at the slow corner.

================== ====== ======= ======= ========= ======= ======= =========
Net                Routed C       C       C         Delay   Delay   Delay
                          before  after   extracted before  after   extracted
================== ====== ======= ======= ========= ======= ======= =========
position_2[26]     158    43.8    47.6    44.2      10.2    5.5     7.2
_08199_            25     19.1    20.0    17.3      0.7     0.9     0.6
_08200_            1,328  209.4   286.0   309.9     6.1     20.6    22.4
_08201_            1,251  219.8   254.6   283.0     7.7     23.9    25.6
net3463            459    98.6    121.6   132.6     12.5    17.0    30.4
net8220            1,174  193.1   258.2   259.0     123.5   152.3   124.9
_08572_            40     12.0    12.6    13.4      0.8     0.8     1.1
gathered[53]       345    60.2    74.6    73.7      12.7    10.7    10.8
gathered[54]       210    42.0    47.7    51.6      6.4     6.7     7.0
position_2[102]    122    36.1    41.3    37.4      2.6     3.9     3.8
_05929_            39     21.0    22.3    17.8      1.1     0.7     0.5
_07923_            985    133.4   215.8   231.3     35.3    59.3    78.8
_07924_            723    97.7    147.7   167.6     3.8     14.7    19.9
net2746            1,620  218.8   370.7   374.2     81.9    176.2   207.5
gathered[41]       423    77.4    90.0    98.3      18.9    17.0    20.0
position_2[81]     558    115.6   123.0   134.5     70.8    39.4    53.7
_07008_            83     26.7    27.7    27.5      2.7     2.0     2.0
_08687_            1,236  187.2   255.0   252.2     5.8     6.7     10.9
_08688_            1,332  151.3   289.0   256.5     6.5     30.1    41.8
net3384            521    102.1   132.4   154.4     10.4    28.6    41.7
sum                12,631 2,065   2,838   2,936     420     617     711
================== ====== ======= ======= ========= ======= ======= =========

With the platform's figures the global-route estimate held 30% too little
capacitance and 41% too little wire delay on these nets. The worst of them
are the crossbar's long nets (1.0 to 1.6 mm of wire) on single-strength
drivers, where 100 fF missing is 1 to 2 ns of cell delay. With the
proposed figures the capacitance is 3% low and the wire delay 13% low in
sum, and no net is more than 33 fF off.

Endpoints
---------

Setup slack in ns at the slow corner in func. The 320 sorter endpoints are
those among the 400 worst paths of each path group in the extraction.

================================== ========== ========== ==========
Figure                             before     after      extraction
================================== ========== ========== ==========
``gathered_3[53]``                 -0.137     -1.716     -2.084
``gathered_3[54]``                 +0.170     -1.326     -1.752
``gathered_3[66]``                 +0.527     -1.515     -1.448
worst slack, whole design          -0.137     -1.861     -2.084
TNS, whole design                  -0.137     -138.0     -48.2
sorter endpoints failing           1          44         49
of sign-off's 49, also failing     1          41         49
sorter TNS                         -0.1       -35.4      -41.0
correlation over 320 endpoints     0.80       0.98       1
================================== ========== ========== ==========

The global-route estimate now finds 41 of the 49 sorter endpoints that
sign-off fails, against one before, and reads the worst 0.37 ns short of
sign-off, against 1.95 ns before. Outside the sorter it reads pessimistic.
The design's worst endpoint under the new figures is the BIST comparator
``g_port[2].u_ram/u_compare_b/mismatch`` at -1.861 ns, where the extraction
gives -0.738 ns (``u_compare_a`` of the same port: -1.380 against -0.684).
That, and the global-route length of short nets, which report_wire_length
gives as about twice the routed length below 20 um (1.14 times above
300 um), makes the whole
design's TNS three times sign-off's. A repair on these figures will spend
some cells where sign-off needs none.

We also tried capacitance fitted to the global-route lengths in place of
the routed ones (0.146, 0.138, 0.168 and 0.178 fF/um nominal). That read
the worst sorter endpoint at -0.827 ns and found 28 of the 49, so the
routed-length fit is the one proposed.

The placement estimate barely moves. It puts 1,185 fF on the 20 nets
(1,025 fF before) against 2,936 fF extracted, because the crossbar's routes
between the FIFO strips are 2.6 times as long, in sum over the 20 nets, as
the wire that the placement estimate assumes. Its
worst sorter endpoint is +0.114 ns (+0.570 before). No wire figure can
mend that, so placement will go on seeing the sorter as met.

The patch
---------

flow/setup.tcl gains ``set_wire_parasitics``, which ``load_stage`` calls
in place of sourcing the platform's file. It still sources that file (for
Metal1), then sets Metal2 to Metal5, the vias and the wire figures above
for each corner in ``corners``, with the capacitance times 1.12 at slow and
0.88 at fast. With the default corners, the patched setup.tcl loaded R5's
``route_global.odb`` and read -1.861 ns after ``estimate_parasitics
-global_routing``, with 278.9 fF of wire on ``_08200_`` at slow and 219.1
fF at fast.

Routing above Metal5 on R4
--------------------------

``signoff run signoff/nacalar_cic.toml --only routing`` on R4's build
folder ends OPEN, with every item but one passed::

   fail top_layer: 74 nets above Metal5: core_clk on TopMetal2 at 442.000 105.000 um, ...

Its own figures give 0 um of wire on TopMetal1 and TopMetal2. A query of
R4's ``6_final.odb`` shows what is counted:

======================================================= =================
Query                                                   Count
======================================================= =================
non-supply nets                                         42,163
their dbWire shapes on Metal2 to Metal5                 314,023
their dbWire shapes on TopMetal1 or TopMetal2           0
their vias on Via4, the highest cut                     14,199
their vias on TopVia1 or TopVia2                        0
their special wires, on any layer                       0
non-supply nets marked special (pad nets)               74, no wire
chip ports of signal nets, pin box on TopMetal2         74 of 74
bondpad_70x70 instances                                 90
signal ports whose pin box lies inside their bond pad   74 of 74
bond pads touching their pad cell's pad pin             74 of 74
======================================================= =================

Each of the 74 counted nets is a signal pad's net of three members: the
chip port, a ``bondpad_70x70`` instance whose pin runs Metal2 to TopMetal2,
and the pad cell's ``pad`` pin, which the bond pad overlaps. The port's pin
is a 70 x 70 um box on TopMetal2 at the bond pad (``core_clk`` at 407.0 to
477.0 by 70.0 to 140.0 um, whose centre is the location in the item). No
wire drawn by the router or the grid on a signal net reaches TopMetal1 or
TopMetal2, which is what the pending entry for this item says.

Not checked
-----------

No flow stage was run with the patch, so its effect on the clock trees
(set_wire_rc -clock now has 18% of the former resistance), on the
placement repair and on the repair at global route is unknown until the
next build. Only R5 was fitted and only the slow corner compared. The fast
figures are the nominal fit times 0.88 and no hold path was compared.
Clock nets were not compared net by net. The TopVia figures are sign-off's
cut values, not measured, since nothing is routed there. Sign-off does not
scale resistance with temperature, and neither do these figures. The BIST
comparator paths above were not traced to a cause.
