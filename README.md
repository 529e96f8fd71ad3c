# Tyrannulet-SND

Tyrannulet-SND is the NDP sounding transmit engine of an eight-chain Wi-Fi 7 access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz (709 ps). The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Placement of tyr_snd](runs/tyr_snd_placement.png)

## Release

Release 1.0 is commit 0f5a8e6 (tag v1.0). `make signoff` from a fresh clone of that commit, with an empty build folder (run CLEAN), gave **SIGNOFF PASS at both levels**, with the recorded figures compared (check record), and every one of the project's own scripts passed: the scan shift through all 64 chains and its negative timing run, equivalence of both final netlists, the four-state runs, flat timing, port skew, hold, SLVT, channels, scan chains, IR across the levels, the clock report, memory BIST on the final netlists and the random-start runs (exit 0 after 7,807 s; runs/make_signoff_0f5a8e6.txt). CI from a fresh clone of that commit passed all 16 steps in 17 min 54 s.

CLEAN synthesized the top without the partition's timing views, because the recipe built them only when the top asked for them, so its top layout differs from the incremental build of the same commit (TOP5), which missed the project's port-skew check by 1.6 ps. Two later changes are not part of the release: the recipe now builds the partition's views first (245cd3f), and the top's ECO stage puts a clock buffer before each partition's clock pin (9e9c607), which aligns the partitions' registers with the top's. TOP6, the whole run of that top, passed every check that had finished when this commit was made (25 of 30, slack, hold, electrical, crossings, IR, power, LVS and gate-level runs among them; drc, mutants, levels, goals and record had not finished; runs/signoff_tyr_snd_top6.txt), and CI from a fresh clone of 9e9c607 passed all 16 steps in 21 min 37 s. A clean `make signoff` of the final commit has not been run.

The integration notes under doc/ describe the block for the chip team, and `make handoff` writes its views.

## Targets and results

Figures are from the sign-off command unless the source names one of the project's own checks. PART4 is the whole run of the partition (layout of 53f55aa, unchanged since, equal byte for byte to CLEAN's partition), CLEAN the release's run, TOP6 the run of the final top. runs/runs.rst lists every run, runs/signoff_closure.rst the runs that closed both levels, and runs/signoff.csv the figures that the command recorded.

| target | limit | tyr_part (PART4, CLEAN) | tyr_snd, release (CLEAN) | tyr_snd, final (TOP6) | source |
|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode and corner | slack >= 0 at 709 ps | +2.6 ps (shift +342 ps) | +14.2 ps on flops | +6.7 ps on flops | sign-off slack |
| hold at FF, TT and SS, every mode | slack >= 0 | +9.7 ps | +3.7 ps | +4.2 ps | sign-off slack |
| lockup latch that borrows (scan_lockup_63_3) | | | 0.0, the next stage keeps over 500 ps | 0.0, likewise | sign-off slack |
| flat timing of the hierarchy | slack >= 0 | | met | setup met, hold +4.78 ps | own check-timing |
| port registers across the partitions' pins within 5% of the period of their mean | 35.5 ps | | met | 21.2 ps (SS), 23.2 ps (FF) | own check-skew |
| clock uncertainty, setup and hold | 21 ps, 8 ps | applied | applied | applied | sign-off sdc |
| port budgets: descriptor, IFFT, APB, TAP, scan | 390 ps, 250 ps, 2.25 ns, 8 ns, 4 ns | partition share written | from the mean clock arrival | likewise | sign-off sdc |
| synthesized cells | 124,000 and 72,000 at most | 41,131 | 39,522 of its own | 39,522 | sign-off size |
| hold buffers | under 7% of cell area | 1.44% | 3.26% | 3.08% on TOP5 | own check-hold |
| SLVT cells | 35% at most | 20.0% | 7.3% | 8.0% on TOP5 | own check-slvt |
| partition utilization, cells over the core less the macros | 62% | 62.8% | | | flow report, floorplan check |
| die area | 34,100 um2 and 348,000 um2 at most | 33,944 um2 | 346,138 um2 | 346,138 um2 | sign-off goals |
| channels | 12 um at most | | 11.77 to 11.88 um | likewise | own check-channels |
| routing layers | M1-M6; M1-M7, M8 and M9 for power | met | met | met | sign-off routing |
| static IR drop at the workload's power | 0.4%; 2.0% | 0.34% VDD, 0.29% VSS | 1.15% VDD, 1.19% VSS | 1.15% VDD, 1.19% VSS | sign-off ir |
| power at the workload, TT | | 68.2 mW | 301.2 mW | passed, figure not yet written | sign-off power |
| DRC deck (693 of 3,465 windows at the top, as drawn), LVS | no class beyond a stock block's | clean | clean | LVS clean; DRC not finished | sign-off drc, lvs |
| symbol time, secure eight-stream 320 MHz | 5,516 cycles at most | | 5,466 | 5,466 | bench figure symbol_cycles |
| memory BIST of all 71 macros | 20,000 cycles at most | | 5,128 (BIST_CYCLES) | 5,445 through the TAP and 5,233 through APB on the final netlists | bench figure bist_cycles; own bist-sim |
| scan chains | 64; a partition's within 2%; no top chain longer | 12 of 523-524 flops | 16 of at most 424 flops | likewise | own check-scan, scan shift simulation |

