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

STATUS_TEXT

## Targets and results

The following table compares the targets with the measured results. Each
figure names the run that made it (records in `runs/`).

TARGET_TABLE

## Open items

OPEN_TEXT

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through placement with the project's constraint and floorplan checks, the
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
