Run 74: raw tiles that all mark, behind misses
==============================================

Run 74 is ``make raw-marks ORDER_DIR=build/run74 ORDER_JOBS=8`` on commit
e554459, whose RTL is release 1.4's (9e7a6fb). It builds the bench of ``make
check-mark-raw``, with the probes, and runs ``+test=workload +raw_marks`` on
``+seed`` 1 to 8: both read streams read both tiles of every line as raw
copies of tiles stored in compressed modes, so every verify marks, and every
line misses (``doc/verification.rst``, Raw reads that all mark). It took
47 s on eight threads, build included. Every run ended ``BENCH PASS``, so
the case was built on every seed. The target's output::

    seed 1: pass, lowest window: lookups, read and write sectors a cycle 4.00 1.00 0.89
    seed 2: pass, lowest window: lookups, read and write sectors a cycle 4.00 0.99 0.85
    seed 3: pass, lowest window: lookups, read and write sectors a cycle 4.00 0.93 0.83
    seed 4: pass, lowest window: lookups, read and write sectors a cycle 4.00 0.96 0.83
    seed 5: pass, lowest window: lookups, read and write sectors a cycle 4.00 0.94 0.87
    seed 6: pass, lowest window: lookups, read and write sectors a cycle 4.00 0.88 0.82
    seed 7: pass, lowest window: lookups, read and write sectors a cycle 4.00 1.00 0.92
    seed 8: pass, lowest window: lookups, read and write sectors a cycle 4.00 0.96 0.76

The lowest windows of seeds 6 and 8 (``build/run74/raw_marks_6.log`` and
``raw_marks_8.log``)::

    window of seed 4 from cycle 10653: 4.00 lookups and 0.82 sectors a cycle, sectors 842 829 885 880
      clients without a request 0 0 0 0, with ready low 0 0 0 0 cycles
      compressor held 158 171, fabric_read held 115 120, streams idle 0 0 0 0 cycles
    window of seed 3 from cycle 9196: 4.00 lookups and 0.76 sectors a cycle, sectors 905 761 963 997
      clients without a request 0 0 0 0, with ready low 0 0 0 0 cycles
      compressor held 95 239, fabric_read held 37 3, streams idle 0 0 0 0 cycles

In all 32 windows the sectors a stream lost equal the cycles in which the
unit held it, and no stream was idle. Each window saw 55 to 66 L2 reads of
each read stream's lines, and each run marked 609 to 627 tiles of each read
stream RAW.

How the run came to this form
-----------------------------

The first version of ``+raw_marks`` (e3b0a38) gave its write streams the
eight lines of ``+raw_misses``. On the same seeds its read streams' lowest
windows were 0.95 to 0.99 and its write streams' 0.80 to 0.96, but the write
streams lost their sectors as idle cycles (up to 193 in a window) and were
never held: the bench's compressor writes a tile again only after its done,
and all sixteen tiles of a stream waited for dones. A scratch copy with 32
lines a write stream was never idle and gave the figures above, so the run
was changed to 32 lines before its commit. The same version printed 110 to
132 L2 reads a window, because the count added each line's reads once for
each of its two tiles; e554459 counts each line once.

Checks of the run seen to fail on scratch copies of ``tb/metadata_tests.sv``
(``+seed`` 1, not committed)::

    second group stored first:   raw marks: tile 9e00482c is not stored in its compressed mode, or its line is cached
    tiles stored RAW:            raw marks: tile 9e00482c is not stored in its compressed mode, or its line is not cached
    40 lines a group:            fabric_read1 came round to its first line again in raw-mark window 1
    second group in other sets,  raw marks: no L2 read of fabric_read1's lines in window 1, so the case was not built
    residency test off, one window
    reads not raw:               raw marks: 0 tiles of fabric_read1 marked RAW, 627 read
                                 raw marks: 627 raw reads on decompressor0 did not pass, so the case was not built

A first copy of the other-sets case put the second group in sets that
overlap the first group's for lines 64 and up; its lines still missed and
it passed, so it did not test the check, and the copy above replaced it.

A scratch build with a counter bound into the retry controller (not
committed) counted, over whole runs of 16,313 to 17,588 cycles on ``+seed``
3, 6 and 8, 3,206 to 3,545 cycles with the mark-raw queue's second entry
full and 2,971 to 3,367 cycles with a marking verdict waiting for room.
Raw reads run only in the lead-in and the four windows, about 5,000 cycles.

Not run: ``BANKS`` = 4 (the bench supports eight banks only), other
patterns (some tiles marking, misses on every other line, one read stream).
