# Tyrannulet-SND

Tyrannulet-SND is the NDP sounding transmit engine of an eight-chain Wi-Fi 7 access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz (709 ps). The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Placement of tyr_snd](runs/tyr_snd_placement.png)

## Release

Release 1.4 is a new base at both levels whose job is power: the same function, on the same locked testbench and workload, for less power, with the specification's targets held. `rtl/` holds release 1.3's function, the rule on the LTF count synthesized like the rest of the logic, and both levels are built from it; the ECO stage stays in the flow for the next metal change (`make eco ECO=name`, with eco/NAME.patch applied to a copy of `rtl/`). Most registers of both levels sit behind clock gates on their banks, through the clock-gate wrapper with `scan_en` as test enable and enables formed from registers: 187 gates in each partition and 126 at the top (plan, Clock gating). The lanes stop without valid data, the coefficient store swaps the roles of two banks instead of copying one into the other, the top holds the 140-bit broadcast's last word while it is invalid, and the AES round-key select holds between blocks. Spare groups now carry delay cells and a BUFx4f, and at the top groups stand beside the descriptor input registers and the APB read multiplexer's last stage.

On the workload the cells' power (`power_mw` less `macro_power_mw`, TT) fell from 118.76 mW to 69.74 mW, 4 x 14.36 mW in the partitions and 12.32 mW in the top's own logic, 41.3% below release 1.3 (PART13 and TOP22). Between NDPs, with `clk` running and APB quiet, the cells draw 17.90 mW, 25.7% of the workload's (`make power-idle`, CLEAN20). runs/power_breakdown.rst gives release 1.3's power by unit, the levers it pointed to and the cells' power after each lever. `make check-partition-power` holds the partition's power in the top's configuration to the partition's own sign-off of the same build.

