Wodonga-XF plan
===============

Wodonga-XF is the eight-station XF (lag) correlator core of the array
correlator, in ASAP7 at 1.0625 GHz (941 ps). Every cycle each of eight stations
delivers one 2-bit real sample. Each station's stream is delayed by an integer
number of samples in an SRAM delay line, corrected by a fractional-delay
interpolator and a fringe rotator, and sent as a 2-bit complex sample to all
eight station partitions. Each partition owns five lag chains that correlate
its own corrected stream against any station's stream and accumulate the lag
products in SRAM. The top holds the delay and phase model engine, the command
parser and the result packetizer.

The design has two levels. The station partition ``xf_station`` is hardened
once and placed eight times. The top ``xf_core`` places the partitions and its
own logic on a horizontal spine. Ports, packet formats, registers, reset and
error outcomes are in the Wodonga-XF interface document. This plan gives the
function at sample level, the pipeline and frame schedule, and the floorplan,
clocking and budgets.

Sizes
-----

The lags per chain, ``LAGS``, is the sizing parameter, set in ``xf_pkg``. The
figures below are for 16 lags.

======================== ======================= =====================================================
Item                     Value                   Derivation
======================== ======================= =====================================================
Clock                    941 ps                  one sample per station per cycle
Frame                    4,096 cycles            model update and integer delay commit
Dump interval            512 cycles              8 dumps per frame
Lag products             640 per cycle           8 stations x 5 chains x 16 lags
Sample levels            -3, -1, +1, +3          2-bit sign and magnitude
Product range            -18 to +18              re = ar·br + ai·bi, im = ai·br - ar·bi
Pre-accumulator          14 bits, half the sum   every product part is even: 512 x 9 < 2^13
Accumulator              32 bits re, 32 bits im  one 64-bit SRAM word per lag
Longest integration      16,384 frames (63 ms)   8 x 9,216 x 16,384 = 1.21e9 < 2^31
Delay line               8,192 samples           256 words of 32 samples
Accumulator SRAM         2 banks of 128 words    5 x ``LAGS`` <= 90 words a bank
Legal integer delay      320 to 7,935 samples    see Delay line
======================== ======================= =====================================================

Each partition holds two ``fakeram_256x64`` macros, one for the delay line and
one for the accumulator, so the core holds 16. The kit ships this macro with a
typical-corner Liberty only. Sign-off derates it by 10%, and every figure that
rests on its timing or power is an estimate.

Function
--------

This section defines every value that reaches ``res_tdata``. The reference
model (``model/``) implements it, and the testbench compares every result
packet with the model's.

Sample streams
~~~~~~~~~~~~~~

All streams are indexed by the core cycle in which a sample is on the lane
ports. x_s[n] is station s's sample on ``lane_data`` in cycle n, as a value
-3, -1, +1 or +3. Frame F covers cycles S(F) to S(F)+4,095. Every per-frame
quantity below (delay, fraction, phase and rate) is the one committed for the
frame that contains the output index n.

Delay and interpolation
~~~~~~~~~~~~~~~~~~~~~~~

With integer delay D and fraction index f (0 to 7) for station s in the frame
of n, the interpolator output is

    z_s[n] = h_f[0]·x_s[n-D] + h_f[1]·x_s[n-D-1] + h_f[2]·x_s[n-D-2] + h_f[3]·x_s[n-D-3]

All four taps use the delay of the frame of n, so the output moves to a new
delay in one step at a frame boundary, with no mixture of old and new
samples. The coefficients are cubic Lagrange weights for a delay of
1 + f/8 samples, scaled by 32 and rounded, with sets 3 and 5 corrected so that
every set sums to 32. The total delay of the stream is therefore
D + 1 + f/8 samples.

===== ===== ===== ===== =====
f     h[0]  h[1]  h[2]  h[3]
===== ===== ===== ===== =====
0     0     32    0     0
1     -1    30    4     -1
2     -2    26    9     -1
3     -2    22    14    -2
4     -2    18    18    -2
5     -2    14    22    -2
6     -1    9     26    -2
7     -1    4     30    -1
===== ===== ===== ===== =====

z lies within ±120 and needs 8 bits.

Phase and rotation
~~~~~~~~~~~~~~~~~~

The phase of sample n in frame F is

    θ_s[n] = phase_s(F) + (n - S(F))·rate_s(F)   (mod 2^32)

