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
It has six builds: the frozen design on the kit as released, its ECO on the
late kit update, the compact derivative, laid out natively on the late kit
update in an outline 37% smaller, and in that outline a spare base, the
block's RTL with spare cells, revision 2 of the register map, made on the
spare base in metal alone, and the fast speed grade, the block's RTL with
spare groups at ch_clk 85 MHz (170 Mb/s).

**State.** Release 1.3 (commit 556efc0, release run R22) holds the six
builds of the RTL as it stood then. Two design defects were found in that
RTL and are mended (design review section 8): the LMS equalizer could slide
by one tap and lose lock for good at the 22 dB working level, and a ch reset
could put a stale or mixed word on det_data. Taps at equal distance from the
main tap now share one LMS step, and the FIFO's write input is a register
under the FIFO write side's own reset. All six builds were laid out again
from the mended RTL in their outlines and pins, and each ended SIGNOFF PASS
with its own checks in the record run R24. No release run of the mended RTL
has been made, so Release 1.3 is still the last release, and its builds
carry both defects. Chip integration starts from the integration notes,
`doc/integration.rst`, which name the build that each chip takes.

![Routed layout](runs/r24-layout.png)

The picture shows the routed frozen layout of the mended RTL in run R24, with
the colours of its layers: met1 red, met2 green, met3 yellow-green, met4 pink
and the met5 supply straps blue, with cell and macro outlines grey. The west
part holds the datapath, the six SRAMs stand in two columns on the east side,
and the ECC bus runs north to south in the channel between the columns.

![Compact derivative](runs/r24-compact-layout.png)

The second picture shows the routed compact derivative of R24, in the same
colours: the six SRAMs fill the north-east of the core, the datapath takes
the 167 um strip west of them and the rest of the logic the band below, and
the ECC bus runs down the channel between the columns from its first stage
under the top banks to its second in the bottom rows.

![Spare base](runs/r24-spare-layout.png)

The third picture shows the routed spare base of R24, whose cells revision 2
keeps: the white rings mark the 83 spare groups, on a 140 um grid over the
rows of the core, including those of the macro channels. R18's record shows
the nets that revision 2 changed on Release 1.3's spare base.

![Fast speed grade](runs/r24-fast-layout.png)

The fourth picture shows the routed fast grade of R24, in the same colours
and floorplan, with its 102 spare groups marked by white rings. The macro
field, channels, pins and datapath strip stand where the compact derivative
has them; its netlist, synthesized at the new period, its placement, clock
trees, spare groups and wiring are its own.

## Release 1.3

Release 1.3 is the tree of commit 556efc0. The release run R22
(`runs/r22-release.rst`) cloned it beside the project folder into a fresh
folder with an empty build folder and ran `make signoff
SIGNOFF_FLAGS=--release`, which builds and signs off the six builds in three
chains side by side with the project's own checks, and then the views, view
checks and boundary measurements of each build. Every target ended
with exit status 0, in 2 h 30 min. The six builds are:

| Build | Kit | Register map | ch_clk | Verdict in R22 | Views |
|---|---|---|---|---|---|
| `clarence_rdc`, frozen design | as released | revision 1 | 75 MHz | SIGNOFF PASS, release bars | `make views` |
| `clarence_rdc_eco`, ECO in Release 1.0's outline | late update | revision 1 | 75 MHz | SIGNOFF PASS, release bars | `make eco-views` |
| `clarence_rdc_compact`, compact derivative | late update | revision 1 | 75 MHz | SIGNOFF PASS, release bars | `make compact-views` |
| `clarence_rdc_compact_spare`, spare base | late update | revision 1 | 75 MHz | SIGNOFF PASS, release bars | `make spare-views` |
| `clarence_rdc_compact_rev2`, revision 2 on the spare base | late update | revision 2 | 75 MHz | SIGNOFF PASS, release bars | `make rev2-views` |
| `clarence_rdc_fast`, fast speed grade | late update | revision 1 | 85 MHz | SIGNOFF PASS, release bars | `make fast-views` |

