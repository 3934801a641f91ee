LDL preprocessor interface
==========================

The block has two streaming ports on core_clk, channel estimates in and
factor sets out, and an AHB-Lite register port on fabric_clk. The two clocks
are asynchronous. The arithmetic behind the data, and the layout of the Gram
and factor sets, are given in the LDL preprocessor specification (sections
Formats and Factor sets).

Four releases are described. Release 1.0 is what the committed RTL builds,
and release 1.1 is the same block with the patches in eco/ applied, built as a
functional ECO on the 1.0 layout. Release 1.1 adds one event, the Gram
saturation flag in INT_STATUS[4], and changes the ID. Release 1.2 adds spare
cells to the 1.1 layout and has the function of 1.1. Release 1.3 adds the
patches in eco3/ on top of those of 1.1, built in metal only on the 1.2
spares: one more event, queue_empty in INT_STATUS[5], and a new ID. The ports,
their timing and everything else below are the same in all releases, and the
text names a release only where they differ.

Release 2.0 is a faster grade of release 1.3, with the patches in grade1080/
applied on top of those of 1.3. core_clk runs at 1,080 MHz (925.926 ps)
instead of 960 MHz, and the function and the registers are those of release
1.3, with two differences. The ID reads 0x4C444C04, and STATUS[3] keeps its
rule at the hand-over of a packet's last Gram bank, where releases 1.0 to 1.3
can read 0 for one fabric_clk cycle (LDL preprocessor integration notes,
section Errata of releases 1.0 to 1.3). Every cycle that this document fixes is that of
release 1.3, counted in cycles of the same clock, and the port budgets are the
same in picoseconds. The grade's changes move no cycle inside the block
either. fabric_clk stays at 400 MHz, so a fabric_clk cycle is 2.7 core_clk
cycles instead of 2.4, and the rules above that count fabric_clk cycles are
unchanged. The crossings therefore take a few more core_clk cycles: in the
testbench's workload run an eighth of four-stream tones takes 17,065 core_clk
cycles from the first beat to the last set (15.8 us), against 17,041 at
960 MHz, and the unchanged 1.3 RTL gives the same 17,065 at the grade's
clock.

Release 2.1 is release 2.0 with the patches in grade1080_ahb/ applied on top
of those of 2.0, at the same clocks. Its register port takes a transfer whose
address phase ends in the first two fabric_clk cycles after fabric_rst_n
rises, which releases 1.0 to 2.0 drop, ahb_hreadyout comes from a flop, and
the ID reads 0x4C444C05 (section Resets). Everything else is that of release
2.0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - 960 MHz core clock
   * - core_rst_n
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - fabric_clk
     - in
     - 1
     -
     - 400 MHz register clock, asynchronous to core_clk
   * - fabric_rst_n
     - in
     - 1
     -
     - fabric reset, active low, asserted asynchronously
   * - est_valid
     - in
     - 1
     - core
     - a beat is offered
   * - est_ready
     - out
     - 1
     - core
     - the beat is taken at this edge if est_valid is high
   * - est_data
     - in
     - 96
     - core
     - one antenna row, stream s in bits [24s+23:24s], I in [24s+11:24s] and Q
       in [24s+23:24s+12], 12-bit signed
   * - est_tone
     - in
     - 9
     - core
     - tone of the beat, 0 to 511
   * - est_antenna
     - in
     - 2
     - core
     - antenna of the beat, 0 to 3
   * - est_streams
     - in
     - 3
     - core
     - stream count of the packet, 1 to 4
   * - fac_valid
     - out
     - 1
     - core
     - a factor set is offered
   * - fac_ready
     - in
     - 1
     - core
     - the detector takes the set at this edge if fac_valid is high
   * - fac_data
     - out
     - 256
     - core
     - one factor set
   * - fac_tone
     - out
     - 9
     - core
     - tone of the set
   * - fac_perm
     - out
     - 2
     - core
     - the stream that is last in the set's order
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1
     - fabric
     - AHB-Lite subordinate select, direction and bus ready
   * - ahb_haddr
     - in
     - 12
     - fabric
     - byte address
   * - ahb_htrans
     - in
     - 2
     - fabric
     - transfer type, bit 1 marks NONSEQ or SEQ
   * - ahb_hsize
     - in
     - 3
     - fabric
     - transfer size, 2 for a word
   * - ahb_hwdata
     - in
     - 32
     - fabric
     - write data
   * - ahb_hrdata
     - out
     - 32
     - fabric
     - read data
   * - ahb_hreadyout
     - out
     - 1
     - fabric
     - transfer done
   * - ahb_hresp
     - out
     - 1
     - fabric
     - always 0 (OKAY)
   * - ahb_irq
     - out
     - 1
     - fabric
     - level interrupt
   * - scan_en, test_mode
     - in
     - 1
     -
     - held at 0 in functional mode, at 1 in scan shift
   * - scan_in
     - in
     - 16
     -
     - scan chain inputs, 0 to 14 on core_clk, 15 on fabric_clk
   * - scan_out
     - out
     - 16
     -
     - scan chain outputs, tied low in the RTL and driven once the chains are
       stitched

