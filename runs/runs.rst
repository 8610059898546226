Runs
====

Every run that reached a checkpoint, at ASAP7 SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties. Slack is in ps and comes from placement, tree or global-route estimates unless the row says that it was extracted. DRC is the router's count, or sign-off's where the row says so. Top runs up to top-cts-2 time the partition by a budget view, and top-cts-3 by the partition's global-route views, so their figures are estimates. The fakeram view is typical only, so every top figure that involves a bank is an estimate.

============================ ============ ========== ========= ============ ========= ========= ===== ================================
Run                          Level        Stage      WNS       TNS          Hold WNS  Overflow  DRC   Area and utilization
============================ ============ ========== ========= ============ ========= ========= ===== ================================
port-place-1                 nhc_port     4_place    -135.0    -16,062      +9.2      —         —     4,488 um2 of cells, 57.5%
port-place-2                 nhc_port     4_place    -0.8      -0.8         +9.25     —         —     25,340 cells, 57.25%
port-cts-1                   nhc_port     5_cts      +3.2      0            +6.0      —         —     28,648 cells, 4,986 um2, 63.8%
top-1                        aizpute_nhc  4_place    -662.6    -770,166     +9.5      —         —     1,188.9 x 190.1 um die
top-2                        aizpute_nhc  4_place    -1,881.0  -1,078,879   -4.7      —         —     1,188.9 x 190.1 um die
top-3                        aizpute_nhc  4_place    -662.6    -871,447     -4.8      0 (GRT)   —     1,188.9 x 190.1 um die
top-cts-1                    aizpute_nhc  5_cts      -267.9    -66,528      -5.3      —         —     1,188.9 x 190.1 um die
top-cts-2                    aizpute_nhc  5_cts      -181.9    -60,775      -5.3      —         —     47,119 cells, 52.6%
top-4                        aizpute_nhc  4_place    -662.6    -877,994     -4.7      0 (GRT)   —     63,372 cells
top-5                        aizpute_nhc  4_place    -662.6    -787,336     -4.7      0 (GRT)   —     58,213 cells
top-6                        aizpute_nhc  4_place    —         —            —         —         —     failed in detailed placement
top-7                        aizpute_nhc  4_place    -662.6    -800,367     -4.7      0 (GRT)   —     61,613 cells
top-8                        aizpute_nhc  4_place    -662.6    -795,061     -4.7      0 (GRT)   —     58,228 cells
port-route-1                 nhc_port     6_route    +2.9      0            +6.0      0 (GRT)   —     killed (out of memory) in detailed routing
port-route-2                 nhc_port     6_route    +1.0      0            +0.9      0 (GRT)   0     routed, 174,454 um, 350,397 vias
port-final-1                 nhc_port     6_final    +31.8     0            -26.5     —         0     extracted, own report, func SS
port-signoff-1               nhc_port     sign-off   +15.9     —            -318.9    —         0     DRC 0, LVS pass, 64.1%, sign-off
port-signoff-2               nhc_port     sign-off   +15.9     —            -318.9    —         0     as port-signoff-1, recorded
port-eco-1                   nhc_port     6_eco      —         —            —         —         507k  stopped in detailed routing
top-cts-3                    aizpute_nhc  5_cts      -309.0    -104,900     +4.3      —         —     insertion 702.7 ps, skew 148.8 ps
top-route-1                  aizpute_nhc  6_route    -558.2    -283,545     +3.4      0 (GRT)   19k   stopped in detailed routing (RTL before 332d431)
top-9                        aizpute_nhc  4_place    -214.7    -33,602      +15.5     —         —     frozen RTL, partition's routed views
top-cts-4                    aizpute_nhc  5_cts      -322.8    -78,432      +1.0      —         —     insertion 691.1 ps, skew 90.7 ps
top-route-2                  aizpute_nhc  6_route    -424.3    -97,515      +4.4      0 (GRT)   —     45,912 cells, SLVT 20.5%; detailed route not finished
port-cts-2                   nhc_port     5_cts      -4.2      -4           -0.9      —         —     bypass pin on the core_clk pin's net
port-route-3                 nhc_port     6_route    -6.9      -7           +1.8      0 (GRT)   0     two corners, 4,118 hold buffers, 176,769 um
port-signoff-3               nhc_port     sign-off   +10.5     —            -8.9      —         0     23 pass; tx lead, shift FF hold, divider slew fail
port-eco-2                   nhc_port     6_eco      —         —            —         —         422k  changed nets only, stopped in detailed routing
port-eco-3                   nhc_port     6_eco      +20.6     0            —         —         0     edits, every net routed again, 176,943 um
port-signoff-4               nhc_port     sign-off   +6.3      —            -10.7     —         0     24 pass; hold at FF fails, 67.96%
port-eco-4                   nhc_port     6_eco      —         —            —         —         0     FF hold sessions, every net routed again, 178,014 um
port-signoff-5               nhc_port     sign-off   -16.7     —            +3.5      —         0     24 pass; one SS setup miss, 69.0%
top-10                       aizpute_nhc  4_place    -237.3    -39,236      +14.2     —         —     ring node 8 reset fix (d00bc41), 40,221 cells
top-cts-5                    aizpute_nhc  5_cts      -305.9    -82,095      +5.0      —         —     skew 139.0 ps, top registers mean 695.6 ps
top-route-3                  aizpute_nhc  6_route    —         —            -172.8    0 (GRT)   —     two-corner hold repair stopped after 105 min
top-route-4                  aizpute_nhc  6_route    -590.9    -143,070     +1.1      0 (GRT)   —     slow-corner repair, 51,995 nets
top-signoff-1                aizpute_nhc  sign-off   -557.5    —            -186.6    —         0     22 pass; DRC 0, LVS pass, IR 1.43%, 213.5 mW; routed 1,509,772 um, 0 router violations
port-eco-5                   nhc_port     6_eco      —         —            —         —         0     setup session splits the enable off the hold buffers; 178,073 um
port-signoff-6               nhc_port     sign-off   -1.1      —            +2.8      —         0     verdict OPEN; 24 pass; one clock gate enable 1.1 ps short at SS
port-eco-6                   nhc_port     6_eco      —         —            —         —         0     and a setup repair to 10 ps in the setup session; 178,013 um
port-signoff-7               nhc_port     sign-off   -24.8     —            +3.1      —         0     verdict OPEN; 24 pass; unit_valid's path took a third hold buffer
port-eco-7                   nhc_port     6_eco      —         —            —         —         0     the sessions of port-eco-5 again; the same GDS
port-signoff-8               nhc_port     sign-off   -1.1      —            +2.8      —         0     verdict OPEN; as port-signoff-6; 69.05% utilization
top-route-5                  aizpute_nhc  6_1_grt    -268.1    -38,511      -31.5     0 (GRT)   —     scratch on top-cts-5: clocks from M5, resistance-aware; -207.7 before repair
top-cts-6                    aizpute_nhc  5_cts      -325.4    -77,067      +7.0      —         —     partitions lifted 0.192 um; skew 111.3 ps, mean 692.5 ps
top-route-6                  aizpute_nhc  6_1_grt    —         —            —         0 (GRT)   —     stopped in setup repair with GRT-0183 on a lane net
top-route-7                  aizpute_nhc  6_2_route  -168.2    -43,703      +6.1      0 (GRT)   94    no setup repair at GRT; detailed route stopped at its 17th iteration
top-cts-7                    aizpute_nhc  5_cts      -326.9    -87,076      +8.3      —         —     row under each partition removed; skew 120.1 ps, mean 691.5 ps
top-route-8                  aizpute_nhc  6_1_grt    -182.9    -55,093      +5.9      0 (GRT)   —     as top-route-7 on top-cts-7; detailed route not run
top-cts-8                    aizpute_nhc  5_cts      -319.4    -81,203      -5.5      —         —     lane stages in a strip of each channel; placement -233.6 ps; skew 86.1 ps
top-route-9                  aizpute_nhc  6_1_grt    -229.3    -65,256      -20.0     0 (GRT)   —     on top-cts-8; three BUFx4f on each lane hop; detailed route not run
top-11                       aizpute_nhc  4_place    —         —            —         —         —     lane hops held from buffering; setup repair stopped with ODB-0372
top-12                       aizpute_nhc  4_place    -463.8    -18,076      +16.0     —         —     signal wire estimated as M6, no lane repeaters; stopped in the tree stage
top-cts-9                    aizpute_nhc  5_cts      -50.8     -5,207       +3.5      —         —     M6 estimate and a BUFx12f beside each lane stage; placement -22.8 ps; skew 118.4 ps
top-route-10                 aizpute_nhc  6_2_route  -135.8    -40,976      -4.3      0 (GRT)   0     on top-cts-9, commit e5cf4f4; M6 48.4%; routed 1,639,385 um, 609,488 vias, 0 after 5 iterations
top-signoff-2                aizpute_nhc  sign-off   -346.5    -93,450      -177.6    —         0     top-route-10; FAIL, 22 pass; DRC 0, LVS pass, IR 1.39%, 213.2 mW; 8 shorts at the partitions' upper edges
flat-routed-2                both         flat       -346.5    -97,925      -138.9    —         —     top-signoff-2 and port-signoff-8 exports; tx window passes on all 8 ports, tx_fclk 975.9 to 1,053.5 ps
top-cts-10                   aizpute_nhc  5_cts      -42.5     -1,009       -6.8      —         —     commit f425b56: lane stages at full size, no strong RVT buffers; placement -18.6 ps; skew 139.7 ps
top-route-11                 aizpute_nhc  6_1_grt    -107.3    -22,066      -12.8     0 (GRT)   —     on top-cts-10; M6 45.2%; detailed route not run
clean-1                      nhc_port     sign-off   -1.1      —            +2.8      —         0     make signoff from a clean clone (runs/make_signoff.rst): partition to GDS in 131 min, the same netlist, DEF, abstract and views as port-eco-7; OPEN, 25 pass
port-signoff-9               nhc_port     sign-off   -1.1      —            +2.8      —         0     port-signoff-8's layout again, after the ingest change that the partition's bench reads; OPEN, 24 pass
top-dft-2                    aizpute_nhc  scan-sim   —         —            —         —         —     top-signoff-2's netlist: 34 of 34 chains shift; 48 control outputs known after reset
top-cts-11                   aizpute_nhc  5_cts      -36.7     -672         +2.7      —         —     clean-2's top, commit 7c867a7 (the scripts of f425b56 and 4f5af35); placement -11.7 ps; skew 111.7 ps
top-route-12                 aizpute_nhc  6_2_route  -102.2    -22,621      -3.5      0 (GRT)   0     on top-cts-11; M6 46.4%; routed 1,629,461 um, 609,107 vias, 0 after 17 iterations in 70 min
top-signoff-3                aizpute_nhc  sign-off   -335.8    -70,140      -177.6    —         0     top-route-12 in clean-2; FAIL, 23 pass; fails only on three pending rows whose misses are gone (shorts, register names, port skew); DRC 0, LVS pass, IR 0.54%, 213.6 mW
clean-2                      both         sign-off   -335.8    -70,140      -177.6    —         0     make signoff from a clean clone at 7c867a7 (runs/make_signoff.rst); partition OPEN, 25 pass; top FAIL as top-signoff-3, so the own scripts were run by hand after it
top-signoff-4                aizpute_nhc  sign-off   -335.8    -70,140      -177.6    —         0     top-signoff-3's layout again at 74ea0ef (pending rows removed, the new bench checks); OPEN, 26 pass; mutants 29 of 30 and 20 of 20
top-route-13                 aizpute_nhc  6_1_grt    —         —            —         not met   —     a spacing rule (one free track each side on M4 and M6) on the 3,670 lane hops; global route still removing overflow after 33 min; stopped
top-cts-13                   aizpute_nhc  5_cts      -2.7      -2.7         +2.7      —         —     passing lane stages split into their pair's AO22 or OR2 and an OR2x6 that drives the hop (2,730 stages, 940 repeaters left)
top-route-14                 aizpute_nhc  6_1_grt    -115.2    -12,860      +0.2      0 (GRT)   —     on top-cts-13; M6 42.5%; worst a request haul to bank 1, lanes -106.6 ps with three repair buffers on hops
top-final-14                 aizpute_nhc  6_final    -250.4    -44,781      -27.6     —         0     top-route-14 routed in detail (0 after its iterations, 76 min) and extracted; timed at SS in func by an own session that gives exactly top-signoff-3's -335.8 ps on top-route-12
top-cts-14                   aizpute_nhc  5_cts      -2.7      -2.7         +2.7      —         —     as top-cts-13, with the hop nets held while the placement's long wires are buffered (644 fewer nets buffered)
top-route-15                 aizpute_nhc  6_1_grt    -123.8    -13,408      -24.0     0 (GRT)   —     on top-cts-14, before repair; the repair's incremental route stopped with GRT-0183 (heap underflow in 3D maze routing)
top-dft-3                    aizpute_nhc  scan-sim   —         —            —         —         —     clean-2's netlist: 34 of 34 chains shift; 48 control outputs known after reset; 111 min
flat-routed-3                both         flat       -337.2    -73,692      -108.9    —         —     clean-2's exports; every port's rx and tx windows pass, tx_fclk 938.2 to 1,050.5 ps; core_clk 786.1 ps, skew 178.7 ps
top-cts-15                   aizpute_nhc  5_cts      +16.3     0            +4.5      —         —     trunk on its own wide-wire rule (M6, M7 at 160 nm) with SLVT inverters; read 269.3 to 271.9 ps because each load had its own L of wire
top-cts-16                   aizpute_nhc  5_cts      +13.2     0            +5.4      —         —     loads of a node share their L; rule spacing 120 nm; trunk 202.9 to 205.2 ps; skew 125.6 ps
top-route-16                 aizpute_nhc  6_1_grt    —         —            —         not met   —     on top-cts-16; 50 extra iterations, then GRT-0273 dropped the rule from a trunk net in slice 2; stopped
top-cts-17                   aizpute_nhc  5_cts      +14.7     0            +8.3      —         —     rule spacing 72 nm, a partition tap and a slice tap in each slice; trunk 214.9 to 215.7 ps; registers 408.6 to 551.0 ps, skew 142.3 ps
top-route-17                 aizpute_nhc  6_1_grt    -114.9    -9,414       +3.1      0 (GRT)   —     on top-cts-17; rule kept on all 19 trunk nets, 7 extra iterations, M6 41.9%; trunk 216.4 to 218.8 ps on the wide-wire model, 204.3 to 205.2 ps on the route's own; skew 108.9 ps
top-13                       aizpute_nhc  4_place    -16.9     -16.9        +10.5     —         —     split read path (0607c85), partition views of port-eco-7; every read-path haul met by 99.7 ps or more
top-cts-25                   aizpute_nhc  5_cts      -0.3      -0.3         -8.3      —         —     on top-13; no SRAM clock lead; 3,011 hold cells; top registers 622.4 to 738.2 ps, skew 115.8 ps
top-route-25                 aizpute_nhc  6_1_grt    -40.0     -665         -4.8      0 (GRT)   —     on top-cts-25; M6 35.2%; worst relay 3 to bank 15's chip enable (runs/top_read_path.rst); its detailed route was killed for memory beside another top route and not run again
top-14                       aizpute_nhc  4_place    +30.2     0            +10.4     —         —     relays decode ahead of their registers (a35ffb5), trunk of top-cts-17; partition views of port-eco-7
top-cts-26                   aizpute_nhc  5_cts      +27.4     0            +9.0      —         —     on top-14; trunk 214.0 to 221.0 ps to the taps; top registers 433.4 to 527.7 ps, skew 94.3 ps; 2,005 hold cells
top-route-26                 aizpute_nhc  6_1_grt    -23.3     -114         -0.1      0 (GRT)   —     on top-cts-26; M6 35.4%; worst the descriptor bus to u_port7; relay to far bank +86.6 ps
top-final-26                 aizpute_nhc  6_final    —         —            —         —         0     top-route-26 routed in detail (0 violations after its iterations, 41 min at 8 threads), no ECO; 1,738,431 um, 644,648 vias
top-signoff-5                aizpute_nhc  sign-off   -146.8    -4,064       -177.6    —         0     top-final-26 at deaf6b9; FAIL, 24 pass; read path met, worst the descriptor bus to u_port7; DRC 0, LVS pass, IR 0.67%, 172.6 mW
flat-routed-5                both         flat       -204.8    -8,788       -162.3    —         —     top-signoff-5 and port-signoff-8 exports; rx and tx windows pass on all 8 ports; tx_fclk 850.3 to 875.9 ps; core_clk 628.4 ps, skew 146.5 ps
handoff-1                    both         views      -335.8    -70,140      -28.3     —         —     clean-2's routed levels, views of each mode and corner, top timed by them; flat again -337.2 and -108.9 (= flat-routed-3)
top-eco-1                    aizpute_nhc  6_eco      -250.4    -44,340      +5.0      —         —     scratch ECO sessions on top-route-14, extracted with the edits estimated (runs/top_eco.rst): 2,545 hold and 118 slew buffers; hold -27.6 to +5.2 at SS and -61.2 to +5.0 at FF, +4.5 at TT; slew pins 123 to 7; not routed
top-eco-2                    aizpute_nhc  6_eco      —         —            —         —         —     route of top-eco-1's 4,499 changed nets beside the kept wires at 4 threads: three attempts, none past its 0th iteration (SIGTERM at 16.2 GB, killed for memory at 19.8 GB, SIGTERM in pin access)
flat-eco-1                   both         flat       -337.2    —            -27.8     —         —     clean-2's exports with the tx_clk chains' scan inputs on pN_tx_fclk: scan_in[1] hold -108.9 to +235.0 ps at SS and -54.9 to +122.8 ps at FF in func, +235.0 ps at SS in shift
port-cts-3                   nhc_port     5_cts      -4.0      -8           +3.0      —         —     chains in clock tree order; 745 hold buffers against 1,717; 50 hops under 6 ps at FF
port-cts-4                   nhc_port     5_cts      —         —            —         —         —     gates split to 40 registers before CTS; _42802_ enable -55.1 ps before repair; not kept
port-cts-5                   nhc_port     5_cts      +7.1      0            +8.3      —         —     buffer moved ahead of 6 gates (-30.1 ps before repair); SLVT divider; tx_fclk 455.3 ps
port-place-3                 nhc_port     4_place    -9.6      -28          +9.2      —         —     outline 137.376 x 69.12 um, 9,495.4 um2; 49.89%
port-place-4                 nhc_port     4_place    —         —            —         —         —     scratch, 138.24 um wide: floorplan check fails on the width, as it must
port-cts-6                   nhc_port     5_cts      +3.3      0            +6.3      —         —     gates with short enables copied into their branches (6 gates, 32 copies); tx lag 2.3 ps
port-cts-7                   nhc_port     5_cts      +3.3      0            +6.4      —         —     137 tx lead buffers; 444 hold buffers; 4,931.9 um2, 55.0%; tx_fclk 483.9 ps
port-route-4                 nhc_port     6_route    +2.8      0            +3.3      0 (GRT)   0     386 hold buffers; routed 176,860 um, 335,134 vias, 3,828 s, 13.3 GB; 55.33%
port-signoff-10              nhc_port     sign-off   +0.5      —            -11.1     —         0     FAIL, 25 pass; hold FF -2.0 (func), -11.1 ps (shift); divider port skew 220.5 ps
port-signoff-11              nhc_port     early      —         —            —         —         —     port-place-3: PARTIAL, 5 pass, sdc 24 of 24 (rx_data and tx_data budgets)
port-cts-8                   nhc_port     5_cts      +3.3      0            +6.3      —         —     divider second on chain 0; 3 buffers ahead of A1; 445 hold buffers
port-route-5                 nhc_port     6_route    -0.1      0            +6.3      0 (GRT)   0     tx chain hops repaired; 404 hold buffers; routed 176,900 um, 335,229 vias, 4,466 s, 13.3 GB
port-signoff-12              nhc_port     sign-off   -5.8      —            +1.4      —         0     FAIL, 25 pass; one clock gate enable 5.8 ps short at SS; hold and port skew pass; 55.35%
port-eco-8                   nhc_port     6_eco      —         —            —         —         —     scratch on port-route-4: FF hold session (147 buffers, 294 nets); routing every guided net again, or those alone
port-cts-9                   nhc_port     5_cts      +3.3      0            +6.3      —         —     gates with under 60 ps of enable slack copied (14 gates); 491 hold buffers
port-route-6                 nhc_port     6_route    +9.8      0            +7.6      0 (GRT)   0     8 ps setup and hold margins in the route stage's repair; 459 hold buffers; routed 177,125 um, 4,058 s, 13.5 GB
port-signoff-13              nhc_port     sign-off   +12.3     —            +1.3      —         0     port-route-6 with --record: every check passes but the pending setup row, which nothing fails
port-signoff-14              nhc_port     sign-off   +12.3     —            +1.3      —         0     SIGNOFF PASS, 28 pass; 55.44%, 9,495.4 um2 die, 950 hold buffers, 5.73 mW, IR 0.27%
port-signoff-15              nhc_port     early      —         —            —         —         —     placement of port-route-6: PARTIAL, 5 pass, sdc 24 of 24
top-eco-3                    aizpute_nhc  6_eco      -163.2    —            +5.1      —         —     ECO stage through make on top-final-26 (port-eco-7's views): hold SS func -88.4 to +5.1 (960 buffers), FF func -124.2 to -47.4 (7,551 buffers, 58 min), FF shift -45.1 to +5.0; the slew session stopped with RSZ-0074, and repeated on placement estimates took 149 slew pins to 39; no route
top-27                       aizpute_nhc  4_place    +10.4     0            +10.7     —         —     12afd62 on port-route-6's views: descriptor copies at x 269.3 and 850.7 um
top-cts-27                   aizpute_nhc  5_cts      +2.1      0            +9.0      —         —     on top-27; ingest port registers on a tree of their own (259, 4 levels, 16 leaves); top registers 409.8 to 506.6 ps; 1,990 hold cells
top-route-27                 aizpute_nhc  6_1_grt    -79.2     -4,663       +6.2      0 (GRT)   —     on top-cts-27, after repair; 20 extra GRT iterations, 40 min; worst the allocator's reset chain of 22 buffers, then the east descriptor copy's input (-51.4); 1,945,535 um, M6 36.2%
top-eco-4                    aizpute_nhc  6_eco      -214.8    —            +5.2      —         —     ECO stage through make on top-route-27 routed in detail (0 violations, 43 min): 8,188 cells in 7 sessions; func hold -62.7 to +5.1 at SS, -123.3 to +5.0 at FF; slew pins 132 to 31; setup -168.9 before, extracted, then estimates
top-final-27                 aizpute_nhc  6_final    —         —            —         —         0     top-eco-4 routed again in full at 8 threads (0 violations, 50 min, 13.2 GB); core 235,308.6 um2 in a 1,192.32 x 198.72 um die
top-signoff-6                aizpute_nhc  sign-off   -233.3    -27,270      -178.1    —         —     top-final-27 at bed0cd4 on port-route-6's partition; worst the east descriptor copy's input; func hold met at SS and TT, -22.2 at FF; slew 26 pins at SS; port skew 65.8 ps TT, 80.7 ps FF
port-signoff-16              nhc_port     sign-off   —         —            —         —         0     port-route-6 on the present RTL: FAIL, 27 pass; gatesim 0 of 22, the top's read_latency assertion at 1,000 ps before the first reset
port-signoff-17              nhc_port     sign-off   +12.3     0            +1.3      —         0     port-route-6 with the read checks waiting for a reset: gatesim 22 of 22; FAIL only on its emptied pending row
port-signoff-18              nhc_port     sign-off   +12.3     0            +1.3      —         0     the same, pending row removed: SIGNOFF PASS, 27 checks, 5.73 mW
top-30                       aizpute_nhc  4_place    +30.0     0            +10.3     —         —     descriptor stage (11b931a), LBA reset copies, allocator at the centre
top-cts-30                   aizpute_nhc  5_cts      +0.4      0            +8.0      —         —     ingest port tree by count: 16 leaves of 16 to 17 registers
top-route-30                 aizpute_nhc  6_1_grt    -28.9     -35.1        -8.4      0 (GRT)   —     before the stage's repair; worst at node 8's LBA read-back
eco-setup-1                  aizpute_nhc  6_3_eco    -78.9     -6,139.1     +5.1      —         —     sizing-only setup session on top-eco-3's session 4 (-163.2 before), stopped by RSZ-0074
top-eco-5                    aizpute_nhc  6_3_eco    -216.3    -124,126.5   +5.0      —         —     top-route-30 routed (0 DRC): 9 sessions; setup +13.5 after sizing, -291.3 after the FF hold session, extracted
top-cts-31                   aizpute_nhc  5_cts      +0.1      0            +9.9      —         —     trial: north branch from the trunk's last node; FF hold -73.9 against -150.0 (placement estimates)
top-final-30                 aizpute_nhc  6_final    -102.9    -1,027.6     —         —         0     top-eco-5's full route converged to 0 violations; the final stage's SS report, worst at a clock gate's enable (_31969_/ENA)
top-signoff-7                aizpute_nhc  sign-off   -330.1    -193,400     -178.1    —         0     top-final-30: OPEN, 25 pass (DRC, LVS, levels); setup on the banks' write data, port skew TT 68.2 / FF 82.9 ps
flat-routed-6                both         flat       -330.1    -193,614     -16.1     —         —     top-signoff-7 and port-signoff-18 exports: func hold +1.5 SS, -14.2 FF; shift hold -11.4 SS, -16.1 FF at the rx capture; tx_fclk 783 to 809 ps
top-cts-32                   aizpute_nhc  5_cts      +0.4      0            +4.7      —         —     north branch from the trunk's last node, trunk model at the extracted 14.55 ohm/um and 0.127 fF/um; taps 316 to 328 ps; FF hold at wd_in -59.4 (estimates)
top-route-32                 aizpute_nhc  6_1_grt    +22.5     0            +6.6      0 (GRT)   —     top-cts-32 routed globally, 18 extra iterations; -31.7 (one endpoint) and hold -3.8 before the stage's repair; stage 36 min; detailed route 0 violations in 20 min at 12 threads (13.0 GB)
top-eco-6                    aizpute_nhc  6_3_eco    +11.6     0            +5.0      —         —     top-route-32 (0 DRC): 9 sessions, 3,829 cells; FF hold -56.9 to +5.0 with setup timed at scaled delays, SS setup +0.3 after it (-291.3 in top-eco-5), extracted, then estimates
top-final-32                 aizpute_nhc  6_final    +110.9    0            —         —         0     top-eco-6's full route, 0 violations in 21.5 min at 12 threads; the final stage's own report
top-signoff-8                aizpute_nhc  sign-off   -32.2     -85.7        -178.1    —         0     top-final-32: FAIL, 25 pass (stale port skew and clock slew rows, TT hold -2.0 without a row); FF hold -38.1; port skew 28.4 ps
top-signoff-9                aizpute_nhc  sign-off   -32.2     -85.7        -178.1    —         0     top-final-32 with the pending rows mended: OPEN, 26 pass (clocks now pass); open slack, electrical, constrained, exceptions
flat-routed-7                both         flat       -32.2     -209.3       -38.1     —         —     top-signoff-8 and port-signoff-18 exports: func hold +4.5 SS, -38.1 FF; shift hold -11.4 SS, -38.1 FF; tx_fclk 760 to 809 ps; core_clk 641.6 ps, skew 143.0 / 119.2 ps
held-1                       nhc_port     held       —         —            —         —         0     port-route-6 with 300 nets taken up at random, routed beside 27,876 held nets in 11.5 min at 4 threads
held-2                       aizpute_nhc  held       -32.3     -86.3        -18.0     —         1     top-final-32 after one FF func hold session (793 cells): 1,563 nets beside 59,775 held, round 1 left 141 violations and round 2 one; round 1 timed on the flow's extraction, FF hold -38.1 before
top-eco-7                    aizpute_nhc  6_3_eco    +11.6     0            +5.0      —         46    top-eco-6's sessions with the held route (d892c1d): 231, 16, 46 violations in three rounds, then 96 to 276 by hand; stopped, not kept
clean-3                      nhc_port     views      —         —            —         —         0     make gds-nhc_port views-nhc_port in a fresh clone at 0f3a2f0 with an empty HOME: 103 min, the same files as port-route-6; make signoff at 8211fd6: partition SIGNOFF PASS (28), top running
handoff-2                    both         views      -32.2     —            -38.1     —         —     top-final-32 and port-route-6 at 759ba41: read-back pass; func worst slacks through the views within 3.2 ps of flat; 98 window figures over 5 ps; tx_fclk fails on 8 ports
tx-view-1                    aizpute_nhc  sign-off   -32.2     -85.7        -178.1    —         —     signoff --only timing on top-final-32 with handoff-2's views (arcs through tx_clk_root): STA-1062 stays, 1,120 tx_data unconstrained, constrained 17 of 19, exceptions as before
top-eco-8                    aizpute_nhc  6_3_eco    +11.6     0            +5.0      —         7,359 two rounds (9b8acbc before its last change): round 1 as top-eco-6, full route 0 violations; round 2 read -32.2, then +11.0 and -6.7 after FF hold; held route 144, then 7,359 with 4,877 nets released (1 um); stopped
clean-3 (top)                aizpute_nhc  6_final    —         —            —         —         0     make signoff resumed in a fresh clone at 4c6466e: top to GDS 137 min (route stage on), top scan and reset runs PASS (99 min)
top-signoff-10               aizpute_nhc  sign-off   -6.4      -38.8        -178.1    —         0     clean-3's top: FAIL only on record (setup moved 25.8 ps from the recorded figure), else OPEN, 26 pass; FF hold -1.1 (4), slew 60/29/36 pins
top-eco-9                    aizpute_nhc  6_3_eco    +11.6     0            +5.0      —         0     9b8acbc: round 2 (setup, FF hold, setup, slew, FF and SS hold) on round 1's full route; held route of 1,649 nets: 144, 1, 1, 0 violations
top-signoff-11               aizpute_nhc  sign-off   -4.7      -6.3         -32.1     —         —     top-final-33 (top-eco-9): FF hold -32.1 at 360, slew 48/43/57, LVS FAIL (768 patches of spliced wires missing from the GDS); stopped, not kept
flat-routed-8                both         flat       -6.1      -9           -16.1     —         —     own scripts on clean-3's exports: func FF hold -8.1 (11), shift -11.4/-16.1; tx windows pass; tx_fclk 759.3-803.3 SS; core_clk 618.6 ps, skew 121.1/111.1
handoff-3                    both         views      -6.4      —            -1.1      —         —     make handoff in clean-3's clone on its levels: read-back 31/31 pass; func worst slacks within 7.0 ps of flat; 98 window figures over 5 ps; tx_fclk fails on 8 ports
top-28                       aizpute_nhc  4_place    +3.9      0            +10.6     —         —     12afd62 with a reset copy for each drive's LBA registers (not on main)
top-cts-28                   aizpute_nhc  5_cts      +3.0      0            +2.2      —         —     on top-28
top-route-28                 aizpute_nhc  6_1_grt    -65.2     -1,387       -9.3      0 (GRT)   —     on top-cts-28, before repair; worst the east descriptor copy's input; detailed route stopped
top-29                       aizpute_nhc  4_place    -12.4     -39          +12.1     —         —     top-28 with the allocator's registers in a region at the strip's centre (not on main)
top-cts-29                   aizpute_nhc  5_cts      +0.8      0            +4.9      —         —     on top-29
top-route-29                 aizpute_nhc  6_1_grt    -62.1     -1,731       -1.3      0 (GRT)   —     on top-cts-29, before repair; worst the west descriptor copy's input; detailed route stopped
top-swap-1                   aizpute_nhc  6_4_swap   +3.1      0            +2.4      —         —     3ce6f6d on clean-3's 6_3_eco: 77 threshold swaps; database written after extraction, wires rewritten (3.27M of 7.59M length units)
top-signoff-12               aizpute_nhc  sign-off   —         —            —         —         —     top-swap-1's top: LVS FAIL, 70 shapes of the database missing from the GDS; stopped, its figures not used
top-swap-2                   aizpute_nhc  6_4_swap   +3.1      0            +2.4      —         —     4d6a589 (extraction in a session of its own) on clean-3's 6_3_eco: the same 77 swaps, wires kept (7,592,689 units); 73 to 45 slew pins
top-signoff-13               aizpute_nhc  sign-off   +5.4      0            -178.1    —         0     top-swap-2's top: FAIL only on 2 stale pending rows, 27 pass; func setup +5.4 SS, FF hold +2.4; LVS, DRC pass; slew 24/27/35; shift 'tool:' row unchanged
top-slack-13                 aizpute_nhc  sign-off   +5.4      —            -178.1    —         —     signoff --only slack on top-signoff-13's top with the pending rows renewed: slack OPEN, only the shift 'tool:' row fails
flat-routed-9                both         flat       -6.1      —            -16.1     —         —     own scripts on top-signoff-13's exports: func SS setup -6.1 (2), FF hold -8.1 (7); tx_fclk 759.3-803.3 SS; core_clk 618.6, skew 121.1/111.1
tx-view-2                    aizpute_nhc  sign-off   +5.4      —            -178.1    —         —     signoff --only timing, then slack,sdc,constrained,exceptions, on top-swap-2's top with the pins-form views and the new constraints: constrained and exceptions pass but for their stale pending rows, sdc 31/31, clocks 16/16
slew-1                       aizpute_nhc  6_5_slew   +5.5      —            -178.1    —         42    scratch slew stage on top-swap-2's top, target 310 ps: 52 buffers, 96 nets routed beside the rest held; slew 1 pin at SS; routing check 42 spacing violations
slew-2                       aizpute_nhc  sign-off   +5.5      —            -178.1    —         29    as slew-1 with the ring_clk net buffered: slew passes everywhere, LVS passes; routing and DRC fail (29 spacing violations between new and held wires)
clean-4                      both         sign-off   +7.5      —            -178.1    —         0     make signoff at 677db8f in a fresh clone (top resumed after an out-of-memory kill of its route): partition PASS; top 27 pass, FAIL on FF hold -3.0 ps (1), clock pin slew 119.9 ps at TT (2 pins), record; slew 17/7/18
flat-split-1                 both         script     —         —            —         —         —     flat_timing.py with shift hold split at the rx capture, on hand-written shift records: PASS when nothing misses; FAIL on one other endpoint (-3.0 ps at FF) and on rx capture alone; cannot run on a short miss record; not run on the design
crossings-narrow-1           aizpute_nhc  sign-off   —         —            —         —         —     signoff --only crossings with the tx_data entry on bits 134 to 138: FAIL, could not run without the partition's views (no build/nhc_port/nhc_port_ss.lib on the machine)
bench-rtl                    aizpute_nhc  bench      —         —            —         —         —     c0ea087: 10 of 12 runs stop on read_latency ($past of a net in Verilator), 14 of 24 items
bench-rtl2                   aizpute_nhc  bench      —         —            —         —         —     c93b2da: bench 24 of 24 items pass
port-route-7                 nhc_port     6_2_route  —         —            —         —         0     completion header fields (c0ea087), 12 threads, detailed route 3,370 s, 15.4 GB, 137.376 x 71.28 um
port-signoff-19              nhc_port     sign-off   -15.0     —            -12.6     —         0     port-route-7 without ECO sessions: FAIL on slack (6 setup ends, shift hold at scan_in[1]) and slew (35/37/61 pins)
port-eco-9                   nhc_port     6_3_eco    —         —            —         —         0     sessions slew, FF hold, SS and FF shift hold, setup, FF hold on the extracted layout; full route 3,035 s
port-signoff-20              nhc_port     sign-off   +10.4     —            +1.0      —         0     port-eco-9: slack passes, slew fails at 31/35/58 pins on net1126 (94 loads, 350.8 ps)
port-eco-10                  nhc_port     6_3_eco    —         —            —         —         0     port-eco-9 with nets over the slew target split into groups of 24 loads; full route 3,593 s
port-signoff-21              nhc_port     sign-off   +14.3     —            -0.045    —         0     port-eco-10: slew passes, shift hold at FF -0.045 ps at scan_in[1] (flow reads +8.63 ps)
port-swap-1                  nhc_port     6_4_swap   —         —            —         —         0     hold swap stage at FF: input1493 from L to R, no wire changed
port-signoff-22              nhc_port     sign-off   +14.3     —            +2.9      —         0     port-swap-1: SIGNOFF PASS, 27 checks, with --record (figures renewed in runs/signoff.csv)
clean-5                      nhc_port     views      —         —            —         —         0     make signoff at b3b25ed from an empty build folder: partition to GDS and views in 322 min (detailed route 8,449 s, ECO full route 8,353 s at 12 threads); hold swap as port-swap-1
clean-5 (partition sign-off) nhc_port     sign-off   +11.7     —            +2.9      —         0     signoff run without --record: SIGNOFF PASS, 28 checks, record 21 of 21 against port-signoff-22; scan, reset and fault runs PASS
clean-5 (top route)          aizpute_nhc  6_route    -17.9     -85.3        +7.1      0 (GRT)   0     route stage resumed at 368a4d8 on clean-5's tree: global route 49 min, 19 extra iterations; detailed route 3,834 s at 12 threads, 1,850,244 um, 693,761 vias
clean-5 (top ECO)            aizpute_nhc  6_eco      +0.9      —            +5.5      —         0     nine sessions on the extracted routing (3,236 hold buffers, 131 slew and clock pin cells), figures on the sessions' estimates; full route of 60,291 nets 3,166 s at 14 threads, 1,864,426 um, 724,046 vias
clean-5 (top swap)           aizpute_nhc  6_4_swap   +9.3      —            -4.1      —         0     core_clk setup at SS and hold at FF in the stage's two-corner sessions; 120 swaps; the tx_data outputs read -303.7 ps setup and -281.9 ps hold there, +68.7 ps hold at FF alone; final and GDS follow, picture aizpute_nhc_final.png
top-signoff-14               aizpute_nhc  sign-off   met       —            -4.1      —         —     clean-5's top, --only timing,crossings: crossings pass with only the 40 tied-low tx bits listed; func FF hold -4.1 ps at one scan hop; shift hold at rx_data pins -188.9/-148.6/-126.2 ps (tool: row); slew 23/32/46 pins; clock pin slew met
flat-routed-10               both         flat       +0.3      —            -18.9     —         —     exports of top-signoff-14 and clean-5's partition sign-off: func FF hold -8.2 ps (24 endpoints, ring hop); shift rx_data capture -15.2 (SS) and -18.9 ps (FF); other shift endpoints met at SS, 23 miss at FF
view-hold-1                  study        flat/view  —         —            +1.00     —         —     two copies of a small block, FF: hold +2.10 flat, +6.19 through the view, +1.00 with the view's hold arcs x 1.1, +0.76 with 10% of the view's latency added to the hold uncertainty at its clock pins; a second path with an early register dropped from the output arc -17.75 flat, +9.68 view (runs/view_hold.rst)
clean-6 (partition route)    nhc_port     6_route    —         —            +8.0      0 (GRT)   0     make signoff at 50772e5 from an empty build folder, the rx bus in shift from the mean rx_fclk arrival: 540 hold buffers at global route; detailed route 6,938 s at 12 threads, 194,475 um, 353,974 vias
clean-6 (partition ECO)      nhc_port     6_eco      +8.4      0            +8.0      —         0     six sessions: 504 hold buffers at the 144 rx_data inputs in shift (SS -34.7 ps before), 37 at FF func, 5 slew buffers, 8 swaps for setup; full route 6,411 s, 195,555 um, 357,071 vias
clean-6 (partition final)    nhc_port     6_final    +25.2     0            -9.9      —         0     hold swap: FF +8.78 ps shift, +7.24 ps func, no swap; final stage's own report at SS; 29,803 placed cells, 5,179.8 um2 of cells, 55.60%; to GDS and views in 256 min
port-signoff-23              nhc_port     sign-off   +11.5     —            +4.1      —         0     clean-6, signoff run at 12 jobs: SIGNOFF FAIL, 27 checks pass, slew 17/9/33 pins over 320 ps on one 72-sink net (338.6 ps at FF); record 21 of 21; 5.76 mW, IR 0.23%
port-signoff-24              nhc_port     sign-off   +11.5     —            +4.1      —         0     clean-6 again with the slew row in signoff/pending: SIGNOFF OPEN, 27 checks pass, electrical open; scan, reset and fault runs PASS
============================ ============ ========== ========= ============ ========= ========= ===== ================================

Records of the runs that decided something:

- ``port_placement.rst``: the partition's first placements and the forwarded-clock estimate.
- ``top_placement.rst``: the top's placements and the read path's long hauls, judged at global route from top-4 on.
- ``top_cts.rst``: the top's hand-placed trunk, balanced local trees and SRAM lead.
- ``top_read_path.rst``: the read path split at the strip's centre, with request and return relays.
- ``dft_sim.rst``: scan shift of every chain and four-state resets at both levels.
- ``port_route.rst``: the partition's routing, its first full sign-off and the first ECO attempt.
- ``port_closure.rst``: the partition's shift-mode clock, two-corner repair and ECO stage, its later sign-offs, the chains in clock tree order, the gate enables, the tx_fclk terms and the outline of 69.12 um.
- ``top_route.rst``: the top's clock trees, routes and first full sign-off on the partition's own views.
- ``top_lanes.rst``: the return lanes' stages and repeaters, the ingest select copies, and the top's second full sign-off.
- ``make_signoff.rst``: the first ``make signoff`` from a clean checkout.
- ``top_eco.rst``: the top's ECO sessions, the route of their changed nets, and the tx_clk chains' scan inputs.
- ``function.rst``: protocol models, testbench, mutants and planted faults.
- ``top_closure.rst``: the descriptor bus copies, the ingest port registers' tree, the top on the signed-off partition and its ECO stage through make.
- ``top_swap.rst``: the threshold swap stage after the top's ECO route, and its sign-off.

RTL freeze
----------

The RTL is frozen at the revision of the partition's first full sign-off (port-signoff-2) and of the top's long-haul changes (commit 332d431), with NUM_BANKS at 16. From here an RTL change needs a reason from a report, a review finding or a failing test, named in its commit and in these records. The outline at the freeze:

============ =========== ========== ============= ==========================================================
Level        Width       Height     Area          Source
============ =========== ========== ============= ==========================================================
nhc_port     137.376 um  60.48 um   8,308.5 um2   scan-inserted placement at 57.25% (port-place-2)
aizpute_nhc  1,192.32 um 190.08 um  226,636 um2   eight partitions, 10.37 um channels, the floorplan's bands
============ =========== ========== ============= ==========================================================
