Wodonga-XF interface
====================

Wodonga-XF has one clock, ``clk``, at 1.0625 GHz, and one synchronous active-low
reset, ``rst_n``. This document gives what is seen at the ports of the core
(``xf_core``) and of the station partition (``xf_station``): ports, packet
formats, registers, reset, the outcome wherever two requests meet, and every
error outcome. The function behind the ports, with the sample-level
definitions, is in the Wodonga-XF plan.

This document describes release 1.2, which adds a band number to every result
packet (see Band number). Release 1.1 differs from it only in the band fields,
and the text says so where they appear.

Cycle numbers in this document are cycles at the ports of ``xf_core``. The
cycle in which the first sample of frame F is on ``lane_data`` is called
S(F). Frame phase p of frame F is cycle S(F) + p.

Sample codes
------------

Every 2-bit sample, real or one half of a complex sample, uses the same code.

===== ===== =======
sign  mag   value
===== ===== =======
0     0     +1
0     1     +3
1     0     -1
1     1     -3
===== ===== =======

The code is ``{sign, mag}``, with ``sign`` in the upper bit. A complex sample
is 4 bits: the real code in bits 1:0 and the imaginary code in bits 3:2.

Core ports
----------

===================== ===== ===== ==== ==============================================
Port                  Dir   Width Edge Function
===================== ===== ===== ==== ==============================================
``clk``               in    1     west clock, 941 ps in functional mode
``rst_n``             in    1     west synchronous reset, active low
``lane_data``         in    16    west one real sample per station per cycle,
                                       station s on bits 2s+1:2s
``lane_frame``        in    1     west frame mark, high with the first sample of a
                                       frame
``cmd_tdata``         in    64    east command stream data
``cmd_tvalid``        in    1     east command beat valid
``cmd_tlast``         in    1     east last beat of a command packet
``cmd_tready``        out   1     east core accepts a command beat
``res_tdata``         out   64    east result stream data
``res_tvalid``        out   1     east result beat valid
``res_tlast``         out   1     east last beat of a result packet
``res_tready``        in    1     east receiver accepts a result beat
``scan_en``           in    1     west scan shift enable
``scan_in``           in    36    west scan chain inputs
``scan_out``          out   36    west scan chain outputs
===================== ===== ===== ==== ==============================================

Both streams follow AXI4-Stream: a beat moves in a cycle where valid and
ready are both high. ``res_tvalid`` never waits for ``res_tready``, and the
core never withdraws a result beat once it has raised ``res_tvalid`` unless
it is reset. ``cmd_tready`` is high in every cycle outside reset, so the
command stream never sees back-pressure from a running core.

Scan chains 0 to 31 are the partitions' chains, partition s on chains 4s to
4s+3, and chains 32 to 35 hold the top's own flops. Scan flops invert, so a
chain with an odd number of flops returns the complement of what was shifted
in. With ``scan_en`` low the scan inputs are ignored and ``scan_out`` is of no
functional meaning.

Command packets
---------------

Bit 63 of ``cmd_tdata`` marks a header. It is 1 in the first beat of every
packet and 0 in every other beat. The header gives the type in bits 62:60
and the packet length in beats, header included, in bits 59:56.

Model packet, 5 beats, one station's delay and phase model for a target frame:

===== ======== ==========================================================
Beat  Bits     Field
===== ======== ==========================================================
0     63       1
0     62:60    type, 1
0     59:56    length, 5
0     50:48    station
0     31:0     target frame number
1     31:0     delay in samples, unsigned, 13 integer and 19 fraction bits
2     31:0     delay rate, two's complement, same units, per frame
3     31:0     phase at the first sample of the target frame, in units of
               2^-32 turn
4     31:0     phase rate, two's complement, 2^-32 turn per sample
===== ======== ==========================================================

Configuration packet, 4 beats, the complete correlator configuration for a
target integration:

===== ======== ==========================================================
Beat  Bits     Field
===== ======== ==========================================================
0     63       1
0     62:60    type, 2
0     59:56    length, 4
0     55       run: 1 to start or continue integrating, 0 to stop
0     53:40    integration length in frames, minus one (0 to 16,383 for
               1 to 16,384 frames)
