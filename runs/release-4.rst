release-4: detailed route on release-2's guides, three passes, not finished
==========================================================================

``make route`` with 12 threads, from release-2's stages (synthesis to global
route, with no layer adjustment; tree stage of commit d198125, global route
of commit 9cc0f72) and the detailed-route stage of commit e7f14c4, whose
``droute_passes`` of 2 gave the router ``-droute_end_iter 2``. The router
counts its passes from 0, so it ran three. The machine was shut down during
the third pass, so the run left no database and its log was lost; the
figures below were read from the log while it ran.

Passes
------

.. list-table::
   :header-rows: 1

   * - pass
     - violations (router's count)
     - time
     - peak memory
   * - 0
     - 226,601
     - 58 min
     - 42.3 GB
   * - 1
     - 171,809
     - about 70 min
     - about 45 GB
   * - 2
     - not finished
     -
     -

The first pass repeated the runs of release-2 and release-3 exactly. At 12
threads the router reached 45.8 GB of the machine's 47 GB in the second
pass, and ran with 16 GB of swap added for the purpose.

Where the violations lie
------------------------

The marker file after the second pass held 53,747 markers, against the
router's count of 171,809; the two counts were not reconciled. Read with
``flow/marker_map.py`` in 5 um bins:

- by type, mostly shorts, end-of-line and metal spacing on M2 to M4, and cut
  spacing on V3 and V4;
- 949 of 2,145 bins hold markers, and the densest 94 bins hold 66.1% of
  them;
- the densest bins, about 860 markers each, lie at x 180 to 185 um,
  y 30 to 35 um; x 205 to 210, y 110 to 115; and x 110 to 115, y 115 to 120;
- the hot spots are the dense standard-cell regions north of the macro band
  (x 90 to 120 and x 170 to 220 um, y 105 to 145 um) and south of it
  (x 160 to 230 um, y 15 to 40 um); the macro band itself (y 60 to 100 um)
  is nearly clean.

The violations follow the logic packed around the band, where more nets
reach pins than the lower layers' tracks allow, and not the macros or the
fabric fences. Release-2's global router counted every track as free, so it
sent those nets through the clusters unchecked.

What this run decided
---------------------

- A second pass removes about a quarter of the violations in over an hour,
  so further passes on these guides do not bring a clean route within a
  session. ``droute_passes`` now counts passes run (the stage gives the
  router one less), and the flow runs one pass until the guides are
  cleaner.
- The global router must hold back part of M2 to M5, where the clusters'
  violations lie; M6 and M7 keep their tracks (run release-3).