The table index is i = θ[31:26]. The tables hold C[i] = round(7·cos(2πi/64))
and S[i] = round(7·sin(2πi/64)), 4-bit signed. The rotation multiplies by
exp(-jθ):

    v_re = z·C[i],   v_im = -z·S[i]

Each part lies within ±840 and is requantized to a 2-bit code: the sign bit is
1 for v < 0, and for v = 0 it is the sign of x_s[n-D-1], the interpolator's
main tap. The magnitude bit is 1 for abs(v) >= 256. An exact zero thus goes to +1
or -1 with the sign of the input, so that a station at phase 0, whose
imaginary part is always 0, carries no constant and adds no false correlation
at any lag. The corrected sample is c_s[n] = q(v_re) + j·q(v_im).

Correlation
~~~~~~~~~~~

A chain group is a run of n chains (1 to 5) of one station, started by a chain
whose concatenation bit is 0 and continued by the chains after it whose bit is
1. Its source is the source field of its first chain. Let a = c_own, the
partition's own corrected stream, and b = c_src, the source's stream, which
may be the same station. The group's taps are numbered k = 0 to n·LAGS-1,
chain c0+j holding taps j·LAGS to j·LAGS+LAGS-1, and its own-stream
depth is d = n·LAGS/2.

Integration I covers the output indices u from U0 = S(F_first) to
U1 = S(F_last)+4,095. Tap k contributes at index u when u - U0 >= k, and its
product is a[u-d]·conj(b[u-k]). The sum at lag l = k - d is

    V[l] = Σ_{u = U0+k}^{U1} a[u-d]·conj(b[u-k])

with a·conj(b) = (ar·br + ai·bi) + j(ai·br - ar·bi). Lags run from -d to d-1.
Lag l pairs the own sample at t with the source sample at t-l, so a signal
that reaches the source station l samples before the own station peaks at
lag l.

The condition u - U0 >= k masks, in the first n·LAGS-1 cycles of every
integration, the taps that still hold samples from before it. Every
integration therefore depends only on source samples from its own span and on
own samples from the d cycles before it, which use the model of the frame
before, whatever sources or groups ran before. ``LAGS`` is even (12, 14, 16
or 18), since d = n·LAGS/2. The sums are exact: no product or sum ever
overflows its register, so the pre-accumulator and dump timing does not show
in the results.

Model engine
~~~~~~~~~~~~

The engine holds, for each station, a model state (delay, delay rate, phase,
phase rate) valid for one frame, and a pending model packet. For each frame F
it computes the next state from the state of frame F-1:

- if a pending packet targets F, the state becomes the packet's fields, and
  the station is marked loaded;
- otherwise delay += delay rate and phase += 4,096·phase rate, both modulo
  2^32, and the phase rate stays.

The frame's integer delay D is delay[31:19], clamped to 320 to 7,935 (each
clamp is counted), and f is delay[18:16]. The phase and rate are used as
they stand. After reset the state is delay 320·2^19, phase 0 and both rates
0. A pending packet whose frame passes without being read is dropped as late.
A station's phase is continuous across frames whenever its model is, because
the NCO reaches phase(F-1) + 4,096·rate at the boundary, which is exactly the
stepped phase.

Integrations and frames
-----------------------

Start
~~~~~

After reset the correlator is stopped. A configuration packet with run set
starts it: the first integration starts at the first frame boundary S(F) for
which all of the following hold, checked at phase 3,968 of frame F-1:

- the packet's last beat was accepted before S(F-1);
- S(F) - R >= 8,320, where R is the first cycle of ``rst_n`` high, so that at
  least 8,192 samples have been written since reset and no integration reads
  a delay-line word written before it;
- all eight stations are loaded with models that take effect at frame F or
  earlier, loaded since the last realignment of the frame counter.

The first integration gets the packet's target number. A configuration
packet with run clear while stopped replaces the pending one and starts
nothing. A pending packet with run set that was taken while running, for a
later integration, and is still pending at a stop starts the correlator again
by the same rule. Once a start is decided, configuration packets are checked
as if the first integration had started: one for it is late, one for a later
integration is taken.

Running
~~~~~~~

The top reads the pending configuration at phase 1,088 of frame F-1 for a
boundary at S(F). A packet naming the integration that starts there leaves the
slot at that point and is written to the shadows, so the slot is free for a
packet naming a later one, and sources can change at every boundary even with
one-frame integrations. While stopped, the pending configuration is written to
the shadows in every frame and kept until the start decision takes it.

