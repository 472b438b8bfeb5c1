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

**Release 1.0.** The release run R11 was made from a clean clone of commit
e20bf5b with an empty build folder. Both builds of the block, the frozen
design on the kit as released and the ECO on the late kit update, ended
SIGNOFF PASS with the release bars (`--release`), and their hand-off views
agree with the sign-off at every corner. What is signed off and what is open
is listed below. Chip integration starts from the integration notes,
`doc/integration.rst`. The commits after e20bf5b change only this README and
the run records.

![Routed layout](runs/r11-layout.png)

The picture shows the routed frozen layout of the release run R11 with the
colours of its layers: met1 red, met2 green, met3 yellow-green, met4 pink and
the met5 supply straps blue, with cell and macro outlines grey. The west part
holds the datapath, the six SRAMs stand in two columns on the east side, and the ECC
bus runs north to south in the channel between the columns. Earlier pictures
showed a bright vertical line through the west macro column. It was no layout
shape but the viewer's markers of the 152 met5 supply pins, which all have
their midpoint there, and the supply pins are now left out of the drawing.

## Release 1.0

Release 1.0 is the tree of commit e20bf5b. Its RTL is the frozen RTL of
commit ca20d60, with NUM_TAPS = 13 and the outline of 1618.28 um x
2102.56 um fixed at RTL freeze. The release run R11 (`runs/r11-release.rst`)
rebuilt it from a clean clone with an empty build folder by `make signoff
SIGNOFF_FLAGS=--release`, then ran `make views`, `make eco-views`, `make
view-check` and `make eco-view-check`; it took 1 h 24 min in all, every
target ended with exit status 0, and it repeated the layouts and figures of
R10. The release holds:

- the sources: RTL, constraints of both modes, the flow and its hooks, the
  ECO for the late kit update, the testbench, unit benches, reference model
  and generated cases, and the sign-off configurations with the locked
  limits;
- two builds of the block, written by `make views` (the frozen design, for
  the kit as released) and `make eco-views` (the ECO, for the late kit
  update): GDS, abstract LEF, a Liberty timing model and a SPEF at each of
  ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the final netlist, and the SDC
  of modes func and shift. Views are built from the sources and not
  committed;
- the documents listed at the end, with the chip integration notes
  (`doc/integration.rst`) for the team that places the block.

## Signed off

Both builds ended SIGNOFF PASS with the release bars in R11, in modes func and
shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95:

- the frozen design: `SIGNOFF PASS clarence_rdc: 30 passed; not applicable:
  frozen, rebuilt, levels, faults`, with the die-area goal met and the main
  figures within the record; the project's own checks (four-state reset,
  scan shift, utilization, hold-cell share, port-register skew, view check)
  passed;
- the ECO: `SIGNOFF PASS clarence_rdc_eco: 31 passed; not applicable:
  rebuilt, levels, faults`; its own checks (ECO conditions, hold-cell share,
  equivalence with the RTL, four-state reset, scan shift, view check) passed.

The hand-off views of both builds agree with the sign-off at every corner by
the view check. `make ci` passed on the same commit when it landed. The main figures are in
`runs/signoff.csv`.

## Open items

- Mutants 8 and 21 survive (R11). No input sequence shows either at a port:
  mutant 8 loads the STEP register half a cycle early, before anything reads
  it, and mutant 21 removes a reset from a register that every reset in mode
  func clears through its input (design review section 3, R10 record).
- The ECO swapped clkbuf_16 to clkbuf_8 in the clock trees, which raised the
  clock skew from 0.226 to 0.402 ns and the clock slew at the typical corner
  to 139 ps against 150 ps (R09, R11). Both pass, but leave little room for
  later changes to the trees.
- SRAM timing and power rest on the macros' typical-only view, with a 10%
  derate on timing, so those figures are estimates.
- Metal density was not checked and no metal fill was added. Both are left to
  the chip (integration notes, section 3).
- The timing models lump each input's wire at its pin, so on the longest
  north inputs their hold slack is optimistic by up to 0.15 ns at ss (0.17 ns
  for the ECO). Mode shift has no timing model.
- The top-level bench does not exercise scan mode (the scan shift check
  covers the chains), and it cannot see the cycle in which a WRITE answered
  with status 0 takes effect (the unit benches check it).
- The block is flat, so flat timing across a hierarchy does not apply.

## Targets and results

The following table compares the targets with the measured results. Each
figure names the run that made it (records in `runs/`).

