R22: unit tests for the mutant survivors, and make signoff at c86da84
=====================================================================

The sign-off's mutant check runs the locked testbench only, so a survivor there
can only be answered by the unit benches. After release 1.1 the check left eight
survivors over both levels (R20's build, read from each level's
``mutants/mutants.csv``). One is the phase accumulator's, covered since R19. Of
the other seven, five change logic and two drop a reset. We wrote each of the five
as an edit of a copy of ``rtl/`` and ran the partition's unit benches on the copy.
The edit applies to every instance of the module, where the mutant changed one,
and for mutant 18 to the sum of every lag, where the mutant changed one chain's.
As a check that a copy carries the mutant's fault, the locked testbench's twelve
runs must still pass on it, as they did on the mutant. The two lost resets were
argued from the RTL and checked by bounded property runs.

==========  ======  ==============================================================================  ===========================================
Level       Mutant  Change                                                                          Now
==========  ======  ==============================================================================  ===========================================
xf_core     16      bit 3 of ``phase + rate`` inverted (``phase_nco``)                              caught by the phase bench (R19)
xf_core     18      bit 13 of the pre-accumulator's real sum inverted (``lag_chain``)               caught by the new lag chain bench
xf_core     19      ``!hold`` stuck at 1 in ``fetch_go`` (``acc_bank``)                             caught by the partition bench (``groups``)
xf_core     27      ``!ram_we`` stuck at 1 in ``read_return`` (``acc_bank``)                        caught by a new activity check
xf_core     91      bit 0 of ``drain_chain`` inverted in every cycle without a dump (``acc_bank``)  caught by a new activity check
xf_core     104     ``swap_pipe`` not reset (``delay_line``)                                        equivalent under the interface's reset rule
xf_station  94      ``z_swap`` not reset (``frac_interp``)                                          equivalent under the interface's reset rule
xf_station  110     bit 1 of ``drain_tap`` inverted in every cycle without a dump (``acc_bank``)    caught by a new activity check
==========  ======  ==============================================================================  ===========================================

What was added
--------------

The partition's unit bench (``tests/unit/station/station_tb.sv``) already failed
on one of the copies. Mutant 19 lets a fetch that arrives between the swap and
the final drain read the bank before its last dump is written. The top never
fetches in that window, but the partition's interface allows it, and the
bench's readouts at the swap fetch there.

Mutant 18 adds 2^13 in every cycle modulo 2^14, which cancels over the
partition's 512-cycle dump interval. A new bench, ``lag_chain_tb.sv``, drives two
concatenated chains with restarts at random spacing, stops of the run clock,
boundaries and lone dumps, and checks every dump tap by tap against sums it
keeps from the input history (about 3,100 dumps a seed, 1,300 of them after an
odd interval).

Mutants 27, 91 and 110 change nothing that the ports show, only power: the
first clocks the drain datapath once more after the final write of every drain
(during a drain the gate is open anyway), the other two
toggle the drain's chain select or the tap select of all five chains in every
cycle, and the pair is taken only in the cycles where the select is right. The
partition bench now checks that the drain select (chain and tap) moves at most
once in two cycles and that the drain datapath's clock ticks only while a drain
runs or in the cycle that returns an SRAM read. Both checks read signals inside
the partition.

Mutant 91 is the one whose copy we could not take from its report alone. As
plainly read (``rtl/acc_bank.sv:106``, the output of the multiplexer of
``if (drain_tap == ...)``), the bit is inverted only at the drain's tap steps.
Such a copy reads the wrong chain's pair for every other word, and the locked
testbench fails on it with the fault in ``u_station4`` alone, as the mutant had
it (``lags``, packet 20, 8 of 17 beats wrong), so it is not what the mutant did.
With the bit inverted in every cycle without a dump, the form of mutant 110's
report, ``lags``, ``clamp`` and ``workload`` passed with the fault in
``u_station4`` alone. We chose that copy because it survives like the mutant,
not because the report says so, and did not read the mutated netlist. The script
therefore makes both: ``drain_chain`` (every cycle), caught by the activity
check, and ``drain_chain_steps`` (tap steps only), caught on its data. Each copy
that stands for a mutant (all but ``drain_chain_steps``), with the edit in every
instance, passed all twelve runs of the locked testbench
(``RTL_DIR=... tests/bench/run.sh``).