Integration I runs from S(F) for its length L_I frames. At its last boundary
S(F + L_I) the next integration I+1 starts, with the pending configuration if
that names I+1, or else with the configuration of I. If the pending
configuration for I+1 has run clear, the correlator stops instead. Integration
numbers count modulo 2^16. Every boundary, the start and the stop included,
is a ``frm_swap``: the partitions make the final dump of the ending
integration, swap banks and commit ``CHAIN_CFG``.

Readout
~~~~~~~

The readout of integration I starts at its last boundary, and its first fetch
reaches the partitions at phase 32 or later. A readout ends when its last
fetch has returned, or at the cut-off if no fetch is in flight. The packetizer
fetches each chain's ``LAGS`` words, holds the whole packet, and sends it. The
partitions hold fetches until the final drain of the bank has written, about
200 cycles after the boundary. The readout ends when all 40 chain packets have
been sent or dropped, and its status packet follows. The first chain packet's
header is offered on ``res_tvalid`` no later than 400 cycles after the
boundary if the previous readout has been sent by then, and with
``res_tready`` high the whole readout, status packet included, is sent within
3,000 cycles of the boundary, so it completes within the shortest integration.
A readout that is still running at the next swap's cut-off (interface, When
requests meet, "Readout and the next bank swap") is cut off there. While a
held packet waits for ``res_tready``, no later fetch starts. A readout whose
cut-off passes meanwhile is dropped whole and reported in the same status
packet as the held one. Once ``res_tready`` rises, the rest and the status
packet follow within 3,000 cycles.

Frame schedule
~~~~~~~~~~~~~~

============== =============================================================
Frame phase    Event
============== =============================================================
0              frame start: strobe; at a boundary also swap, final dump,
               configuration commit and status snapshot
0 + pipeline   partitions commit model values and configuration where the
               first sample of the frame reaches each unit (last commit point
               by phase 30 at the partition, see Pipeline)
64             engine reads pending model packets for the next frame
64 to 1,087    engine writes the next frame's DELAY, PHASE, RATE (24 writes)
1,088 to 1,151 configuration writes for a boundary at the next frame start
every 512      pre-accumulator dump at the chains
dump + 200     drain of that dump complete
3,904          partitions fetch the delay-line words for the next frame's delay
3,968          start decision; readout cut-off if the next frame start is a
               swap (interface, When requests meet)
4,095          last cycle of the frame
============== =============================================================

Delay line
~~~~~~~~~~

The delay line packs 32 samples into each 64-bit word and writes it in the
cycle after the word is full, at address (sample index / 32) mod 256. The
write pointer is a free-running sample counter from reset, and the read
position is the write position less D and a fixed pipeline offset. The read
side keeps the word that holds the read position and the word after it in
registers, with the last three samples of the word before, so the four taps
x[n-D] to x[n-D-3] are always in registers. When the read position enters a
new word, the word after it is read. One write and one read per 32 cycles
leave the SRAM port free most of the time. The port is shared in a fixed
order: the write in its slot, then the running window's fetch, then the
staged fetch.

Every frame, whether or not the delay changes, the integer delay for the next
frame is taken from the ``DELAY`` shadow at phase 3,904, and the same three
words for the next frame's read position are fetched into a second window,
which takes over at the frame boundary. A write to the integer delay in
phase 3,904 or later therefore misses the next frame. The engine's window ends at
phase 1,087, so it never does this.

The lower limit of the delay comes from the staged fetch. The word after the
new read position reaches the SRAM at phase 3,908 at the earliest, 188 cycles
before the frame start. In the worst case the read position is the first
sample of its word, and the word after it ends 63 samples later. That sample
is in the port register 63 - D cycles after the frame start, and its word is
written in the next cycle. A read that meets that write waits one cycle
behind it, so the fetch sees the new word when D >= 252. We keep 320, which
leaves 68 cycles of margin. The upper limit is not set by the reads: the
running window reads the next word at most two cycles after the read position
enters the word before it, and that word is overwritten 8,254 - D cycles
later, so any delay up to 8,251 would work. The limit of 7,935 keeps eight
words in reserve. A trial with the worst word alignment forced passed at
D = 252 and failed at 251.

The corrected stream is defined only in frames whose previous frame started
exactly 4,096 cycles earlier. After an irregular frame start, the delay line
runs that frame with the delay it last fetched, and its first 96 samples or
so are undefined. An integration needs regular frames from its start on, and
own samples from the last d <= 40 cycles of the frame before, which are
defined in either case and follow the values committed for that frame
(interface, Frame marks).

Pipeline
~~~~~~~~

