R06: partition signed off with the scan budget from the routed top
===================================================================

R04 left two items open on the partition, both scan ports in functional mode
at SS: -46.6 ps from ``scan_in`` to the first flop of a chain and -23.6 ps
from the last flop to ``scan_out``, against a budget of 780 ps on each side.
That budget had come from the repeater figure of the other spine wires
(1.06 ps per um), which put the top's share at 782 ps.

Flat timing of the routed top (R05.5) showed the scan paths with at least
83 ps to spare end to end. The top drives its scan nets through BUFx12f
repeaters, and a timing run of our own through the partitions' ``scan_in``
pins at SS found the farthest pin reached 155 ps after the west pin, about
0.5 ps per um. The top's share is then 470 + 155 x 1.05 + 30 = 663 ps, so the
partition's functional scan budget is now 700 ps on each side (commit
83ab94c). The layout did not change.

===================================== ============ ===========
Figure                                780 ps (R04) 700 ps
===================================== ============ ===========
setup, func, SS                       -46.6 ps     +29.5 ps
output setup, func, SS                -23.6 ps     met
hold, worst                           +8.0 ps      +8.0 ps
===================================== ============ ===========

The whole sign-off run on this database ended::

    SIGNOFF PASS xf_station: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with IR drop 0.31% (VSS, limit 0.75%), power 19.48 mW (11.0 mW of it the two
SRAMs, an estimate from their typical-only view) and the figures written to
``runs/signoff.csv``. The report lines are in ``runs/signoff_xf_station.txt``.
