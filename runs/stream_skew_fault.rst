Stream skew of 4 beats on release 1.0
=====================================

The Berm-TXA interface (section Streams) promises that within a skew of 4
beats neither stream is ever throttled. Case E1 of the Berm-TXA design
review breaks that promise on release 1.0. Capture is aligned, both skid
buffers are empty and both streams are paused. The reference stream then
resumes with a beat every core cycle from cycle 0, and the received stream
4 cycles later. In cycle 4 the leading buffer pushes its fourth beat while
the boundary register takes the fifth, so the registered tready falls and
the sixth beat is refused in cycle 5. The same holds with the received
stream leading. None of the release 1.0 runs looks at tready in this case.

The run ``skew_full_rate`` (``eco/stream_skew_test.patch``) sends one block
in each direction from that state. It fails in any cycle in which a stream
offers a beat with tready low, and it compares the first pass after each
case with the model. The fix is ``eco/skid_depth.patch``, which sets
SKID_DEPTH to 5.

Runs
----

Both runs were made on 2026-12-25 at commit 7007bc7, with
``eco/skid_depth.patch`` and ``eco/stream_skew_test.patch`` not yet
committed, in the four-state simulator of ``tools/`` with seed 1 and
BUILD set to a scratch folder::

    make -f Makefile -f mk/eco_tests.mk eco-test-fault
    make -f Makefile -f mk/eco_tests.mk eco-tests

``eco-test-fault`` applies the test patch alone to a copy, so the RTL is
that of release 1.0. The run fails on the tready check and on nothing
else::

    FAIL skew_tready: ref tvalid high and tready low in core cycle 179 (cycle 5 of the case), ref leading by 4 beats, 5 ref and 1 rx beats taken
    FAIL skew_ref_leading_tready: 1 ref and 0 rx cycles with tvalid high and tready low over 512 beats a stream
    FAIL skew_tready: rx tvalid high and tready low in core cycle 3347 (cycle 5 of the case), rx leading by 4 beats, 1 ref and 5 rx beats taken
    FAIL skew_rx_leading_tready: 0 ref and 1 rx cycles with tvalid high and tready low over 512 beats a stream
    ECO TEST FAULT PASS: skew_full_rate fails on release 1.0 with the tready check alone, in both cases

``clear_timing`` ran on the same copy by hand, with the command line of
``eco-tests`` and the probe. ``eco-tests`` applies both patches::

    eco-tests: skew_full_rate BENCH PASS, exit 0, 1 s
    eco-tests: clear_timing BENCH PASS, exit 0, 3 s
    ECO TESTS PASS: skew_full_rate clear_timing

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (test patch alone)
     - Release 1.1 (both patches)
   * - Refused cycles, reference stream 4 beats ahead
     - 1, in cycle 5
     - 0
   * - Refused cycles, received stream 4 beats ahead
     - 1, in cycle 5
     - 0
   * - First pass after each case against the model
     - matches
     - matches
   * - ``clear_timing`` with the probe, 75 checks
     - BENCH PASS, 3 s
     - BENCH PASS, 3 s
   * - The ten runs of release 1.0
     - BENCH PASS
     - BENCH PASS

The times are wall-clock times, build included, at 4 threads. The ten
release 1.0 runs took 2 s to 4 s each on the patched copy, 33.4 s with the
two new runs, from ``eco-tests`` with all twelve in ``ECO_TESTS_RUNS``.

Only ``align`` takes SKID_DEPTH into its stimulus. Its offset case starts
the reference stream SKID_DEPTH + 1 beats ahead, 6 beats with the patch
instead of 5, and it checks the pairing and the discard count but not
tready. The later timing of that run moves by two cycles, and its discard
counts change with it (DISCARD_REF 113 instead of 115 after the mid-frame
reset), as the bench expects. ``align_full_rate`` ends 6 cycles earlier with
the same checks.

Open
----

- With SKID_DEPTH 5, a copy of the bench with a lead of 5 beats saw one
  refused beat in each direction, in cycle 6. The patched design meets the
  promise of 4 beats with nothing to spare.
- The bench does not check that a skew over 4 beats throttles only the
  leading stream.
- In Verilator, on the release 1.0 RTL, ``skew_full_rate`` failed in the
  same two cycles and ``clear_timing`` passed, with and without the probe.
  The sign-off command's bench, gate-level, coverage and mutant checks were
  not run on the patched copy, and the two new runs are not in the bench
  list of the design description.
- Seed 1 only.