The corrected streams reach every chain on the same cycle. Each stream passes
the same registers on every path, the partition's own included, which is
taken back from ``bc_in`` and never used locally.

============ ================================================== =====
Stage        Register                                           Cycle
============ ================================================== =====
Source       ``bc_out`` port register in the sending partition  0
Spine        hub register in ``bcast_hub``                      1
Destination  ``bc_in`` port register in the receiving partition 2
Chain        chain input registers (remote streams) and the     3
             first register of ``own_delay`` (own stream)
============ ================================================== =====

The requirement is at most 5 cycles, so two stages are left in reserve. For
the frame strobe and ``frm_swap`` the limit applies from their source
registers in the top to the port registers of every partition (2 cycles).
Inside the partition both act at the chain input registers in the cycle in
which the first sample of the new frame reaches them. The
frame strobe leaves one source register in the top, passes the hub and is
registered at every partition's ``frm_strobe`` port on the same cycle, with
``frm_swap`` beside it. The lane samples take the same number of stages, so
strobe and first sample arrive together. Inside the partition each unit takes
the strobe delayed to the cycle in which the first sample of the new frame
reaches it.

Inside the partition, counted from the cycle in which the ``smp_data`` port
register holds x[n]:

============================== ============================ =====
Unit                           Register                     Cycle
============================== ============================ =====
port                           ``smp_data`` register        0
``delay_line``                 four-tap window              3
``frac_interp``                interpolator output z        4
``phase_nco``, rotator         ``bc_out``                   6
============================== ============================ =====

The integer delay takes over at phase 2, the fraction is committed at phase 3
and the phase and rate at phase 4 of the partition's frame. ``CHAIN_CFG``
takes effect in the cycle in which the first sample of the integration is in
the ``bc_in`` register (phase 8), so that the source select loads it. Masking,
dumps and the bank swap act one cycle later, at the chain input registers
(phase 9). All are well before the engine's window opens at phase 64.

The chain side, counted from the same ``smp_data`` register:

============================== ============================ =====
Stage                          Register                     Cycle
============================== ============================ =====
source                         ``bc_out``                   6
spine                          hub register                 7
destination                    ``bc_in`` register           8
chain                          taps[0] and ``own_delay``    9
pre-accumulate                 pre-accumulators             10
drain                          word w written back          dump + 5 + 2w
============================== ============================ =====

A dump's drain writes its last word 2·5·LAGS + 3 cycles after the dump
(163 at 16 lags), and the final drain of a bank is written 2·5·LAGS + 13
cycles after ``frm_swap`` at the partition port (173 at 16 lags). The banks
swap at every ``frm_swap``. A swap that starts the correlator makes no dump,
and one that stops it makes the final dump and drain.

Floorplan
---------

The core is two rows of four partitions on a horizontal spine that carries
the top logic. Station lanes and the clock enter on the west edge, and the
command and result streams use the east edge. Every partition puts all of its
ports on its spine-facing edge, so no signal crosses a channel.

Partition
~~~~~~~~~

The partition outline is derived from the first synthesis: cell area plus the
two SRAMs (2 x 16.72 x 42.0 = 1,404 um2) at 56% of the core, at an aspect of
about 1:2.5, rounded up to a common multiple of the row height (0.270 um) and
the M5 and M6 pitches so that mirrored copies stay on track. The figures of
the first synthesis and the outline chosen are in the Sizing section below.

The ports lie on the south edge of the partition master, ordered by interface
(broadcast, samples and frame, register bus, readout, scan) with ``clk`` in
the middle. The SRAMs sit on the north edge. The delay-line SRAM is in the
north-west corner flipped (MY) and the accumulator SRAM in the north-east
corner (R0), so both pin columns face the channel between them, where the
delay line, interpolator, rotator and drain logic are placed. The five chains
lie as bands between the SRAMs and the port strip, in concatenation order. The
port strip holds the port registers and ``own_delay``.

Top
~~~

The upper row holds stations 0 to 3 from west to east, placed R0. The lower
row holds stations 4 to 7, placed MX so that their ports face up. A mirror
about the x axis keeps the x order of the pins, so one pin plan serves all
eight copies. The spine (about 30 um) runs between the rows, with
``lane_ingress`` at the west end, ``bcast_hub``, the reset pipeline and
``model_engine`` at the centre, and ``cmd_parser`` and ``packetizer`` at the
east end. The hub's registers that drive all eight partitions (broadcast,
frame strobe and swap, and the partitions' reset) are placed at the centre of
the spine, the broadcast registers of each station 10 um apart by its column,
and held there through the incremental placement, since timing-driven
placement draws them towards their other loads. The channels between
partitions are 6 um wide and the strips at the
west and east ends 4 um. Rows that short get no tap cells, so they carry hard
placement blockages and hold only power straps. No signal needs them, because
every partition port faces the spine. All top pins lie within the spine's span
on the west and east edges, on M4 and M6.

