Extra DRC rules beside other runs: lost to the memory limit
==========================================================

Two runs of sign-off's drc with the extra rules (signoff/cmc_extra.toml, ``--only drc``, each with its
own ``--out``) ran in this session, and neither ended with a verdict:

- on the release 1.1 GDS (MD5 ``d432e7f91eb0d7108e3f0cc5d7e97fd4``, commit ``7d27f8c``), started at
  08:41 UTC with ``-j 7``;
- on the GDS of run decap_1 (MD5 ``baee03c0b37c7ebd0aa51bdb6cd373dd``, commit ``7400445``), started at
  10:38 with ``-j 6``.

Beside them ran a ``make signoff`` from a clean clone (stopped in its detailed route), the fill stage of
decap_1 and then its sign-off. The machine has 47 GB and no swap, and each extra-rule tile held 4 to
6 GB. Between 10:59 and 11:35 the kernel's out-of-memory killer ended six of these processes, all of
them ours and all with the raised OOM score that we had given the extra-rule runs so that the builds
would survive:

=====  ==================================================  ========================
Time   Process                                              Run
=====  ==================================================  ========================
10:59  klayout, 5.6 GB                                      decap_1 GDS
11:17  klayout, 4.1 GB                                      decap_1 GDS
11:19  klayout, extra tile 0 after 2 h 28 min, 4.0 GB       release 1.1 GDS
11:27  klayout, 4.2 GB                                      decap_1 GDS
11:29  sign-off itself (python), 3.8 GB                     release 1.1 GDS
11:35  klayout, 5.2 GB                                      decap_1 GDS
=====  ==================================================  ========================

The run on the decap_1 GDS ended at 12:20 with ``ERROR drc ... klayout exited with -9`` (extra tile
4), SIGNOFF FAIL. On the release 1.1 GDS, tiles 1, 2, 3 and 5, the main rules and density had written
their reports when sign-off's own process was killed, so that run gave no verdict, and we did not read
its reports in its place. Its tile 4 went on alone, outside any sign-off run, only as a measure of its
length.

What this decided: the extra-rule DRC must run with no build or sign-off run beside it, or with enough
memory held back for its six tiles (about 30 GB), from the start of a session. A third run on the
decap_1 GDS (``--out build/signoff/extra4``, ``-j 3``) started at 12:24, with the other runs of the
session winding down beside it. Sign-off writes its verdict only when every part has ended, and at
13:45, when this record was written, it had none; the session's end stops all runs soon after. The
reports' dates show which parts had ended: density at 13:14, extra tile 4 (latch-up) at 13:28 after 55
minutes, extra tile 1 at 13:35. Tile 0 had run since 12:33, tiles 2 and 3 since 13:28 and 13:36, and
the main rules and tile 5 were still queued. We did not read the reports of that run or of the runs
above in place of a verdict.

The tile 4 process of the release 1.1 run, left alone after sign-off's own process was killed, was still
running at 13:45, after 4 h 54 min.