| Item | Target | Result | Run |
|---|---|---|---|
| ch_clk | 75 MHz, 0.4 ns setup uncertainty | worst setup slack +0.906 ns at ss_100C_1v60 (func, both clocks) | R11 |
| sys_clk | 50 MHz, 0.6 ns setup uncertainty | included in the worst slack above | R11 |
| Scan shift | 25 MHz | setup slack +8.853 ns at ss (shift) | R11 |
| Hold | 50 ps uncertainty, every corner | +0.136 ns worst, at ff_n40C_1v95 | R11 |
| Throughput | 150 Mb/s | 150.004 Mb/s (workload run) | R11 |
| Size | about 28,500 cells at NUM_TAPS = 13, at most 57,000 (corrected from the planned 40,000, specification 8.1) | 28,513 cells (synthesis), 31,291 placed | R01, R02, R11 |
| Outline | height 1.3 x width, 45%, fixed at RTL freeze, at most 3,402,531 um2 | 1618.28 x 2102.56 um (1.2993), 3,402,531 um2, 45.48% routed | R11 |
| Layers | signals met1 to met4 | met1 to met4 only | R11 |
| Static IR drop | 3% per rail, shared with the chip grid | 0.044% (0.797 mV) | R11 |
| Hold buffers | under 8% (4% frozen) | 0.09% of cell area, before and after the ECO | R11 |
| Adaptation latency | at most 15 cycles | 15 cycles at 13 taps (14 at 7 and 9) | latency test |
| ACS recursion | one cycle | one cycle, +1.54 ns placed, inside the worst slack routed | R06, R11 |
| DRC, LVS, antennas | clean | 0 markers, pass, pass | R11 |
| Coverage | 90% lines and branches | 98.0%, 96.3% | R11 |
| Mutants | 85% all, 70% control | 93.3% (28 of 30), 100% (20 of 20) | R11 |
| Late kit update | no banned instance after the ECO | 41 in the frozen layout, 0 after the ECO | R11 |
| ECO changes | at most 3% beyond the banned | 0 beyond the banned; with the swaps 15 added, 41 resized, 1 moved (0.20%) | R11 |
| ECO timing | the same limits, met1 to met3 +12% | setup +0.760 ns at ss, hold +0.127 ns at ff | R11 |
| Hand-off views | agree with sign-off at every corner | worst port difference 0.152 ns (frozen) and 0.171 ns (ECO) at ss, each within its tolerance | R11 |

RTL freeze: the RTL was frozen at commit 21d3cd7 and again, after the two
fixes of design review section 2, at commit ca20d60. The closure tests of
design review section 3 found no fault, so the RTL has not changed since. The
size target was corrected at the first synthesis (specification, section
8.1); the locked limits set the cell ceiling at 57,000 and hold the frozen
die area as a goal.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks
beside the flow through placement with the project's constraint and floorplan
checks, the equivalence check of the placed netlist against the RTL, the early
sign-off on the placed DEF, the adaptation-latency unit test, the control,
detector and equalizer unit benches (`make unit`), which hold the directed
cases of the design reviews, and the check of the generated cases against the
reference model (`make model-check`).

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole
sign-off and then the project's own checks (four-state reset, scan shift,
utilization, hold-cell share, port-register skew, view check), and then the
ECO and its sign-off and checks (`make eco-signoff`). `SIGNOFF_FLAGS` passes
options such as `--record` or `--release` to both sign-off runs. `make views`
and `make eco-views` write the hand-off views (GDS, LEF, Liberty and SPEF per
corner, netlist, SDC per mode) of the frozen design and of the ECO, `make
view-check` and `make eco-view-check` compare their timing models with the
flat block, and `make boundary` and `make eco-boundary` measure the clock
latency and port slack that the integration notes give.

The build needs these installed tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each one runs),
OpenROAD and OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK
with its SRAM macros, Verilator, Icarus Verilog, KLayout with its Python
module (`PYTHON_EXE`, for the pin shapes of the GDS), Python 3 with NumPy (for
the reference model) and, for the layout pictures only, Pillow (Debian's
python3-pil). `build/` holds every result and is never committed.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification: structure, datapath, memories, clocking, test, floorplan, power |
| `doc/spec_datapath.rst` | the datapath arithmetic, bit for bit (included by the specification) |
| `doc/interface.rst` | ports, packets, registers and reset behaviour |
| `doc/design_review.rst` | design review findings, fixes and covering tests |
| `doc/integration.rst` | chip integration notes: pins, power grid, clocks and latency, resets, ECC pass-through, scan, power, views and caveats |
| `runs/index.rst` | the table of runs, with a record of each |