Sizing
------

The first synthesis of the partition at ``LAGS`` = 16 gave 28,193 cells
(run R01), and 24,937 cells after two changes of representation that keep
the function (halved pre-accumulators, complemented flop storage). At 14 and
18 lags the partition gives 22,033 and 27,651 cells (run R02), so 16 stays,
nearest the planned 26,000. ``LAGS`` must be even. The top's own logic is
11,768 cells against the planned 13,000.

The partition outline follows from the synthesized area: cells and the two
SRAMs at 56% of the core, at about 1:2.5, on a grid of 0.432 um in x (a
common multiple of the M5 pitch and the placement site) and 8.64 um in y (32
rows of 0.27 um, a multiple of the M6 pitch), so that the mirrored copies stay
on track. That grid allows heights of 155.52 or 164.16 um; 155.52 gives the
smaller top. The outline is 66.096 x 155.52 um (1:2.35). The project's target
check holds the outline to a starting utilization within 0.5 points of 56%
and an aspect within 0.15 of 1:2.5, the closest that the grid allows. The top is
290.304 x 341.01 um, with a 29.97 um spine, 6.048 um channels and 3.888 um
end strips. These figures were derived once, from the synthesis at the RTL
freeze, and are fixed figures of the floorplan script (``flow/common/floorplan.py``);
synthesis no longer moves them, and the sign-off limits hold the die areas to
10,280 and 99,000 um2. The target check still computes the starting
utilization from each synthesis against 56%, so a drift of the synthesized
area shows as a failing check, not as a new outline. The script's
``--derive`` option shows the outline that the grid search would pick today.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition and every top signal to or from a
partition is registered in the spine, so each boundary path is one hop from a spine
register to a port register, or back. We split the 941 ps of that hop by the longest wire
that the hop can need in any of the eight placements. The lower row is mirrored about the
x axis, which keeps the x order of the pins, so station s and station s+4 see the same
horizontal run, and the vertical part never exceeds the 30 um spine.

The wire figures are measured on the kit's slow LVT Liberty with the platform's wire
values: a spine flop driving its first 50 um takes 89 ps to the end of that wire, and
each further 50 um with a BUFx4 repeater takes 53 ps (1.06 ps per um). The top's share of
an input hop is then (89 + 1.06 (L - 50)) x 1.05 for the 5% derate, plus 30 ps, the skew
that flat timing allows between the registers on the two sides of a partition boundary.

.. list-table::
   :header-rows: 1

   * - Ports
     - Spine end
     - Longest L
     - Top needs
     - Budget
   * - ``rst_n``, ``station_id``, ``frm_*``, ``bc_in``, ``reg_*``
     - reset pipeline, ``bcast_hub`` and ``model_engine`` near the centre, to
       the far pin of an outer partition
     - 225 um
     - 318 ps
     - in 330 ps
   * - ``smp_data``
     - ``lane_ingress`` at the west end, to stations 3 and 7
     - 255 um
     - 351 ps
     - in 450 ps
   * - ``rd_en``, ``rd_addr``
     - ``packetizer`` at the east end, to stations 0 and 4
     - 255 um
     - 351 ps
     - in 450 ps
   * - ``bc_out``, ``rd_data``, ``rd_valid``
     - hub register at the centre, or the column register
     - 150 um
     - 213 ps
     - out 300 ps
   * - ``scan_*``
     - the top's west pins (470 ps outside), no register
     - 320 um
     - 663 ps
     - in and out 680 ps
   * - all ports, ``shift``
     - the top's 4 ns and the longest wire
     - 320 um
     - 4.36 ns
     - 4.4 ns

The centre-fed registers sit off the die's centre, so the longest of those
wires is 225 um (192 um measured in run R20, from the register bus's address
register to ``u_station4``), and the top needs (89 + 1.06 x 175) x 1.05 + 30 = 318 ps of its 330. The partition then has 941 - 30 - 330 = 581 ps (450: 461
ps) from an input pin to its port register, where it needs about 90 ps, and
611 ps from its clock to an output pin, where it needs about 130.

