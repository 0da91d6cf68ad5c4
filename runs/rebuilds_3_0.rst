.. ==============================================================================
.. rebuilds_3_0.rst: rebuilds of releases 1.0, 2.0 and 2.1 with their GDS
.. ==============================================================================

======================================
Rebuilds of releases 1.0, 2.0 and 2.1
======================================

Each release now has a rebuild target that builds it from the committed files
and compares the result with checksums and GDS digests written once from the
release's build. Release 2.1 had no such target before, and no rebuild looked
at a GDS. A GDS holds the date of its writing, so two streams of one layout
never have the same checksum. The rebuilt changed top below has the size of
run E3's (90,137,802 bytes) but another sha256 (``afc25e85...`` against
``0cb8c781...``), and the GDS is therefore compared by digest.

1 Comparisons
=============

The files that each target compares are listed below. Checksums are sha256 of
the whole file, and paths are taken from the build folder of the variant, or
from the build root for release 2.1.

===================  ==========================================  =========================================
Target               Compared by checksum                        Compared by GDS digest
===================  ==========================================  =========================================
``base-rebuild``     synthesized and routed netlists and routed  ``vsu_lane/final.gds``, ``vsu/final.gds``
                     DEFs of both levels (layout R9)             (``variants/base/gds_r9.digest``)
``compact-rebuild``  the same six files of release 2.0           ``vsu_lane/final.gds``, ``vsu/final.gds``
                                                                 (``variants/compact/gds_rs6.digest``)
``cr1-rebuild``      ``cr1/synth/netlist.v``,                    ``compact/vsu_lane/final.gds``,
                     ``cr1/vsu/final.def``, ``cr1/vsu/final.v``  ``cr1/vsu/final.gds``
                     (``eco/cr1/release_2_1.sha256``)            (``eco/cr1/gds_2_1.digest``)
===================  ==========================================  =========================================

``cr1-rebuild`` first runs ``compact-rebuild``, as the change is made on
release 2.0's routed top, and stops with a FAIL line if that fails. Every
target prints one line for each file, then a pass line or a FAIL line, and
exits nonzero on a difference, a missing file or a build that stopped. The
variant bin91 is not a release and has no record or rebuild target.

The digest (``scripts/gds_digest.py``) gives one line for each GDS
layer/datatype and one for the hierarchy. A layer's sha256 runs over every
cell that has shapes on it, in the order of cell names, and each cell's
shapes are sorted as text first: boxes, polygons, paths with their width and
extensions, and texts with their string, transformation, size, font and
alignment, each with its properties (net names). The hierarchy's sha256 runs
over the database unit and every cell with its sorted instances (cell,
transformation, array vectors and counts, properties such as instance
names). Dates, the library name and the order of records are not hashed.
The 90 MB top takes about 11 s, without flattening.

2 Sources of the records
========================

Each record was written once by the target named in its header. The builds
that they came from are listed below, and every one was checked against the
release's checksums before it was recorded.

==========================  ========================  ================================================
Record                      Target                    Build and check
==========================  ========================  ================================================
GDS digests of layout R9    ``make base-record``      the main branch's rebuild of R9
                            with ``R9_BUILD``         (``/var/cache/vsu-build/base``), whose six DEF
                                                      and netlist checksums matched R9's
GDS digests of release 2.0  ``make compact-record``   run E3's compact folder
                            with ``RS6_BUILD``        (``/var/cache/vsu-e3/compact``), whose six
                                                      checksums matched RS6's
Checksums and GDS digests   ``make cr1-record``       run E3's build root (``/var/cache/vsu-e3``). Its
of release 2.1              with ``E3_BUILD``         compact folder matched RS6's checksums, and the
                                                      patched synthesis, changed DEF and changed GDS
                                                      have the checksums that E3's sign-off report
                                                      lists among its inputs (release run, PASS)
==========================  ========================  ================================================

Both record runs rewrote the checksum files of R9 and RS6 byte for byte as
they were committed (``git diff`` was empty). The GDS script has not changed
since before release 1.0, so every recorded GDS was streamed as a rebuild
streams it. A record target also refuses a GDS older than the database beside
it.

3 Bad inputs
============

Each new check was seen to fail once on a bad input, on copies or on files of
the rebuilds' folder that were set aside and restored afterwards. The inputs
and the outcomes are listed below.

