Wodonga-XF design review
========================

The plan was reviewed by reading it against the requirements, working
concrete cases through it. Each row gives the failing case, its severity, the
fix that the specification now carries (or the reason for none) and the test
or run that covers it. Bench runs are named as in ``design.json`` (for example
``test=lags``). A row whose check has not run yet says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - With the remote stream in the taps and the own stream at tap 0, a chain
       sees only lags 0 to LAGS-1, so a residual delay of -3 samples falls
       outside the window. Station delay offsets cannot centre all 28
       baselines, because the baselines form cycles.
     - high
     - ``own_delay`` gives a group of n chains the own stream at depth
       n·LAGS/2, so the group covers -n·LAGS/2 to n·LAGS/2-1. The
       lag convention is fixed in the plan (Correlation).
     - ``test=lags``: correlated stations at known positive and negative
       residual delays, every group size 1 to 5, peaks on the window ends too.
       The generator asserts that each peak lands on the specified lag.
   * - DR-2
     - The configuration for integration k+1 is committed while k is read
       out, so a regrouping turns k's readout into wrong packets. After a
       source change the taps still hold old samples.
     - high
     - The configuration is latched with the integration and used for its
       headers. Tap k is masked while u - U0 < k in every integration.
     - ``test=reconfig``: sources and groups change at three consecutive
       boundaries; every packet is compared with the model.
   * - DR-3
     - A 40-beat configuration starting 20 cycles before a boundary commits
       half in one integration; an early TLAST has already written beats; a
       model packet one cycle later lands a frame later.
     - high
     - The parser holds a whole packet until TLAST and its length check. Each
       packet names its target and has a deadline one frame ahead of it;
       malformed and late packets are dropped whole and counted. All eight
       partitions commit on one strobe.
     - ``test=packets``: packets one cycle before and exactly at the
       deadline, early and late TLAST, unknown type, wrong length, passed
       target, back-to-back model packets near a strobe.
   * - DR-4
     - A start at cycle 50 after reset with delay 6,000 reads delay-line words
       never written after reset, so runs from random and all-ones starts
       differ.
     - high
     - Legal reset defaults. The start waits for S(F) - R >= 8,320 and for
       every station's model to be loaded.
     - ``test=earliest`` starts at the earliest frame the rule allows. The
       sign-off gate simulation from random and all-ones starts passes on
       both levels' netlists (runs R05.5 and R06), and ``make bench-starts``
       on the RTL.
   * - DR-5
     - The packetizer could read a bank before its final drain and miss the
       last dump.
     - medium
     - A fetch is held until the bank's final drain write.
     - ``test=short``: one-frame integrations back to back, every word
       checked. An assertion in ``acc_bank``.
   * - DR-6
     - Shadows committed at the strobe while the engine writes in the same
       cycle load the next frame's phase into this one.
     - medium
     - The engine writes in phases 64 to 1,087, after the last commit point
       (phase 30 at the partition).
     - ``test=modelstep``: a delay step and a phase-rate change every frame
       for every station.
   * - DR-7
     - An early mark forces a short dump interval; a late one wraps the
       15-bit pre-accumulator.
     - medium
     - The counter runs freely. Marks off schedule are counted, and realign
       the counter only while stopped and before a start is decided.
     - ``test=marks``: early, late and missing marks during an integration,
       realignment while stopped.
   * - DR-8
     - Holding a whole 80-lag packet costs about 10,000 cells of the top.
     - medium
     - One packet per chain, at most 19 words held.
     - Synthesis of the top: 11,768 cells of its own (run R02).
       ``test=overrun``: back-pressure longer than an integration.
   * - DR-9
     - Repeaters in the 6 um channels and 4 um end strips sit on rows too
       short for tap cells.
     - medium
     - Hard placement blockages over channels and end strips.
     - The project's floorplan check in CI (keep-outs), and sign-off
       placement at the top (run R05.5).
   * - DR-10
     - One feed point per bump gives 2.2 to 2.5% drop at the top, over a 2%
       share.
     - medium
     - Split of 0.75% in the partition and 2.25% in the top, bumps fed over a
       16 um pad area.
     - Sign-off IR at both levels (0.31% and 1.52%, runs R06 and R05.5) and
       the project's script that adds the two drops (``make targets``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-11
     - A 2-bit requantizer has no zero code. A station at phase 0 has an
       imaginary part of exactly 0 on every cycle; any fixed rounding gives a
       constant, and every lag of its autocorrelation gains 512 a dump.
     - high
     - Odd-symmetric requantizer: an exact zero takes the sign of the
       interpolator's main input sample (plan, Phase and rotation).
     - ``test=phase0``: noise at phase 0 and 90 degrees; the generator checks
       zero mean at nonzero lags and the RTL matches the model.
   * - DR-12
     - A model packet completing just before its target frame is neither late
       nor early enough to load; a configuration completing three cycles
       before the swap commits in some partitions only.
     - high
     - Both packet kinds have a deadline at the start of the frame before
       their target; writes go in fixed windows of that frame (64 to 1,087 for
       the model, 1,088 to 1,151 for the configuration); a later packet is
       late.
     - ``test=packets``: packets one cycle before and exactly at the
       deadline.
   * - DR-13
     - A fetch running when the banks swap returns half of one integration
       under the header of another, or waits forever.
     - high
     - No fetch starts after the readout cut-off (interface, When requests
       meet), and the cycles from there to the swap are free of drains, so a
       started fetch finishes. The packets not yet fetched are dropped and
       counted.
     - ``test=overrun``: back-pressure across the swap; packets whole and
       counted.
   * - DR-14
     - After a reset in mid-command, the rest of the old packet is decoded as
       a new command.
     - medium
     - Bit 63 is 1 in every header beat and 0 in every other beat. At packet
       start the parser discards beats until it sees a header.
     - ``test=reset``: reset with a command packet half accepted.
   * - DR-15
     - After an integer delay jump a FIR with its own history mixes samples
       of the old and new delays for three outputs.
     - high
     - The delay line keeps the four taps at the current delay in a
       three-word window and prefetches a second window for the new delay,
       so the taps switch in one step. The legal range includes the
       prefetch.
     - ``test=modelstep``: jumps of many sizes both ways, the largest legal
       one included.

