Runs R14 and R15: why the ECO differed between builds, and the fix
==================================================================

Run R14: the ECO differs between two checkouts on one machine
--------------------------------------------------------------

Run R14 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 30fb9a3
(R13's Liberty views committed), in another folder of the machine that ran
R13. It rebuilt release 1.0 in 3,154 s (eco-synth 499 s beside it), with
both netlists OK against eco/release_1.0.sha256, and was stopped in the
ECO stage once the stage's first database, edit_routed.odb, was found to
differ from R13's: the first detailed route of the edited nets put 28,346
vertical and 22,281 horizontal wires into track assignment where R13's put
28,390 and 22,342.

R14's release 1.0 database differs from R13's in 22 bytes only, all in the
absolute paths of the RTL files, which synthesis stores in the database as
the block properties src_file_0 to src_file_21 (each clone's folder name).
Its netlists equal release 1.0's. R14's ECO synthesis netlist differs from
R13's in the same paths alone, and the cone of the tdo enable that the ECO
takes from it is equal.

Trials of the ECO's first step
------------------------------

Each trial is ``make build/eco/flow/edit_routed.odb NUM_CORES=12`` (the
netlist edits, spare cells and the route of the changed nets) in a clone of
its own, with the release 1.0 build and ECO synthesis copied in from R13 or
R14. The first column says what the start database's 22 path strings were.

=================================== ===================== ==================================
Start database                      Route (vertical,      edit_routed.odb
                                    horizontal wires)
=================================== ===================== ==================================
R13's (R13 itself)                  28,390 / 22,342       reference
R13's, second clone, whole ECO      28,390 / 22,342       equal to R13's, as were rounds.odb
                                                          and 6_final.odb (runs/route_r13.rst)
R14's with the strings rewritten    28,390 / 22,342       equal to R13's
to R13's in the file
R13's, two more clones side by side 28,390 / 22,342       both equal to R13's
R14's (R14 itself)                  28,346 / 22,281       differs
R13's, names rewritten to rtl/...   28,437 / 22,375       differs from both
in the ECO's session after reading
R14's, names rewritten to rtl/...   28,346 / 22,281       differs from the line above
in the ECO's session after reading
=================================== ===================== ==================================

So the ECO repeats byte for byte from byte-identical start databases (five
builds), and follows the path strings of its start database. Rewriting the
strings inside the session that reads the database does not undo it, so
what depends on them is built while the database is read; how OpenROAD's
routing comes to depend on them was not traced. R11, R12 and R13 each ran
in a clone at a path of its own, which is enough to explain their three
different results.

The fix
-------

eco/sources.tcl rewrites each src_file property of the start database to its
path from the checkout (rtl/FILE.sv) and writes the start database again,
before any session of the ECO reads it; it stops if a path is not in rtl/ or
if the database names no source file. make runs it in the ECO's first
step, after the copy of release 1.0's final database. Release 1.0's flow is
not changed: its netlists have repeated in every clone.

The fix was tried in two more clones, one with R13's release 1.0 build
and ECO synthesis, the other with R14's. Their rewritten start databases
were equal byte for byte, and so were their first ECO databases
(edit_routed.odb; the route put 28,390 and 22,342 wires into track
assignment, as R13's did). The whole ECO stage with GDS and views, ``make
release-1.1 eco-views NUM_CORES=12``, then ran in the clone with R14's
release 1.0 build: its final netlist equals R13's, and its three Liberty
views, LEF, five views SDC files and chain order equal the ones committed
from R13, byte for byte.

Run R15
-------

Run R15 is the whole sign-off of the fixed ECO's layout, ``signoff run
signoff/nacalar_cic.toml -j 12 --out`` a folder of its own, in the clone
that ran the fixed ECO on R14's release 1.0 build: a second invocation, not
a clean run, and without the own checks, whose netlist and database equal
R13's but for the 22 source names. It took 2,181 s. Verdict::

   SIGNOFF OPEN nacalar_cic (not signed off): 30 passed; open: routing, electrical; not applicable: lock, levels

rebuilt passed 10 of 10 on the views committed from R13, and frozen passed.
The open rows are the two of signoff/pending, as in R13.

A one-invocation ``make signoff NUM_CORES=12`` in a fresh clone of 9c33cb9
was started beside these trials and stopped during release 1.0, for want of
time; the clean run in one invocation with the fix is still to be made.

The rewrite was not enough: run R16, a fresh clone with it, started its
ECO from the same bytes as these trials and still gave another route, and
the cause was the ECO's order of nets by their Tcl handles (memory
addresses), fixed in commit a2d2359. Run R17 is the clean run in one
invocation with both fixes (runs/route_r16.rst).
