# Tyrannulet-SND

Tyrannulet-SND is the sounding transmit engine of an eight-chain Wi-Fi access point. It takes NDP descriptors from the MAC scheduler and builds the frequency-domain LTF symbols of each NDP, secure ranging LTFs included, for the IFFT of every transmit chain. The top level `tyr_snd` holds the session key, two AES-256 counter-mode engines, the tone builder, the APB4 registers, the TAP and the BIST controller. It broadcasts six tone-stream values a cycle to four instances of the hardened partition `tyr_part`, each of which applies the spatial-mapping coefficients of two chains and fills their double-buffered grids. The design is implemented in ASAP7 at 1.41 GHz. The ports and registers are specified in the interface specification, and the structure, budgets and layout in the plan, both under doc/.

![Layout of tyr_snd](runs/tyr_snd.png)

The layout picture is added with the first routed top level.

## Targets

| target | limit | measured |
|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV, hold at FF too | 709 ps (1.41 GHz) | not yet run |
| APB clock `pclk`, TAP clock `tck` | 5.0 ns, 20.0 ns | not yet run |
| clock uncertainty, setup and hold | 21 ps, 8 ps | not yet run |
| crossings and asynchronous inputs | settled within 709 ps | not yet run |
| port budgets: descriptor, IFFT, APB, TAP | 390 ps, 250 ps, 2.25 ns, 8 ns | not yet run |
| port budget of the scan ports, in shift at 100 MHz | 4 ns | not yet run |
| synthesized cells, partition and top's own | 124,000 and 72,000 at most | not yet run |
| hold buffers | under 7% of cell area | not yet run |
| SLVT cells | 35% of cells at most | not yet run |
| utilization of the partition (cells over the core less the macros) | 62% | not yet run |
| channels between partitions | 12 um at most | not yet run |
| routing layers: partition, top | M1 to M6, M1 to M7 (M8 and M9 for power) | not yet run |
| static IR drop at the workload's power, partition and top | 0.4%, 2.0% | not yet run |
| cycles between symbols of a secure eight-stream 320 MHz NDP | 5,516 at most | not yet run |
| memory BIST of all 71 macros | 20,000 cycles at most | not yet run |
| scan chains | 64, each partition's within 2% of each other, no top chain longer | not yet run |

## State

The interface specification, the reference model with its tests, the RTL of both levels, the constraints of the four modes (func, shift, capture, bist) and the sign-off configurations are written. No check of the sign-off command has passed on a layout yet, so nothing beyond the sources is closed. The testbench runs, the layout of both levels and every check that needs a layout are open, and the design is not signed off. Items that fail now are listed in signoff/pending.

## Tests

    make ci

This runs the source and testbench checks of the sign-off command on both levels, the model's tests, the flow at full size at each level, the constraints checks on the placed layouts, the floorplan and scan checks, and the equivalence check of the last netlist. `make signoff` rebuilds every level to GDS and runs the whole sign-off.

## Tools

The sign-off command `signoff` must be installed. Sign-off is run with the configurations in signoff/, one for each level. The synthesis, layout, simulation and equivalence tools, their versions and the steps that each one runs are listed in the README under tools/.
