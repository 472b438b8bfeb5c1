.. ==========================================================================
.. interface.rst -- Clarence-RDC ports, packets and registers
.. ==========================================================================

===========================================
Clarence-RDC interface, ports and registers
===========================================

1 Design
========

Clarence-RDC takes two ADC samples in every ch_clk cycle and delivers the
detected channel bits as 16-bit words on the det stream in the sys_clk domain.
The drive controller configures the block with command packets on the cmd
stream, and every command is answered by a two-word response packet that is
merged into the det stream. The ECC buffer controller's write bus passes
through the block on two sys_clk register stages. ch_clk and sys_clk are
asynchronous to each other.

Every output is driven directly by a flip-flop. Every handshake is the usual
valid/ready rule: a word is transferred at a rising edge of sys_clk at which
both valid and ready are high.

2 Ports
=======

The ports are listed in the following table. Budgets are external delays in
mode func on the port's clock. Every input is driven by
sky130_fd_sc_hd__buf_4 and every output drives 15 fF in every mode.

===========  ====  =====  ========  =====================================  =============
Port         Dir   Width  Clock     Function                               Budget
===========  ====  =====  ========  =====================================  =============
ch_clk       in    1                channel clock, 75 MHz
ch_rst_n     in    1                ch domain reset, active low
adc_data0    in    8      ch_clk    earlier sample of the pair, signed     input 5.3 ns
adc_data1    in    8      ch_clk    later sample of the pair, signed       input 5.3 ns
sys_clk      in    1                system clock, 50 MHz
sys_rst_n    in    1                sys domain reset, active low
cmd_valid    in    1      sys_clk   command word valid                     input 10 ns
cmd_data     in    16     sys_clk   command word                           input 10 ns
cmd_ready    out   1      sys_clk   command word can be taken              output 9 ns
det_valid    out   1      sys_clk   output word valid                      output 9 ns
det_data     out   16     sys_clk   detected word or response word         output 9 ns
det_resp     out   1      sys_clk   1 on response words, 0 on detected     output 9 ns
det_ready    in    1      sys_clk   output word can be taken               input 10 ns
ecc_n_valid  in    1      sys_clk   ECC beat valid, north side             input 11 ns
ecc_n_be     in    16     sys_clk   ECC byte enables, north side           input 11 ns
ecc_n_data   in    128    sys_clk   ECC data, north side                   input 11 ns
ecc_s_valid  out   1      sys_clk   ECC beat valid, south side             output 10 ns
ecc_s_be     out   16     sys_clk   ECC byte enables, south side           output 10 ns
ecc_s_data   out   128    sys_clk   ECC data, south side                   output 10 ns
scan_en      in    1                scan shift enable, 0 in mode func      case analysis
scan_mode    in    1                test mode, 0 in mode func              case analysis
scan_in      in    8      both      chain inputs (mode shift)              input 10 ns
scan_out     out   8      both      chain outputs (mode shift)             output 10 ns
===========  ====  =====  ========  =====================================  =============

Chains 0 to 5 (scan_in[5:0], scan_out[5:0]) are clocked by ch_clk and chains 6
and 7 by sys_clk. Their budgets apply in mode shift, with both clocks at 40 ns.
In mode func, scan_en and scan_mode must be 0 and scan_out is not defined.

ch_clk may stop while the front end relocks. The front end normally holds
ch_rst_n low while ch_clk is stopped. A stop with ch_rst_n high loses no
function on sys_clk, because a command that waits on the ch side ends after a
time-out (section 5.3).

3 Detected words
================

3.1 Format
----------

Each detected word carries 16 final decisions in sample order. Bit 0 is the
earliest sample and bit 15 the latest. A bit is 1 for a mark and 0 for a space
(the NRZ bit a(n) of the datapath specification). On detected words det_resp
is 0.

After a ch reset, word 0 holds the decisions of the first 16 samples that the
detector marks valid. Words then follow without gaps, so the word boundary
stays fixed until the next ch reset. A sys reset alone does not move it.