Specification work
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-16
     - Masking only after a source change would make one integration's sums
       depend on the configuration before it, so a model would need the whole
       history to predict a packet.
     - medium
     - Tap k is masked while u - U0 < k in every integration, so each
       integration depends on its own span alone.
     - Every bench run compares each packet with the model.
   * - DR-17
     - A realignment while a start is pending could cut the frame in which the
       start was decided, or step the model across a cut frame.
     - medium
     - Marks are not acted on once a start is decided (phase 3,968), and a
       realignment clears the loaded models, so a start needs fresh models.
     - ``test=marks``.
   * - DR-18
     - With several readouts held off by back-pressure, the status packets of
       successive integrations would need a queue.
     - low
     - One status record; a second readout that ends before the first record
       is sent merges into it (newer number, summed counts).
     - ``test=overrun``.

Implementation runs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-19
     - A functional scan budget of 780 ps, derived from the repeater figure of
       the other spine wires, left the partition 131 ps for the first and
       last flop of each chain, less than setup at SS and hold at FF need
       under the derates (-46.6 ps).
     - medium
     - The budget follows the routed top, whose scan nets are repeated at
       about 0.5 ps per um: 700 ps on each side, later re-split to 680 ps
       (DR-30).
     - Runs R04 and R06; flat timing in run R05.5.
   * - DR-20
     - From an all-ones start, ``cmd_tready`` can be high in the first cycle
       of reset, so a command beat offered there is taken and lost, and the
       earliest start never comes.
     - low
     - The interface leaves that cycle undefined and the bench offers no beat
       in it.
     - Gate simulation from all ones (run R05.5), ``make bench-starts``.
   * - DR-21
     - The partition's abstract covers its own edge pins with obstructions, so
       the top's router reaches none of the 1,352 partition pins.
     - high
     - The top routes on a copy of the abstract with a 72 nm window over each
       pin.
     - Run R05.1; sign-off macros and lvs at the top (run R05.5).
   * - DR-22
     - Balancing each partition clock pin to the partition's latest register
       clocked its port registers 34.3 ps before the spine registers they
       talk to.
     - medium
     - Each copy's clock pin gets its own driver, sized from the partition's
       measured port-register insertion at SS and FF.
     - The project's boundary check in flat timing: 23.2 ps at SS, 26.6 ps
       at FF (run R05.5).


