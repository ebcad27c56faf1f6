Release 1.3
===========

Release 1.3 of Ophiolite-MLSE is commit e0755c1. It puts spare cells into both levels of the 850 MHz block (the run record Spare cells): the spare tile as an ECO on the routed tile of release 1.0 and the spare top as an ECO on the ECO'd top of release 1.1, signed off at 1.176 ns by ``signoff/mlse_tile_spare.toml`` and ``signoff/mlse_top_spare.toml``. The RTL, the release 1.1 patch, the benches and the layout scripts of releases 1.0 to 1.2 are unchanged. The commits after e0755c1 change documents, records, ``scripts/drc_windows.py``, which no build step reads, and the test rules (``make spare-faults-top`` and ``make top-rehearsal-arrivals``), which ``make signoff`` does not run; none of them is a layout input, so the hand-offs keep their bytes.

Runs and verdicts
-----------------

On a clean clone of e0755c1, beside the folder that holds the lock, with an empty build folder, ``make signoff`` built releases 1.0, 1.1 and 1.2 and both spare levels, signed off all seven configurations and ran every own check, the four hand-offs and the comparison of the released routed DEFs with their checksums:

::

    signoff run signoff/mlse_tile.toml -j 6 --out build/signoff_tile
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mlse_tile_950.toml -j 6 --out build/signoff_tile_950
    SIGNOFF PASS mlse_tile_950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff run signoff/mlse_tile_spare.toml -j 6 --out build/signoff_tile_spare
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 118 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlse_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff run signoff/mlse_top_950.toml --out build/signoff_top_950
    SIGNOFF PASS mlse_top_950: 31 passed; not applicable: antenna, rebuilt, faults
    signoff run signoff/mlse_top.toml --out build/signoff_top
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/mlse_top_freeze.toml --out build/signoff_top_freeze
    SIGNOFF PASS mlse_top_freeze: 31 passed; not applicable: antenna, rebuilt, faults
    signoff run signoff/mlse_top_spare.toml --out build/signoff_top_spare
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 120 s
    SIGNOFF PASS mlse_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    release 1.0 mlse_tile/12_final.def: equal
    release 1.0 mlse_top/12_final.def: equal
    release 1.1 mlse_top_freeze/12_final.def: equal
    release 1.2 mlse_tile_950/12_final.def: equal
    release 1.2 mlse_top_950/12_final.def: equal

The lock check passed in every run. The ``[frozen]`` tables of both spare levels found 0 changes of pins, pin order, outline, placement and clock tree, beyond the ``spare_`` cells that they except.

``make signoff`` began at 23:43 and ended with exit status 0 after 107 minutes. For its first 30 minutes the test command ``make ci`` on another clean clone and two DRC runs of the top's rehearsal ran beside it; the rest of the run had the machine to itself. An earlier ``make signoff`` from an empty build folder on the working tree of commit c779c93, with nothing beside it but a rehearsal's layout, reached the spare top's sign-off in 87 minutes and failed there on its record check alone, since ``runs/signoff.csv`` held no row of ``mlse_top_spare`` yet (commit e0755c1 adds the rows of both spare levels, written with ``--record`` on the same layouts).

The release bars ran on the same build after ``make signoff``, the two commands of ``make release`` for the spare levels side by side:

::

    signoff run signoff/mlse_tile_spare.toml --release -j 6 --out build/release_tile_spare
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 128 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlse_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff run signoff/mlse_top_spare.toml --release --out build/release_top_spare
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 160 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mlse_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

Nothing stands in ``signoff/pending``. The other four commands of ``make release`` (the tile and the ECO'd top of release 1.1, both levels of the grade) were not run on this commit: their routed DEFs are the released ones, on which they passed, and their sign-offs passed in the run above.

Every own check passed in the same ``make signoff``, on releases 1.0, 1.1 and 1.2 as before and on the spare levels as the run record Spare cells gives (``make top-spare-checks`` and ``make spare-faults``). The test command ``make ci`` passed on a clean clone of e0755c1 in 39 minutes.

Releases 1.0, 1.1 and 1.2 rebuilt
---------------------------------

The clean build made every released level's routed DEF again with the sha256 that its release recorded (``make released-checksums`` against ``runs/released_defs.sha256``, above). Its hand-offs of releases 1.1 and 1.2 list the same files with the same sha256 as the released manifests (``release_1.1_manifest.txt`` and ``release_1.2_manifest.txt``), except the GDS, whose stream date is now the time of the last commit that changed the level's layout inputs (21:18:33 UTC on 21 December 2026, commit c779c93, for every level of this build) where the released ones carry their release commit's time. Each of those four GDS, given its release's stream date by ``scripts/gds_date.py``, has the released sha256:

========================================  ========================  ====================  ====================
GDS of the clean build                    Stream date given         sha256 (first 8)      Released manifest
========================================  ========================  ====================  ====================
``mlse_tile/final.gds``                   02:20:36 (release 1.1)    ``f53d39a3``          equal
``mlse_top_freeze/final.gds``             02:20:36 (release 1.1)    ``3558d56b``          equal
``mlse_tile_950/final.gds``               14:35:32 (release 1.2)    ``335dfac9``          equal
``mlse_top_950/final.gds``                14:35:32 (release 1.2)    ``b3a3bb77``          equal
========================================  ========================  ====================  ====================

Release 1.0's hand-off predates the repeatable hand-offs: its GDS carried the time of its build and its drop pictures a time of their own, so those six files differ from its manifest (``release_manifest.txt``) and every other file is equal.

Hand-off
--------

``make spare-handoff`` wrote the hand-off of release 1.3 under ``build/handoff_1.3``: both spare levels' GDS, LEF, Liberty at SS, TT and FF, netlist with the spares, SPEF, SDC of both modes, drop maps, the list of spares of each level (``spares.tsv``: instance, kind, place, orientation and tie net) and the drop of every tile at 1.25 times the workload's power (worst ``u_tile2`` VSS, 1.531% against 3%), with the LEF-against-GDS check of both levels, both LEFs equal to release 1.0's, and the spare top's timing views within the view check's tolerances of release 1.1's. Its manifest is kept in this folder as ``release_1.3_manifest.txt`` (written by ``scripts/manifest.py``).

The hand-off repeats on a rebuild. ``make spare-handoff`` ran in the clean build and in the working build, which the earlier ``make signoff`` on the tree of commit c779c93 had made apart from it from an empty build folder, and whose hand-off was written at commit e0755c1 with documents uncommitted. The two manifests list the same 33 files with the same sha256, GDS and drop maps included, and differ only in their line on the state of the tree.