Release 1.3 differs from Release 1.2 (commit df10e60, run R19) by the fast
speed grade: its design file, constraints, flow configuration and hooks,
sign-off configuration with the locked limits, the stall run and the
specification, interface, design review and integration notes sections that
plan and describe it. The RTL, bench, constraints and flow inputs of the
five released builds are unchanged. R22 rebuilt the final DEFs of all five equal
byte for byte to R19's, by the sha256 hashes that R19 recorded, and the fast
grade's equal to that of its record run R21. The shared files that the fast
grade changed are the make file (the fast targets, and the six sign-offs in
three chains side by side), the constraint check (it reads the crossing
bound back), the view check (it leaves paths that end at antenna diodes out
of the flat figures) and the power-up starts (they take a design file and a
period); the released builds' view checks gave R19's figures with them.

## Release 1.2

Release 1.2 is the tree of commit df10e60. The release run R19
(`runs/r19-release.rst`) cloned it into a fresh folder with an empty build
folder and ran `make signoff SIGNOFF_FLAGS=--release`, which builds and signs
off the five builds in turn with the project's own checks, and then the
views, view checks and boundary measurements of each build. Every target
ended with exit status 0. The five builds are:

| Build | Kit | Register map | Verdict in R19 | Views |
|---|---|---|---|---|
| `clarence_rdc`, frozen design | as released | revision 1 | SIGNOFF PASS, release bars | `make views` |
| `clarence_rdc_eco`, ECO in Release 1.0's outline | late update | revision 1 | SIGNOFF PASS, release bars | `make eco-views` |
| `clarence_rdc_compact`, compact derivative | late update | revision 1 | SIGNOFF PASS, release bars | `make compact-views` |
| `clarence_rdc_compact_spare`, spare base | late update | revision 1 | SIGNOFF PASS, release bars | `make spare-views` |
| `clarence_rdc_compact_rev2`, revision 2 on the spare base | late update | revision 2 | SIGNOFF PASS, release bars | `make rev2-views` |

Each build's views are GDS, abstract LEF, a Liberty timing model and a SPEF
at each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the final netlist,
and the SDC of modes func and shift. Views are built from the sources and
not committed.

Release 1.2 differs from Release 1.1 (commit 30d61c3, run R16) by the two
new levels: the spare base with its flow, placement script and spare check,
and revision 2 with its RTL and bench patches, its scripted metal-only
stage, and the interface's register map revision 2 with the rule for
polling STATUS. The RTL, bench and constraints of the three released builds
are unchanged, and so are their layouts: R19 rebuilt the final DEFs of the frozen design and
the ECO equal byte for byte to those built again from Release 1.0's tree
(commit e20bf5b, R11), and the derivative's equal to that built again from
R13's tree (commit 3f723db). The R11 and R13 files themselves were not kept.
The commits after df10e60 add the picture of revision 2's change (a make
target, a script that lists changed nets, and an option of the picture
script) and documents, none of which changes what the sign-off or the view
targets build.

## Release 1.1

Release 1.1 is the tree of commit 30d61c3. The release run R16
(`runs/r16-release.rst`) cloned it into a fresh folder with an empty build
folder and ran `make signoff SIGNOFF_FLAGS=--release`, which builds and signs
off the three builds in turn with the project's own checks, and then the
views, view checks and boundary measurements of each build. Every target
ended with exit status 0. The release holds:

- the sources: RTL, constraints of both modes, the flow and its hooks, the
  ECO for the late kit update, the compact derivative's configuration, the
  testbench, unit benches, reference model and generated cases, and the
  sign-off configurations with the locked limits;
- three builds of the block, written by `make views` (the frozen design, for
  the kit as released), `make eco-views` (the ECO, for the late kit update in
  Release 1.0's outline) and `make compact-views` (the compact derivative,
  for the late kit update): GDS, abstract LEF, a Liberty timing model and a
  SPEF at each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the final
  netlist, and the SDC of modes func and shift. Views are built from the
  sources and not committed;
- the documents listed at the end, with the chip integration notes.

Release 1.1 differs from Release 1.0 (commit e20bf5b, run R11) in two
things. The top bench now takes no transfer and judges no det or cmd rule
until its power-on sys reset has acted (E2), because from some random
power-up states the netlists and the RTL hand over a word before that,
which the interface allows (R15). The compact derivative is added and signed
off. The RTL, constraints and flow of the frozen design and the ECO are
unchanged, and their final DEFs in R16 equal R11's byte for byte. The
commits after 30d61c3 add the netlist option of the power-up runs (R15) and
documents, none of which the sign-off or the views read.

## Signed off

All six builds of the mended RTL ended SIGNOFF PASS in the record run R24
(`runs/r24-mended-rtl.rst`), in modes func and shift at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, with `--record`, so that the record check
wrote their figures to `runs/signoff.csv` rather than comparing them:

