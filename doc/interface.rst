.. ============================================================================
.. interface.rst  --  ports, registers and link protocol of inversion-stf
.. ============================================================================

=========================
inversion-stf interface
=========================

.. sectnum::
   :suffix: .

inversion-stf receives syndrome slices from four controller boards, one four-lane link per board, and hands
complete rounds to the decoder. The PHY lanes enter at the west edge, the decoder egress leaves at the east
edge, and the register interface, credit return and clock inputs sit at the north edge. Every output is driven
from a flop. This document holds what is seen at the ports and in the registers. The slice format, rates,
derived sizes and the internal pipeline are given in the specification of the block.

Top-level ports
===============

PHY lanes
---------

Each of the 16 lanes has the ports below, with N = 0 to 15. Lanes 4p to 4p+3 belong to port p, and lane 4p+L is
lane L of that port's flit.

=================== ===== ===== ========== ============================================================
Port                Dir   Width Clock      Meaning
=================== ===== ===== ========== ============================================================
``rx_clk_N``        in    1                Recovered lane clock, 1.0 GHz +/-300 ppm
``rx_rst_n_N``      in    1     async      Lane reset, active low
``lane_valid_N``    in    1     rx_clk_N   A word is present on ``lane_data_N`` and ``lane_ctrl_N``
``lane_ctrl_N``     in    1     rx_clk_N   1 marks a control word, whose code is ``lane_data_N[7:0]``
``lane_data_N``     in    32    rx_clk_N   Lane word
=================== ===== ===== ========== ============================================================

Decoder egress
--------------

The egress runs on ``core_clk`` with a ready latency of two cycles. The block registers ``egress_ready`` on
entry and presents a beat, with ``egress_valid`` at 1, in cycle n only if ``egress_ready`` was 1 in cycle
n-2. The decoder takes every beat presented, and no output is held. A decoder that lowers
``egress_ready`` in cycle n must still take the beats of cycles n and n+1.

=================== ===== ===== ========== ============================================================
Port                Dir   Width Clock      Meaning
=================== ===== ===== ========== ============================================================
``egress_valid``    out   1     core_clk   A beat is presented and taken
``egress_ready``    in    1     core_clk   1 allows a beat two cycles later
``egress_data``     out   512   core_clk   Quarter p (bits 128p+127 to 128p) carries port p, see `Egress beats`_
``egress_round``    out   16    core_clk   Round number of the beat
``egress_beat``     out   5     core_clk   Beat index k, 0 to 31
``egress_last``     out   1     core_clk   1 when k is 31
``egress_error``    out   4     core_clk   Bit p is 1 when port p's slice k/4 is missing and quarter p is zero
=================== ===== ===== ========== ============================================================

While ``egress_valid`` is 0 the other egress outputs hold the values of the last beat presented, and they are 0
after the core reset.

The following table shows a readout in which the decoder lowers ``egress_ready`` for one cycle, in cycle 2.
The beat that would have followed beat k+3 moves from cycle 4 to cycle 5.

=================== ===== ===== ===== ===== ===== ===== ===== =====
Cycle               0     1     2     3     4     5     6     7
=================== ===== ===== ===== ===== ===== ===== ===== =====
``egress_ready``    1     1     0     1     1     1     1     1
``egress_valid``    1     1     1     1     0     1     1     1
``egress_beat``     k     k+1   k+2   k+3         k+4   k+5   k+6
=================== ===== ===== ===== ===== ===== ===== ===== =====

Registers and interrupt
-----------------------

The register interface is an AXI4-Lite slave on ``cfg_clk`` with a 12-bit address and 32-bit data. It has no
protection or cache signals. Address bits 1 and 0 are ignored.

