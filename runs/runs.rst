Runs
====

Every run of the flow that decided something, in order. WNS and TNS are setup
in func on core_clk at the slow corner, hold is the worst hold slack over all
modes at either corner, both in ns. Before the clock trees, clocks are ideal
and hold is not judged. Overflow is the global placer's estimate of tiles over
routing capacity until a run reaches global routing. Area is the standard
cell area without fill, and utilization counts cells and macros over the
core. Records: ``placement.rst`` (P1 to P3), ``clock_tree.rst`` (C1 to C8),
``route_trial.rst`` (R1), ``route_r2.rst`` (R2 and R3), ``route_r4.rst``
(R4 and R5), ``route_r6.rst`` (P4, R6, R6e, R6f and R7) and
``route_r8.rst`` (R7p, R8 and R9) and ``route_r12.rst`` (R12), ``route_r13.rst`` (R13), ``route_r14.rst`` (R14 and R15), ``route_r16.rst`` (R16, E1, E2 and R17), ``release_1_2.rst`` (E3, R18 and R19), ``release_1_3.rst`` (E4a, E4, E4f, E5, R20, E6, E7, R21 and R22), ``route_r10.rst`` (R10 and R11, release
1.1), timed by sign-off on extracted parasitics. ``power_loads.rst`` compares
the three power loads on R4.

===== ============ ======== ======== ======== ======== ===== =========== ====== ==============================================
Run   Stage        WNS      TNS      Hold     Overflow DRC   Area (um2)  Util.  What it decided
===== ============ ======== ======== ======== ======== ===== =========== ====== ==============================================
P1    detail_place -0.585   -1.909   --       13.0%    --    --          --     scan hops, the rst_n bound and the bist pads
                                                                                were constraint faults
P2    detail_place -0.585   -1.475   --       13.0%    --    --          --     only the sorter's sizing left; setup repair
                                                                                goes into detailed placement
P3    detail_place -0.020   -0.020   --       14.4%    --    613,884     51.6%  placement without the timing-driven passes
                                                                                (they aborted), repair after legalization
C1    cts          +0.036   0.000    -5.373   --       --    --          --     mux inputs on core tree leaves; two corners
                                                                                in one session give false hold misses
C3    cts          +0.052   0.000    -1.447   --       --    --          --     roots from the pad, balanced trees, one
                                                                                corner a session
C4    cts          +0.052   0.000    -1.552   --       --    --          --     divider to out_clk pad closed to repair; its
                                                                                scan hop then had nowhere to take delay
C5    cts          +0.052   0.000    -0.004   --       --    --          --     scan output of the divider on its own buffer
C6    cts          +0.052   0.000    +0.050   --       --    693,992     54.5%  delay cells in front of output pads
C7    cts          +0.050   0.000    +0.050   --       --    666,188     53.5%  trees of buf_4 and buf_8; mode nets buffered
C8    cts          +0.050   0.000    +0.050   --       --    666,217     53.5%  tree roots split to eight loads
R1    route, gds   -8.825   -1,260   -0.064   --       0     667,638     53.6%  routed C8; cells sized on placement estimates,
                                                                                no repair after global route
R2    route, gds   -3.436   -216.9   -0.056   0        397k  672,667     53.7%  new build; repair at global route, latches
                                                                                on leaf nets; fill and strap widths break DRC
R3    eco, gds     -3.154   -194.7   +0.014   0        397k  676,310     53.9%  ECO by mode and corner: hold met everywhere,
                                                                                sorter setup left; IR 2.50% at BIST load
R4    make signoff -3.180   -127.9   +0.036   0        0     671,938     53.7%  one command from a clean checkout (13,497 s):
                                                                                DRC clean, IR 1.36%, equivalence passes
R5    route        -2.084   -48.2    -0.265   0        --    --          --     new sorter and clock buffering, routed, no ECO:
                                                                                ECO route overflowed, no final database
P4    global_place -2.833   -58.5    --       0        --    --          --     timing-driven placement on R5's grid, at
                                                                                global route without repair (was -3.360)
R6    make signoff +0.552   0.000    +0.032   0        0     728,558     53.5%  frozen RTL, fitted RC, ECO on sign-off's
                                                                                parasitics (14,558 s): setup and hold met