0     19:16    band number, 0 to 15 (from release 1.2, reserved in 1.1)
0     15:0     target integration number
1     59:0     chains 0 to 14, chain 15(b-1)+i in bits 4i+3:4i of beat b
2     59:0     chains 15 to 29
3     39:0     chains 30 to 39
===== ======== ==========================================================

Chain 5s+c is chain c of station s. Each chain's 4 bits are the source
station in bits 2:0 and, in bit 3, concatenation with the previous chain of
the same station. Bit 3 of chain 0 of each station is ignored, since groups
never cross partitions. The source of a concatenated chain is ignored, since
it takes the stream from its neighbour.

All other bits of both packet types are reserved and ignored, apart from bit
63, which must be 0 in every beat after the header.

Release 1.1 ignores bits 19:16 of a configuration packet's header as reserved
and does not require them to be 0. Under release 1.2 an integration reports
bits 19:16 of the configuration packet that it ran with (see Band number), and
every other field of every result packet stays as it was. A command stream
written for release 1.1 that writes these bits as 0 in every configuration
packet therefore reports band 0 throughout. One that fills them with other
values, as the testbench cases of release 1.1 do, reports the values of the
packets that its integrations ran with. Those of stops and of dropped or
replaced packets never appear.

Result packets
--------------

After every integration the core sends one chain packet for each of the 40
chains, in the order station 0 to 7 and chain 0 to 4, and then one status
packet. Each packet is sent whole: from its header to its ``res_tlast`` beat,
``res_tvalid`` is high in every cycle.

Chain packet, 1 + ``LAGS`` beats:

===== ======== ==========================================================
Beat  Bits     Field
===== ======== ==========================================================
0     63       1
0     62:60    type, 1
0     59:57    station
0     56:54    chain within the station
0     53:51    source station of the chain's group
0     50:48    group size n, in chains (1 to 5)
0     47:40    lag of the first data beat, two's complement
0     39:35    number of data beats (LAGS)
0     34:21    integration length in frames, minus one
0     19:16    band number (from release 1.2, 0 in 1.1)
0     15:0     integration number
1+i   31:0     real part of the sum at lag (first lag + i), two's complement
1+i   63:32    imaginary part of that sum, two's complement
===== ======== ==========================================================

A group of n chains that starts at chain c0 covers lags -n·LAGS/2 to
n·LAGS/2-1, and chain c0+j carries lags j·LAGS-n·LAGS/2 onwards.
The header fields are those of the configuration that the integration ran
with, whatever has been committed since. Unused bits are 0.

Status packet, 1 beat:

======== ==========================================================
Bits     Field
======== ==========================================================
63       1
62:60    type, 2
59:56    band number (from release 1.2, 0 in 1.1)
55:48    station-frames whose integer delay was clamped
47:40    chain packets of this integration dropped by overrun
39:32    malformed command packets
31:24    late command packets, and model packets dropped unread at a
         realignment
23:16    frame marks off schedule, missing marks included
15:0     integration number
======== ==========================================================

The four event counts (clamped delays, malformed and late packets, marks)
cover the events from the previous status snapshot to this integration's
snapshot, which is taken at its last boundary S(B). Snapshots are taken only
at an integration's last boundary, so events while the correlator is stopped
go into the next integration's status packet. An event in cycles S(B)-16 to
S(B) may be counted in either packet. A packet is counted as malformed when
the parser first sees the fault, which may be before its ``cmd_tlast``, and
as late in the cycle of its ``cmd_tlast``. Each count saturates at
255. If a readout ends before the status packet of the previous one could be
built, one status packet reports both: it carries the newer integration's
number and band and the sums of their counts.

Band number
-----------

From release 1.2 every result packet carries a band number, so that a
receiver of several cores' merged result streams can tell which core sent it.
The core does not act on the band. It is part of the configuration, like the
integration length, and every chain packet and the status packet of an
integration carry the band of the configuration that the integration ran with.

