Reproducible GDS: fixed time stamps and a sorted fill
=====================================================

The GDS is written in two steps from the routed DEF. ``scripts/merge_gds.py``
streams the DEF with the kit's cell, pad and SRAM layouts and the seal ring
into ``gds/sealed.gds``, and ``scripts/fill_gds.py`` adds the metal and Activ
fill in tiles on several threads and writes ``final.gds``. Until now both
wrote KLayout's current time into the library header and into each of the
383 structures (384 time stamps), so no two builds of the same layout had the same SHA-256,
and the release record could name none.

Cause
-----

The time stamps were the one difference that we saw. The release 1.0 GDS
carries 10:37:12 on 2026-12-21 in every time stamp. We wrote the merged GDS
again from the release's routed DEF with the scripts of release 1.0. Its
SHA-256 differed from the release's, and with the time stamps blanked
(``scripts/gds_dates.py``) the two files were the same.

.. code-block:: text

   1688f43ff9c9cd78...  release 1.0 gds/sealed.gds   (time stamps 10:29:02)
   431b308f6687426b...  the same, written again      (time stamps 15:08:56)
   0e3a819b5cd23984...  both, time stamps blanked

The fill had a second, hidden source of variation. Every tile's squares
reach the output region when that tile's thread finishes it, and KLayout
keeps shapes in the order in which they were inserted, so the order of the
fill squares in the file followed the threads. We ran the release's fill
of Metal5 on one thread. It gave the same 413,861 squares as the release's
run on eight threads, in another order from the 21st square on, so a
rebuild on another number of threads would have given other bytes even
with fixed time stamps.

The routed DEF needs no fix. OpenROAD's write_def writes no date, user,
host, path or comment. The file holds only the header (version, dividers,
design name, units, die area) and the sections ROW, TRACKS, GCELLGRID,
VIAS, NONDEFAULTRULES, COMPONENTS, PINS, SPECIALNETS and NETS. The routed
DEF has had the same MD5 (ff0462aa) in the second, third and fourth whole
runs and in the release run, each of which built the layout from the RTL in
a clean clone.

Fix
---

* Every GDS time stamp is one fixed time, ``GDS_EPOCH`` in the flow's make
  file, passed to both scripts with ``--epoch``. It is the time of the release
  1.0 commit (1797848785, 2026-12-21 10:26:25 UTC). We did not take the time
  of the last commit, because that would change the GDS with every commit,
  documents alone included, and the release run was built from a folder
  without git, so a fallback would have been used there anyway.
* KLayout writes either the current time or zeros. The scripts write zeros
  (``gds2_write_timestamps`` off) and then set the fixed time into each
  BGNLIB and BGNSTR record of the file (``scripts/gds_dates.py``).
* The fill squares of each layer are sorted by their lower left corner before
  they go into the top cell.
* Cell order, library name (``LIB``) and properties were already fixed. The
  merged GDS of the new scripts has the release's bytes once the time stamps
  are blanked (0e3a819b above).

Runs
----

Both runs wrote the GDS from the release 1.0 routed DEF (SHA-256
33bb3f6c750471b46627502919946616f3ea23644b4144ee2d59d62227585a75), in
``build/flow`` and in the scratch folder ``build/flow/repeat``::

    make -o build/flow/final.def build/flow/final.gds THREADS=3
    make -o build/flow/final.def check-gds-repeat THREADS=3

``-o`` keeps make from looking at the layout stages, whose databases were
copied from the release build. The second command writes the GDS again on
two threads and compares the merged GDS and then the final GDS byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Fill threads
     - Time
     - SHA-256 of final.gds
   * - Release 1.0, before the fix
     - 8
     - about 510 s
     - bb6b7bcde36a0f52cc47a3391a69010b1d509daee33ce7abe862a10825af4b5a
   * - ``build/flow``
     - 3
     - 1,278 s
     - 973e355d2e0b58e4b665dfe3c96290a9eec715c43f7263d4ed3c486d30f31166
   * - ``build/flow/repeat``
     - 2
     - 1,599 s
     - 973e355d2e0b58e4b665dfe3c96290a9eec715c43f7263d4ed3c486d30f31166