The ch_clk edges after a ch reset are counted from C1, the first rising edge
of ch_clk at which ch_rst_n is high. The ch internal reset is released at C8
(section 7.2), and the ADC input register takes the pairs of every edge from C9
on. Pair 0, the first pair that the detector marks valid, is the one
registered at edge C9 + P, where P = (NUM_TAPS - M + 1) / 2 and M is the main
tap. The FIR and limit-equalizer windows of the first pairs reach back to the
pairs registered from C9 on, so those pairs enter the result as the ADC
delivers them. No pair registered before C9 is used. The figures are listed in
the following table.

========  ====  ====================  ==================================
NUM_TAPS  P     Pair 0 registered at  D_final (ch_clk cycles)
========  ====  ====================  ==================================
7         2     C11                   270
9         3     C12                   270
11        3     C12                   271
13        4     C13                   271
========  ====  ====================  ==================================

With the CTRL reset value, adaptation, training and the slicer run from pair 0
on. The held-set transfer that follows a ch reset carries the held values, so
it changes nothing at the ch side when the host has written none of them.

3.2 Latency
-----------

The final decisions of pair k, whose pair is registered in the ADC input
register at edge k + 1, reach the word packer at edge k + D_final. A word is
written into the FIFO 3 ch_clk edges after the final decisions of its last
pair, at edge k + D_final + 3 when pair k is its last. It is then seen by the
read side through the write-pointer synchronizer and can be placed on det_data
at the third or fourth rising edge of sys_clk after the write, if the output
register is free and no response is waiting. The latency figures of the
detected-word path are listed in the following table.

================================  ===============================================================
Figure                            Value
================================  ===============================================================
D_final                           270 ch_clk cycles, 271 at NUM_TAPS = 11, 13
Packer to FIFO write              3 ch_clk edges after the final decisions of the word's last pair
FIFO write to det_valid high      3 to 4 sys_clk edges (no back-pressure)
================================  ===============================================================

3.3 FIFO and overflow
---------------------

Words cross from ch_clk to sys_clk in a FIFO of 16 words. One word is completed
every 8 ch_clk cycles (106.7 ns), and the read side can deliver one word in
every sys_clk cycle, so the FIFO stays nearly empty while det_ready is high.

The detector never stalls. When a word is completed while the FIFO is full, that
newest word is dropped and the OVERFLOW register counts it. Every word that is
dropped at a full FIFO is counted exactly once, apart from the case at a ch
reset given below, and the delivered words keep their order. The write side
sees the read pointer through a two-flop synchronizer, so a slot freed by the
read side becomes usable 2 to 3 ch_clk cycles later. With the output register,
the block holds up to 17 words, so det_ready can be low for 15 word times (1.6
us, 80 sys_clk cycles) without a drop.

Words that a reset discards are not counted. These are the words in the FIFO
when it is emptied, those completed while its write side is held in reset, and
those whose pairs are still in the datapath or being collected by the packer
when a ch reset asserts (section 7). A word that the packer has completed is
never written in part. With W its FIFO write edge (k + D_final + 3), the word
is written at W if ch_rst_n asserts after edge W - 1, and it is discarded if
ch_rst_n asserts before edge W - 1. Either can happen when ch_rst_n asserts
within a flip-flop's setup and hold window of edge W - 1, with its
clear-to-output delay added. If the FIFO is full at W, the word is dropped
there instead. A drop at W after ch_rst_n has asserted is counted only when it
reaches the sys side before the FIFO read side is reset. That depends on the
phase of sys_clk, so OVERFLOW can miss such a drop.

4 Output stream and arbiter
===========================

The det stream carries detected words and response packets. The arbiter fills
the output register (det_valid, det_data, det_resp) at every edge at which the
register is empty or its word is taken, by the following rules, in order of
priority.

#. When word 0 of a response is taken, word 1 of that response is loaded at
   the same edge, so the two words of a response are always consecutive
   transfers on the det port, with det_valid high between them.