R6e   eco, by hand -0.287   -0.377   +0.033   0        --    --          --     second ECO round: clock slew met, its
                                                                                buffers cost setup on a BIST enable
R6f   eco, by hand +0.128   0.000    +0.033   0        --    --          --     third round: clocks met, bist -0.029 ns on
                                                                                a BIST enable, 2 capacitance pins left
R6g   eco, by hand -0.688   -1.179   +0.032   0        --    --          --     fourth round: the BIST enable net rebuffered
                                                                                blind again, -0.867 ns in bist; rounds stop
R6h   eco, by hand +0.551   0.000    +0.032   0        0     728,834     53.5%  second round by local fixes only, on R6:
                                                                                SIGNOFF OPEN, only the 'tool:' row open
R7    make signoff +0.066   0.000    +0.030   0        --    --          --     timing-driven placement, ECO as R6; sign-off
                                                                                stopped in DRC
R7p   eco, by hand +0.482   0.000    +0.030   0        --    --          --     R7's database with the second round and the
                                                                                slew fix of e5df596: slack, clocks and
                                                                                electrical pass; views/ of 80bf739
R8    make signoff +0.482   0.000    +0.030   0        0     713,825     53.0%  fresh clone, resumed twice in place after the
                                                                                ECO and Liberty order fixes: SIGNOFF OPEN,
                                                                                only the 'tool:' row; release 1.0
R9    make signoff +0.482   0.000    +0.030   0        0     713,825     53.0%  fresh clone, one invocation (16,406 s): the
                                                                                same layout and figures as R8, SIGNOFF OPEN
R10   release-1.0  --       --       --       --       --    --          --     fresh clone of release 1.1's flow: release
                                                                                1.0 rebuilt in one invocation (8,191 s), its
                                                                                netlists equal R8's; stopped at the ECO for
                                                                                the equivalence fix
R11   make signoff +0.395   0.000    +0.031   0        0     722,877     53.3%  ECO of release 1.1 on R8's release 1.0:
                                                                                SIGNOFF OPEN with the tool row and the tdo
                                                                                pad's capacitance, frozen passes; own checks
                                                                                11 of 12
