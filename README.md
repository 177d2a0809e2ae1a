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

![Routed layout](doc/layout.png)

Routed layout after the ECO stage (flow of commit 5a29758), with fill: LVT
cells grey, SLVT cells orange, SRAM macros blue, M8 and M9 supply straps,
soft blockages green. Drawn by `scripts/layout_picture.py` from the final DEF.

## Status

The block is signed off. A clean clone built every stage from synthesis
to the routed database at commit 8610e80. Updated to commit 5a29758, whose
inputs to those stages are the same, it ran `make signoff`, which added the
ECO stage, GDS and hand-off views and ran `signoff run signoff/ssbs.toml`.
That run ended `SIGNOFF PASS` in both modes at SS, TT and FF. The same run in the project's checkout, with the locked
limits compared and `--record`, ended `SIGNOFF PASS ssbs: 28 passed`, and
a run with `--release` ended `SIGNOFF PASS ssbs: 29 passed`
(runs/eco_signoff.rst). The RTL is
that of commit 2b21b55. The figures below come from that run unless the
source says otherwise.

The one open item is the project's own cell-count target: 74,917 placed
cells against the specification's estimate of about 50,000, with the
project's bar at +10%. It stands in signoff/pending, and `make targets`
fails on it. The size limit of the specification's limits file
(100,000 cells) is met.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, func mode | 813.8 ps at SS | setup WNS +3.2 ps at SS (TNS 0), +79.6 ps at TT, +107.2 ps at FF | sign-off slack |
| Hold, func mode | 8 ps uncertainty, SS and FF | +19.7 ps at SS, +4.4 ps at FF | sign-off slack |
| APB clock | 4 ns, asynchronous | included in the func figures above | sign-off slack |
| Scan shift | 10 ns | setup +618 ps at SS (TNS 0); hold +19.7 ps at SS, +4.4 ps at FF | sign-off slack |
| Port budgets, uncertainty, derates | as the specification | sdc, constrained and exceptions pass | sign-off |
| Port registers | within 40.7 ps of the mean clk arrival | 35.4 ps | sign-off clocks |
| Clock tree | built, sharp edges | skew 96.6 ps, clock-pin slew 39.0 ps, clk insertion 288 ps at SS | sign-off clocks |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | every pin and port passes | sign-off electrical |
| SLVT share | at most 28% | 14.1% | make targets |
| Utilization | 52% at the floorplan | 51.84% at the floorplan, 54.5% routed | floorplan report, sign-off placement |
| Outline | rectangle of about 1.5:1 | core 206.55 x 137.70 um, die 210.87 x 142.02 um | sign-off placement |
| Placed cells | about 50,000 (estimate) | 74,917 (open against the project's +10% bar) | sign-off placement, make targets |
| Routing | no overflow or violations, signals on M1 to M7 | 0 overflow, 0 router violations, 361 mm | sign-off routing |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, lvs passes | sign-off |
| Static IR drop | 3% per rail | VDD 2.33%, VSS 2.25% (estimate: macro power assumed) | sign-off ir |
| Power | | 53.1 mW at TT on the workload (estimate) | sign-off power |
| Decision tail | at most 26 cycles | 18 cycles | bench, test=workload |
| Throughput | at most 450 cycles per candidate | 445 cycles | bench, test=workload |
| Scan chains | 12, each within 5% of the mean | 12 of 641 or 642 flops, 5 lockup latches; a pattern shifts through every chain of the hand-off netlist | make check-floorplan, make check-scan-shift |
| Accumulator file | area, worst read and write slack from the routed database, cells inside their region | 930.9 um2 in 7,055 cells, all inside the 2,793 um2 fence; read +468.9 ps, write +68.5 ps (func, SS, extracted) | make targets |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.0%; 96.7% and 90.0% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF Liberty, SPEF, SDC, scan DEF | written by `make signoff` from the final database | build/ssbs/views |

Every figure that rests on the fakeram Liberty (typical view only, derated
by 10%) or on the assumed macro power is an estimate.

## RTL freeze

The RTL is frozen at commit 2b21b55. The 52% utilization and the 1.5:1
shape gave this outline, which is fixed from here on:

| | Width | Height | Area |
| --- | --- | --- | --- |
| Core | 206.55 um | 137.70 um | 28,442 um2 |
| Die | 210.87 um | 142.02 um | 29,948 um2 |

After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Known weaknesses

- The four-state check sees only control outputs that hold their value
  after reset. A register that reloads a known value in the first cycle
  (irq) passes it without its reset (tests/bad_inputs).
- The scan shift simulation has no delays. It checks the chains' order,
  length and inversion and that no chain reads a synchronizer's first stage,
  and leaves shift timing to the sign-off run. Its flops are the project's
  own models, and it shifts only, with no capture.
- The clock report has no explicit test for a missing tree. A database
  without one fails through the spread of its arrivals.
- The floorplan check finds the accumulator file's cells by their group and
  the target check by their names.
- Mutant survivors 27, 91 and 102 were judged unobservable at the ports.
- At 2 segments the channel-estimate scaling is the identity, so the
  flat-channel check cannot tell a missing scale from a correct one.
- Power and IR drop rest on the typical-only SRAM views and the assumed
  macro power.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file, top `ssbs` |
| model/ | bit-exact reference model and the vector generator |
| tb/ | self-checking top-level testbench and the SRAM simulation models |
| tests/cases/ | vectors written by `model/make_cases.py` |
| tests/four_state/ | Icarus four-state check of the control outputs after reset |
| tests/scan_shift/ | Icarus shift of a pattern through every chain of the hand-off netlist |
| tests/bad_inputs/ | each own check run on a broken copy of its input |
| constraints/ | SDC by mode: func, shift, and the merged flow SDC |
| flow/ | ORFS synthesis settings and the OpenROAD stages |
| scripts/ | floorplan, target and clock checks, layout picture |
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
