.. ============================================================================
.. plan.rst  --  specification of the inversion-stf receive fabric
.. ============================================================================

=============================
inversion-stf specification
=============================

.. sectnum::
   :suffix: .

inversion-stf is the syndrome receive fabric of a quantum-controller hub ASIC, built in ASAP7 with a 1.35 GHz
core clock. Four identical port partitions ``rx_port`` (``u_port0`` to ``u_port3``, port 0 northmost) each
terminate a four-lane link from one controller board, expand the syndrome slices that arrive on it and pass
them to the top ``inversion_stf``. The top holds one 256x128 reorder bank per port (``u_bank0`` to
``u_bank3``, each a ``fakeram_256x128``), a round barrier that releases complete rounds in order, a 512-bit
egress to the decoder, credit return and AXI4-Lite registers. The ports and registers are specified in the
interface document.

The design has two levels, listed in the following table with the planned sizes.

============= ================= ============================== =============== =============================
Level         Module            Instances                      Planned cells   Memories
============= ================= ============================== =============== =============================
partition     ``rx_port``       ``u_port0`` to ``u_port3``     65,000 each     none
top           ``inversion_stf`` one                            29,984 own      four ``fakeram_256x128``
============= ================= ============================== =============== =============================

One partition is hardened and placed four times, all in R0. The total is about 285,000 cells and four SRAMs.
The partition's planned size is the requirements' estimate, and the top's is its measured count in synthesis,
where the requirements estimated 25,000 cells.

The RTL is frozen, and the outline with it (section Floorplan). A later RTL change names in its commit the
report, review item or failing test that calls for it.

Data flow
=========

A round is 32 slices, 8 from each port. A slice is the 512-bit detector bitmap of one port, sent compressed
as one header flit and up to four payload flits. Every slice passes the partition units below in order, from
west to east.

======================= ======================== ============== ==============================================
Unit                    Instance                 Clock          Function
======================= ======================== ============== ==============================================
lane receiver (4)       ``u_lane0`` to 3         ``rx_clk_L``   Marker search and lock, idle removal
elastic buffer (4)      ``u_ebuf0`` to 3         both           64 x 33 bits, Gray pointers
deskew                  ``u_deskew``             ``core_clk``   Lane alignment, one 128-bit flit per cycle
CRC and flit parser     ``u_parser``             ``core_clk``   CRC-32, header decode, framing, dispatch
decompression engines   ``u_engine[i]``          ``core_clk``   ``ENGINE_COUNT`` engines, slice to bitmap
write queue             ``u_write_queue``        ``core_clk``   Two finished slices, sent as four words
port status             ``u_status``             ``core_clk``   ``stat_*`` outputs
======================= ======================== ============== ==============================================

The top units follow in the next table.

======================= ============================ =========================================================
Unit                    Instance                     Function
======================= ============================ =========================================================
bank controller (4)     ``u_bankctl0`` to 3          Window and duplicate checks, write staging, reads first
bank (4)                ``u_bank0`` to 3             One ``fakeram_256x128`` per port
round barrier           ``u_barrier``                Eight round slots, release of the base round
egress                  ``u_egress``                 32 beats per round, skid per quarter
credit return           ``u_credit``                 Two counters per port, ``credit_return`` pulses
port control            ``u_port_control``           Port states, start round, ``ctrl_enable``
status                  ``u_status``                 Event counters, sticky bits, control copies
register block          ``u_regs``                   AXI4-Lite slave on ``cfg_clk``
======================= ============================ =========================================================

Because each bank feeds only its own quarter of the egress bus, the 512 egress flops need no multiplexer
across the die, and each quarter is placed at the east edge beside its bank.

Lane words, lock and idle removal
=================================

Each lane delivers 32-bit words with a control flag on its own ``rx_clk``. The control codes (MARKER 8'hBC,
IDLE 8'h1C, HEADER 8'hFB) and the board's obligations are given in the interface document. The lane receiver
counts every valid word and runs the lock state machine in the following table, with a marker spacing of
256 words.

========== ============================================ ================================================
State      Event                                        Result
========== ============================================ ================================================
SEARCH     MARKER                                       CHECK, count from this marker, nothing stored
CHECK      MARKER exactly 256 words after the first     LOCKED, this marker is the first word stored
CHECK      MARKER earlier                               CHECK again from this marker
CHECK      no MARKER at word 256                        SEARCH
LOCKED     MARKER at its expected position              Stored
LOCKED     MARKER missing or at another position        SEARCH, word not stored, port goes down
========== ============================================ ================================================

A locked lane stores every valid word except IDLE. Idles are removed before the buffer but still count
towards the marker spacing. A word that arrives while the buffer is full is dropped and raises the overflow
event, which takes the port down. The lock status of each lane reaches ``core_clk`` through a three-stage
synchronizer. Markers take one word in 256 of the link.

Elastic buffer and deskew
=========================

Each lane has an elastic buffer of 64 entries of 33 bits (control flag and data) in flip-flops. The pointers
are 7-bit Gray codes. The write pointer reaches ``core_clk`` through three synchronizer stages, and the read
pointer reaches ``rx_clk`` through two. The core side reads the storage directly, which is safe because the
synchronized write pointer lags the write of the entry by at least two cycles.

Deskew has two states. In SEARCH, a lane whose oldest word is not a marker is popped and dropped, and a lane
whose oldest word is a marker is held. The first held marker starts a window of 24 core cycles. If all four
lanes hold a marker within the window, the four markers are popped together and deskew is ALIGNED. Otherwise
the held markers are dropped at the end of the window and the search goes on. In ALIGNED, one word is popped
from each lane as one flit in every cycle in which all four lanes hold a word and the parser is not stalled.
An all-marker flit is dropped. A flit with a marker on one to three lanes ends the alignment, returns deskew
to SEARCH and takes the port down, as do a lock loss and a lane reset. The cycle in which deskew pops a flit
is the core-side read of that flit.

The window covers the skew that the lanes can show at the deskew. Twelve words of lane skew take at most
12 x 1000.3 ps = 12.0 ns, which is 16.2 core cycles. The write pointer synchronizers of two lanes can differ
by one core cycle, and a word arrives at any point of its 1.35-core-cycle slot, which adds about 2.4 cycles.
The skew seen at deskew is therefore at most about 18.6 core cycles, and the window of 24 keeps 5 cycles of
margin. Marker k of one lane can only be paired with marker k+1 of another when the marker spacing is below
the window plus the skew, and so below twice the window (48 core cycles). The spacing is 256 words, at
least 256 x 999.7 ps / 740.7 ps = 345.5 core cycles, and a wrong pairing cannot occur. A lane held for the
whole window stores at most 19 more words, which the buffer absorbs during the search.

Flits and headers
=================

A flit is one word from each lane, with lane L in flit bits 32L+31 to 32L. A header flit is a flit in which at
least two lanes carry the control flag with code HEADER. Its 96 header bits H are taken from bits 31 to 8 of
the four words, with ``H[24L+23:24L]`` in bits 31 to 8 of lane L. The header fields are listed in the
following table.

=============== ============= ==========================================================================
Bits            Field         Value
=============== ============= ==========================================================================
H[15:0]         round         Round number, 16-bit modular
H[18:16]        slice         Slice index within the port, 0 to 7
H[20:19]        encoding      0 raw, 1 sparse index list, 2 run-length, 3 reserved
H[23:21]        length        Number of payload flits, 0 to 4
H[29:24]        count         Sparse indices (0 to 56) or runs (0 to 32), 0 for raw
H[31:30]        zero          Sent as zero, not checked
H[63:32]        crc           CRC-32 of the slice
H[95:64]        zero          Sent as zero, not checked
=============== ============= ==========================================================================

