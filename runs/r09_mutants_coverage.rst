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
- lost resets on the swap pipelines, which any reset of 3 cycles or more
  flushes (the interface asks for 8);
- ``fetch_left`` in ``acc_bank`` one bit off: by reading, a fetch returns 18
  words instead of 16 and the packetizer ignores the extra two. This one is
  not confirmed by a run, and only a check at the partition's readout port
  could catch it.

Coverage: lines 888 of 888 and branches 324 of 324 at the top, 409 of 409
and 159 of 159 in the partition; no exclusion is used. All twelve runs pass
from three random starts and from all ones, and on both levels' synthesized
and final netlists in the sign-off gate simulation (runs R06 and R08).