The band passes through the same copies of the configuration as the length.
Each copy takes it as follows, for a boundary at S(F):

======================= ============================================== ==========================================
Copy                    Takes the band                                 From
======================= ============================================== ==========================================
pending configuration   when the packet is taken, that is when its     bits 19:16 of the packet's header
                        last beat is accepted and it is neither
                        malformed nor late
next configuration      phase 1,088 of frame F-1, the last frame of    the pending packet if it names I+1,
                        the running integration I                      otherwise the current configuration
next configuration      phase 1,088 of every frame while stopped and   the pending packet
                        no start is decided, if a packet is pending
current configuration   every boundary S(F) except a stop              the next configuration
readout copy            every boundary S(F) at which an integration    the current configuration, before the
                        ends, a stop included                          boundary updates it
chain headers           every chain packet of the readout              the readout copy
status packet           the readout's start at S(F), with the          the readout copy
                        integration number
======================= ============================================== ==========================================

A packet's band therefore first appears in the readout of the integration
that the packet names, and the integrations after it keep that band until one
starts with the configuration of another packet. A packet taken while an
integration runs or is read out changes none of that integration's packets.
A configuration packet that is dropped as malformed or late never sets a band,
and neither does one that a later packet replaces in the pending slot before it
is read. The band of a stop (run 0) is never reported. The readout of the last
integration carries that integration's band, and the next start takes the band
of the packet that starts it.

After a reset no result packet is sent before the readout of an integration
that a configuration packet taken after the reset started, so no port shows a
band between a reset and the first commit, and every result packet after a
reset carries the band of a configuration packet taken since that reset. The
band registers therefore have no reset. The release asks for band 0 after a
reset until a configuration commits. In functional mode nothing can tell the
difference, but a scan unload before the first configuration shows whatever
the band registers held before the reset.

Register bus of the partition
-----------------------------

The top writes the partitions' shadow registers over one bus. A write takes
one cycle with ``reg_wen`` high and is taken by the partition whose
``station_id`` equals ``reg_addr[7:5]``. ``reg_addr[4:0]`` selects the register.
There is no read-back.

===== =============== ========================= =============================================
Index Name            Commit (partition phase)  Fields
===== =============== ========================= =============================================
0     ``CHAIN_CFG``   7, in swap frames only    bits 4c+3:4c chain c (concatenation, source),
                                                bit 20 run
1     ``DELAY``       integer 3,904 of the      bits 12:0 integer delay, bits 15:13 fraction
                      frame before, fraction 3  index
2     ``PHASE``       4                         phase at the first sample of the frame
3     ``RATE``        4                         phase rate per sample
===== =============== ========================= =============================================

A write to any other index is ignored. Register-bus phases are counted at the
partition's input registers: a write made in top phase p is in the partition's
``reg_wen`` register in the cycle in which its ``smp_data`` register holds the
sample of phase p. The engine writes station s's ``DELAY`` at phase 68+8s,
``RATE`` at 70+8s and ``PHASE`` at 72+8s, and the configuration writes station
s's ``CHAIN_CFG`` at phase 1,089+s. Each register has a shadow, which the
bus writes, and an active copy. The table gives the partition phase in which
the shadow is read for the commit, and the new value is in effect from the
next phase (``CHAIN_CFG`` from phase 8, when the integration's first sample is
in the ``bc_in`` register). ``CHAIN_CFG`` is committed only in frames that
begin with ``frm_swap``, the others in every frame. The integer delay for
a frame is taken from the shadow in phase 3,904 of the frame before, when the
delay line fetches the words for the new read position, and takes over with
the frame's first sample. A write in phase p is in the shadow from phase p+1,
so a write to the integer delay in phase 3,904 or later misses the next frame,
a write to the fraction in phase 3 or later waits for the frame after, and a
``CHAIN_CFG`` write in phase 7 or later of a swap frame waits for the next swap.
Reset values of the shadows: ``CHAIN_CFG`` 0 (stopped, every chain single on
source 0), ``DELAY`` integer 320 and fraction 0, ``PHASE`` 0, ``RATE`` 0. The
active ``CHAIN_CFG`` and integer delay reset to the same values. The active
fraction, phase and rate have no reset and are first loaded at the first
frame start after reset.