The CRC field sits in flit bits 63 to 48 (H[47:32]) and 87 to 72 (H[63:48]). Payload flits are sent with the
control flag at 0 on every lane.

Encodings and engines
=====================

The bitmap B[511:0] of a slice starts at zero, and each encoding sets its bits as listed in the following
table. A slice whose encoding is reserved, or whose length and count do not match as shown, is malformed
and is discarded in the partition. A sparse count above 56 or a run-length count above 32 is malformed too.
A malformed slice counts as a CRC error when the CRC over its header and the flits up to its length field
fails, or when a header ends it early, and as a format error otherwise.

============ ======================= ============================ ===============================================
Encoding     Length                  Entry layout in flit k       Effect
============ ======================= ============================ ===============================================
raw          4, count 0              whole flit                   ``B[128k+127:128k]`` = flit k
sparse       ceil(count / 14)        entry j in bits 9j+8 to 9j,  Entry e = 14k+j below count sets B[index].
                                     j = 0 to 13, bits 127 and    Entries at or past count are ignored.
                                     126 zero
run-length   ceil(count / 8)         run j in bits 16j+15 to 16j, Run e = 8k+j below count sets B[start] to
                                     start in bits 8 to 0,        B[min(start + length - 1, 511)].
                                     length - 1 in bits 15 to 9
============ ======================= ============================ ===============================================

A sparse slice with a count of 0 is a single header flit and stands for an empty bitmap. The parser
dispatches each slice whole to a free engine when its header arrives, and stalls deskew when no engine is
free. An engine expands one slice at a time into its 512-bit slice register, at the rates in the following
table. The overhead of about 2 cycles per slice covers dispatch and the hand-over to the write queue.

============ ========================= ===================== ==================================
Encoding     Rate of one engine        Largest slice         Cycles, with 2 of overhead
============ ========================= ===================== ==================================
raw          128 bits per cycle        4 payload flits       6
sparse       6 indices per cycle       56 indices            12
run-length   4 runs per cycle          32 runs               10
============ ========================= ===================== ==================================

A finished slice moves to the write queue only after its CRC has passed. A slice that fails is dropped there
and leaves as a discard.

CRC
===

Each slice carries a CRC-32 with the parameters in the following table. They are the parameters known as
CRC-32/MPEG-2, whose check value over the ASCII string 123456789 is 0x0376E6E7.

==================== =========================================================================
Parameter            Value
==================== =========================================================================
Polynomial           0x04C11DB7
Initial value        0xFFFFFFFF
Bit order            No reflection of input or output. Each flit is fed as 128 bits, bit 127
                     first
Final XOR            None
Coverage             Every flit of the slice in order, header first, with the CRC field (flit
                     bits 63 to 48 and 87 to 72) taken as zero. The HEADER code bytes are
                     covered, the control flags are not.
==================== =========================================================================

