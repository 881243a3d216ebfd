R09: mutants, coverage and random starts
========================================

The sign-off command's mutant and coverage checks ran at both levels with the
twelve bench runs (``make function-station``, ``make function-core``), and
the bench ran on the RTL from random and all-ones states
(``make bench-starts``).

========== ======== ========== ========== ====
Level      Draw     Before     After      Bar
========== ======== ========== ========== ====
xf_core    all      25 of 30   26 of 30   26
xf_core    control  17 of 20   17 of 20   14
xf_station all      29 of 30   30 of 30   26
xf_station control  18 of 20   18 of 20   14
========== ======== ========== ========== ====

Two survivors were answered with better tests. The ``marks`` run now cuts a
frame at phase 40, before the engine's read, and checks that the three model
packets pending for the next frame are counted late; this catches an
inverted ``read_done_q`` in the engine's drop logic and chains that dump while
stopped. The ``packets`` run now sends bit 63 with ``tlast`` in a body beat and
saturates the malformed count with 260 one-beat packets, which also brought
branch coverage from 322 of 324 to 324 of 324 at the top.

Survivors left, each judged to change nothing at the ports:

- a chain clock gate's scan enable stuck at 1 (power only);
- the sign bit of one pre-accumulator inverted: it adds 8,192 a cycle
  modulo 2^14 over an even 512-cycle dump interval, which cancels;
- ``!hold`` stuck at 1 in ``acc_bank``: the packetizer never fetches between
  a swap and phase 32, so the hold is redundant seen from the top;
- ``!ram_we`` stuck at 1: one extra tick of the drain's datapath clock after
  the final write, overwritten before use;
- one bit of the drain tap or chain index flipped every cycle: sampled in a
  fixed phase of the read and write rhythm, so it cancels;
- lost resets on the swap pipelines, which the interface's shortest reset of
  8 cycles flushes (an earlier reading here said any reset of 3 cycles or more,
  which R22 corrects).

A seventh, ``fetch_left`` in ``acc_bank``, was judged harmless by reading and
is now caught (see below).

Coverage: lines 888 of 888 and branches 324 of 324 at the top, 409 of 409
and 159 of 159 in the partition; no exclusion is used. All twelve runs pass
from three random starts and from all ones, and on both levels' synthesized
and final netlists in the sign-off gate simulation (runs R06 and R08).

The ``fetch_left`` survivor
---------------------------

The survivor is mutant 100 of the control draw at the top. In ``u_station6``
bit 1 of the value that ``fetch_left`` takes outside reset is inverted, in
every cycle and not only at the fetch. Our earlier reading (a fetch of 18
words) was wrong. The count loads as 18 and its bit 1 toggles in every cycle
that the fetch waits, so a fetch whose first word follows an even wait returns
16 words and one that follows an odd wait returns 14. The packetizer then
waits for two words that never come, and no further packet is sent. A drain
holds the SRAM port for 162 cycles, so a pause in mid-fetch is always even,
and only a fetch that arrives while a drain or the swap hold is under way can
wait an odd number of cycles. In the twelve runs no fetch of station 6 did.

The new bench run ``drainwait`` makes such fetches on purpose. Its first
readout runs while the next integration dumps, and ``res_tready`` lets each
packet out in a burst of exactly 17 cycles, so the next fetch follows at a
fixed distance. Chains 1 and 3 of every station reach the middle of a drain
one cycle apart, so every partition has one fetch with an odd and one with an
even wait. The expected packets come from the reference model as in every
other run. The run checks only what the interface asks of a fetch that meets a
drain: every packet arrives whole and correct, and nothing is dropped. The
distance from a burst to the fetch (19 cycles) is not specified and was taken
from the RTL. The aim is the middle of the drain, so it can be off by about 70
cycles before the run stops covering this case, and the run would not show
that.

We first applied the same edit to station 6 in a copy of the RTL under
``build/mutant_survivor`` and ran the bench on it with
``RTL_DIR=build/mutant_survivor/rtl_mutant tests/bench/run.sh``. The twelve
old runs pass on the copy, as in the sign-off run, and ``drainwait`` fails.
With the design's assertions left out, as in the mutant check, it fails with
``cycle 36048: 31 of 82 packets received`` (packet 31 is chain 1 of station 6,
the first fetch with an odd wait). With them built in, the packetizer's
assertion fires first, when the next readout starts. The same edit in station
0 or station 3 instead fails with 1 and 16 of 82 packets received. Then the
mutant check ran again with ``signoff run signoff/xf_core.toml --only mutants
-j 3``, and reported mutant 100 as ``caught,test=drainwait``:

======= ========== ========== ====
Draw    Before     After      Bar
======= ========== ========== ====
all     26 of 30   26 of 30   26
control 17 of 20   18 of 20   14
======= ========== ========== ====

The "all" figure stays where it was, since this survivor is in the control
draw. ``make bench`` passes all thirteen runs on the RTL (``drainwait`` also
from three random starts and from all ones), ``make check-cases`` finds the
committed cases equal to the generator's, and the model tests pass with the
run count and cycle bound raised to 13 runs and 400,000 cycles. The sign-off
bench check passes with the thirteen runs in 13.4 s together. The partition's
bench list (``designs/xf_station.json``) does not have the run yet, and the
partition's mutant check was not run again.

The bench holds twelve runs at most, which the sign-off command's design check
enforces, so ``drainwait`` no longer stands as a thirteenth run: its case follows
the ``clamp`` case in the run ``test=clamp``, each part from its own reset
(``res_tready`` is held low through the second reset). On the RTL the joined run
passes, also from three random starts and from all ones. On the copy with the
mutant in station 6 and without the design's assertions it fails with
``cycle 71436: 113 of 164 packets received``.
