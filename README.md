# Tyrannulet-SND

Tyrannulet-SND is the NDP sounding transmit engine of an eight-chain Wi-Fi 7 access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz (709 ps). The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Placement of tyr_snd](runs/tyr_snd_placement.png)

## Release

Release 1.1 is commit 5d01dd0. It builds the top's clock distribution from the corner, a trunk of repeaters to each partition's clock pin and a local tree for the top's registers, which lowers the top's insertion from 720 ps to 514 ps at SS and aligns the partitions' registers with the top's within 5 ps at SS and FF. It registers the partition's BIST mode and start at its pins, keeps the north arm's fan-out registers in the corner, gives the hand-off an L-shaped abstract of the top with the notch free, and adds a random-start BIST run through the TAP. A `make signoff SIGNOFF_CORES=12` of it from a fresh clone with an empty build folder (run CLEAN13) gave SIGNOFF PASS at both levels with the recorded figures compared, and every project script passed, flat timing, the skew check, the scan and IR checks and both random-start BIST runs included: exit 0 after 3,965 s (runs/make_signoff_5d01dd0.txt). Its final DEFs equal those of PART5 and TOP12. CI from a fresh clone of the same commit passed 17 of 17 steps in 12 min 50 s. The commits after it change only the README, the records and the plan's text.

| release | commit | run | verdict |
|---|---|---|---|
| 1.1 | 5d01dd0 | CLEAN13, `make signoff SIGNOFF_CORES=12` from a fresh clone, 3,965 s (runs/make_signoff_5d01dd0.txt) | SIGNOFF PASS at both levels with the record compared, every own script passing |
| 1.0 | 0f5a8e6 | CLEAN, `make signoff` from a fresh clone, 7,807 s (runs/make_signoff_0f5a8e6.txt) | SIGNOFF PASS at both levels, every own script passing |

Releases are named by commit; the repository keeps the branch alone. Release 1.0 stays buildable from its commit. Commit 67dc934, the same design with the fan-out register in the channel between P2 and P3, was also signed off clean (CLEAN12, runs/make_signoff_67dc934.txt); 1.1 replaces it because that register broke the plan's skew target at FF.

The integration notes under doc/ describe the block for the chip team, and `make handoff` writes its views.

## Targets and results

Figures are from the sign-off command unless the source names one of the project's own checks. They come from CLEAN13, the clean `make signoff` of release 1.1; its layouts are those of PART5 (partition, built from the files of 93e128f) and TOP12 (top, 17efb9a), whose figures runs/signoff.csv records and the clean run compared. runs/runs.rst lists every run, runs/clock_trunk.rst the runs that built the clock trunk and the worst paths across the partitions' edges, runs/worst_paths.txt the worst five paths of each level, mode and corner, and runs/signoff.csv the figures that the command recorded.

| target | limit | tyr_part | tyr_snd | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 at 709 ps | +11.9 ps (shift +356.9 ps) | +16.7 ps on flops (shift +267.1 ps) | sign-off slack |
| hold at FF, TT and SS, every mode | slack >= 0 | +9.5 ps | +7.5 ps | sign-off slack |
| lockup latch that borrows (scan_lockup_63_3) | | | 0.0, the next stage keeps over 500 ps | sign-off slack |
| flat timing of the hierarchy | slack >= 0 | | setup +16.9 ps on flops (latches 0.0), hold +7.5 ps | own check-timing |
| port registers across the partitions' pins within 5% of the period of their mean | 35.5 ps | | 15.0 ps (SS), 17.1 ps (FF) | own check-skew |
| top's registers, skew | 40 ps (SS), 25 ps (FF) | | 18.0 ps, 16.6 ps | own clock report |
| partitions' registers against the top's, mean | within 10 ps at SS and FF | | -3.4 ps (SS), +4.5 ps (FF) | own clock report |
| clock uncertainty, setup and hold | 21 ps, 8 ps | applied | applied | sign-off sdc |
| port budgets: descriptor, IFFT, APB, TAP, scan | 390 ps, 250 ps, 2.25 ns, 8 ns, 4 ns | partition share written | from the mean clock arrival | sign-off sdc |
| synthesized cells | 124,000 and 72,000 at most | 40,890 | 39,801 | sign-off size |
| hold buffers | under 7% of cell area | 1.29% | 1.34% | own check-hold |
| SLVT cells | 35% at most | 19.5% | 8.9% | own check-slvt |
| partition utilization, cells over the core less the macros | 62% | 62.2% | | flow report, floorplan check |
| die area | 34,100 um2 and 348,000 um2 at most | 33,902 um2 | 346,002 um2 | sign-off goals |
| channels | 12 um at most | | 11.88 to 11.99 um | own check-channels |
| routing layers | M1-M6; M1-M7, M8 and M9 for power | met | met | sign-off routing |
| static IR drop at the workload's power | 0.4%; 2.0% | 0.37% VDD, 0.34% VSS | 1.15% VDD, 1.19% VSS | sign-off ir |
| power at the workload, TT | | 68.6 mW | 301.0 mW | sign-off power |
| DRC deck (693 of 3,465 windows at the top, as drawn), LVS | no class beyond a stock block's | clean | clean | sign-off drc, lvs |
| symbol time, secure eight-stream 320 MHz | 5,516 cycles at most | 5,466 | 5,466 | bench figure symbol_cycles |
| memory BIST of all 71 macros | 20,000 cycles at most | 5,129 (BIST_CYCLES) | 5,129 (BIST_CYCLES); 5,445 through the TAP and 5,233 through APB at the ports | bench figure bist_cycles; own bist-sim |
| scan chains | 64; a partition's within 2%; no top chain longer | 12 of 523-524 flops | 16 of at most 424 flops | own check-scan, scan shift simulation |

