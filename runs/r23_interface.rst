R23: interface specification against the RTL, and the commit points
====================================================================

After release 1.1 the interface specification was read against the RTL, port by
port and register by register. The ports, packet formats, parser errors, reset
timing, readout rules and the register bus's write phases matched. Four places
did not, and they are review rows DR-37 to DR-40. The most serious was the
register table, which gave every ``DELAY``, ``PHASE`` and ``RATE`` field as
copied at ``frm_strobe``. In a partition-level simulation a ``DELAY`` write
(fraction 5, integer 400) in phase 4,000 of frame 1 gave frame 2 the new fraction
with the old integer delay of 320, and frame 3 the integer 400. The delay line
takes the integer delay from the shadow in phase 3,904 of the frame before, when
it fetches the words for the new read position, and the plan says so. The
interface now gives every commit point, and the RTL is unchanged.

The front-end unit bench had written the shadows early in each frame, as the
model engine does, so it could not tell where the commit points lay. On copies of
the delay line that take the integer delay in phase 3,903 or 3,905, every test
passed. The bench now takes each field at its commit point, and a new test
(``test=commits``) writes each field either in the last cycle that meets its
commit point or in the first that misses it:

.. code-block:: text

   checks: window 115303, z 115302, corrected 115300, flag cycles 122870
   frames checked 29, delay jumps up 13 down 11, largest 7241
   writes at the commit point and one cycle after: fraction 20 and 11, phase and rate 16 and 15, integer delay 17 and 13
   BENCH PASS

With the fraction taken one cycle late (the interpolator reading only its active
copy) the random, jump, reset and commit tests all failed. With the integer delay taken one cycle early or late
only ``test=commits`` failed, at the first sample of the frame that took the
wrong delay:

.. code-block:: text

   FAIL window at n=7574 (cycle 7577): got 74, expected a2      (phase 3,903)
   FAIL window at n=8423 (cycle 8426): got 3d, expected fa      (phase 3,905)

``tests/unit/front/run.sh`` now builds both copies and requires ``test=commits``
to fail on each, so ``make unit`` and CI run it. The other front-end tests passed
unchanged with the bench's new commit model.

Not run: the half-range boundary of the frame and integration comparisons (a
target exactly 2^31 frames or 2^15 integrations ahead counts as started) and the
wrap of a fetch past word 127 were read from the RTL. The core never fetches
across word 127, since the packetizer starts each fetch at c·LAGS.

The same session added the fan-out check of the two lost-reset mutants, which is
recorded with the property runs in `r22_survivors.rst`_.

.. _r22_survivors.rst: r22_survivors.rst