Placed cells, the flow's count with tap cells and repair: 54,122 in each partition and 58,262 in the final top's own logic, 4 x 54,122 + 58,262 = 274,750 in all, 3.3% under the plan's estimate of 284,000 (sign-off counts 48,475 a partition and 47,921 at the top on TOP5 without tap cells, 241,821 in all).

Clock insertion and skew (own clock report with sign-off's extraction, late arrival; PART4, and TOP5 before the clock buffers):

| | SS | FF |
|---|---|---|
| partition's registers, mean insertion (skew) | 312.4 ps (27.3) | 185.8 ps (32.8) |
| top's registers, mean insertion (skew) | 719.6 ps (35.2) | 427.3 ps (21.3) |
| partitions' registers seen from the top's clock port, less the top's | -33.0 ps | -10.1 ps |
| SRAMs' lead over their level's registers, partition and top | 36.4 and 28.1 ps | 18.6 and 17.3 ps |

On TOP6 the clock buffers moved the partitions' clock pins from 381-390 ps to 418-420 ps at SS (the ECO's extraction). In CLEAN the partitions' registers came 15.1 ps (SS) and 5.6 ps (FF) before the top's.

## Open items

The top's clock tree is the tree builder's, with its insertion near the period at SS (about 720 ps); the designed trunk with taps at the partitions' clock pins is not built, and the partitions are aligned by one buffer each in the ECO stage instead. The 40 ps macro clock lead holds inside the partition at SS (36 ps) and shrinks at FF (19 ps); at the top it is withdrawn as a design figure (plan, Clocks). The top's abstract LEF is a rectangle that covers the notch, and its Liberty views cannot carry the scan multicycle and the held-input bounds (integration notes, Hand-off views). The random-start BIST run starts BIST through APB only. The DRC deck of the top runs on 693 of 3,465 windows, as the command draws them. TOP6 and a clean `make signoff` of the final commit are not complete.

The RTL was frozen at commit 9166ff4. One change followed, with the reason that the plan records: the reset synchronizer's test-mode choice (commit 84d94a9), for the crossing check.

## Building and testing

    make ci                      # what CI runs
    make LEVEL=tyr_part finish   # a level from RTL to GDS; the top builds the partition first
    make signoff                 # every level to GDS, then the sign-off command and the project's own checks
    make handoff check-handoff   # hand-off views of both levels with the chain and BIST maps, and their check
    make pictures                # placement pictures of both levels and the partition's congestion map
    make clock-report            # clock insertion and skew of both final layouts

The flow keeps each stage's database under build/LEVEL/ and redoes a stage only when the content of one of its inputs changes. build/ begins empty in a checkout; it may be made a link to a cache folder by hand. `make LEVEL=... views` writes the partition's abstract and one Liberty view per corner. The integration notes under doc/ describe the block for the chip team.

## Tools

The sign-off command `signoff` must be installed; it is the project's sign-off, configured in signoff/ for each level. The synthesis, layout, simulation and equivalence tools, their versions and the steps that each one runs are listed in the README under tools/. The Python model runs on Python 3 alone.
