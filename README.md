# Tyrannulet-SND

Tyrannulet-SND is the NDP sounding transmit engine of an eight-chain Wi-Fi 7 access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz (709 ps). The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Placement of tyr_snd](runs/tyr_snd_placement.png)

## Release

Release 1.4 is a new base at both levels whose job is power: the same function, on the same locked testbench and workload, for less power, with the specification's targets held. `rtl/` holds release 1.3's function, the rule on the LTF count synthesized like the rest of the logic, and both levels are built from it; the ECO stage stays in the flow for the next metal change (`make eco ECO=name`, with eco/NAME.patch applied to a copy of `rtl/`). Most registers of both levels sit behind clock gates on their banks, through the clock-gate wrapper with `scan_en` as test enable and enables formed from registers: 187 gates in each partition and 126 at the top (plan, Clock gating). The lanes stop without valid data, the coefficient store swaps the roles of two banks instead of copying one into the other, the top holds the 140-bit broadcast's last word while it is invalid, and the AES round-key select holds between blocks. After routing, the ECO stage sets the threshold voltage of the clock tree's cells from an extraction made as sign-off's, so that the registers behind the gates arrive within a window, and long clock nets below the gates take the tree's own routing rule (plan, Clocks). Spare groups carry delay cells and a BUFx4f, and at the top groups stand beside the descriptor input registers and the APB read multiplexer's last stage.

On the workload the cells' power (`power_mw` less `macro_power_mw`, TT) fell from 118.76 mW to 69.09 mW, 4 x 14.55 mW in the partitions and 10.91 mW in the top's own logic, 41.8% below release 1.3 (PART15 and TOP25). Between NDPs, with `clk` running and APB quiet, the cells draw 17.41 mW, 25.2% of the workload's (`make power-idle`, each of the four partitions measured, CLEAN21). runs/power_breakdown.rst gives release 1.3's power by unit, the levers it pointed to and the cells' power after each lever. `make check-partition-power` holds the partition's power in the top's configuration to the partition's own sign-off of the same build.

Release 1.4 is commit 28824a8, signed off. CLEAN21, `make signoff SIGNOFF_CORES=12` from a fresh clone of 28824a8 with an empty build folder, gave SIGNOFF PASS at both levels with the record compared (29 and 30 checks) and every own script passing: the partition's power check against the top's configuration, the scan shift simulations and equivalence proofs of both levels, flat timing, skew, chains, spares, IR, BIST through the ports, the random start and the idle power; exit 0 after 4,378 s (runs/make_signoff_28824a8.txt). Its layouts equal PART15 and TOP25, the whole `signoff run --record` runs that renewed runs/signoff.csv. CI from a fresh clone of 3ea4e11 passed 17 of 17 steps in 13 min 8 s, the top's equivalence proof included (CI22); the commits after it change only records and documents. Open against this release's work and the plan's own targets: the ID's revision (the locked bench checks 3), the worst pair of a partition and a top register (30.3 and 35.9 ps against 30 ps), the top's port registers in shift (12.3 and 11.4 ps against 10 ps) and the top's control mutant score (18 of 20 against 19); see Open items.

