r18: make signoff of releases 1.0 to 1.4 and 2.0 from a fresh clone
=====================================================================

Run r18 is ``SIGNOFF_JOBS=5 make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone at commit fb53520, with the build folder on its own disk area. It
rebuilt releases 1.0 to 1.4 from the copies that ``eco/`` restores and
release 2.0 from its own sources, ran the six sign-off configurations, two at
a time with five jobs each, and every own check on the six databases, and
wrote the figures of the new configuration into ``runs/signoff.csv``.

The six configurations gave SIGNOFF PASS: release 1.0 with 29 checks,
releases 1.1 to 1.4 and 2.0 with 30 each (record is not applicable in a run
that writes it). Every build stage and every own check passed but the views
check of release 2.0, so the command ended with ``make signoff: FAIL in
views-check-2.0`` after 128 minutes, 01:30 to 03:38 UTC, with four threads
for the layout tools.

The 1.x files
-------------

``scripts/same_files.sh /var/cache/tpg_r16/flow build/flow`` compared the
46 hand-off files of releases 1.0 to 1.4 with those of the release run r16:
the five DEFs, the spare lists and spare map of releases 1.3 and 1.4, and
the abstracts, timing models, pin files, netlists and parasitics of the five
sets of views. Every one is equal (SPEF dates aside)::

    same    final/tpg_quadrant.def d09b71aabe648b61
    same    metal_eco/tpg_quadrant.def decfd0915ea6b46c
    same    metal_eco/spare_map.csv ebe8db0650b6b75e
    same    views_1_4/tpg_quadrant_ss.lib b47a1d553c3d9256
    same files: PASS, 46 files

The record rows of releases 1.0 to 1.4 came out unchanged, and release 2.0
gained 15 rows. The final DEF of release 2.0 equals that of run r17's
working build byte for byte, and the committed views of release 2.0 equal
the rebuilt ones (sign-off rebuilt, 7 of 7).

Release 2.0
-----------

Its sign-off passed 30 checks, frozen (pins, pin order and outline of the
release 1.4 DEF), equiv, crossings, slack, rebuilt and goals among them::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  slack        57 of 57 items passed, 574 s
    PASS  crossings    10 of 10 items passed, 806 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS tpg_quadrant_2_0: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... setup_slack_ns=0.10496 hold_slack_ns=0.009303 ... power_mw=39.798

==================  ============  ============  ============  ============  ============  ============
mode                setup SS      setup TT      setup FF      hold SS       hold TT       hold FF
==================  ============  ============  ============  ============  ============  ============
func                +105.0 ps     +297.0 ps     +351.9 ps     +38.7 ps      +20.9 ps      +9.3 ps
shift               +4732.9 ps    +4806.8 ps    +4847.2 ps    +38.7 ps      +20.9 ps      +9.3 ps
capture             +4732.9 ps    +4806.8 ps    +4847.2 ps    +38.7 ps      +20.9 ps      +9.3 ps
==================  ============  ============  ============  ============  ============  ============

The own checks of release 2.0 passed but one: the views check failed on
``scan_in`` setup at SS in mode shift, 20.98 ps between model and flat
against the check's 20 ps, as in r17 (``make signoff`` therefore ends with
``FAIL in views-check-2.0``). The cause and the figures are in the run
record r17.

Steps
-----

The layout stages of release 2.0 took 8 s (synthesis), 27 s (placement),
3 s (spares), 131 s (tree), 255 s (routing) and 96 s (final). The sign-off
runs took 1654 s (1.0), 1765 s (1.1), 2016 s (1.2), 2167 s (2.0),
1742 s (1.3) and 1825 s (1.4). The views checks took 162 to 388 s each.

What went unchecked
-------------------

* The release bars were not applied (``--record``). The release run of
  release 2.0 is still to come.
* The GDS files of releases 1.0 to 1.4 were not compared, since their
  structures carry the time they were written.