Every output comes from a flop, apart from these:

* est_ready and fac_valid, each a flop ANDed with a synchronized copy of the
  core reset that drives only these two gates,
* ahb_hreadyout in releases 1.0 to 2.0, described under Resets (in release
  2.1 it comes from a flop),
* ahb_hresp, tied low,
* scan_out, tied low until the chains are stitched.

Channel estimates
-----------------

A beat is transferred at a rising edge of core_clk where est_valid and
est_ready are both high. Once est_valid is high, the source must hold it and
the beat's data and sideband until the transfer. est_ready can fall in any
cycle. The accumulator takes one beat every two cycles, so a source that
offers a beat every cycle sees est_ready low about half the time, and the
two-entry skid can take two beats at consecutive edges. est_ready does not
depend on est_valid in the same cycle.

A packet is the 512 tones of an eighth, four beats per tone, 2048 beats in all.
Beats come tone by tone in increasing order, antennas 0 to 3 within a tone,
starting with tone 0, antenna 0. The first beat of a packet sets the stream
count n from est_streams, where a value of 0 or above 4 counts as 4. Streams
at or above n are ignored in est_data.

The first beat of a packet waits in the input skid until the core has pulled a
configuration entry and CONTROL.enable is 1. The two-entry skid takes the
first beat and the one after it, and est_ready then stays low until the wait
ends, so no more than those two beats are transferred while the packet waits.
While it waits, STATUS.waiting_config is 1, and at all other times it is 0. A
first beat that has its entry and the enable but finds the Gram buffer full,
because the detector holds the output back, waits for room with
STATUS.waiting_config at 0. If the enable is cleared while it waits for room,
it waits for the enable again, with STATUS.waiting_config at 1. The enable is
only looked at for the first beat, so clearing it lets the current packet
finish and holds the next one.

Rule breaks
~~~~~~~~~~~

The block counts the expected position (tone, antenna) of each beat itself. A
beat whose est_tone or est_antenna differs from the expected position, or whose
est_streams differs from n, is still taken and used at the expected position,
and it raises the sequence_error event. This also holds for a first beat whose
est_streams is 0 or above 4. A packet always ends after its 2048th beat, and
the next beat starts a new packet.

Factor sets
-----------

A set is transferred at a rising edge of core_clk where fac_valid and
fac_ready are both high. Once fac_valid is high, it stays high and fac_data,
fac_tone and fac_perm stay unchanged until the transfer. fac_valid never
depends on fac_ready in the same cycle.

Each tone gives n sets, which are sent in tone order and, within a tone, in
the order P0, P1, P2, P3 of the sets that exist for n. A tone is sent only
after all of its sets are written. The stream order of each set, and so
fac_perm, follow the table in the LDL preprocessor specification (section
Swaps). For example, a two-stream tone sends P0 (fac_perm 1) and then P3
(fac_perm 0).