Partition ports
---------------

Every port lies on the partition's spine-facing edge and is registered inside
the partition, and every top signal to or from a partition is registered in
the spine.

================ ===== ===== =====================================================
Port             Dir   Width Function
================ ===== ===== =====================================================
``clk``          in    1     clock
``rst_n``        in    1     reset from the top's reset pipeline
``station_id``   in    3     station number, tied in the top
``smp_data``     in    2     the station's sample stream
``frm_strobe``   in    1     high with the first sample of every frame
``frm_swap``     in    1     high with ``frm_strobe`` at an integration boundary
``bc_out``       out   4     corrected complex sample of this station
``bc_in``        in    32    corrected samples of all stations, station s on
                             bits 4s+3:4s, this station's own included
``reg_wen``      in    1     register write
``reg_addr``     in    8     station in 7:5, register index in 4:0
``reg_wdata``    in    32    write data
``rd_en``        in    1     start of a readout fetch
``rd_addr``      in    8     word address of the fetch's first word
``rd_data``      out   64    fetched word, 0 while ``rd_valid`` is low
``rd_valid``     out   1     ``rd_data`` holds a fetched word
``scan_en``      in    1     scan shift enable
``scan_in``      in    4     scan chain inputs
``scan_out``     out   4     scan chain outputs
================ ===== ===== =====================================================