.. code-block:: text

   build/flow/gds/sealed.gds 9d34edb1da35855c491e22944e8e1e58b3257e1dc18da252551d169928959cb2
   build/flow/repeat/gds/sealed.gds 9d34edb1da35855c491e22944e8e1e58b3257e1dc18da252551d169928959cb2
   build/flow/final.gds 973e355d2e0b58e4b665dfe3c96290a9eec715c43f7263d4ed3c486d30f31166
   build/flow/repeat/final.gds 973e355d2e0b58e4b665dfe3c96290a9eec715c43f7263d4ed3c486d30f31166
   PASS gds-repeat: the GDS written again on 2 threads has the same bytes

``make checksums`` writes the SHA-256 of ``final.gds`` and ``final.def`` to
``build/flow/checksums.txt``:

.. code-block:: text

   973e355d2e0b58e4b665dfe3c96290a9eec715c43f7263d4ed3c486d30f31166  final.gds
   33bb3f6c750471b46627502919946616f3ea23644b4144ee2d59d62227585a75  final.def

The check fails on a bad input
------------------------------

``make check-gds-repeat-bad`` runs the check twice and passes only when
both fail: once with the time of the run in place of the fixed time, and
once on a copy of the routed DEF with one routed Metal2 shape moved by
10 nm in x (line 494,781, ``( 2013120 890400 )`` made ``( 2013130 890400 )``).
Both failed at the merged GDS, and the target passed in 58 s.

.. code-block:: text

   build/flow/gds/sealed.gds 9d34edb1da35855c491e22944e8e1e58b3257e1dc18da252551d169928959cb2
   build/flow/repeat-bad/time/gds/sealed.gds 2ab6917b08729945fc098b9ef7a0f23b0d570a6986b1f8b86237f28607726dd2
   FAIL gds-repeat: the merged GDS differs
   build/flow/gds/sealed.gds 9d34edb1da35855c491e22944e8e1e58b3257e1dc18da252551d169928959cb2
   build/flow/repeat-bad/def/gds/sealed.gds f86cb3de82e74487f14d848b76325df1ab339c9bdf570309a437ef2f3439cbe5
   FAIL gds-repeat: the merged GDS differs
   PASS gds-repeat-bad: the check failed on both bad inputs

Layout unchanged
----------------

``scripts/gds_shapes.py`` reads a GDS and prints, for every layer and
datatype, the number of shapes and a digest of their sorted coordinates,
cell by cell, and the same for the instances. The release 1.0 GDS and the
new one gave the same 63 lines: 383 cells, 949,335 instances, and the same
shapes on every layer, seal ring and fill included.

.. list-table::
   :header-rows: 1

   * - Fill layer
     - Squares, release 1.0 and new
   * - Activ (1/22)
     - 58,365
   * - Metal1 (8/22)
     - 619,115
   * - Metal2 (10/22)
     - 423,878
   * - Metal3 (30/22)
     - 401,932
   * - Metal4 (50/22)
     - 438,074
   * - Metal5 (67/22)
     - 413,861

Not checked
-----------

* The kit's seal ring script still writes the current time into
  ``gds/sealring.gds``. That file is only read by the merge, which copies its
  shapes, so the time does not reach the GDS.
* Sign-off was not run again on the new GDS, because its shapes are those
  that release 1.0 signed off.
* Both bad inputs fail at the merged GDS, so the comparison of the final
  GDS, which comes after the fill, was not seen to fail. A bad case for it
  would take a whole fill.
* ``make check-gds-repeat`` takes as long as the fill (about 30 minutes on
  two threads), so continuous integration does not run it.
* A rebuild of the whole flow from the RTL was not repeated here. The DEF's
  repeatability rests on the earlier whole runs above.