===================== ===== ===== ========== ==========================================================
Port                  Dir   Width Clock      Meaning
===================== ===== ===== ========== ==========================================================
``s_axi_awvalid``     in    1     cfg_clk    Write address valid
``s_axi_awready``     out   1     cfg_clk    Write address accepted
``s_axi_awaddr``      in    12    cfg_clk    Write address
``s_axi_wvalid``      in    1     cfg_clk    Write data valid
``s_axi_wready``      out   1     cfg_clk    Write data accepted
``s_axi_wdata``       in    32    cfg_clk    Write data
``s_axi_wstrb``       in    4     cfg_clk    Byte enables
``s_axi_bvalid``      out   1     cfg_clk    Write response valid
``s_axi_bready``      in    1     cfg_clk    Write response taken
``s_axi_bresp``       out   2     cfg_clk    Always 0 (OKAY)
``s_axi_arvalid``     in    1     cfg_clk    Read address valid
``s_axi_arready``     out   1     cfg_clk    Read address accepted
``s_axi_araddr``      in    12    cfg_clk    Read address
``s_axi_rvalid``      out   1     cfg_clk    Read data valid
``s_axi_rready``      in    1     cfg_clk    Read data taken
``s_axi_rdata``       out   32    cfg_clk    Read data
``s_axi_rresp``       out   2     cfg_clk    Always 0 (OKAY)
``irq``               out   1     cfg_clk    Interrupt, active high, level
===================== ===== ===== ========== ==========================================================

Flow control
------------

The flow-control outputs are single-cycle pulses on ``core_clk``.

=================== ===== ===== ========== ============================================================
Port                Dir   Width Clock      Meaning
=================== ===== ===== ========== ============================================================
``credit_return``   out   4     core_clk   Bit p pulses once for each credit given to board p
``round_tick``      out   1     core_clk   Pulses once per readout, in the cycle after its last read is
                                           issued, which is two cycles ahead of beat 31 while
                                           ``egress_ready`` stays 1
=================== ===== ===== ========== ============================================================

Clocks and resets
-----------------

All resets are active low and may be asserted and released at any time. Each is synchronized inside the block
to every domain that it resets, in assertion and in release. Minimum lengths are derived in the specification,
Resets.

=================== ===== ===== ========== ============================================================
Port                Dir   Width Clock      Meaning
=================== ===== ===== ========== ============================================================
``core_clk``        in    1                Core clock, 1.35 GHz
``core_rst_n``      in    1     async      Core reset
``cfg_clk``         in    1                Register clock, ``core_clk``/2, rising edges aligned
``cfg_rst_n``       in    1     async      Register block reset
=================== ===== ===== ========== ============================================================

Test
----

The test ports are used in the shift mode only. In the functional mode ``test_mode`` and ``scan_en`` are held
at 0 and ``scan_out`` is driven low.

=================== ===== ===== ========== ============================================================
Port                Dir   Width Clock      Meaning
=================== ===== ===== ========== ============================================================
``scan_clk``        in    1                Scan shift clock, 100 MHz
``test_mode``       in    1     static     1 replaces every clock root by ``scan_clk``
``scan_en``         in    1     static     1 selects the scan path of every scan flop
``scan_in``         in    40    scan_clk   Chain inputs, bits 8p to 8p+7 to port p, 32 to 39 to the top
``scan_out``        out   40    scan_clk   Chain outputs, same numbering
=================== ===== ===== ========== ============================================================

Lane word protocol
==================

Words and control codes
-----------------------

A word is transferred on a lane in every ``rx_clk_N`` cycle in which ``lane_valid_N`` is 1. A word with
``lane_ctrl_N`` at 0 is a data word. A word with ``lane_ctrl_N`` at 1 is a control word, and its code is
``lane_data_N[7:0]``, as listed in the following table.

======== ========= =====================================================================================
Code     Name      Meaning
======== ========= =====================================================================================
8'hBC    MARKER    Alignment marker, sent on all four lanes at the same word position
8'h1C    IDLE      Fill word, removed on arrival and never stored
8'hFB    HEADER    Header word of a slice, with 24 header bits in ``lane_data_N[31:8]``
other              Stored and handled as a data word
======== ========= =====================================================================================

A flit is one stored word from each of the four lanes of a port, taken at the same position. Lane L supplies
flit bits 32L+31 to 32L. A flit is one of four kinds (marker, idle, header or data) and the board sends every
flit with the same kind on all four lanes. The block treats a flit as a header when at least two of its lanes
carry ``lane_ctrl_N`` at 1 with code HEADER, so that a bit error on one lane can neither hide nor create a
header. The header fields, encodings and CRC are defined in the specification, Flits and headers.

