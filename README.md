# Tyrannulet-SND

Tyrannulet-SND is the NDP sounding transmit engine of an eight-chain Wi-Fi 7 access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz (709 ps). The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Layout of tyr_snd](runs/tyr_snd.png)

## Targets and results

Figures are from the sign-off command unless the source names one of the project's own checks. PART3 is the whole sign-off run of the partition on its final layout (built from the files of commit 44ec6ee), TOP4 the whole run of the top on its final layout (commit 37883da, which rebuilds it bit for bit). runs/runs.rst lists every run, runs/closure.rst the runs that closed both levels, and runs/signoff.csv the figures that the command recorded.

| target | limit | tyr_part | tyr_snd | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, every mode and corner | slack >= 0 at 709 ps | +9.2 ps (shift +350 ps) | 0.0 ps at a lockup latch that borrows time; +1.6 ps on flops | PART3, TOP4 |
| hold at FF, TT and SS, every mode | slack >= 0 | +6.3 ps | +7.8 ps | PART3, TOP4 |
| flat timing of the hierarchy | slack >= 0 | | setup: every path meets (worst +7.7 ps) but two held scan inputs, -103.2 ps and -21.0 ps against one core period (open); hold +6.95 ps | own check-timing |
| clock uncertainty, setup and hold | 21 ps, 8 ps | applied | applied | sign-off sdc |
| APB and TAP clocks, asynchronous | 5.0 ns, 20.0 ns | | crossings bounded by 709 ps | sign-off sdc, constrained |
| port budgets: descriptor, IFFT, APB, TAP, scan | 390 ps, 250 ps, 2.25 ns, 8 ns, 4 ns | partition share written | written from the mean clock arrival | sign-off sdc |
| synthesized cells | 124,000 and 72,000 at most | 41,131 | 39,349 of its own | sign-off size |
| hold buffers | under 7% of cell area | 1.40% | 1.60% | own check-hold |
| SLVT cells | 35% at most | 22.0% | 7.9% | own check-slvt |
| partition utilization, cells over the core less the macros | 62% | 62.5% | | flow report, floorplan check |
| channels | 12 um at most | | 11.77 to 11.88 um | own check-channels |
| routing layers | M1-M6; M1-M7, M8 and M9 for power | met | met | sign-off routing |
| static IR drop at the workload's power | 0.4%; 2.0% | 0.37% VDD, 0.30% VSS | 1.14% VDD, 1.18% VSS | PART3, TOP4 |
| power at the workload, TT | | 68.3 mW | 299.6 mW | PART3, TOP4 |
| DRC deck, LVS | no violation | 0, clean | 82 markers of M4.S.2 (open); LVS clean | PART3, TOP4 |
| skew at the port registers across the hierarchy | | | within 20.3 ps (SS) and 17.8 ps (FF) of the mean | own check-skew |
| symbol time, secure eight-stream 320 MHz | 5,516 cycles at most | | 5,466 | bench figure symbol_cycles |
| memory BIST of all 71 macros | 20,000 cycles at most | | 5,128 | bench figure bist_cycles |
| scan chains | 64; a partition's within 2%; no top chain longer | 12 of 523-524 flops | 16 of at most 424 flops | own check-scan, scan shift simulation |

## State

The design is **not signed off**. The top's whole run TOP4 passed 28 checks, timing in every mode and corner, IR, power, LVS, crossings, gate-level runs, coverage, mutants and levels among them, and failed the DRC deck alone: 82 markers of one M4 spacing rule inside the partitions, where a power via at the SRAMs' pin edge comes 37 nm from a pin wire (runs/closure.rst gives the diagnosis and the fix, not yet made).

The partition has SIGNOFF PASS in PART3, every check passing; its deck output lists markers of the same M4 rule at its SRAM pin edges, which that run did not count, so its layout carries the fault that the top's run fails.

Open, each in signoff/pending with its figure: the top's DRC markers (tyr_snd:drc), and flat timing across the hierarchy on two held scan inputs, whose bound of one core period (the specification's cap on a maximum delay) the top-level routes to the far partition's first scan flops cannot meet; the scan inputs are only taken in shift, where they have 4 ns.

Own checks run on the final layouts: hold buffers, SLVT share, channels, scan chains and their map, flat timing, port skew, the routed-database check, the scan shift simulation through all 64 chains, the four-state run from reset (RTL and both synthesized netlists), and equivalence of both final netlists with the RTL.

The RTL was frozen at commit 9166ff4. One change followed, with the reason that the plan under doc/ records: the reset synchronizer's test-mode choice (commit 84d94a9), for the crossing check.

## Building and testing

    make ci                      # what CI runs
    make LEVEL=tyr_part finish   # a level from RTL to GDS; the top builds the partition first
    make signoff                 # every level to GDS, then the sign-off command and the project's own checks

The flow keeps each stage's database under build/LEVEL/ and redoes a stage only when the content of one of its inputs changes. `make LEVEL=... views` writes the partition's abstract and one Liberty view per corner.

## Tools

The sign-off command `signoff` must be installed; it is the project's sign-off, configured in signoff/ for each level. The synthesis, layout, simulation and equivalence tools, their versions and the steps that each one runs are listed in the README under tools/. The Python model runs on Python 3 alone.
