Realignment after two lost tlasts
=================================

The Berm-TXA specification (section Realignment) has capture realign after a
pair whose tlast bits differ, and promises that pairing resumes and never
pairs two streams a frame apart. The RTL of commit 751604a breaks that
promise when one stream loses the tlast of two frames in a row at the full
input rate. Every beat is still there, and every other tlast is correct on
both streams. After the second lost tlast capture never pairs again. The
same input with a single lost tlast recovers, and no run of the bench sent
two in a row. The new run fails on the present RTL, in both of its cases
and in both simulators.

The run ``realign_lost_tlast`` sends frames of 64 beats at the full rate
with no skew, ENABLE and ADAPT set. The first block of a case is fitted, and
in the second block the last beats of its third and fourth frames go out
without tlast, on the received stream in the first case and, after a core
reset, on the reference stream in the second. The input is clean after
that. Under the mended rule, pairing resumes with the frame that follows
the first frame end that both streams mark, at most 31 cycles after the
later stream's tlast of that frame. The run therefore allows two frames
(REALIGN_FRAMES, 128 cycles) from the later stream's last beat of the second
frame until STATUS.ALIGNED reads 1. The discard counters must then account
for every beat up to the resume point, and the first pass after it must
match the model with frame j of one stream paired with frame j of the
other.

Runs
----

The bench of this commit ran on the RTL of 751604a, unchanged, with seed 1.
The two cases now run at the end of ``align_full_rate``, after a new
power-up, so you run them with ``+test=align_full_rate``.
The file list holds the kit's cell models (sg13g2_stdcell.v, sg13g2_udp.v)
and SRAM models (the behavioural core and the 256x32 and 64x64 macros),
then the RTL files and the bench files of designs/berm_txa.json in their
order. In the four-state simulator, through the binding SIM_BENCH of
``tools/checks_sim.mk`` with THREADS set to 4::

    $(call SIM_BENCH,berm_txa_tb,files.f) +test=realign_lost_tlast +seed=1

In Verilator 5.046, which the sign-off command uses for the bench::

    verilator --binary --timing -Wno-fatal -j 4 -f files.f --top-module berm_txa_tb
    obj_dir/Vberm_txa_tb +test=realign_lost_tlast +seed=1

Both simulators print the same lines and fail in both cases::

    FAIL realign_lost_tlast_rx_aligned: ALIGNED still 0 in core cycle 2087, 1127 cycles after beat 831 (bound 2 frames, 128 cycles); DISCARD_REF grew by 640 and DISCARD_RX by 640 in 960 cycles, 96 and 96 cycles a frame
    FAIL realign_lost_tlast_ref_aligned: ALIGNED still 0 in core cycle 4253, 1127 cycles after beat 2495 (bound 2 frames, 128 cycles); DISCARD_REF grew by 640 and DISCARD_RX by 640 in 960 cycles, 96 and 96 cycles a frame
    SUMMARY test=realign_lost_tlast seed=1 checks=13 failed=2 core_cycles=4374
    BENCH FAIL

Before the fault, each case reads ALIGNED 1 and unchanged discard counters
while the second block fills. Once the bound has passed, the run reads the
counters once a frame for 15 frames. The first case reads::

    core cycle 1106: ALIGNED 0, DISCARD_REF 405, DISCARD_RX 448
    core cycle 1170: ALIGNED 0, DISCARD_REF 448, DISCARD_RX 493
    core cycle 1234: ALIGNED 0, DISCARD_REF 501, DISCARD_RX 525
    ...
    core cycle 2002: ALIGNED 0, DISCARD_REF 1013, DISCARD_RX 1037
    core cycle 2066: ALIGNED 0, DISCARD_REF 1045, DISCARD_RX 1088

.. list-table::
   :header-rows: 1

   * - Figure
     - Received stream loses tlast
     - Reference stream loses tlast
   * - Core cycles of the case
     - 2,049 (159 to 2,208)
     - 2,049 (2,325 to 4,374)
   * - ALIGNED after the second lost tlast
     - 0 for 1,127 cycles, to the end of the case
     - 0 for 1,127 cycles, to the end of the case
   * - Growth of DISCARD_REF and DISCARD_RX in 960 cycles
     - 640 and 640
     - 640 and 640
   * - Pass after the realignment
     - none, capture never pairs again
     - none, capture never pairs again

A whole run took about 2 s of wall-clock time in the four-state simulator,
about 1 s of it in the first case, and 1.3 s in Verilator, whose build took
about 5 minutes at 4 threads.

Cause
-----

A copy of the bench that printed the stream ports each cycle shows what
happens. After the mismatch in cycle 884 the reference stream waits, with
tready low for 12 cycles, and then discards to its next tlast. From cycle 966
on, each stream's tready is high for 64 cycles and low for 32, the two
streams in turn, so each stream takes one frame every 96 cycles. The
received stream passes every frame end about 48 cycles before the reference
stream (beat 959 in cycles 1104 and 1152), more than the 31 cycles in which
the second stream must arm after a stream has disarmed, so the streams
disarm in turn at every frame. The mend of capture follows in a later
commit.

The bench's own checks
----------------------

The checks that follow a realignment were tried in the four-state simulator
on two copies of the RTL outside the repository, with capture changed. In one, capture pairs by beat
counts after a mismatch, and the run passed in both cases: ALIGNED read 1 by
77 cycles after the second lost tlast, each discard counter grew by 320, and
the frozen sets matched the model first on the block before the fault and
then on the block from the resume point. In the other, capture resumes with
the streams a frame apart, and both cases failed on the discard counts
(256 against 320) and on the pass. While writing the run, the first copy
also showed that topping up the queues from the reference stream alone
starved the received stream while capture held the reference stream back,
so this run tops up when either queue runs low.

The other twelve runs gave logs identical, byte for byte, to those of the
bench of 751604a in the four-state simulator with seed 1. ``align``,
``align_full_rate`` and ``skew_full_rate`` also passed in Verilator.

Open
----

- The sign-off command was not run. Its bench check will fail on this run
  until capture is mended.
- Netlist runs, coverage, mutants and other seeds were not run.
- Lost tlasts are sent without skew, one stream at a time, and while the fit
  runs a pass. Two lost tlasts after a core reset, and three or more in a
  row, are not sent.
