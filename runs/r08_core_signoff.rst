R08: top signed off with the partition's own run
================================================

The top's layout is that of R05.5. Its first whole run (R05.5) failed only
``levels``, because no run of the partition's own had judged the partition GDS
merged into the top, and ``record``. After the partition passed (R06), the
top's configuration reads that run's report for ``levels`` and for the power
of each partition copy, and the whole run on commit f30a639 ended::

    SIGNOFF PASS xf_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================= =======================
Figure                  R08
======================= =======================
setup slack, SS         +49.4 ps (partition Liberty views)
hold slack, FF          +9.9 ps
clock latency, skew     391 ps, 15.6 ps
IR drop                 1.52% (limit 2.25%)
power                   159.2 mW, the eight partitions included
cells, both levels      211,180
top's own cell area     3,237.6 um2
wire                    153.6 mm
======================= =======================

The run took 53 minutes at ``-j 12``, most of it in the DRC deck. The
report lines are in ``runs/signoff_xf_core.txt`` and the figures in
``runs/signoff.csv``. The project's target checks all pass on these layouts
(``runs/targets.txt``), with the two levels' IR drops adding to 1.82% of the
3% limit.