When fac_ready stays low, the factor buffer fills, the engine stops taking
tones, the Gram buffer fills and est_ready falls. No set is lost or reordered.

Events
~~~~~~

pivot_nonpositive is raised when any pivot of a tone is at or below zero when
its reciprocal is taken. sequence_error is raised by a rule break when the
beat enters the accumulator, which can be long after its transfer while the
Gram buffer is full. The core collects both, together with a count of the
tones whose sets have all been sent, and passes them to the fabric domain one
batch at a time (LDL preprocessor specification, section Crossings). In the
fabric_clk cycle in which a batch is taken, INT_STATUS[2] and INT_STATUS[3]
are set for the flags in it and its count is added to TONES.

Release 1.1 adds gram_saturated. A tone raises it when any of the sixteen
words of its Gram set is at a bound (0x7FFF or 0x8000), whether the word was
clamped or rounded exactly onto the bound. The words are those that the
accumulator writes to the Gram buffer, absent streams included (LDL
preprocessor specification, section Gram saturation event). The flag is a
one-cycle pulse on core_clk, one cycle after the tone's Gram write, once for
each tone that has a word at a bound. It then takes the path of
pivot_nonpositive. The core holds it in a sticky flag until a batch starts,
the batch carries it, and INT_STATUS[4] is set in the fabric_clk cycle in
which that batch is taken. A reset loses or drops it, and a batch carries it
together with other events, exactly as for the two older flags. At shift 7 no
input reaches a bound, so the event is never raised there.

A batch sets INT_STATUS and TONES at most 4 fabric_clk cycles after the
core_clk edge that raises its first event, since the request takes two
core_clk cycles and then a two-flop synchronizer and one fabric_clk cycle. A
batch that has to wait for the four-phase handshake of the one before it
takes at most 12. Events close together arrive in one batch. A testbench
should compare the event bits per packet and read TONES once the output has
been idle for 12 fabric_clk cycles. These figures, and those of the
configuration pull and of the fabric reset, hold when every synchronizer
takes its input at the first edge after it changes, and one that does not
adds at most one fabric_clk cycle.

Registers
---------

The registers sit on fabric_clk behind a zero-wait-state AHB-Lite
subordinate. ahb_hresp is always OKAY. Only word accesses (ahb_hsize = 2,
ahb_haddr[1:0] = 0) write. Any other access writes nothing and reads the
addressed word. Addresses from 0x020 up read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C444C01 (1.0), 0x4C444C02 (1.1, 1.2), 0x4C444C03 (1.3), 0x4C444C04 (2.0), 0x4C444C05 (2.1)
     - block identifier, which tells the releases apart
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] enable
   * - 0x008
     - QUEUE
     - WO, reads 0
     -
     - a write pushes {shift[26:24], noise[23:0]}, bits 31:27 are ignored
   * - 0x00C
     - STATUS
     - RO
     -
     - [1:0] queue level, [2] waiting_config, [3] core busy, [4] core in reset
   * - 0x010
     - INT_STATUS
     - RW1C
     - 0
     - [0] configuration pulled, [1] push lost, [2] pivot_nonpositive,
       [3] sequence_error, [4] gram_saturated (from 1.1), [5] queue_empty
       (1.3)
   * - 0x014
     - INT_ENABLE
     - RW
     - 0
     - [3:0] in 1.0, [4:0] in 1.1 and 1.2, [5:0] in 1.3, one enable per
       INT_STATUS bit
   * - 0x018
     - PACKETS
     - RO
     - 0
     - configuration pulls, 32 bits, wraps
   * - 0x01C
     - TONES
     - RO
     - 0
     - tones whose sets have all been sent, 32 bits, wraps

Bits that the table does not name read 0 and ignore writes.