The slice passes when the computed value equals H[63:32]. For example, the header-only sparse slice of
round 1, slice 0 (H[23:0] = 24'h080001) has the CRC 0x10A89C04 and the header flit
128'h000000FB_0010A8FB_9C0400FB_080001FB.

Framing recovery
================

Every header flit starts exactly one slice, whatever its length field says, and every slice leaves the
partition exactly once, written as four words or discarded. The parser takes payload flits after a header
until the length is reached. A header that arrives earlier ends the current slice, which is discarded as a
CRC error whatever its computed CRC, and starts the next one. The count of slices that leave therefore stays
equal to the count of headers, which the ingress credit relies on. A single-lane error in a header code
neither hides the header nor creates a false one, because two lanes must agree.

The length field is trusted only in a header that passes the format check of Encodings and engines. A
well-formed header's length follows from its encoding and count, so a single bit error in the encoding,
length or count field either leaves the length right or makes the header malformed. After a malformed
header, every flit up to the next header belongs to its discarded slice and is dropped with it, without a
further event. A bit error in one of these fields therefore costs only its own slice. For example, a raw slice
whose length reads 0 ends at its header as a CRC error, and its four payload flits are dropped with it. The
discard of a slice with a malformed header leaves once the flits of its length field or the next header have
arrived.

After a well-formed slice has ended, a payload flit that arrives before the next header is dropped and pulses
``stat_framing_error``, and the top takes the port down. The same holds for a flit ahead of the port's first
header after it is enabled. Such a flit means that a header was lost on three or more lanes. It is the lost
header flit itself, and every flit of the lost slice pulses ``stat_framing_error``. The lost slice never
returns its ingress space, so the port's ingress count can no longer be trusted, and software restores it
with PORT_INIT.

One loss still leaves no framing event. A header lost on three or more lanes directly after a malformed
header is dropped with the malformed slice. It needs a header error that breaks the format followed by a
triple-lane error in the next header flit. Each such loss costs one of the F = 11 units of ingress space until
the next PORT_INIT, and it always follows a CRC or format error of the same port, which DISCARD_COUNT_p and the
``discard`` bit of IRQ_STATUS show.

Release 1.0 raised the framing event only for a flit ahead of the port's first header after it was enabled.
Every later flit outside a slice was dropped without an event, so a header lost on three or more lanes cost a
unit of ingress space with the port left UP, and a header-only slice lost that way left no trace at all.

Write queue and write stream
============================

The write queue holds two finished slices, so that an engine is free as soon as its slice is finished.
Slices enter the queue in the order in which they were dispatched, the oldest engine first, so a short
slice that finishes early waits behind a dense sparse slice dispatched before it. The top does not rely on
the order. Each slice is sent as four words, word w being ``B[128w+127:128w]``, word 0 first.

The write stream to the top has no per-word handshake. The top drives ``wr_ready`` from a flop, the
partition registers it and presents a word in cycle n only if ``wr_ready`` was 1 in cycle n-2, and the top
takes every word presented. The top counts a slice as having left the partition when it takes word 3 or a
``wr_discard`` pulse.

The ready loop holds four registers: the top's ready flop, the partition's ready flop, the partition's output
flop and the top's input register. The top computes ``wr_ready`` from the staging fill after the current
cycle, and after the last cycle in which it computes a 1, up to four more words can reach the staging, one
per register of the loop. The staging is sized as in the following table.

=========================== ========== ==============================================================
Item                        Value      Derivation
=========================== ========== ==============================================================
words in flight             4          one per register of the loop
margin                      1 word
``wr_ready`` limit          5 words    ``wr_ready`` is 1 only while the fill after the current cycle
                                       is at most 5. Five staged words cover the four cycles from a
                                       rising ``wr_ready`` until the first word sent on it is staged.
staging depth               10 words   limit + words in flight + margin
=========================== ========== ==============================================================

At the end of a readout the staging holds up to nine words and drains one per cycle, and no cycle of the
following write window is lost. The bank pipeline model confirms the rule at its own size: with three
registers in the loop and a staging of three words, the staging never overflows when ready is 1 only at a
fill of 0, and overflows when ready is 1 at a fill of 1. The full-size values were not run in the model.

Bank addressing
===============

Bank p holds the slices of port p. It is a single-port SRAM of 256 words of 128 bits, addressed as in the
following table. Each round slot takes 32 consecutive words.

============= ============================= ================================================
Address bits  Write                         Read k of a readout (k = 0 to 31)
============= ============================= ================================================
[7:5]         ``round[2:0]``                ``base[2:0]``
[4:2]         ``slice``                     ``k[4:2]``
[1:0]         ``word``                      ``k[1:0]``
============= ============================= ================================================

A read and a write never share a cycle, and reads go first. The bank wrapper ``bank_sram`` has its own
simulation model with a plain write, because the model supplied with the memory ORs each write into the old
word. No logic relies on the read data holding while the SRAM is not enabled.

Window, stale and duplicate rules
=================================

Base is the oldest round not yet read out. A round is closed from the cycle in which its release starts.
Each slice (round r, slice s) of port p is checked when its word 0 arrives, and every staged word is checked
again at its write against the full 16-bit round number, as listed in the following table.

=============== ======================== ============================================= ==========================
Check           When                     Fails when                                    Result
=============== ======================== ============================================= ==========================
window          word 0                   (r - base) mod 65536 is above 7, or r is      Window error, no word
                                         closed                                        written
duplicate       word 0                   presence bit (r mod 8, p, s) is set           Duplicate error, no word
                                                                                       written
recheck         each staged write        r is no longer in the window or is closed     Word dropped, presence
                                                                                       not set, one window error
                                                                                       for the slice
=============== ======================== ============================================= ==========================

The presence bit is set when word 3 is written. The duplicate check sees a presence bit set by word 3 of the
preceding slice even when word 0 follows it directly. The window check covers stale rounds, a peer more than
seven rounds ahead and a slice that arrives after its round was released by the timeout.

The recheck is needed because a slice can pass the check at word 0 just before its round is released by the
timeout, while its later words still wait in the staging behind the readout. The bank pipeline model shows
the case without the recheck. Round r is released in the cycle in which word 0 of a slice is written, the
remaining words wait during the readout, and they are written after base has moved to r+1. The slice is then
stored and marked present as data of round r+8, which shares its slot, and the copy that round r+8 later
receives is a duplicate. With the decoder stalling during the readout, the same words land in the slot under
readout instead. With the recheck every word of the slice written after the release has started is dropped,
and no presence bit is set.

Round barrier and release
=========================

The barrier holds eight slots, indexed by ``round[2:0]``, each with a 16-bit round number and 32 presence
bits (bit 8p+s). The base round is released when all 32 presence bits of its slot are set and the slot's
round number equals base, or when the stall timer expires. The decision takes one cycle, an AND of 32 bits
and one 16-bit compare, made for the base slot only.

One readout runs at a time, and a round's first read comes at least 32 cycles after the previous round's
last read. The 32 cycles between readouts are the write window, in which each port can write its 32 words of
the next round. A readout is 32 reads, one per cycle unless the egress is stalled, in all four banks in
lockstep. It completes when its last read is issued. Base then advances by one, the slot's presence bits
clear, the slot counter of each UP port gains 8 and ``round_tick`` pulses for one cycle. A PENDING port whose
start round equals the new base goes UP in that same cycle (see Port states). Writes go ahead in every
cycle in which no read is issued, including the cycles of an egress stall.

Stall timeout
=============

The stall timer counts core cycles while ``timeout_enable`` is 1, no readout is running, the base round is
incomplete and at least one presence bit of any slot is set. It holds while ``timeout_enable`` is 0 and clears
at each release. It expires in the cycle after its count reaches TIMEOUT (2048 at reset, about 1.5 us and 32
round periods), and the base round is then released with its missing slices read as zero and marked in
``egress_error``. A port that is down therefore never stops the other ports. When expiry and completion fall
in the same cycle, the release counts as a completion.

Egress
======

Beat k of a readout carries word k mod 4 of slice k/4 of every port, port p in ``egress_data[128p+127:128p]``.
All egress outputs come from flops. A hold of the outputs steered by the raw ``egress_ready`` would load about
540 flops within the 238 ps left inside the block, which placement showed cannot be met. The egress therefore
has a ready latency of two cycles. ``egress_ready`` is registered on entry, a beat is presented in cycle n only
if ``egress_ready`` was 1 in cycle n-2, and the decoder takes every beat presented. Only the registered ready
steers the output register, the skid and the read control.

Each quarter has a skid that holds the reads in flight when the registered ready falls, plus one entry. The
read pipeline has the stages in the following table, counted from the cycle t in which a read is issued.

=============================== ============ ====================================================
Stage                           Cycle        Content
=============================== ============ ====================================================
read issue                      t            address and enable to the SRAM
SRAM                            t+1          read data at the macro output
read data register              t+2          beat offered to the output register and the skid
egress output register          t+3          beat presented
=============================== ============ ====================================================

Bank read data thus reaches the egress two cycles after the read is issued (``READ_LATENCY`` = 2). The read
is decided two cycles ahead of its issue, because both ``read_allow`` and ``read_issue`` are flops. When the
registered ready falls in cycle t, the output register stops loading. The beat offered in that cycle must be
kept, and four reads are still in flight behind it: two in the SRAM and the read data register and two already
decided in the flops of the read control. The skid therefore holds five beats per quarter
(``READ_LATENCY`` + 3), which is the depth that the RTL uses. On resume the read control lowers its count early
enough that the first new read arrives as the skid drains, so a readout continues without a gap.

Credits
=======

A credit lets a board send its next slice, in (round, slice) order. The top keeps two counters per port, and
``credit_return[p]`` pulses for one cycle when the port is UP, its partition is enabled and both counters are
above zero. Each pulse takes one from each counter. The counters are listed in the following table.

================ ============ ============ ===========================================================
Counter          Loaded       Width        Gains
================ ============ ============ ===========================================================
slots owed       64           10 bits,     8 at each readout completion while the port is UP, whether
                              saturating   or not every slice of the round arrived
ingress space    F = 11       4 bits       1 for each slice that leaves the partition, written or
                                           discarded, except one that a PORT_INIT's flush drops
================ ============ ============ ===========================================================

A slot's credit returns once, when its round is read out. A board that obeys its credits therefore cannot
write a slot that is still in use. A discard returns ingress space and no slot. The slot counter covers the
eight rounds of the window (8 x 8 = 64 slices), and the ingress counter bounds the slices inside the
partition.

The slot counter exceeds 64 only when a board holds its credits while its rounds are released by the stall
timeout. Each such round adds 8, the board falls behind base, and its later slices fail the window check
until it catches up. Ten bits count a lag of up to 119 rounds (64 + 8 x 119 = 1016). The counter saturates
at 1023 beyond that, which withholds credits and never grants too many, and the board is then brought back
with PORT_INIT.

F is the number of the largest (raw, five-flit) slices that the ingress holds after its allowances. Each lane
buffer has 64 words. Twelve words are kept for lane skew and about five for pointer synchronization, which
leaves 47 words, or 9 raw slices of 5 words per lane. With the 2 slices of the write queue, F = 9 + 2 = 11. The
engines also hold slices but are not counted, which keeps F the same for every ``ENGINE_COUNT``.

With F credits circulating, a port passes F slices per credit loop, and one round per 64 cycles needs one
slice per 8 cycles. The loop is the board turnaround plus the time inside the block, whose main parts are
listed in the following table.

================================================================= ============
Part of the credit loop                                           Core cycles
================================================================= ============
lane input flop and buffer write, 2 ``rx_clk`` cycles              3
remaining 4 words of a raw slice on the link                       5
lane skew, 12 words                                                16
write pointer synchronization                                      4
deskew pop to word 3 taken at the top (see Release latency)        12
ingress counter and ``credit_return`` flop                         1
total                                                              about 40
================================================================= ============

An estimate that spreads the writes evenly over the 64 cycles gives a turnaround of F x 8 - 40 = 48 core
cycles. The banks write only inside the 32-cycle window between readouts, so the tighter count is
64 + 4 x (F - 8) - 40 = 36 core cycles. The loop of the block is longer than these parts add up to. In the
testbench's ppm runs extended to 100 rounds (every port at -300 or +300 ppm, one lane of each port 12 words
behind another, raw slices sent whenever a credit is held, ``egress_ready`` at 1), the mean round period is
64.00 cycles up to a turnaround of 26 core cycles, 64.01 to 64.03 at 27, 64.2 at 30 and 66.4 at 36. The
loop inside the block is therefore about 64 + 4 x (F - 8) - 26 = 50 core cycles, and the largest board
turnaround at which one round per 64 cycles holds is 26 core cycles (19.3 ns). The testbench's boards use
20 cycles.

