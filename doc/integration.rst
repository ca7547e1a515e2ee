Nacalar-CIC integration notes
=============================

Nacalar-CIC is delivered as a complete die with its own pad ring, bond pads
and seal ring, so integration is at the board and module level. These notes
give what the hybrid, the host and the tester must do. The pins and registers
are specified in doc/interface.rst.

Hand-off views
--------------

=================== ============================================= =========================
View                Content                                       Built by
=================== ============================================= =========================
GDS                 filled layout with seal ring                  make gds
netlist             final gate-level Verilog                      signoff run, from the
                                                                  routed database
SDC                 sdc/func.sdc and one file per test mode       committed
SPEF                extracted at the slow, typical and fast       signoff run
                    corners
chain order         scan chains, cell by cell                     placement stage,
                                                                  build/flow/scan_chains.txt
=================== ============================================= =========================

LEF and Liberty views of the die are not built yet.

Board
-----

Every output pad drives 10 pF. The core supply enters only through the five
VDD and five VSS pads on the south and east sides, which must all be bonded.
In normal operation tms is held high, so the running ring clock keeps the TAP
in Test-Logic-Reset, and ring_din is held at 0 while rst_n is low and for two
ring_clk cycles after it rises.

Bring-up
--------

After rst_n, the host calibrates the beat phase before it trusts any data.
The front-end chips send a valid cluster with address[2] = 0 in every
crossing, the host clears the counters, waits at least 10 us, reads the eight
framing error counters, and flips the beat phase bit in the control register
if they have counted. It then programs the width limit and the four regions.
A soft reset keeps this configuration. BIST returns it to the reset values,
so the host programs the chip again after every BIST run.

Test
----

Test mode and BIST mode are entered through the TAP (instruction TEST_MODE,
0010). In test mode core_clk clocks every scan flop at 25 MHz for shift and
50 MHz for capture, scan_en is fe1_data[1], chain k enters on fek_data[0]
and leaves on out_data[k-1], and rst_n no longer resets the TAP. A BIST run
is started with BIST_CTRL (0011) and read with BIST_STATUS (0100). It takes
about 39 us at 133.3 MHz.