The partition's sample stream, strobe and swap arrive with equal latency from
the lane ports (4 cycles from ``lane_data`` to the partition's ``smp_data``
register), so ``frm_strobe`` is high at the partition's input register in the
cycle that holds the first sample of a frame. ``frm_strobe`` is also high at
frames started by an aligning or realigning mark, and ``frm_swap`` never is.
``rd_data`` and ``rd_valid`` are 0 from the first cycle after the partition's
reset, whatever state it powered up in. ``bc_out`` holds a corrected sample
6 cycles after the partition's ``smp_data`` register holds the input sample
of the same index, in every partition, and the stream that it carries is
delayed by D + 1 + f/8 samples (the plan's Delay and interpolation section).
After reset ``bc_out`` is undefined until the rotator has loaded the phase and
rate at a frame start and the delay line has written the samples that it
reads. No integration includes that time, since the start rule requires at
least 8,320 cycles from reset to the first integration. The hub returns every partition's ``bc_out`` to all eight
``bc_in`` ports one register later, so all eight streams reach the chains of
every partition on the same cycle.

A readout fetch starts with a one-cycle ``rd_en`` and returns ``LAGS`` words,
from ``rd_addr`` upwards, out of the bank that the last ``frm_swap`` closed,
which holds the integration that ended there. The banks change at every
``frm_swap``, also at one that starts an integration after a stop, so a fetch
after such a swap returns the older contents of a bank that no integration has
filled since. The top never fetches then, since it drops what is left of a
readout at its cut-off (When requests meet, "Readout and the next bank swap").
Each word comes with one cycle of ``rd_valid``, in address order, with idle
cycles between words wherever the drain holds the SRAM port. The top issues a
new fetch only after the last word of the previous one. A fetch that arrives
before the bank's final drain write is held until that write, so no word
without its last dump is ever returned. A fetch whose ``rd_en`` is in the
partition's port register in the cycle before ``frm_swap`` is in its own port
register, or later, reads the integration that ends at that swap. An earlier
fetch reads the bank that the swap before it closed. ``rd_addr[6:0]`` selects the word
within the bank and bit 7 is ignored. A fetch that runs past word 127
continues at word 0. Words 80 to 127 are never written and read back
undefined. The first word comes 6 cycles after
``rd_en`` at the port, then one word a cycle unless a drain holds the SRAM. Words are 32-bit real in 31:0 and
32-bit imaginary in 63:32, and chain c's lag tap k (k = 0 to LAGS-1) lies at
word c·LAGS+k.

Reset
-----

``rst_n`` is sampled by a register in the top and passes a pipeline of equal
depth to every partition, so the whole core leaves reset in one cycle. Every
port reacts to reset one cycle late, because ``rst_n`` is registered before it
acts. Let R be the first cycle with ``rst_n`` high. From the second cycle of
``rst_n`` low up to and including cycle R+3:

- ``cmd_tready`` is low, so no command beat is accepted;
- ``res_tvalid`` is low;
- lane samples and frame marks are ignored;
- the partitions accept no register write and no fetch.

``rst_n`` must be held low for at least 8 cycles, so that strobes and swaps in
flight in the spine and port registers are flushed. Until ``rst_n`` has been
low for one cycle, the core's outputs are undefined. A command beat accepted
in the first cycle of ``rst_n`` low is lost with its packet. A result beat offered in that cycle is not a transfer, even with
``res_tready`` high.

``cmd_tready`` rises in cycle R+4, and that cycle is also the first in which a command beat is accepted and
a frame mark is seen. Reset leaves the frame counter unaligned, the frame
number at -1 (all ones), every model and shadow register at its default, no
pending model or configuration packet, the status packet's event counts at 0
and the correlator stopped. The delay lines start writing with the first
sample after reset.

A reset in mid-packet abandons a result packet without ``res_tlast``. The
receiver sees the words sent so far, then ``res_tvalid`` low for the rest of
the reset, and after reset the next packet starts with a header. Reset also
drops every result packet not yet sent, the rest of a readout under way and a
status packet that waits behind it included, so the first packet after reset
is the first chain packet of the next readout. The chip's
reset controller resets the core and informs the receiver, which discards a
packet that has no ``res_tlast`` when the core's reset starts. A command packet
cut short by reset is lost. After reset the parser discards beats with bit 63
low until it sees a header, so the rest of a packet that the fabric was
sending at the time of the reset is never decoded as a new command.

Frame marks
-----------

Every cycle in which ``lane_frame`` is high is a mark. The first frame mark
after reset aligns the frame counter: it starts frame 0.
The counter then runs freely, and frame F+1 starts 4,096 cycles after frame
F. A mark is on schedule when it comes at frame phase 0. A mark at any other
phase, and a phase 0 without a mark, is counted as off schedule once the
counter runs. While the correlator is stopped and no start has been decided,
an off-schedule mark also realigns the counter: the mark starts the next
frame, whose number is one more than that of the frame it cut short. A
realignment clears every station's loaded model (see the plan's Start section),
so no integration can start on a model stepped across a cut frame. Pending
model packets are kept; one whose frame starts before the engine has read it
is dropped as late. While an
integration runs, or once a start has been decided, marks are never acted on.
A mark in phase 3,968 itself still realigns a stopped counter. A realignment
does not stop an engine pass under way. The frame that the mark starts takes
each partition register from its shadow at the register's commit phase, so a
register that the pass writes later keeps the cut frame's value for that
frame, and an integration that starts at the next frame takes its first own
samples from it. The engine reads again at phase 64 of the frame that the mark
starts.

When requests meet
------------------

=============================================== ==================================================
Requests                                        Outcome
=============================================== ==================================================
Model packet and the engine's step              A model packet for frame F is taken if its last beat
                                                is accepted before S(F-1). The engine reads it at
                                                phase 64 of frame F-1 and writes frame F's values in
                                                phases 64 to 1,087. Later packets for F are late.
Two model packets for one station               The later one replaces a pending one that the
                                                engine has not yet read. No count. The read at
                                                phase 64 takes the packet that was pending before
                                                that cycle: one whose last beat is accepted at
                                                phase 63 or earlier replaces it, and one accepted
                                                at phase 64 stays pending behind it.
Configuration packet and a boundary             A packet for the integration that starts at S(F) is
                                                taken if its last beat is accepted before S(F-1).
                                                The top writes the partitions' shadows in phases
                                                1,088 to 1,151 of frame F-1, and all eight commit at
                                                the same ``frm_swap``. While an integration runs or
                                                a start has been decided, a later one is late. While
                                                stopped, every target number is taken. A packet
                                                naming I+1 is late once the last frame of I has
                                                begun, so a one-frame integration started from the
                                                stopped state runs only once if its stop is accepted
                                                between the start decision and S(F).