- the frozen design: `SIGNOFF PASS clarence_rdc: 29 passed; not applicable:
  frozen, rebuilt, levels, faults, record`, with the die-area goal met; its
  own checks (four-state reset, scan shift, utilization, hold-cell share,
  port-register skew, view check) passed;
- the ECO: `SIGNOFF PASS clarence_rdc_eco: 30 passed; not applicable:
  rebuilt, levels, faults, record`; its own checks (ECO conditions, hold-cell
  share, equivalence with the RTL, four-state reset, scan shift, view check)
  passed;
- the compact derivative: `SIGNOFF PASS clarence_rdc_compact: 29 passed; not
  applicable: frozen, rebuilt, levels, faults, record`, with the die-area goal
  met (2,159,611 um2, at most 2,200,000); its own checks (those of the frozen
  design and the equivalence of the final netlist with the RTL) passed;
- the spare base: `SIGNOFF PASS clarence_rdc_compact_spare: 29 passed; not
  applicable: frozen, rebuilt, levels, faults, record`; its own checks (those
  of the derivative and the spare check) passed;
- revision 2: `SIGNOFF PASS clarence_rdc_compact_rev2: 30 passed; not
  applicable: rebuilt, levels, faults, record`, with the frozen check's
  figures 0 cells added, removed, resized or moved and 91 nets rerouted; its
  own checks (hold-cell share before and after the change, equivalence of the
  final netlist with the revision-2 RTL, four-state reset, scan shift,
  port-register skew, the spare check with the 27 spares it took, the supply
  grid against the base, view check, and the top bench of revision 2 from the
  power-up starts of CI) passed;
- the fast grade: `SIGNOFF PASS clarence_rdc_fast: 29 passed; not applicable:
  frozen, rebuilt, levels, faults, record`, with both goals met (170.01 Mb/s,
  at least 170; the compact die); its own checks (those of the spare base, the
  top bench at 11.764 ns from the power-up starts of CI, and the latency test)
  passed.

The runs were made in the project folder, which stands beside the locked
limits, so every lock check passed. No item is on a pending list. The top
bench, the unit benches and the model's self-test pass on the mended RTL. A
release run with the release bars (`--release`, which the sign-off refuses
together with `--record`) from a clean clone has not been made.

Release 1.3's builds ended SIGNOFF PASS with the release bars in R22 (section
Release 1.3 above).

## Compact derivative

The derivative (specification section 9) keeps the block's RTL, clocks,
modes, port budgets, layers and limits, and is laid out on the late kit
update with its own flow configuration (`flow/compact.mk`), build folder
(`build/compact`) and sign-off configuration
(`signoff/clarence_rdc_compact.toml`). The banned cells are dont-use from
synthesis on, and the flow's RC and the sign-off's extraction carry the 12%
higher met1 to met3 capacitance. Its floorplan was chosen from 18 routed
trials (R12). Its first sign-off R13 passed every check but the gate-level
bench, which then read the outputs before the power-on reset had acted. With
the bench fixed (R15) it ended SIGNOFF PASS in the release run R16, with its
final DEF equal to R13's byte for byte. `make signoff` runs it after the two
builds of Release 1.0's outline. The clean rebuild R14
(`runs/r14-clean-rebuild.rst`) showed before the bench fix that all three
builds are rebuilt exactly from a clean checkout.

## Spare base and revision 2

Specification section 10 plans two levels on the late kit update in the
compact outline, with the compact derivative's clocks, modes, port budgets,
layers and locked limits. The released builds keep their names,
configurations, build folders and layouts.

- `clarence_rdc_compact_spare` (`signoff/clarence_rdc_compact_spare.toml`,
  `flow/spare.mk`, `build/spare`, targets `spare-*`) is the block's RTL
  with 83 groups of 16 combinational spares and a tie cell, placed and fixed
  after the tap cells (`flow/spares.tcl`). The spares are 4.16% of the logic
  cells, every logic cell lies within 99.6 um of a group and every group
  within 141.5 um of the next (`scripts/check_spares.tcl`, in the floorplan
  checks and in CI). Its whole sign-off with `--record` (R17) ended
  `SIGNOFF PASS clarence_rdc_compact_spare: 29 passed; not applicable:
  frozen, rebuilt, levels, faults, record`, with the die-area goal met and
  its own checks passing.
