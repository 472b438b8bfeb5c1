# Clarence-RDC

Clarence-RDC is the PRML read channel of the disc-drive SoC. It takes two
signed 8-bit ADC samples in every 75 MHz ch_clk cycle and detects both channel
bits of every cycle without stalls (150 Mb/s). The datapath is a limit
equalizer, a 13-tap two-lane adaptive FIR trained by decision-directed LMS, an
RLL slicer and a radix-4, pattern-adaptive Viterbi detector for PR(1,2,2,2,1)
with four survivor and two history SRAM banks. Detected bits leave as 16-bit
words on a valid/ready stream in the 50 MHz sys_clk domain, where a command
stream configures the block. The ECC buffer controller's 145-signal write bus
passes north to south through two sys_clk stages. The block is one flat level,
`clarence_rdc`, in sky130hd with six sky130_sram_1kbyte_1rw1r_32x256_8 macros.

![Routed layout](runs/r08-layout.png)

## Status

RTL freeze: the RTL was frozen at commit 21d3cd7, with NUM_TAPS = 13 and the
outline fixed at 1618.28 um x 2102.56 um. From then on an RTL change needs a
reason from a report, a review or a failing test. A second review of the plan
gave two such failing tests (design review S1 and S3), so the frozen RTL is
now that of commit ca20d60: the FIFO and handshake reset starts from a sys_clk
register, the ch reset lasts eight edges, and a command that waits 256 cycles
on a stopped ch_clk ends with status 5.

The frozen design is signed off. The whole sign-off run R08 (commit 656a3c7,
layout of the frozen outline) ended `SIGNOFF PASS clarence_rdc: 29 passed`,
in both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the
project's own checks (four-state reset, scan shift, utilization, hold-cell
share, port-register skew, unit benches) passed on the same layout. Its main
figures are in `runs/signoff.csv`.

The ECO for the late kit update is signed off. Run R09 (commit 8c56bff, on the
R08 layout) swapped the 41 banned instances, changed no other instance, moved
no macro, pin or grid shape and added no hold buffer. Its own sign-off
configuration, with the same limits and the updated capacitance, ended
`SIGNOFF PASS clarence_rdc_eco: 30 passed`, and the project's ECO check,
hold-cell share, equivalence, four-state reset and scan shift passed on it.

## Targets and results

The following table compares the targets with the measured results. Each
figure names the run that made it (records in `runs/`).

| Item | Target | Result | Run |
|---|---|---|---|
| ch_clk | 75 MHz, 0.4 ns setup uncertainty | worst setup slack +0.906 ns at ss_100C_1v60 (func, both clocks) | R08 |
| sys_clk | 50 MHz, 0.6 ns setup uncertainty | included in the worst slack above | R08 |
| Scan shift | 25 MHz | setup slack +8.853 ns at ss (shift) | R08 |
| Hold | 50 ps uncertainty, every corner | +0.136 ns worst, at ff_n40C_1v95 | R08 |
| Throughput | 150 Mb/s | 150.004 Mb/s (workload run) | R08 |
| Size | about 28,500 cells at NUM_TAPS = 13, at most 57,000 (corrected from the planned 40,000, specification 8.1) | 28,513 cells (synthesis, NUM_TAPS = 13), 31,291 placed | R01, R02, R08 |
| Outline | height 1.3 x width, 45%, frozen at RTL freeze, at most 3,402,531 um2 | 1618.28 x 2102.56 um (1.2993), 3,402,531 um2, 45.48% routed | R08 |
| Layers | signals met1 to met4 | met1 to met4 only | R08 |
| Static IR drop | 3% per rail | 0.044% (0.797 mV) | R08 |
| Hold buffers | under 8% (4% frozen) | 0.09% of cell area, before and after the ECO | R08, R09 |
| Adaptation latency | at most 15 cycles | 15 cycles at 13 taps (14 at 7 and 9) | latency test |
| ACS recursion | one cycle | one cycle, +1.54 ns placed, inside the worst slack routed | R06, R08 |
| DRC, LVS, antennas | clean | 0 markers, pass, pass | R08 |
| Coverage | 90% lines and branches | 98.0%, 96.3% | R08 |
| Mutants | 85% all, 70% control | 86.7% (26 of 30), 95% (19 of 20) | R08 |
| Late kit update | no banned instance after the ECO | 41 in the frozen layout, 0 after the ECO | R08, R09 |
| ECO changes | at most 3% beyond the banned | 0 beyond the banned; with the swaps 15 added, 41 resized, 1 moved (0.20%) | R09 |
| ECO timing | the same limits, met1 to met3 +12% | setup +0.760 ns at ss, hold +0.127 ns at ff | R09 |

## Open items

- The ECO swapped clkbuf_16 to clkbuf_8 in the clock trees, which raised the
  clock skew from 0.226 to 0.402 ns and the clock slew at the typical corner
  to 139 ps against 150 ps (R09). Both pass, but leave little room for later
  changes to the trees.
- Four mutants over all modules and one in control logic survive (R07, R08).
  Each changes nothing that a port shows in any case run so far, and the R07
  record gives the reason for each.
- No run reaches the branch in which a held-register WRITE ends with status 0
  because a ch reset arrives during its transfer (R08).
- The branch-metric cases of the second review run with the reference levels
  at their reset values. Levels that training has moved off the 16-count grid
  are not tested against near-ties.
- SRAM timing and power rest on the macros' typical-only view, with a 10%
  derate on timing, so those figures are estimates.
- Metal density was not checked and no metal fill was added.
- The hand-off timing models are written from the functional constraints,
  which hold the input drivers, and the hand-off SPEF comes from the flow's
  own extraction rules at every corner.
- The top-level bench does not exercise OVERFLOW saturation, a host write in
  the exact cycle of an adaptation update, or scan mode (the scan shift check
  covers the chains).
- The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks
beside the flow through placement with the project's constraint and floorplan checks, the
equivalence check of the placed netlist against the RTL, the early sign-off on
the placed DEF, the adaptation-latency unit test and the control and detector
unit benches (`make unit`), which hold the directed cases of the second review.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole
sign-off and then the project's own checks (four-state reset, scan shift,
utilization, hold-cell share, port-register skew), and then the ECO and its
sign-off and checks (`make eco-signoff`). `make views` and `make eco-views`
write the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) of
the frozen design and of the ECO.

The build needs these installed tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each one runs),
OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK with its
SRAM macros, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy (for
the reference model). `build/` holds every result and is never committed.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification: structure, datapath, memories, clocking, test, floorplan, power |
| `doc/spec_datapath.rst` | the datapath arithmetic, bit for bit (included by the specification) |
| `doc/interface.rst` | ports, packets, registers and reset behaviour |
| `doc/design_review.rst` | design review findings, fixes and covering tests |
| `runs/index.rst` | the table of runs, with a record of each |