Port states
===========

Each port has the states in the following table, held in the top on ``core_clk``. ``ctrl_enable`` is 1 in
UP only, while the port's four lanes are locked and aligned, and once 128 cycles have passed since it was
last 1 or since a PORT_INIT accepted while the port was UP.

========== ============== ========= ====================================================================
State      ctrl_enable    Credits   Entered
========== ============== ========= ====================================================================
IDLE       0              none      By the core reset
PENDING    0              none      By an accepted PORT_INIT with start round S, from any state
UP         1 when aligned yes, when From PENDING when base equals S. The counters load 64 and F.
                          enabled
DOWN       0              none      From UP when ``stat_down`` is 1 or ``stat_framing_error`` pulses, or
                                    the alignment is lost, while ``ctrl_enable`` is 1. Sets the
                                    ``port_down`` bit.
========== ============== ========= ====================================================================

Credits wait for alignment, because the lanes drop every word before they are locked and aligned, and a
slice sent on a credit then would be lost without an event. Once the partition is enabled, any loss of lock
or alignment takes the port down. An UP port that waits for alignment stays UP, with no credit and no
event, and a lane reset in that time costs nothing.

A port is brought up in two steps. Software first restarts the board with start round S, and the board then
waits at slice 0 of round S for its first credit. Software then writes PORT_INIT with the same S. Credits are
withheld until base reaches S, so that the 64 slot credits match rounds S to S+7 exactly. S is compared with
base after any readout completion in the same cycle, and the port goes UP in the cycle in which they are
equal. This includes the cycle of the PORT_INIT itself when S already equals base. Without this order base
could pass S in the cycle of the compare, and the port would wait in PENDING for a full wrap of the round
number.

An accepted PORT_INIT flushes the port's ingress and drops the port's words still in the top's input register
and write staging. It also clears the port's presence bits in every slot except the one under readout. A
presence bit left set would be credited once in the 64 loaded at UP and again when its round is read out,
which puts the board a round beyond the window. The board resends its rounds from S into empty slots, and
no duplicate error is raised. The clear acts in the cycle after the command cycle, while the release decision
still reads the old bits, so no round is released as complete in that cycle. A round whose stall timer
expires then leaves with the cleared bits, and counts as a timeout. A word or discard of the old session
that the flush drops adds nothing to the new ingress counter, which starts at F.

A PORT_INIT is rejected, with ``init_reject`` set and nothing else changed, in the following cases:

* S lies behind base, that is (S - base) mod 65536 is 32768 or more, because the slots of a round already
  passed cannot be matched.
* S equals base and the release of base has started. The slots of that round return at its readout
  completion, and crediting them at PORT_INIT as well would also put the board a round beyond the window.
  The release starts in the cycle in which it is decided. It is never decided in the command cycle of a
  PORT_INIT whose S equals base, so that such a PORT_INIT is judged before the release starts and is
  accepted, and every later one is rejected. A timed-out base then leaves one cycle later, and a complete
  base waits for the port's resent slices, since its presence bits are cleared. Release 1.0 could decide the release in that cycle
  and still accept the PORT_INIT, because the slot was marked closed only from the next cycle.

The stall timer counts only while a presence bit is set. While no port is UP, base therefore stops once the
rounds already present have been read out, and a PENDING port with S ahead of base would never come up. A
port brought up while no other port is UP must be given S equal to base, read from the BASE register, and it
then goes UP at the PORT_INIT. If base has moved in the meantime the PORT_INIT is rejected, and the bring-up
is repeated with the new base. After a core reset base is 0. A BASE write takes effect only while every port
is IDLE or DOWN.

A lane reset, a lock loss, a buffer overflow, a lost alignment or a framing event takes an UP port whose
partition is enabled to DOWN. Its ingress is flushed and its rounds then leave by the timeout until software
re-initializes it.

Round rate and engine count
===========================

A bank sustains one round per 64 cycles, with 32 writes and 32 reads. Each port must therefore deliver 8
slices per 64 cycles. A link delivers one flit per ``rx_clk`` cycle, at most 1.0003 GHz / 1.35 GHz = 0.741
flits per core cycle, and the 40 flits of a raw round take 54 core cycles. The worst slice for an engine is a
sparse slice of 56 indices, 10 cycles of expansion plus about 2 of overhead. The following table gives the
port's time per round for each ``ENGINE_COUNT``.

============== ============================ ==================== ===================== ==========
ENGINE_COUNT   Engines, 8 x 12 / count      Link, 40 flits       Port time per round   Meets 64
============== ============================ ==================== ===================== ==========
1              96                           54                   96                    no
2              48                           54                   54                    yes
3              32                           54                   54                    yes
4              24                           54                   54                    yes
============== ============================ ==================== ===================== ==========

Values 2 to 4 meet the rate, and the link, not the engines, then sets each port's pace. ``ENGINE_COUNT`` is
set once in ``rx_port`` at the first synthesis, to the value among these that brings the total nearest
285,000 cells, and is never overridden at instantiation. The planned value is 3. The final value and the cell
counts behind it are recorded in the run records.

Release latency
===============

The release latency of a round is the number of core cycles from the cycle in which deskew pops the round's
last flit to the cycle in which beat 0 of the round is presented. It is taken over uncontended rounds only,
and must not exceed 24 core cycles. A round is contended when its last write met a bank read, an older round
still pending or being read out, or the 32-cycle write window after the previous readout.

The pop lies inside the block, so the figure is measured at the pop itself by a probe bound into the RTL
(``make check-latency``). The testbench sees only the ports, so its own figure is an estimate. From release
1.1 on, each board notes the lane edge at which the block writes each of its words, and steps a cycle model
of deskew, the parser, the two engines and the write queue from there to the pop. Over seeds 1 to 100 of the
paced runs this estimate equals the probe's figure in every run. Release 1.0's bench placed the pop from the
lane pins with fixed stage times, which read 3 cycles below to 6 above the pop.

The pipeline stages are budgeted as in the following table. The budget is replaced by the figure measured
in the paced runs of the testbench.

===================================================== ============== ==================
Stage                                                 Raw slice      Sparse slice
===================================================== ============== ==================
deskew pop                                            1              1
CRC and parse                                         2              2
dispatch                                              1              1
expansion of the last flit                            1              up to 4
CRC result                                            1              1
four words across two boundary registers              6              6
window check and write                                2              2
presence and release                                  2              2
read and egress register                              3              3
total                                                 19             up to 22
===================================================== ============== ==================

The measured stages differ from the budget. A sparse slice of 56 indices whose flits deskew has held
leaves its engine up to 10 cycles after its last flit, while the four words take 5 cycles, the write to the
release decision 1 and the read to beat 0 4. The worst round measured, 22 cycles, ends with a short slice
7 that waits in its engine behind a 56-index slice 6, because the write queue takes slices in dispatch
order.

Buffer sizing
=============

The elastic buffer depth of 64 words covers 12 words of lane skew, about 5 words of pointer
synchronization, 9 raw slices of ingress space and one marker. The write side sees a read about 5 words
late: one core cycle in the read pointer flop (0.74 words), two synchronizer stages, up to one cycle of
sampling and the write pointer flop. The core side sees a written word 3 to 4 core cycles late.

The core clock is faster than every link, even at +300 ppm: a lane fills at most 1.0003 words per ns and
deskew drains 1.35 flits per ns. Frequency drift therefore never fills a buffer. A buffer fills only while
deskew is held, by a busy parser, by the write hold-off or during the deskew search, and the credits bound
that to F slices. All four lanes of one board run at one frequency, and the skew between them is a fixed
phase offset that does not grow. Lanes of different ports are never compared.