Release 1.4 is commit 7a5ea23, and it is not signed off. Its layouts PART13 and TOP22 passed sign-off at both levels in whole runs that renewed the record (runs/signoff.csv). CLEAN20, `make signoff SIGNOFF_CORES=12` from a fresh clone of 7a5ea23 with an empty build folder, gave SIGNOFF PASS at both levels with the record compared (29 and 30 checks) and the partition's power check against the top's configuration passing, but the project's scan shift simulation of the top's final netlist fails: 4 of its 16 chains (51 to 54, which run through the key schedule's registers) deliver no pattern at their scan outputs, so the top's scan timing check and equivalence proof did not run in that make, and it ended with exit 2 after 3,760 s (runs/make_signoff_7a5ea23.txt). Every other own script passed. CI from a fresh clone of 7a5ea23 passed 16 of 17 steps in 17 min 47 s; the top's equivalence proof ended INCONCLUSIVE, which counts as a failure, and so did a run with the reset named. The sign-off command's own equivalence check passes both levels.

| release | commit | run | verdict |
|---|---|---|---|
| 1.4 | 7a5ea23 | CLEAN20, `make signoff SIGNOFF_CORES=12` from a fresh clone, exit 2 after 3,760 s (runs/make_signoff_7a5ea23.txt) | SIGNOFF PASS at both levels with the record compared; the top's scan shift simulation fails on 4 chains and its equivalence proof is inconclusive, so not signed off |
| 1.3 | ab47fd9 | CLEAN19, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,442 s (runs/make_signoff_ab47fd9.txt) | SIGNOFF PASS at both levels with the record compared, the top from its ECO configuration with frozen applicable; every own script passing; the ECO stage's 5 ps margins open |
| 1.3 (first layout) | e7f6bbe | CLEAN16, 5,047 s (runs/make_signoff_e7f6bbe.txt) | partition SIGNOFF PASS; top's ECO SIGNOFF FAIL (slack, electrical, record); replaced by ab47fd9 |
| 1.2 | b438b76 | CLEAN15, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,812 s (runs/make_signoff_b438b76.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.1 | 5d01dd0 | CLEAN13, `make signoff SIGNOFF_CORES=12` from a fresh clone, 3,965 s (runs/make_signoff_5d01dd0.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.0 | 0f5a8e6 | CLEAN, `make signoff` from a fresh clone, 7,807 s (runs/make_signoff_0f5a8e6.txt) | SIGNOFF PASS at both levels, every own script passing |

| power, TT, workload and idle | release 1.3 (CLEAN19) | release 1.4 (PART13, TOP22) |
|---|---|---|
| partition, total (cells) | 69.04 mW (23.87) | 59.53 mW (14.36) |
| top, own cells | 23.27 mW | 12.32 mW |
| cells, 4 x partition + top | 118.76 mW | 69.74 mW (-41.3%) |
| idle cells, 4 x partition + top | 84.03 mW, 70.8% of the workload's | 17.90 mW, 25.7% of the workload's (CLEAN20) |
| top, total with four partitions | 301.9 mW | 256.2 mW (CLEAN20) |

Release 1.3 added in metal alone the rule that a descriptor with fewer LTF symbols than streams is discarded and sets ERROR[2] (interface specification, Faulty descriptors), with an ECO on release 1.2's base layers (runs/eco_ltf_rule.rst). Release 1.2 carried spare cells in both levels' base layers (49 groups in each partition and 52 at the top, held within 30 um and 40 um of every logic cell by `make check-spares`), the revision field driven by tie-cell pairs, and the ECO stage, rehearsed then with the revision alone (runs/eco_revision_3.rst). Releases are named by commit; the repository keeps the branch alone. Releases 1.0 to 1.3 stay buildable from their commits; 1.0 and 1.1 read 1 as the ID's low byte, 1.2 reads 2, and 1.3 and 1.4 read 3. Commit 67dc934 was also signed off clean (CLEAN12, runs/make_signoff_67dc934.txt); 1.1 replaced it because one register broke the plan's skew target at FF.

The integration notes under doc/ describe the block for the chip team, the spare cells and how a metal fix uses them, and `make handoff` writes the views with the spare map.

## Targets and results

Figures are from the sign-off command unless the source names one of the project's own checks. They come from PART13 and TOP22, the whole `signoff run --record` of release 1.4's layouts, which runs/signoff.csv records, and the clock figures from the project's clock report on the same layouts; CLEAN20, the clean `make signoff` of 7a5ea23, rebuilt both layouts from a fresh clone and matched the record; the clock, idle and own-check figures are CLEAN20's rebuilt both layouts from a fresh clone and matched them. runs/runs.rst lists every run, runs/power_breakdown.rst the power by unit and the levers, runs/spares.rst the runs that built the spare cells, and runs/signoff.csv the figures that the command recorded.

| target | limit | tyr_part | tyr_snd | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 at 709 ps | +23.4 ps | met on every flop in every mode; 0.0 at the borrowing lockup latch scan_lockup_63_3, whose next stage keeps over 500 ps | sign-off slack |
| hold at FF, TT and SS, every mode | slack >= 0 | +9.6 ps | +8.0 ps | sign-off slack |
| flat timing of the hierarchy | slack >= 0 | | setup +21.1 ps on flops (latches 0.0), hold +8.0 ps, every mode (own extraction) | own check-timing |
| port registers across the partitions' pins within 5% of the period of their mean | 35.5 ps | | every port register within 35.5 ps of the mean (CLEAN20) | own check-skew |
| top's registers, skew | 40 ps (SS), 25 ps (FF) | | 18.7 ps (SS), 15.3 ps (FF) | own clock report |
| top's port registers, skew | 10 ps | | 2.5 ps (SS), 4.3 ps (FF), func | own clock report |
| a partition's registers, skew | 20 ps | 40.1 ps (SS), 32.8 ps (FF), open | | own clock report |
| partitions' registers against the top's: mean; worst pair | within 10 ps; 30 ps | | -0.6 ps (SS), +9.4 ps (FF); worst pair 47.0 ps and 50.7 ps, open | own clock report |
| SRAMs' clock lead, mean of each kind | 30 to 50 ps (SS), 15 to 35 ps (FF) | grid 36.4 ps and coefficient 38.2 ps (SS); 22.1 and 23.4 ps (FF) | 37.0 ps (SS), 22.8 ps (FF) | own clock report |
| clock uncertainty, setup and hold | 21 ps, 8 ps | applied | applied | sign-off sdc |
| port budgets: descriptor, IFFT, APB, TAP, scan | 390 ps, 250 ps, 2.25 ns, 8 ns, 4 ns | partition share written | from the mean clock arrival | sign-off sdc |
| cells' power at the workload, TT, 4 x partition + top | 15% below release 1.3's 118.76 mW, at most 100.95 mW | 14.36 mW (release 1.3: 23.87 mW) | 12.32 mW (release 1.3: 23.27 mW); 4 x 14.36 + 12.32 = 69.74 mW, 41.3% below | sign-off power |
| idle cells' power | 30% of the workload's at most | 3.44 mW, 23.9% | 4.15 mW, 33.7%; 4 x 3.44 + 4.15 = 17.90 mW, 25.7% | own power-idle |
| power at the workload, TT, with the macros' fixed power | | 59.53 mW (release 1.3: 69.04 mW) | 256.2 mW with four partitions | sign-off power |
| synthesized cells | 124,000 and 72,000 at most | 35,985 | 34,831 | sign-off size |
| spare groups and cells, farthest logic cell | a group within 30 um (partition) and 40 um (top's corner) of every logic cell | 50 groups, 1,300 cells; farthest logic cell 29.2 um | 43 groups, 1,118 cells; farthest 33.5 um; descriptor registers within 17.2 um (limit 23 um), the read multiplexer's last stage within 7.0 um (limit 15 um) | own check-spares |
| spare area | 2% of the cell area at most | 123.9 um2, 1.95% | 106.6 um2, 1.72% | own check-spares |
| hold buffers | under 7% of cell area | 3.10% | 3.53% | own check-hold |
| SLVT cells | 35% at most | 24.1% | 11.1% | own check-slvt |
| partition utilization, cells over the core less the macros | 62%, within the floorplan check's band (54% to 64%) | 61.7% placed, 66.4% final with gates, tree, spares and hold buffers | | floorplan check, flow report |
| die area | 34,100 um2 and 348,000 um2 at most | 33,063 um2 | 337,838 um2 | sign-off goals |
| channels | 12 um at most | | 11.88 to 11.99 um | own check-channels |
| routing layers | M1-M6; M1-M7, M8 and M9 for power | met | met | sign-off routing |
| static IR drop at the workload's power | 0.4%; 2.0% | 0.15% | 1.12% | sign-off ir |
| IR drop across the levels | 2.4% | | 1.27% | own check-ir |
| DRC deck, LVS | no class beyond a stock block's | clean on the drawn 72 of 360 windows | clean on the drawn 681 of 3,402 windows | sign-off drc, lvs |
| symbol time, secure eight-stream 320 MHz | 5,516 cycles at most | 5,466 | 5,466 | bench figure symbol_cycles |
| memory BIST of all 71 macros | 20,000 cycles at most | 5,129 (BIST_CYCLES) | 5,129 (BIST_CYCLES); 5,445 through the TAP and 5,233 through APB at the ports | bench figure bist_cycles; own bist-sim |
| scan chains | 64; a partition's within 2%; no top chain longer | 12 of 524 flops | 16 of at most 424 flops; the shift simulation fails on chains 51 to 54 | own check-scan, scan shift simulation |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic; release 1.3's scores or better | 30 of 30, 20 of 20 control (release 1.3: 29 and 19) | 28 of 30, 18 of 20 control (release 1.3: 28 and 19), survivors listed under Open items | sign-off mutants |

Placed cells, the flow's count with tap cells, spares and repair: 51,543 in each partition and 56,764 in the top's own logic, 4 x 51,543 + 56,764 = 262,936 in all, 7.4% under the plan's estimate of 284,000 at the largest LANES of six, which release 1.4's clock gates undercut by taking out the hold multiplexers of some 18,000 registers. Of these, 1,300 in each partition and 1,118 at the top are spare cells.

## Open items

signoff/pending lists what stays open. What remains open against the plan's own targets, the reviews and this release's work:

- The top's scan shift simulation (`make LEVEL=tyr_snd scan-sim`) fails on chains 51 to 54 of the final netlist: no pattern arrives at their scan outputs, while the other 60 chains and both traces of the chains (check-scan, sign-off's structure) pass. The four chains run through the key schedule's round-key registers, which release 1.4 put behind 30 clock gates whose test enable is `scan_en`. The cause was not found in this release; until it is, ATPG through those chains is not shown to work, and the release is not signed off (signoff/pending, `tyr_snd_scan_sim`).
- The project's equivalence proof of the top's final netlist ends INCONCLUSIVE with the gated banks, in CI and again with the reset named (budget spent after 1,269 s); a run that also let the registers that the reset leaves open take any value after it was stopped before it ended. An undecided proof counts as a failure (`tyr_snd_equivalence`). The sign-off command's own equivalence check passes the same netlist, and the partition's proof passes.
- The ID register's revision reads 3, not 4. The testbench is locked for this release, so that its power is measured on release 1.3's bench, and it checks the ID's low byte against 3 at the start of every run; the tie cells keep 3 until the bench takes 4 (signoff/pending, `tyr_revision_4`).
- A partition's registers spread 40.1 ps (SS) and 32.8 ps (FF) against the plan's 20 ps, and the worst pair of a partition register and a top register is 35.0 ps (SS) and 47.7 ps (FF) against 30 ps. The bank gates' branches hold up to three levels, whose routed wires come out 20 to 35 ps later than the tree builder's estimate. Copying each gate for every 20 um cluster of its registers brought the partition's skew to 29.6 ps (SS) and 22.7 ps (FF) on PART10, but it put most of the tree above the gates, where it never stops, and raised the partition's cells' power from 14.8 to 18.6 mW; the flow therefore builds none (plan, Clocks; runs/runs.rst, GATE2 to PART11). Leaves of 20 um, stronger gates, a tighter skew bound, non-default rules on every level and smaller clusters were tried and gave 31 to 52 ps at SS.
- The coefficient store's two banks swap roles at a subchannel's end. A fill word returning in the cycle of a swap would go to the new current bank; the protocol leaves 42 or more groups between them, and no proof covers the case (design review, G4).
- The top's mutant check on release 1.4's RTL (TOP22) catches 28 of 30 and 18 of 20 in control, against 28 and 19 for release 1.3 on its own draw. The survivors: a grid reader's `data_valid` stuck at 1 in a queue entry's gate enable, which loads the entry that the write pointer names before its word arrives and cannot be seen at a port; the TAP's acknowledge synchronizer stuck at 1, which shows only with `tck` faster than a third of `clk`; the APB reset synchronizer's `test_mode` stuck at 0, which matters only in test mode, which the functional bench never drives; and the keystream's `!flush` stuck at 1 in its buffer write, whose every register the same flush clears and whose written word is rewritten before it is read. The partition's draw catches 30 of 30 and 20 of 20 (release 1.3: 29 and 19). The testbench is locked, so no test was added, and the design was not changed for a mutant.
- The ECO stage was rehearsed on three changes against release 1.3's base in the spare work: a revision change and a status bit mapped and routed, and a change in the descriptor comparison's cone mapped but missed setup by 200 ps at SS, because its four OAI21 gates came from four groups up to 36 um apart. More AOI21 and OAI21 cells in each group would serve such a change.
- The ECO stage chooses its substitutions by a heuristic search under random patterns, proved by SAT, and repeats exactly at the Python hash seed that it fixes; other seeds were not tried.
- The idle power is measured on a 160-cycle window after the workload's last IFFT word (the simulator slows sharply while it dumps), on `u_part0` alone, whose figure stands for all four partitions.
- DRC runs on the windows that the deck draws: 72 of 360 in the partition and 681 of 3,402 at the top; other draws were not run in this release.
- The clocking review's reading of the requirements' lockup latches at partition scan ports is left as the plan has it (design review, C7). The top's timing views cannot carry the scan multicycle and the held-input bounds, which the chip takes from the hand-off SDC (integration notes).

The RTL was frozen at commit 9166ff4. These changes followed, each with the reason that the plan or the run record gives: the reset synchronizer's test-mode choice (commit 84d94a9), the partition's BIST mode and start registered at its pins (commit 93e128f), the ID register's low byte as the layout revision from tie-cell pairs (commit 86533df), release 1.3's rule on the LTF count with its comparison registered from the descriptor input (commits 7dbb922 and f4b35c7), and release 1.4's clock gates (commits ccfdbdd and a3c9111).

## Building and testing

    make ci                      # what CI runs
    make LEVEL=tyr_part finish   # a level from RTL to GDS; the top builds the partition first
    make signoff                 # every level to GDS, then the sign-off command and the project's own checks
    make check-spares            # spare groups' reach, mix, ties and area on both final layouts
    make handoff check-handoff   # hand-off views of both levels with the chain, BIST and spare maps, and their check
    make eco ECO=name            # a metal-only change, eco/name.patch, on the top's routed base
    make power-breakdown         # the cells' power by unit from both levels' sign-off runs
    make power-idle              # the idle power of both final layouts, and its limit of 30%
    make check-partition-power   # the top's configuration against the partition's own sign-off power
    make pictures                # placement pictures of both levels and the partition's congestion map
    make clock-report-modes      # clock insertion and skew of both final layouts in every mode
    make boundary-paths          # worst paths across the partitions' edges and the scan ports, by kind

The flow keeps each stage's database under build/LEVEL/ and redoes a stage only when the content of one of its inputs changes. build/ begins empty in a checkout; it may be made a link to a cache folder by hand. `make LEVEL=... views` writes the partition's abstract and one Liberty view per corner. The integration notes under doc/ describe the block for the chip team.

## Tools

The sign-off command `signoff` must be installed; it is the project's sign-off, configured in signoff/ for each level. The synthesis, layout, simulation and equivalence tools, their versions and the steps that each one runs are listed in the README under tools/. The Python model runs on Python 3 alone.