In release 1.0, bit 4 of INT_STATUS and of INT_ENABLE reads 0 and ignores
writes. From release 1.1 on it is a register bit like bits 0 to 3. In
releases 1.0 to 1.2, bit 5 of both registers reads 0 and ignores writes, and
in release 1.3 it is a register bit like the others (RW1C in INT_STATUS, RW
in INT_ENABLE, both reset to 0).

STATUS[3] (core busy) is 1 from the cycle in which a packet's first beat
enters the accumulator until the Gram set of the packet's last tone is
written, and while any tone waits in the Gram buffer, is in the engine (S
frames of II core_clk cycles from its admission (LDL preprocessor
specification, section Schedule), 160 cycles at LANES = 4, whatever its stream
count) or has sets in the factor buffer that are not yet sent. It therefore
stays 1 while the input pauses in mid-packet or the detector holds the output
back, and it is 0 after a core reset until the next packet starts. Like
waiting_config, it reaches STATUS through a two-flop synchronizer. Releases
1.0 to 1.3 break this rule for one core cycle after the Gram write of a
packet's last tone when the engine and the factor buffer are empty then, and
release 2.0 keeps it.

ahb_irq is high while any bit of INT_STATUS & INT_ENABLE is set, bit 4
included from release 1.1 and bit 5 in release 1.3, and it changes at the
same edge as those bits. A
write takes effect at the end of its data phase. A read returns the value that
the register takes at the end of the read's address phase, so a read right
after a write to the same register returns the written value.

ahb_hrdata changes only at the end of a read's address phase, or in release
2.1 at the edge where a held read's hold ends (section Resets), and holds the
last word read through writes, idle cycles and transfers to other
subordinates. It is 0 after every fabric_clk edge at which the fabric domain
is in reset, and stays 0 until the first read after the release.

Configuration queue
~~~~~~~~~~~~~~~~~~~

Firmware writes one entry per packet to QUEUE, with the noise term N and the
shift together, before or while the packet's first beat waits. The queue holds
two entries. At each packet's first beat, once CONTROL.enable is 1, the core
pulls the head entry through a four-phase request and acknowledge handshake,
in which the fabric side holds the entry stable. Each pull sets INT_STATUS[0]
and counts PACKETS up by one, at most 4 fabric_clk cycles after the latest of
three events: the first beat reaching the head of the input skid, the push of
the entry and the write that sets the enable. The core raises its request at
most four core_clk cycles after the beat or the enable, and the fabric takes
it one cycle after its two-flop synchronizer. The core keeps its copy for the
whole packet. An entry pushed for the next packet stays in the queue, and in
STATUS[1:0], until that packet's first beat arrives, even when the packet
before has long ended.