Placed cells, the flow's count with tap cells and repair: 52,670 in each partition and 57,054 in the top's own logic, 4 x 52,670 + 57,054 = 267,734 in all, 5.7% under the plan's estimate of 284,000 at the largest LANES of six.

Clock insertion and skew (own clock report with sign-off's extraction, late arrival, PART5 and TOP12; the plan, section Clocks, gives the design):

| | SS | FF |
|---|---|---|
| partition's registers, mean insertion from its port (skew) | 284.8 ps (15.4) | 171.6 ps (16.0) |
| top's registers, mean insertion (skew) | 513.9 ps (18.0) | 316.8 ps (16.6) |
| top's port registers, skew in func; in shift | 5.4 ps; 9.4 ps | 9.2 ps; 13.1 ps |
| partitions' clock pins | 236.4 to 254.4 ps | 145.3 to 169.1 ps |
| partitions' registers seen from the top's clock port, less the top's; worst pair | -3.4 ps; 26.0 ps | +4.5 ps; 32.7 ps |
| SRAMs' lead over their level's registers, partition and top | 36.6 and 32.6 ps | 21.4 and 15.1 ps |

Release 1.0's single tree had the top's registers at 719.6 ps (SS) and 427.3 ps (FF). The worst paths across the partitions' edges, by kind, in setup at SS (TOP6 with the single tree, then TOP12, `make boundary-paths`): broadcast 29.0 to 54.5 ps, configuration 11.1 to 73.1 ps, BIST control 15.5 to 104.1 ps, BIST status 15.3 to 50.9 ps, IFFT 1.1 to 16.2 ps, reset 46.1 to 20.4 ps; hold at FF stays at 10.6 ps or more (runs/clock_trunk.rst).

## Open items

Every check of the sign-off command passes at both levels and every one of the project's own scripts passes, so signoff/pending is empty. What remains open against the plan's own targets and the reviews:

- The top's port registers spread 13.1 ps at FF in shift mode, where the scan ports count among them, against the 10 ps that the plan sets for the port registers (9.2 ps in func). The reset into P2 and P3, now launched from the corner, keeps 20.4 ps of setup, and the worst IFFT output 16.2 ps, against 85.1 and 41.5 ps on TOP11; what moved the IFFT paths was not traced.
- The worst pair of a partition register and a top register lies 26.0 ps (SS) and 32.7 ps (FF) apart; it is reported without a limit. The partitions' aim of 8 ps before the top at SS comes from measured layouts, and the flow aligns the branches three times because its estimates of the trunk's long wires differ from the extraction by up to 30 ps (runs/clock_trunk.rst).
- The top's SRAMs lead the top's registers by 32.6 ps (SS) and 15.1 ps (FF), under the 40 ps that the settings ask; their paths meet in sign-off.
- The partition's own tree (285 ps at SS) was analysed and not shortened: six levels of cells carry 224 ps and no run past the SRAM rows adds a level (plan, Clocks).
- Eight mutant survivors of the top's mutant check change no port, and no test kills them: the grid writer's second_done comparison on lane 4, a grid read request stuck at 1, the reader's buffer select stuck at 0, tag_coef[24] stuck at 1, a collar's macro enable stuck at 1, a grid macro's clock-gate enable stuck at 1, the TAP's acknowledge synchronizer stuck at 1 and the last tag stage's valid bit without its reset. The design review and the bench's list of weaknesses give each reason; the first four were run on mutated copies of the RTL, the last four were read against the RTL and not run. One of them, the TAP's acknowledge, would show with tck faster than a third of clk, which the requirements' clocks exclude and no run drives. The check caught 26 of 30 over all mutants, against its bar of 85%.
- The clocking review's reading of the requirements' lockup latches at partition scan ports (at the inputs as well as the outputs) is left as the plan has it, with a latch at each partition scan output (design review, C7).
- The top's timing views cannot carry the scan multicycle and the held-input bounds, which the chip takes from the hand-off SDC (integration notes). The DRC deck of the top runs on 693 of 3,465 windows, as the command draws them.

The RTL was frozen at commit 9166ff4. Two changes followed, each with the reason that the plan or the run record gives: the reset synchronizer's test-mode choice (commit 84d94a9), for the crossing check, and the partition's BIST mode and start registered at its pins (commit 93e128f), for the setup that sign-off of PART4 read on the mode's fan-out (+2.6 ps).

## Building and testing

    make ci                      # what CI runs
    make LEVEL=tyr_part finish   # a level from RTL to GDS; the top builds the partition first
    make signoff                 # every level to GDS, then the sign-off command and the project's own checks
    make handoff check-handoff   # hand-off views of both levels with the chain and BIST maps, and their check
    make pictures                # placement pictures of both levels and the partition's congestion map
    make clock-report            # clock insertion and skew of both final layouts
    make boundary-paths          # worst paths across the partitions' edges and the scan ports, by kind

The flow keeps each stage's database under build/LEVEL/ and redoes a stage only when the content of one of its inputs changes. build/ begins empty in a checkout; it may be made a link to a cache folder by hand. `make LEVEL=... views` writes the partition's abstract and one Liberty view per corner. The integration notes under doc/ describe the block for the chip team.

## Tools

The sign-off command `signoff` must be installed; it is the project's sign-off, configured in signoff/ for each level. The synthesis, layout, simulation and equivalence tools, their versions and the steps that each one runs are listed in the README under tools/. The Python model runs on Python 3 alone.
