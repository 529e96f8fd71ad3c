# Tyrannulet-SND

Tyrannulet-SND is the NDP sounding transmit engine of an eight-chain Wi-Fi 7 access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz (709 ps). The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Placement of tyr_snd](runs/tyr_snd_placement.png)

## Release

Release 1.2 is commit b438b76. It is the base change that makes later fixes metal-only. Both levels carry spare cells in their base layers, 49 groups in each partition and 52 at the top, placed by the placement step by query and held within 30 um of every logic cell of the partition and 40 um of every logic cell of the top's corner by the project's spread check (`make check-spares`). The ID register's low byte is now the layout revision (2), each bit driven by a tie-cell pair of its own. A metal-only ECO stage (`make eco ECO=NAME`) maps a resynthesized change onto the spares and routes only the changed nets; it was rehearsed on a scratch build, not released, by setting the revision to 3 (frozen check: 0 cells added, moved or resized and 1 net rerouted; the logic, timing and decks groups pass; runs/eco_revision_3.rst). The testbench counts each grid macro's enables, writes and clock edges, which kills five former mutant survivors, and the top's chain heads are moved into the port registers' clock band, which brings the shift-mode port skew at FF from 13.1 to 9.6 ps. A `make signoff SIGNOFF_CORES=12` of the release from a fresh clone with an empty build folder (run CLEAN15) gave SIGNOFF PASS at both levels with the recorded figures compared, and every project script passed, the spare spread check and its negative test included: exit 0 after 4,812 s (runs/make_signoff_b438b76.txt). Its final DEFs equal those of PART9 and TOP16 but for the renamed scan output nets. The run before it, CLEAN14 of 86608a7, passed the sign-off command at both levels but failed the project's flat timing check on 48 of the partitions' scan output nets, whose names the flat timer could not match to their parasitics; b438b76 renamed them. CI from a fresh clone of 21f4918, which adds the ECO stage, the records and this README to the release, passed 17 of 17 steps in 13 min 6 s. make handoff and check-handoff on the release's layouts pass with 0 faults, the spare map included.