Alignment markers and lock
--------------------------

Every 256th valid word of a lane is a MARKER, so that 255 valid words lie between two markers. The count
includes idles and every other valid word. A lane locks when it sees two markers 256 words apart, and the
second marker is the first word that it stores. A locked lane loses lock when a marker is missing at its
expected position or appears at any other position. Once all four lanes of a port hold a marker within the
deskew window of each other, the port is aligned, and from then on every flit whose four words are
markers is dropped. A flit with a marker on one to three lanes ends the alignment and takes the port down.

Slices and credits
------------------

A slice is a header flit followed by the number of payload flits given in its length field (0 to 4). The
block returns credits on ``credit_return[p]``, one pulse per credit, and one credit allows the board to send
one slice of any size. Credits are sent only while the port is UP and its partition is enabled, and the
partition is enabled only while all four lanes of the port are locked and aligned (the aligned field of
PORT_STATE). A board holds no credits after a port re-initialization and receives 11 credits (the ingress
space) in consecutive cycles once the port is UP, the first in the third cycle after the cycle in which the
port goes UP (its command cycle, or the cycle of the completion that makes base equal to S). A port whose
lanes are not aligned then waits, and its first credit comes in the second cycle after the first cycle in
which its aligned bit is 1. Further credits follow as slices leave the ingress and as rounds are read out.
A credit is never taken back.

The partition stays disabled until 128 core cycles have passed since it was last enabled, or since a
PORT_INIT accepted while the port was UP, so that the rest of an old stream drains, and no credit is sent in
that time. This applies each time a port leaves UP. Each PORT_INIT accepted for a port that is UP holds the
partition disabled for 128 cycles from its own command cycle, also when it comes inside the hold of an
earlier one. A credit counted in the command cycle of a PORT_INIT accepted for an UP port can still pulse in
the first cycle after the command cycle, and none follows until the partition is enabled again.

A port whose partition is enabled goes DOWN on any loss of lock or alignment. A port that is UP and waits
for its lanes to align stays UP, and sends no credit until they are aligned. It raises no interrupt while
it waits, and its aligned bit in PORT_STATE stays 0.

A header whose encoding, length and count do not match (see the specification, Encodings and engines) gives
no length that can be trusted. Its slice is discarded, and every flit up to the next header is dropped with
it. After a well-formed slice has ended, a flit that arrives before the next header means that a header was
lost on three or more lanes, and the port is taken down. This also holds when the lost slice is a single
header flit. A header lost directly after a malformed header is dropped with the malformed slice without an
event, and its unit of ingress space is not returned until the next PORT_INIT. Release 1.0 took the port down
only for a flit ahead of the port's first header after it was enabled, and lost every other such slice
without an event.

The board turnaround is measured from a ``credit_return`` pulse at the block's pin to the first word of the
slice that it allows at the lane pins. Correct operation does not depend on it, but the round rate holds only
up to the turnaround derived in the specification, Credits.

Board obligations
-----------------

Each board must keep to the following rules. A broken rule costs slices of that board's own port only,
apart from rounds that then leave by the stall timeout.

#. A slice is sent only while the board holds a credit, and every slice uses one credit.
#. Slices are sent in (round, slice) order: slices 0 to 7 of a round, then the next round (16-bit modular).
   A round with no syndrome bits is sent as sparse slices with a count of 0, one header flit each.
#. Before software writes PORT_INIT with start round S, the board is restarted with the same S. It drops its
   remaining credits and starts at slice 0 of round S once new credits arrive. While the port is UP, the
   restarted board counts no pulse until software, having read ``init_reject`` clear after the PORT_INIT,
   tells it to. The old session's last pulse comes no later than the first cycle after the command cycle,
   and the new session's first credit at least 128 cycles after it. Software that cannot tell the board
   within those 128 cycles first writes a PORT_INIT with S = base + 32767, which holds the port PENDING
   without credits, then restarts the board, and then writes PORT_INIT with the board's S.
