# Tyrannulet-SND

Tyrannulet-SND is the NDP sounding transmit engine of an eight-chain Wi-Fi 7 access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz (709 ps). The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Placement of tyr_snd](runs/tyr_snd_placement.png)

## Targets and results

Figures are from the sign-off command unless the source names one of the project's own checks. PART4 is the whole sign-off run of the partition on its final layout (built from the files of commit 53f55aa), TOP5 the whole run of the top on its final layout (commit bb322db) with PART4's partition. Later commits change neither layout. runs/runs.rst lists every run, runs/signoff_closure.rst the runs that closed both levels, and runs/signoff.csv the figures that the command recorded.

| target | limit | tyr_part | tyr_snd | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode and corner | slack >= 0 at 709 ps | +2.6 ps (shift +342 ps) | +0.9 ps on flops; 0.0 at a lockup latch that borrows 91 ps, whose next stage keeps 567 ps | PART4, TOP5 |
| hold at FF, TT and SS, every mode | slack >= 0 | +9.7 ps | +4.3 ps | PART4, TOP5 |
| flat timing of the hierarchy | slack >= 0 | | setup met in every mode at SS and FF, hold +4.81 ps | own check-timing, TOP5 layout |
| clock uncertainty, setup and hold | 21 ps, 8 ps | applied | applied | sign-off sdc |
| APB and TAP clocks, asynchronous | 5.0 ns, 20.0 ns | | crossings bounded by 709 ps | sign-off sdc, constrained |
| port budgets: descriptor, IFFT, APB, TAP, scan | 390 ps, 250 ps, 2.25 ns, 8 ns, 4 ns | partition share written | written from the mean clock arrival | sign-off sdc |
| port registers within 5% of the period of their mean | 35.5 ps | 24.7 ps (SS) | 4.4 ps within the top (SS); 37.1 ps across the partitions' pins (open) | sign-off clocks; own check-skew |
| synthesized cells | 124,000 and 72,000 at most | 41,131 | 39,522 of its own | sign-off size |
| hold buffers | under 7% of cell area | 1.44% | 3.08% | own check-hold |
| SLVT cells | 35% at most | 20.0% | 8.0% | own check-slvt |
| partition utilization, cells over the core less the macros | 62% | 62.8% | | flow report, floorplan check |
| die area | 34,100 um2 and 348,000 um2 at most | 33,944 um2 | 346,138 um2 | sign-off goals |
| channels | 12 um at most | | 11.77 to 11.88 um | own check-channels |
| routing layers | M1-M6; M1-M7, M8 and M9 for power | met | met | sign-off routing |
| static IR drop at the workload's power | 0.4%; 2.0% | 0.34% VDD, 0.29% VSS | 1.15% VDD, 1.19% VSS | PART4, TOP5 |
| power at the workload, TT | | 68.2 mW | 300.8 mW | PART4, TOP5 |
| DRC deck, LVS | no class beyond a stock block's | clean | clean (693 of 3,465 windows, as the command draws them) | PART4, TOP5 |
| symbol time, secure eight-stream 320 MHz | 5,516 cycles at most | | 5,466 | bench figure symbol_cycles |
| memory BIST of all 71 macros | 20,000 cycles at most | | 5,128 (BIST_CYCLES); 5,445 through the TAP and 5,233 through APB on the final netlists | bench figure bist_cycles; own bist-sim |
| scan chains | 64; a partition's within 2%; no top chain longer | 12 of 523-524 flops | 16 of at most 424 flops | own check-scan, scan shift simulation |

Placed cells, the flow's count with tap cells and repair: 54,122 in each partition and 58,250 in the top's own logic, 4 x 54,122 + 58,250 = 274,738 in all, 3.3% under the plan's estimate of 284,000 (sign-off counts 48,475 and 47,921 without tap cells, 241,821 in all).

Clock insertion and skew (own clock report, sign-off's extraction, late arrival, PART4 and TOP5):

| | SS | FF |
|---|---|---|
| partition's registers, mean insertion (skew) | 312.4 ps (27.3) | 185.8 ps (32.8) |
| top's registers, mean insertion (skew) | 719.6 ps (35.2) | 427.3 ps (21.3) |
| partitions' registers seen from the top's clock port, less the top's | -33.0 ps | -10.1 ps |
| SRAMs' lead over their level's registers, partition and top | 36.4 and 28.1 ps | 18.6 and 17.3 ps |

## State

Both levels pass every check of the sign-off command on their final layouts. PART4, the partition's whole run with --record, gives **SIGNOFF PASS**. TOP5, the top's whole run with --record, passed every check, the DRC deck included, and failed only on a pending row (the DRC markers of the earlier layout), under which nothing failed any more; the row was removed after the run.

The project's own checks on the final layouts all pass but one: the port-register skew across the partitions' pins is 37.1 ps from its mean at SS against 35.5 ps, because the tree builder clocks the partitions' registers 33 ps before the top's. It stands in signoff/pending.

Open, beyond that item: the top's clock tree is the tree builder's, balanced against the partitions' views, with its insertion near the period at SS; the designed trunk with taps at the partitions' clock pins, and the delay that would align the two levels' registers, are not built. The 40 ps macro clock lead holds inside the partition at SS (36 ps) and shrinks at FF (19 ps); at the top it is withdrawn as a design figure (plan, Clocks). The top's abstract LEF is a rectangle that covers the notch, and its Liberty views cannot carry the scan multicycle and the held-input bounds (integration notes, Hand-off views). The random-start BIST run starts BIST through APB only.

CI (`make ci`) from a fresh clone of commit 0f5a8e6, with an empty build folder, passed all 16 steps in 17 min 54 s, while a clean `make signoff` ran beside it. The layouts that it built equal those of PART4 and TOP5 byte for byte (final DEF of each level).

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