#. A response that is waiting in the response register is loaded before any
   detected word.
#. Otherwise the oldest word in the FIFO is loaded.
#. Otherwise det_valid is low.

Once det_valid is high, det_valid, det_data and det_resp hold until the edge at
which det_ready is high. The only exception is a sys reset (section 7.1).
det_valid does not depend on det_ready in the same cycle, so det_ready may
change at any time. While det_ready is low, detected words collect in the FIFO
and the response waits in the response register. A response is never dropped:
when the FIFO is full while a response waits, the response still goes first,
and the newest detected words are dropped and counted.

With det_ready held high, a response delays the detected stream by two sys_clk
cycles, which the FIFO absorbs.

5 Commands and responses
========================

5.1 Command packets
-------------------

A command packet is one header word, followed by one data word for WRITE. The
header is laid out as the following table shows.

========  ========  =======================================================
Bits      Field     Meaning
========  ========  =======================================================
[15:12]   opcode    0x1 WRITE, 0x2 READ, any other value is unknown
[11:8]    tag       returned unchanged in the response
[7:0]     address   register address (section 6)
========  ========  =======================================================

WRITE takes two words: the header and the data word. READ takes the header only.
A packet with an unknown opcode is taken as a single word and is answered with
status 1. The block has no other framing, so the first word taken after a
complete packet is always a header. A data word that the host sends without its
header is therefore decoded as a header. Any number of idle cycles may separate
the header of a WRITE from its data word.

The block executes one command at a time. cmd_ready is high while the block
waits for a header, and it stays high after a WRITE header for the data word.
After the last word of a packet is taken, cmd_ready is low from that edge until
the edge at which the command's response is placed in the response register.
The response register holds one response, so a command whose response cannot be
placed (because the previous response still waits for det_ready) keeps cmd_ready
low until the previous response's word 1 has been loaded into the output
register.

5.2 Response packets
--------------------

Every command is answered by one response of two words, both with det_resp = 1.
The response words are laid out as the following table shows.

======  ========  =========================================================
Word    Bits      Content
======  ========  =========================================================
0       [15:12]   status
0       [11:8]    tag of the command
0       [7:0]     address of the command
1       [15:0]    read data for a READ with status 0, else 0
======  ========  =========================================================

The status codes are listed in the following table. Where several apply, the
lowest code other than 0 is returned. A command with a status other than 0 has
no effect, apart from the data word that a WRITE still consumes and a transfer
that was posted before status 5 (section 5.3).

======  ======================  =============================================
Code    Name                    Cause
======  ======================  =============================================
0       ok                      the command was executed
1       unknown opcode          opcode is neither 0x1 nor 0x2
2       bad address             no register at the address, or a coefficient
                                index at or above NUM_TAPS
3       read-only               WRITE to a read-only register
4       ch domain in reset      the command needs the ch domain (column Domain
                                ch in section 6) and STATUS.ch_reset is 1
5       ch domain not           the command waited 256 sys_clk cycles for a
        answering               handshake with the ch side, or an earlier
                                command did and its handshake has not yet
                                answered (section 5.3)
======  ======================  =============================================

Responses leave in command order, because commands execute one at a time.

5.3 Commands and the ch domain
------------------------------

Registers of the ch domain (coefficients, reference levels and slicer offsets)
are reached through two handshakes, the configuration transfer for writes and
the read-back for reads. A command that needs the ch domain executes only when
STATUS.ch_reset is 0 and the held register set has been sent to the ch side
since the last reset (STATUS.config_synced is 1). It waits for that condition.
If its last word is taken while STATUS.ch_reset reads 1, it completes with
status 4 at once. If STATUS.ch_reset becomes 1 while it waits, for the
condition or for its handshake, it completes with status 4, its response placed
two sys_clk edges after STATUS.ch_reset becomes 1, when the response register
is free. A
coefficient or reference-level write that has been applied before the ch reset
may still answer with status 0, and the reset then overwrites the value.

