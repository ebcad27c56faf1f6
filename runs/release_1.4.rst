Release 1.4
===========

Release 1.4 of Ophiolite-MLSE is commit 426e54c. It mends two faults of the 850 MHz top in one ECO on the spare top of release 1.3, with the spare tile as released (the run record Window rule and synchronisers): a lowered WINDOW_LOG2 now takes over a window only while it holds fewer than ``2^W`` blocks, and the six first stages of the register crossing's synchronisers are plain flip-flops on no chain. The mended top is signed off at 1.176 ns by ``signoff/mlse_top_fix.toml``. The RTL, the patches of releases 1.1 and 1.2, the benches and the layout scripts of releases 1.0 to 1.3 are unchanged. The commits after 426e54c change documents and records only, none of them a layout input.

Runs and verdicts
-----------------

On a clean clone of 426e54c, beside the folder that holds the lock, with an empty build folder, ``make signoff`` built releases 1.0 to 1.3 and the mended top, signed off all eight configurations and ran every own check, the five hand-offs and the comparison of the seven released routed DEFs with their checksums. It ended with exit status 0 after 115 minutes, with ``make ci`` on another clone beside it for its first 30.

::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_tile_950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top_950: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mlse_top_freeze: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mlse_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    signoff run signoff/mlse_top_fix.toml --out build/signoff_top_fix
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 84 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mlse_top_fix: 31 passed; not applicable: antenna, rebuilt, faults
    FLOORPLAN PASS top: 0 faults
    SCAN SHIFT PASS: 340 chains of 165 to 278 flip-flops
    flat timing: PASS at corner slow, setup 30.1 ps, hold 13.9 ps
    flat timing: PASS at corner fast, setup 371.5 ps, hold 1.7 ps
    synchroniser fault: the check fails on the spare top as it must
    build/handoff_1.4/MANIFEST.txt: 33 files, commit 426e54c5f9fb, tree clean
    release 1.3 mlse_tile_spare/12_final.def: equal
    release 1.3 mlse_top_spare/12_final.def: equal
    real	114m41.169s

Its routed DEF of the mended top (``8e5be1da...``) is byte for byte that of run top-30, on which the record row of ``mlse_top_fix`` was written and the release bars ran (``signoff run signoff/mlse_top_fix.toml --release``: SIGNOFF PASS, 31 checks, lock, ``[frozen]``, goals and record passing and nothing open). The seven released routed DEFs, those of both spare levels of release 1.3 now among them, compared equal to their checksums. The release bars ran again on the clean build of 426e54c and ended SIGNOFF PASS with 31 checks and nothing open.

Hand-offs
---------

``make fix-handoff`` wrote 33 files under ``build/handoff_1.4``: both levels' GDS, LEF, Liberty of three corners, netlist, SPEF and constraints of both modes, the drop maps, both spare lists and the drop of every tile at 1.25 times the workload's power (worst 1.53%, ``u_tile2``, VSS). Both LEFs equal release 1.0's byte for byte, every port group of the top's views lies within the view check's tolerances of release 1.3's, and the ``clk`` minimum period of each view lies under the period. The manifest is ``release_1.4_manifest.txt``.

The hand-off of release 1.3 from the same build holds the bytes of its manifest (``release_1.3_manifest.txt``) but for the two GDS, whose stream date follows their levels' layout inputs, which the Makefile's new targets changed. Given release 1.3's stream date by ``scripts/gds_date.py``, both GDS have the manifest's sha256 (``1bf1b235...`` and ``58925066...``). The hand-offs of releases 1.0 to 1.2 were built by the same run and not compared with their manifests.

``make ci`` passed on clean clones of commit ecaa3f0 (45 minutes, with the coverage and mutants of both patched tops, beside two sign-off runs) of commit 3043960 (30 minutes, with those of the mended top alone, beside ``make signoff``) and of commit 438b35d (29 minutes, beside the release run).
