Release 1.5
===========

Release 1.5 of Ophiolite-MLSE is commit 5465f1e. It makes the two fixes of release 1.4 in the 950 MHz grade's top, in one ECO on the grade's routed top of release 1.2 at 1.052 ns, with the grade's tile as released (the run record The fixes in the 950 MHz grade). The mended grade is signed off by ``signoff/mlse_top_950_fix.toml``. The RTL, the patches of releases 1.1 to 1.4, the benches and the layout scripts of releases 1.0 to 1.4 are unchanged, and ``flow/mlse_top_fix/window_patch.py`` writes the same patch as before unless asked for slvt gates. The commits after 5465f1e change documents and records only, none of them a layout input.

Runs and verdicts
-----------------

On a clean clone of 5465f1e, beside the folder that holds the lock, with an empty build folder, ``make signoff`` built releases 1.0 to 1.4 and the mended grade, signed off all nine configurations and ran every own check, the six hand-offs and the comparison of the eight released routed DEFs with their checksums, release 1.4's mended top now among them. It ended with exit status 0 after 156 minutes, with ``make ci`` on another clone beside it for its first 35 and the release run below for 29.

::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_tile_950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top_950: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mlse_top_freeze: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mlse_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mlse_top_fix: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mlse_top_950_fix: 31 passed; not applicable: antenna, rebuilt, faults
    flat timing: PASS at corner slow, setup 4.2 ps, hold 11.4 ps
    flat timing: PASS at corner fast, setup 248.4 ps, hold 2.1 ps
    synchroniser fault: the check fails on the grade's top as it must
    window fault: window_lowered fails on release 1.1's rtl at 1.052 ns as it must
    build/handoff_1.5/MANIFEST.txt: 31 files, commit 5465f1e06e2b, tree clean
    release 1.4 mlse_top_fix/12_final.def: equal
    real	156m4.895s

Release 1.4's run took 115 minutes. The mended grade's sign-off, checks and hand-off come last in the lanes, after the mended top's, and this run had ``make ci`` and the release run beside it.

The release bars ran on the working build of run top-32, whose routed DEF (``8cc8bd4a...``) the clean build rebuilt byte for byte: ``signoff run signoff/mlse_top_950_fix.toml --release`` ended SIGNOFF PASS with 31 checks, lock, ``[frozen]``, goals and record passing and nothing open. It ran beside the clean ``make signoff`` and took 29 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mlse_top_950_fix: 31 passed; not applicable: antenna, rebuilt, faults

Hand-offs
---------

``make grade-fix-handoff`` wrote 31 files under ``build/handoff_1.5``: both levels' GDS, LEF, Liberty of three corners, netlist, SPEF and constraints of both modes at the grade's period, the drop maps and the drop of every tile at 1.25 times the grade's workload power (worst 1.75%, ``u_tile2``, VSS). Both LEFs equal release 1.0's byte for byte, every port group of the top's views lies within the view check's tolerances of release 1.2's but for the clock's pulse width, and each clock's minimum period and minimum pulse width lie under the period and half of it. The manifest is ``release_1.5_manifest.txt``. The hand-offs of releases 1.0 to 1.4 were built by the same run and not compared with their manifests.

``make ci`` passed through ``.ci/run`` with an empty home on a clean clone of commit 5465f1e in 35 minutes, beside the clean ``make signoff``.
