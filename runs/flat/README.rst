Flat timing reports
===================

These reports are those of run R18, ``make signoff`` from a clean checkout at the
commit of release 1.1 (see the README's release table). They were written by
``make flat-core`` (``scripts/flat_timing.tcl`` and ``scripts/boundary_skew.tcl``): both levels' final netlists, the top's parasitics and
each partition copy's parasitics read by ``-path``, one mode and corner a session, with
the top's SDC of that mode. ``summary.txt`` gathers the four sessions. In each session
folder, ``setup_paths.txt`` and ``hold_paths.txt`` hold the worst paths,
``*_ends.txt`` the worst endpoints, ``boundary.txt`` the clock arrival at the
registers on each side of every partition port, and ``check_setup.txt`` and
``electrical.txt`` are empty because nothing was reported.

``budgets.rst`` is the port budget table of the same run (``make budget-table``,
``scripts/budget_table.py`` over ``scripts/port_shares.tcl`` and
``scripts/pin_wires.tcl``); it says how each share is measured. Both are written into
``build/flat`` and copied here by ``make record-flat`` after the run.