Two configuration packets                       One pending slot. The later packet replaces the
                                                pending one. No count. The read at phase 1,088
                                                takes the packet that was pending before that
                                                cycle: a packet whose last beat is accepted at
                                                phase 1,087 or earlier is read there, and one
                                                accepted at phase 1,088 stays pending, behind the
                                                packet that the read takes, for the next read.
Start and the frame schedule                    A pending configuration packet with run set starts
                                                the first integration at the first S(F) for which,
                                                at phase 3,968 of frame F-1, its last beat was
                                                accepted before S(F-1), S(F) is at least 8,320
                                                cycles after R (the first cycle of ``rst_n`` high),
                                                and all eight stations hold models, loaded since the
                                                last realignment, that take effect at frame F or
                                                earlier. After the decision marks are not acted on.
                                                A mark in phase 3,968 realigns the counter and
                                                clears the loaded models, so no start is decided
                                                at that boundary.
Packetizer fetch and the drain                  The drain has the SRAM port. A fetch waits for free
                                                cycles and never splits a drain.
Readout and the next bank swap                  A chain packet is fetched and sent whole if the
                                                packet before it (for the first, the previous
                                                readout's status packet) has gone out by phase
                                                3,968 of the frame before the swap. The rest are
                                                dropped and counted.
Result back-pressure and the packet buffer      The packetizer holds one packet. It fetches the next
                                                only when the held packet has gone out.
Band change and a readout in flight             Every chain packet of a readout, one held by
                                                back-pressure included, and its status packet carry
                                                the band of the integration read out, whatever
                                                packet has been taken since. A status packet that
                                                reports two readouts carries the later one's band,
                                                so after a band change it can follow chain packets
                                                that carry the earlier band.
Register write and commit in one cycle          The commit copies the old shadow value. The engine
                                                and configuration windows never write in the cycles
                                                of a commit.
=============================================== ==================================================

Errors
------

=============================================== ==================================================
Error                                           Outcome
=============================================== ==================================================
Unknown type, or a length field that differs    Dropped whole at its ``cmd_tlast``, counted as
from the type's length                          malformed.
``cmd_tlast`` before the last beat              The packet ends there. Dropped, counted as
                                                malformed.
No ``cmd_tlast`` on the last beat               Beats are discarded up to and including the next
                                                ``cmd_tlast``. Dropped, counted as malformed.
Bit 63 high in a beat after the header          Discarded up to the next ``cmd_tlast``. Counted as
                                                malformed.
Bit 63 low at packet start                      The beat is discarded, without a count, and the
                                                parser waits for a header.
Model packet for a frame whose deadline has     Dropped, counted as late. The deadline is S(F-1),
passed                                          so a target at or before the next frame is late.
                                                Before the first mark the frame number is -1, so a
                                                packet for frame 0 is late. Frame numbers compare
                                                modulo 2^32: a packet for frame F is taken when
                                                (F - G) mod 2^32 is 2 to 2^31-1, with G the
                                                current frame, and is late otherwise.
Configuration packet for an integration that    Dropped, counted as late. While integration I runs or
has started or whose deadline has passed        is decided, a packet naming N is late when
                                                (N - I) mod 2^16 is 0 or at least 2^15, or is 1 once
                                                the last frame of I has begun. While stopped every
                                                target number is taken, and a packet accepted in
                                                phase 3,968 itself is judged as for a stopped core.
                                                A start decided in that phase takes the packet that
                                                was pending before it, and the new packet stays
                                                pending until a later one replaces it.
Frame mark off schedule, or missing             Counted. Realigns the counter only while stopped
                                                and before a start is decided.
Integer delay outside 320 to 7,935              The engine clamps it to the range for that frame and
                                                counts one clamped station-frame. The model state
                                                keeps its unclamped value.
Readout overrun                                 Chain packets past the cut-off (When requests meet,
                                                "Readout and the next bank swap") are dropped whole
                                                and counted in the integration's status packet.
=============================================== ==================================================
