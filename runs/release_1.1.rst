Release 1.1
===========

Release 1.1 of Ophiolite-MLSE is commit 8c9ada2. It adds CTRL.FREEZE to the top as an ECO on the routed database of release 1.0 (run top-20, record CTRL.FREEZE as an ECO). The tile, its views and its GDS are those of release 1.0. The commits after 8c9ada2 change documents and records only.

Runs and verdicts
-----------------

On a clean clone of 8c9ada2, with an empty build folder, ``make signoff`` built release 1.0, signed off its tile and top, made the ECO on the released top, signed off the ECO'd top and ran every own check and both hand-offs:

::

    signoff run signoff/mlse_tile.toml -j 6 --out build/signoff_tile
    SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mlse_top.toml --out build/signoff_top
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/mlse_top_freeze.toml --out build/signoff_top_freeze
    PASS  frozen       6 of 6 items passed, 350 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mlse_top_freeze: 31 passed; not applicable: antenna, rebuilt, faults

The release bars ran on the same build, the tile's as soon as its sign-off had finished and the ECO'd top's as soon as its own had, beside the rest of ``make signoff`` (the two commands of ``make release``):

::

    signoff run signoff/mlse_tile.toml --release -j 6 --out build/release_tile
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mlse_top_freeze.toml --release --out build/release_top_freeze
    PASS  lock         1 of 1 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mlse_top_freeze: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` began at 02:21 and ended with exit status 0 after 187 minutes. The tile's release run took 57 minutes and the ECO'd top's 65, both beside it, and other sign-off and CI runs shared the machine for the first two hours. The tile's run inside ``make signoff`` found no lock to compare, since the folder that holds it was not yet beside the clone. It was put there before the later runs, and the lock check passed in all of them, the tile's release run included. Nothing stands in ``signoff/pending``.

Every own check passed in the same ``make signoff``: on release 1.0 as before (four-state reset, floorplan and SLVT at both levels, scan shift through 40 and 340 chains, flat timing, the view check, the hand-off), and on the ECO'd top the four-state reset of the patched RTL, floorplan and SLVT, scan shift through all 340 chains, flat timing at SS and FF with the released tiles, the view check at SS, TT and FF, the clock arrival at every released register (within 2.83 ps at SS and 2.23 ps at FF), the abstract and timing views against release 1.0, the LEF-against-GDS check, the drop of every tile at 1.25 times the workload's power (worst ``u_tile2`` VSS, 1.550% against 3%) and the manifest. The test command ``make ci`` passed on a clean clone of the same commit in 48 minutes.

Release 1.0 rebuilt
-------------------

The layout scripts and the RTL of release 1.0 are unchanged, and the clean build made its databases again from them:

================================  ====================================================================  ==========
File of the clean build           sha256 (first 16)                                                     as built
================================  ====================================================================  ==========
``mlse_top/12_final.def``         ``15e5e4d7c2077214``                                                  equal
``mlse_tile/12_final.def``        ``3279e36989f9c357``                                                  equal
``mlse_top/12_final.v``           ``8b7512ef01867525``                                                  equal
``mlse_top/12_final.spef``        ``4f521cc6ff4c4574``                                                  equal
``mlse_top/mlse_top.lef``         ``c699115b19754e54``                                                  equal
``mlse_top/mlse_top_slow.lib``    ``818830b54408499c``                                                  equal
================================  ====================================================================  ==========

The last column compares with the build of release 1.0 from which that release was handed off, since the manifest of release 1.0 held no checksum of a DEF. The manifests now give the sha256 of each level's routed DEF. The DEF of the ECO'd top (``12783f7062968a84``) is the same as that of the working build on which the ECO stage was developed.

Hand-off
--------

``make freeze-handoff`` wrote the hand-off of release 1.1 under ``build/handoff_1.1``: the tile's files of release 1.0 and the ECO'd top's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, drop maps and the drop of every tile at 1.25 times the workload's power. Its manifest is kept in this folder as ``release_1.1_manifest.txt`` (written by ``scripts/manifest.py``). The top's abstract equals that of release 1.0 byte for byte, and its timing views lie within the view check's tolerances of release 1.0's, port group by port group.

The hand-off repeats on a rebuild. ``make handoff`` of release 1.0 ran in the clean build and in the working build, whose GDS had been streamed apart from the clean build's, both at commit 8c9ada2. The two manifests list the same 31 files with the same sha256, the two GDS and the four drop maps included, and differ only in their line on the state of the tree. The GDS of both hand-offs carry the commit's time (2026-12-21 02:20:36 UTC) as their stream date, written by ``scripts/gds_date.py`` as the hand-off copies them, and the drop maps carry no time.
