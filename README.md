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

![Routed layout](runs/layout.png)

## Status

RTL freeze: the RTL of commit 21d3cd7 is frozen, with NUM_TAPS = 13 and the
outline fixed at 1618.28 um x 2102.56 um. From then on an RTL change needs a
reason from a report, a review or a failing test.

The frozen design is signed off. The whole sign-off run R07 (commit b30905b,
layout of the frozen outline) ended `SIGNOFF PASS clarence_rdc: 29 passed`,
in both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the
project's own checks (four-state reset, scan shift, utilization, hold-cell
share, port-register skew) passed on the same layout. Its main figures are in
`runs/signoff.csv`. The ECO for the late kit update is not started.

## Targets and results

The following table compares the targets with the measured results. Each
figure names the run that made it (records in `runs/`).

| Item | Target | Result | Run |
|---|---|---|---|
| ch_clk | 75 MHz, 0.4 ns setup uncertainty | worst setup slack +1.224 ns at ss_100C_1v60 (func, both clocks) | R07 |
| sys_clk | 50 MHz, 0.6 ns setup uncertainty | included in the worst slack above | R07 |
| Scan shift | 25 MHz | setup slack +9.106 ns at ss (shift) | R07 |
| Hold | 50 ps uncertainty, every corner | +0.140 ns worst, at ff_n40C_1v95 | R07 |
| Throughput | 150 Mb/s | 150.004 Mb/s (workload run) | R07 |
| Size | about 40,000 cells | 28,269 cells (synthesis, NUM_TAPS = 13), 31,225 placed | R02, R07 |
| Outline | height 1.3 x width, 45% | 1618.28 x 2102.56 um (1.2993), 45.49% routed | R07 |
| Layers | signals met1 to met4 | met1 to met4 only | R07 |
| Static IR drop | 3% per rail | 0.044% (0.797 mV) | R07 |
| Hold buffers | under 8% (4% frozen) | 0.09% of cell area | R07 |
| Adaptation latency | at most 15 cycles | 15 cycles at 13 taps (14 at 7 and 9) | latency test |
| ACS recursion | one cycle | one cycle, +1.54 ns placed, inside the worst slack routed | R06, R07 |
| DRC, LVS, antennas | clean | 0 markers, pass, pass | R07 |
| Coverage | 90% lines and branches | 97.5%, 95.4% | R07 |
| Mutants | 85% all, 70% control | 86.7% (26 of 30), 95% (19 of 20) | R07 |
| Late kit update | no banned instance after the ECO | ECO not started; 9 banned instances in the frozen layout | R06 |

## Open items

- The ECO for the late kit update has not been started. The frozen layout
  holds 9 instances that the update bans.
- Four mutants over all modules and one in control logic survive (R07). Each
  changes nothing that a port shows in any case run so far, and the record
  gives the reason for each.
- The block is about 28,000 cells at the largest NUM_TAPS, against the
  planned 40,000 (R02). Nothing was added to reach the planned size.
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
the placed DEF and the adaptation-latency unit test.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole
sign-off and then the project's own checks (four-state reset, scan shift,
utilization, hold-cell share, port-register skew). `make views` writes the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC).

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