Writes are held off for at most 32 consecutive cycles by a readout, and a decoder stall inside a readout frees
the bank for writes in every stalled cycle. During a hold-off the write queue fills, the engines keep their
finished slices and the parser stalls deskew. The link then fills the buffers at up to 0.741 flits per cycle,
24 flits in 32 cycles. The ingress counter keeps the slices inside the partition at F or fewer, which the
buffers hold as derived in Credits.

Resets
======

Each clock domain has its own active-low reset: ``core_rst_n``, ``cfg_rst_n`` and ``rx_rst_n_0`` to
``rx_rst_n_15``. Every reset is synchronized, in assertion and in release, to each domain that it resets (two
stages on ``cfg_clk`` and ``rx_clk``, three on ``core_clk``), and functional flops take a synchronous reset
from that synchronizer. No timed path then sees an asynchronous change, and every reset and removal path is
an ordinary timed path. The cost is that a clock must run during a reset and that the reset acts a few
cycles late, which the minimum lengths include. The effect of each reset alone is listed in the following
table.

=============== ===========================================================================================
Reset           Effect of the reset alone
=============== ===========================================================================================
core_rst_n      Resets every ``core_clk`` register of both levels and, from each partition's synchronized
                core reset through each lane's reset synchronizer, the write side of all 16 lanes, their
                lock included, so the Gray pointers restart together. Base is 0, every port is IDLE and no credit is sent until
                software sets the start rounds.
cfg_rst_n       Resets the register block only. The core-side copies of the controls, the status bits and
                the counters are kept.
rx_rst_n_N      Resets lane N and, through a ``core_clk`` synchronizer, the core side of its buffer.
                Deskew of port N/4 returns to SEARCH and an UP port whose partition is enabled goes DOWN.
                Other ports continue.
=============== ===========================================================================================

A reset must stay asserted until every flop that it clears has been reset and every synchronizer behind them
holds reset values, with the delay of its own synchronizers counted. The longest chain of each reset is
derived in the following table in cycles of each clock, with ``rx_clk`` at its slowest where its cycles are
turned into time and at its fastest where time is turned into its cycles.

============ ==================================================================== ========= =========
Reset        Longest chain                                                        Needed    Minimum
============ ==================================================================== ========= =========
core_rst_n   core synchronizer, 1 + 3 core cycles, lane write side, 1 + 2 + 1 rx  14 core   16 core
             cycles (5.4 core cycles), then the write pointer synchronizer, 3 + 1
             core cycles
cfg_rst_n    sampling 1, two stages, one reset edge                               4 cfg     4 cfg
rx_rst_n_N   lane write side, 1 + 2 + 1 rx cycles, then the write pointer         7 rx      8 rx
             synchronizer, 3 + 1 core cycles (3.0 rx cycles)
============ ==================================================================== ========= =========

The read pointer chains are shorter: 9.05 core cycles for ``core_rst_n`` and 6.7 ``rx_clk`` cycles for
``rx_rst_n_N``. A ``cfg_clk`` write strobe lasts two core cycles and is covered by all three. During a core
reset every ``rx_clk`` must run. A lane whose clock is stopped must be reset again by its own ``rx_rst_n``
once its clock runs.

Clocks and modes
================

The clocks are listed in the following table. The setup uncertainty is 3% of the period, rounded up to
0.1 ps, and the hold uncertainty is 8 ps everywhere.

=============================== ================== ============ ============ ================================
Clock                           Source             Period       Setup unc.   Where
=============================== ================== ============ ============ ================================
``core_clk``                    chip PLL           740.7 ps     22.3 ps      both levels
``cfg_clk``                     ``core_clk`` / 2   1481.4 ps    44.5 ps      top
``rx_clk_0`` to ``rx_clk_15``   PHY recovery       999.7 ps     30.0 ps      partitions (``rx_clk_0`` to 3)
``scan_clk``                    test pin           10 ns        300 ps       both levels, shift mode
=============================== ================== ============ ============ ================================

The ``rx_clk`` period is that of 1.0 GHz + 300 ppm. ``core_clk`` and ``cfg_clk`` are one synchronous family
with aligned rising edges, and the crossings of the register block are timed. A ``cfg_clk`` write strobe
spans two core cycles, and the core side loads each control copy once, on the strobe's rising edge. Events
are counted on ``core_clk``, because a one-cycle core pulse can fall between two ``cfg_clk`` edges. Every
``rx_clk`` is asynchronous to all other clocks.

The clock trees have the targets in the following table.

======================================== ==========================================================
Item                                     Target
======================================== ==========================================================
``core_clk`` insertion                   at most 640 ps at any register
``core_clk`` skew                        120 ps across the hierarchy, 60 ps within a partition
``rx_clk`` trees                         at most 380 ps insertion and 60 ps skew each
port registers                           within 30 ps of their clock's mean arrival, both levels
Gray pointer buses                       80 ps bit-to-bit arrival skew, 600 ps launch to first
                                         synchronizer flop, at both corners
======================================== ==========================================================

The top balances its sinks and banks to the partitions' mean register arrival, which is the clock pin
delay plus the partition's own insertion. The egress quarters and the ready flop hang on one balanced branch
at the east edge. Clock tree buffers are SLVT at both levels: with LVT and RVT buffers the insertion across
the hierarchy came to about 700 ps at the slow corner. The ``cfg_clk`` tree, about 100 registers, is far
shorter than the core tree, so buffers ahead of its root delay it to within 10 ps of the core registers'
mean arrival, because the crossings between the two are timed. Its delay buffers are SLVT too, so that the
match made at the slow corner holds at the fast one. Each ``clock_mux`` cell is kept single, so that in the
shift mode ``scan_clk`` reaches a whole tree through the same cell as the functional clock.

In the shift mode ``scan_clk`` clocks every register, and its legs to the clock muxes are balanced as one
tree, so that the registers of every tree shift together. In the partition the five trees' mean shift
arrivals lie within 31 ps of each other. At the top the legs into the two muxes and into each partition's
``scan_clk`` pin are balanced by the insertion behind that pin, which a second timing view of the partition
gives the top's tree builder. Flat timing of the routed hierarchy shows the partitions shifting within a few
picoseconds of the top's registers at SS, and about 80 ps after them at FF.

The two modes are set by static pins, as listed in the following table. Each level muxes its clock roots to
``scan_clk`` under ``test_mode`` in its ``clock_mux`` wrapper.

========= ============ ========== ===========================================================
Mode      test_mode    scan_en    Clocks
========= ============ ========== ===========================================================
func      0            0          ``core_clk``, ``cfg_clk``, ``rx_clk_0`` to ``rx_clk_15``
shift     1            1          ``scan_clk`` only, at every root
========= ============ ========== ===========================================================

Port budgets
============

Budgets count from the mean clock arrival at the registers. The top's budgets are listed in the following
table, with what remains inside the block after the external share and the setup uncertainty.

==================================== ============ ================== =========== ======================
Interface                            Clock        Outside            Inside      Edge
==================================== ============ ================== =========== ======================
PHY lanes                            rx_clk_N     input 350 ps       619.7 ps    west
decoder egress                       core_clk     in and out 480 ps  238.4 ps    east
AXI4-Lite and ``irq``                cfg_clk      in and out 670 ps  766.9 ps    north
``credit_return``, ``round_tick``    core_clk     output 300 ps      418.4 ps    north
scan                                 scan_clk     in and out 3.0 ns  6.7 ns      south
==================================== ============ ================== =========== ======================

The lanes reach only the partitions, and no top register is on an ``rx_clk``. With the partitions timed by
their views, the lane budget therefore counts from the clock at each partition's ``rx_clk`` pin, and in flat
timing of the hierarchy from the partition registers' mean arrival, as inside the partition.

