# Tyrannulet-SND

Tyrannulet-SND is the NDP sounding transmit engine of an eight-chain Wi-Fi 7 access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz (709 ps). The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Placement of tyr_snd](runs/tyr_snd_placement.png)

## Release

Release 1.3 adds one function in metal alone on release 1.2's base layers: a descriptor with fewer LTF symbols than streams is taken and discarded like the other faulty descriptors and sets ERROR[2], and the ID register's revision reads 3 (interface specification, Faulty descriptors). `rtl/` holds the release's function. make rebuilds both levels' base layouts from release 1.2's sources, which it makes by taking `eco/ltf_rule.patch` back out of a copy of `rtl/` and checks against `eco/base_rtl.sha256`, and `make check-base` finds both final DEFs equal to release 1.2's. The ECO stage (`make eco`, plan section Metal-only changes) finds where the change enters the base's logic, builds the rest from the spare cells alone, gives each descriptor port that the change reads a spare inverter or buffer of its own, and maps the change onto the top's spares. It then times every path of the change at SS, TT and FF, buffers the long new nets and pads the short paths into the LTF comparison's register from free spares: 46 spares in 7 of the top's 52 groups (28 mapped, 2 buffers and 11 hold pads added by the repair, 5 ties), 76 nets rerouted, every cell, fill and tap in place. The partition is release 1.2's, unchanged. The interface specification also states now when a table or coefficient write that `rst_n` ends with PSLVERR still lands (APB, Writes ended by rst_n): if `rst_n` is still high at the seventh (table) or eighth (coefficient) rising `clk` edge after the access edge. The `resets` test checks every offset of its sweep against that edge, and copies of the RTL that decide one cycle late or early fail it.

The top's ECO configuration (signoff/tyr_snd_eco.toml, frozen to release 1.2's routed top) passed every check but one in TOP17, a whole `signoff run --record` on the stage's layout: frozen (0 cells added, removed, resized or moved), slack (hold +4.5 ps, setup met in every mode), electrical, equiv, lvs, drc, ir and mutants among the 29 that passed, and record wrote its 16 figures to runs/signoff.csv. levels failed there only because that build folder held no partition run of its own. The stage's own 5 ps margins are not reached: hold +0.6 ps at FF at the comparison's register and setup +0.9 ps on ERROR[2]'s read path in its own analysis, and two hold pads' nets run over the plan's 40 um bound; signoff/pending lists them as `tyr_eco_margins` and runs/eco_ltf_rule.rst gives the cause and what new base layers would need. Release 1.3 is commit ab47fd9, and its top is signed off. In CLEAN19, `make signoff SIGNOFF_CORES=12` from a fresh clone of ab47fd9 with an empty build folder, both levels gave SIGNOFF PASS with the record compared: the partition with 29 checks, built unchanged from release 1.2's sources, and the top's ECO configuration with 31, frozen included; `make check-base` found both rebuilt final DEFs equal to release 1.2's, and every project script passed, among them flat timing across the hierarchy, the top's equivalence proof with the spare flops renamed by the ECO's table, scan (the three new flops in no chain, their and the pads' untestable faults named), BIST through TAP and APB on the final netlists, IR drop across the levels, hold buffers, SLVT and spares; exit 0 after 4,442 s (runs/make_signoff_ab47fd9.txt). CI from a fresh clone of ab47fd9 passed 18 of 18 steps in 18 min 8 s, the ECO of the top, its timing repair and the proof of its netlist included; the commits after it change only records and this README.