The scan ports are the tight case. They pass no register in the top, so the
locked 470 ps outside the top's west pins and up to 320 um of top wire to
stations 3 and 7 come out of the same cycle as the partition's first and
last flop of each chain. The scan nets carry nothing else, so the top drives
them through large repeaters: in the routed top they reach the farthest
partition pin 155 ps after the west pin, about 0.5 ps per um, and the top
needs 470 + 155 x 1.05 + 30 = 663 ps. The budget is 680 ps on each side, which
leaves the partition 231 ps. The first budget, 780 ps, came from the repeater
figure of the other ports and left the partition 131 ps, which no layout of
the partition could meet (run R04). At 700 ps the partition's scan outputs
needed up to 222 ps of their 211 in flat timing, at the top's real load, and
their earliest arrival at FF came 1 to 3 ps inside the 48 ps hold floor: the
path spans 47 to 222 ps between the corners, wider than that window. The
scan outputs cross at least 100 ps of the top's repeated wire before its
pins, so the top asks no hold time of them and their minimum output delay is
0, in shift too. In shift every port has 4.4 ns.

The minimum input delay is 0, since the fastest spine flop (35 ps at FF) with the shortest wire,
less the 30 ps skew, still arrives after the partition's mean clock. The minimum output delay is
-40 ps, the hold time of a spine flop at FF (9 ps) plus the 30 ps skew, rounded up.

The numbers stand once, in ``signoff/xf_station.toml``, and the partition's SDC applies
them. The top is laid out against a budget view of the routed partition, whose input setup
and output delays are raised to what the budgets leave the partition, from synthesis to
the end of routing, so the top's share of each hop is held to the budget in all eight
placements. The scan ports keep their real timing in that view, since their budget was
taken from the routed top's scan nets and no repair can shorten them. Sign-off times the
top with the real views.

The port budget table (``make budget-table``, in ``runs/flat/``) splits every hop of
every copy in flat timing at the partition pin and sets each side's share against its
budget. Laid out against the real views, the top took up to 504 ps of the 330 ps
central-input budget. The first budget view also left out the partition's insertion
between its clock pin and its flops, to which the budgets refer: it held the top's inputs
190 ps tighter than the budget and its outputs 190 ps looser, so the top's repair failed
on estimated wires and the readout data took up to 336 ps of 300. With the insertion in
the view, every setup share is within its budget. The table counts hold from the
late-derated mean clock, and by that count the earliest broadcast outputs of six copies
came 47 to 48 ps after it in release 1.0 (runs R13 and R15), against the 48 ps floor,
where the partition's own constraints gave them +15 ps. With the gated tree of release
1.1 every hold share is within its budget in every copy (runs R17 and R18).

Clock, power and test
---------------------

The partition builds its own tree from a ``clk`` pin in the middle of its
spine edge. The top's tree starts at the west ``clk`` pin, runs along the
spine, and treats each partition clock pin as a sink with the insertion delay
of the partition's timing view. Registers on each side of a partition
boundary must see the clock within 30 ps of each other in flat timing.

Both trees are built of LVT clock buffers, so they scale alike between SS and
FF. With the top's tree in RVT, the partitions' port registers came 30 to
50 ps early at SS and up to 12 ps late at FF, and no driver could balance both
corners. Each partition clock pin gets a driver of its own, sized so that the
copy's port registers come at the mean arrival of the spine registers that
talk to them. The partition's insertion from its pin to those registers is
taken from its routed netlist, under the late derate, for the edge that the
driver gives the pin (200 ps at a 10 ps edge to 210 ps at 80 ps, at SS, in run
R20). The drivers are sized once on estimated wires after the tree and again on
extracted wires after detailed routing. In run R20 the copies, left up to
13 ps late at SS after the tree, came out 7 to 15 ps late on the extracted
wires, by a different amount in each copy, and the second sizing brought them
within 8 ps at SS and 10 ps at FF.

Partitions route signals on M1 to M6. Their grid uses M1 rails and M5 and M6
straps, with supply pins on M6. The top routes signals up to M7 and its grid
uses M8 and M9, which drop to the partitions' M6 pins. Power enters at
flip-chip bumps with VDD and VSS each on a 50 um pitch, fed on M9 over the
area of a 16 um pad. The 3% IR-drop limit
is shared out as 0.75% inside a partition, whose drop from its M6 straps to
the rails is local, and 2.25% in the top, with 2.5 mW per SRAM.