With ch_clk running, the response of every command is placed in the response
register within 40 sys_clk cycles of the last word of its packet, unless the
response register is still occupied.

If ch_clk stops while ch_rst_n is high, no handshake can answer. A command that
has waited 256 sys_clk cycles for the ch side (for the held set, a free
handshake or an answer) then ends with status 5 and read data 0. Its response
is placed at the 258th sys_clk edge after the edge that takes its last word.
The request of its handshake stays posted with its data, so a WRITE that ended
so still takes effect if ch_clk starts again, and STATUS.config_synced stays 0
until the configuration transfer answers. Until the posted request is
answered, a command that needs the ch domain ends with status 5 at once, and so
does a held register WRITE that finds the configuration transfer busy. The
response of a command that ends with status 5 at once is placed at the third
edge. Both response times hold when the response register is free. Commands on
sys registers and READs of held registers are not affected. A ch reset or a sys
reset clears the posted request. A ch reset takes precedence, so a waiting
command ends with status 4 once STATUS.ch_reset reads 1.

6 Registers
===========

6.1 Register map
----------------

The registers are listed in the following table. Addresses are in hexadecimal.
RW registers can be written and read and RO registers only read. A WRITE of
any value to an RWC register clears it. The Domain column gives where the
register lives: sys registers are read and written directly, held registers
live in sys_clk and are copied to the ch side, and ch registers are reached
through the handshakes of section 5.3.

=========  ==============  ======  ======  =======================  =====================================
Address    Name            Access  Domain  Reset                    Fields
=========  ==============  ======  ======  =======================  =====================================
0x00       ID              RO      sys     by revision (below)      [15:8] 0xC1, [7:4] revision,
                                                                    [3:0] NUM_TAPS
0x01       CTRL            RW      held    0x0007                   [0] lms_en, [1] train_en,
                                                                    [2] slicer_en
0x02       CLIP            RW      held    0x0018 (24)              [6:0] clip level L, unsigned
0x03       STEP            RW      held    0x0011                   [1:0] lms_mu (MU),
                                                                    [5:4] train_shift (TS)
0x04       STATUS          RO      sys     live                     [0] ch_reset, [1] config_synced,
                                                                    [2] ch_stalled, [3] overflow
                                                                    (revision 2)
0x05       OVERFLOW        RWC     sys     0x0000                   [15:0] words dropped, saturating
0x10+i     COEF i          RW      ch      0x0100 at i = M, else 0  [11:0] coefficient c_i, signed
0x20+j     REF j           RW      ch      8 * t_j (table below)    [9:0] reference level r_j, signed
0x30       SLICER_MARK     RO      ch      0x0000                   [5:0] off_mark, signed
0x31       SLICER_SPACE    RO      ch      0x0000                   [5:0] off_space, signed
=========  ==============  ======  ======  =======================  =====================================

COEF i exists for i = 0 to NUM_TAPS - 1 (0x10 to 0x1C at most), and M =
(NUM_TAPS - 1) / 2 is the main tap. REF j exists for j = 0 to 15. Every other
address answers with status 2. Bits outside the fields read as 0 on sys and
held registers and are ignored on a WRITE. Signed ch registers read back
sign-extended to 16 bits (a reference level of -64 reads 0xFFC0), and a WRITE
uses only the field's bits of the data word.

The register map has two revisions, which differ in ID and STATUS only, as
the following table shows. The builds of the released RTL are revision 1,
and the build clarence_rdc_compact_rev2 is revision 2.

===================  ===========================  ==================================
Register             Revision 1                   Revision 2
===================  ===========================  ==================================
ID (0x00, RO)        0xC11D at NUM_TAPS = 13      0xC12D at NUM_TAPS = 13 (revision
                     (revision field [7:4] = 1)   field [7:4] = 2)
STATUS (0x04, RO)    bit 3 reads 0                bit 3 ``overflow`` reads 1 while
                                                  OVERFLOW is not zero, and clears
                                                  with it
===================  ===========================  ==================================