- `clarence_rdc_compact_rev2` (`signoff/clarence_rdc_compact_rev2.toml`,
  `build/rev2`, targets `rev2-*`) makes register map revision 2 (STATUS bit 3
  for a non-zero OVERFLOW, ID 0xC12D) on the spare base's final database by
  the scripted stage `eco/rev2.tcl`: 29 spares, 68 nets rerouted on met1 to
  met4, no cell added, removed, moved or resized, and the supply grid
  unchanged on every layer. Its RTL and bench are the patches
  `eco/rev2_rtl.patch` and `eco/rev2_tb.patch`, applied to copies by make.
  Its whole sign-off with `--record` (R18) ended `SIGNOFF PASS clarence_rdc_compact_rev2: 30 passed; not applicable:
  rebuilt, levels, faults, record`, with the frozen check's figures 0 cells
  added, removed, resized or moved and 69 nets rerouted, and its own checks
  passing.

The plan was reviewed twice, and its findings S1 to S4 and R1 to R6 stand in
design review section 6 with their covers. The integration notes (section
12) give the spare groups, how a metal-only revision is made and which GDS
layers it changes (mcon and met1 to met4 with their vias), revision 2's
register map with the rule that a host polling STATUS must mask bit 3, and
which build a chip takes.

The sign-off refuses `--record` together with `--release`, so the two new
levels' rows of `runs/signoff.csv` were written by the runs R17 and R18,
before the release run R19 compared every build's figures with them.

## Fast speed grade