``tests/unit/station/faults.sh`` makes each faulty copy
(``tests/unit/station/faulty_copy.py``) and requires the named bench to fail with
the named message; ``make unit``, a step of CI, runs it. The benches pass on
``rtl/`` and failed on every copy:

.. code-block:: text

   accum_sign   BENCH FAIL cycle 125: lag 0: got re -8164 im -9, expected re 28 im -9
   fetch_hold   BENCH FAIL cycle 12594: integration 0 word 0: got 0000000000000000, expected 00000156fffffe4a
   read_return  BENCH FAIL cycle 9178: drain datapath clocked with no drain and no read returning
   drain_chain  BENCH FAIL cycle 23: drain select moved in two cycles in a row
   drain_chain_steps  BENCH FAIL cycle 12766: integration 0 word 1: got 000000c20000017c, expected 00000266fffffdf4
   drain_tap    BENCH FAIL cycle 23: drain select moved in two cycles in a row

On the ``fetch_hold`` copy the bench reports words 0 to 5 wrong, and then the
design's own assertion in ``acc_bank`` stops the run, about 5 cycles after the
bench's first failure. The script itself failed
once on a bad input: told to expect the ``groups`` run to fail on the
``accum_sign`` copy, which it passes, it reported ``FAIL`` and exited 1.

The two lost resets
-------------------

Mutants 104 and 94 drop the reset of the swap pipeline in the delay line and of
the swap flag in the interpolator. The frame swap reaches the partition through
the hub's ``frm_swap`` register, which has no reset, from ``run_control``, which
the top's own reset clears. Counting edges from the first edge that samples
``rst_n`` low at the top: the partition's ``rst_q`` is low after edge 3 and
``run_control``'s swap after edge 4, so ``frm_swap`` is low after edge 5 and the
partition's port register after edge 6, and an unreset three-stage pipeline
behind it holds only zeros after edge 9. With the interface's shortest reset of
8 cycles, ``rst_q`` stays low until edge 11, so the pipeline is flushed two
cycles before the partition leaves reset. The interpolator's flag is fed from
the pipeline, which resets at edge 4 in that mutant, so it is 0 after edge 5.
Seen at the ports, both mutants are equivalent to the RTL for every reset that
the interface allows, and no test can tell them apart. A reset of 5 cycles or
fewer with a swap in flight could show mutant 104, and only a reset of one cycle
mutant 94, since the rotator is reset from edge 5 as well. This corrects R09,
which gave 3 cycles as the shortest reset that flushes these pipelines.

``make lost-resets`` (``tests/formal/run.sh``) checks the flush with bounded
property runs in SymbiYosys (Yices, with latches and gated clocks modelled, and
``clk`` changing in every solver step, two steps a cycle) on the whole core with each mutant's reset dropped (``faulty_copy.py``, with the
design's own concurrent assertions stripped, which the formal front end cannot
read). From any state, the core runs for 4 cycles, ``rst_n`` is held low for the
given number of cycles, and as each partition leaves reset the unreset register
must hold 0. A further assertion requires all eight partitions to have left reset
within the run's 24 cycles, so no run passes without reaching the check. The
runs gave what the reading predicts:

.. code-block:: text

   pass  swap_pipe_8: holds with a reset of 8 cycles
   pass  swap_pipe_6: holds with a reset of 6 cycles
   pass  swap_pipe_5: fails with a reset of 5 cycles, as it must
   pass  z_swap_8: holds with a reset of 8 cycles
   pass  z_swap_2: holds with a reset of 2 cycles
   pass  z_swap_1: fails with a reset of 1 cycles, as it must
   pass  rtl_swap_pipe_1: holds with a reset of 1 cycles
   pass  rtl_z_swap_1: holds with a reset of 1 cycles

The eight runs go side by side and took 17 s together, so ``make lost-resets`` is
now a step of CI. The two failures give a
trace at the first cycle out of reset (steps 23 and 15 of the solver), and a copy
of the harness with the check inverted failed at step 29, the first cycle out of
an 8-cycle reset, so the check is reached. The script failed once on a bad input:
with the design's assertions still in the copies, every run ended in an
elaboration error and the script reported ``FAIL`` for each.