Release 1.3 sets INT_STATUS[5] (queue_empty) in the fabric_clk cycle at whose
end the queue level goes from non-zero to zero, that is, when STATUS[1:0] is
not 0 in that cycle and reads 0 after its edge. Two things do this: a pull
that takes the last entry, and the flush of a non-empty queue when the fabric
domain sees a core reset, which tells firmware to push its entries again once
the reset is over. A push in the cycle of the last pull keeps the level at 1,
and a pull at level 2 leaves 1, so neither sets the bit. A core reset with the
queue already empty sets nothing, and a fabric reset holds the bit at 0, so it
reads 0 after the release even though that reset empties the queue too. For
example, with one entry queued and enable set, the first beat of a packet
pulls it: INT_STATUS[0] and INT_STATUS[5] are set at the same edge, and
STATUS[1:0] reads 0.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - hardware event and a write of 1 to the same INT_STATUS bit
     - the bit stays set
   * - push and pull with the queue full
     - the pull frees the head first and the push is taken
   * - push with the queue full and no pull
     - the push is lost and INT_STATUS[1] is set
   * - push while the core is in reset, as seen on fabric_clk
     - the push is lost and INT_STATUS[1] is set
   * - read of a register in the cycle after a write to it
     - the read returns the written value
   * - read of INT_STATUS, PACKETS or TONES in the cycle of an event
     - the read includes the event
   * - a batch that sets INT_STATUS[4] and a write of 1 to INT_STATUS[4]
       (1.1)
     - bit 4 stays set, and so does ahb_irq if INT_ENABLE[4] is set
   * - read of INT_STATUS in the cycle in which a batch sets INT_STATUS[4]
       (1.1)
     - the read returns bit 4 set
   * - write of 1 to INT_STATUS[4] in the cycle in which a batch sets
       INT_STATUS[2] or INT_STATUS[3] (1.1)
     - bit 4 is cleared and the other bit is set
   * - gram_saturated together with pivot_nonpositive or sequence_error in one
       batch (1.1)
     - all of their bits are set at the same fabric_clk edge
   * - pull of the last entry and a write of 1 to INT_STATUS[5] (1.3)
     - bit 5 stays set, and so does ahb_irq if INT_ENABLE[5] is set
   * - read of INT_STATUS in the cycle of the pull of the last entry (1.3)
     - the read returns bit 5 set, together with bit 0
   * - pull of the last entry and a push in the same cycle (1.3)
     - the level stays at 1, bit 0 is set and bit 5 is not
   * - pull at level 2, with or without a push (1.3)
     - bit 0 is set and bit 5 is not
   * - write of 1 to INT_STATUS[5] while INT_ENABLE[5] is set and no event
       (1.3)
     - bit 5 and ahb_irq fall at the end of the write's data phase, unless
       another enabled bit is set
   * - write to INT_ENABLE[5] in the cycle in which bit 5 is set (1.3)
     - ahb_irq follows the new enable at that same edge
   * - pivot_nonpositive, sequence_error or gram_saturated (1.1) in the
       core_clk cycle in which a batch starts
     - the flag is kept and sent with the next batch
   * - accumulator and engine on one Gram bank
     - never, only the bank's owner drives it
   * - factor writer and output reader on one factor-buffer row
     - never, the reader skips rows that are reserved and not yet written

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The ports are gated so that no transfer
completes while the logic behind them is in reset, with the one exception
given at the end of this section. est_ready and fac_valid fall as soon as
core_rst_n falls, so no beat or set completes on the edge where the reset
arrives.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core_rst_n
     - Empties the accumulator, both buffers, the engine and the output, and
       drops the core's copy of the configuration and any pull in progress.
       Sets in flight are lost, and so are status events not yet sent. Seen in
       the fabric domain, it also empties the configuration queue and aborts
       both handshakes, which restart once request and acknowledge are both
       low. Other registers keep their values. After the release the next beat
       taken is the first beat of a new packet.
   * - fabric_rst_n
     - Returns the registers and the queue to their reset values. A
       transfer whose address phase ends while fabric_rst_n is low has no
       effect, and a read returns 0, even when its data phase ends after the
       release. The core finishes the packet it holds with the entry it
       pulled, and a pull in progress is aborted and retried after the
       release. CONTROL.enable is 0 after the reset, so the next packet waits
       until firmware sets it and pushes an entry. Status events that arrive
       during the reset and up to 4 fabric_clk cycles after its release are
       dropped, so TONES counts from 0 the tones sent after that point. The
       fabric's side of the status crossing is ready again at the third
       fabric_clk edge after the release, and the core sees that two core_clk
       edges later. This holds for a reset of at least three fabric_clk
       cycles.

The fabric domain sees a core reset through a synchronizer of its own
followed by one more two-flop stage, and shows it as STATUS[4]. A read of
STATUS whose address phase ends at the third fabric_clk edge after core_rst_n
falls, or at any later edge up to the fourth after core_rst_n rises, returns
STATUS[4] = 1. These counts hold when the change of core_rst_n meets the setup
time of the first synchronizer stage, and otherwise the window starts or ends
one edge later. A push whose data phase ends in the same window is lost and
sets INT_STATUS[1]. A push that ends at the first or second edge after the
fall is taken, if the queue has room, and then emptied with the queue without
a flag. After a core reset, firmware must wait until it reads STATUS[4] = 0
and then push the entries again.