The egress takes 65% outside, because the decoder array sits across the die behind an unretimed repeater
channel. The 238 ps left inside allow only a flop at each pin. The egress flops therefore stand at the east edge with
the banks right behind them. The scan ports take 30% of the 10 ns shift period on each side for the test pads
and the route across the chip, and the 6.7 ns left covers a buffered path from pin to the first or last flop
of a chain many times over. At the top the tester drives every input no earlier than 1 ns after the shift
edge (10% of the period), as test programs place their drive edges, and strobes the outputs with no hold
time. A partition's shift inputs come from the top and count from 0 ps. ``scan_en`` and ``test_mode`` are
static in each mode.

Every ``wr_*``, ``ctrl_*`` and ``stat_*`` port of a partition is registered on both sides of the boundary. Its
budget is listed in the following table as a share of the core period.

============================== ========== ====================== ====================
Ports                          Direction  Outside (60%)          Inside
============================== ========== ====================== ====================
``wr_*`` except ``wr_ready``   out        output 444.4 ps        274.0 ps
``stat_*``                     out        output 444.4 ps        274.0 ps
``wr_ready``, ``ctrl_*``       in         input 444.4 ps         274.0 ps
lane ports                     in         input 350 ps           619.7 ps
scan ports                     both       3.0 ns                 6.7 ns
============================== ========== ====================== ====================

The outside share holds the route from the partition's east edge across its bank to the top's flops in the
logic column, about 25 um over the macro on M5 to M7 with one buffer (under 100 ps), the skew of up to 120 ps
between the levels and the setup time, about 240 ps in all. The inside share holds one clock-to-output or
setup time and the route between the port flop and its pin, because the write queue and its flops lie at the
east edge. The lane ports keep the top's 350 ps, because the west strip adds only a buffer of a few tens of
picoseconds. ``core_rst_n`` and ``rx_rst_n_L`` feed reset synchronizers only and are treated as asynchronous
inputs.

Floorplan
=========

The floorplan follows the data flow from the PHYs at the west edge to the decoder at the east edge. The
outline was fixed at RTL freeze from the areas measured on the frozen RTL after synthesis and scan
flip-flop swap, which the floorplan step of the flow reports. The derivation is given in the following
table. Both levels use steps of 0.432 um in x and 4.32 um in y, common to the sites, the rows and the M4
and M5 tracks, so that every partition copy keeps its pins on track, and a core margin of 0.432 um in x
and 0.54 um in y.

=============================== ======================== ======================================================
Item                            Value                    Derivation
=============================== ======================== ======================================================
partition cells                 62,948, 9,067.3 um2      synthesis of the frozen RTL, 14,519 of them registers
scan flip-flop growth           1,058.4 um2              every flip-flop swapped for its scan twin
partition cell area             10,125.7 um2             9,067.3 + 1,058.4
partition core at 66%           15,342 um2               10,125.7 / 0.66
core at 1.4:1                   146.6 x 104.7 um         sqrt(15,342 x 1.4) = 146.6, 15,342 / 146.6 = 104.7
partition outline               147.744 x 108.000 um     core plus margins, width to the next 0.432 um step,
                                                         height to the next 4.32 um step (25 steps)
partition as fixed              1.37:1, 64.5%            10,125.7 / (146.880 x 106.920); the height step
                                                         costs 1.5 points of utilization
channels                        4.32 um                  one step in y, against the limit of 12 um
column height                   444.96 um                4 x 108.0 + 3 x 4.32
top die height                  453.600 um               column plus a 4.32 um strip at each end
top cell area                   6,476.8 um2              5,581.7 um2 synthesized + 895.1 um2 scan growth
SRAM                            16.72 x 84.0 um          1,404.5 um2 each, 5,617.9 um2 for four
top content                     12,094.7 um2             6,476.8 + 5,617.9
area outside the partitions     19,508 um2               12,094.7 / 0.62
top core width                  184.2 um                 (19,508 + 4 x 147.744 x 108.0) / 452.52
top outline                     185.328 x 453.600 um     core width plus margins, to the next 0.432 um step
top as fixed                    61.6%, 0.0841 mm2        starting utilization; die area 84,065 um2
east strip                      34.56 um                 185.328 - 3.024 - 147.744
=============================== ======================== ======================================================

Top utilization is the top's standard-cell and SRAM area over the core area outside the partitions, 62% at
the start of placement. The four partitions stand in a column against the west edge, all in R0, with 4.32 um
channels between them against a limit of 12 um. No signal crosses a channel, because every partition port
other than the lanes leaves at the east edge. The channels hold the power rings and halos. A 3.024 um strip
along the west edge holds the top's lane port buffers. Each partition's four lane receivers and elastic
buffers stand in four fenced regions along its west edge, one per lane, beside their pins and their small
``rx_clk`` trees. Each fence also holds its buffer's 64-to-1 read multiplexer, so that only the 34-bit read
word and the pointers cross its east edge. With the multiplexer outside, all 2,112 storage outputs crossed
that edge, about 84 wires per micron of fence height against about 48 horizontal tracks, and global
routing overflowed on a third of the partition. The core-side synchronizers and deskew lie just east of them to keep each Gray bus short.
The engines fill the middle, and the write queue and its pins lie at the east edge.

Each bank lies east of its own partition, mirrored (MY) so that its pins face east. The write stream crosses
over the macro on M5 to M7. Each bank stands 1.296 um east of its partition, and the 16.1 um column between
the bank and the core's east edge holds the bank controller, the SRAM input flops and the bank's egress
quarter at the east edge. The banks are 24 um shorter than the partitions, and the 28.32 um gaps between
them hold the barrier at mid-height and the register block, credit and round-tick flops at the
north end. The test port buffers sit at the south end. A partition has 144 pins on its west edge and 184 on
its east edge, about 0.6 um of edge per pin on one layer.

Power grid and IR drop
======================

Partitions route signals on M1 to M6 and carry their grid up to M6, with power pins on M6. The top routes
signals on M1 to M7 and has a mesh on M8 and M9. The mesh is fed across pad-sized areas at assumed chip bump
sites 50 um apart, because feeding single points at about 2 W/mm2 drops about 3.5%, more than the whole
budget. The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is shared out between the levels, since
their drops add, as listed in the following table.

============== ========== ===========
Level          Share      Drop
============== ========== ===========
partition      0.5%       3.15 mV
top            2.5%       15.75 mV
============== ========== ===========

Each SRAM is counted at 6 mW. At about 2 W/mm2 the logic draws about 160 mW and the four SRAMs 24 mW, about
290 mA at 0.63 V. SLVT cells are at most 35% of each level's cells.

The grid layers of the top are listed in the following table.

======= =========== ============================================================================
Layer   Direction   Shapes
======= =========== ============================================================================
M1, M2  rows        rails along every cell row
M5      vertical    0.12 um straps, one pair every 3.24 um over the top's rows; every 2.16 um over
                    the banks, which take their M4 rails up to M8
M6      horizontal  the partitions' own power pins, joined to M9 by via stacks
M8      horizontal  1.6 um straps, one pair every 17.28 um outside the partitions; over the
                    partitions one strap in each gap between two pins of the other rail, the rails
                    taking turns, 0.67 um clear of that rail's via stacks
M9      vertical    0.8 um straps, one pair every 4.32 um over the whole block, which are its pins
======= =========== ============================================================================

The M8 straps over the partitions join only the M9 straps above them. They carry current east-west, which
otherwise only the partitions' own 0.288 um M6 pins did, so that pins mid-way between two bump columns
dropped most. The 2.6 um strip of lane buffers west of the partitions is fed only by the M9 straps above
it, and the M9 pitch puts one strap of each rail over that strip. M9 is also the only vertical path from a
row of bumps to the cells between the rows. The bump sites assumed for the analysis lie on a 50 um grid for
each rail, with columns at x = 0, 50, 100 and 150 um from the block's west edge, VDD rows from y = 25 um
and VSS rows from y = 50 um. The south end of the block therefore lies 50 um from the first VSS row and
25 um from the first VDD row, which makes VSS the worse rail there. Each site is a 16 um pad that feeds
every M9 strap of its rail under it. The feed points are generated from the routed layout into the
sign-off configuration of the top. The keep-out around each bank ends between two rails, because the core
straps stop at its edge and a rail on the edge was fed from its far end alone.

