make signoff from a clean clone, commit c3cbca4 (closing run)
=============================================================

``make signoff`` ran in one invocation on a fresh clone of commit c3cbca4, with an empty ``build/``, from 20:05
to 22:37: exit 0, wall time 2 h 31 min 59 s, 507% of one core on average, 17.9 GB peak resident memory
(``/usr/bin/time -v``). Commit c3cbca4 differs from run 18's 17c5079 only in the top clock report's make
prerequisites.

Stages
------

==========================  ========  ========  =======  ==================================================
stage                       start     end       minutes  result
==========================  ========  ========  =======  ==================================================
tile synthesis to placement 20:05:05  20:07:50  3
tile tree stage             20:07:52  20:16:26  9
tile routing                20:16:28  20:45:36  29       0 violations
tile finishing, GDS, views  20:45:39  20:48:04  2
tile sign-off               20:48:04  20:56:09  8        SIGNOFF PASS, 28 checks
top synthesis to placement  20:48:04  20:50:40  3
top tree stage              20:50:55  21:22:51  32       1,294 hold buffers
top routing                 21:22:54  22:18:23  55       0 violations after pass 34
top extraction, ECO stage   22:18:29  22:23:50  5        17 facing clock cells trimmed, 8 cells to RVT
top finishing, GDS          22:23:51  22:25:48  2
top sign-off                22:25:48  22:37:04  11       SIGNOFF PASS, 30 checks
own checks                  22:25:48  22:37:04  11       all pass
==========================  ========  ========  =======  ==================================================

The tile's stages shared the machine with a CI run (``.ci/run``, 20:11 to 20:18) and with two sign-off runs with
the release bars on run 18's build (20:18 to 20:44), so they took longer than in run 18. Why the top's tree and
routing stages took 32 and 55 minutes here against 48 and 78 in run 18, with the same results, was not traced.

Result
------

- Both levels' routed netlists and DEF are the same bytes as run 18's, their SPEF at each corner and the tile's
  Liberty views differ only in their date lines, and every figure of both sign-off reports equals run 18's. So every figure of run 18's record holds for
  run 19 (``runs/18-make-signoff-clean-clone.rst``), the routing passes included.
- Own checks, all inside the run (``build/own_checks/own_checks.log``): four-state simulation; the tile's clock
  report at SS, TT and FF; the top's clock report at SS, TT and FF (TT: tile pins within 8.7 ps, assembler
  worst 8.1 ps, compaction register worst 12.2 ps); floorplan and scan targets at both levels; scan flush
  through every chain at both levels; SLVT share 0.1% and 0.6%; flat timing with the model comparison in func
  and shift at SS and FF.
- ``make views`` on this build wrote the 22 hand-off files and ``MANIFEST.tsv``; every file that a sign-off
  recorded matched its recorded sha256.