Every flop is a scan flop. ASAP7 scan flops have no asynchronous reset and
only an inverted output, so resets are synchronous and chains invert. Each
partition has four chains, balanced and stitched by location after the first
placement. Once the tree stands, each chain keeps its flops and ends but takes
them leaf by leaf, so that neighbours on a chain share their clock path down
to the leaf buffer and need no hold buffer between them. The top brings
the 32 partition chains straight out to ``scan_in[31:0]`` and
``scan_out[31:0]`` and stitches its own flops into chains 32 to 35, so no
chain crosses between levels and no lockup latch is needed. Shift runs at
100 MHz with ``scan_en`` high, which also holds every clock gate open. Clock
gates are instantiated through one wrapper around the kit's ICG cell.

Power
-----

The partition is planned at about 15 mW on the workload at TT, and the core at
125 mW (eight partitions and the top's own logic). The workload is the bench
run ``test=workload``, whose activity the power figures are computed from.
Each SRAM is charged the 2.5 mW per macro that the IR-drop target assumes, on
top of what its timing model gives, in the power and in the IR-drop figures.

Release 1.0 drew 19.28 mW a partition and 157.6 mW for the core (run R15). We
split each level's power by class from the instance report of that run:

=============================== ========== ========== ========== ==========
Class                           Instances  mW (R15)   Expected   mW (R17)
=============================== ========== ========== ========== ==========
SRAM model, delay line          1          2.99       0.31       0.31
SRAM model, accumulator bank    1          2.99       0.66       0.66
SRAM, 2.5 mW a macro added      2          5.00       5.00       5.00
Flops, lag chains               4,905      2.58       2.58       2.58
Flops, delay line               424        0.58       0.25       0.28
Flops, other units              768        1.03       0.83       0.83
Clock buffers                   156        1.48       1.35       1.38
Other cells, fillers and taps   93,513     2.60       2.60       2.55
Clock gates                     11         0.01       0.03       0.01
Partition                                  19.28      13.6       13.61
=============================== ========== ========== ========== ==========

The SRAM model charges 1.345 pJ on every clock transition, whatever ``ce_in``
does, so an ungated macro costs 2.86 mW at 1.0625 GHz plus 0.13 mW leakage.
On the workload the accumulator bank's port is busy in 18.4% of the cycles and
the delay line's in 6.3% (one write and one fetch every 32 cycles). The flops
that hold their value most cycles are the delay line's two windows (268 flops,
loaded at most once every 32 cycles), the shadow and active registers
(135 flops in the netlist, loaded on a register write or a frame commit) and
the rotator's rate (32 flops, once a frame). An ungated flop that holds its
value costs about 1.2 uW, and one behind a closed gate almost nothing.

The top's own logic drew 3.42 mW in R15 (flops 1.75 mW, clock buffers
1.20 mW, other logic 0.46 mW) beside its eight partitions at 154.2 mW. The
top already gates its command, model and readout registers, and is not
changed. With the partition at 13.6 mW we expect the core at about 112 mW,
and run R17 measured 112.2 mW.

A compiled SRAM draws most of its power on accesses, unlike this model, so
the saving at the SRAMs is an estimate and is likely smaller in silicon.

The workload integrates in 16,384 of its 27,856 cycles (four one-frame
integrations from cycle 8,408, after the start-up wait for the delay line), so
its power is an average over a run that leaves the chains and the accumulator
port idle for 41% of the time. With the gates in, the partition drew 13.6 mW
over the whole workload and 17.95 mW over its integrations alone (run R17,
``make power-sustained``). In sustained integration the lag chains' flops
(4.3 mW), their clock branches (2.0 mW of clock buffers) and the multipliers
and adders (4.2 mW of other logic) are what remains above the plan's 15 mW,
and gating cannot reach them, since they work in every cycle. The goal that
the specification sets is judged on the workload as a whole.

Clock gates
~~~~~~~~~~~

Every gate is the clock-gate wrapper around the kit's ICG cell, whose enable
is latched while the clock is low. The gates added for power are:

======================== ================================ ==========================================
Gate                     Registers                        Enable
======================== ================================ ==========================================
SRAM wrapper (both)      the macro's clock pin            ``ce`` of the same cycle's access
``delay_line`` staged    staged tail, word and next word  a read returns for the staged window
``delay_line`` active    active tail, word and next word  takeover, word advance, or an active fetch returns
``station_regs`` shadow  chain, delay, phase, rate        reset, or a register write to this partition
``station_regs`` active  run bit and chain configuration  reset, or the frame commit
``phase_nco`` rate       rate                             the frame's first sample
======================== ================================ ==========================================

