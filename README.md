# Llanfyllin-SSBS

Llanfyllin-SSBS is the NR-U SS/PBCH block candidate search engine of a
handset modem. It takes the PBCH and DMRS resource elements of each
candidate position of a discovery window from the FFT, correlates the DMRS
against the eight i_SSB hypotheses of the configured cell, decides the best
hypothesis against a threshold, equalizes the PBCH of a detected candidate
into 8-bit LLRs, combines the LLRs of occasions that carry the same payload,
and streams the combined LLRs to the polar decoder. It is one flat ASAP7
block with a 1.2288 GHz core clock, an asynchronous 250 MHz APB clock and six
SRAM macros.

![Placed layout](doc/layout.png)

Routed layout at 2 segments (commit ad3c2af), with fill: LVT cells grey, SLVT
cells orange, SRAM macros blue, M8 and M9 supply straps, soft blockages
green. Drawn by `scripts/layout_picture.py` from the routed DEF.

## Status

The design is not signed off. The whole run of `signoff run
signoff/ssbs.toml` on the routed design ends SIGNOFF OPEN: 26 checks pass,
and hold in the shift mode and slew and port buffers in the electrical check
stand in signoff/pending with their figures (runs/first_signoff.rst). A
second run with --record wrote runs/signoff.csv. The RTL is not frozen
yet. The figures below come from that run (RTL of commit 2b21b55, flow
stages of commit ad3c2af) unless the source says otherwise.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, func mode | 813.8 ps, setup at SS | +1.5 ps at SS, +49.5 ps at TT, +72.7 ps at FF | sign-off slack |
| Hold, func mode | 8 ps uncertainty, SS and FF | +20.1 ps at SS, +0.9 ps at FF | sign-off slack |
| APB clock | 4 ns, asynchronous | included in the func figures above | sign-off slack |
| Scan shift | 10 ns | setup +620.5 ps at SS; hold -16.2 ps at FF on 41 endpoints (open) | sign-off slack |
| Port budgets, uncertainty, derates | as the specification | sdc, constrained and exceptions pass | sign-off |
| Port registers | within 40.7 ps of the mean clk arrival | 35.4 ps | sign-off clocks |
| Clock tree | built, sharp edges | skew 96 ps, clock-pin slew 40.5 ps | sign-off clocks |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | 20 pins up to 345 ps against 320 ps; 44 ports unbuffered (open) | sign-off electrical |
| SLVT share | at most 28% | 14.3% | make targets |
| Utilization at the floorplan | 52% | 51.84% with scan flops, taps and macros (54.35% routed) | runs/beat_zero_flag.rst |
| Outline | rectangle of about 1.5:1 | core 206.55 x 137.70 um, die 210.87 x 142.02 um | sign-off placement |
| Placed cells | about 50,000 (estimate) | 74,294 (open) | sign-off placement |
| Routing | no overflow or violations, signals on M1 to M7 | 0 overflow, 0 violations, 360 mm | sign-off routing |
| DRC and LVS | no error beyond a stock block's | drc and lvs pass | sign-off |
| Static IR drop | 3% per rail | 2.32% (estimate: macro power assumed) | sign-off ir |
| Power | | 53.1 mW at TT on the workload (estimate) | sign-off power |
| Decision tail | at most 26 cycles | 18 cycles | bench, test=workload |
| Throughput | at most 450 cycles per candidate | 445 cycles | bench, test=workload |
| Scan chains | 12, each within 5% of the mean | 12 of 641 or 642 flops, 5 lockup latches | make check-floorplan |
| Accumulator file | area, worst read and write slack from the routed database, cells inside their region | 929 um2 in 7,048 cells, all inside the 2,793 um2 fence; read +467 ps, write +58 ps (func, SS, extracted) | make targets |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.0%; 96.7% and 90.0% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF Liberty, SPEF, SDC, scan DEF | built by `make final` and `make views` from the routed database | build/ssbs/views |

Every figure that rests on the fakeram Liberty (typical view only, derated
by 10%) or on the assumed macro power is an estimate.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file, top `ssbs` |
| model/ | bit-exact reference model and the vector generator |
| tb/ | self-checking top-level testbench and the SRAM simulation models |
| tests/cases/ | vectors written by `model/make_cases.py` |
| tests/four_state/ | Icarus four-state check of the control outputs after reset |
| constraints/ | SDC by mode: func, shift, and the merged flow SDC |
| flow/ | ORFS synthesis settings and the OpenROAD stages |
| scripts/ | floorplan and scan check, layout picture |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

## Tools

The flow needs Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts with
its ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3, jq and
`signoff`, the project's sign-off command. Only a SIGNOFF PASS from
`signoff run signoff/ssbs.toml` signs the block off.

## Use

    make check         # the test command: sign-off function checks, model self-check,
                       # four-state check, flow through global placement, early sign-off
                       # and the floorplan and scan check
    make signoff       # every stage to GDS, the hand-off views, the whole sign-off run
                       # and the own checks of the final database
    make detail        # synthesis through detailed placement and repair
    make early         # signoff --early on the placed database
    make final         # clock tree, routing, ECO, fill and GDS
    make views         # LEF, netlists, SPEF, SDC, SS and FF Liberty, scan DEF
    make targets       # placed cells, SLVT share, accumulator file, port registers
    make clocks        # skew, insertion delay and port registers in both modes
    make check-scan-shift    # a pattern through every chain of the hand-off netlist
    make check-bad-inputs    # each own check on a broken copy of its input

`build/` holds every result and is rebuilt from committed files. A stage is
redone when the content of its inputs changes. `make signoff
SIGNOFF_ARGS=--record` also renews runs/signoff.csv.
