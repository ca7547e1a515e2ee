Power of the three loads
========================

``make power-loads`` runs sign-off's power check on the routed database of
run R4 three times, once for each load, at the typical corner, and reads
power_mw and pad_power_mw from each report. The drop limit applies to the
heaviest load by core power, since the IR check leaves the pads' own current
out.

====== ===== ========== ======== ======== ====== ====== =====
Load   Mode  Window     All (mW) Core     Clock  Macro  Pads
====== ===== ========== ======== ======== ====== ====== =====
full   func  107.0 us   107.89   58.17    21.96  9.81   49.72
shift  shift 480.0 us   44.23    27.31    5.50   6.96   16.92
bist   bist  38.4 us    102.57   91.86    29.16  32.92  10.71
====== ===== ========== ======== ======== ====== ====== =====

R3 read 58.71, 27.65 and 92.82 mW in the core for the same loads.

Full load is test=workload from load_start_ns to load_end_ns, scan shift is
test=scan_shift over its 12,000 shift cycles at 40 ns, and BIST is test=bist
from the first to the last SRAM access of March C- on all nine SRAMs. BIST
draws the most in the core, a third of it in the SRAMs, so
signoff/nacalar_cic.toml sets the power and drop checks to that run. The
full load's pad power is mostly the output pads driving 10 pF at 66.7 MHz,
which the drop leaves out.

The script stops when a load has no power figure or is unknown
(``make power-loads-rejects``, in CI).
