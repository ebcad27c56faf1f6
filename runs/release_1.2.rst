Release 1.2
===========

Release 1.2 of Ophiolite-MLSE is commit 4198d20. It adds the speed grade of 950 MHz (the run record The 950 MHz speed grade): both levels as speed ECOs on the routed databases of release 1.0 and of the ECO'd top of release 1.1, signed off at 1.052 ns by ``signoff/mlse_tile_950.toml`` and ``signoff/mlse_top_950.toml``. The RTL, the release 1.1 patch and the layout scripts of releases 1.0 and 1.1 are unchanged. The commits after 4198d20 change documents and records only.

Runs and verdicts
-----------------

On a clean clone of 4198d20, beside the folder that holds the lock, with an empty build folder, ``make signoff`` built releases 1.0 and 1.1 and the grade, signed off all five configurations and ran every own check and the three hand-offs:

::

    signoff run signoff/mlse_tile.toml -j 6 --out build/signoff_tile
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mlse_tile_950.toml -j 6 --out build/signoff_tile_950
    PASS  frozen       3 of 3 items passed, 277 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlse_tile_950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff run signoff/mlse_top_950.toml --out build/signoff_top_950
    PASS  frozen       3 of 3 items passed, 319 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mlse_top_950: 31 passed; not applicable: antenna, rebuilt, faults
    signoff run signoff/mlse_top.toml --out build/signoff_top
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/mlse_top_freeze.toml --out build/signoff_top_freeze
    SIGNOFF PASS mlse_top_freeze: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed in every run. The release bars ran on the same build, each as soon as ``make signoff`` had signed off its level, the grade's top beside the sign-off of the top of release 1.0:

::

    signoff run signoff/mlse_tile_950.toml --release -j 6 --out build/release_tile_950
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlse_tile_950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff run signoff/mlse_top_950.toml --release --out build/release_top_950
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 439 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mlse_top_950: 31 passed; not applicable: antenna, rebuilt, faults
    signoff run signoff/mlse_tile.toml --release -j 6 --out build/release_tile
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The release run of the ECO'd top (``signoff/mlse_top_freeze.toml --release``, the fourth command of ``make release``) was not run on this commit. Its routed DEF is that of release 1.1, on which it passed, and its sign-off passed in the run above.

``make signoff`` began at 14:35 and ended with exit status 0 after 225 minutes. The tiles' release runs ran beside it from 15:18 to 18:14 and the grade's top's from 16:16 to 17:30, so the run is longer than on an idle machine, and longer than the three hours aimed at. Nothing stands in ``signoff/pending``.

A first ``make signoff`` on a clean clone of commit 6a9e335 ran the sign-offs of both tiles and of both tops of releases 1.0 and 1.1 side by side. The machine's 47 GB ran out, and the kernel stopped the sign-offs of the two tops (7.6 and 5.7 GB of resident memory each in their main process when they were stopped). It was stopped, and commit 4198d20 orders the lanes so that only the tiles' two sign-offs run side by side, with the tops' layouts, and the tops' sign-offs then run one after the other. In the run above a tile's sign-off took up to 16 GB and a top's up to 20 GB with its tools, and the machine's use peaked at 36 GB, with the grade's release run beside the sign-off of the top of release 1.0.

Every own check passed in the same ``make signoff``: on release 1.0 and the ECO'd top of release 1.1 as before, and on the grade the four-state reset of the patched RTL, the floorplan and SLVT checks of both routed levels (tile 52.0% and 27.7%, top 4.8%), scan shift through all 340 chains, flat timing at SS (setup +4.2 ps, hold +11.4 ps) and FF (+248.3 and +2.1 ps), the view check at SS, TT and FF, and the grade's hand-off. The test command ``make ci`` passed on a clean clone of commit 49049a1 in 51 minutes, whose later commits change the sign-off record, documents and the order of ``make signoff`` only.

Releases 1.0 and 1.1 rebuilt
----------------------------

The RTL, the release 1.1 patch and the layout scripts of releases 1.0 and 1.1 are unchanged, and the clean build made their databases again from them, beside the grade's:

================================  ====================  ============================================================
Routed DEF of the clean build     sha256 (first 16)     Against
================================  ====================  ============================================================
``mlse_tile/12_final.def``        ``3279e36989f9c357``  release 1.0 (tile-10): equal
``mlse_top/12_final.def``         ``15e5e4d7c2077214``  release 1.0 (top-19): equal
``mlse_top_freeze/12_final.def``  ``12783f7062968a84``  release 1.1 (top-20): equal
``mlse_tile_950/12_final.def``    ``6cba53a73e5117bd``  the working build of tile-19: equal
``mlse_top_950/12_final.def``     ``c722b8780cd0fe48``  the working build of top-23: equal
================================  ====================  ============================================================

Both abstracts of the grade equal those of release 1.0 byte for byte, which the views stages and ``make grade-handoff`` compare with ``cmp``.

Hand-off
--------

``make grade-handoff`` wrote the grade's hand-off under ``build/handoff_1.2``: both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes under the grade's constraints, drop maps and the drop of every tile at 1.25 times the grade's own workload power (worst ``u_tile2`` VSS, 1.749% against 3%), with the LEF-against-GDS check of both levels. Its manifest is kept in this folder as ``release_1.2_manifest.txt`` (written by ``scripts/manifest.py``).

The hand-off repeats on a rebuild. ``make grade-handoff`` ran in the clean build and in the working build, whose layouts and GDS had been made apart from the clean build's, both at commit 4198d20. The two manifests list the same 31 files with the same sha256, GDS and drop maps included, and differ only in their line on the state of the tree.