| release | commit | run | verdict |
|---|---|---|---|
| 1.3 | ab47fd9 | CLEAN19, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,442 s (runs/make_signoff_ab47fd9.txt) | SIGNOFF PASS at both levels with the record compared, the top from its ECO configuration with frozen applicable; every own script passing; the ECO stage's 5 ps margins open |
| 1.3 (first layout) | e7f6bbe | CLEAN16, 5,047 s (runs/make_signoff_e7f6bbe.txt) | partition SIGNOFF PASS; top's ECO SIGNOFF FAIL (slack, electrical, record); replaced by ab47fd9 |
| 1.2 | b438b76 | CLEAN15, `make signoff SIGNOFF_CORES=12` from a fresh clone, 4,812 s (runs/make_signoff_b438b76.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.1 | 5d01dd0 | CLEAN13, `make signoff SIGNOFF_CORES=12` from a fresh clone, 3,965 s (runs/make_signoff_5d01dd0.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.0 | 0f5a8e6 | CLEAN, `make signoff` from a fresh clone, 7,807 s (runs/make_signoff_0f5a8e6.txt) | SIGNOFF PASS at both levels, every own script passing |

Release 1.2 carried spare cells in both levels' base layers (49 groups in each partition and 52 at the top, held within 30 um and 40 um of every logic cell by `make check-spares`), the revision field driven by tie-cell pairs, and the ECO stage, rehearsed then with the revision alone (runs/eco_revision_3.rst). Releases are named by commit; the repository keeps the branch alone. Releases 1.0, 1.1 and 1.2 stay buildable from their commits; 1.0 and 1.1 read 1 as the ID's low byte and 1.2 reads 2. Commit 67dc934 was also signed off clean (CLEAN12, runs/make_signoff_67dc934.txt); 1.1 replaced it because one register broke the plan's skew target at FF.

The integration notes under doc/ describe the block for the chip team, the spare cells and how a metal fix uses them, and `make handoff` writes the views with the spare map.

## Targets and results

Figures are from the sign-off command unless the source names one of the project's own checks. The partition's come from CLEAN15, the clean `make signoff` of release 1.2, whose layout CLEAN16 and CLEAN19 rebuilt unchanged (the same figures, power 69.0 mW with release 1.3's workload). The top's come from CLEAN15 for release 1.2's top (PART9 and TOP16, which runs/signoff.csv records) and, where the row says 1.3, from TOP17, the whole run that recorded release 1.3's ECO configuration, whose figures CLEAN19 matched. runs/runs.rst lists every run, runs/spares.rst the runs that built the spare cells, runs/eco_ltf_rule.rst the ECO of release 1.3, runs/worst_paths.txt the worst five paths of release 1.2's levels, and runs/signoff.csv the figures that the command recorded.

| target | limit | tyr_part | tyr_snd | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 at 709 ps | +17.1 ps (shift +304.4 ps) | 1.2: +19.5 ps on flops (shift +252.0 ps); 1.3: met in every mode (TOP17) | sign-off slack, runs/worst_paths.txt |
| hold at FF, TT and SS, every mode | slack >= 0 | +9.7 ps | 1.2: +7.7 ps; 1.3: +4.5 ps (FF), +12.0 ps (TT), +22.4 ps (SS) at the LTF comparison's register (TOP17) | sign-off slack |
| lockup latch that borrows (scan_lockup_63_3) | | | 0.0, the next stage keeps over 500 ps | sign-off slack |
| flat timing of the hierarchy | slack >= 0 | | 1.2: setup +17.1 ps on flops (latches 0.0), hold +7.7 ps; 1.3: no negative slack (CLEAN19) | own check-timing |
| metal-only change of release 1.3 | base layers, ports, pins and outline of release 1.2 | unchanged | 0 cells added, removed, resized or moved; 76 nets rerouted; 46 spares used in 7 groups | sign-off frozen (TOP17), ECO stage, own check-spares |
| rebuilt base layouts | equal to release 1.2's | final DEF equal | final DEF equal | own check-base (CLEAN19) |
| port registers across the partitions' pins within 5% of the period of their mean | 35.5 ps | | 11.5 ps (SS), 22.6 ps (FF) | own check-skew |
| top's registers, skew | 40 ps (SS), 25 ps (FF) | | 14.0 ps, 16.6 ps | own clock report |
| top's port registers, skew, func and shift | 10 ps | | 3.5 and 5.3 ps (SS), 6.4 and 9.6 ps (FF) | own clock report |
| partitions' registers against the top's, mean | within 10 ps at SS and FF | | +4.8 ps (SS), +7.9 ps (FF) | own clock report |
| clock uncertainty, setup and hold | 21 ps, 8 ps | applied | applied | sign-off sdc |
| port budgets: descriptor, IFFT, APB, TAP, scan | 390 ps, 250 ps, 2.25 ns, 8 ns, 4 ns | partition share written | from the mean clock arrival | sign-off sdc |
| synthesized cells | 124,000 and 72,000 at most | 40,890 | 39,571 | sign-off size |
| spare groups, spare cells | a group within 30 um (partition) and 40 um (top's corner) of every logic cell | 49 groups, 1,127 cells | 52 groups, 1,196 cells | own check-spares |
| spare area | 2% of the cell area at most | 107.9 um2, 1.62% | 114.5 um2, 1.79% | own check-spares |
| farthest logic cell from a spare group | 30 um; 40 um | 26.4 um | 34.1 um (base); 57.8 um from the 45 groups that release 1.3 left whole, a figure | own check-spares |
| hold buffers | under 7% of cell area | 1.43% | 0.68% | own check-hold |
| SLVT cells | 35% at most | 19.9% | 13.6% | own check-slvt |
| partition utilization, cells over the core less the macros | 62%, within the floorplan check's band (54% to 64%) | 61.8% placed, 63.8% final with spares, tree and hold buffers | | floorplan check, flow report |
| die area | 34,100 um2 and 348,000 um2 at most | 33,902 um2 | 346,002 um2 | sign-off goals |
| channels | 12 um at most | | 11.88 to 11.99 um | own check-channels |
| routing layers | M1-M6; M1-M7, M8 and M9 for power | met | met | sign-off routing |
| static IR drop at the workload's power | 0.4%; 2.0% | 0.26% VDD, 0.25% VSS | 1.15% VDD, 1.19% VSS (1.3: 1.15% and 1.19%, TOP17) | sign-off ir |
| IR drop across the levels | 2.4% | | 1.45% (1.3: 1.45%) | own check-ir |
| power at the workload, TT | | 68.8 mW (1.3 workload: 69.0 mW) | 301.8 mW (1.3: 301.9 mW, TOP17) | sign-off power |
| DRC deck, LVS | no class beyond a stock block's | clean on the drawn 72 of 360 windows, and on two more draws | clean on the drawn 693 of 3,465 windows, and on two more draws | sign-off drc, lvs; `--only drc --seed 2` and `--seed 3` |
| symbol time, secure eight-stream 320 MHz | 5,516 cycles at most | 5,466 | 5,466 | bench figure symbol_cycles |
| memory BIST of all 71 macros | 20,000 cycles at most | 5,129 (BIST_CYCLES) | 5,129 (BIST_CYCLES); 5,445 through the TAP and 5,233 through APB at the ports | bench figure bist_cycles; own bist-sim |
| scan chains | 64; a partition's within 2%; no top chain longer | 12 of 523-524 flops | 16 of at most 424 flops | own check-scan, scan shift simulation |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | release 1.3's RTL: 28 of 30, 19 of 20 control (default draw); 29 and 30 of 30 on the draws of seeds 2 and 3; the partition's draw 29 of 30 | | sign-off mutants |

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

signoff/pending lists what stays open. What remains open against the plan's own targets and the reviews:

- The ECO stage's own 5 ps margins on release 1.3's change are not reached: hold +0.6 ps at FF at the register of the LTF comparison and setup +0.9 ps on ERROR[2]'s read path in the stage's analysis (sign-off reads hold +4.5 ps at FF), and two hold pads' output nets run 42.1 um and 77.6 um from XNOR2xp5 drivers, over the plan's 40 um bound. From one descriptor bit the comparison's short and long paths differ by much of the port's hold-to-setup window, a pad from a group 40 um away costs more setup at SS than it gains hold at FF, and the spares near the short paths' pins ran out after 11 pads. ERROR[2]'s read term still enters after the read multiplexer's last stage. New base layers with delay cells in the spare mix, more spare groups near the descriptor ports and a group beside the read multiplexer's last stage would close the margins (runs/eco_ltf_rule.rst). signoff/pending lists this as `tyr_eco_margins`, which the stage reads to write its layout rather than stop.
- The ECO stage chooses its substitutions by a heuristic search under random patterns, proved by SAT. It repeats exactly at the Python hash seed that the stage fixes; before the seed was fixed, runs of the same change gave 21 to 24 spares, and other seeds were not tried.
- The partition's registers spread 30.9 ps at both corners on PART9, against 15.4 ps (SS) on PART5: one leaf (`clkbuf_leaf_228_clk`) drives reader and writer registers up to 40 um away. The worst pair of a partition register and a top register is 38.9 ps (SS) and 42.1 ps (FF), without a limit. Both need new base layers and stay open.
- In shift the top's port registers spread 9.6 ps at FF against the plan's 10 ps.
- The SRAMs lead their level's registers by 31.0 ps (partition) and 37.3 ps (top) at SS and 19.4 and 21.8 ps at FF, under the 40 ps that the settings ask; their paths meet in sign-off. New base layers would be needed.
- The partition's final utilization is 63.8% with spares, tree and hold buffers, within the floorplan check's band but above the plan's 62%.
- The mutant check on release 1.3's RTL leaves M4, M7 and M8 on the default draw (28 of 30, 19 of 20 control), M9 on the draw of seed 2 (29 of 30, 20 of 20) and M16 on the draw of seed 3 (30 of 30, 19 of 20); the partition's draw leaves P2 and P3 (29 of 30, 19 of 20). No port of the top shows any of them; the design review gives each reason. M16's header gap is specified at the partition's broadcast input, which lies inside the top, and the testbench may not reach inside the design, so no check at a port can see it.
- DRC runs on the windows that the deck draws: 72 of 360 in the partition and 693 of 3,465 at the top; two more draws of each passed in release 1.2.
- The clocking review's reading of the requirements' lockup latches at partition scan ports is left as the plan has it (design review, C7). The top's timing views cannot carry the scan multicycle and the held-input bounds, which the chip takes from the hand-off SDC (integration notes).
- The requirements keep a frozen design's RTL as it is and put an ECO's RTL change in eco/ as a patch applied to a copy. Here `rtl/` holds release 1.3's function and the patch is applied in reverse to rebuild the base, checked file by file against release 1.2's sums and by the equal final DEFs.

The RTL was frozen at commit 9166ff4. These changes followed, each with the reason that the plan or the run record gives: the reset synchronizer's test-mode choice (commit 84d94a9), the partition's BIST mode and start registered at its pins (commit 93e128f), the ID register's low byte as the layout revision from tie-cell pairs (commit 86533df), and release 1.3's rule on the LTF count with its comparison registered from the descriptor input (commits 7dbb922 and f4b35c7).

## Building and testing

    make ci                      # what CI runs
    make LEVEL=tyr_part finish   # a level from RTL to GDS; the top builds the partition first
    make signoff                 # every level to GDS, then the sign-off command and the project's own checks
    make check-spares            # spare groups' reach, mix, ties and area on both final layouts
    make handoff check-handoff   # hand-off views of both levels with the chain, BIST and spare maps, and their check
    make eco                     # the release's metal-only change (eco/ltf_rule.patch) on the top's routed base
    make check-base              # the rebuilt base layouts against release 1.2's final DEFs
    make pictures                # placement pictures of both levels and the partition's congestion map
    make clock-report-modes      # clock insertion and skew of both final layouts in every mode
    make boundary-paths          # worst paths across the partitions' edges and the scan ports, by kind

The flow keeps each stage's database under build/LEVEL/ and redoes a stage only when the content of one of its inputs changes. build/ begins empty in a checkout; it may be made a link to a cache folder by hand. `make LEVEL=... views` writes the partition's abstract and one Liberty view per corner. The integration notes under doc/ describe the block for the chip team.

## Tools

The sign-off command `signoff` must be installed; it is the project's sign-off, configured in signoff/ for each level. The synthesis, layout, simulation and equivalence tools, their versions and the steps that each one runs are listed in the README under tools/. The Python model runs on Python 3 alone.