The first version of the harness made its own clock from a global-clock
attribute that the SystemVerilog front end does not take. The solver could then
hold ``clk`` for any number of steps, so a run of 48 steps covered at most 24
cycles rather than exactly 24. Its passes still held for every trace with a
regular clock, and its results were the same, but the runs took 4 minutes. The
clock is now a small Verilog module read by the front end that takes the
attribute. The runs check the register as the partition leaves reset.

Fan-out check, added after R22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs alone leave one step of the argument to reading: while the partition is
in reset, the mutant's register may hold another value than the RTL's, and the
two designs reach the same state at the end of the reset only if no other state
takes that value in. ``tests/formal/reset_fanout.py`` now checks that step on
each mutant's core, flattened by Yosys with its synchronous resets folded into
the registers (``proc; flatten; opt_clean; opt_dff``): from the register's
outputs through logic alone, in each of the eight partitions, every register
reached must be reached only at its data input and must have a synchronous reset
ahead of its enable, driven by the same partition's ``rst_q``; no output, latch,
memory, black box or other state may be reached. With the runs, which show the
register equal to the RTL's in the first cycle out of reset, the mutant and the
RTL then hold the same state from that cycle on, for any start and any reset that
the interface allows. ``make lost-resets`` runs it beside the property runs
(30 s for all, on 15 cores):

.. code-block:: text

   pass  fan-out of u_delay_line.swap_pipe on the swap_pipe_reset copy: reaches only 1 register(s), each reset by rst_q: u_frac_interp.z_swap ($sdff) (in each partition)
   pass  fan-out of u_frac_interp.z_swap on the z_swap_reset copy: reaches only 1 register(s), each reset by rst_q: u_fringe_rotator.sample_swap ($sdff) (in each partition)
   pass  fan-out of u_delay_line.swap_pipe on the z_swap_reset copy fails, as it must: reaches u_station0.u_frac_interp.z_swap ($dff), which has no synchronous reset ahead of its enable

The third line is the check's bad input: on the copy whose interpolator flag has
lost its reset, the pipeline's only reader is a register without one, and the
check fails. The first netlist written left every reset as a multiplexer ahead
of a plain register, since ``opt_dff`` ran before the flattened port connections
were cleaned, and the check then failed on the RTL too; the netlist is now
cleaned first. The check reads the structure of the RTL as Yosys elaborates it,
not the synthesized netlist.

make signoff at c86da84
-----------------------

Commit c86da84 changes a comment in the top's clock balancing script, which the
flow's build keys take in, so both levels' layouts were built again. One
``make signoff`` ran from a clean clone at c86da84 with an empty ``build/``,
``HOME`` set to a folder that did not exist and the thread counts pinned, from
18:10 to 19:23 UTC on 2026-12-21:

.. code-block:: text

   PASS   station-layout  (174 s)
   PASS   core-layout  (250 s)
   PASS   budget-table  (60 s)
   PASS   signoff-xf_station  (1775 s)
   PASS   scan-shift-station  (22 s)
   PASS   scan-shift-core  (19 s)
   PASS   bench-starts  (242 s)
   PASS   reset-xcheck  (19 s)
   PASS   signoff-xf_core  (2360 s)
   PASS   targets  (19 s)
   xf_station: SIGNOFF PASS xf_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   xf_core: SIGNOFF PASS xf_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff finished 2026-12-21 19:23 UTC: 10 steps passed, 0 open, 0 failed

``make check-checksums`` on that build found all 16 files that the sign-off reads
equal to R20's, and ``scripts/report_figures.py`` gave every figure of
``signoff_figures.txt``. CI passed at c86da84 in a fresh clone with an empty
``HOME``, 9 steps in 16 minutes (the unit step 39 s), and at 0105c18, with the
property runs as a step of their own, 10 steps in 16 minutes (the unit step 36 s
and the property runs 16 s), and again at 28fdf85 and at 05d7df9, in 17 and
16 minutes. With the fan-out check added, CI passed at b28ef3f, 10 steps in 16
minutes (the property runs and the fan-out check 28 s).

What was not run
----------------

The sign-off's mutant check runs the locked testbench, so it still counts these
mutants as survivors; in the ``make signoff`` above it left the same eight as R21.
No simulation was run on a copy with either reset dropped, since no test within
the interface's reset rule can show them; the property runs above stand in.
