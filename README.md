# Tyrannulet-SND

Tyrannulet-SND is the NDP sounding transmit engine of an eight-chain Wi-Fi 7 access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz (709 ps). The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Layout of tyr_snd](runs/tyr_snd.png)

## Targets and results

Figures are from the sign-off command unless the source names one of the project's own checks. PART1 is the first whole sign-off run of the partition, PART2 the checks repeated on its final layout (commit 466ebfa), TOP1 the whole run of the top (commit 9166ff4), TOP2 the timing checks and TOP3 the power, IR and grid checks on the rebuilt top (its layout from the files of commit dff11be and later). runs/runs.rst lists every run.

| target | limit | tyr_part | tyr_snd | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode | slack >= 0 at 709 ps | +10.1 ps (shift +358 ps) | -1.4 ps, 3 endpoints (open) | PART2, TOP2 |
| hold at FF and SS, every mode | slack >= 0 | +7.6 ps | met | PART2, TOP2 |
| flat timing of the hierarchy | slack >= 0 | | setup -5.5 ps on IFFT ready into P1, -89.6 ps on a held scan input (open); hold +7.8 ps | own check-timing |
| clock uncertainty, setup and hold | 21 ps, 8 ps | applied | applied | sign-off sdc |
| APB and TAP clocks, asynchronous | 5.0 ns, 20.0 ns | | crossings bounded by 709 ps | sign-off sdc, constrained |
| port budgets: descriptor, IFFT, APB, TAP, scan | 390 ps, 250 ps, 2.25 ns, 8 ns, 4 ns | partition share written | written from the mean clock arrival | sign-off sdc |
| synthesized cells | 124,000 and 72,000 at most | 41,131 | 39,424 of its own | sign-off size |
| hold buffers | under 7% of cell area | 1.0% | 2.9% | own check-hold |
| SLVT cells | 35% at most | 18.6% | 12.0% | own check-slvt |
| partition utilization, cells over the core less the macros | 62% | 60.3% (open) | | flow report, floorplan check |
| channels | 12 um at most | | 11.77 to 11.88 um | own check-channels |
| routing layers | M1-M6; M1-M7, M8 and M9 for power | met | met | sign-off routing |
| static IR drop at the workload's power | 0.4%; 2.0% | 0.33% | 1.03% VDD, 1.22% VSS | PART2, TOP3 |
| skew at the port registers across the hierarchy | | | within 18.9 ps of the mean | own check-skew |
| symbol time, secure eight-stream 320 MHz | 5,516 cycles at most | | 5,466 | bench figure symbol_cycles |
| memory BIST of all 71 macros | 20,000 cycles at most | | 5,128 | bench figure bist_cycles |
| scan chains | 64; a partition's within 2%; no top chain longer | 12 of 523-524 flops | 16 of at most 424 flops | own check-scan, scan shift simulation |

## State

The design is **not signed off**. Closed at both levels: the testbench (eight runs, about 36 s), coverage, mutants (26 of 30 over all modules, 16 of 20 in control logic), gate-level runs from random starts, equivalence and the RTL check, placement, grid, routing with no DRC violation, LVS, macros, parasitics, clock checks, the constraint checks and power. The partition also meets slack in every mode and corner, the electrical rules, its IR drop, the DRC deck and gate-level runs on its final layout (PART2), and the top meets its IR drop (TOP3).

Open, each in signoff/pending with its figure: the top's last 1.4 ps of setup and two slews 7 ps over their limit, the reset crossing of the rebuilt top, the top's DRC deck (not finished), the partition's utilization of 60.3%, flat timing across the hierarchy, and the record and levels checks, which need a whole passing run of each level.

The RTL is frozen at commit 9166ff4; the plan under doc/ gives the rule for later changes.

## Building and testing

    make ci                      # what CI runs
    make LEVEL=tyr_part finish   # a level from RTL to GDS; the top builds the partition first
    make signoff                 # every level to GDS, then the sign-off command and the project's own checks

The flow keeps each stage's database under build/LEVEL/ and redoes a stage only when the content of one of its inputs changes. `make LEVEL=... views` writes the partition's abstract and one Liberty view per corner.

## Tools

The sign-off command `signoff` must be installed; it is the project's sign-off, configured in signoff/ for each level. The synthesis, layout, simulation and equivalence tools, their versions and the steps that each one runs are listed in the README under tools/. The Python model runs on Python 3 alone.