#. Markers go on all four lanes at the same word position, every 256 valid words. The board sends words on
   every lane from its restart, whether or not it holds credits, because the port gives its first credit only
   once its lanes are locked and aligned.
#. Idles go at the same word positions on all four lanes, and every flit carries the same kind on all four
   lanes.
#. Lane-to-lane skew stays within 12 words, and the lane rate within 1.0 GHz +/-300 ppm. All four lanes of
   one board run at the same frequency.

Egress beats
============

A released round leaves as 32 beats, k = 0 to 31, in consecutive cycles unless ``egress_ready`` is low. The
beat fields are listed in the following table.

====================================== ==================================================================
Field                                  Value in beat k
====================================== ==================================================================
``egress_data[128p+127:128p]``         Word k mod 4 of slice k/4 of port p, or zero if that slice is
                                       missing
``egress_error[p]``                    1 if slice k/4 of port p is missing
``egress_round``                       Round number, the same in all 32 beats
``egress_beat``                        k
``egress_last``                        1 for k = 31
====================================== ==================================================================

Word w of a slice is bits 128w+127 to 128w of its 512-bit detector bitmap. A slice is missing when it was not
written before the round was released, or when a PORT_INIT of its port cleared its presence bit, which only
happens in a release by the stall timeout. Rounds leave in increasing round order, and no round is skipped.

Once beat 0 of a round has been presented, a beat of that round is presented in every cycle n in which
``egress_ready`` was 1 in cycle n-2, until beat 31. The decoder may hold ``egress_ready`` low for any number
of cycles, and no beat is lost, repeated or reordered.

Registers
=========

Access rules
------------

Every access is answered with OKAY. Reads of an unused address return 0, and writes to it are ignored, as
are writes to read-only registers. In read-write registers and in IRQ_STATUS, ``s_axi_wstrb`` selects the
bytes written. The command registers (BASE as a write, and PORT_INIT) act on any write whose ``s_axi_wstrb``
is not zero and then use all 32 bits of ``s_axi_wdata``. A write with ``s_axi_wstrb`` at zero changes
nothing.

One write and one read can be in progress at a time. The write address and write data can arrive in either
order or together, and the write is performed at the ``cfg_clk`` edge after both have been accepted, which is
the edge at which ``s_axi_bvalid`` rises (edge B below). ``s_axi_rvalid`` rises one ``cfg_clk`` cycle after the
read address has been accepted. ``s_axi_awready`` and ``s_axi_wready`` are 0 while ``s_axi_bvalid`` is 1, and
``s_axi_arready`` is 0 while ``s_axi_rvalid`` is 1, so a second write or read is accepted only after the
response of the first has been taken. Every ready output is 0 while the register block or the core side is in
reset.

Status bits, counters and the working copies of the controls are held on ``core_clk``. A read returns every
bit as it stands at the ``cfg_clk`` edge at which ``s_axi_rvalid`` rises, all 32 bits from that one edge. A
change that the core side makes at that same edge is not included and is returned by the next read. No
register is cleared or changed by a read.

A write reaches the core side as listed in the following table, counted from edge B. A read returns the new
value when its address is accepted no earlier than the edge given in the last column, and the old value when
it is accepted earlier.

=================================== ================================== ======================================
Write                               Takes effect                       Read address accepted at
=================================== ================================== ======================================
CONTROL, TIMEOUT, IRQ_ENABLE,       at the ``core_clk`` edge one core  edge B or later
IRQ_STATUS (clear)                  cycle after edge B
BASE, PORT_INIT                     at the ``cfg_clk`` edge after      one ``cfg_clk`` cycle after edge B or
                                    edge B (BASE and PORT_STATE), one  later
                                    core cycle later for the
                                    ``init_reject`` bit
=================================== ================================== ======================================

A read issued after a write's response has been received therefore returns the written value, and a command
has taken effect by then. The interrupt output is ``irq = |(IRQ_STATUS & IRQ_ENABLE)`` from a ``cfg_clk``
flop, and it follows a change of either register at the first ``cfg_clk`` edge after that change.

Register map
------------

The registers are listed in the following table. Addresses are byte addresses, and p is the port number, 0 to
3. Counters are 32 bits wide and wrap.

