R11: hand-off views of both levels
==================================

``make handoff`` copies both levels' final views into ``build/handoff/``, writes
the top's own timing models and abstract from its routed database, reads every
view back in fresh timer sessions and ends with ``build/handoff/MANIFEST.tsv``.
The manifest gives each file's sha256, size, commit (with a flag for a dirty
tree) and the run that wrote it. For this run, ``HANDOFF_FROM`` pointed at the
build of a separate clean checkout at 6e98437, made by ``make signoff`` from
20:01 UTC. Packing and read-back took 19 s. Without ``HANDOFF_FROM``, ``make
handoff`` first brings this checkout's own build through ``views-station`` and
``gds-core``. Its timing rows need that build's sign-off report, so it is run
after ``make signoff``, and those rows fail without one.

Contents
--------

==================  ==========================================  ==========================================
View                ``xf_station/``                             ``xf_core/``
==================  ==========================================  ==========================================
GDS                 the partition's ``6_final.gds``             ``6_final.gds`` with the eight copies merged
Abstract LEF        the opened copy that the top was routed on  written here, with windows at the pins
Liberty SS, TT, FF  ``views-station``, one corner a session     written here, one corner a session
Netlist             ``6_final.v``                               ``6_final.v``, with ``xf_station.v`` beside it
SPEF                ``6_final.spef``                            ``6_final.spef``
SDC                 ``func`` and ``shift`` from constraints/    ``func`` and ``shift`` from constraints/
==================  ==========================================  ==========================================

Both GDS files, the partition's abstract and Liberty, and all four SDC files are
byte for byte the ones that this build's sign-off read, and the manifest marks
them so. The top's models (``flow/xf_core/views.tcl``) are written from
``6_final.odb`` with the cells, the SRAM and the partition's model of the same
corner, the top's SPEF and the ``func`` constraints less ``set_driving_cell``,
as the partition's are. The model would otherwise count that cell into every
arc, while the chip times its own drivers.

Abstracts
---------

``write_abstract_lef`` covers the top's pins whichever way it is asked.
``-bloat_occupied_layers`` closes M1 to M9 over the whole die. With the default
bloat factor, or a factor of 0 (34 MB of LEF), all 226 signal pin shapes still
lie under an obstruction of their own layer. We therefore hand over opened
copies at both levels. ``flow/xf_core/open_pins.py`` now cuts each window from
the nearest edge of the obstruction, so it serves the top's west and east pins
on M4 and M6 as well as the partition's south-edge pins on M5. The partition's
copy came out byte for byte as before on both builds, so the top's layout does
not restart.

Read-back
---------

``scripts/handoff_check.tcl`` runs through the router's timer, one session a
level for the pins and one a mode and corner for timing. The timing sessions
read the top's netlist with the partition's Liberty of that corner, the top's
SPEF and SDC, and compare the worst slack with the same mode and corner of
this build's sign-off report. The margin is 5 ps, half a percent of the 941 ps
period. Only the extraction and the timer differ between the two, so a wider
gap means that a view is not the one that was signed off.

======  ======  ======  ==============  =============  ==========  =======
Mode    Check   Corner  Read back (ps)  Sign-off (ps)  Difference  Verdict
======  ======  ======  ==============  =============  ==========  =======
func    setup   SS      65.9            66.3           -0.3        PASS
shift   setup   SS      5594.4          5595.3         -0.9        PASS
func    hold    FF      6.8             6.2            +0.6        PASS
shift   hold    FF      6.8             6.2            +0.6        PASS
======  ======  ======  ==============  =============  ==========  =======

Every driver with a load has parasitics in the top's SPEF. Six driver pins of
the top (``_12940_/SN`` and five ``CON`` pins of full adders) are left open in
the netlist, so they have no wire and are not counted as gaps.

The pins sessions compare the netlist's ports, the LEF's signal pins and the
pins of all three Liberty models bit by bit, with their directions, and check
that every LEF pin touches the outline with no obstruction of its layer over
it. They also read the top's own LEF and Liberty, and the partition's SPEF and
both of its SDC files::

    pins xf_station: netlist 169, LEF 169, slow 169, typical 169, fast 169, reachable 169: PASS
    pins xf_core: netlist 226, LEF 226, slow 226, typical 226, fast 226, reachable 226: PASS

Bad inputs
----------