Power
=====

Power is measured by the sign-off power check on the routed layout, with the activity of the sustained
workload run at the signed-off period. Each SRAM is counted at 6 mW on top of its kit model's own figure. The
typical corner (TT, 25 C) gives the workload power, and the slow corner (SS, 0.63 V, 100 C) the largest
leakage. Release 1.1's figures are listed in the following table, for one partition and for the top's own
cells, whose total at TT also holds the four partitions and the SRAMs.

=============== ======== =========== ============= ============ ============ ===========
Level           Corner   Total (mW)  Leakage (mW)  Clock (mW)   Registers    Logic (mW)
                                                                (mW)
=============== ======== =========== ============= ============ ============ ===========
partition       TT       27.51       0.040         8.10         16.79        2.62
partition       SS       22.28       0.325         6.73         13.32        2.24
top             TT       167.22      0.630         8.91         6.95         2.23
top, own cells  SS       54.64       1.286         7.60         5.67         2.29
=============== ======== =========== ============= ============ ============ ===========

At SS, 100 C the top's own cells leak 0.770 mW and the SRAM models 0.516 mW. In the partition, leakage is
1.5% of the total at SS and 0.15% at TT, so leakage recovery barely moves the workload power. Most of the
dynamic power is in registers whose clock is never gated: the elastic buffers' 8,704 word flops draw about
9.8 mW of a partition's 27.5 mW at TT.

Recovery on the held layouts
----------------------------

A power ECO on the signed-off layouts may swap a cell to a higher threshold flavour, which keeps its
footprint and pins and so needs no new wire. Each change is chosen by slack, setup at SS and hold at FF,
with the sign-off constraints in the flow's timer, on two extractions of the layout: the sign-off command's
and the flow's own, which the flow's reports, flat timing and the partition's timing views read. The two
differ on the top's long nets by up to 32 ps either way. A change is kept only where every path through the
cell keeps a guard band above the level's floor on both. The floors are release
1.0's sign-off slacks, listed in the following table.

=============== =============== =============== =================== ===================
Level           Setup floor     Hold floor      Setup limit, flow   Hold limit, flow
=============== =============== =============== =================== ===================
partition       +16.327 ps      +9.329 ps       +26.327 ps          +19.329 ps
top             +1.454 ps       +11.078 ps      +11.454 ps          +21.078 ps
=============== =============== =============== =================== ===================

The band is 10 ps at both levels. On the release 1.1 layouts the flow's timer reads up to 3.0 ps more slack
than sign-off (partition setup +21.8 against +19.0 ps, top setup +4.6 against +1.6 ps, top hold +13.4
against +11.2 ps), and flat timing of the hierarchy reads hold 5.3 ps lower than the top alone (+5.9 against
+11.2 ps at FF). Their sum, 8.3 ps, is rounded up to 10 ps. The band does not cover the top's port paths,
which flat timing reads up to 48 ps lower than the top alone, so those paths stay as they are.

The following cells stay as they are.

- the clock network: tree and delay buffers, clock gates, clock muxes, the scan clock's buffers and every
  cell in the fan-in of a clock pin. The trees are SLVT and are balanced across the levels, and a slower
  tree moves insertion by a different amount at each corner.
- every cell on a path within the band of its level's floor, in setup or hold, the loads of those paths'
  nets and the drivers of their cells' other inputs, because an input's load changes its driver's delay and
  the timer carries the slowest input transition of a cell to its output.
- at the partition, the registers on the clock leaf nets of those paths.
- at the top, every register, because its clock pin load moves the arrival that the ``egress_ready`` budget
  refers to, and every cell between a port and its first register. Each session refers the port budgets to
  a register of its own choice, and flat timing picks a partition's, so that it reads the egress outputs up
  to 48 ps lower than the top alone.

Swaps go in batches by setup slack above the limit (200, 100, 50, 25, 10 and 0 ps), RVT first and then
LVT for the cells that RVT did not suit. After each batch the changed cells on any path that fell under the
limit go back, the newest first. A batch that still lowers the worst slack of either kind, or the slack of
any endpoint that stood within the band, goes back and is tried again in halves, down to eight cells, which
then stay.

At the release 1.1 layouts the cells that may change, below RVT and outside the band, are listed in the
following table with their leakage.

=============== ============ ================== ================== ==========================
Level           Cells        Leakage at SS      Share of level     Estimated recovery
=============== ============ ================== ================== ==========================
partition       3,937        0.091 mW           28%                about 0.045 mW
top             5,120        0.292 mW           38% of own cells   about 0.15 mW
=============== ============ ================== ================== ==========================

On these layouts an SLVT cell leaks about 35 times and an LVT cell about 6 times as much as an RVT cell on
average. A swap slows every path through the cell, and many of these cells share a path, so about half of
their leakage is taken as recoverable. Downsizing is estimated from the cells above the smallest drive and
outside the band: 15,040 in a partition with 0.081 mW and 13,673 at the top with 0.254 mW at SS, of which
about half could be saved. A smaller cell moves its pins, so that its nets are routed again, and at the top
no net may be. Release 1.2 makes threshold swaps only. The ECO's targets, set in its sign-off configurations from these estimates,
are a leakage at SS, 100 C of at most 0.28 mW per partition and 1.14 mW for the top's own cells and SRAM
models, a workload power at TT no higher than release 1.1's, no cell moved and no net rerouted.

Recovery by a new implementation
--------------------------------

What only a new implementation can recover is listed in the following table, with estimates from the release
1.1 breakdown at TT for dynamic power and at SS, 100 C for leakage.

=========================================== ==================================== ============================
Change                                      Estimate                             Cost
=========================================== ==================================== ============================
Clock gate on each elastic buffer word      about 9 mW per partition, 36 mW in   one clock gate per word, 256
                                            all at TT                            per partition
Clock gates on the engines' registers       up to 3.4 mW per partition at TT     gating by slice phase
LVT clock trees                             about 0.085 mW per partition and     ``rx_clk`` insertion over
                                            0.10 mW at the top, at SS            380 ps; new trees
Smaller elastic buffers or latch arrays     part of 11.3 mW per partition of     buffer sizing and timing
                                            the buffers' registers at TT         of the reads
=========================================== ==================================== ============================

Release 2.0
===========

Release 2.0 is a new implementation of both levels with the function of release 1.2. Each elastic-buffer word
has its own clock gate on its lane's ``rx_clk``, open only in the cycle that writes the word, and the word
flip-flops lose their write-enable multiplexers. ``ENGINE_COUNT`` stays 2, because the testbench's cycle model
assumes two engines. Release 2.0 builds from its own RTL, level settings and build folder, so that releases
1.0 to 1.2 rebuild unchanged. Levels, clocks, modes, ports and constraints keep their names and values, and
the limits equal those of release 1.x apart from the outline, which is fixed at 2.0's RTL freeze.

Missing clock gates
-------------------

Synthesis turns a register's enable into a clock gate unless the enable is late, is untimed, or lies on a path
under a timing exception, in which case the register keeps its multiplexer. Every word of an elastic buffer
starts such a path: the storage read into the ``core_clk`` head register is bounded by a maximum delay from
the words' clock pins, with its hold check removed, because the words are written on ``rx_clk`` and read
only below the synchronized write pointer. The release 1.2 partition therefore has 438 gates for 2,536
``core_clk`` bits and none on ``rx_clk``, and each of its 8,704 word flip-flops keeps a multiplexer. A trial
synthesis without the two storage constraints gated the words (1,974 gates for 11,240 bits, 48,078 cells),
but timed the storage read as a ``core_clk`` path from ``rx_clk`` registers and missed it by 227 ps. The bound
on the read is the correct constraint, so the gates are not inferred.