========== ================== ====== =========== ====================================================
Address    Name               Access Reset       Fields
========== ================== ====== =========== ====================================================
0x000      ID                 RO     0x53544601  Block identifier
0x004      CONTROL            RW     0x00000001  [0] ``timeout_enable``
0x008      TIMEOUT            RW     0x00000800  [15:0] stall timeout in core cycles (2048)
0x00C      BASE               RW     0x00000000  [15:0] read: current base round. Write: sets base,
                                                 only while no port is PENDING or UP
0x010      PORT_INIT          WO     0x00000000  [15:0] start round S, [17:16] port. Reads 0
0x014      PORT_STATE         RO     0x00000000  [3:0] up, [7:4] pending, [11:8] down, [15:12] aligned,
                                                 bit p for port p
0x018      LANE_LOCK          RO     0x00000000  [15:0] bit N is 1 while lane N is locked
0x01C      IRQ_STATUS         W1C    0x00000000  Sticky event bits, see the following table
0x020      IRQ_ENABLE         RW     0x00000000  Same bit positions as IRQ_STATUS
0x040+16p  DISCARD_COUNT_p    RO     0x00000000  Slices of port p discarded for CRC or format errors
0x044+16p  WINDOW_COUNT_p     RO     0x00000000  Window errors of port p
0x048+16p  DUPLICATE_COUNT_p  RO     0x00000000  Duplicate errors of port p
0x04C+16p  SLICE_COUNT_p      RO     0x00000000  Slices of port p written to its bank
0x080      ROUND_COUNT        RO     0x00000000  Rounds released, counted when the release starts
0x084      TIMEOUT_COUNT      RO     0x00000000  Rounds released by the stall timeout, counted no later
                                                 than the cycle in which beat 0 of the round is
                                                 presented
========== ================== ====== =========== ====================================================

Unused bits read 0. Bits 31 to 16 of BASE, TIMEOUT, PORT_STATE and LANE_LOCK and bits 31 to 1 of CONTROL are
not stored. With TIMEOUT at 0 the base round is released, complete or not, as soon as any slice of any round is
present and no readout runs. While ``timeout_enable`` is 0 the stall timer holds its count and no round
expires, and it counts on from there when the bit is set again.

The bits of IRQ_STATUS are set by the events in the following table and cleared by writing 1. Each bit is
sticky until cleared.

========= ================= ==========================================================================
Bits      Name              Set when
========= ================= ==========================================================================
[3:0]     ``port_down``     Port p leaves UP for DOWN (lock loss, lane reset, buffer overflow, lost
                            alignment or a payload flit outside a slice)
[7:4]     ``discard``       A slice of port p is discarded for a CRC or format error
[11:8]    ``window``        A slice of port p raises the window error
[15:12]   ``duplicate``     A slice of port p raises the duplicate error
[16]      ``timeout``       A round is released by the stall timeout, at the same time as TIMEOUT_COUNT
[17]      ``init_reject``   A PORT_INIT is rejected (see `Port commands`_)
========= ================= ==========================================================================

Every slice that leaves the ingress of a port while the port is UP adds one to exactly one of
DISCARD_COUNT_p, WINDOW_COUNT_p, DUPLICATE_COUNT_p and SLICE_COUNT_p. A slice whose first word passed the
window check, and whose later word finds its round already closed, counts as one window error.

Port commands
-------------

A PORT_INIT write with start round S for port p is judged in the second core cycle after edge B, the command
cycle, against the value b that base holds at the start of that cycle. It is accepted unless one of the
following holds, in which case the ``init_reject`` bit is set and nothing else changes:

* S lies behind b, that is (S - b) mod 65536 is 32768 or more.
* S equals b and the release of round b has started, that is, the release was decided in an earlier cycle.
  The release of b is never decided in the command cycle of a PORT_INIT whose S equals b, so such a
  PORT_INIT is accepted. A round whose stall timer has expired then leaves one cycle later than it would have
  without it. A complete round is not released in the next cycle either, and waits for the port's resent
  slices, because the PORT_INIT clears the port's presence bits (see below).
  Release 1.0 could decide the release in the command cycle and still accept the PORT_INIT.

