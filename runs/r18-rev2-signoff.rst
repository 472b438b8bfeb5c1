.. ==========================================================================
.. r18-rev2-signoff.rst -- sign-off of register map revision 2
.. ==========================================================================

R18 Revision 2 in metal
=======================

Revision 2 of the register map (STATUS bit 3 for a non-zero OVERFLOW, ID
0xC12D) was made on the spare base of R17 by the scripted stage
``eco/rev2.tcl`` (``make rev2``), which reads a copy of the spare base's
final database, builds the change from spare cells and routes the changed
nets on met1 to met4, in under a minute. The RTL and bench of revision 2 are
the patches ``eco/rev2_rtl.patch`` and ``eco/rev2_tb.patch``, applied to
copies in ``build/rev2/src`` without fuzz or offset. The RTL patch is:

::

   -    localparam logic [15:0] ID_VALUE = {8'hC1, 4'h1, 4'(NUM_TAPS)};
   +    localparam logic [15:0] ID_VALUE = {8'hC1, 4'h2, 4'(NUM_TAPS)};
   ...
   -            ADDR_STATUS:   read_data = {13'd0, ch_stalled, config_synced, ~ch_up};
   +            ADDR_STATUS:   read_data = {12'd0, overflow_count != 16'd0, ch_stalled, config_synced, ~ch_up};

The bench patch changes only expected values and adds a run. Its main lines:

::

   +    localparam logic [3:0]  ID_REVISION    = 4'd2;
   +    function automatic logic [15:0] expected_id();
   +        return {8'hc1, ID_REVISION, 4'(num_taps)};
   ...
   -                expect_register(ADDRESS_ID, {12'hc11, 4'(num_taps)});
   +                expect_register(ADDRESS_ID, expected_id());
   ...
   +    // wanted holds bits 2 to 0, and bit 3 is added as OVERFLOW is known
   +    function automatic bit status_matches(input logic [15:0] data, input logic [15:0] wanted);
   +        if (overflow_known == OVERFLOW_UNKNOWN)
   +            return (data & ~STATUS_DROPPED) === wanted;
   +        return data === status_expected(wanted);
   +    endfunction
   ...
   -        while (data !== STATUS_RUNNING && tries < limit) begin
   +        while (!status_matches(data, STATUS_RUNNING) && tries < limit) begin
   ...
   +        else if (name == "overflow_status")
   +            run_overflow_status();

The bench keeps what the ports tell of OVERFLOW: zero after a sys reset, or
after a clear or a read of zero while no word could drop, and set after a
read of a count that is not zero. Every STATUS compare expects bit 3 from
it. In the 72 runs from the power-up starts of continuous integration, all
6,318 STATUS compares had OVERFLOW known. The new run overflow_status shows
that a drop sets bit 3, that a WRITE to OVERFLOW clears it, and that a clear
in the cycle of a drop leaves OVERFLOW at 1 with bit 3 set. It finds the
sys_clk edge of a drop by reading OVERFLOW at successive phases with the
FIFO full, clears in exactly that cycle and in the next, and fails after
four tries without a coincidence. It rides on the registers run
(``+test=registers +then=overflow_status``), since the sign-off takes at most
twelve runs.

Each bench fails on the other revision (``make rev2-cross``):

::

   rev2_cross: released_bench_on_rev2: ERROR 575.100 ns: ID reads c12d, expected C11 and NUM_TAPS 7, 9, 11 or 13
   rev2_cross: rev2_bench_on_released: ERROR 575.100 ns: ID reads c11d, expected C12 and NUM_TAPS 7, 9, 11 or 13
   rev2_cross: rev2_bench_on_released: ERROR 11475.100 ns: STATUS reads 0002 with 31 words dropped, expected 000a
   rev2_cross: PASS each bench fails on the other revision

The released bench on the revision-2 RTL also shows finding S2 in its
commands run: "STATUS with the read posted: data 000e, expected 0006". A copy
of the revision-2 RTL whose clear drops the word of its cycle failed the new
run ("a clear in the cycle of a drop left OVERFLOW at 0, expected 1"), and the
cross check failed when given the released RTL as revision 2 ("run commands
passed").

The change
----------

The stage finds u_cmd_decoder.header, u_cmd_decoder.state,
u_regs.overflow_count and u_cmd_decoder.result_data[3..5] by name, and builds
the terms of specification section 10.6 from 22 spare logic cells and 7
buf_4, 29 spares of groups g000, g005, g012, g020 and g023 around the command
decoder. It reroutes 68 nets, cures antennas with metal bridges (none was
needed after detailed routing, which ended with no violation) and checks
that no cell changed:

::

   FIGURE rev2_buffers 7
   rev2: 0 nets over the antenna ratio after routing
   FIGURE rev2_spares_used 29
   FIGURE rev2_nets_rerouted 68
   FIGURE rev2_cells_changed 0

Two earlier layouts missed the sign-off's electrical check at ss. The first
took each spare nearest the drivers of its inputs alone and buffered
nothing, and two nor4 outputs that ran one and two group pitches failed:

::

   fail slew/func/ss_100C_1v60: 6 pins over; worst spare_g012_nor4_0/Y 2.408 ns (at most 1.489)
   fail capacitance/func/ss_100C_1v60: 3 pins over; worst spare_g012_nor4_0/Y 64.3 fF (at most 36.63),
     spare_g023_nor4_0/Y 41.84 fF (at most 36.63)

The second placed each spare by its inputs and loads and buffered every
nor4 or nand4 output over 70 um, but an inverter of the old D5 then stood
between its driver and its load, and that driver, an o2bb2ai_1 sized for a
short net, drove 47.87 fF against its 26.56 fF limit (2.579 ns). The third
puts every cell on an old D net beside its driver, and makes the new D5 a
mux2 that takes the old D5 on A0 and Pid on A1 and S, so no inverter hangs on
that net. Its partial sign-off passed:

::

   PASS  equiv        6 of 6 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  frozen       8 of 8 items passed, 105 s
   PASS  slack        42 of 42 items passed, 105 s

The frozen check, from the spare base's final DEF with keep = ports,
clock_tree, base_layers, pins, pin_order and outline and layers met5 and
via4, gave 0 cells added, removed, resized and moved, 69 nets rerouted, and
0 changes on each kept item. The project's check of the supply nets found
VDD and VSS unchanged on met1 to met5, and fails when one met4 via stack is
deleted from a copy. The revision-2 final netlist is proved equal to the
revision-2 RTL (``make rev2-equiv-final``). The same proof against the
released RTL ends not equivalent, with the difference at exactly the data
inputs of result_data[3], [4] and [5].

Against the base, the change draws new shapes on mcon, met1, via, met2,
via2, met3, via3 and met4, compared as merged shapes of the whole layout
(``make rev2-layers``). li1 is unchanged, because the new contacts land inside
the cells' li1 pins, and so are via4, met5 and every layer below.

The whole sign-off
------------------

The level's row of ``runs/signoff.csv`` was written by a whole run with
``--record`` (``make rev2-signoff NEW_LEVEL_FLAGS=--record SIGNOFF_CORES=12
FLOW_THREADS=8``) on a new machine with an empty build folder, which first
rebuilt the spare base from the RTL and then revision 2 from its final
database. The sign-off took 51 minutes and ended

::

   PASS  frozen       8 of 8 items passed, 423 s
   PASS  bench        16 of 16 items passed, 2699 s
   PASS  gatesim      24 of 24 items passed, 2740 s
   PASS  mutants      2 of 2 items passed, 2966 s
   PASS  lvs          10 of 10 items passed, 3061 s
   SIGNOFF PASS clarence_rdc_compact_rev2: 30 passed; not applicable: rebuilt,
     levels, faults, record

The frozen check's figures: 0 cells added, 0 removed, 0 resized, 0 moved,
69 nets rerouted, and 0 changes on ports, clock tree, base layers, pins, pin
order, outline, met5 and via4. The stage counts 68 nets rerouted, and the
sign-off and the DEF comparison below 69; the difference was not traced. The bench ran its twelve runs, the
overflow_status run among them, on the revision-2 RTL, and the gate-level
bench the same runs on the resynthesized and the final netlists from four
starts each. Mutants (28 of 30 killed, the same survivors 8 and 21 as every
build, and 20 of 20 of the control mutants) and coverage (97.99% of lines,
96.31% of branches) ran on the revision-2 RTL with its bench. The equiv
check proved the final netlist equal to the resynthesized revision-2
netlist, and the rtl check proved that netlist equal to the revision-2 RTL.

The project's own checks (``make rev2-check``, ``make rev2-view-check`` and
``make rev2-powerup-ci``, run by ``make rev2-signoff``) passed:

::

   hold_share: PASS       (spare base 0.31%, revision 2 0.31%, 0 banned instances)
   rev2-equiv-final       final netlist equivalent to the revision-2 RTL
   reset_x_check: PASS 6_final
   scan_shift: PASS       (4294 flops on 8 chains)
   port_skew: PASS        (ss, tt and ff, modes func and shift)
   spare_used             29 spares in use, fully connected; the other 8 spare items PASS
   special_nets: PASS, the supply grid is the base's on every layer
   view_check: PASS       (ss, tt and ff; worst port difference 0.055 ns at ss)

with the top bench of revision 2 from the six power-up starts of continuous
integration (72 runs) at the end.

=====================================  ==================  ==================
Figure                                 Spare base (R17)    Revision 2 (R18)
=====================================  ==================  ==================
Placed cells, cell area                33,322, 349,916     33,322, 349,916
                                       um2                 um2
Utilization, routed                    71.96%              71.96%
Wire length                            1.816 m             1.821 m
Setup func ss / tt / ff                +0.892 / +2.009 /   +0.892 / +2.007 /
                                       +2.340 ns           +2.339 ns
Hold func ss / tt / ff                 +0.435 / +0.201 /   +0.439 / +0.201 /
                                       +0.097 ns           +0.101 ns
Setup shift ss                         +8.604 ns           +8.584 ns
Clock skew, slew at tt                 0.278 ns, 115 ps    0.278 ns, 115 ps
Power on the workload                  92.9 mW             92.9 mW
Static IR drop                         0.044%              0.044%
Hold-cell share                        0.31%               0.31%
Synthesized cells (reference)          28,257              28,866
DRC, LVS, antennas, router             0, pass, pass, 0    0, pass, pass, 0
=====================================  ==================  ==================

The change adds 4.9 mm of wire. The synthesized cell count is that of the
resynthesized revision-2 RTL, the reference of the equivalence checks, not
of the layout, whose cells are the base's.

The change moves no cell, so R17's picture of the whole layout stands for
revision 2 too. The picture below (``make rev2-picture``) shows the part of
the die from (30, 50) to (790, 250) um that holds every changed net, with
only the wiring of those 69 nets drawn (met1 red, met2 green, met3
yellow-green, met4 pink) over the grey cell outlines; supply wiring and
every other net are left out of the drawing. ``scripts/changed_nets.py``
finds the nets by comparing the NETS sections of the two final DEFs: 29 new
nets, and 40 that differ, which are the 35 existing signal nets that the
change taps or re-drives and the tie nets of the five groups that gave
spares. The groups that gave spares stand at x = 74 um (g000 and g005),
214 um (g020) and 354 um (g023 and g012), where the wiring is densest. The
one net that runs east of x = 400 um is net2237, an existing net that an
inverter near the decoder drives to read-back cells up to x = 770 um; the
change added a load to it, so it was rerouted whole.

.. image:: r18-rev2-change.png
   :width: 760

Not checked: metal density and fill, as for every build. The nor4 cells on
OVERFLOW bits 4 to 15 are proved by the equivalence checks but no bench run
sets those bits alone (design review section 6, R4).