Each enable covers every load of its group, so the registers behave exactly
as without the gate, and the load conditions stay in the RTL. The register
bank's two groups have a synchronous reset, and their enables include it. The
windows and the rate have no reset, as in release 1.0: the windows are filled
by the takeover and the word advances before the first frame is used, and the
rate loads with the first sample of every frame. The SRAM's ``ce`` is registered in the cycle before the
access, so the gate's latch takes it while the clock is low and passes the
edge of the access, including the first access after reset. With the clock
stopped the macro's read data holds its last value, which no caller reads:
each caller registers read data only in the cycle after a read, as before.
In shift ``scan_en`` holds every gate open, so the SRAMs are clocked and
written with whatever the chains shift through their port registers, as in
release 1.0. In capture every gate follows its enable.

The partition's tree takes each SRAM gate's clock pin as a sink once the
register tree stands. The gate drives a BUFx8 at the macro's clock pin, since
the gate cell alone took 190 ps at SS to drive the pin's 25 fF. Its clock pin
is tried on the leaf of the nearest register whose clock is not gated and on
each of the three levels above it, and the one that brings the macro's clock
nearest to that register's at SS is kept. In run R17 both macros were clocked
within 10 ps of their neighbours, and the SRAM inputs (about 50 ps of hold at
every corner) took fewer hold buffers than in release 1.0. The other new gates are clock gates like those of the lag
chains, and the tree builder balances their branches.

Timing budget
-------------

Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, with 30 ps setup
and 8 ps hold uncertainty and 5% OCV on cells and nets. The SRAM has only a
typical view and is derated by 10%. Of the 941 ps cycle, 30 ps go to
uncertainty and about 45 ps to the derates, which leaves about 850 ps for
clock-to-output, logic and setup at SS. The paths we watch first are the
own-stream fanout, the pre-accumulator add, the SRAM read and 32-bit add in the
drain, the hub span across the spine, and the packetizer's readout merge.
Every partition port is registered inside the partition and every top signal
to or from a partition is registered in the spine, so each boundary path is
one register-to-register hop across at most half the spine.

RTL freeze
----------

The RTL is frozen at commit 2bf3426. The changes that the first runs of both
levels called for are in it: the top's assertions stay quiet until the reset
pipeline has acted, because the partition's sign-off gate simulation runs the
top as RTL from random and all-ones states and the packetizer's assertion
fired in the first cycle (run R04, S4). Every later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and is listed here.


Release 1.1 changes the partition's RTL for power, as the instance power report
of run R15 called for (plan, Power):

- ``sram_256x64`` clocks its macro through a clock gate enabled by ``ce``
  (both macros drew 2.86 mW each of clock power, busy in 18.4% and 6.3% of
  the workload's cycles);
- ``delay_line`` puts its staged and active windows on two clock gates
  (268 flops at about 1.2 uW each, loaded at most once every 32 cycles);
- ``station_regs`` puts its shadow and active registers on two clock gates
  (135 flops, 0.17 mW, loaded on a write or a commit);
- ``phase_nco`` puts its rate on a clock gate that opens with the frame's
  first sample (32 flops, 0.04 mW);
- ``xf_station`` passes ``scan_en`` to the three units for their gates.

Release 1.2 adds a 4-bit band number to every result packet. On the chip the
result streams of the sixteen cores are merged into one path, and without the
band a receiver cannot tell which core, and so which sub-band, a packet came
from. The command stream sets the band in bits 19:16 of a configuration
packet's header, which release 1.1 ignores, and the core reports it in bits
19:16 of every chain header and bits 59:56 of the status packet (see the
Wodonga-XF interface, sections Result packets and Band number). In the RTL,
``run_control`` carries the band beside the integration length through its
pending, next, current and readout slots, ``packetizer`` writes it into the
chain headers and takes it with the integration number for the status packet,
and ``xf_core`` connects the two to the parser's header register, which
already holds those bits. We make the change as a functional ECO on the routed
top of release 1.1 (commit 714c69a), whose RTL and constraints stay frozen so
that make still rebuilds that database. The RTL change is a patch in ``eco/``
that make applies to a copy of the project, and the ECO stage edits the routed
top: new cells are placed in free sites clear of the base's wiring on M1 to M2,
the 24 new flops join the top's scan chains 33 and 34 next to the flops of the
same slots, and only the changed nets are routed, with every other net's wiring
held in place (since release 1.2.1). The partition and the
partition boundary do not change. The base has no spare cells, so the change
cannot be made in metal alone.