R12   make signoff +0.441   0.000    +0.032   0        0     722,859     53.3%  fresh clone of 58b0801, one invocation
                                                                                (9,902 s): SIGNOFF FAIL on rebuilt (views
                                                                                Liberty and SDC differ from R11's), open
                                                                                routing and electrical; own checks pass
R13   make signoff +0.415   0.000    +0.032   0        0     722,795     53.3%  fresh clone of 5105551 on a new machine
                                                                                (7,355 s): SIGNOFF FAIL on rebuilt (ECO
                                                                                added 613 cells, R12's 615); the ECO rerun
                                                                                in place repeated byte for byte
R14   release-1.0  --       --       --       --       --    --          --     fresh clone of 30fb9a3: release 1.0 rebuilt
                                                                                (3,154 s); stopped when its first ECO
                                                                                database differed from R13's, which traced
                                                                                the ECO's variation to the clone's paths
                                                                                in the start database
R15   signoff      +0.415   0.000    +0.032   0        0     722,795     53.3%  the ECO with 9c33cb9's fix on R14's release
                                                                                1.0 gave R13's netlist and views; its whole
                                                                                sign-off (2,181 s): SIGNOFF OPEN, rebuilt
                                                                                and frozen pass, routing and electrical open
R16   release-1.0  --       --       --       --       --    --          --     fresh clone of 2fa0ed0: release 1.0 rebuilt
                                                                                (3,358 s); stopped in the ECO when its first
                                                                                route differed from the fixed trials' with the
                                                                                same start database: the ECO ordered split
                                                                                nets by their Tcl handles (memory addresses)
E1    signoff      +0.371   0.000    +0.031   0        0     722,795     53.3%  a2d2359's name order; the whole ECO twice side
                                                                                by side (E1, E2) gave byte-identical databases
                                                                                and views; E1's sign-off (3,189 s): SIGNOFF
                                                                                OPEN, routing and electrical open
R17   make signoff +0.371   0.000    +0.031   0        0     722,795     53.3%  release 1.1's clean run, fresh clone of 01e9694
                                                                                in one invocation (7,485 s): SIGNOFF OPEN,
                                                                                rebuilt and frozen pass, own checks 12 of 12,
                                                                                only routing (tool row) and electrical open
E3    eco-views    --       --       --       --       --    --          --     tdo's 5 pF load: the ECO on R17's release 1.0
                                                                                build gave R17's final database byte for
                                                                                byte; only the views' SDC change; electrical
                                                                                46 of 46 with tdo at 5.35 pF
R18   make signoff +0.371   0.000    +0.031   0        0     722,795     53.3%  release 1.2's clean run, fresh clone of 097c351
                                                                                in one invocation (8,571 s): SIGNOFF OPEN,
                                                                                30 passed, only routing (tool row) open; the
                                                                                patterns built and replayed in its build
R19   make signoff +0.371   0.000    +0.031   0        0     722,795     53.3%  release 1.2 again on a new machine, fresh clone
                                                                                of a35357a (7,022 s): SIGNOFF OPEN, 30 passed,
                                                                                only routing open; R18's database byte for
                                                                                byte; --release: 31 passed, routing failed
E4a   eco route    --       --       --       --       249   --          --     release 1.3's bypass on R19's release 1.1
                                                                                database: the incremental route kept the old
                                                                                guides of changed nets, 249 shorts over an
                                                                                SRAM; nets made again: 0 markers
E4    eco rounds   +0.195   0.000    +0.036   0        0     744,688     54.1%  bypass with BIST inputs: equiv, slack, DRC,
                                                                                LVS, IR pass; one slew pin over and one start
                                                                                buffer moved; coupling takes the boundary
                                                                                paths from +0.371 to +0.195
E4f   last repair  +0.195   0.000    +0.036   0        --    --          --     last design-rule repair: electrical 46 of 46,
                                                                                frozen 4 of 4 with the buffer excepted;
                                                                                patterns 98.08%, replay 0 mismatches
E5    eco13-views  +0.195   0.000    +0.036   0        --    --          --     release 1.3's stage by make at 12 threads in
                                                                                R19's build (2,411 s): frozen 4 of 4 (1,464
                                                                                added, 1 resized, 1 moved, 3,035 rerouted),
                                                                                electrical 46 of 46; its views committed
R20   release-1.1  --       --       --       --       --    --          --     release 1.0 and 1.1 in a fresh clone with an
                                                                                empty build folder (5,129 s), R18's byte for
                                                                                byte: the start of E6 and E7
E6    signoff      +0.158   0.000    +0.034   0        0     745,300     54.1%  the FIFO pointer resets join the stage; sign-off
                                                                                FAIL on one pin, the busy drop's inv_1 at
                                                                                328.4 fF; own checks found utilization and the
                                                                                shift power load
E7    eco13-views  +0.135   0.000    +0.035   0        --    --          --     the same stage with an inv_4 (2,870 s); its
                                                                                views committed
R21   signoff      +0.135   0.000    +0.034   0        0     745,305     54.1%  release 1.3 signed off: SIGNOFF OPEN, 30
                                                                                passed, routing open; patterns 98.07%, replay
                                                                                0 mismatches, injection of 248 faults passes
R22   signoff      +0.135   0.000    +0.034   0        0     745,305     54.1%  release 1.3 with the supply grid stage (review
                                                                                K1, K2), from an empty build folder: SIGNOFF
                                                                                OPEN, 31 passed, routing open; the kit's
                                                                                decks around the kit's cells find no marker
R23   signoff      +0.135   0.000    +0.034   0        0     745,305     54.1%  make signoff again on R22's build: SIGNOFF
                                                                                OPEN, 31 passed; own checks 15 of 16, the
                                                                                kit-cell DRC passing inside it
===== ============ ======== ======== ======== ======== ===== =========== ====== ==============================================

C2 built the trees from the pad roots without balancing and was measured
only for latency (``clock_tree.rst``). DRC counts start with routing: the
router's markers for R1, the kit's deck on the filled GDS from R2 on.

runs/signoff.csv is generated by ``signoff run signoff/nacalar_cic.toml
--record`` (from ``make signoff``) and holds the figures of the last whole
sign-off, run R23 (runs/release_1_3.rst); its 25 figures equal R21's and R22's.