| release | commit | run | verdict |
|---|---|---|---|
| 1.4 | 28824a8 | CLEAN21, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,378 s (runs/make_signoff_28824a8.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing; the pair skew, shift port skew, revision and top control mutant score open |
| 1.4 (first layout) | 7a5ea23 | CLEAN20, `make signoff SIGNOFF_CORES=12` from a fresh clone, exit 2 after 3,760 s (runs/make_signoff_7a5ea23.txt) | SIGNOFF PASS at both levels with the record compared; the top's scan shift simulation failed on 4 chains (four instances left `scan_en` open, so synthesis tied their gates' test enable low) and its equivalence proof was inconclusive; replaced by 28824a8 |
| 1.3 | ab47fd9 | CLEAN19, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,442 s (runs/make_signoff_ab47fd9.txt) | SIGNOFF PASS at both levels with the record compared, the top from its ECO configuration with frozen applicable; every own script passing; the ECO stage's 5 ps margins open |
| 1.3 (first layout) | e7f6bbe | CLEAN16, 5,047 s (runs/make_signoff_e7f6bbe.txt) | partition SIGNOFF PASS; top's ECO SIGNOFF FAIL (slack, electrical, record); replaced by ab47fd9 |
| 1.2 | b438b76 | CLEAN15, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,812 s (runs/make_signoff_b438b76.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.1 | 5d01dd0 | CLEAN13, `make signoff SIGNOFF_CORES=12` from a fresh clone, 3,965 s (runs/make_signoff_5d01dd0.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.0 | 0f5a8e6 | CLEAN, `make signoff` from a fresh clone, 7,807 s (runs/make_signoff_0f5a8e6.txt) | SIGNOFF PASS at both levels, every own script passing |

| power, TT, workload and idle | release 1.3 (CLEAN19) | release 1.4 (PART15, TOP25) |
|---|---|---|
| partition, total (cells) | 69.04 mW (23.87) | 59.72 mW (14.55) |
| top, own cells | 23.27 mW | 10.91 mW |
| cells, 4 x partition + top | 118.76 mW | 69.09 mW (-41.8%) |
| idle cells, four partitions + top | 84.03 mW, 70.8% of the workload's | 17.41 mW, 25.2% of the workload's (CLEAN21) |
| top, total with four partitions | 301.9 mW | 255.6 mW |

Release 1.3 added in metal alone the rule that a descriptor with fewer LTF symbols than streams is discarded and sets ERROR[2] (interface specification, Faulty descriptors), with an ECO on release 1.2's base layers (runs/eco_ltf_rule.rst). Release 1.2 carried spare cells in both levels' base layers (49 groups in each partition and 52 at the top, held within 30 um and 40 um of every logic cell by `make check-spares`), the revision field driven by tie-cell pairs, and the ECO stage, rehearsed then with the revision alone (runs/eco_revision_3.rst). Releases are named by commit; the repository keeps the branch alone. Releases 1.0 to 1.3 stay buildable from their commits; 1.0 and 1.1 read 1 as the ID's low byte, 1.2 reads 2, and 1.3 and 1.4 read 3. Commit 67dc934 was also signed off clean (CLEAN12, runs/make_signoff_67dc934.txt); 1.1 replaced it because one register broke the plan's skew target at FF.

The integration notes under doc/ describe the block for the chip team, the spare cells and how a metal fix uses them, and `make handoff` writes the views with the spare map.

## Targets and results

Figures are from the sign-off command unless the source names one of the project's own checks. They come from PART15 and TOP25, the whole `signoff run --record` of release 1.4's layouts, which runs/signoff.csv records, and the clock figures from the project's clock report on the same layouts with sign-off's extraction; CLEAN21, the clean `make signoff` of 28824a8, rebuilt both layouts from a fresh clone and matched the record, and the idle and own-check figures are CLEAN21's. runs/runs.rst lists every run, runs/power_breakdown.rst the power by unit and the levers, runs/spares.rst the runs that built the spare cells, and runs/signoff.csv the figures that the command recorded.

| target | limit | tyr_part | tyr_snd | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 at 709 ps | +14.2 ps | met on every flop in every mode; 0.0 at the borrowing lockup latch scan_lockup_63_3, whose next stage keeps over 500 ps | sign-off slack |
| hold at FF, TT and SS, every mode | slack >= 0 | +8.5 ps | +9.9 ps | sign-off slack |
| flat timing of the hierarchy | slack >= 0 | | setup +12.7 ps on flops (latches 0.0), hold +8.5 ps, every mode (own extraction, CLEAN21) | own check-timing |
| port registers across the partitions' pins within 5% of the period of their mean | 35.5 ps | | every port register within 35.5 ps of the mean (CLEAN21) | own check-skew |
| top's registers, skew | 40 ps (SS), 25 ps (FF) | | 19.0 ps (SS), 16.5 ps (FF) | own clock report |
| top's port registers, skew | 10 ps | | 3.2 ps (SS), 7.5 ps (FF) in func, capture and BIST; 12.3 ps and 11.4 ps in shift, open | own clock report |
| a partition's registers, skew | 20 ps | 18.9 ps (SS), 19.0 ps (FF), every mode | | own clock report |
| partitions' registers against the top's: mean; worst pair | within 10 ps; 30 ps | | -1.5 ps (SS), +9.0 ps (FF); worst pair 30.3 ps and 35.9 ps, open | own clock report |
| SRAMs' clock lead, mean of each kind | 30 to 50 ps (SS), 15 to 35 ps (FF) | grid 39.6 ps and coefficient 32.9 ps (SS); 23.2 and 21.0 ps (FF) | 41.6 ps (SS), 21.0 ps (FF) | own clock report |
| clock uncertainty, setup and hold | 21 ps, 8 ps | applied | applied | sign-off sdc |
| port budgets: descriptor, IFFT, APB, TAP, scan | 390 ps, 250 ps, 2.25 ns, 8 ns, 4 ns | partition share written | from the mean clock arrival | sign-off sdc |
| cells' power at the workload, TT, 4 x partition + top | 15% below release 1.3's 118.76 mW, at most 100.95 mW | 14.55 mW (release 1.3: 23.87 mW) | 10.91 mW (release 1.3: 23.27 mW); 4 x 14.55 + 10.91 = 69.09 mW, 41.8% below | sign-off power |
| idle cells' power | 30% of the workload's at most | 3.54 mW each, 24.3% | 3.26 mW, 29.9%; 3.54 x 4 + 3.26 = 17.41 mW, 25.2% | own power-idle |
| power at the workload, TT, with the macros' fixed power | | 59.72 mW (release 1.3: 69.04 mW) | 255.6 mW with four partitions | sign-off power |
| synthesized cells | 124,000 and 72,000 at most | 35,985 | 34,897 | sign-off size |
| spare groups and cells, farthest logic cell | a group within 30 um (partition) and 40 um (top's corner) of every logic cell | 50 groups, 1,300 cells; farthest logic cell 29.2 um | 44 groups, 1,144 cells; farthest 34.6 um; descriptor registers within 17.5 um (limit 23 um), the read multiplexer's last stage within 10.3 um (limit 15 um) | own check-spares |
| spare area | 2% of the cell area at most | 123.9 um2, 1.94% | 109.1 um2, 1.80% | own check-spares |
| hold buffers | under 7% of cell area | 3.63% | 3.86% | own check-hold |
| SLVT cells | 35% at most | 25.3% | 12.2% | own check-slvt |
| partition utilization, cells over the core less the macros | 62%, within the floorplan check's band (54% to 64%) | 61.7% placed, 66.8% final with gates, tree, spares and hold buffers | | floorplan check, flow report |
| die area | 34,100 um2 and 348,000 um2 at most | 33,063 um2 | 337,838 um2 | sign-off goals |
| channels | 12 um at most | | 11.88 to 11.99 um | own check-channels |
| routing layers | M1-M6; M1-M7, M8 and M9 for power | met | met | sign-off routing |
| static IR drop at the workload's power | 0.4%; 2.0% | 0.18% | 1.12% | sign-off ir |
| IR drop across the levels | 2.4% | | 1.30% | own check-ir |
| DRC deck, LVS | no class beyond a stock block's | clean on the drawn 72 of 360 windows | clean on the drawn 681 of 3,402 windows | sign-off drc, lvs |
| symbol time, secure eight-stream 320 MHz | 5,516 cycles at most | 5,466 | 5,466 | bench figure symbol_cycles |
| memory BIST of all 71 macros | 20,000 cycles at most | 5,129 (BIST_CYCLES) | 5,129 (BIST_CYCLES); 5,445 through the TAP and 5,233 through APB at the ports | bench figure bist_cycles; own bist-sim |
| scan chains | 64; a partition's within 2%; no top chain longer | 12 of 524 flops | 16 of at most 424 flops; the shift simulation passes all 64 chains | own check-scan, scan shift simulation |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic; release 1.3's scores or better | 30 of 30, 20 of 20 control (release 1.3: 29 and 19) | 28 of 30, 18 of 20 control (release 1.3: 28 and 19), open, survivors listed under Open items | sign-off mutants |

Placed cells, the flow's count with tap cells, spares and repair: 52,081 in each partition and 56,237 in the top's own logic, 4 x 52,081 + 56,237 = 264,561 in all, 6.8% under the plan's estimate of 284,000 at the largest LANES of six, which release 1.4's clock gates undercut by taking out the hold multiplexers of some 18,000 registers. Of these, 1,300 in each partition and 1,144 at the top are spare cells.

## Open items

signoff/pending lists what stays open. What remains open against the plan's own targets, the reviews and this release's work:

- The worst pair of a partition register and a top register lies 30.3 ps (SS) and 35.9 ps (FF) apart, against 30 ps. The four partitions' clock pins spread 18.1 ps at SS and 21.3 ps at FF: the trunks are aligned on the flow's extraction at SS, and the farthest, P3, whose trunk crosses P2 unbuffered on M7, comes late at FF where wire delay weighs more (`tyr_level_pair`). Aligning the trunks on sign-off's extraction, as the tree's balance now reads, would narrow the SS spread; the FF spread needs delay cells whose speed-up from SS to FF follows the wire's.
- In shift the top's port registers, which then include the 15 chain heads, spread 12.3 ps (SS) and 11.4 ps (FF), against 10 ps; the layout of CLEAN20 spread 15.5 and 11.6 ps, and was not measured in shift before. Chain heads on wire-heavy leaves of the feed channel, such as `u_fanout.arm_a_bc_data[13]`, come early at SS and late at FF. A window of their own in the tree's balance (TOP26) did not narrow them, since the thresholds of the cells above them also move other registers (`tyr_snd_shift_ports`).
- The ID register's revision reads 3, not 4. The testbench is locked for this release, so that its power is measured on release 1.3's bench, and it checks the ID's low byte against 3 at the start of every run; the tie cells keep 3 until the bench takes 4 (`tyr_revision_4`).
- The top's mutant check catches 28 of 30 and 18 of 20 in control, against 28 and 19 for release 1.3 on its own draw (`tyr_snd_mutants`). The survivors: a grid reader's `data_valid` stuck at 1 in a queue entry's gate enable, which loads the entry that the write pointer names before its word arrives and cannot be seen at a port; the TAP's acknowledge synchronizer stuck at 1, which shows only with `tck` faster than a third of `clk`; the APB reset synchronizer's `test_mode` stuck at 0, which matters only in test mode, which the functional bench never drives; and the keystream's `!flush` stuck at 1 in its buffer write, whose every register the same flush clears and whose written word is rewritten before it is read. The partition's draw catches 30 of 30 and 20 of 20 (release 1.3: 29 and 19). The testbench is locked, so no test was added, and the design was not changed for a mutant.
- Release 1.4's first layout (7a5ea23) left `scan_en` open at the top's BIST engine and three memory collars; synthesis tied their gates' test enable low, so four chains did not shift, while the chain traces, sign-off's structure check and its equivalence check (which compares with `scan_en` at 0) passed. The synthesis stage now fails on any input left open. The project's scan shift simulation and equivalence proof found it.
- The tree's balance reads an extraction made by a second program in the ECO stage (tools/), because the flow's own extraction reads 5 to 12% more capacitance on the clock nets than sign-off's; the project's clock report on the flow's extraction therefore reads a partition's skew about 3 ps higher (22.6 ps) than on sign-off's. The margin to 20 ps at FF is 1.0 ps.
- The coefficient store's two banks swap roles at a subchannel's end. A fill word returning in the cycle of a swap would go to the new current bank; the protocol leaves 42 or more groups between them, and no proof covers the case (design review, G4).
- The ECO stage was rehearsed on three changes against release 1.3's base in the spare work: a revision change and a status bit mapped and routed, and a change in the descriptor comparison's cone mapped but missed setup by 200 ps at SS, because its four OAI21 gates came from four groups up to 36 um apart. More AOI21 and OAI21 cells in each group would serve such a change.
- The ECO stage chooses its substitutions by a heuristic search under random patterns, proved by SAT, and repeats exactly at the Python hash seed that it fixes; other seeds were not tried.
- The idle power is measured on a 160-cycle window after the workload's last IFFT word (the simulator slows sharply while it dumps).
- The trunk's aim (`clock_trunk_partition_insertion`) is a setting that must follow the partition's insertion; it is set from the clock report by hand.
- DRC runs on the windows that the deck draws: 72 of 360 in the partition and 681 of 3,402 at the top; other draws were not run in this release.
- The clocking review's reading of the requirements' lockup latches at partition scan ports is left as the plan has it (design review, C7). The top's timing views cannot carry the scan multicycle and the held-input bounds, which the chip takes from the hand-off SDC (integration notes).

The RTL was frozen at commit 9166ff4. These changes followed, each with the reason that the plan or the run record gives: the reset synchronizer's test-mode choice (commit 84d94a9), the partition's BIST mode and start registered at its pins (commit 93e128f), the ID register's low byte as the layout revision from tie-cell pairs (commit 86533df), release 1.3's rule on the LTF count with its comparison registered from the descriptor input (commits 7dbb922 and f4b35c7), release 1.4's clock gates (commits ccfdbdd and a3c9111), and the top's `scan_en` connections to its BIST engine and three memory collars (commit d5b1c8d).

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
