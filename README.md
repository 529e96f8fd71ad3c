# Tyrannulet-SND

Tyrannulet-SND is the NDP sounding transmit engine of an eight-chain Wi-Fi 7 access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz (709 ps). The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Placement of tyr_snd](runs/tyr_snd_placement.png)

## Release

Release 1.5 mends two faults of release 1.4's RTL and takes the IR analysis at the specified power and bump pitch, on a new layout of the top; the partition's layout is release 1.4's. The builder and the fan-out derive every per-lane loop, slice and gate group from `LANES`, so that LANES = 3 to 6 elaborate and give the specified tone values (`make lanes-elaborate`, `make lanes-sim`); at six lanes the netlist is the same as before. `desc_ready` falls with `rst_n` through a reset synchronizer of its own, so that no descriptor is taken while the core is in reset. Both levels' power and IR checks take the span of the secure eight-stream 320 MHz NDP, whose first and last cycles the workload test prints, and the top's IR analysis feeds the grid from one 50 um bump array that VDD and VSS share, over M8 and M9 straps of 1.48 um a pair every 5 um. runs/release_1_5.rst records the faults, the runs and the figures.

The base layers date from release 1.4, whose job was power. Most registers of both levels sit behind clock gates on their banks, through the clock-gate wrapper with `scan_en` as test enable and enables formed from registers: 187 gates in each partition and 126 at the top (plan, Clock gating). The lanes stop without valid data, the coefficient store swaps the roles of two banks instead of copying one into the other, the top holds the 140-bit broadcast's last word while it is invalid, and the AES round-key select holds between blocks. After routing, the ECO stage sets the threshold voltage of the clock tree's cells from an extraction made as sign-off's, so that the registers behind the gates arrive within a window, and long clock nets below the gates take the tree's own routing rule (plan, Clocks). Spare groups carry delay cells and a BUFx4f, and at the top groups stand beside the descriptor input registers and the APB read multiplexer's last stage. The ECO stage stays in the flow for the next metal change (`make eco ECO=name`, with eco/NAME.patch applied to a copy of `rtl/`).

