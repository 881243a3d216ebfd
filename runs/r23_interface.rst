R23: interface specification against the RTL, and the benches at its edges
==========================================================================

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

Faults at the specification's edges
-----------------------------------

To find more statements that no test pins down, fifteen one-line faults were
made in copies of the RTL, each moving one edge of the interface specification
by a cycle or one boundary value. Every copy ran through the unit benches and,
where those missed it, all twelve runs of the locked testbench. Eight passed
both. A directed bench outside the repository showed that each of the eight
changes what the ports show, so none is equivalent:

================ =================================== ==============================================
Fault            Edit                                Statement that it breaks
================ =================================== ==============================================
delay_alias      ``DELAY`` decoded from 4 index bits  a write to any other index is ignored
commit_bypass    run bit taken from the bus in the   the commit copies the old shadow value
                 commit cycle
swap_edge        fetch start ignores the swap        a fetch one cycle before ``frm_swap`` reads the
                                                     integration that ends there
fetch_wrap       fetch counter stops at word 127     a fetch past word 127 continues at word 0
halfcfg          integration distance 0x8000 taken   late at 2^15 or more ahead
decidelate       packet in the decision cycle judged a packet in phase 3,968 is judged as stopped
                 as running
halfmodel        frame distance 2^31 taken           late unless 2 to 2^31-1 ahead
realignload      realignment at the read keeps the   a realignment clears every loaded model
                 loaded flag
================ =================================== ==============================================

The first four show only at the partition's ports, since the top never writes an
index above 3 or in a commit cycle, never fetches within 128 cycles of a swap,
and starts every fetch at c·LAGS. The last four change the status packet's late
count or whether an integration starts. Of the other seven, six were caught by
the unit benches (the delay line's read lag, the fraction commit, the readout
cut-off, the packet buffer, the clamp count and ``cmd_tready`` at R+3), and one,
the NCO's strobe taken a cycle early, only by the locked testbench.

The partition bench now writes stray registers before the first frame in every
test, and has a ``commits`` test (a ``CHAIN_CFG`` stop in phase 7 of a swap
frame, not committed, and a start in phase 6, committed) and a ``fetches`` test
(one and two cycles before ``frm_swap``, from ``rd_addr`` 120 and 144). The top's
run-control and model-engine benches send targets at both half-range boundaries,
a copy of the start packet in phases 3,968 and 3,969 of the deciding frame, and a
realigning mark at port phases 64 to 66 of the frame before a load. Each fault is
now a faulty copy in ``tests/unit/station/faults.sh`` or
``tests/unit/top/faults.sh``, and fails as it must:

.. code-block:: text

   pass  delay_alias: the groups bench fails as it must (bc_out does not follow smp_data with the reset model)
   pass  commit_bypass: the commits bench fails as it must (BENCH FAIL cycle [0-9]*: integration 1 word [0-9]*: got)
   pass  swap_edge: the fetches bench fails as it must (integration [0-9]* word [0-9]*, fetched one cycle before frm_swap: got)
   pass  fetch_wrap: the fetches bench fails as it must (integration [0-9]* word [0-9]*, fetched from rd_addr 120: got)
   pass  halfcfg: the run_control bench fails as it must (integration 32868 named in phase 500: late 0, expected 1)
   pass  decidelate: the run_control bench fails as it must (integration 0 named in phase 3968: late 1, expected 0)
   pass  halfmodel: the model_engine bench fails as it must (model packet for frame [0-9]*: late 0, expected 1)
   pass  realignload: the model_engine bench fails as it must (loaded\[[0-7]\] is 1 at frame)

The work on these benches found three more places where the specification was
open or wrong, now corrected: ``CHAIN_CFG``'s shadow is read in phase 7, not 8
(in effect from 8); what a packet accepted in the decision's phase does; and
which bank a fetch reads after a swap that starts an integration from the
stopped state (DR-41). The bench checks a stop written in phase 7 and a start in
phase 6, and a copy with the register bus one cycle slower failed the phase-6
case.