STATUS.ch_reset is 1 while the sys side sees the ch domain in reset, and
STATUS.config_synced is 1 when the ch side holds the current held register set
and no transfer is in flight. config_synced is always 0 while ch_reset is 1.
A read-back that waits does not clear it. STATUS.ch_stalled is 1 from a status
5 response until the handshake that timed out answers or a reset clears it,
which is while ch commands end with status 5 at once (section 5.3).
STATUS.ch_stalled clears within 10 sys_clk cycles after ch_clk runs again.

A drop is counted in OVERFLOW at the third sys_clk edge after the ch_clk edge
that drops the word, or the fourth when the synchronizer takes an extra edge.

In revision 2, STATUS.overflow is read from the same count as OVERFLOW. A
READ of STATUS in the cycle that a drop is counted therefore returns the flag
from before that drop. The flag stays set from the first dropped word until
OVERFLOW is cleared, so a host that polls STATUS for an exact value must mask
bit 3 in revision 2. Revision 1 builds read bit 3 as 0.

The reset values of the reference levels are the ideal PR(1,2,2,2,1) levels
8 * t_j of the 16 branch patterns. Pattern j is the j-th valid five-bit string
in ascending order, with a(n-2) as its most significant bit. They are listed
in the following table.

====  =======  =====  ===========  ====  =======  =====  ===========
j     Pattern  r_j    Read value   j     Pattern  r_j    Read value
====  =======  =====  ===========  ====  =======  =====  ===========
0     00000    -64    0xFFC0       8     10000    -48    0xFFD0
1     00001    -48    0xFFD0       9     10001    -32    0xFFE0
2     00011    -16    0xFFF0       10    10011    0      0x0000
3     00110    0      0x0000       11    11000    -16    0xFFF0
4     00111    16     0x0010       12    11001    0      0x0000
5     01100    0      0x0000       13    11100    16     0x0010
6     01110    32     0x0020       14    11110    48     0x0030
7     01111    48     0x0030       15    11111    64     0x0040
====  =======  =====  ===========  ====  =======  =====  ===========

6.2 Held registers
------------------

CTRL, CLIP and STEP are held in the sys domain, where they are read, and a copy
of the whole set is kept in the ch domain, where the datapath uses it. The copy
is updated by the configuration transfer. The sys side loads a request toggle,
the ch side takes the whole held set on the synchronized toggle edge and
answers with an acknowledge toggle. The held set does not change while a
transfer is in flight.

A WRITE to a held register waits until no transfer is in flight, updates the
register and starts a transfer. If that wait ends with status 5 (section 5.3),
the register keeps its value. Its response is placed after the acknowledge
returns, so the new value is in effect in the ch domain before word 0 of the
response appears on det_data. While STATUS.ch_reset is 1, the WRITE updates the
held register and answers with status 0 at once, and the value takes effect
when the held set is sent after the ch reset (section 7.2). A READ of a held
register returns the sys copy and never waits.

6.3 ch registers
----------------

A WRITE to a coefficient or a reference level is carried by a configuration
transfer together with the held set. The ch side applies it in one ch_clk cycle
before it answers, so the value is in effect before the response is placed.
If adaptation (CTRL.lms_en for coefficients, CTRL.train_en for reference levels)
updates the same register in that cycle, the host's value wins and the
adaptation step of that cycle is lost. Adaptation continues from the written
value in the following cycle.

A READ of a ch register sends a request toggle to the ch side, which captures
the register into a holding register in one ch_clk cycle and answers with an
acknowledge toggle. The sys side then takes the holding register into the
response. The value returned is the one held in that ch_clk cycle, which lies
between the edge that takes the READ and the response. Under adaptation the
register can change in every cycle, so whether a given update is seen is not
defined.

6.4 Concurrent requests
-----------------------

Requests that can meet on one register or resource are resolved as the
following table shows.