Specification section 11 plans `clarence_rdc_fast`, the released function at
ch_clk 85 MHz (11.764 ns) for 170 Mb/s, in the compact outline with the
compact derivative's pins and met5 grid and with spare groups, on the late
kit update. It has its own design file (`design_fast.json`, every bench run
at `+period_ns=11.764`), constraints (`constraints/clarence_rdc_fast_*.sdc`,
whose crossing and reset bounds follow the 11.764 ns period; the released
builds keep 13.333 ns), flow configuration (`flow/fast.mk`), build folder
(`build/fast`), sign-off configuration (`signoff/clarence_rdc_fast.toml`)
and targets `fast-*`. The block's RTL met the period without change (`make
fast-rtl` fails if the design file names other RTL files than the frozen
design's). R20 gives the path-class baseline at placement and the attempts
that closed it: SRAM clock pins balanced after the tree, and the ch_clk scan
ports' budget in functional mode. R21 gives the layout fixes that the whole
sign-off asked for (reasons on every bound, spare reach, the met3 and met4
minimum enclosed area in the platform copy) and its whole sign-off with
`--record`: `SIGNOFF PASS clarence_rdc_fast: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`; with the release bars in R22 it ended
SIGNOFF PASS with 30 passed, the lock check included.

The fast grade allows det_ready low for at most 70 sys_clk cycles at a time
and high in at least 22% of the cycles (interface section 9, design review
F1). The directed stall run (`make stall-fast`, R20) held det_ready low for
70 to 82 cycles from 189 phases of the word cycle at 11.764 ns: stalls of up
to 74 cycles lose no word, and 75 cycles lose one at 7 phases. `make
stall-fast-bad` claims 80 cycles safe and passes only when the run fails.

## Open items

- No release run of the mended RTL has been made. R24 signed off all six
  builds with `--record`, which the sign-off does not allow together with
  `--release`, on the working tree of the project folder. Release 1.3
  remains the last release, and its builds carry both defects of design
  review section 8.
- The integration notes give the latency, port timing, power and view
  figures of Release 1.3's builds. Those of the mended RTL's builds are in
  the R24 record and are carried into the notes with the next release.
- Two paths from a sys reset alone into the ch domain are not mended (design
  review section 8): a sys reset within the setup window of the ch_clk edge
  that takes a held-set transfer or applies a coefficient or reference-level
  write can leave that value mixed until it is written again. No test covers
  them.
- The lock of the LMS loop is measured in the reference model over 32 seeds
  of 150,000 pairs (R23), not over longer runs, and the top bench runs far
  shorter cases. The shared LMS step can only learn responses symmetric
  about the main tap (datapath section 3.15).
- Global routing leaves gcell edges one track over the reserve, all with
  free tracks: on the fast grade 118 after the first route and 113 after the
  repair steps (31 and 7 in R21), on the spare base 14 and 12, on the
  compact derivative 7 and 7, and on the frozen design 5 (R24). Detailed
  routing ends without a violation and the sign-off DRC is clean on every
  build.
- The compact derivative's hold slack at ff is +0.113 ns, and its ECC inputs
  have +0.096 ns of hold at ff (R24); the fast grade's ADC inputs have
  +0.085 ns at ff.
- The fast grade's stall allowance (70 cycles low, 22% high) rests on the
  directed stall run, which runs the RTL only and does not exercise the 22%
  rule (R20). A demodulator written to the 80-cycle rule of the 75 MHz builds
  can lose words on the fast grade.
- No metal revision of the fast grade is made, so register map revision 2
  is not offered at 85 MHz.
- The overflow_status run never sets the upper bits of OVERFLOW alone, so
  the nor4 cells on bits 4 to 15 of the change are covered by the equivalence
  proofs and not by simulation (design review section 6, R4).
- The top bench reads each case's key values with `atoi()`, which the
  project's simulator reads without a sign, so in that simulator every run
  that checks a negative final coefficient or level fails, while the sign-off's
  simulator passes it (design review section 5, finding B2, R15). The ECC
  driver and the command filler share one random generator in the same time
  step, so the ECC stimulus depends on the simulator (B3). The power-up runs
  use the sign-off's simulator.
- Mutants 8 and 22 of R24's draw on the frozen design survive the top bench,
  as mutants 8 and 21 did on the RTL of Release 1.3. No input sequence shows
  either at a port: mutant 8 loads the STEP register half a cycle early,
  before anything reads it, and mutant 22 removes the reset of metric_valid,
  which every reset in mode func clears through its input (design review
  section 3, R10 record). Mutant 11 (the traceback's state 1 held in the
  trace) survives the top bench and fails the detector unit benches of `make
  unit` (R24 record).
- SRAM timing and power rest on the macros' typical-only view, with a 10%
  derate on timing, so those figures are estimates.
- Metal density was not checked and no metal fill was added. Both are left to
  the chip (integration notes, section 3).
- The timing models lump each input's wire at its pin, so on the longest
  north inputs their hold slack is optimistic by up to 0.15 ns at ss (R11).
  Mode shift has no timing model.
- The top-level bench does not exercise scan mode (the scan shift check
  covers the chains), and it cannot see the cycle in which a WRITE answered
  with status 0 takes effect (the unit benches check it).
- The block is flat, so flat timing across a hierarchy does not apply.

## Targets and results

The following table compares the targets with the measured results of the
record run R24 (`runs/r24-mended-rtl.rst`), which laid out and signed off
the six builds of the mended RTL from the build inputs of commit a78c843,
with the ECO's sign-off configuration of commit 88c1c96. Rows that rest on
the project's own runs name them.

| Item | Target | Frozen / ECO (R24) | Compact (R24) | Spare (R24) | Rev 2 (R24) | Fast (R24) |
|---|---|---|---|---|---|---|
| ch_clk | 75 MHz (fast grade 85 MHz), 0.4 ns setup uncertainty | worst setup slack +0.852 / +0.639 ns at ss_100C_1v60 (func, both clocks) | +0.920 ns | +0.999 ns | +0.999 ns | 85 MHz (11.764 ns): +0.876 ns |
| sys_clk | 50 MHz, 0.6 ns setup uncertainty | included in the worst slack above | included above | included above | included above | included above |
| Scan shift | 25 MHz | setup slack +8.778 / +8.615 ns at ss (shift) | +8.327 ns | +8.645 ns | +8.642 ns | +6.963 ns |
| Hold | 50 ps uncertainty, every corner | +0.138 / +0.150 ns worst, at ff_n40C_1v95 | +0.113 ns | +0.102 ns | +0.102 ns | +0.111 ns |
| Throughput | 150 Mb/s (fast grade 170 Mb/s) | 150.004 Mb/s (workload run) | 150.004 Mb/s | 150.004 Mb/s | 150.004 Mb/s | 170.01 Mb/s (target 170) |
| Size | about 28,500 cells at NUM_TAPS = 13, at most 57,000 (corrected from the planned 40,000, specification 8.1) | 28,878 cells synthesized, 31,747 placed | 29,009, 33,022 placed | 29,009, 34,264 placed with 1,411 spare and tie cells | the spare base's cells; 29,297 in the resynthesized reference | 29,267, 34,705 placed with 1,734 spare and tie cells |
| Outline | frozen: height 1.3 x width, 45%, at most 3,402,531 um2; compact and fast: 1.3 x width, 70% or more, at most 2,200,000 um2 | 1618.28 x 2102.56 um (1.2993), 3,402,531 um2, 45.06% planned, 45.55% routed | 1288.92 x 1675.52 um (1.2999), 2,159,611 um2, 70.46% planned, 71.70% routed | the compact outline, 71.04% planned, 72.37% routed | the spare base's | the compact outline, 71.26% planned, 72.59% routed |
| Layers | signals met1 to met4 | met1 to met4 only | met1 to met4 only | met1 to met4 only | met1 to met4 only; the change draws on mcon and met1 to met4 with their vias | met1 to met4 only |
| Static IR drop | 3% per rail, shared with the chip grid | 0.044% (0.797 mV) | 0.044% (0.797 mV) | 0.044% (0.797 mV) | 0.044% (0.797 mV) | 0.046% (0.832 mV) |
| Hold buffers | under 8% (4% frozen) | 0.11% of cell area, before and after the ECO | 0.27%, no banned cell | 0.24%, no banned cell | 0.24% before and after the change | 0.24%, no banned cell |
| Clock trees | clock slew 150 ps at tt, no skew target | skew 0.248 / 0.250 ns, slew at tt 106 / 112 ps | skew 0.249 ns, slew 110 ps | skew 0.388 ns, slew 107 ps | skew 0.388 ns, slew 107 ps | skew 0.369 ns, slew 106 ps |
| Spare cells | at least 1% of the logic cells, groups at most 150 um apart, combinational, tied, no scan | none | none | 4.14% (1,328), 141.5 um, every logic cell within 99.4 um of a group | 27 of them used by the change | 4.95% (1,632), 141.5 um, every logic cell within 95.3 um of a group |
| Adaptation latency | at most 15 cycles | 15 cycles at 13 taps (14 at 7 and 9), latency test | the same RTL | the same RTL | datapath unchanged | 15 cycles at 13 taps, latency test |
| ACS recursion | one cycle | one cycle, inside the worst slack routed | inside the worst slack | inside the worst slack | inside the worst slack | one cycle, inside the worst slack |
| DRC, LVS, antennas | clean | 0 markers, pass, pass | 0 markers, pass, pass | 0 markers, pass, pass | 0 markers, pass, pass | 0 markers, pass, pass |
| Coverage | 90% lines and branches | 98.0%, 96.3% | 98.0%, 96.3% | 98.0%, 96.3% | 98.0%, 96.3% (revision-2 RTL and bench) | 98.0%, 96.3% at 11.764 ns |
| Mutants | 85% all, 70% control | 90.0% (27 of 30), 100% (20 of 20) | the same | the same | 90.0%, 100% on the revision-2 RTL | 90.0%, 100% at 11.764 ns |
| Gate-level bench | every run, three random starts and all ones | pass | pass | pass | pass, revision-2 bench | pass at 11.764 ns |
| Power-up starts | (own check) every run from 50 random starts on the RTL | 72 of 72 from the six CI starts (CI rehearsal of 13c9582); the 50 starts of R15 ran on Release 1.3's RTL | the same RTL | the same RTL | 72 of 72 from the six CI starts (R24) | 72 of 72 from the six CI starts at 11.764 ns (R24) |
| Late kit update | no banned instance | 14 in the frozen layout, 0 after the ECO | 0, none synthesized | 0, none synthesized | 0 | 0, none synthesized |
| ECO changes | at most 3% beyond the banned; revision 2: no cell added, removed, resized or moved | 0 beyond the banned; with the splits 14 added, 14 resized, 0 moved (0.10%) | not an ECO | not an ECO | 0 added, removed, resized or moved; 91 nets rerouted | not an ECO |
| Hand-off views | agree with sign-off at every corner | worst port difference 0.153 / 0.172 ns at ss, each within its tolerance | 0.050 ns at ss | 0.059 ns at ss | 0.059 ns at ss | 0.039 ns at ss |

RTL freeze: the RTL was frozen at commit 21d3cd7 and again, after the two
fixes of design review section 2, at commit ca20d60. After Release 1.3 it
changed by the two mends of design review section 8 (commits c5a4d67,
4d93d15 and a78c843), which every build takes. The size target was corrected
at the first synthesis (specification, section 8.1); the locked limits set
the cell ceiling at 57,000 and hold the frozen die area as a goal.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks
beside the flow through placement with the project's constraint and floorplan
checks, the equivalence check of the placed netlist against the RTL, the early
sign-off on the placed DEF, the adaptation-latency unit test, the control,
detector and equalizer unit benches (`make unit`), which hold the directed
cases of the design reviews and the ch resets at the FIFO write input, the
detector unit bench against the traceback fault that the top bench does not
see (`make unit-faults`), the model's self-test with the LMS lock runs at
22 dB and the check of the generated cases against the reference model
(`make model-check`), the compact derivative through
placement with its floorplan checks (macro field, channels, pins, supplies,
scan), the spare base through placement with its floorplan and spare
checks, the fast grade through placement with its floorplan, spare and
constraint checks (the crossing bound read back at 11.764 ns), the check
that the fast grade's design file names the frozen design's RTL (`make
fast-rtl`, which stands in for its proof against that RTL while no unit
differs), the top bench on the RTL from the random power-up starts that
failed before the bench waited for the power-on reset (`make powerup-ci`, at
13.333 ns) and the same starts at 11.764 ns on the fast grade's design file
(`make powerup-fast`), both stall runs of the fast grade (`make stall-fast`
and `make stall-fast-bad`), and revision 2's patches applied to copies with
the runs of its bench that read ID and STATUS and each bench on the other
revision's RTL (`make rev2-ci`). The bench runs go side by side with the
flow. CI leaves out routing, the whole sign-off, the views and the project's
layout checks of all six levels, which `make signoff` runs. A rehearsal of
CI from a clean clone of commit 13c9582, with an empty home folder and only
PATH in the environment, ended with exit status 0 in 19 min 1 s.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole
sign-off and then the project's own checks (four-state reset, scan shift,
utilization, hold-cell share, port-register skew, view check), and after it
the ECO and its sign-off and checks (`make eco-signoff`); beside them it
builds the compact derivative with its sign-off and checks (`make
compact-signoff`, which adds the equivalence of its final netlist with the
RTL). `SIGNOFF_FLAGS` passes
options such as `--record` or `--release` to all six sign-off runs. The
derivative's other targets carry the prefix `compact-` (`compact` for its
layout, `compact-views`, `compact-view-check`, `compact-boundary`,
`compact-timing` and the like), and its results stand in `build/compact`. `make views`
and `make eco-views` write the hand-off views (GDS, LEF, Liberty and SPEF per
corner, netlist, SDC per mode) of the frozen design and of the ECO, `make
view-check` and `make eco-view-check` compare their timing models with the
flat block, and `make boundary` and `make eco-boundary` measure the clock
latency and port slack that the integration notes give. `make powerup` runs
every run of the top bench on the RTL from random power-up starts 1 to 50,
`make powerup-netlist NETLIST=... POWERUP_NAME=...` does so on a netlist,
and `make powerup-faults` checks that the bench catches two det port faults
put into copies of the RTL (`tests/cases/faults`).

`make signoff` also signs off the spare base (`make spare-signoff`, which
adds the spare check), revision 2 (`make rev2-signoff`, which adds its
hold-cell share before and after the change, the equivalence of its final
netlist with the revision-2 RTL, four-state reset, scan shift, port-register
skew, the spare check with the spares it took, the supply-grid comparison
with the base, its view check and its power-up starts) and the fast grade
(`make fast-signoff`, which adds to the spare base's checks the top bench at
11.764 ns from the power-up starts of CI and the latency test). It runs the
six builds in three chains side by side, each logged in
`build/signoff_logs`: the frozen design and then the ECO, the compact
derivative and then the fast grade, the spare base and then revision 2.
`NEW_LEVEL_FLAGS` passes options such as `--record` to the spare base,
revision 2 and the fast grade alone. `make rev2-cross` runs each bench on
the other revision, `make rev2-layers` lists the GDS layers that revision 2
changes, `make rev2-picture` draws the nets that it changed (R18), and `make
spare-group-table` writes the table of spare groups. The fast grade's
targets carry the prefix `fast-` (`fast` for its layout, `fast-views`,
`fast-view-check`, `fast-boundary`, `fast-path-classes`,
`fast-layout-picture` and the like), and its results stand in `build/fast`;
`make stall-fast` runs the stall sweep of R20.

The build needs these installed tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each one runs),
OpenROAD and OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK
with its SRAM macros, Verilator, Icarus Verilog, Yosys (which flattens a
netlist for the power-up runs), KLayout with its Python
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