An accepted PORT_INIT moves the port to PENDING from any state at the end of the command cycle. The port's
ingress and its words still waiting for the bank are dropped, no credits are given, and the port's presence
bits are cleared in every round slot except the one being read out, so that the board can resend those rounds
without a duplicate error. The port goes UP in the first cycle in which base equals S, with base taken after
any readout completion in that cycle, and its slot and ingress counters load 64 and 11. That cycle can be the
command cycle itself, and a port that was UP then stays UP. The board must be restarted with the same S
before PORT_INIT is written. A word or discard of the old session that the flush drops adds nothing to the
new ingress counter.

The presence bits are cleared in the first cycle after the command cycle. In that cycle no round is released
as complete. A round released by the stall timeout in that cycle reads the cleared bits, so the port's quarter
is missing and the release counts as a timeout. While ``egress_ready`` is 1, beat 0 of a round is presented
four cycles after its release decision, and no sooner than 32 cycles after beat 31 of the round before it.

Base advances only by readouts, and the stall timer runs only while some slice is present. While no port is
UP, base stops once the rounds already present have been read out, and a port brought up then must be given
S equal to the current base. The port
states and the credit counters are defined in the specification, Credits and Port states.

A BASE write sets base only while every port is IDLE or DOWN in the first core cycle after edge B, and is
otherwise ignored. An accepted BASE write also clears every presence bit, empties every bank staging and
clears the stall timer.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as given in the following table. An
entry marked "order free" allows either outcome, and a check must accept both. Edge B and the command cycle are
defined in `Access rules`_ and `Port commands`_.

======================================== ====================================================================
Requests                                 Outcome
======================================== ====================================================================
W1C and a hardware set of one bit        The clear acts in one core cycle, the first after edge B. A set in
                                         that cycle wins and the bit stays 1, and a set in any later cycle is
                                         kept.
Write and read of one register at once   The read returns the new value only when its address is accepted at
                                         or after the edge given in `Access rules`_, so a read accepted in
                                         the same cycle as the later of the write address and data returns
                                         the old value.
AXI write to a counter and an increment  The write is ignored and the increment is counted.
Read of a status register or counter in  The read returns the value held at the edge at which
the cycle of its event                   ``s_axi_rvalid`` rises. A change made at that edge is returned by
                                         the next read. All 32 bits come from one edge.
Read and an event near it at the pins    Order free. The latency from the lane pins to a status bit
                                         or counter is not specified, so the read may or may not include the
                                         event, never half of it.
Write address and data in either order   Both are accepted and the write is performed once both have
                                         arrived. Neither is dropped.
Back-to-back writes                      Each write is performed, in order, and the last value remains. The
                                         second is accepted only after the first response has been taken.
                                         Two PORT_INIT writes are both executed.
BASE write while a port is PENDING or UP The write is ignored.
BASE write and a readout completion      The written value wins.
BASE write during a readout              The readout runs to its end. Its beats from the first read issued
                                         after base changes carry ``egress_error`` 4'hF and zero data,
                                         which with ``egress_ready`` at 1 throughout is every beat presented
                                         from the fourth cycle in which base holds the written value.
                                         ``round_tick`` still pulses at its end, and base and the slot
                                         counters do not move.
PORT_INIT and a fault of that port in    The PORT_INIT is executed as usual, and the port goes to PENDING, or
the command cycle                        stays UP when S equals base. The ``port_down`` bit is set if the port
                                         was UP.
PORT_INIT and a readout completion       For going UP, S is compared with base after the completion, and a
                                         port whose S equals the new base goes UP in that cycle. For the
                                         rejection rules, S is compared with base before it.
PORT_INIT with S equal to base during    Rejected, with ``init_reject`` set, from the cycle after the one in
the release of base                      which the release of base is decided.
PORT_INIT with S equal to base and the   The PORT_INIT goes first and is accepted. A timed-out base is
release decision of base in one cycle    released in the next cycle, and a complete base waits for the
                                         port's resent slices or the stall timeout.
