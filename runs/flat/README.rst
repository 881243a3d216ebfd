Flat timing reports
===================

These reports were written by ``make flat-core`` (``scripts/flat_timing.tcl`` and
``scripts/boundary_skew.tcl``) on the layouts of runs R05.5 and S6 (R06): both
levels' final netlists, the top's parasitics and each partition copy's
parasitics read by ``-path``, one mode and corner a session, with the top's SDC
of that mode. ``summary.txt`` gathers the four sessions. In each session
folder, ``setup_paths.txt`` and ``hold_paths.txt`` hold the worst paths,
``*_ends.txt`` the worst endpoints, ``boundary.txt`` the clock arrival at the
registers on each side of every partition port, and ``check_setup.txt`` and
``electrical.txt`` are empty because nothing was reported.