==========================================================  ==================================================
Case                                                        Outcome
==========================================================  ==================================================
Host write to a coefficient in the cycle that LMS updates   host value wins
Host write to a reference level in the cycle that training  host value wins
updates it
Two training updates of one reference level in one cycle    both increments are added, each computed from
                                                            the old value
Host read and host write of one register in one cycle       cannot occur, commands execute one at a time
Host read of a ch register while adaptation updates it      the value of the capture cycle, order is free
WRITE to OVERFLOW in the sys_clk cycle that a drop is       the clear takes effect and the drop is counted,
counted                                                     so OVERFLOW reads 1
READ of OVERFLOW in the cycle that a drop is counted        returns the count before that drop
Command that needs the ch domain while it is in reset       completes with status 4
Held register WRITE while the ch domain is in reset         held value updated, status 0, sent after reset
Command that needs the ch domain while ch_clk is stopped     status 5 after 256 sys_clk cycles, later ones at
and ch_rst_n is high                                        once until the handshake answers
FIFO full while a response waits                            response goes first, newest detected words
                                                            dropped and counted
det_ready low                                               det word holds, FIFO fills, then drops (3.3)
==========================================================  ==================================================

7 Resets
========

7.1 sys reset
-------------

sys_rst_n is sampled by a two-flop synchronizer, so it is asserted and released
only at sys_clk edges. It must be low for at least one full sys_clk period to be
seen. The edges are counted as follows. E0 is the first rising edge of sys_clk
that samples sys_rst_n low. R0 is the first rising edge that samples it high
again. The edges that follow are E1, E2 and R1 to R8. The events at these
edges are listed in the following table.

============  ===============================================================
Edge          Event
============  ===============================================================
E0, E1        the synchronizer takes the reset, ports behave normally
E2            the sys internal reset is asserted. A transfer at E2 on any
              sys port still counts. From E2 on, cmd_ready and det_valid are
              low
R0 to R3      the synchronizer and stretch stages release, ports stay idle
R4            the sys internal reset is released
R5            cmd_ready rises, a command word can be taken at R6
R7            the FIFO read side and the sys ends of the handshakes leave
              reset, det_valid rises at R8 at the earliest
============  ===============================================================

The internal reset lasts at least three sys_clk cycles, so the ch side always
sees it.

A sys reset resets the command decoder, the response register, the output
register, the sys registers and the held registers. A packet cut by it is
discarded: a WRITE header whose data word has not been taken is lost, the
command that is executing is abandoned, and the response that is waiting or
on the det port is lost. No response is sent for such a command, so the host
sends it again. The FIFO is emptied (section 7.3). The ch domain keeps running,
with its coefficients and reference levels, and the held set, now at its reset
values, is sent to it once after the reset (section 7.3).

7.2 ch reset
------------

ch_rst_n asserts the ch internal reset at once, even with ch_clk stopped. It is
released at the eighth rising edge of ch_clk that samples ch_rst_n high, so it
lasts at least seven ch_clk periods (93.3 ns), and the sys side sees every ch
reset. STATUS.ch_reset follows the ch internal reset through a two-flop
synchronizer in sys_clk, 2 to 3 sys_clk edges late on each side.

A ch reset resets the datapath, the held-set copy, the coefficients, the
reference levels, the slicer offsets and the packer, apart from the packer's
output register. adc_data0 and adc_data1 are ignored while it lasts. The sys
ports go on working. cmd_ready behaves normally, commands on sys and held
registers execute, and commands that need the ch domain complete with
status 4. The word on det_data is held until it is taken, and a waiting
response is sent. The FIFO is emptied at the sys_clk edge after STATUS.ch_reset reads 1
(section 7.3). Words that the output register takes from it before that edge
are delivered. Between the end of the reset and the held-set transfer the ch
domain works with the reset values of CTRL, CLIP and STEP. The first detected
word after the reset follows the rules of section 3.1.