Closure and hand-off
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-23
     - The two levels passed sign-off on layouts built at different commits,
       and the flow changed after both, so no commit rebuilt what was signed
       off.
     - high
     - ``make signoff`` builds both levels from a clean checkout and runs both
       whole sign-offs, flat timing, both scan flushes, the random starts, the
       reset runs and the targets, and fails on any of them.
     - Runs R13 and R15 (R15: ``SIGNOFF PASS`` at both levels in one run at
       the release commit).
   * - DR-24
     - The partition outline was chosen again from each synthesis, so a change
       of area moved the die and the top with it.
     - medium
     - The outline is fixed in the floorplan script (66.096 x 155.52 um, top
       290.304 x 341.01 um) and held by the die-area goals; the target check
       still holds the synthesized area to 56% of it.
     - Goals and the outline target in run R13.
   * - DR-25
     - The top carried 5,439 hold buffers (14% of its cell area) and the
       partition 2,489, most of them on scan links whose flops hung under
       different clock gates (skew 31 to 36 ps at FF), and the rest pads that
       the repair adds to ends that already met hold.
     - medium
     - Chains follow the clock leaves after the tree; hold repair keeps to
       ends that miss the margin. The top kept 337 and the partition 647,
       615 of them at the SRAMs' inputs, which need about 50 ps of hold.
     - Run R12.
   * - DR-26
     - The four-state reset run read the RTL only, where an ``if`` on an
       unknown takes the else arm, so a lost reset of the frame strobe
       passed it.
     - medium
     - The run also reads both levels' synthesized netlists; it fails on a
       netlist with that one reset removed.
     - Run R10 (``make reset-xcheck``).
   * - DR-27
     - The mutant survivor ``fetch_left`` in ``acc_bank`` was judged
       unobservable by reading only; in fact a fetch that waits an odd number
       of cycles returns 14 words and the packetizer then stalls.
     - medium
     - None in the design. The second part of the bench run ``test=clamp``
       fetches into a drain so that every partition sees odd and even waits.
     - Run R09.
   * - DR-28
     - The scan enable is constant in both modes, so setup repair sized one
       of its inverters down to INVxp33, which left 12 SE pins of the
       partition at 400 ps (limit 320) and 41 of the top's at 338 ps.
     - medium
     - After the tree the scan_en buffer tree is repaired with the case
       analysis lifted, held at x2 or more and kept from later repairs.
     - Sign-off electrical, run R13.
   * - DR-29
     - With the top's tree in RVT and the partitions' in LVT, the boundary
       skew moved between the corners (26.4 ps at SS, 38.5 ps at FF), and
       the copies' clock pins moved by up to 10 ps between the tree's
       estimated wires and extraction, by a different amount in each copy
       (run R20).
     - medium
     - The top's tree is LVT; each partition clock pin is balanced again on
       extracted wires after routing, with the partition's insertion taken
       for the edge at its pin.
     - Boundary check in flat timing, runs R12 and R13.
   * - DR-30
     - Laid out against the partition's real views, the top used up to 504 ps
       of the 330 ps central-input budget, so a partition built to its own
       budgets would fail in the chip. The first budget view left out the
       partition's insertion (190 ps at SS), so it held the top's inputs too
       tight and its outputs too loose (readout data up to 336 ps of 300).
     - high
     - The top is laid out against a budget view that counts the insertion,
       through routing. The scan budget is 680 ps with no hold asked of the
       scan outputs. The broadcast outputs' hold share in the table (47 to
       48 ps against 48 in release 1.0) is within its budget in every copy
       since the gated tree of release 1.1.
     - Port budget table in flat timing (``make budget-table``), runs R13
       and R18.
   * - DR-31
     - The hand-off SDCs sourced a Tcl file of the sign-off tool to find the
       budgets' reference pin, so they loaded only where it is installed, and
       a timer that finds the pin again picks another one (many registers lie
       within a picosecond of the mean, and the pin differs by corner).
     - medium
     - The hand-off adds a copy for each level, mode and corner with the pin
       that sign-off used written out; the read-back uses those copies and
       rejects one that still needs the tool. The router's timer reads output
       paths that count from that pin up to 25 ps more pessimistic than
       sign-off (early against late arrival); the partition's shift-mode setup
       at SS is therefore not read back.
     - Hand-off read-back (``make handoff``), run R16.

