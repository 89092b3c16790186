Runs
====

One row for each run that decided something, newest last. Timing is at SS for setup and FF for hold, in ps. Each record holds the reports' lines, the diagnosis and the fix that followed.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - `Trial synthesis <01-trial-synthesis.rst>`_
     - 8b6a08e
     - synthesis
     - (estimate only)
     -
     -
     -
     -
     - 8,372.6
   * - `Trial placement <02-trial-placement.rst>`_
     - 8b6a08e
     - placement
     - +28.9
     - 0
     - -13.1
     - 17 edges, with free tracks
     - not run
     - 9,170.3
   * - `Floorplan by unit <03-floorplan-by-unit.rst>`_
     - f18b145
     - placement
     - +18.4
     - 0
     - -13.8
     - not judged
     - not run
     - 9,189.8
   * - `Routed design <04-routed-design.rst>`_
     - be0f4a7
     - GDS
     - +43.2
     - 0
     - +6.2
     - 0
     - 0 (router)
     - 9,569.7
   * - `First whole sign-off <05-first-signoff.rst>`_
     - be0f4a7
     - sign-off, FAIL on IR drop
     - +46.3
     - 0
     - +6.6
     - 0
     - 0
     - 9,569.7
   * - `Sign-off pass <06-signoff-pass.rst>`_
     - 2202a5d
     - sign-off, PASS
     - +46.4
     - 0
     - +7.6
     - 0
     - 0
     - 9,569.8
   * - `Closure of the base <07-closure.rst>`_
     - a975e08
     - sign-off, PASS
     - +54.6
     - 0
     - +12.0
     - 0
     - 0
     - 9,493.4
   * - `ECO A and ECO B <08-ecos.rst>`_, ECO A
     - 1faeef8
     - sign-off, FAIL on the planted fault and the record row
     - +54.7
     - 0
     - +12.0
     - 0
     - 0
     - 9,517.3
   * - `ECO A and ECO B <08-ecos.rst>`_, both ECOs
     - 01b90ad
     - sign-off, PASS
     - +42.5
     - 0
     - +12.0
     - 0
     - 0
     - 9,521.2
   * - `ECO A and ECO B <08-ecos.rst>`_, ECO A with ``--record``
     - a04c4e5
     - sign-off, PASS
     - +54.7
     - 0
     - +12.0
     - 0
     - 0
     - 9,517.3
   * - `Release 1.0 <09-release.rst>`_, base, ECO A, both ECOs
     - 223190c
     - release sign-off from a clean checkout, PASS on all three
     - +54.6, +54.7, +42.5
     - 0
     - +12.0
     - 0
     - 0
     - 9,493.4, 9,517.3, 9,521.2
   * - `ECO C <10-eco-c.rst>`_, metal only, with ``--record``
     - cd59748
     - sign-off, PASS
     - +42.8
     - 0
     - +12.0
     - 0
     - 0
     - 9,521.2
   * - `Release 1.1 <11-release.rst>`_, base, ECO A, both ECOs, revision C
     - cd59748
     - release sign-off from a clean checkout, PASS on all four
     - +54.6, +54.7, +42.5, +42.8
     - 0
     - +12.0
     - 0
     - 0
     - 9,493.4, 9,517.3, 9,521.2, 9,521.2
   * - `1 GHz grade trial <12-grade-trial.rst>`_
     - bbe1d56
     - placement
     - +51.0
     - 0
     - -12.5
     - not judged
     - not run
     - 9,495.6
   * - `1 GHz grade closure <13-grade-closure.rst>`_, with ``--record``
     - bbe1d56
     - sign-off, FAIL on three locked bench runs at 1.0 ns, listed as pending
     - +47.5
     - 0
     - +12.0
     - 0
     - 0
     - 9,679.9
   * - `Release 1.2 run <14-release-1-2.rst>`_, all five configurations
     - 67eef2f
     - release sign-off from a clean checkout, PASS on the four 800 MHz revisions, FAIL on the grade (three locked bench runs at 1.0 ns)
     - +54.6, +54.7, +42.5, +42.8, +47.5
     - 0
     - +12.0
     - 0
     - 0
     - 9,493.4, 9,517.3, 9,521.2, 9,521.2, 9,679.9
   * - `Aims at any core period <15-grade-aims.rst>`_, bench aims derived from the clock periods
     - be235c4, 6660347
     - bench and phase probes, 48 of 48 runs equal at 1.25 ns, 59 aims in phase at 1.25, 1.1 and 1.0 ns
     - not run (no layout)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `Release 1.2 <16-release-1-2.rst>`_, all five configurations
     - 95a7840
     - release sign-off from a clean checkout, PASS on all five
     - +54.6, +54.7, +42.5, +42.8, +47.5
     - 0
     - +12.0
     - 0
     - 0
     - 9,493.4, 9,517.3, 9,521.2, 9,521.2, 9,679.9
   * - `Revision D: area measured, changes, outline <17-revision-d-measurement.rst>`_
     - b3260ee to e3b2f69
     - synthesis of revision C and of revision D's changes, then revision D placed in its own outline
     - +18.8 (placed, ideal clocks)
     - 0
     - -14.0 (before the tree)
     - not run
     - not run
     - 9,081.2 and 8,878.7 (synthesized, flip-flops as scan twins); 9,080.6 placed
   * - `Revision D: first layout <18-revision-d-layout.rst>`_
     - cd25746, 94aa52f
     - routed in revision D's outline; sign-off's timing, power, DRC, LVS and routing checks pass
     - +53.1
     - 0
     - +12.2
     - 1 gcell edge by 1 track, free tracks
     - 0
     - 9,330.6
   * - `Revision D: sign-off <19-revision-d-signoff.rst>`_
     - 512a428
     - RTL frozen, array proved from reset, rebuilt to GDS; whole sign-off with --record, PASS
     - +53.1
     - 0
     - +12.2
     - 1 gcell edge by 1 track, free tracks (the same layout as the first)
     - 0
     - 9,330.6
   * - `Release 1.3 <20-release-1-3.rst>`_, all six configurations
     - f4d5092
     - release sign-off from a clean checkout, PASS on all six
     - +54.6, +54.7, +42.5, +42.8, +47.5, +53.1
     - 0
     - +12.0, +12.0, +12.0, +12.0, +12.0, +12.2
     - 0
     - 0
     - 9,493.4, 9,517.3, 9,521.2, 9,521.2, 9,679.9, 9,330.6
   * - `Gather and request change <21-gather-request-change.rst>`_, all six configurations
     - d68b2df to 25ce420
     - sign-off with --record, PASS on all six
     - +47.5, +47.5, +30.4, +24.8, +35.1, +62.6
     - 0
     - +12.1, +12.1, +12.1, +12.1, +12.0, +11.6
     - revision D's east gap a few tracks over at global route, free tracks beside
     - 0
     - 9,482.4, 9,506.1, 9,508.3, 9,509.7, 9,719.4, 9,386.7
   * - `Skipped first beat of a continued buffer <22-skipped-first-beat.rst>`_, the four configurations with ECO B
     - 687b411 to d51cc0e
     - sign-off with --record, PASS on all four (the grade and the revision with both ECOs at their second runs)
     - +17.4, +17.0, +35.7, +49.8
     - 0
     - +11.8, +11.8, +11.8, +11.9
     - congestion reports not read; the routes passed with 0 violations
     - 0
     - 9,521.1, 9,522.2, 9,755.3, 9,328.6
   * - `Release 1.4 <23-release-1-4.rst>`_, all six configurations
     - 78a25d9
     - release sign-off from a clean checkout, PASS on all six
     - +47.5, +47.5, +17.4, +17.0, +35.7, +49.8
     - 0
     - +12.1, +12.1, +11.8, +11.8, +11.8, +11.9
     - congestion reports list 1, 10, 15, 15, 2 and 3 gcells at congestion 1; the routes passed with 0 violations
     - 0
     - 9,482.4, 9,506.1, 9,521.1, 9,522.2, 9,755.3, 9,328.6
