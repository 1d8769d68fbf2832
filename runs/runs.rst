====
Runs
====

Each row is one run of the flow. Slacks are setup and hold at the slow and fast corner in ps, on the
wires of the stage reached; TNS in ps. Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS setup
     - TNS setup
     - WNS hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 08c72ea
     - placement
     - -148.0 (core_clk)
     - -7,283.7
     - not reported
     -
     -
     - 8,833
     - r01-placement.rst
   * - r02
     - 08c72ea
     - placement with repair
     - +29.4 (core_clk)
     - 0
     - not reported
     -
     -
     - 9,037
     - r01-placement.rst
   * - r03
     - bc6a82a
     - GDS
     - +28.6 (core_clk, SS)
     - 0
     - +26.8 (solve_clk, FF)
     - 0 edges short of tracks
     - 0 router, 0 deck
     - 9,694
     - r03-route.rst
   * - s03
     - 565528e
     - whole sign-off
     - +34.4 (func, SS)
     - 0
     - +23.5 (shift, FF)
     -
     - 0
     - 9,694
     - s03-signoff.rst
   * - r04
     - b379992
     - GDS, then power and IR
     - +2.6 (core_clk, SS)
     - 0
     - +29.8 (train_clk, FF)
     - 0 edges short of tracks
     - 0 router
     -
     - r04-mesh.rst
   * - r05
     - f031ff4
     - GDS
     - -84.8 (core_clk, SS)
     -
     - +25.8 (train_clk, FF)
     - 0 edges short of tracks
     - 0 router
     -
     - r04-mesh.rst
   * - r06
     - f031ff4
     - detailed routing, stopped
     - -349.2 at global route
     -
     -
     -
     - 32 router
     -
     - r04-mesh.rst
   * - r07
     - c077c76
     - GDS
     - -3.8 (core_clk, SS)
     -
     - +25.8 (FF)
     - 0 edges short of tracks
     - 0 router
     - 9,576
     - r04-mesh.rst
   * - s04
     - c077c76
     - whole sign-off
     - +5.7 (func, SS)
     - 0
     - +12.0 (shift, FF)
     -
     - 0
     - 9,576
     - s04-signoff.rst
   * - r08
     - 0fa3db4
     - GDS
     - +15.3 (core_clk, SS)
     - 0
     - +29.4 (core_clk, FF)
     - 0 edges short of tracks
     - 0 router
     - 9,665
     - r08-closure.rst
   * - s05
     - 0fa3db4
     - whole sign-off
     - +16.7 (func, SS)
     - 0
     - +28.8 (shift, FF)
     -
     - 0
     - 9,665
     - s05-signoff.rst
   * - s06
     - 915e7e9
     - make signoff, clean checkout
     - +16.7 (func, SS)
     - 0
     - +28.8 (shift, FF)
     - 0 edges short of tracks
     - 0
     - 9,665
     - s06-release.rst
   * - s07
     - 915e7e9
     - release sign-off
     - +16.7 (func, SS)
     - 0
     - +28.8 (shift, FF)
     -
     - 0
     - 9,665
     - s06-release.rst
   * - r09
     - cfd6a3c
     - ECO on the release 1.0 database, GDS
     - +17.9 (core_clk, SS)
     - 0
     - +22.9 (shift, FF)
     -
     - 0 router
     - 9,693
     - r09-eco.rst
   * - s08
     - a099f94
     - whole sign-off of the ECO (before the clock buffers)
     - +23.9 (func, SS)
     - 0
     - +18.8 (shift, FF)
     -
     - 0
     - 9,694
     - r09-eco.rst
   * - s09
     - cfd6a3c
     - sign-off of the ECO, the checks that the clock tree touches
     - +24.1 (func, SS)
     - 0
     - +22.0 (shift, FF)
     -
     -
     - 9,693
     - r09-eco.rst
   * - s10
     - cfd6a3c
     - make signoff, clean checkout: release 1.0 and the ECO of release 1.1
     - +16.7 (1.0); +24.1 (1.1) (func, SS)
     - 0
     - +28.8 (1.0); +22.0 (1.1) (shift, FF)
     - 0 edges short of tracks
     - 0
     - 9,665 (1.0); 9,693 (1.1)
     - s10-release11.rst
   * - s11
     - cfd6a3c
     - sign-off of the ECO, drc and mutants, seed 1
     -
     -
     -
     -
     - 0
     -
     - s11-seeds.rst
   * - s12
     - cfd6a3c
     - sign-off of the ECO, drc and mutants, seed 2
     -
     -
     -
     -
     - 0
     -
     - s11-seeds.rst
   * - s13 to s15
     - c8ca0b5
     - sign-off of the ECO's sources with the new checks, three seeds
     -
     -
     -
     -
     -
     -
     - s11-seeds.rst
   * - s16
     - 9e66b33
     - release sign-off of the ECO (``--release``), on the database of s10
     - +24.1 (func, SS)
     - 0
     - +22.0 (shift, FF)
     -
     - 0
     - 9,693
     - s10-release11.rst
   * - s17
     - d6759e1
     - sign-off of the release 1.2 baseline: the sources of release 1.1 laid out unchanged
     - +53.3 (func, SS)
     - 0
     - +26.4 (func, FF)
     - 0
     - 0
     - 9,797
     - r10-baseline.rst
   * - s18
     - f350e5a
     - sign-off of the first layout with clock gates, split gates, hold at 12 ps and spares
     - +46.3 (func, SS)
     - 0
     - +11.4 (shift, FF)
     - 0
     - 0
     - 9,335
     - r11-gates.rst
   * - s19
     - baabed7
     - make signoff --record from a clean checkout; pins moved by the pin placer
     - +41.9 (func, SS)
     - 0
     - +11.0 (shift, FF)
     - 0
     - 0
     - 9,271
     - r11-gates.rst
   * - s20
     - baabed7
     - power and ir over the update alone (6 to 27 us), on the layout of s19
     -
     -
     -
     -
     -
     -
     - r11-gates.rst
   * - s21
     - d64a1a0
     - release sign-off on the layout of s19, stopped when the pin check failed
     -
     -
     -
     -
     -
     -
     - r11-gates.rst
   * - s22
     - f96d76c
     - make signoff --record from a clean checkout, pins from release 1.1's table
     - +19.2 (func, SS)
     - 0
     - +12.0 (shift, FF)
     - 0
     - 0
     - 9,410
     - r11-gates.rst
   * - s23
     - c4b2b00
     - release sign-off (``--release``) on the database of s22
     - +19.2 (func, SS)
     - 0
     - +12.0 (shift, FF)
     - 0
     - 0
     - 9,410
     - r11-gates.rst
   * - s24
     - f96d76c
     - power and ir over the update alone (6 to 27 us), on the database of s22
     -
     -
     -
     -
     -
     -
     - r11-gates.rst
   * - s25, s26, s27
     - 5109b8d (s25), 4649e00 (s26, s27)
     - mutants under ``--seed 1`` (s25, and s26 with the alias check) and ``--seed 2`` (s27)
     -
     -
     -
     -
     -
     -
     - r11-gates.rst
   * - s28
     - d3530c1
     - sign-off of release 1.3 (metal-only change on a database rebuilt from release 1.2's sources),
       failed design (13 bench runs) and record
     - +16.8 (func, SS)
     - 0
     - +11.8 (shift, FF)
     - 0
     - 0
     - 9,410
     - r12-lock.rst
   * - s29
     - ee0610c
     - sign-off of release 1.3's sources, ``--only lock,design,bench``, with the lock checks in two of the
       twelve runs
     -
     -
     -
     -
     -
     -
     - r12-lock.rst
   * - s30
     - ee0610c
     - mutants of release 1.3 under ``--seed 1``: 24 of 30 (FAIL, bar 85%), 17 of 20 in control logic
     -
     -
     -
     -
     -
     -
     - r12-lock.rst
   * - s31
     - ee0610c
     - mutants of release 1.3 under ``--seed 2``: 26 of 30, 18 of 20 in control logic
     -
     -
     -
     -
     -
     -
     - r12-lock.rst
   * - s32
     - ee0610c
     - make signoff --record from a clean checkout: release 1.2 rebuilt (the same DEF) and signed off
       again, then release 1.3 built on its database and signed off
     - +16.8 (func, SS)
     - 0
     - +11.8 (shift, FF)
     - 0
     - 0
     - 9,410
     - r12-lock.rst
   * - s33
     - 077478b
     - release sign-off (``--release``) of release 1.3 on the database of s32: SIGNOFF PASS, 30 checks
     - +16.8 (func, SS)
     - 0
     - +11.8 (shift, FF)
     - 0
     - 0
     - 9,410
     - r12-lock.rst
   * - s34
     - 5259288
     - GDS, release 1.4's first outline; the placer fills the coefficient gap and moves the injector
     - +24.9 (core_clk, SS, route stage)
     - 0
     - +15.4 (train_clk, FF, route stage)
     - 0
     - 0 router
     - 9,297
     - r13-area.rst
   * - s35
     - 47478c0
     - GDS, soft blockage over the coefficient gap
     - +25.3 (core_clk, SS, route stage)
     - 0
     - +18.7 (train_clk, FF, route stage)
     - 0
     - 0 router
     - 9,389
     - r13-area.rst
   * - s36
     - 47478c0
     - whole sign-off of s35: SIGNOFF PASS, 29 checks
     - +31.1 (func, SS)
     - 0
     - +11.6 (shift, FF)
     -
     - 0
     - 9,389
     - r13-area.rst
   * - s37
     - 997290f
     - sign-off of the merged sources, lock, design, bench: passed
     -
     -
     -
     -
     -
     -
     - r13-area.rst
   * - s38
     - 997290f
     - sign-off of the merged sources, mutants and coverage: passed (29 of 30, 19 of 20; 98.6%, 97.4%)
     -
     -
     -
     -
     -
     -
     - r13-area.rst
   * - s41
     - c3327fa
     - GDS, the dividers' split buffers kept through the repairs
     - +21.4 (core_clk, SS, route stage)
     - 0
     - +16.7 (train_clk, FF, route stage)
     - 0
     - 0 router
     - 9,370
     - r13-area.rst
   * - s42
     - c3327fa
     - make signoff --record from a clean checkout: the layout of s41 again; SIGNOFF FAIL on electrical
       (tx_out_ready meets logic with no buffer), 26 other checks passed, own checks 5 of 5
     - +31.5 (func, SS)
     - 0
     - +11.4 (shift, FF)
     -
     - 0
     - 9,370
     - r13-area.rst
   * - s43
     - c3327fa
     - make eco_trial on the database of s41: 9 spares, 23 nets, routed clean; report FAIL on setup
     - -65.1 (core_clk, SS, after the change)
     -
     -
     -
     - 0
     -
     - r13-area.rst
   * - s45
     - c3327fa
     - .ci/run on a fresh clone with an empty HOME: 8 of 8 steps in 1,113 s
     -
     -
     -
     -
     -
     -
     - r13-area.rst
   * - s46
     - b985965
     - GDS, the port nets kept through the repairs
     - +63.8 (core_clk, SS, route stage)
     - 0
     - +16.6 (core_clk, FF, route stage)
     - 0
     - 0 router
     - 9,449
     - r13-area.rst
   * - s48
     - d4af6a7
     - make eco_trial on the database of s46: 9 spares, 23 nets, routed clean; report FAIL on setup
     - -54.3 (core_clk, SS, after the change)
     -
     -
     -
     - 0
     -
     - r13-area.rst
   * - s47
     - b985965
     - make signoff --record from a clean checkout: the layout of s46 again (the same DEF), SIGNOFF PASS
       with 28 checks, own checks 5 of 5, clock script and gate checks passing
     - +68.6 (func, SS)
     - 0
     - +10.3 (shift, FF)
     - 0
     - 0
     - 9,449
     - r13-area.rst
   * - s49
     - 1f07937
     - release sign-off (``--release``) of release 1.4 on the database of s47: SIGNOFF PASS, 29 checks
     - +68.6 (func, SS)
     - 0
     - +10.3 (shift, FF)
     - 0
     - 0
     - 9,449
     - r13-area.rst
   * - s50
     - 383e6f2
     - .ci/run on a fresh clone with an empty HOME: 8 of 8 steps in 1,051 s, beside the release run
     -
     -
     -
     -
     -
     -
     - r13-area.rst
   * - s51
     - 2fcba39
     - .ci/run on a fresh clone with an empty HOME: 8 of 8 steps in 968 s
     -
     -
     -
     -
     -
     -
     - r13-area.rst
   * - s52
     - 9ed8061
     - lock, design and bench on release 1.4's RTL at the grade's limits: 3, 14 and 17 of 17 passed
     -
     -
     -
     -
     -
     -
     - r14-grade.rst
   * - l52
     - d1f2302
     - GDS, release 1.4's RTL at 678.2 ps with the pre-tree estimates
     - +23.5 (core_clk, SS, flow)
     - 0
     - +12.0 (shift, flow)
     - 0
     - 0
     - 9,569
     - r14-grade.rst
   * - s53
     - d1f2302
     - sign-off of slack, electrical and clocks on l52: passed
     - +29.7
     - 0
     - +11.6 (shift, FF)
     -
     -
     -
     - r14-grade.rst
   * - l53
     - d2f9e1b
     - tree and route of l52's placement with setup repair on failing paths alone (6 threads)
     - +5.9 (core_clk, SS, flow)
     - 0
     -
     - 0
     - 0
     -
     - r14-grade.rst
   * - l54
     - e71e481
     - GDS, register block and sequencer re-timed
     -
     -
     -
     - 0
     - 0
     -
     - r14-grade.rst
   * - s54
     - e71e481
     - sign-off of power, IR, slack, electrical and clocks on l54: passed, 96.36 mW
     - +17.6
     - 0
     - +14.9
     -
     -
     -
     - r14-grade.rst
   * - s55
     - e71e481
     - mutants under --seed 1: 24 of 30 (FAIL, bar 85%), 17 of 20 in control logic
     -
     -
     -
     -
     -
     -
     - r14-grade.rst
   * - l55
     - f6515cd
     - route, placement repair on failing paths alone; used area 21,870 um2
     - +5.9 (core_clk, SS, flow)
     - 0
     -
     - 0
     -
     -
     - r14-grade.rst
   * - l56
     - ff396a1
     - GDS at the outline of 233.388 x 166.590 um; routed-database hold repair at 14 ps added 1,745 buffers
     - +5.3 (core_clk, SS, flow)
     - 0
     - +14.6 (shift, flow)
     - 0
     - 0
     -
     - r14-grade.rst
   * - l57
     - d4079ce
     - GDS, hold repair at 12.5 ps (1,426 buffers); utilization 56.85%, outside the band
     - +5.6 (core_clk, SS, flow)
     - 0
     - +14.6 (shift, flow)
     - 0
     - 0
     - 9,569
     - r14-grade.rst
   * - l58
     - 361d5ec
     - GDS at the outline of 234.738 x 167.400 um: utilization 56.13%; clock script FAIL, gap 90.3 ps
     - +9.5 (core_clk, SS, flow)
     - 0
     - +13.5 (shift, flow)
     - 0
     - 0
     - 9,516
     - r14-grade.rst
   * - s58
     - 361d5ec
     - mutants under --seed 2: 27 of 30, 18 of 20 in control logic
     -
     -
     -
     -
     -
     -
     - r14-grade.rst
   * - l59
     - b08cc5d
     - GDS, core_clk held at 347 ps: clock script PASS (gap 67.8 ps), utilization 56.22%
     - +5.5 (core_clk, SS, flow)
     - 0
     - +16.3 (shift, flow)
     - 0
     - 0
     -
     - r14-grade.rst
   * - s59
     - b08cc5d
     - mutants of the configuration's own draw: 29 of 30, 18 of 20 in control logic
     -
     -
     -
     -
     -
     -
     - r14-grade.rst
   * - s60
     - f19c4e2
     - trial change on l59's database (make eco_trial): 9 spares within 32.2 um, 22 nets routed, report PASS
     - +5.5 (core_clk, SS, trial)
     - 0
     - +5.1 (spare's scan input)
     - 0
     - 0
     -
     - r14-grade.rst
   * - s61
     - 4b02fa0
     - make signoff --record from a clean checkout: SIGNOFF PASS, 28 checks; own 5 of 5, clock script, gate activity and reach passed; 78 minutes
     - +7.9 (func, SS)
     - 0
     - +16.3 (shift, FF)
     - 0
     - 0
     - 9,554
     - r14-grade.rst
   * - s62
     - 4b02fa0
     - release sign-off (--release) on the database of s61: SIGNOFF PASS, 29 checks
     - +7.9 (func, SS)
     - 0
     - +16.3 (shift, FF)
     - 0
     - 0
     - 9,554
     - r14-grade.rst
   * - s63
     - 98bf632
     - .ci/run on a fresh clone with an empty HOME, beside s62: 9 of 9 steps in 1,407 s
     -
     -
     -
     -
     -
     -
     - r14-grade.rst
   * - s64
     - 647dde0
     - .ci/run on a fresh clone with an empty HOME, alone: 9 of 9 steps in 865 s
     -
     -
     -
     -
     -
     -
     - r14-grade.rst
   * - s65
     - b9e1af6
     - .ci/run on a fresh clone with an empty HOME, three lanes: 4 passed, 8 failed in 307 s (the derivative's bench and pin table are not ready)
     -
     -
     -
     -
     -
     -
     - README.rst, Build and test
   * - s66
     - 0b79ef8
     - lock, design and bench of pimd_t3 (TAPS 3): PASS, 17 of 17, update 8,261 cycles, latency 12
     -
     -
     -
     -
     -
     -
     - r15-t3.rst
   * - s67
     - 0b79ef8
     - lock, design and bench of the grade (TAPS 2): PASS, 17 of 17
     -
     -
     -
     -
     -
     -
     - r15-t3.rst
   * - s68
     - 0b79ef8
     - mutants and coverage of pimd_t3: PASS; survivors 95 and 108
     -
     -
     -
     -
     -
     -
     - r15-t3.rst
   * - l60
     - 0b79ef8
     - GDS of pimd_t3 on the first outline (256.176 x 182.790 um); placed core_clk -10.3 ps before repair; used area 25,131 um2 (53.7%)
     - +17.9 (core_clk, SS, flow)
     - 0
     - +21.1 (core_clk, FF, flow)
     - 2 tracks
     -
     -
     - r15-t3.rst
   * - s69
     - fba5655
     - .ci/run on a fresh clone with an empty HOME, three lanes: 12 of 12 steps in 553 s
     -
     -
     -
     -
     -
     -
     - r15-t3.rst
   * - l61
     - 5ddc6a2
     - GDS of pimd_t3 on the outline from l60's used area (248.400 x 179.820 um); placed core_clk +3.2 ps before repair; utilization 56.06%
     - +20.3 (core_clk, SS, flow)
     - 0
     - +12.9 (shift, flow)
     - 2 tracks
     - 0
     - 12,494
     - r15-t3.rst
   * - s70
     - d2e4987
     - whole sign-off of pimd_t3 on l61: 28 passed, record failed (no row for pimd_t3 yet); own checks 5 of 5, clock script and gate checks passed; 83.15 mW
     - +29.0 (func, SS)
     - 0
     - +12.7 (shift, FF)
     -
     - 0
     - 12,494
     - r15-t3.rst
   * - l62
     - b985965
     - release 1.4 rebuilt to GDS for its power by unit and clock
     -
     -
     -
     -
     -
     -
     - r15-t3.rst
   * - s71
     - b985965
     - power of the rebuilt release 1.4 (--only power): 81.129 mW, as released
     -
     -
     -
     -
     -
     -
     - r15-t3.rst
   * - l63
     - 475762a
     - placement of pimd_t3 with seed 2: core_clk +6.7 ps before repair, sum stage +15.6 ps
     -
     -
     -
     -
     -
     -
     - r15-t3.rst
   * - l64
     - 475762a
     - placement of pimd_t3 with seed 3: core_clk -19.2 ps before repair, sum stage +16.8 ps
     -
     -
     -
     -
     -
     -
     - r15-t3.rst
   * - l65
     - 475762a
     - placement of pimd_t3 with the injector's region 62% full: core_clk -31.7 ps before repair, sum stage -10.1 ps
     -
     -
     -
     -
     -
     -
     - r15-t3.rst
   * - s72
     - 475762a
     - whole sign-off of pimd_t3 on l61 with --record: SIGNOFF PASS, 28 checks; own checks 5 of 5, clock script and gate checks passed; 83.15 mW
     - +29.0 (func, SS)
     - 0
     - +12.7 (shift, FF)
     - 2 tracks
     - 0
     - 12,494
     - r15-t3.rst
   * - s73
     - 43ecbe4
     - .ci/run on a fresh clone with an empty HOME, alone: 12 of 12 steps in 450 s
     -
     -
     -
     -
     -
     -
     - README.rst, Build and test
   * - s74
     - 631e32f
     - .ci/run on a fresh clone with an empty HOME, alone: 12 of 12 steps in 446 s
     -
     -
     -
     -
     -
     -
     - README.rst, Build and test
   * - l66
     - 73ab8dc
     - GDS of pimd_t3 from the capture repair on release 3.0's outline; clock script failed, core_clk to solve_clk gap 82.0 ps against 80
     - +17.3 (core_clk, SS, flow)
     - 0
     - +12.6 (shift, flow)
     -
     - 0
     -
     - r16-capture.rst
   * - s75
     - 73ab8dc
     - sign-off of pimd_t3 on l66, --only slack,electrical: both passed
     - +24.6 (func, SS)
     - 0
     - +12.3 (shift, FF)
     -
     -
     -
     - r16-capture.rst
   * - l67
     - 780ba97
     - GDS of pimd_t3 with core_clk's tree held at 335 ps; clock script passed, largest gap 70.7 ps; placed core_clk -36.5 ps before repair
     - +13.8 (core_clk, SS, flow)
     - 0
     - +12.8 (shift, flow)
     - 11 tracks
     - 0
     -
     - r16-capture.rst
   * - l68
     - 780ba97
     - GDS of the grade pimd from the capture repair; clock script passed, largest gap 47.8 ps; placed core_clk -3.7 ps before repair
     - +6.7 (core_clk, SS, flow)
     - 0
     - +12.7 (shift, flow)
     - 1 track
     - 0
     -
     - r16-capture.rst
   * - s76
     - 780ba97
     - sign-off of the grade on l68, --only slack,electrical: both passed
     - +20.0 (func, SS)
     - 0
     - +12.2 (shift, FF)
     -
     -
     -
     - r16-capture.rst
   * - s77
     - b076bbe
     - whole sign-off of pimd_t3 on l67 with --record: SIGNOFF PASS, 28 checks; own checks 5 of 5, clock script and gate checks passed; 83.47 mW
     - +20.2 (func, SS)
     - 0
     - +12.2 (shift, FF)
     - 11 tracks
     - 0
     - 12,653
     - r16-capture.rst
   * - s78
     - b076bbe
     - whole sign-off of the grade pimd on l68 with --record: SIGNOFF PASS, 28 checks; own checks 5 of 5, clock script and gate checks passed; 96.33 mW
     - +20.0 (func, SS)
     - 0
     - +12.2 (shift, FF)
     - 1 track
     - 0
     - 9,477
     - r16-capture.rst
   * - s79
     - 7fd91c3
     - .ci/run on a fresh clone with an empty HOME, alone: 12 of 12 steps in 411 s
     -
     -
     -
     -
     -
     -
     - README.rst, Build and test
   * - s80
     - 1bb48d9
     - .ci/run on a fresh clone with an empty HOME, alone: 12 of 12 steps in 455 s
     -
     -
     -
     -
     -
     -
     - README.rst, Build and test