A word that the packer holds when ch_rst_n asserts has been completed and waits
for its FIFO write edge W. It is still written at W if ch_rst_n asserts after
edge W - 1, and it is discarded if ch_rst_n asserts earlier. Either way it is
never written in part, and it reaches det_data only if the output register
takes it before the FIFO is emptied. Section 3.3 gives the window around edge
W - 1 in which either can happen, and how such a word is counted at a full
FIFO.

7.3 FIFO and handshake reset
----------------------------

The FIFO pointers and the toggles of both handshakes, with their
synchronizers, are cleared by one shared reset. It is a sys_clk register that
asserts one edge after STATUS.ch_reset reads 1 (E3 of a sys reset), so the sys
side of the FIFO and of the handshakes changes only at sys_clk edges. The
register is released one edge after STATUS.ch_reset reads 0 again. The ch side
takes it through its own two-flop reset synchronizers, which assert at once and
release two ch_clk edges later. Words in the FIFO are then discarded, and a
transfer in flight is abandoned on both sides.

The ch ends of both handshakes are also reset at once by the ch internal
reset, so that nothing is captured from registers in reset. Their toggles can
then look like an answer on the sys side, but that answer arrives no earlier
than STATUS.ch_reset, and a waiting command takes status 4 first. The ch
internal reset lasts at least 93.3 ns, longer than the four sys_clk edges (80
ns) within which the shared reset asserts, so the ch ends of the handshakes
stay in reset without a gap.

The FIFO write side waits for the shared reset, because a pointer cleared
earlier could reach the read side before the read side is reset. Its write
input is the packer's output register, which is cleared by the same reset and
takes the packer's completion flag one edge late. The write input therefore
changes only at ch_clk edges while the write side is out of reset, even when a
ch reset clears the completion flag between edges. A reset that clears the flag
just before an edge can leave the output register settling after that edge, as
the first stage of a synchronizer does, and the word under it is complete. The
word is then written whole at the next edge or not at all.

After either reset ends, the sys side sends the whole held register set to the
ch side once. A command that needs the ch domain executes only after this
transfer has been acknowledged (STATUS.config_synced is 1). Commands on sys and
held registers do not wait for it.

8 ECC pass-through
==================

The ECC write bus passes through two sys_clk register stages. ecc_s_valid
repeats ecc_n_valid exactly two sys_clk cycles later, in every cycle. Each data
stage (data and byte enables) is loaded only when its input beat is valid, so
ecc_s_data and ecc_s_be repeat the inputs of each valid beat two cycles later
and hold their value between beats. Data presented in a cycle with
ecc_n_valid low is never passed on.

The stages take no reset from this block, because they belong to the ECC
controller's path. A sys or ch reset drops no beat and changes no stage, and
beats presented during a reset pass through unchanged. After power-up the
stages are not defined until the first beats have passed through them.

9 Fast speed grade
==================

The fast grade runs ch_clk at 85 MHz (11.764 ns) with the ports, register
map and behaviour of sections 2 to 8. Only the figures that follow from the
word rate change. They are given in the following table beside those at
75 MHz.

======================================  ==================  ==================
Figure                                  75 MHz              85 MHz
======================================  ==================  ==================
Word completed every                    106.7 ns            94.1 ns
det_ready low, at a time                80 sys_clk cycles   70 sys_clk cycles
                                        (1.6 us)            (1.4 us)
det_ready high, over a long interval    18.8% of cycles     22% of cycles
ch internal reset, at least             93.3 ns             82.35 ns
======================================  ==================  ==================

A demodulator must meet both det_ready figures. The 70-cycle figure keeps
the rule of section 3.3 (15 word times). A stall of 75 cycles or more can
drop a word, when it starts just after a word has been loaded into the
output register. If det_ready is high in fewer than 22% of the cycles over a
long interval, the FIFO fills and words are dropped, however short each
stall.

The shared FIFO and handshake reset of section 7.3 asserts within four
sys_clk edges (80 ns) of STATUS.ch_reset. The ch internal reset lasts at
least seven ch_clk periods, 82.35 ns at 11.764 ns, so the ch ends of the
handshakes still stay in reset without a gap, with 2.35 ns of margin.