The gates are written in the RTL instead. A ``clock_gate`` wrapper holds the kit's latch-based gate with a
test enable (``ICGx2``), as ``clock_mux`` holds the kit's mux cells, and each elastic buffer instantiates 64
of them, one per word. The enable is the write address decode of ``write_valid`` and not full, where full
compares the write pointer with the synchronized read pointer. The test enable is ``scan_en``, so that every
gate is open in the shift mode and the lane chains shift through the words. Synthesis keeps instantiated
gates as written, and the layout finds them by their cell. Inferred gates would also leave the grouping to
synthesis, whereas one gate per word, beside that word's flip-flops, gives every gate the same load and a
place next to its sinks.

Sizes and outlines
------------------

The sizes of release 2.0 are compared with those of release 1.2 in the following table, from synthesis of
each release's RTL with the same settings.

=============================== ================ ================ ==========================================
Item                            Release 1.2      Release 2.0      Note
=============================== ================ ================ ==========================================
partition cells                 62,959           45,337           8,704 word multiplexers and their
                                                                  buffering go
partition registers             14,519           14,519
partition clock gates           438              694              256 word gates beside 438 inferred
partition area                  9,060.4 um2      7,659.9 um2      before the scan flip-flop swap
top cells of its own            29,983           29,983
total                           281,819          211,331          four partitions and the top
=============================== ================ ================ ==========================================

The requirements estimate about 285,000 cells with three engines per port. With three engines a 2.0
partition synthesizes to 57,439 cells, for a total of 259,739. The top's count leaves out its eight
macro instances (four partitions and four banks).

The outlines follow the rule of section Floorplan, at 66% in the partition (1.4:1) and 62% at the top, in the
release 1.0 arrangement. The release 2.0 RTL is frozen, and the outlines with it: 136.944 x 99.360 um for the
partition and 177.984 x 419.040 um for the top. A later RTL change of release 2.0 names in its commit the
report, review item or failing test that calls for it. The derivation is given in the following table.

=============================== ======================== ======================================================
Item                            Value                    Derivation
=============================== ======================== ======================================================
partition cell area             8,718.3 um2              7,659.9 synthesized + 1,058.4 scan growth
partition core at 66%           13,209.5 um2             8,718.3 / 0.66
core at 1.4:1                   136.0 x 97.1 um          sqrt(13,209.5 x 1.4), 13,209.5 / 136.0
partition outline               136.944 x 99.360 um      core plus margins, to the next 0.432 um step in x and
                                                         4.32 um step in y (23 steps)
partition as fixed              65.2%                    8,718.3 / (136.080 x 98.280)
column height                   410.40 um                4 x 99.36 + 3 x 4.32
top die height                  419.040 um               column plus a 4.32 um strip at each end
top content                     12,118.9 um2             5,606.0 cells + 895.1 scan growth + 5,617.9 SRAM
top core width                  177.0 um                 (12,118.9 / 0.62 + 4 x 136.944 x 99.36) / 417.96
top outline                     177.984 x 419.040 um     core width plus margins, to the next 0.432 um step
top as fixed                    61.8%                    starting utilization; die area 74,582 um2
east strip                      38.016 um                177.984 - 3.024 - 136.944
=============================== ======================== ======================================================

The east strip is 3.5 um wider than in release 1.x, because the partitions lose more area than the top. Each
bank still stands 1.296 um east of its partition, and the column east of each bank widens to 20 um.

Clock plan
----------

The trees of release 2.0 are listed in the following table with their structure and the estimated insertion
at SS and FF. The estimates scale release 1.2's measured trees by the levels that each tree gains or loses:
an SLVT buffer level costs about 25 ps at SS and 15 ps at FF, and a word gate with its 34 flip-flops about
45 ps at SS and 25 ps at FF.

=================== ======================================================= ============ ============ =========
Tree                Structure                                               Insertion    Insertion    Skew
                                                                            SS (est.)    FF (est.)    target
=================== ======================================================= ============ ============ =========
partition           pin, ``clock_mux``, two or three SLVT buffer levels to  about 250    about 150    60 ps
``rx_clk_N``        the 64 word gates of the lane and its 83 ungated        ps in the    ps in the
                    registers; each gate beside its word drives the word's  partition,   partition,
                    34 flip-flops directly                                  350 flat     210 flat
partition           as in release 1.2: SLVT tree with 438 inferred gates    about 270    about 170    60 ps
``core_clk``                                                                ps           ps
top ``core_clk``    balanced to the partitions' mean register arrival,      under 600    under 380    120 ps
                    which the partition views carry at the ``core_clk`` pin ps flat      ps flat      flat
top ``scan_clk``    legs into the two muxes and the partitions' pins,       as 1.2       as 1.2
                    balanced by the shift-mode insertion of the views
=================== ======================================================= ============ ============ =========

A lane has 2,259 clock sinks, of which 2,176 (96%) sit behind the word gates. The ungated registers are the
lane receiver, the write pointer, the read-pointer synchronizer and the overflow toggle. The lane input
registers are port registers, so their arrival must lie within 30 ps of the mean, which the gated words
set. The tree builder balances the ungated registers against the gates' outputs; a gate's own delay is
about one buffer level, so the ungated registers take one buffer level more than the gates.

Each word gate latches its enable while ``rx_clk`` is low and its clock pin comes one gate delay before
the word's flip-flops. The enable starts at the lane's input registers and the write pointer, passes the
receiver's idle decode, the full compare and the 6-bit address decode, about eight gates or 200 ps at SS,
and must meet the gate's setup to a clock about 45 ps earlier than its sources' mean, which leaves about
700 ps. Hold at FF is met by the gate's own latch, which opens on the falling edge. The Gray buses keep
their bounds of 80 ps skew and 600 ps launch to first stage at both corners, since the pointers' registers
stay ungated.

The top's ``core_clk`` and ``scan_clk`` trees are built as in release 1.0, balanced to the new partitions'
views at SS and FF. The ``egress_ready`` input is the top's worst path in releases 1.0 to 1.2 (setup +1.6 ps
at SS, hold +11.2 ps at FF). Its budget counts from the mean register arrival, about 530 ps late at SS, while
the ready flop is captured on its own branch about 460 ps early, so 70 ps of the 238 ps inside the block
go to on-chip variation of the two branches. Hold at FF needs about 45 ps of delay between the pin and the
flop, five SLVT buffers, which cost about 90 ps at SS. The plan keeps the ready flop and its reset gate at
the pin on the east-edge branch of the egress quarters, within 10 ps of the mean arrival at both corners,
and places the other cells of the egress again around the egress flops once these stand at their pins,
so that no select gate stays beside its bank. The hold buffers stay SLVT.

Scan
====

Each partition has 8 scan chains: one for each lane's ``rx_clk`` domain and four for ``core_clk``. The top
has 8 chains on ``core_clk`` and ``cfg_clk``, for 40 in all (``scan_in[8p+7:8p]`` to port p, bits 39 to 32 to
the top). A lockup latch is placed wherever a chain changes clock tree. No chain ends on a synchronizer's
first stage, because the scan-out route would load that stage and shorten its resolution time. Clock gates
take ``scan_en`` on their test enable. In the shift mode every flip-flop captures SI, so the shift
constraints put no hold requirement on D pins, which the functional mode times. The lane chains are the longest, about 2,200 flops each, because each
holds its lane's 64 x 33 buffer, and shift in about 22 us at 100 MHz.
