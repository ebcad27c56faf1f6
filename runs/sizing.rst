Engines per tile
================

The requirements set the number of engines a tile from the first synthesis: 4 to 6 are accepted, and the count is chosen that brings the whole block nearest 200,000 cells. The block holds eight tiles and the top's own logic, so its size is ``8 * tile + top``.

Counts
------

The tile was synthesized at five engines (run tile-0 of the run table, on the first complete tile RTL) and again at four once the framing of review case R2-1 was in (run tile-1, commit 56bfd3c). The top's own logic was synthesized with the tiles as black boxes. One engine is about 6,550 cells at synthesis (1,399 flip-flops), and the tile's own logic outside the engines about 5,200.

=======  ============  ==========  =============  =====================================
Engines  Tile cells    Top cells   Block cells    From
=======  ============  ==========  =============  =====================================
4        31,392        13,379      264,515        synthesis, tile-1
5        37,940        13,379      316,899        synthesis, tile RTL at five engines
6        about 44,500  13,379      about 369,400  five-engine count plus one engine
=======  ============  ==========  =============  =====================================

Choice
------

Four engines come nearest 200,000 cells, so ``ENGINES`` is 4. With the framing of R2-1 four engines take the full input rate of 32 samples a cycle without overrun, because the first beat of an engine's next block comes at least 78 beats after the last beat of its current one. The choice costs no throughput, and the block decides 25.6 symbols a cycle at full input rate, against 20.83 needed.

The block is still about 32% above the planned 200,000 cells at four engines. The engine is near the limit of its structure (one comparator level, register-exchange survivors of 72 symbols in four slots, a block buffer of 80 samples, all flip-flops), and the survivors and buffer alone are 1,056 flip-flops an engine. The count after placement is in the record of the tile's placement.