Power review
------------

The power plan of release 1.1 (plan, Power) gates both SRAM clocks and five
register groups. It was reviewed against the requirements and the changed plan
by a reviewer who had no part in the change, before the RTL was changed. These
cases were worked through and found sound: an SRAM access in the first cycle
after reset, the first access after a frame strobe with a delay jump, the
accumulator bank's read-modify-write of a dump meeting a readout read, scan
shift with every gate open and the capture after it, and the enable timing of
the SRAM gates. The rows below are the faults that were shown, and two that the
first layouts showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-32
     - The workload integrates in 16,384 of its 27,856 cycles (four one-frame
       integrations after the start-up wait), so its power is an average over
       a run that is idle for 41% of the time. In sustained integration the
       chains, their clock branches and the accumulator port work 1.7 times
       as often, and the partition draws more than the figure that the goal
       judges.
     - high
     - None to the goal, which the specification sets on the workload. The
       plan gives the estimate for sustained integration beside the
       measured figure, and the README lists it among the weak points.
     - Power breakdown of run R17 and the estimate derived from it.
   * - DR-33
     - The plan said that every gate's enable includes the synchronous reset,
       but the delay line's windows and the rotator's rate have no reset,
       so a reader would expect them to clear in a mid-traffic reset.
     - medium
     - The plan now says which groups have a reset (the register bank's two,
       whose enables include it) and that the windows and the rate have none,
       as in release 1.0, and are loaded before use.
     - Four-state reset runs on the RTL and both synthesized netlists
       (``make reset-xcheck``), ``test=reset``, equivalence at sign-off.
   * - DR-34
     - The power table gave 136 shadow and active flops with no source, and
       its logic row held fillers and taps without saying so.
     - low
     - The flop count is the netlist's (135) and the row is relabelled.
     - Plan, Power.
   * - DR-35
     - The first layout with gated SRAM clocks had each ICGx1 drive the
       macro's 25 fF clock pin, 190 ps at SS, so the macro clock came about
       160 ps after the registers' and the tree step inserted 1,306 hold
       buffers against the SRAM inputs' 50 ps hold.
     - high
     - Each SRAM gate drives a clock buffer at the macro's clock pin, and
       the gate's clock pin is joined at the level of the tree that brings
       the macro's clock nearest to the nearest ungated register's (within
       10 ps at SS).
     - Partition layout and hold-buffer count, run R17.
   * - DR-36
     - Laid out against the new partition views, the top's timing-driven
       placement drew the hub's reset register 48 um east, towards the
       packetizer that it also releases, and two broadcast registers towards
       their source, so the wires to the farthest copy's ``rst_n`` and
       ``bc_in`` pins came to 247, 232 and 228 um against the 225 um that
       the central inputs' budget was derived for.
     - medium
     - The 35 hub registers that drive all eight partitions are put at the
       spine's centre after global placement, the broadcast registers of
       each station 10 um apart by column, and held through the incremental
       placement.
     - Pin plan target (``make targets``), port budget table, runs R17 and
       R18.

Interface review
----------------