With test_mode at 1 every reset synchronizer is bypassed by its raw reset
(LDL preprocessor specification, section Clocks and resets). The logic behind
the ports then leaves reset with the pin, so est_ready rises at the first
core_clk edge after core_rst_n rises, and a read of STATUS returns
STATUS[4] = 1 up to the second fabric_clk edge after the rise instead of the
fourth. The window still starts at the third edge after the fall.

In release 1.3 the flush of the queue by a core reset sets INT_STATUS[5]
when the queue held an entry. The pull handshake decides what a core reset
during the pull of the last entry does. The fabric side takes a pull only in
a cycle in which it does not yet see the core reset, and the flush empties
the queue in the first cycle in which it does. So bit 5 is set exactly once
in every case, either with bit 0 by the pull or alone by the flush, and bit
0 is set only when the pull was taken before the fabric saw the reset.

.. list-table::
   :header-rows: 1

   * - Reset, release 1.3
     - INT_STATUS[5]
   * - core reset with one or two entries queued
     - set at the edge at which a read first returns STATUS[4] = 1, and a
       read of INT_STATUS ending at that edge includes it; bit 0 is not set
       and PACKETS is unchanged
   * - core reset with the queue empty
     - unchanged
   * - core reset while the core pulls the last entry
     - set once, with bit 0 if the pull was taken before the fabric saw the
       reset, alone otherwise
   * - core reset while bit 5 is already set
     - stays set until firmware clears it
   * - fabric reset, with or without entries queued
     - 0 during the reset and after it, and INT_ENABLE[5] is 0
   * - access in the first cycle after the fabric reset ends
     - held by ahb_hreadyout low, then reads 0 in INT_STATUS and INT_ENABLE
   * - read of INT_STATUS in the first cycle in which STATUS[4] reads 0
       again after a flush
     - bit 5 reads 1 until firmware clears it, and a push in that cycle is
       taken without setting bit 5

The registers are in reset at the first and second fabric_clk edges after
fabric_rst_n rises (E1 and E2 below) and run from the third (E3). These
counts hold when the rise meets the setup time of the first synchronizer
stage, and otherwise every edge below is one later.

In release 2.1, ahb_hreadyout comes from a flop that the raw fabric_rst_n
clears. It is high while fabric_rst_n is low and otherwise changes only at
fabric_clk edges. A transfer whose address phase ends at an edge after
fabric_rst_n has risen while the registers are still in reset (E1 or E2) is
held, whether HREADY came from this block or from another subordinate.
ahb_hreadyout is low from that edge up to the first edge at which the
registers run (E3), so the data phase ends one edge later (E4) at the
earliest. The write then lands at the end of its data phase, and a read
returns the value that its register takes at E3. With no such transfer
ahb_hreadyout stays high. Where the rise comes within the recovery time of
that flop before an edge, the edge may count as one in reset, and a transfer
whose address phase ends there completes at the next edge with no effect, as
one during the reset does.

In releases 1.0 to 2.0, ahb_hreadyout is the synchronized reset ORed with
the inverted fabric_rst_n. It is high while fabric_rst_n is low, falls as
fabric_rst_n rises, between two fabric_clk edges, and rises again with the
synchronized release at E2. A manager that sees it low holds its address
phase until E3, and its transfer then takes effect.
A transfer whose address phase still ends at E1 or E2, because HREADY came
from another subordinate or because the fall reached the bus after E1, ends
with OKAY and has no effect, and a read returns 0 (LDL preprocessor
integration notes, section Errata of releases 1.0 to 2.0).

Note that est_ready and fac_valid are gated by a separate synchronizer of
core_rst_n from the one that resets the logic behind them, and the two can
release one edge apart when core_rst_n rises close to a core_clk edge. Both
flops behind the gates are low in reset, so neither port takes or offers a
transfer until the logic behind it is out of reset. est_ready rises on the
first core_clk edge after that release.