PORT_INIT and a presence bit set for     The port's bits are cleared except in the slot under readout, and
that port                                a word of the port still waiting for the bank sets none.
PORT_INIT and the completion of a round  The round is not released as complete in the first cycle after the
in the next cycle                        command cycle. It waits for the port's resent slices, or leaves by
                                         the stall timeout and is counted as a timeout.
PORT_INIT and a word 3 or discard of     The word or discard is dropped and adds nothing to the new ingress
the port in the command cycle            counter, which starts at 11.
Port reaching UP and readout completion  The counters load 64 and 11. The readout that made base equal to S
                                         adds nothing.
Port reaching UP while one of its lanes  The port stays UP and sends no credit until the lane has left reset
is held in reset, or before its lanes    and all four lanes are locked and aligned.
are aligned
Credit pulse and a slice leaving         Both are counted. The ingress counter loses one and gains one.
Credit pulse, a word 3 and a discard     All are counted. The ingress counter loses one and gains two.
Credit pulse and a readout completion    Both are counted. The slot counter loses one and gains 8.
Credit pulse due and port leaving UP     A pulse can still follow in the first cycle after the port leaves
                                         UP, and none after that. The board drops its credits at the next
                                         re-initialization.
Credit pulse due and PORT_INIT of an UP  A pulse can still follow in the first cycle after the command
port                                     cycle, and none after that until the partition is enabled again.
Second PORT_INIT of a port inside its    The hold starts again at the second command cycle and ends 128
128-cycle hold                           cycles after it.
Bank write and a readout read            The read goes first. The write waits in the staging of ten words,
                                         and ``wr_ready`` is 0 while more than five are held, so no word is
                                         lost.
``egress_ready`` low inside a readout    Reads stop once the skid holds the reads in flight. Staged
                                         writes go ahead in every cycle without a read, and the beats
                                         resume where they stopped, two cycles after ``egress_ready``
                                         returns to 1.
Window check and release of one round    The round is closed from the cycle in which its release starts, so
                                         the slice raises the window error.
Duplicate right after the first copy     The second copy raises the duplicate error even when its word 0
                                         directly follows word 3 of the first.
Timeout expiry and round completion      The release counts as a completion, with no ``timeout`` bit, no
                                         TIMEOUT_COUNT increment and no ``egress_error`` bit. This also holds
                                         when the last missing word 3 was committed to the bank in the cycle
                                         of the release.
TIMEOUT write while the timer runs       The new value applies from the next core cycle. A count at or above
                                         it expires one core cycle later.
CONTROL write of ``timeout_enable`` 0    The timer holds its count and no round expires until the bit is set
while the timer runs                     again.
Slices of several ports for one round    No conflict, because each port has its own bank and presence bits.
======================================== ====================================================================

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. The outputs during each reset are listed in
the following table, with what the reset clears.

============== ================================ ================================================
Reset          Outputs while in reset           Cleared
============== ================================ ================================================
core_rst_n     ``egress_valid``,                Every ``core_clk`` register of both levels, and
               ``credit_return``,               the write side of all 16 lanes, their lock
                                                included. Every register
               ``round_tick`` and the AXI ready value returns to its reset value (base 0,
               outputs at 0. Lane words are     every port IDLE). Bank contents are kept but
               ignored.                         unused.
cfg_rst_n      AXI ready and valid outputs and  The AXI state. Register values are kept,
               ``irq`` at 0                     because they are held on ``core_clk``.
rx_rst_n_N     None. Lane N words are ignored.  Lane N lock and buffer. Port N/4 goes DOWN if its
                                                partition was enabled. An UP port that waits
                                                for alignment stays UP and sends no credit.
============== ================================ ================================================

A transfer offered in the first cycle after a reset rises is held by its ready output until the reset
synchronizers release, and is then accepted. An AXI transaction accepted before ``core_rst_n`` falls is
answered normally, although a write whose effect reaches the core side during the reset is lost. A
``cfg_rst_n`` drops the AXI transaction in progress without a response. A write is performed whole or not at
all, and a write whose ``s_axi_bvalid`` has risen has been performed. A core reset during a readout ends it,
and the rest of the round is not presented. A lane reset during a slice takes an UP port DOWN. The words of that
port that the top has already taken are still written, and the slice that the reset cuts off sets no presence
bit. After the core reset every port is IDLE and no credit is sent until software has set BASE, if needed, and
written PORT_INIT for each port.