After release 1.1 the interface specification was read against the RTL, port
by port and register by register, with partition-level simulations of the
delay commit. The RTL matched it apart from the rows below, where the document
stated a commit point wrongly or left out what a testbench needs. The document
was corrected. The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-37
     - The register table gave every ``DELAY``, ``PHASE`` and ``RATE`` field
       as copied at ``frm_strobe``. A ``DELAY`` write in phase 4,000 of
       frame 1 reached the fraction of frame 2 but not its integer delay,
       which came in frame 3, since the integer delay is taken in phase
       3,904 of the frame before.
     - medium
     - The table gives each commit point in partition phases (integer delay
       3,904 of the frame before, fraction 3, phase and rate 4,
       ``CHAIN_CFG`` 7 in swap frames, each the phase in which the shadow is
       read), and the text gives the last write that meets each.
     - Front-end unit bench, ``test=commits``, which writes each field in
       the last cycle that meets its commit point or the first that misses
       it, and fails on copies that take the integer delay one cycle early
       or late; the partition bench's ``test=commits`` for ``CHAIN_CFG``
       in phases 6 and 7 (``make unit``).
   * - DR-38
     - The latency of ``bc_out`` was given only as a fixed number of
       cycles, and nothing said that it is undefined after reset, while the
       rotator's phase and rate and the delay line's words are not yet
       loaded.
     - low
     - 6 cycles from the ``smp_data`` register, on a stream delayed by
       D + 1 + f/8 samples, undefined after reset until the first frame
       start and the delay line's first writes, which the start rule keeps
       out of every integration.
     - Front-end unit bench (every test).
   * - DR-39
     - The interface gave the start decision's phase but not its
       conditions, so a first mark at R+100 predicted a start at S(2),
       which is 8,292 cycles after R, where the core starts at S(3). It
       called a configuration packet after the deadline late also while
       stopped, where every target is taken, and "half the range" left the
       boundary open.
     - medium
     - The table of requests gives the three start conditions and limits
       the late rule to a running or decided core. A model packet for frame
       F is taken when (F - G) mod 2^32 is 2 to 2^31-1 (G the current
       frame), and a packet accepted in the decision's phase stays pending.
     - ``test=earliest`` (start at exactly 8,320 cycles, on a configuration
       taken while stopped), ``test=packets`` (deadlines), and the top's
       unit benches for both half-range boundaries and the packet in phase
       3,968 (``make unit``, with faulty copies that each must fail).
   * - DR-40
     - A fetch from ``rd_addr`` above 112 was not said to wrap, and words
       80 to 127 of a bank, which are never written, were not mentioned.
     - low
     - A fetch past word 127 continues at word 0, and words 80 to 127 read
       back undefined. The top fetches only from c·LAGS, so no fetch of the
       core wraps.
     - Partition unit bench (``make unit``), with a faulty copy that
       stops at word 127 and must fail.
   * - DR-41
     - A fetch was said to read the bank of the last completed integration.
       After a ``frm_swap`` that starts an integration from the stopped
       state the banks change again, so a fetch there returned integration
       0 where integration 1 had completed last. Whether ``frm_swap`` in the
       fetch rule was counted at the pin or at its port register was open.
     - low
     - A fetch reads the bank that the last ``frm_swap`` closed, which
       after such a swap holds older contents. The top never fetches
       there. The rule counts both signals at their port registers, and an
       earlier fetch reads the bank that the swap before closed.
     - Partition unit bench, ``test=fetches`` (one and two cycles before
       ``frm_swap``) and ``test=commits`` (a fetch after a start from the
       stopped state returns integration 0), each with a faulty copy that
       must fail (``make unit``).
   * - DR-42
     - Writing directed cases and unit tests from the interface left five
       points open: whether the length field's range was that of the field
       or of the frames, what reset does to a readout under way and to a
       status packet waiting behind it, that the late count also holds
       model packets dropped unread at a realignment, which wins when a
       mark in phase 3,968 meets a start decision, and how a one-frame
       integration can run only once.
     - low
     - The interface now says each: 0 to 16,383 for 1 to 16,384 frames;
       reset drops every result packet not yet sent; the late field's
       definition; the mark realigns and no start is decided there; the
       stop must be accepted between the decision and S(F).
     - Directed cases ``len8193``, ``statreset``, ``latecoincide`` and
       ``mark3968`` on the locked testbench (``make directed``); the
       packetizer and run-control unit benches (``make unit``), each with a
       faulty copy that must fail. The mark meeting a start decision was
       run once outside the benches, where the model and the RTL agreed,
       and is not in a bench.

Band number review
------------------