During the secure NDP the cells (`power_mw` less `macro_power_mw`, TT) draw 152.19 mW, 4 x 32.06 mW in the partitions and 23.95 mW in the top's own logic, and the block 346.63 mW with the macros (PART16 and TOP29). Release 1.3's figure of 118.76 mW is the average of the whole workload run, so the comparison takes that span at both releases: the cells draw 69.29 mW over it, 4 x 14.55 + 11.11, 41.7% below release 1.3 (sign-off's power check without the window on PART16's and TOP29's layouts, WHOLE3). Between NDPs, with `clk` running and APB quiet, the cells draw 17.59 mW, 11.6% of the NDP's figure and 25.4% of the whole run's (`make power-idle`, CLEAN23 on TOP29). runs/power_breakdown.rst gives release 1.3's power by unit, the levers it pointed to and the cells' power after each lever. `make check-partition-power` holds the partition's power in the top's configuration to the partition's own sign-off of the same build.

Release 1.5 is commit cbdb77b, and it is signed off. CLEAN23, `make signoff SIGNOFF_CORES=12` from a fresh clone of 309d667 (cbdb77b with documents alone changed) with an empty build folder, gave SIGNOFF PASS at both levels with the record compared (partition 29 checks, top 30) and every own script passing, route checks included, exit 0 after 6,954 s (runs/make_signoff_309d667.txt); its layouts equal PART16 and TOP29. The first layout of release 1.5 (e5e9a63, CLEAN22) had 1.8 um M8 and M9 straps 0.7 um apart, against the LEF's 1 um for wide wires, which CI's route check found; TOP29 takes 1.48 um straps, and make signoff runs the route check. Open on release 1.5: the top's port registers in shift (10.9 ps at SS against 10 ps), the worst pair of a partition and a top register at FF (33.4 ps against 30 ps), the ID's revision and the top's control mutant score (18 of 20 against 19); see Open items.

The commits after release 1.5 are not a release. They correct and complete the interface specification, the plan and the integration notes (the rules of reset, APB, BIST and symbol time that a test needs, and every layout figure from the released layouts), add to the resets test two checks of test mode (the reset synchronizers bypassed, and their clears blocked so that `test_mode` can fall with the resets high), each seen to fail on a mutated copy of the RTL, one of them being the top's surviving control mutant, and add a balance pass for the top's port registers after the tree's balance (plan, Clocks). On TOP29's routed database the pass changed one clock gate to SLVT (TOP30): the port registers in shift then spread 9.4 ps at SS and 9.6 ps at FF on sign-off's extraction (the project's clock report after sign-off's parasitics check alone). PART17, a whole `signoff run --record` of the partition with the new bench, passed with every recorded figure unchanged; CI24 from a fresh clone of a208cb0 passed 18 of 18 steps and rebuilt PART16's and TOP30's final DEFs exactly. No whole sign-off run of TOP30 and no clean `make signoff` of these commits has completed: TOP30's `signoff run --record` was stopped at the session's end before drc, levels, goals and record, after 27 checks had passed, mutants among them with the top's control draw at 19 of 20 (the test-mode check caught survivor 107) and the whole draw at 28 of 30.

| release | commit | run | verdict |
|---|---|---|---|
| 1.5 | cbdb77b | CLEAN23, `make signoff SIGNOFF_CORES=12` from a fresh clone of 309d667, 6,954 s (runs/make_signoff_309d667.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing; shift port skew (10.9 ps), pair skew at FF, revision and top control mutant score open |
| 1.5 (first layout) | e5e9a63 | CLEAN22, `make signoff SIGNOFF_CORES=12` from a fresh clone, 6,030 s (runs/make_signoff_e5e9a63.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing; its top's M8 and M9 straps broke the LEF's wide-metal spacing (920 router markers, found by CI); replaced by cbdb77b |
| 1.4 | 28824a8 | CLEAN21, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,378 s (runs/make_signoff_28824a8.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing; the pair skew, shift port skew, revision and top control mutant score open |
| 1.4 (first layout) | 7a5ea23 | CLEAN20, `make signoff SIGNOFF_CORES=12` from a fresh clone, exit 2 after 3,760 s (runs/make_signoff_7a5ea23.txt) | SIGNOFF PASS at both levels with the record compared; the top's scan shift simulation failed on 4 chains (four instances left `scan_en` open, so synthesis tied their gates' test enable low) and its equivalence proof was inconclusive; replaced by 28824a8 |
| 1.3 | ab47fd9 | CLEAN19, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,442 s (runs/make_signoff_ab47fd9.txt) | SIGNOFF PASS at both levels with the record compared, the top from its ECO configuration with frozen applicable; every own script passing; the ECO stage's 5 ps margins open |
| 1.3 (first layout) | e7f6bbe | CLEAN16, 5,047 s (runs/make_signoff_e7f6bbe.txt) | partition SIGNOFF PASS; top's ECO SIGNOFF FAIL (slack, electrical, record); replaced by ab47fd9 |
| 1.2 | b438b76 | CLEAN15, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,812 s (runs/make_signoff_b438b76.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.1 | 5d01dd0 | CLEAN13, `make signoff SIGNOFF_CORES=12` from a fresh clone, 3,965 s (runs/make_signoff_5d01dd0.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.0 | 0f5a8e6 | CLEAN, `make signoff` from a fresh clone, 7,807 s (runs/make_signoff_0f5a8e6.txt) | SIGNOFF PASS at both levels, every own script passing |

| power, TT | release 1.3 (CLEAN19), whole run | release 1.4 (PART15, TOP25), whole run | release 1.5 (PART16, TOP29), whole run | release 1.5, secure NDP |
|---|---|---|---|---|
| partition, total (cells) | 69.04 mW (23.87) | 59.72 mW (14.55) | 59.72 mW (14.55) | 78.87 mW (32.06) |
| top, own cells | 23.27 mW | 10.91 mW | 11.11 mW | 23.95 mW |
| cells, 4 x partition + top | 118.76 mW | 69.09 mW (-41.8%) | 69.29 mW (-41.7%) | 152.19 mW |
| idle cells, four partitions + top | 84.03 mW, 70.8% of the workload's | 17.41 mW, 25.2% of the workload's (CLEAN21) | 17.59 mW, 25.4% of the whole run's (CLEAN23) | 17.59 mW, 11.6% of the NDP's |
| top, total with four partitions | 301.9 mW | 255.6 mW | 255.8 mW | 346.63 mW |

The whole-run figures of release 1.5 come from sign-off's power check without the window (WHOLE3: the top's run of `make power-whole-run` on TOP29, with the partition's figure of WHOLE1 on the same partition layout), which runs the sign-off command's power check on copies of both configurations without the NDP's window; those of the NDP are sign-off's own (PART16, TOP29).

Release 1.3 added in metal alone the rule that a descriptor with fewer LTF symbols than streams is discarded and sets ERROR[2] (interface specification, Faulty descriptors), with an ECO on release 1.2's base layers (runs/eco_ltf_rule.rst). Release 1.2 carried spare cells in both levels' base layers (49 groups in each partition and 52 at the top, held within 30 um and 40 um of every logic cell by `make check-spares`), the revision field driven by tie-cell pairs, and the ECO stage, rehearsed then with the revision alone (runs/eco_revision_3.rst). Releases are named by commit; the repository keeps the branch alone. Releases 1.0 to 1.3 stay buildable from their commits; 1.0 and 1.1 read 1 as the ID's low byte, 1.2 reads 2, and 1.3 to 1.5 read 3. Commit 67dc934 was also signed off clean (CLEAN12, runs/make_signoff_67dc934.txt); 1.1 replaced it because one register broke the plan's skew target at FF.

The integration notes under doc/ describe the block for the chip team, the spare cells and how a metal fix uses them, and `make handoff` writes the views with the spare map.

## Targets and results

Figures are from the sign-off command unless the source names one of the project's own checks. They come from PART16 and TOP29, the whole `signoff run --record` of release 1.5's layouts, which runs/signoff.csv records, and the clock figures from the project's clock report on the same layouts with sign-off's extraction; CLEAN23, the clean `make signoff` of 309d667, rebuilt both layouts from a fresh clone and matched the record, and the idle and own-check figures are CLEAN23's. runs/runs.rst lists every run, runs/power_breakdown.rst the power by unit and the levers, runs/spares.rst the runs that built the spare cells, and runs/signoff.csv the figures that the command recorded.

| target | limit | tyr_part | tyr_snd | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 at 709 ps | +14.2 ps | met on every flop in every mode; 0.0 at the borrowing lockup latch scan_lockup_63_3, whose next stage keeps over 500 ps | sign-off slack |
| hold at FF, TT and SS, every mode | slack >= 0 | +8.5 ps | +7.0 ps | sign-off slack |
| flat timing of the hierarchy | slack >= 0 | | setup +16.2 ps on flops (latches 0.0), hold +7.0 ps, every mode (own extraction, CLEAN23) | own check-timing |
| port registers across the partitions' pins within 5% of the period of their mean | 35.5 ps | | every port register within 35.5 ps of the mean (CLEAN23) | own check-skew |
| top's registers, skew | 40 ps (SS), 25 ps (FF) | | 15.4 ps (SS), 12.7 ps (FF) | own clock report |
| top's port registers, skew | 10 ps | | 8.6 ps (SS), 8.2 ps (FF) in func, capture and BIST; 10.9 ps and 9.6 ps in shift, open (TOP30, not a release: 9.4 ps and 9.6 ps) | own clock report |
| a partition's registers, skew | 20 ps | 18.9 ps (SS), 19.0 ps (FF), every mode | | own clock report |
| partitions' registers against the top's: mean; worst pair | within 10 ps; 30 ps | | -5.0 ps (SS), +7.9 ps (FF); worst pair 25.9 ps and 33.4 ps, open at FF | own clock report |
| SRAMs' clock lead, mean of each kind | 30 to 50 ps (SS), 15 to 35 ps (FF) | grid 39.6 ps and coefficient 32.9 ps (SS); 23.2 and 21.0 ps (FF) | 42.1 ps (SS), 19.4 ps (FF) | own clock report |
| clock uncertainty, setup and hold | 21 ps, 8 ps | applied | applied | sign-off sdc |
| port budgets: descriptor, IFFT, APB, TAP, scan | 390 ps, 250 ps, 2.25 ns, 8 ns, 4 ns | partition share written | from the mean clock arrival | sign-off sdc |
| cells' power over the whole workload run, TT, 4 x partition + top | 15% below release 1.3's 118.76 mW on the same span, at most 100.95 mW | 14.55 mW (release 1.3: 23.87 mW) | 11.11 mW (release 1.3: 23.27 mW); 4 x 14.55 + 11.11 = 69.29 mW, 41.7% below | sign-off power on the whole run, own power-whole-run |
| cells' power during the secure NDP, TT | | 32.06 mW | 23.95 mW; 4 x 32.06 + 23.95 = 152.19 mW | sign-off power |
| idle cells' power | 30% of the workload's at most | 3.54 mW each, 11.0% of the NDP's and 24.3% of the whole run's | 3.44 mW, 14.4% and 30.9%; 4 x 3.54 + 3.44 = 17.59 mW, 11.6% of the NDP's 152.17 mW and 25.4% of the whole run's 69.29 mW (CLEAN23) | own power-idle |
| power during the secure NDP, TT, with the macros' fixed power | | 78.87 mW | 346.63 mW with four partitions | sign-off power |
| synthesized cells | 124,000 and 72,000 at most | 35,985 | 34,852 | sign-off size |
| spare groups and cells, farthest logic cell | a group within 30 um (partition) and 40 um (top's corner) of every logic cell | 50 groups, 1,300 cells; farthest logic cell 29.2 um | 41 groups, 1,066 cells; farthest 34.3 um; descriptor registers within 17.2 um (limit 23 um), the read multiplexer's last stage within 10.5 um (limit 15 um) | own check-spares |
| spare area | 2% of the cell area at most | 123.9 um2, 1.94% | 101.6 um2, 1.69% | own check-spares |
| hold buffers | under 7% of cell area | 3.63% | 3.25% | own check-hold |
| SLVT cells | 35% at most | 25.3% | 11.6% | own check-slvt |
| partition utilization, cells over the core less the macros | 62%, within the floorplan check's band (54% to 64%) | 61.7% placed, 66.8% final with gates, tree, spares and hold buffers | | floorplan check, flow report |
| die area | 34,100 um2 and 348,000 um2 at most | 33,063 um2 | 337,838 um2 | sign-off goals |
| channels | 12 um at most | | 11.88 to 11.99 um | own check-channels |
| routing layers | M1-M6; M1-M7, M8 and M9 for power | met | met | sign-off routing |
| static IR drop at the secure NDP's power | 0.4%; 2.0% | 0.28% | 1.92% (VSS; VDD 1.86%), one 50 um bump array for both nets | sign-off ir |
| IR drop across the levels | 2.4% | | 2.20% | own check-ir |
| DRC deck, LVS | no class beyond a stock block's | clean on the drawn 72 of 360 windows | clean on the drawn 681 of 3,402 windows | sign-off drc, lvs |
| symbol time, secure eight-stream 320 MHz | 5,516 cycles at most | 5,466 | 5,466 | bench figure symbol_cycles |
| memory BIST of all 71 macros | 20,000 cycles at most | 5,129 (BIST_CYCLES) | 5,129 (BIST_CYCLES); 5,445 through the TAP and 5,233 through APB at the ports | bench figure bist_cycles; own bist-sim |
| scan chains | 64; a partition's within 2%; no top chain longer | 12 of 524 flops | 16 of at most 424 flops; the shift simulation passes all 64 chains | own check-scan, scan shift simulation |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic; release 1.3's scores or better | 30 of 30, 20 of 20 control (release 1.3: 29 and 19) | 28 of 30, 18 of 20 control (release 1.3: 28 and 19), open, survivors listed under Open items | sign-off mutants |

Placed cells, the flow's count with tap cells, spares and repair: 52,081 in each partition and 55,580 in the top's own logic, 4 x 52,081 + 55,580 = 263,904 in all, 7.1% under the plan's estimate of 284,000 at the largest LANES of six, which release 1.4's clock gates undercut by taking out the hold multiplexers of some 18,000 registers. Of these, 1,300 in each partition and 1,066 at the top are spare cells.

## Open items

signoff/pending lists what stays open. What remains open against the plan's own targets, the reviews and this release's work:

- In shift the top's port registers, the 15 chain heads among them, spread 10.9 ps (SS) and 9.6 ps (FF) on TOP29 against 10 ps (`tyr_snd_shift_ports`). The balance pass for the port registers after the tree's balance (commit a208cb0) brings them to 9.4 ps and 9.6 ps on TOP30, on sign-off's extraction, with 0.4 ps of margin at FF; TOP30's whole sign-off run has not completed.
- The worst pair of a partition register and a top register lies 33.4 ps apart at FF against 30 ps, and 25.9 ps at SS (TOP29, sign-off's extraction). The four partitions' clock pins spread 17.0 ps at FF: the farthest, P3, whose trunk crosses P2 unbuffered on M7, comes late at FF where wire delay weighs more (`tyr_level_pair`). The FF spread needs delay cells whose speed-up from SS to FF follows the wire's.
- The ID register's revision reads 3, not 4. The tie cells keep release 1.3's revision, which release 1.4's testbench checked at the start of every run; release 1.5 changes only what its four faults need (`tyr_revision_4`).
- The top's mutant check catches 28 of 30 and 18 of 20 in control, against 28 and 19 for release 1.3 on its own draw (`tyr_snd_mutants`). The survivors: a grid reader's `data_valid` stuck at 1 in a queue entry's gate enable, which loads the entry that the write pointer names before its word arrives and cannot be seen at a port; the TAP's acknowledge synchronizer stuck at 1, which shows only with `tck` faster than a third of `clk`; the APB reset synchronizer's `test_mode` stuck at 0, which matters only in test mode, which the functional bench never drives; and the keystream's `!flush` stuck at 1 in its buffer write, whose every register the same flush clears and whose written word is rewritten before it is read. The partition's draw catches 30 of 30 and 20 of 20. After release 1.5 the resets test checks test mode's reset handling (commit 53f1516), which fails on a copy of the RTL with the third survivor's change; sign-off's mutant check has not yet run at the top with that bench. The other three cannot be seen at the ports within the specified clocks, and the bench lists them among its weaknesses. The design was not changed for a mutant.
- `desc_ready` falls with `rst_n` through the clear of its reset synchronizer. The timer checks the release but does not follow the clear to the port, so the fall's delay is bounded only by the reset's 709 ps to the synchronizer and the port's output budget from `clk`, not from end to end; a scheduler that samples `desc_ready` at an edge less than about one core period after `rst_n` falls can still see it high.
- At the third rising edge after `rst_n` falls, when the partitions' reset reaches the grid readers, `ifftN_valid` can still be high with a complete word, as the interface specification states. The IFFT takes a correct word then; the partition was not changed.
- At lane counts below six only the compiled form of the bench showed the builder's stage-4 fault, and only at three lanes; the four-state simulator drops writes past a vector's end, and the elaboration check does not see a loop whose bound is not a constant.
- The tree's balance reads an extraction made by a second program in the ECO stage (tools/), because the flow's own extraction reads 5 to 12% more capacitance on the clock nets than sign-off's; the project's clock report on the flow's extraction therefore reads a partition's skew about 3 ps higher (22.6 ps) than on sign-off's. The margin to 20 ps at FF is 1.0 ps. The trunk's alignment reads the flow's extraction too, so its offset (`clock_trunk_partition_offset`) takes the 7 ps by which the top's tree comes later on it.
- The coefficient store's two banks swap roles at a subchannel's end. A fill word returning in the cycle of a swap would go to the new current bank; the protocol leaves 42 or more groups between them, and no proof covers the case (design review, G4).
- The ECO stage was rehearsed on three changes against release 1.3's base in the spare work: a revision change and a status bit mapped and routed, and a change in the descriptor comparison's cone mapped but missed setup by 200 ps at SS, because its four OAI21 gates came from four groups up to 36 um apart. More AOI21 and OAI21 cells in each group would serve such a change.
- The ECO stage chooses its substitutions by a heuristic search under random patterns, proved by SAT, and repeats exactly at the Python hash seed that it fixes; other seeds were not tried.
- The idle power is measured on a 160-cycle window after the workload's last IFFT word (the simulator slows sharply while it dumps).
- The trunk's aim (`clock_trunk_partition_insertion`) is a setting that must follow the partition's insertion; it is set from the clock report by hand.
- DRC runs on the windows that the deck draws: 72 of 360 in the partition and 681 of 3,402 at the top; other draws were not run in this release.
- The clocking review's reading of the requirements' lockup latches at partition scan ports is left as the plan has it (design review, C7). The top's timing views cannot carry the scan multicycle and the held-input bounds, which the chip takes from the hand-off SDC (integration notes).

The RTL was frozen at commit 9166ff4. These changes followed, each with the reason that the plan or the run record gives: the reset synchronizer's test-mode choice (commit 84d94a9), the partition's BIST mode and start registered at its pins (commit 93e128f), the ID register's low byte as the layout revision from tie-cell pairs (commit 86533df), release 1.3's rule on the LTF count with its comparison registered from the descriptor input (commits 7dbb922 and f4b35c7), release 1.4's clock gates (commits ccfdbdd and a3c9111), the top's `scan_en` connections to its BIST engine and three memory collars (commit d5b1c8d), and release 1.5's lane counts below six and `desc_ready` in reset (commits 4f393fb, af18f9c, 986714c and eee18b8).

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
    make lanes-elaborate         # synthesis's front end at LANES = 3 to 6, failing on a warning
    make lanes-sim LANES_SIM=3   # the bench's NDP tests on a copy of rtl/ at another lane count

The flow keeps each stage's database under build/LEVEL/ and redoes a stage only when the content of one of its inputs changes. build/ begins empty in a checkout; it may be made a link to a cache folder by hand. `make LEVEL=... views` writes the partition's abstract and one Liberty view per corner. The integration notes under doc/ describe the block for the chip team.

## Tools

The sign-off command `signoff` must be installed; it is the project's sign-off, configured in signoff/ for each level. The synthesis, layout, simulation and equivalence tools, their versions and the steps that each one runs are listed in the README under tools/. The Python model runs on Python 3 alone.