==========================================  =====================  ==========================
Input                                       Check                  Outcome
==========================================  =====================  ==========================
Lane GDS with structures and elements in    digest ``--check``     OK, as it must be
reverse order and new dates
Lane GDS with one met1 shape moved 5 nm     digest ``--check``     FAIL on 68/20, exit 1
Lane GDS without layer 71/20                digest ``--check``     FAIL on 71/20, exit 1
Empty file, text file, missing file         digest                 FAIL, exit 1
GDS cut at 4,000,000 bytes                  digest                 FAIL, exit 1
GDS of one empty cell                       digest                 FAIL, exit 1
Record with an unparsed line, record of     digest ``--check``     FAIL, exit 1
comments alone
Rebuilt base top GDS with one met1 shape    ``base-rebuild``       FAIL on 68/20, exit 2
moved 5 nm
Rebuilt compact top GDS without met5        ``compact-rebuild``    FAIL on 72/20, exit 2
Changed top's DEF with the die's lower      ``cr1-rebuild``        FAIL on both files, exit 2
edge moved 5 units, its netlist removed
Run E3's compact folder as layout R9        ``base-record-gds``    FAIL, nothing written
==========================================  =====================  ==========================

Some of the lines printed were::

    vsu_lane/final.gds: FAIL layer 68/20 differs (shapes 27229)
    vsu_lane/final.gds: FAIL layer 71/20 recorded but not built
    gds_digest: FAIL cannot read empty.gds: not a GDS file
    gds_digest: FAIL cannot read truncated.gds: Unexpected end-of-file (position=4000000, record number=344136, cell=vsu_lane), in file: truncated.gds in Layout.read
    gds_digest: FAIL noshapes.gds holds no shape
    gds_digest: FAIL ../bad_record.digest:37: cannot parse 'vsu_lane/final.gds  layer 68/20  27229'
    base-rebuild: vsu/final.gds: FAIL layer 68/20 differs (shapes 216644)
    base-rebuild: FAIL, build/base differs from layout R9 (release 1.0)
    compact-rebuild: vsu/final.gds: FAIL layer 72/20 recorded but not built
    cr1-rebuild: cr1/vsu/final.def: FAILED
    cr1-rebuild: cr1/vsu/final.v: FAILED open or read
    cr1-rebuild: FAIL, build/cr1 on build/compact differs from release 2.1
    base-record-gds: FAIL /var/cache/vsu-e3/compact is not layout R9 (release 1.0)

With the files restored, ``cr1-rebuild`` passed again.

4 Results
=========

The three targets ran one after another in a clean working tree of commit
164e428, with an empty build folder, on eight layout threads. Before
``cr1-rebuild`` the compact folder was removed, so that its time covers
release 2.0's build as well as the change. The results are listed below.

===================  ===========  ====================================================================
Target               Wall time    Last line
===================  ===========  ====================================================================
``base-rebuild``     1 min 56 s   ``base-rebuild: pass, build/base is layout R9 (release 1.0)``
``compact-rebuild``  4 min 17 s   ``compact-rebuild: pass, build/compact is release 2.0's layout, as
                                  run RS6 built it``
``cr1-rebuild``      5 min 33 s   ``cr1-rebuild: pass, build/cr1 on build/compact is release 2.1``
===================  ===========  ====================================================================

Every file line was OK, for example::

    base-rebuild: vsu/final.gds: OK, 52 layers and the hierarchy
    compact-rebuild: vsu_lane/final.gds: OK, 35 layers and the hierarchy
    cr1-rebuild: cr1/vsu/final.def: OK
    cr1-rebuild: cr1/vsu/final.gds: OK, 52 layers and the hierarchy

A first round on commit 41dccc0, which differed only in the wording of
``cr1-rebuild``'s last line, passed the same way in 1 min 58 s, 4 min 16 s
and 5 min 37 s.

5 Not checked
=============

The digest compares what KLayout reads from a stream. Record fields that it
drops (element flags, box types, node elements) and the library name are not
compared. The GDS of release 2.0 was recorded from run E3's build, whose
DEFs and netlists are RS6's, and not from RS6's own build. The routed netlist
of the changed top is not among the inputs of E3's sign-off report, so its
recorded checksum rests on E3's folder alone.
Sign-off, the views and the project's checks were not run on the rebuilt
layouts, and neither was ``make test``.