Release 1.2 adds a band number to every result packet. The changed text was
reviewed apart from the work on the change, against the requirements and the
interface specification, with the RTL patch and the ECO's layout reports.
Concrete cases were worked through the document and the RTL and run on the
locked testbench against the patched RTL, and only faults that a case could
show were kept. DR-43 to DR-46 came from that review, DR-47 and DR-48 from the
work on the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-43
     - The plan and the integration notes said that the new flops join
       chains 32 to 35 and gave the chain lengths of release 1.1. The ECO
       puts twelve flops on each of chains 33 and 34 (1,346 flops each), so
       a tester built from the table checks ``scan_out[33]`` and
       ``scan_out[34]`` twelve cycles early.
     - medium
     - The integration notes give the lengths of release 1.2 (chains 33 and
       34 at 1,346, 5,360 flops in the top, 54,136 in all) and the plan
       names the two chains.
     - The scan flush of the ECO's netlist, which traces every chain
       (``make eco-scan-shift``, run R24).
   * - DR-44
     - A configuration packet whose last beat is accepted in the cycle of
       the read at phase 1,088 had no stated outcome. With integration 10
       running two frames, 11's packet pending and the last beat of 12's at
       S(3)+1,088, the RTL reads 11's packet and keeps 12's pending; one
       cycle earlier, 12's replaces 11's and 11 runs on with 10's
       configuration. The band makes the difference visible, but it holds
       for the length and chains of release 1.1 too.
     - medium
     - The interface's row on two configuration packets gives the edge: a
       packet accepted at phase 1,087 or earlier is read at 1,088, one
       accepted at 1,088 waits for the next read.
     - Band cases ``edge1087`` and ``edge1088`` on the locked testbench
       (``make eco-directed``), with a faulty copy that moves the edge by
       a cycle.
   * - DR-45
     - The note on command streams written for release 1.1 said that such a
       stream reports band 0 only if it writes bits 19:16 as 0, and
       otherwise gets those values back. Values in stops and in dropped or
       replaced packets never appear: in the 1.1 case ``short`` the stop for
       781 carries 10, yet 777 to 780 report 8.
     - low
     - The interface says that an integration reports bits 19:16 of the
       packet that it ran with, and that those of stops and of dropped or
       replaced packets never appear.
     - The regenerated cases and their comparison (``make eco-cases``).
   * - DR-46
     - The change asks for band 0 after reset until a configuration commits,
       while the band registers have no reset. In functional mode no result
       packet can be sent in that time, but a scan unload before the first
       configuration shows the values from before the reset.
     - low
     - The interface states both: no port shows a band before the first
       commit after a reset, and a scan unload shows the old values. The
       RTL keeps the band registers without a reset, like the length and
       number beside them.
     - Band case ``bandreset`` (a reset in mid-readout, then the first
       configuration) with the faulty copy ``next_reset``; the four-state
       reset runs of the patched RTL and of the ECO's netlist
       (``make eco-reset-xcheck``). The scan unload is not in a test.
   * - DR-47
     - The twelve locked cases fill the reserved bits of a configuration
       header at random, bits 19:16 included. Under release 1.2 every
       integration reports those bits as its band, so all twelve cases fail
       on the patched RTL at the first chain header.
     - high
     - None in the design: the locked cases expect band 0 where the
       release asks for the configured band. The miss is listed in
       ``signoff/pending``.
     - The same twelve runs written again by the patched model, compared
       with the locked ones (only the band fields differ) and run on the
       locked testbench (``make eco-cases``).
   * - DR-48
     - The router moved short segments of 46 nets next to the new cells'
       pins to clear the spacing markers of its first pass, so the ECO
       routes 201 nets, not only the 155 that it changed.
     - low
     - Fixed in release 1.2.1: each new cell stands in the nearest free
       site whose M1, V1 and M2 carry no wire of a net that keeps its
       wiring, and the changed nets are routed in a scratch session in which
       every other net's wiring is held as special wires; their wiring is
       then put back, with no open, antenna or rule violation allowed.
     - The ECO's sign-off, check ``frozen`` (figure ``nets_rerouted``: 155
       in runs R29 and R31); ``make eco-held-bad``, whose checks fail on four
       spoilt copies of the route (run in ``make signoff``, R31).

The review found no fault in these cases: a configuration with a new band
committed while the previous integration's packets are still being sent
(they keep the old band, also under back-pressure); one status packet that
reports two readouts (it carries the later number and band); a reset in
mid-readout followed by the first configuration; a stop, a malformed packet
and the shortest integrations with the band changing every time; the ports,
fields and latencies outside the band; and hold at the fast corner on the new
paths, whose worst is +12.4 ps on a scan link (run R24).