| release | commit | run | verdict |
|---|---|---|---|
| 1.2 | b438b76 | CLEAN14, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,812 s (runs/make_signoff_b438b76.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.1 | 5d01dd0 | CLEAN13, `make signoff SIGNOFF_CORES=12` from a fresh clone, 3,965 s (runs/make_signoff_5d01dd0.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.0 | 0f5a8e6 | CLEAN, `make signoff` from a fresh clone, 7,807 s (runs/make_signoff_0f5a8e6.txt) | SIGNOFF PASS at both levels, every own script passing |

Releases are named by commit; the repository keeps the branch alone. Releases 1.0 and 1.1 stay buildable from their commits, and read 1 as the ID's low byte. Commit 67dc934 was also signed off clean (CLEAN12, runs/make_signoff_67dc934.txt); 1.1 replaced it because one register broke the plan's skew target at FF.

The integration notes under doc/ describe the block for the chip team, the spare cells and how a metal fix uses them, and `make handoff` writes the views with the spare map.

## Targets and results

Figures are from the sign-off command unless the source names one of the project's own checks. They come from CLEAN15, the clean `make signoff` of release 1.2; its layouts are those of PART9 (partition) and TOP16 (top), whose figures runs/signoff.csv records and the clean run compared, with the scan output nets renamed (b438b76) and otherwise line for line the same. runs/runs.rst lists every run, runs/spares.rst the runs that built the spare cells, runs/worst_paths.txt the worst five paths of each level, mode and corner, and runs/signoff.csv the figures that the command recorded.

| target | limit | tyr_part | tyr_snd | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 at 709 ps | +17.1 ps (shift +304.4 ps) | +19.5 ps on flops (shift +252.0 ps) | sign-off slack, runs/worst_paths.txt |
| hold at FF, TT and SS, every mode | slack >= 0 | +9.7 ps | +7.7 ps | sign-off slack |
| lockup latch that borrows (scan_lockup_63_3) | | | 0.0, the next stage keeps over 500 ps | sign-off slack |
| flat timing of the hierarchy | slack >= 0 | | setup +17.1 ps on flops (latches 0.0), hold +7.7 ps | own check-timing |
| port registers across the partitions' pins within 5% of the period of their mean | 35.5 ps | | 11.5 ps (SS), 22.6 ps (FF) | own check-skew |
| top's registers, skew | 40 ps (SS), 25 ps (FF) | | 14.0 ps, 16.6 ps | own clock report |
| top's port registers, skew, func and shift | 10 ps | | 3.5 and 5.3 ps (SS), 6.4 and 9.6 ps (FF) | own clock report |
| partitions' registers against the top's, mean | within 10 ps at SS and FF | | +4.8 ps (SS), +7.9 ps (FF) | own clock report |
| clock uncertainty, setup and hold | 21 ps, 8 ps | applied | applied | sign-off sdc |
| port budgets: descriptor, IFFT, APB, TAP, scan | 390 ps, 250 ps, 2.25 ns, 8 ns, 4 ns | partition share written | from the mean clock arrival | sign-off sdc |
| synthesized cells | 124,000 and 72,000 at most | 40,890 | 39,571 | sign-off size |
| spare groups, spare cells | a group within 30 um (partition) and 40 um (top's corner) of every logic cell | 49 groups, 1,127 cells | 52 groups, 1,196 cells | own check-spares |
| spare area | 2% of the cell area at most | 107.9 um2, 1.62% | 114.5 um2, 1.79% | own check-spares |
| farthest logic cell from a spare group | 30 um; 40 um | 26.4 um | 34.1 um | own check-spares |
| hold buffers | under 7% of cell area | 1.43% | 0.68% | own check-hold |
| SLVT cells | 35% at most | 19.9% | 13.6% | own check-slvt |
| partition utilization, cells over the core less the macros | 62%, within the floorplan check's band (54% to 64%) | 61.8% placed, 63.8% final with spares, tree and hold buffers | | floorplan check, flow report |
| die area | 34,100 um2 and 348,000 um2 at most | 33,902 um2 | 346,002 um2 | sign-off goals |
| channels | 12 um at most | | 11.88 to 11.99 um | own check-channels |
| routing layers | M1-M6; M1-M7, M8 and M9 for power | met | met | sign-off routing |
| static IR drop at the workload's power | 0.4%; 2.0% | 0.26% VDD, 0.25% VSS | 1.15% VDD, 1.19% VSS | sign-off ir |
| IR drop across the levels | 2.4% | | 1.45% | own check-ir |
| power at the workload, TT | | 68.8 mW | 301.8 mW | sign-off power |
| DRC deck, LVS | no class beyond a stock block's | clean on the drawn 72 of 360 windows, and on two more draws | clean on the drawn 693 of 3,465 windows, and on two more draws | sign-off drc, lvs; `--only drc --seed 2` and `--seed 3` |
| symbol time, secure eight-stream 320 MHz | 5,516 cycles at most | 5,466 | 5,466 | bench figure symbol_cycles |
| memory BIST of all 71 macros | 20,000 cycles at most | 5,129 (BIST_CYCLES) | 5,129 (BIST_CYCLES); 5,445 through the TAP and 5,233 through APB at the ports | bench figure bist_cycles; own bist-sim |
| scan chains | 64; a partition's within 2%; no top chain longer | 12 of 523-524 flops | 16 of at most 424 flops | own check-scan, scan shift simulation |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | 28 of 30, 19 of 20 control (default draw); 29 and 30 of 30 on the draws of seeds 2 and 3 | | sign-off mutants |

Placed cells, the flow's count with tap cells, spares and repair: 54,839 in each partition and 57,589 in the top's own logic, 4 x 54,839 + 57,589 = 276,945 in all, 2.5% under the plan's estimate of 284,000 at the largest LANES of six. Of these, 1,127 in each partition and 1,196 at the top are spare cells.

Clock insertion and skew (own clock report with sign-off's extraction, late arrival, PART9 and TOP16; the plan, section Clocks, gives the design):

| | SS | FF |
|---|---|---|
| partition's registers, mean insertion from its port (skew) | 294.6 ps (30.9) | 176.8 ps (30.9) |
| top's registers, mean insertion (skew) | 520.9 ps (14.0) | 320.9 ps (16.6) |
| top's port registers, skew in func; in shift | 3.5 ps; 5.3 ps | 6.4 ps; 9.6 ps |
| partitions' clock pins | 241.9 to 256.1 ps | 145.4 to 170.7 ps |
| partitions' registers seen from the top's clock port, less the top's; worst pair | +4.8 ps; 38.9 ps | +7.9 ps; 42.1 ps |
| SRAMs' lead over their level's registers, partition and top | 31.0 and 37.3 ps | 19.4 and 21.8 ps |

## Open items

Every check of the sign-off command passes at both levels and every one of the project's own scripts passes, so signoff/pending is empty. What remains open against the plan's own targets and the reviews:

- The partition's registers spread 30.9 ps at both corners on PART9, against 15.4 ps (SS) on PART5. The tree builder, on the placement with spares, gave one leaf (`clkbuf_leaf_228_clk`) reader and writer registers up to 40 um away, and its branch arrives about 20 ps late; no target of the plan bounds the partition's own skew and sign-off's clock checks pass, but the worst pair of a partition register and a top register grew to 38.9 ps (SS) and 42.1 ps (FF), reported without a limit. Not corrected in this release.
- In shift the top's port registers spread 9.6 ps at FF against the plan's 10 ps, met by 0.4 ps once the chain heads are moved (plan, Clocks).
- The SRAMs lead their level's registers by 31.0 ps (partition) and 37.3 ps (top) at SS and 19.4 and 21.8 ps at FF, under the 40 ps that the settings ask; their paths meet in sign-off.
- The partition's final utilization is 63.8% with spares, tree and hold buffers, within the floorplan check's band but above the plan's 62%; the core was not grown, since 62% would take the die over its 34,100 um2 outline goal.
- The mutant check's default draw leaves M4, M7 and M8 of the design review, and the draws of seeds 2 and 3 leave M9 (an early cfg_done on a coefficient write) and M16 (a header gap of 8 cycles instead of 16). None changes a port; the design review gives each reason. The grid access counts kill M1, M2, M3, M5 and M6, and new cases kill six more survivors of the extra draws. The counts cover the 64 grid macros, not the coefficient memories or the top's SRAMs, and hold totals per symbol, not cycles.
- DRC runs on the windows that the deck draws: 72 of 360 in the partition and 693 of 3,465 at the top. Two more draws of each (`--only drc --seed 2`, `--seed 3`) passed. The partition's draw of seed 2 showed 11 markers of GATE.S.1 at one abutment of a FILLERxp5 fill cell and an AO332x1, a rule that stock blocks break too and that sign-off does not judge; the fill list was not changed.
- The partition's own mutant draw leaves three survivors (the BIST engine's `running` inverted in the logic of `issue_last`, `u_control.tag_lane[24]` stuck at 1, lane 0's `product_valid` stuck at 1), with 28 of 30 and 19 of 20 control mutants caught; they were not analysed in this release.
- The ECO stage was rehearsed with the revision alone, a tie swap that maps no gate onto a spare. Its mapping of new gates was tried only on a scratch change (a NAND2, an XOR2 and a flop onto one group's spares); it maps one gate onto one spare and stops on a gate that no spare function covers, so a change through complex gates will usually need its cone resynthesized from the spare functions first. The rehearsal's readback of ID (0x5459_0603 on the ECO's netlist) came from a short gate-level testbench kept in the scratch build, not committed, and the testbench still expects revision 2 (runs/eco_revision_3.rst).
- The RTL refuses an APB table read while a BIST start requested through the TAP is pending, where the interface specification refuses it while BIST runs; the bench's sweep saw no read refused (28 of 28 completed). Left as is and listed.
- The clocking review's reading of the requirements' lockup latches at partition scan ports is left as the plan has it (design review, C7). The top's timing views cannot carry the scan multicycle and the held-input bounds, which the chip takes from the hand-off SDC (integration notes).

The RTL was frozen at commit 9166ff4. Three changes followed, each with the reason that the plan or the run record gives: the reset synchronizer's test-mode choice (commit 84d94a9), the partition's BIST mode and start registered at its pins (commit 93e128f), and the ID register's low byte as the layout revision from tie-cell pairs (commit 86533df).

## Building and testing

    make ci                      # what CI runs
    make LEVEL=tyr_part finish   # a level from RTL to GDS; the top builds the partition first
    make signoff                 # every level to GDS, then the sign-off command and the project's own checks
    make check-spares            # spare groups' reach, mix, ties and area on both final layouts
    make handoff check-handoff   # hand-off views of both levels with the chain, BIST and spare maps, and their check
    make eco ECO=revision_3      # a metal-only change, eco/NAME.patch, on the top's routed database
    make pictures                # placement pictures of both levels and the partition's congestion map
    make clock-report-modes      # clock insertion and skew of both final layouts in every mode
    make boundary-paths          # worst paths across the partitions' edges and the scan ports, by kind

The flow keeps each stage's database under build/LEVEL/ and redoes a stage only when the content of one of its inputs changes. build/ begins empty in a checkout; it may be made a link to a cache folder by hand. `make LEVEL=... views` writes the partition's abstract and one Liberty view per corner. The integration notes under doc/ describe the block for the chip team.

## Tools

The sign-off command `signoff` must be installed; it is the project's sign-off, configured in signoff/ for each level. The synthesis, layout, simulation and equivalence tools, their versions and the steps that each one runs are listed in the README under tools/. The Python model runs on Python 3 alone.
