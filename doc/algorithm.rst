Detection algorithm
===================

This chapter defines the arithmetic of the detector bit for bit. The reference model in ``model/`` and the RTL both follow it, and the testbench compares them.

Numbers
-------

A sample ``y`` is a 6-bit two's complement number (-32 to 31). A symbol is a code ``a`` from 0 to 3 with the level ``lv(a) = 2a - 3`` (-3, -1, +1, +3).

Tap estimates ``h0`` to ``h3`` are 8-bit signed numbers in quarter-LSB units. Two helper functions are used throughout:

* ``rnd4(x) = floor((x + 2) / 4)``, an arithmetic shift right by two after adding 2.
* ``sat8(x)`` clamps ``x`` to -128 to 127.

Tables
------

A table bank holds the 16 expected levels ``E[s][a]`` (address ``4s + a``) and the four second-post-cursor terms ``T[c]`` (address ``16 + c``), all 8-bit signed in LSB units:

* ``E[s][a] = sat8(rnd4(h0 * lv(a) + h1 * lv(s)))``
* ``T[c] = sat8(rnd4(h2 * lv(c)))``

The slicer table for a given ``h0`` is the same with ``h1 = h2 = 0``, so ``T[c] = 0``. After a core reset both banks of every tile hold the slicer table of ``SLICER.H0``.

Branch metrics
--------------

For the sample ``y`` of a step and every previous state ``s``, new symbol ``a`` and second-previous symbol ``c``, the distance is ``d = y - E[s][a] - T[c]``, computed without overflow, and the branch metric is ``BM[s][a][c] = min(|d|, 63)``. The 64 branch metrics of a sample do not depend on any survivor and are computed one pipeline stage ahead of the add-compare-select.

Path metrics and comparison
---------------------------

Path metrics are 8-bit unsigned numbers that wrap modulo 256 and are never normalised. Metric ``x`` is better than ``y`` when ``(x - y) mod 256 >= 128``. Branch metrics are at most 63 and every kept survivor lies within 63 of the best one, so any two candidates are within 126 of each other and the comparison is exact.

A minimum over a list is taken in one comparator level: entry ``i`` wins when it is better than every entry before it and no entry after it is better. Ties therefore go to the lowest index.

Survivor slots
--------------

An engine has four slots. Slot ``j`` holds a state tag ``t[j]`` (the last symbol), the symbol before it ``c[j]``, a path metric ``pm[j]`` and a survivor ``sv[j][0..71]`` of 2-bit codes. The active slots are 0 to 3 in full mode, 0 and 1 in reduced mode and 0 in DFE-aided mode.

At step 0 of every block, before the first update, every slot has ``t[j] = c[j] = j`` and ``pm[j] = 0``. The survivors keep their old contents.

At each step the candidate metric of slot ``j`` and symbol ``a`` is ``cand(j, a) = (pm[j] + BM[t[j]][a][c[j]]) mod 256``.

Full mode
  For each new state ``a``, the winner ``p`` is the minimum of ``cand(j, a)`` over ``j = 0..3``. Slot ``a`` then takes ``pm = cand(p, a)``, ``t = a``, ``c = t[p]`` and the survivor of slot ``p``.

Reduced mode
  For each state ``a``, the per-state winner ``p(a)`` is slot 0 unless ``cand(1, a)`` is better than ``cand(0, a)``, and ``w(a) = cand(p(a), a)``. The best state ``b1`` is the minimum of ``w(a)`` over ``a = 0..3``, and ``b2`` is the minimum over the other three states, both with ties to the lower state. Slot 0 takes state ``b1`` and slot 1 takes ``b2``, each with ``pm = w(b)``, ``t = b``, ``c = t[p(b)]`` and the survivor of slot ``p(b)``. The hardware forms the eight candidates and all their pairwise comparisons at once and derives both selections from those results.

DFE-aided mode
  The symbol ``b`` is the minimum of ``cand(0, a)`` over ``a = 0..3``. Slot 0 takes ``pm = cand(0, b)``, ``t = b`` and ``c = t[0]``.

Every slot is updated from the values of the previous step, so a slot may copy itself or any other active slot.

