R14: release runs
=================

``signoff run --release`` ran whole at both levels on the build of run R13 (the clean
checkout at 0ef6ffc), each with its own ``--out``: the partition at 0ef6ffc (``-j 4``,
beside the top's sign-off of R13), and the top at 71508fc (``-j 11``), after the top's
record had been renewed from that build. Between the two commits nothing that the
layouts read changed. The release bars allow no open item; the one row of
``signoff/pending`` belongs to the project's port budget table, which the sign-off
command does not judge. Both runs passed the record check against ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS xf_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xf_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============ ========== =========== ========== ========== ========= ========= ===========
Level        Setup, SS  Hold, FF    Power, TT  IR drop    Cells     Mutants   Run time
============ ========== =========== ========== ========== ========= ========= ===========
xf_station   +21.1 ps   +4.3 ps     19.28 mW   0.26%      24,935    30 of 30  about 50 min
xf_core      +76.3 ps   +6.0 ps     157.6 mW   1.50%      11,754    26 of 30  about 53 min
============ ========== =========== ========== ========== ========= ========= ===========

Mutants are the "all" draw (the control draw caught 18 of 20 at both levels). The
top's figures count the partitions through their timing views and, for power,
through the partition's own run (19.28 mW each). Its levels check read the partition's
whole run of R13 on the same GDS and RTL. The full check lists of these runs were
committed as ``signoff_release_xf_station.txt`` and ``signoff_release_xf_core.txt``;
those files now hold the release runs of R15, on a build equal to R13's, whose verdicts
and figures are the same. The hand-off
views of this build and their read-back are in run R11.
