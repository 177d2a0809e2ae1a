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

Routed layout of the release outline (clean build of commit 721772f, the
same picture as release 1.5's), with fill: RVT cells teal, LVT cells grey,
SLVT cells orange, SRAM macros blue, M8 and M9 supply straps, soft
blockages green. Fill cells keep the flavour that they were given at
routing, which is why long orange and grey runs remain. Drawn by
`scripts/layout_picture.py` from the final DEF.

![Compact derivative](doc/compact_layout.png)

Routed layout of the compact derivative in its 159.948 x 159.840 um die
(the same build), in the same colours and at a scale about 1.3 times the
release picture's: RE buffer halves in the south-west corner, the LLR SRAM
pairs at the east edge, the accumulator file's fence in the middle band.

## Status

Release 1.6 signs off both outlines: the release outline of 210.87 x
142.02 um (`signoff/ssbs.toml`) and the compact derivative for a square
slot of at most 160 x 160 um (`signoff/ssbs_compact.toml`). Both have the
function of release 1.4 with the port repairs of release 1.5. Release 1.6
gives the derivative's SRAM grid two pairs of M7 straps over each macro
(`flow/power_grid.tcl`, `plan(sram_m7_straps)` in
`flow/plans/compact.tcl`), which brings its static IR drop to 2.28% on VSS
and 2.19% on VDD against 3%; the release outline's plan sets none, and its
layout is release 1.5's.

The figures come from a clean clone of commit 721772f with an empty
`build/`, which ran `make signoff` at 8 and 6 threads in 2 h 59 min and
ended `18 passed, 0 failed`: the views and the own checks of both configurations
passed (among them the scan shift through all 12 chains of each hand-off
netlist and every bad input failing as it must), and so did both sign-off
runs, `SIGNOFF PASS ssbs: 29 passed` and `SIGNOFF PASS ssbs_compact: 29
passed` (not applicable in both: frozen, antenna, rebuilt, levels,
faults). `signoff run --release` on that clone then ended `SIGNOFF PASS`
for both, 29 passed each (runs/release_1_6.rst).

No item is open: signoff/pending is empty, tb/ has no pending list, and
`signoff lock` passes.

The compact derivative's figures from the same build:

| Figure | Compact derivative |
| --- | --- |
| Die | 159.948 x 159.840 um (goal at most 160 x 160) |
| Placed cells, utilization | 66,999, 60.93% |
| func setup at SS / TT / FF | +5.4 / +54.4 / +73.2 ps |
| func hold at SS / TT / FF | +20.5 / +10.9 / +3.2 ps |
| shift setup at SS; hold at SS / TT / FF | +428.9 ps; +11.3 / +5.3 / +0.66 ps |
| Clock skew, port registers | 44.4 ps, 22.3 ps (bound 40.7 ps) |
| Static IR drop | VDD 2.19%, VSS 2.28% (estimate) |
| Power, leakage at TT | 52.0 mW, 0.8088 mW (goal at most 0.809 mW; estimate) |
| SLVT share | 1.1% (730 cells) |
| Routing, DRC, LVS | 0 violations, 338 mm; clean |

The ECO of release 1.4 is no longer part of the build: the release outline
carries the CRC-fail interrupt as synthesized RTL. Its scripts stay in the
tree (`flow/irq_eco*.tcl`, `scripts/def_nets.py`,
`tests/bad_inputs/eco.sh`) and run at commit cb014f2, where `make
eco-signoff` builds and signs off release 1.4.

| Release | Commit | Changes |
| --- | --- | --- |
| 1.0 | a92f328 | first sign-off |
| 1.1 | 1d972a4 | Liberty models: func and shift at SS and FF, derates carried, minimum clock-to-output in a second file for min analysis, every arc compared with the block in `make views` |
| 1.2 | c426708 | Liberty models: clock-to-output tables timed again at every point, `max_capacitance` and `max_transition` on the pins, comparison at eleven loads and of the limits |
| 1.3 | 615a738 | leakage recovery: SLVT to LVT and LVT to RVT swaps on the routed database under a 16 ps setup guard, RVT in every view, leakage and slack reports, leakage goal |
| 1.4 | 8b1860f | CRC-fail interrupt (IRQ_STATUS and IRQ_ENABLE bit 4) as a functional ECO on the release 1.3 database: 21 cells added, none moved, 46 nets routed; patch of RTL, model and bench; ECO sign-off configuration with a frozen check |
| 1.5 | 7e8b0b5 (build), 0908e8a (record, `--release`) | port repairs in the RTL (START across an APB reset, verdict pairs, beats after a malformed last candidate) with a bench run of each case; release outline laid out anew from the RTL with the CRC-fail patch, the ECO of 1.4 out of the build; timing ECO with RVT hold swaps; compact derivative built beside it, not signed off (IR 3.0024% on VSS) |
| 1.6 | 721772f | compact derivative signed off: M7 straps of the SRAM grid over each of its macros (IR 3.0024% to 2.28% on VSS); release outline unchanged |

Release 1.6 is a clean clone of commit 721772f (runs/release_1_6.rst),
release 1.5 of commit 7e8b0b5 (runs/release_1_5.rst), release 1.4 of
commit 8b1860f (runs/release_1_4.rst),
release 1.3 of commit 615a738 (runs/release_1_3.rst), release 1.2 of commit
c426708, release 1.1 of commit 1d972a4 and release 1.0 of commit a92f328
(runs/release_1_0.rst), the first sign-off. Each rebuilds from its own
commit.

The targets of the release outline, from the release 1.6 build (equal to release 1.5's):

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, func mode | 813.8 ps at SS | setup WNS +0.16 ps at SS (TNS 0), +58.1 ps at TT, +87.5 ps at FF | sign-off slack |
| Hold, func mode | 8 ps uncertainty, SS and FF | +18.6 ps at SS, +10.3 ps at TT, +3.7 ps at FF | sign-off slack |
| APB clock | 4 ns, asynchronous | included in the func figures above | sign-off slack |
| Scan shift | 10 ns | setup +418.7 ps at SS (TNS 0); hold +3.7 ps at SS, +5.2 ps at TT, +3.7 ps at FF | sign-off slack |
| Port budgets, uncertainty, derates | as the specification | sdc, constrained and exceptions pass | sign-off |
| Port registers | within 40.7 ps of the mean clk arrival | 22.7 ps at SS (sign-off and `make targets`) | sign-off clocks, make targets |
| Clock tree | built, sharp edges | skew 83.6 ps, clock-pin slew 27.5 ps, clk mean arrival 305.4 ps at SS | sign-off clocks |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | every pin and port passes | sign-off electrical |
| SLVT share | at most 28% | 1.3% (868 cells) after the recovery | make targets |
| Utilization | 52% at the floorplan | 53.01% routed | sign-off placement |
| Outline | rectangle of about 1.5:1, fixed at freeze | core 206.55 x 137.70 um, die 210.87 x 142.02 um (29,948 um2, goal at most 29,950) | sign-off placement, goals |
| Placed cells | about 50,000 (requirements' estimate); 70,000 corrected | 69,082 (-1.3% against the corrected estimate) | sign-off placement, make targets |
| Routing | no overflow or violations, signals on M1 to M7 | 0 overflow, 0 router violations, 348 mm | sign-off routing |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, lvs passes | sign-off |
| Static IR drop | 3% per rail | VDD 2.31%, VSS 2.37% (estimate: macro power assumed) | sign-off ir |
| Power | | 52.1 mW at TT on the workload (estimate) | sign-off power |
| Leakage | no higher than the figure reached (goal at most 0.817 mW) | 0.811 mW at TT with the SRAM macros (estimate) | sign-off power and goals |
| Decision tail | at most 26 cycles | 18 cycles | bench, test=workload |
| Throughput | at most 450 cycles per candidate | 445 cycles | bench, test=workload |
| Scan chains | 12, each within 5% of the mean | 12 chains within 0.13% of the mean of 646.8, 5 lockup latches; a pattern shifts through every chain of the hand-off netlist | make check-scan-shift |
| Accumulator file | area, worst read and write slack from the routed database, cells inside their region | 932.4 um2 in 7,069 cells, all inside the 2,793 um2 fence; read +341.1 ps, write +16.7 ps (func, SS, extracted) | make targets |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.0%; 96.7% and 95.0% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF Liberty, SPEF, SDC, scan DEF | written and read back by `make views`; four Liberty models (func and shift at SS and FF), every arc compared with the block: MODEL COMPARISON PASS for all four | build/ssbs/views, doc/integration.rst |

Every figure that rests on the fakeram Liberty (typical view only, derated
by 10%) or on the assumed macro power is an estimate.

### Closure against the build of 5a29758

| Figure | Build of 5a29758 | Release 1.0 |
| --- | --- | --- |
| Placed cells | 74,917 | 70,379 |
| Hold buffers inserted by the stages / left in the final database | 4,983 / 2,427 | 2,545 / 1,565 |
| Clock tree buffers | 1,813 | 1,824 |
| Worst setup at SS, func | +3.2 ps (lane-control broadcast) | +3.1 ps (accumulator write) |
| Worst hold at FF | +4.4 ps | +1.3 ps |
| Clock skew (sign-off) | 96.6 ps | 106.2 ps |
| Spread of gated registers at SS | 106.8 ps (tree stage, placement parasitics) | 56.0 ps (extracted) |
| Port registers against the mean | 35.4 ps | 30.9 ps |
| Power at TT (estimate) | 53.1 mW | 53.1 mW |
| IR drop VDD / VSS (estimate) | 2.33% / 2.25% | 2.32% / 2.40% |
| SLVT share | at most 28% | 1.5% (RVT 79.8%, LVT 18.7%); 15.4% before the recovery | make targets |

## RTL freeze

The RTL was frozen at commit 2b21b55. The 52% utilization and the 1.5:1
shape gave this outline, which is fixed from there on and is a goal of the
specification's limits:

| | Width | Height | Area |
| --- | --- | --- | --- |
| Core | 206.55 um | 137.70 um | 28,442 um2 |
| Die | 210.87 um | 142.02 um | 29,948 um2 |

After the freeze an RTL change needs a reason from a report, a review or a
failing test. One change followed: at commit 1fd513d each correlator lane
registers its own copy of the lane controls, because the sign-off path report
of 5a29758 put one schedule flop driving all eight lanes (fanout 80) on the
worst setup path.

## Known weaknesses

- The sign-off bench does not see a lane's clock-gate enable held high
  (mutant 28), since the design gives the same values at every port.
  `make check-clock-gates` binds a monitor to the clock-gate cells and
  catches it; it reaches inside the design, so it runs beside the sign-off
  benches and the mutant stays a survivor in the sign-off figures.
- Mutant 91 (lane 5's write-back count stuck at zero) has no effect at any
  port at 2 segments; doc/design_review.rst gives the argument.
- The scan shift simulation has no delays and shifts only, with no capture.
  It uses the kit's cell models, which Icarus reads with a warning about a
  timing path of a cell that the netlist does not use.
- The floorplan check finds the accumulator file's cells by their group and
  the target check by their names.
- At 2 segments the channel-estimate scaling is the identity, so the
  flat-channel check cannot tell a missing scale from a correct one.
- The Liberty models are written from derated copies of the kit's Liberty
  and the SPEF, because `write_timing_model` sets the SDC's derates aside.
  The net derate is stood in for by scaling the SPEF's resistance, which also
  slows the slew at the end of a net a little. The comparison in `make views`
  bounds the result.
- The shift models rest on holding the clock gates' SE pins at 0 in OpenSTA,
  which otherwise passes no clock through a gate whose SE is held at 1. The
  sign-off run times the shift mode itself.
- The models' setup and hold are single values, taken at the input slews of
  the specification's driver; an input's `max_transition` allows up to
  319.7 ps, at which the block's first stage is slower than the models say.
  The scan outputs' minimum arcs in the func models are 0 ps, since the
  block gives them no hold check in that mode, and their maximum arcs are
  measured from the clock pin, up to 276 ps more than the block's own
  bound from the flop (func SS).
- The models' clock-to-output tables are timed outside `write_timing_model`,
  because OpenSTA drops an output net's SPEF parasitics when `set_load`
  changes after timing; the tool's own tables are right only near the load
  of the session. OpenSTA's capacitance check gives a chip about 1 fF of
  leeway over each output's `max_capacitance`.
- A chip must read each model's pair of files with `read_liberty -max` and
  `-min`. A tool that takes one file gets the maximum clock-to-output for
  the minimum as well. The models carry no power.
- Power and IR drop rest on the typical-only SRAM views and the assumed
  macro power.
- The flow's shift-mode timing report of the detail stage reads the shift
  SDC in OpenSTA, which then passes no clock edge through the gates whose
  SE is held at 1: on the release 1.2 detail database it left 7,284 of the
  7,771 scan inputs (SI) unconstrained (`scripts/unconstrained_probe.tcl`,
  runs/release_1_2.rst). Its shift figures cover the ungated registers
  only. The flow repairs shift paths in its own SDC, which leaves
  `scan_en` free, and the sign-off run times the shift mode in full.

- The leakage recovery chooses its swaps at 18 ps, not 16, because a fresh
  session read some paths up to 1.2 ps lower than the choosing session
  did; the swaps made are then checked at 16 ps in fresh sessions.
- OpenSTA leaves most swapped cells untimed in the shift mode, since it
  passes no clock through a gate whose SE is held at 1 (56,531 of 60,151
  on no timed path), and 1,291 in the func mode. `make untimed-report`
  classifies them: in func mode 289 lie on the scan enable tree, which is constant there, tie cells hold the inputs of 898 or of the cells they drive, and 104 drive nothing (runs/release_1_4.rst). None is functional logic
  on a path that the constraints leave out. Sign-off times both modes over
  the whole design.
- Fill cells keep the flavour that they were given at routing; their
  leakage is not counted by the kit's Liberty, which has no fill cells.
- `make recovery-report` cuts the SRAM outputs to apply the workload's
  activity, which leaves out the switching of the read data (about
  0.02 mW), so its power without the macros is a little below sign-off's.
- OpenSTA warns (STA-1111) that the kit's RVT FF SIMPLE Liberty gives
  XOR, XNOR and half-adder cells other arcs than its SS file.
- The path that sets the worst setup slack at SS after the recovery
  (`m_axis_llr_tready` to `u_llr_output`) lost 0.504 ps against release
  1.2, 0.004 ps more than the half picosecond that the worst path was to
  keep, without a swap of its own cells: the swapped registers moved the
  clock arrivals that its budget and capture refer to. The worst slack rose
  by 4.4 ps.

- Release 1.4's ECO, which no longer runs in the build, left six nets that
  it did not touch routed again (runs/release_1_4.rst); release 1.5 lays
  the release outline out anew instead.
- The repaired rule that a DONE end meeting a recorded pass with
  STOP_ON_PASS in one cycle gives PASS is not reached by any input found,
  since a pass takes effect two cycles before any DONE end that it
  completes; a mutant there would survive.
- The port-fault runs sweep the APB reset at the rated clocks and at two
  `pclk` phases only. The clock range of the crossings in the integration
  notes rests on analysis, not on simulation at its ends.
- The input timer stops once every candidate has ended, so a window with
  an unanswered stream and VERDICT_TIMEOUT 0 stays busy until a core reset
  (design review DR4).
- The four-state and clock-gate checks run on the RTL of `rtl/`, without
  the CRC-fail patch.

## Thread plan

`make signoff` builds and signs off both configurations on one machine of 15
cores, and keeps the threads in use within that:

| Part | Threads | Beside |
| --- | --- | --- |
| release outline's stages, views, sign-off and checks | 8 (`NUM_CORES`) | the compact part |
| compact derivative's stages, views, sign-off and checks | 6 (`COMPACT_CORES`) | the release part |
| each `signoff run` | up to 4 | inside its part's share |

The fan-outs (four timing models, eight recovery reports) run at most as
many threads as their part has: two threads a process and four processes at
a time in the release part, one thread a process and six at a time in the
compact part. Every stage runs at a fixed thread count, so a release build
repeats a development build of the same commit. The compact part writes its
log to `build/logs/compact_signoff.log`.

The two routing stages side by side use about 45 GB of the machine's 48 GB
(release 1.6 build). With further jobs beside them, the kernel's
out-of-memory killer has stopped a routing stage, so nothing large should
run on the machine while both route.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file, top `ssbs` |
| model/ | bit-exact reference model and the vector generator |
| tb/ | self-checking top-level testbench and the SRAM simulation models |
| tests/cases/ | vectors written by `model/make_cases.py` |
| tests/four_state/ | Icarus four-state check of the control outputs in and after reset |
| tests/clock_gates/ | clock-gate monitor beside the sign-off benches |
| tests/scan_shift/ | Icarus shift of a pattern through every chain of the hand-off netlist, with the kit's cell models |
| tests/bad_inputs/ | each own check run on a broken copy of its input |
| tests/port_faults/ | the bench runs of the port repairs on the RTL before them, which they must fail |
| eco/ | the CRC-fail patch of RTL, model, bench and design description, the script that applies it to a copy under build/eco, and the run of its new tests on the unpatched RTL |
| constraints/ | SDC by mode: func, shift, and the merged flow SDC |
| flow/ | ORFS synthesis settings and wrapper, the OpenROAD stages, and the plan files of the release and the compact outline in flow/plans |
| scripts/ | floorplan, target and clock checks, view read-back, timing-model comparison and its tables, leakage and slack reports, layout picture, probes quoted in runs/ |
| signoff/ | sign-off configurations of the release outline and of the compact derivative, their shared part, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

## Tools

The flow needs Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts with
its ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3, jq, patch
and `signoff`, the project's sign-off command. Only a SIGNOFF PASS from
`signoff run signoff/ssbs.toml` signs the release outline off, and from
`signoff run signoff/ssbs_compact.toml` the compact derivative.

## Use

    make check         # the test command: sign-off function checks of the patched design,
                       # the port-repair runs on the RTL before the repairs, model
                       # self-check, four-state and clock-gate checks, flow through global
                       # placement, early sign-off, the floorplan and scan check, the CRC-fail
                       # tests on the unpatched RTL, and the compact derivative's flow to
                       # placement with its floorplan check
    make signoff       # every stage to GDS of both outlines, the hand-off views, sign-off
                       # runs and own checks of both
    make CONFIG=compact final    # the compact derivative's stages in build/ssbs_compact
    make compact-signoff         # its views, sign-off run and own checks
    make eco-source    # the patched RTL, model, bench and vectors in build/eco
    make detail        # synthesis through detailed placement and repair
    make early         # signoff --early on the placed database
    make final         # clock tree, routing, timing ECO, leakage recovery, fill and GDS
    make views         # GDS, LEF, netlists, SPEF, SDC, scan DEF, func and shift Liberty
                       # at SS and FF, read back, every model arc against the block
    make targets       # placed cells, SLVT share, accumulator file, port registers
    make clocks        # insertion delay by branch class and port registers in both modes
    make recovery-report     # leakage at TT and SS and slack at every corner, before and
                             # after the leakage recovery
    make check-scan-shift    # a pattern through every chain of the hand-off netlist
    make check-bad-inputs    # each own check on a broken copy of its input
    make untimed-report      # swapped cells on no timed path, by the net they serve
    make check-port-faults   # the port-repair runs fail on the RTL before the repairs

`build/` holds every result and is rebuilt from committed files. A stage is
redone when the content of its inputs changes. `make signoff
SIGNOFF_ARGS=--record` also renews runs/signoff.csv.