Recording
  Steps 0 to 7 are warm-up and leave the survivors alone. At steps 8 to 79 every updated slot shifts its copied survivor by one and appends the new symbol: ``sv'[i] = sv[i + 1]`` for ``i`` from 0 to 70, and ``sv'[71] = b``, where ``b`` is the slot's new state. After step 79 a survivor holds the symbols of block positions 8 to 79 in order.

Decisions
  After step 79 the best slot is the minimum of ``pm`` over the active slots, ties to the lowest slot. Its ``sv[0..63]`` are the block's 64 decisions, oldest first.

Error correlation
-----------------

The engine forms five sums for each block from a decision stream. After the update of each step ``n`` from 16 to 79, the best active slot (as above) gives the decision ``d[m] = sv[63]`` for block position ``m = n - 8``. Positions 8 to 71 are covered. Decisions for positions below 8 count as level 0.

* ``S_L = sum over m = 8..71 of y[m] * lv(d[m - L])``, for lags ``L`` = 0 to 3. Each sum is a 16-bit signed number and cannot overflow.
* ``Q = sum over m = 10..71 of min(|e[m]|, 63)^2`` with ``e[m] = y[m] - E[d[m-1]][d[m]] - T[d[m-2]]``, using the block's own table bank. ``Q`` is an 18-bit unsigned number.

The samples ``y[m]`` reach these sums through a delay line, not from the block buffer, since the buffer is already being refilled with the next block's samples when the last sums are formed.

Tail estimator
--------------

The estimator adds up the sums of the blocks of a window, in block order. A window ends with the result that brings its count of blocks to ``2^W``, where ``W`` is the window's length (7 to 12). In every cycle in which the window holds fewer than ``2^V`` blocks, with ``V`` the value at which ``CTRL.WINDOW_LOG2`` acts, ``W`` takes ``V``. Otherwise ``W`` keeps its value, so a lower ``V`` that the count has already reached applies from the next window (release 1.4 on). The accumulators are ``A_L`` (26-bit signed, lags 0 to 3) and ``A_Q`` (30-bit unsigned).

At the end of a window:

* ``h_L = sat8(floor((A_L * 13107 + 2^(s-1)) / 2^s))`` with ``s = 20 + W``, for ``L`` = 0 to 3. This is ``A_L / (80 * 2^W)`` in quarter LSB, which assumes equiprobable symbols (mean ``lv^2`` of 5) over 64 decided symbols a block.
* ``mse = min(floor((A_Q + 2^(5+W)) / 2^(6+W)), 65535)``, in LSB squared.
* ``tail = min(mse + floor((h3 * h3 + 8) / 16), 65535)``, the tail energy in LSB squared.

If ``h0`` is below ``SLICER.H0_MIN`` the estimates are discarded: the next tables are the slicer table of ``SLICER.H0``, the mode is kept (or forced, as below), ``STATUS.FALLBACK`` is set, and ``TAPS`` and ``TAIL_ENERGY`` still show the discarded figures. Otherwise the next tables are built from ``h0``, ``h1`` and ``h2``.

Mode selection
  With ``mu = |h1|`` and the current mode ``cur`` (0 DFE-aided, 1 reduced, 2 full), from the ``MODE_TH`` and ``TAIL_TH`` registers:

  * ``full_up = mu >= TH_FULL or tail >= TH_TAIL``; ``full_hold = mu + HYST >= TH_FULL or tail + HYST >= TH_TAIL``
  * ``red_up = mu >= TH_RED``; ``red_hold = mu + HYST >= TH_RED``
  * the next mode is full if ``full_up``, or if ``cur`` is full and ``full_hold``; otherwise reduced if ``red_up``, or if ``cur`` is not DFE-aided and ``red_hold``; otherwise DFE-aided.

  When ``CTRL.FORCE_EN`` is set, the next mode is ``CTRL.FORCE_MODE`` instead (code 3 means full). After a fallback the next mode is the current one unless forced.

Every window end, with or without a change of mode, writes the next tables into the inactive bank of every tile and then flips bank and mode together, as the interface specification describes.