A copy of the hand-off with the partition's slow Liberty cut to its first
200,000 bytes::

    $ make handoff-check HANDOFF=build/handoff_bad HANDOFF_FROM=<build of the clean checkout>
    pins-xf_station: no result, exit 1, [ERROR STA-0164] build/handoff_bad/xf_station/xf_station_slow.lib line 5481, syntax error: a string has no end: FAIL
    pins-xf_core: no result, exit 1, [ERROR STA-0164] ... line 5481, syntax error: a string has no end: FAIL
    func-SS: no result, exit 1, [ERROR STA-0164] ... line 5481, syntax error: a string has no end: FAIL
    shift-SS: no result, exit 1, [ERROR STA-0164] ... line 5481, syntax error: a string has no end: FAIL
    timing func FF hold: read back 6.8 ps, sign-off 6.2 ps, difference +0.6 ps: PASS
    timing shift FF hold: read back 6.8 ps, sign-off 6.2 ps, difference +0.6 ps: PASS
    make: *** [flow/handoff.mk:53: handoff-check] Error 1

During development the check also failed on each of these: the partition's
abstract as ``write_abstract_lef`` writes it (169 pins under an obstruction),
the top's LEF less ``res_tlast`` ("LEF lacks 1 ports"), a SPEF cut short (syntax
error) or less one net (one driver without parasitics), and these views
against the sign-off report of the earlier database (+16.5 ps at func SS). The
earlier database itself, packed the same way, read back within 1.2 ps of its
own sign-off (R08).

Not signed off, and not checked
-------------------------------

- This build does not sign off. Both levels fail ``electrical`` on slew at the
  scan enable's flops at SS (12 pins of the partition at 400 ps, 41 of the top
  at 338 ps, against 320 ps), and the top fails ``levels`` with the partition.
  These views are therefore those of an unsigned database.
- The read-back does not read GDS. KLayout showed the top cell ``xf_core`` with
  eight ``xf_station`` instances. The two ``fakeram_256x64`` cells in each copy
  are empty, since the platform has no layout for them.
- The SDC files source the sign-off command's ``sdc.tcl`` for
  ``at_mean_arrival``, so they load only where that file is installed.
- The top's supply pins on M8 and M9 lie under the abstract's obstructions, as
  the partition's do on M6. The top joins the partition's with
  ``add_pdn_connect``, and the chip's grid would have to do the same. No
  chip-level routing or grid was tried on the top's abstract.
- The TT models are checked for pins only, not timed.
- The hand-off ran in a checkout with other work in progress, so the files it
  wrote itself carry the dirty flag.

On the build of run R13
-----------------------

``make handoff HANDOFF_FROM=<clean clone>/build`` was run again on the build of run R13
(clean checkout at 0ef6ffc, pulled to 71508fc for the renewed record; the manifest marks
the clone dirty because ``make signoff`` rewrites ``runs/flat/budgets.rst`` in it). The
first read-back failed the 5 ps margin on setup at SS: 70.0 ps read back against 76.3 ps
at sign-off in ``func``, and 5,592.9 against 5,605.5 ps in ``shift``, on the same worst
path (``u_engine.g_ring[0].delay_rate[1]`` to ``u_engine.sum_low_q[15]``). Sign-off times
with its own extraction, which sets the resistance of every cut layer, and the hand-off
had packed the flow's ``6_final.spef``. The hand-off now packs the parasitics that
sign-off extracted and timed with (one file serves every corner), and reads them back:

.. code-block:: text

   pins xf_station: netlist 169, LEF 169, slow 169, typical 169, fast 169, reachable 169: PASS
   pins xf_core: netlist 226, LEF 226, slow 226, typical 226, fast 226, reachable 226: PASS
   timing func SS setup: read back 76.3 ps, sign-off 76.3 ps, difference +0.0 ps: PASS
   timing shift SS setup: read back 5605.7 ps, sign-off 5605.5 ps, difference +0.2 ps: PASS
   timing func FF hold: read back 5.4 ps, sign-off 6.0 ps, difference -0.6 ps: PASS
   timing shift FF hold: read back 5.4 ps, sign-off 6.0 ps, difference -0.6 ps: PASS

The manifest holds 20 files. Flat timing still reads the flow's extraction, which is the
more pessimistic of the two on the top's worst path.

Later change
------------

Run R16 added SDC copies for each level, mode and corner that load without the sign-off
tool, reads the partition back as well, and prints the level in each timing line.