The partition bench's ``commits`` test then gained a fetch 522 cycles after the
swap that starts integration 2 from the stopped state, which must return
integration 0. A copy whose banks stay put at such a swap (``stopped_swap``)
passed all twelve runs of the locked testbench and fails the bench; it is built
without the RTL's own assertions, since the bank's assertion on unfinished banks
stops the run at the first read of the stale bank, before a word reaches the
port.

Second round
------------

Sixteen more one-line faults went to the result packets, the parser's errors,
frame marks, the clamp, groups and the reset. Five were caught by the unit
benches (status fold saturation and number, the own-stream depth of a
five-chain group, a concatenated chain's valid at a boundary, the top's reset
pipeline), one only by the locked testbench (a realigning mark left
uncounted), and three are equivalent at the ports: ``res_tlast`` without its
reset is reloaded in the cycle that ``res_tvalid`` rises, the readout merge's
valid without its reset is empty within four cycles of a reset and read only
thousands of cycles later, and a bank's fetch hold released one step early
still waits for the drain. Seven passed every bench and all twelve locked
cases:

================ ====================================================== ==========================
Fault            Edit                                                   Now caught by
================ ====================================================== ==========================
core_len13       length field's top bit dropped                         ``len8193``
pkt_lateor       a late event and unread drops in one cycle count once  ``latecoincide``,
                                                                        packetizer bench
pkt_statrst      a waiting status packet survives reset                 ``statreset``,
                                                                        packetizer bench
rc_mark3968      no realignment by a mark in phase 3,968                ``mark3968``,
                                                                        run-control bench
rc_decidedlate   a stop for I+1 in the decided window counted late      run-control bench
me_clamp319      an integer delay of 319 not clamped                    ``clamp319``,
                                                                        model-engine bench
cp_skiphead      skipping ends at a header, not at ``cmd_tlast``        ``skiphead``,
                                                                        parser bench
================ ====================================================== ==========================

The named cases are directed cases (``tests/directed``), written at test time
with the reference model and run on the locked testbench unchanged (``make
directed``, 45 s, a step of CI). The length field's top bit shows in no unit
bench, since none holds the top's glue, so ``len8193`` is its only test. Each
fault is a faulty copy in ``tests/directed/faults.sh`` or
``tests/unit/top/faults.sh`` and fails as it must:

.. code-block:: text

   pass  core_len13: the len8193 case fails as it must (extra packet 0 )
   pass  pkt_lateor: the latecoincide case fails as it must (packet 40 beat 0: got 1_a000000003)
   pass  pkt_statrst: the statreset case fails as it must (packet 0 beat 0: got 1_a[0-9a-f]*000a expected 0_9)
   pass  rc_mark3968: the mark3968 case fails as it must (packet 0 beat 1: got)
   pass  me_clamp319: the clamp319 case fails as it must (packet 0 beat 1: got)
   pass  cp_skiphead: the skiphead case fails as it must (packet 0 beat 0: got 0_9[0-9a-f]*0005 expected)
   pass  decidednext: the run_control bench fails as it must (integration 105 named in phase 4000: late 1, expected 0)

The packetizer bench failed once on the correct RTL with another simulator seed:
it cleared its reference counts in the cycle that ``rst_n`` rose, before the
reset reached the packetizer, and counted an event twice. It now clears them
when the packetizer's own reset ends. Writing the cases left five points of the
interface open, now stated (DR-42).

Not run: the NCO's strobe fault is caught only by the locked testbench (11 of
its 12 runs), and the realigning mark's count only by its ``marks`` case, since
the unit benches check ``bc_out`` with phase 0 and rate 0 and hold the loaded
flags in the run-control bench. A mark in phase 3,968 meeting a start decision
was run once outside the benches.

The same session added the fan-out check of the two lost-reset mutants, which is
recorded with the property runs in `r22_survivors.rst`_.

.. _r22_survivors.rst: r22_survivors.rst

CI
--

CI passed in a fresh clone with an empty ``HOME`` at 8237a05 (10 steps, 16
minutes), at dea3cf0 (16 minutes) and at 1145be4 with the directed cases as a
step of their own (11 steps in 15 minutes; the unit step 48 s, the directed
cases 30 s, the property runs and fan-out check 22 s). The commits after 1145be4
change only the README, the make help text and this record.
