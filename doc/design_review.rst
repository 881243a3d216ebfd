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
     - No fetch starts in the 128 cycles before a swap, which are free of
       drains, so a started fetch finishes. The packets not yet fetched are
       dropped and counted.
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
       about 0.5 ps per um: 700 ps on each side.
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

