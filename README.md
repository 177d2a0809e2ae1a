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

The design is not signed off. The RTL, model, testbench, constraints and
the flow through detailed placement are complete, and the placement figures
below come from commit 2b21b55. The clock tree, routing and GDS stages of
commit ad3c2af ran once on that placement, with no overflow and no router
violations. The whole sign-off run on the routed design, the hand-off views
and the RTL freeze are open, and so is every target that only they measure.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, func mode | 813.8 ps at SS 0.63 V 100 C | setup WNS +2.1 ps, TNS 0 (placement parasitics, before the clock tree) | runs/beat_zero_flag.rst |
| APB clock, func mode | 4 ns, asynchronous | included in the func figures above | runs/beat_zero_flag.rst |
| Scan shift | 10 ns | setup WNS +613 ps (placement parasitics) | runs/beat_zero_flag.rst |
| Hold | 8 ps uncertainty, SS and FF | +9.8 ps func, +10.1 ps shift at FF (placement parasitics) | runs/beat_zero_flag.rst |
| Routed timing | setup and hold met in both modes | -15.4 ps setup, +6.1 ps hold after repair at global route; extracted figures wait for the sign-off run | runs/first_route.rst |
| Port registers | within 40.7 ps of the mean arrival on clk | 35.4 ps at SS, 31.2 ps at FF (routed, extracted) | make targets |
| Routing | no overflow, no router violations, signals on M1 to M7 | 0 overflow, 0 violations | runs/first_route.rst |
| Port budgets, uncertainty, derates | as the specification | `signoff --early`: sdc and constrained pass | CI |
| SLVT share | at most 28% | 14.7% | runs/beat_zero_flag.rst |
| Utilization at the floorplan | 52% | 51.84% with scan flops, taps and macros | runs/beat_zero_flag.rst |
| Outline | rectangle of about 1.5:1 | core 206.55 x 137.70 um, die 210.87 x 142.02 um | runs/beat_zero_flag.rst |
| Placed cells | about 50,000 (estimate) | 68,552 placed, 74,294 after the tree and routing repair | runs/segments.rst, make targets |
| Decision tail | at most 26 cycles | 18 cycles | bench, test=workload |
| Throughput | at most 450 cycles per candidate | 445 cycles | bench, test=workload |
| Scan chains | 12, each within 5% of the mean | 12 of 641 flops, within 0.05%, 5 lockup latches | runs/beat_zero_flag.rst |
| Static IR drop | 3% per rail | not run | open |
| Accumulator file | area, worst read and write slack from the routed database, cells inside their region | 929 um2 in 7,048 cells, all inside the 2,793 um2 fence; read +467 ps, write +58 ps (func, SS, extracted) | make targets |
| Hand-off views | GDS, LEF, netlist, SS and FF Liberty, SPEF, SDC, scan DEF | built by `make views` and `make final` from the first routed database; not yet checked by a whole sign-off run | open |

Timing before the clock tree uses the placer's parasitics, and every figure
that rests on the fakeram Liberty (typical view only, derated by 10%) is an
estimate.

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
    make detail        # synthesis through detailed placement and repair
    make early         # signoff --early on the placed database

`build/` holds every result and is rebuilt from committed files. A stage is
redone when the content of its inputs changes.
