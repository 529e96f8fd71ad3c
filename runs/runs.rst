Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is the flow's own analysis at SS (setup) and FF (hold)
unless the row says sign-off. Overflow counts global-route edges over their
adjusted capacity; none was short of real tracks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cell area (um2)
     - cells
   * - trial synthesis, LANES 4, 5, 6
     - 4bba1fa
     - tyr_part
     - synthesis
     - met
     - 0
     -
     -
     -
     - 
     - 27,236, 36,014, 39,482
   * - first layout
     - f557194
     - tyr_part
     - routed, GDS
     - +1.8
     - 0
     - +5.8
     - 4
     - 0
     - 6,640
     - 52,897
   * - first layout
     - f557194
     - tyr_snd
     - routed, GDS
     - -159.2
     - -9,285
     - +6.1
     - 7
     - 0
     - 6,606
     - 59,074

   * - PART1, whole sign-off
     - f557194
     - tyr_part
     - sign-off, FAIL (8 checks)
     - +9.5 (sign-off)
     - -0.13 ns in shift
     - +5.6 (FF)
     - 
     - 0
     - 6,475
     - 47,255 placed
   * - closure, grid and scan fixes
     - 466ebfa
     - tyr_part
     - routed, GDS, views
     - +0.3
     - 0
     - +7.8
     - 
     - 0
     - 6,493
     - 53,309
   * - PART2, checks on the final layout
     - 466ebfa
     - tyr_part
     - sign-off groups, all run passed
     - +10.1 (sign-off)
     - 0
     - +7.6 (FF)
     - 
     - 0
     - 6,493
     - 47,667 placed
   * - closure, registered descriptor, key step, port bands
     - 9166ff4
     - tyr_snd
     - routed, GDS
     - 0.0
     - 0
     - +10.1
     - 3
     - 0
     - 
     - 57,339
   * - TOP1, whole sign-off
     - 9166ff4
     - tyr_snd
     - sign-off, FAIL (slack, ir, exceptions, crossings, structure; DRC not finished)
     - -200 (capture, sign-off)
     - 
     - -34 (shift)
     - 
     - 0
     - 
     - 
   * - constraint and flow fixes, final partition views, new grid
     - dff11be
     - tyr_snd
     - routed, GDS
     - -1.9
     - -3.9
     - +10.2
     - 
     - 0
     - 
     - 59,002
   * - TOP2, timing checks on that layout
     - dff11be
     - tyr_snd
     - sign-off groups: slack -1.4 ps, 2 slews over, reset crossing
     - -1.4 (sign-off)
     - -2.5
     - met
     - 
     - 0
     - 
     - 

   * - TOP3, power, IR and grid on that layout
     - dff11be
     - tyr_snd
     - sign-off groups: IR 1.03% VDD, 1.22% VSS, power 299.6 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - growth 1.165, margins (PART3 layout)
     - 44ec6ee
     - tyr_part
     - routed, GDS, views
     - +7.7
     - 0
     - +10.1
     - 74 (adjusted)
     - 0
     - 6,701
     - 53,996
   * - PART3, whole sign-off
     - 44ec6ee
     - tyr_part
     - sign-off, PASS
     - +9.2 (sign-off)
     - 0
     - +6.3
     -
     - 0
     - 6,537
     - 
   * - trials of hold margins and tree spacing
     - 44ec6ee and later, not committed
     - tyr_snd
     - routed, GDS
     - -11.8 to -47.8
     -
     -
     -
     - 0
     -
     -
   * - partitions' clock pins 40 ps early, ECO stage
     - 37883da
     - tyr_snd
     - routed, ECO, GDS
     - 0.0
     - 0
     - +7.3
     - 2
     - 0
     - 6,469
     - 56,838
   * - TOP4, whole sign-off
     - 37883da
     - tyr_snd
     - sign-off, FAIL on drc alone (82 markers of M4.S.2)
     - 0.0 at a lockup latch, +1.6 on flops (sign-off)
     - 0
     - +7.8 (FF)
     -
     - 0 (router); 82 (deck)
     -
     -

   * - scan share, grid vias, ECO stage (PART4 layout)
     - 53f55aa
     - tyr_part
     - routed, ECO, GDS, views
     - +4.3
     - 0
     - +10.1
     - 105 (adjusted)
     - 0
     - 6,563
     - 54,122
   * - PART4, whole sign-off
     - 53f55aa
     - tyr_part
     - sign-off, PASS
     - +2.6 (sign-off)
     - 0
     - +9.7
     -
     - 0
     - 6,563
     - 48,475 placed (sign-off)
   * - port nets kept, long nets double-spaced (TOP5 layout)
     - bb322db
     - tyr_snd
     - routed, ECO, GDS
     - +6.3 on flops, 0.0 at a lockup latch
     - 0
     - +5.1
     -
     - 0
     - 6,542
     - 58,250
   * - TOP5, whole sign-off
     - bb322db
     - tyr_snd
     - sign-off, FAIL on a stale pending row alone
     - +0.9 on flops, 0.0 at a lockup latch (sign-off)
     - 0
     - +4.3 (FF)
     -
     - 0 (router); 0 (deck, outside the stock classes)
     - 6,241
     - 47,921 placed (sign-off)
   * - CI from a fresh clone, three lanes
     - 0f5a8e6
     - both
     - 16 of 16 steps passed in 17 min 54 s; both final DEFs equal PART4's and TOP5's
     -
     -
     -
     -
     - 0
     -
     -
   * - CLEAN, make signoff from a fresh clone
     - 0f5a8e6
     - both
     - sign-off PASS at both levels, record compared; every own script passes
     - +2.6; +14.2 on flops (sign-off)
     - 0
     - +9.7; +3.7
     -
     - 0
     - 6,563; 6,255
     - 48,475; 47,949 placed (sign-off)
   * - TOP6, whole sign-off of the final top
     - 9e9c607
     - tyr_snd
     - 25 of 30 checks passed, drc, mutants, levels, goals and record not finished when recorded
     - +6.7 on flops (sign-off)
     - 0
     - +4.2
     -
     - 0 (router)
     -
     - 58,262 (flow)
   * - PART5, sign-off
     - 93e128f
     - tyr_part
     - SIGNOFF PASS, 28 checks
     - +11.9 (sign-off)
     - 0
     - +9.5
     -
     - 0 (router)
     - 6,471
     - 52,670 (flow)
   * - TOP7, quick sign-off
     - b687979
     - tyr_snd
     - slack and electrical only; setup failed on the IFFT ready inputs
     - -27.1 (sign-off)
     - -200.9
     - +9.9
     -
     - 0 (router)
     -
     - 58,307 (flow)
   * - TOP8, sign-off
     - fc44c3a
     - tyr_snd
     - 29 checks passed, stopped before drc
     - +9.9 on flops (sign-off)
     - 0
     - +7.5
     -
     - 0 (router)
     -
     -
   * - TOP10, sign-off
     - 58cbe84
     - tyr_snd
     - slack failed on desc_data[18], stopped
     - -7.0 (sign-off)
     - -7.0
     -
     -
     - 0 (router)
     -
     -
   * - TOP11, whole sign-off with the record
     - 56f2e41
     - tyr_snd
     - SIGNOFF PASS, 29 checks, DRC and LVS clean
     - +23.6 on flops, 0.0 at a lockup latch (sign-off)
     - 0
     - +6.4
     -
     - 0 (router)
     - 6,165
     - 56,803 (flow)
   * - CI from a fresh clone, three lanes
     - 289726b
     - both
     - 17 of 17 steps passed in 13 min 46 s; both final DEFs equal CLEAN12's
     -
     -
     -
     -
     - 0
     -
     -
   * - CLEAN12, make signoff from a fresh clone, 12 sign-off cores
     - 67dc934
     - both
     - SIGNOFF PASS at both levels, record compared; every own script passes; exit 0 after 5,680 s
     - +11.9; +23.6 on flops (sign-off)
     - 0
     - +9.5; +6.4
     -
     - 0
     - 6,471; 6,165
     - 52,670; 56,803 (flow)
   * - TOP12, whole sign-off with the record
     - 17efb9a
     - tyr_snd
     - 28 checks passed; levels failed on this build's partition GDS, rebuilt after the copied partition run had judged a byte-different copy; figures recorded
     - +16.7 on flops, 0.0 at a lockup latch (sign-off)
     - 0
     - +7.5
     -
     - 0 (router)
     - 6,171
     - 57,054 (flow)
   * - CI from a fresh clone of the release, three lanes
     - 5d01dd0
     - both
     - 17 of 17 steps passed in 12 min 50 s; both final DEFs equal TOP12's and PART5's
     -
     -
     -
     -
     - 0
     -
     -
   * - CLEAN13, make signoff from a fresh clone of release 1.1, 12 sign-off cores
     - 5d01dd0
     - both
     - SIGNOFF PASS at both levels, record compared; every own script passes; exit 0 after 3,965 s; final DEFs equal PART5's and TOP12's
     - +11.9; +16.7 on flops (sign-off)
     - 0
     - +9.5; +7.5
     -
     - 0
     - 6,471; 6,171
     - 52,670; 57,054 (flow)
   * - hand-off of the release's layouts (make handoff check-handoff)
     - c9bb5f0
     - both
     - check-handoff PASS with 0 faults, abstract fit PASS with the stand-in in the notch; map excerpts from PART5 and TOP12
     -
     -
     -
     -
     -
     -
     -
   * - PART6, first partition with spare cells
     - (uncommitted step)
     - tyr_part
     - routed, views; IFFT clock to output up to 118 ps longer (runs/spares.rst)
     - +13.5
     - 0
     - +10.1
     -
     - 0 (router)
     - 6,815
     - 54,987 (flow)
   * - TOP13, first top with spares, on PART6's views
     - (uncommitted step)
     - tyr_snd
     - ECO stage stopped on an unfound gate; after the fix -6.2 on ifft4_data[68]
     - -6.2
     - -6.2
     - +10.2
     -
     - 0 (router)
     - 6,553
     - 57,210 (flow)
   * - PART8, sign-off
     - 04073e6
     - tyr_part
     - 27 checks passed; ir failed, 0.477% VDD at a clock buffer at a row's end (runs/spares.rst)
     - +13.5 (flow)
     - 0
     - +10.0 (flow)
     -
     - 0 (router)
     - 6,622
     -
   * - PART9, whole sign-off with the record
     - e3694b6
     - tyr_part
     - SIGNOFF PASS, 28 checks; IR 0.26% VDD, 0.25% VSS
     - +17.1 (sign-off)
     - 0
     - +9.7
     -
     - 0 (router)
     - 6,643
     - 54,839 (flow)
   * - TOP15, chain heads moved, on PART9's views
     - 935f922
     - tyr_snd
     - routed; spare check failed, two repair buffers 41.7 and 40.2 um from a group
     - 0.0 at a lockup latch (flow)
     - 0
     -
     -
     - 0 (router)
     -
     -
   * - TOP16, whole sign-off with the record
     - 9bb1ecf
     - tyr_snd
     - SIGNOFF PASS, 29 checks, DRC and LVS clean; shift port skew 5.3 / 9.6 ps
     - 0.0 at a lockup latch (sign-off)
     - 0
     - +7.7
     -
     - 0 (router)
     - 6,402
     - 57,589 (flow)
   * - CLEAN14, make signoff from a fresh clone, 12 sign-off cores
     - 86608a7
     - both
     - SIGNOFF PASS at both levels, record compared; own flat timing failed on 48 partition scan output nets without parasitics; exit 2 after 4,282 s
     - +17.1; 0.0 at a lockup latch (sign-off)
     - 0
     - +9.7; +7.7
     -
     - 0
     - 6,643; 6,402
     - 54,839; 57,589 (flow)
   * - CLEAN15, make signoff from a fresh clone of release 1.2, 12 sign-off cores
     - b438b76
     - both
     - SIGNOFF PASS at both levels, record compared; every own script passes; exit 0 after 4,812 s; final DEFs equal PART9's and TOP16's but for the renamed scan output nets
     - +17.1; +19.5 on flops (sign-off)
     - 0
     - +9.7; +7.7
     -
     - 0
     - 6,643; 6,402
     - 54,839; 57,589 (flow)
   * - ECO rehearsal, revision 3 on the release's top (scratch)
     - 037dd60
     - tyr_snd
     - logic, timing and decks: 16 checks passed; frozen 0 cells added or moved, 1 net rerouted (eco_revision_3.rst)
     - 0.0 at a lockup latch (sign-off)
     - 0
     - +7.7
     -
     - 0
     -
     -
   * - ECO of release 1.3, comparison on the held descriptor (eco_ltf_rule.rst)
     - 9585315
     - tyr_snd
     - routed ECO, 23 spares, 54 nets rerouted
     - -266.4
     - -107,297
     - +7.4
     -
     - 0
     - 6,704
     - 57,589 (flow)
   * - ECO of release 1.3, comparison registered from the descriptor input
     - 1984a99
     - tyr_snd
     - routed ECO, 24 spares, 55 nets rerouted
     - -38.2
     - -38.2
     - -43.5 (-67.7 at SS)
     -
     - 0
     - 6,704
     - 57,589 (flow)
   * - the same with taps after the hold buffers (taken back)
     - 39ae4d5
     - tyr_snd
     - routed ECO, 24 spares
     - -185.1
     - -1,011
     - +7.4
     -
     - 0
     - 6,704
     - 57,589 (flow)
   * - CLEAN16, make signoff from a fresh clone of release 1.3, 12 sign-off cores
     - e7f6bbe
     - both
     - partition SIGNOFF PASS, record compared; top's ECO SIGNOFF FAIL (slack, electrical, record; 28 passed, frozen 0 cells changed, 57 nets rerouted); check-base equal DEFs; own flat timing and top equivalence failed; exit 2 after 5,047 s (make_signoff_e7f6bbe.txt)
     - +17.1; -20.4 (sign-off)
     - 0; -20.4
     - +9.7; -67.5 (SS), -43.1 (FF)
     -
     - 0
     - 6,643; 6,402
     - 54,839; 57,589 (flow)
   * - ECO stage with port spares, timing at SS, TT and FF and repair from free spares (runs 18 to 28)
     - b0ebe32 to 2e4a7c4
     - tyr_snd
     - routed ECO; the last 46 spares, 76 nets rerouted
     - +0.9 (ERROR[2]'s read, SS)
     - 0
     - +0.6 (FF), +15.8 (SS)
     -
     - 0
     - 6,402
     - 57,589 (flow)
   * - CLEAN17 and CLEAN18, make signoff from fresh clones of 625caf1 and 2e4a7c4
     - 625caf1, 2e4a7c4
     - both
     - stopped: a later ECO stage replaced 625caf1's layout, and the slack row in signoff/pending, which 2e4a7c4's layout no longer needs, would have failed its top
     -
     -
     -
     -
     -
     -
     -
   * - TOP17, signoff run signoff/tyr_snd_eco.toml --record -j 12 on the working build
     - 2e4a7c4's layout, c0b1c7b's pending list
     - tyr_snd (ECO)
     - 29 checks pass (frozen, slack, electrical, equiv, lvs, drc, ir, mutants and the rest); levels fails, no partition run in that build folder; 16 figures recorded
     - 0 (latch); flops met (sign-off)
     - 0
     - +4.5 (FF), +12.0 (TT), +22.4 (SS) (sign-off)
     -
     - 0
     - 6,402.4
     - 39,452 (synthesis)
   * - CLEAN19, make signoff from a fresh clone of release 1.3, 12 sign-off cores
     - ab47fd9
     - both
     - SIGNOFF PASS at both levels, record compared (partition 29 checks, top's ECO 31, frozen included); check-base equal DEFs; every own script passes; exit 0 after 4,442 s (make_signoff_ab47fd9.txt)
     - +17.1; 0 (latch), flops met (sign-off)
     - 0; 0
     - +9.7; +4.5 (FF) (sign-off)
     -
     - 0
     - 6,643; 6,402
     - 54,839; 57,589 (flow)
   * - BASE14, release 1.3's RTL built from rtl/ with leaves of 20 um
     - 8d8457b
     - both
     - finish; sign-off power 69.57 and 301.41 mW, cells 24.40 and 22.77 mW (TT, workload)
     - +13.6; 0 (latch)
     - 0; 0
     - +10.2; +10.3
     -
     - 0
     - 6,796
     - 54,086; 57,698 (flow)
   * - GATE1, the partition's bank gates (ICGx1), first layout
     - ccfdbdd's RTL
     - tyr_part
     - finish; sign-off power 60.33 mW, cells 15.16 mW
     - +6.9
     - 0
     - +5.8
     -
     - 0
     -
     - 52,357 (flow)
   * - GATE2, leaves of 20 um over the gated banks
     - ccfdbdd's RTL
     - tyr_part
     - finish; register skew 49.5 (SS), 41.1 (FF), own extraction
     - +10.8
     - 0
     - +10.1
     -
     - 0
     -
     - 51,906 (flow)
   * - PART10, gates as ICGx5, copied for each 20 um cluster; whole sign-off with the record
     - f6c61cc
     - tyr_part
     - SIGNOFF PASS (28 checks); power 63.80 mW, cells 18.63 mW, clock 7.95 mW; register skew 29.6 (SS), 22.7 (FF)
     - +12.6 (sign-off)
     - 0
     - +9.6 (sign-off)
     -
     - 0
     - 6,494
     -
   * - TOP18, the gated top on PART10's views, gate copies but for the descriptor port's
     - f6c61cc
     - tyr_snd
     - finish; top skew 29.9 (SS), 22.8 (FF), port registers 7.9 and 8.3; worst pair 38.0 and 39.4
     - 0 (latch)
     - 0
     - +9.1
     -
     - 0
     -
     - 55,479 (flow)
   * - GATE3, copies for 60 um clusters
     - f6c61cc's flow
     - tyr_part
     - finish; sign-off power 59.84 mW, cells 14.67 mW; register skew 49.5 (SS), 36.0 (FF)
     - +6.0
     - 0
     - +10.0
     -
     - 0
     -
     -
   * - PART11, no copies: the tree over the RTL's gates
     - f017744
     - tyr_part
     - finish; sign-off power 59.98 mW, cells 14.81 mW; register skew 39.8 (SS), 34.4 (FF)
     - +11.5
     - 0
     - +9.9
     -
     - 0
     -
     -
   * - TOP19, the gated top on PART11's views
     - f017744
     - tyr_snd
     - finish; top skew 23.8 (SS), 16.2 (FF), port registers 5.7 and 5.0; partitions less top -0.5 and +0.8; worst pair 44.8 and 45.3
     - 0 (latch)
     - 0
     - +8.7
     -
     - 0
     -
     -

   * - PART11, whole sign-off with the record
     - f017744
     - tyr_part
     - SIGNOFF PASS (28 checks); power 59.98 mW; check-spares later failed on it: 40 output buffers up to 32.2 um from a group
     - +21.9 (sign-off)
     - 0
     - +6.8 (sign-off)
     -
     - 0
     - 6,448
     - 35,985 (synthesis)
   * - TOP19, whole sign-off with the record
     - 31e219e
     - tyr_snd
     - SIGNOFF FAIL on ir alone: the bump feed points of the larger top lay off the smaller top's straps; 28 checks pass; mutants 28 of 30, 18 of 20 control
     - 0 (latch)
     - 0
     - +9.8 (sign-off)
     -
     - 0
     - 6,247
     - 34,831 (synthesis)
   * - SPARE4 to SPARE6, the partition's spare reach 20, 24 with a 4 um band, and 22 with a 4 um band
     - 31e219e
     - tyr_part
     - check-spares: 56 groups, 2.17% of cell area (fails); farthest 31.2 um (fails); 50 groups, 1.94%, farthest 29.1 um (passes)
     - +8.6; +12.5; +10.1
     - 0
     - +10.1; +4.7; +10.1
     -
     - 0
     -
     -
   * - PART12, spare reach 22 um and band 4 um; whole sign-off with the record
     - ae2d437
     - tyr_part
     - SIGNOFF FAIL on electrical alone: repair took rst_n's input buffer into logic; power 59.02 mW
     - +14.9 (sign-off)
     - 0
     - +7.6 (sign-off)
     -
     - 0
     - 6,390
     - 35,985 (synthesis)
   * - TOP20 and TOP21, the top on PART12's views, trunk aimed at 331.6 and 325.6 ps
     - ae2d437, 658b7be
     - tyr_snd
     - finish; partitions less top -10.6 and -1.6 ps (SS), -2.6 and +4.7 ps (FF); top skew 18.6 and 19.4 ps (SS)
     - 0 (latch)
     - 0
     - +9.9; +6.6
     -
     - 0
     -
     -
   * - PART13, port nets kept to their buffers
     - 79e986b
     - tyr_part
     - finish; check-spares passes, 50 groups, 1.95%, farthest 29.2 um
     - +15.5
     - 0
     - +10.0
     -
     - 0
     -
     -
   * - PART13, whole sign-off with the record
     - 79e986b
     - tyr_part
     - SIGNOFF PASS (28 checks); power 59.53 mW, cells 14.36 mW; mutants 30 of 30, 20 of 20 control; IR 0.15%
     - +23.4 (sign-off)
     - 0
     - +9.6 (sign-off)
     -
     - 0
     - 6,365
     - 35,985 (synthesis); 45,901 placed
   * - TOP22, the top on PART13's views, trunk aimed at 303.1 ps
     - fb152b0
     - tyr_snd
     - finish; partitions less top -7.3 ps (SS), +4.2 ps (FF); top skew 18.7 and 14.0 ps; port registers 3.3 and 4.4 ps; worst pair 35.0 and 47.7 ps
     - 0 (latch)
     - 0
     - +8.5
     -
     - 0
     -
     -
   * - TOP22, whole sign-off with the record
     - 94e50a2
     - tyr_snd
     - SIGNOFF PASS (29 checks, levels included); power 258.0 mW with each partition at 59.98 mW, cells 12.32 mW; mutants 28 of 30, 18 of 20 control; IR 1.13%; DRC on 681 of 3,402 windows
     - 0 (latch); flops met (sign-off)
     - 0
     - +8.0 (sign-off)
     -
     - 0
     - 6,192
     - 34,962 (synthesis); 46,435 placed
   * - CLEAN20, make signoff from a fresh clone of release 1.4, 12 sign-off cores
     - 7a5ea23
     - both
     - SIGNOFF PASS at both levels, record compared (partition 29 checks, top 30); the top's scan shift simulation fails on chains 51 to 54; exit 2 after 3,760 s (make_signoff_7a5ea23.txt); idle 17.90 mW, 25.7%
     - +23.4; 0 (latch), flops met (sign-off)
     - 0; 0
     - +9.6; +8.0 (sign-off)
     -
     - 0
     - 6,365; 6,192
     - 51,543; 56,764 (flow)
   * - CI20, make ci from a fresh clone of 7a5ea23
     - 7a5ea23
     - both
     - 16 of 17 steps in 17 min 47 s; the top's equivalence proof INCONCLUSIVE
     -
     -
     -
     -
     -
     -
     -
   * - TOP23, scan_en connected to the top's BIST engine and three memory collars
     - d5b1c8d
     - tyr_snd
     - finish; the top's scan shift passes all 64 chains, equivalence proof EQUIVALENT in 9 s; top skew 23.3 (SS), 18.2 (FF), port registers 2.3 and 3.9 ps
     - 0 (latch)
     - 0
     - +10.2
     -
     - 0
     -
     - 57,445 (flow)
   * - TOP23, whole sign-off with the record
     - d5b1c8d
     - tyr_snd
     - SIGNOFF FAIL, 28 passed; levels failed, because the partition's run was older than the RTL change; power 255.33 mW, cells 11.41 mW; mutants 28 of 30, 18 of 20 control
     - 0 (latch); flops met (sign-off)
     - 0
     - +7.4 (sign-off)
     -
     - 0
     - 6,171
     -
   * - PART14, clock nets over 60 um below the gates on the tree's rule and the tree's Vt balanced on the flow's extraction; whole sign-off with the record
     - 4c89f10's route and balance, the flow's extraction
     - tyr_part
     - SIGNOFF PASS (28 checks); power 59.66 mW, cells 14.49 mW; register skew 18.3 (SS) and 17.2 (FF) on the flow's extraction, 21.4 and 17.7 on sign-off's
     - +22.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     -
     - 0
     -
     - 52,096 (flow)
   * - TOP24, the top on PART14's views
     - 4c89f10's route, no balance at the top
     - tyr_snd
     - finish; top skew 25.0 (SS), 18.1 (FF), port registers 9.0 and 10.4 ps (fails 10 ps); worst pair 33.1 and 31.1 ps
     - 0 (latch)
     - 0
     - +6.3; +7.1 (sign-off slack)
     -
     - 0
     -
     - 56,539 (flow)
   * - PART15, the balance on an extraction made as sign-off's; whole sign-off with the record
     - 4c89f10
     - tyr_part
     - SIGNOFF PASS (28 checks); power 59.72 mW, cells 14.55 mW; register skew 18.9 (SS) and 19.0 (FF) on sign-off's extraction; SRAM leads 39.6 and 32.9 ps (SS), 23.2 and 21.0 ps (FF)
     - +14.2 (sign-off)
     - 0
     - +8.5 (sign-off)
     -
     - 0
     - 6,404
     - 52,081 (flow)
   * - TOP25, the top's tree balanced too, on PART15's views
     - 4c89f10
     - tyr_snd
     - finish; top skew 21.4 (SS), 15.4 (FF), port registers 4.1 and 6.7 ps; partitions less top -7.9 and +4.3 ps; worst pair 34.4 and 33.8 ps (the flow's extraction at the top)
     - 0 (latch)
     - 0
     - +9.8
     -
     - 0
     -
     - 56,237 (flow)
   * - CLEAN21, make signoff from a fresh clone of release 1.4, 12 sign-off cores
     - 28824a8
     - both
     - SIGNOFF PASS at both levels, record compared (partition 29 checks, top 30); every own script passing, the top's scan shift and equivalence proof included; exit 0 after 4,378 s (make_signoff_28824a8.txt); idle 17.41 mW, 25.2%, each of the four partitions measured
     - +14.2; 0 (latch), flops met (sign-off); flat +12.7 on flops
     - 0; 0
     - +8.5; +9.9 (sign-off); flat +8.5
     -
     - 0
     - 6,404; 6,049
     - 52,081; 56,237 (flow)
   * - CI22, make ci from a fresh clone of 3ea4e11
     - 3ea4e11
     - both
     - 17 of 17 steps in 13 min 8 s
     -
     -
     -
     -
     -
     -
     -
   * - IR1, the power and IR checks alone on release 1.4's top layout, the NDP's span and one 50 um bump array shared by both nets
     - f93cfd9
     - tyr_snd
     - FAIL: VDD drops 2.104% against 2.0% (VSS 1.78%) at 346.38 mW, each partition at 78.87 mW; a VDD pad covered two M9 straps of its net, a VSS pad three
     -
     -
     -
     -
     -
     -
     -
   * - PART16, the NDP's power window on PART15's layout; whole sign-off with the record
     - d49af1b
     - tyr_part
     - SIGNOFF PASS (28 checks); power 78.87 mW on the NDP, cells 32.06 mW; IR 0.278% (VDD), 0.240% (VSS); mutants 30 of 30 and 20 of 20
     - +14.2 (sign-off)
     - 0
     - +8.5 (sign-off)
     -
     - 0
     - 6,404
     - 52,081 (flow)
   * - TOP27 first build, release 1.5's RTL and the grid with M8 and M9 pairs every 5 um
     - cef76d8
     - tyr_snd
     - finish; setup -112.6 ps at SS from u_fanout.arm_b_rst_n to P2's rst_n: the register moved into the corner left its inverter beside P3
     - -112.6
     - -112.6
     - +6.6
     -
     - 0
     -
     -
   * - TOP27, an inverter or buffer on a corner-kept register's output moves with it; whole sign-off with the record
     - cac1cfa
     - tyr_snd
     - SIGNOFF PASS (29 checks); power 346.93 mW; IR 1.56% (VDD), 1.58% (VSS), DRC clean on the drawn windows; clock report on sign-off's extraction: partitions less top -0.9 (SS) and +10.2 ps (FF) against 10, worst pair 22.5 and 37.8 ps, shift port registers 5.5 and 8.2 ps
     - 0 (latch); flops met (sign-off)
     - 0
     - +6.7 (sign-off)
     -
     - 0
     - 6,040
     -
   * - WHOLE1, make power-whole-run on PART16's and TOP27's layouts
     - de6b649
     - both
     - cells over the whole run 4 x 14.55 + 11.25 = 69.43 mW; partition 59.72 mW, top 255.93 mW
     -
     -
     -
     -
     -
     -
     -
   * - TOP28, the trunk aimed 13 ps before the top's registers at SS instead of 8; whole sign-off with the record
     - 1c53c57
     - tyr_snd
     - SIGNOFF PASS (29 checks); power 347.35 mW, own cells 24.67 mW; IR 1.56% (VDD), 1.58% (VSS); clock report on sign-off's extraction: top skew 15.0 and 15.0 ps, partitions less top -4.0 and +8.0 ps, worst pair 27.3 and 35.4 ps, port registers 4.5 and 8.1 ps (func), 5.9 and 8.1 ps (shift)
     - 0 (latch); flops met (sign-off)
     - 0
     - +7.0 (sign-off)
     -
     - 0
     - 6,113
     - 55,835 (flow)
   * - WHOLE2, make power-whole-run on PART16's and TOP28's layouts
     - 1c53c57
     - both
     - cells over the whole run 4 x 14.55 + 11.41 = 69.59 mW, 41.4% below release 1.3; partition 59.72 mW, top 256.09 mW
     -
     -
     -
     -
     -
     -
     -
   * - IDLE4, make power-idle on PART16's and TOP28's layouts with their sign-off runs
     - e5e9a63
     - both
     - PASS: idle cells 17.64 mW (3.54 in each partition, 3.49 at the top), 11.5% of the NDP's 152.89 mW and 25.3% of the whole run's 69.59 mW
     -
     -
     -
     -
     -
     -
     -
   * - CLEAN22, make signoff from a fresh clone of release 1.5, 12 sign-off cores
     - e5e9a63
     - both
     - SIGNOFF PASS at both levels, record compared (partition 29 checks, top 30); every own script passing, the lane-count checks included; exit 0 after 6,030 s (make_signoff_e5e9a63.txt); idle 17.64 mW, 11.5% of the NDP's and 25.3% of the whole run's; layouts equal PART16 and TOP28
     - +14.2; 0 (latch), flops met (sign-off); flat +25.1 on flops
     - 0; 0
     - +8.5; +7.0 (sign-off); flat +7.0
     -
     - 0
     - 6,404; 6,113
     - 52,081; 55,835 (flow)
   * - CI21, make ci from a fresh clone of 172751a
     - 172751a
     - both
     - 17 of 17 steps in 17 min 5 s, the top's equivalence proof included (11 s)
     -
     -
     -
     -
     -
     -
     -
   * - CI23, make ci from a fresh clone of f25af97
     - f25af97
     - both
     - 17 of 18 steps: the top's route check failed on 920 router markers, M8 and M9 VDD-VSS spacing of 0.7 um against the LEF's 1.0 um for wires 1 um wide or more (TOP28's 1.8 um straps a pair every 5 um)
     -
     -
     -
     -
     - 920
     -
     -
   * - TOP29, M8 and M9 straps 1.48 um wide; whole sign-off with the record
     - cbdb77b
     - tyr_snd
     - SIGNOFF PASS (29 checks); power 346.63 mW, own cells 23.95 mW; IR 1.86% (VDD), 1.92% (VSS), 2.20% across the levels; mutants 28 of 30, 18 of 20 control; clock report on sign-off's extraction: top skew 15.4 and 12.7 ps, partitions less top -5.0 and +7.9 ps, worst pair 25.9 and 33.4 ps, port registers 8.6 and 8.2 ps (func), 10.9 and 9.6 ps (shift); route check 0 markers
     - 0 (latch); flops met (sign-off); flat +16.2
     - 0
     - +6.9 (sign-off); flat +7.0
     -
     - 0
     - 6,027
     - 55,580 (flow)
   * - WHOLE3, make power-whole-run on TOP29's layout, with WHOLE1's partition
     - cbdb77b
     - tyr_snd
     - cells over the whole run 4 x 14.55 + 11.11 = 69.29 mW, 41.7% below release 1.3; top 255.79 mW
     -
     -
     -
     -
     -
     -
     -
   * - CLEAN23, make signoff from a fresh clone of 309d667 (release 1.5's layouts, PART16 and TOP29), 12 sign-off cores
     - 309d667
     - both
     - SIGNOFF PASS at both levels, record compared (partition 29 checks, top 30); every own script passing, route checks and lane-count checks included; exit 0 after 6,954 s (make_signoff_309d667.txt); idle 17.59 mW, 11.6% of the NDP's 152.17 mW; BIST at most 5,445 cycles through the TAP and 5,233 through APB
     - +14.2; 0 (latch), flops met (sign-off)
     - 0; 0
     - +8.5; +6.9 (sign-off)
     -
     - 0
     - 6,404; 6,027
     - 52,081; 55,580 (flow)
   * - PART17, the bench with the test-mode reset checks, on PART16's layout; whole sign-off with the record
     - 53f1516
     - tyr_part
     - SIGNOFF PASS (28 checks, the record written); every recorded figure equal to PART16's
     - +14.2 (sign-off)
     - 0
     - +8.5 (sign-off)
     -
     - 0
     - 6,404
     - 52,081 (flow)
   * - TOP30 first build, the port-register pass after the tree's balance, on TOP29's routed database
     - a208cb0
     - tyr_snd
     - finish; one clock gate (u_key_expand.g_tail[21]) LVT to SLVT, nothing else changed in the final DEF; clock report on sign-off's extraction (sign-off's parasitics check alone): port registers 9.4 and 9.6 ps in shift (10.9 and 9.6 before), 8.6 and 8.2 ps in func, top skew 15.4 and 12.7 ps, worst pair 25.9 and 33.4 ps; the partition's stage ran again and gave PART16's DEF
     - 0 (flow)
     - 0
     - +7.5 (flow)
     -
     -
     - 6,027
     - 55,580 (flow)
   * - CI24, make ci from a fresh clone of a208cb0, beside CLEAN23
     - a208cb0
     - both
     - 18 of 18 steps in 26 min 3 s; both final DEFs equal PART16's and TOP30's
     -
     -
     -
     -
     -
     -
     -
   * - TOP25, whole sign-off with the record
     - 4c89f10
     - tyr_snd
     - SIGNOFF PASS (29 checks, levels included); power 255.59 mW with each partition at 59.72 mW, cells 10.91 mW; mutants 28 of 30, 18 of 20 control; skew on sign-off's extraction 19.0 (SS) and 16.5 (FF), port registers 3.2 and 7.5 (func), 12.3 and 11.4 (shift); worst pair 30.3 and 35.9
     - 0 (latch); flops met (sign-off)
     - 0
     - +9.9 (sign-off)
     -
     - 0
     - 6,049
     - 34,897 (synthesis); 56,237 placed
   * - TOP26, the top's balance with a window of its own for the port registers and chain heads (8 ps SS, 7 ps FF early)
     - 4c89f10 with the port window, not kept
     - tyr_snd
     - finish; 78 port registers, spread 14.6 ps by the balance's measure after it against 19.3 before, but the top's registers 21.3 ps against 20.1 without the window; hold +6.0
     - 0 (latch)
     - 0
     - +6.0
     -
     - 0
     -
     - 56,113 (flow)
   * - SPARE1 to SPARE3, spare groups with delay cells and BUFx4f and groups by the descriptor registers and the read multiplexer, on release 1.3's RTL
     - 8d8457b and 4bbdda5's spare scripts
     - both
     - finish, check-spares; SPARE1's top 2.13% of cell area in spares (fails), SPARE3 1.63% and 1.90%, farthest logic cell 26.5 and 34.9 um, descriptor registers within 17.9 um, read multiplexer within 9.6 um
     - +17.2 (SPARE3 partition); 0 (latch)
     - 0
     - +10.0; +10.0
     -
     - 0
     -
     -
   * - IDLE1, make power-idle on CLEAN19's build
     - 2c6b604
     - both
     - FAIL: idle cells 84.03 mW, 70.8% of the workload's 118.76 mW
     -
     -
     -
     -
     -
     -
     -
   * - IDLE2, make power-idle with a window over APB accesses
     - 2c6b604
     - both
     - FAIL, as meant: APB access in cycle 131,700
     -
     -
     -
     -
     -
     -
     -
   * - IDLE3, make power-idle on PART11 and TOP19 with their power checks' runs
     - f017744
     - both
     - PASS: idle cells 15.15 mW, 21.2% of the workload's 71.32 mW
     -
     -
     -
     -
     -
     -
     -

Records: closure.rst, trial_synthesis.rst, partition_first_layout.rst,
top_first_layout.rst, partition_signoff.rst, top_signoff.rst,
signoff_closure.rst, slew_diagnosis.rst, latch_path.txt, clock_trunk.rst,
make_signoff_0f5a8e6.txt, make_signoff_67dc934.txt,
make_signoff_5d01dd0.txt, spares.rst, review_draws.rst,
eco_revision_3.rst, make_signoff_b438b76.txt, eco_ltf_rule.rst,
make_signoff_e7f6bbe.txt, make_signoff_ab47fd9.txt, power_breakdown.rst,
make_signoff_7a5ea23.txt, make_signoff_28824a8.txt, release_1_5.rst.