Partition ports
===============

Each of the four partitions ``rx_port`` has the ports below. The lane ports lie on the west edge, all others
on the east edge. Every ``wr_*``, ``ctrl_*`` and ``stat_*`` port is registered on both sides of the boundary.
The lane ports reach the partition's input flops through buffers in the top's west strip.

======================== ===== ===== ========== ============================================================
Port                     Dir   Width Clock      Meaning
======================== ===== ===== ========== ============================================================
``rx_clk_L``             in    1                Lane clock, L = 0 to 3
``rx_rst_n_L``           in    1     async      Lane reset
``lane_valid_L``         in    1     rx_clk_L   As at the top
``lane_ctrl_L``          in    1     rx_clk_L   As at the top
``lane_data_L``          in    32    rx_clk_L   As at the top
``core_clk``             in    1                Core clock
``core_rst_n``           in    1     async      Core reset
``wr_valid``             out   1     core_clk   A word is presented
``wr_round``             out   16    core_clk   Round of the word's slice
``wr_slice``             out   3     core_clk   Slice index of the word's slice
``wr_word``              out   2     core_clk   Word index w within the slice
``wr_data``              out   128   core_clk   Word w, bits 128w+127 to 128w of the bitmap
``wr_discard``           out   1     core_clk   Pulse for a slice that left without being sent
``wr_ready``             in    1     core_clk   The top can take words
``ctrl_enable``          in    1     core_clk   1 while the port is UP with its lanes aligned; ingress
                                                flushed and idle when 0. The top holds it at 0 for at
                                                least 128 cycles between sessions
``stat_lock``            out   4     core_clk   Per-lane lock, synchronized
``stat_aligned``         out   1     core_clk   Deskew is aligned
``stat_down``            out   1     core_clk   Lock loss, lane reset, overflow or lost alignment since
                                                ``ctrl_enable`` rose. Held until ``ctrl_enable`` is 0.
                                                Also 1 while a lane reset is asserted, whatever
                                                ``ctrl_enable``
``stat_crc_error``       out   1     core_clk   Pulse per slice discarded for CRC, one cycle after its
                                                ``wr_discard`` pulse
``stat_format_error``    out   1     core_clk   Pulse per slice discarded for encoding, length or count,
                                                one cycle after its ``wr_discard`` pulse
``stat_framing_error``   out   1     core_clk   Pulse per flit dropped outside a slice. The top then takes
                                                an UP port DOWN
``stat_slice``           out   1     core_clk   Pulse per slice sent, one cycle after its word 3. Not used
                                                by the top
``scan_clk``             in    1                Scan shift clock
``test_mode``            in    1     static     Clock roots to ``scan_clk``
``scan_en``              in    1     static     Scan path select
``scan_in``              in    8     scan_clk   Chain inputs
``scan_out``             out   8     scan_clk   Chain outputs
======================== ===== ===== ========== ============================================================

The write stream has no per-word handshake. The top drives ``wr_ready`` from a flop, the partition registers
it, and the partition presents a word in cycle n only if ``wr_ready`` was 1 in cycle n-2. The top takes every
word presented. The words of a slice are sent in order, word 0 first, and slices are never interleaved,
although a slice can pause between words while ``wr_ready`` is low. ``wr_valid`` and ``wr_discard`` can be 1
in the same cycle. The top counts a slice as having left the partition when it takes word 3 or a
``wr_discard`` pulse. While ``wr_valid`` is 0, ``wr_round``, ``wr_slice``, ``wr_word`` and ``wr_data`` are 0.

The partition registers ``ctrl_enable``. It can still present a word or a discard in the first two cycles after
``ctrl_enable`` falls and presents none after that, and the top drops every word and discard that arrives while
its own ``ctrl_enable`` is 0. The top looks at ``stat_down`` and ``stat_framing_error`` only once
``ctrl_enable`` has been 1 for three cycles, and at ``stat_aligned`` while ``ctrl_enable`` is 1.
