Berm-TXA specification
======================

Berm-TXA measures the nonlinearity of a broadcast transmitter. It captures the
reference samples x(n) that enter the transmitter and the received samples
y(n) that a monitoring receiver returns, both aligned by the demodulator, and
fits a memory polynomial of odd orders 1, 3, 5 and 7 to the pair by delayed
LMS. From the fitted model it writes AM/AM and AM/PM curves at 64 input levels
and the power sums that split the residual into linear MER and nonlinear
distortion.

The model is::

    y(n) ~ sum over k in {1,3,5,7}, m in 0..TAPS-1 of a(k,m) * phi_k(n-m)
    phi_k(n) = x(n) * |x(n)|^(k-1)

Each coefficient is updated as ``a(k,m) += (e(n) * conj(phi_k(n-m))) >> mu_k``
with ``e(n) = y(n) - prediction(n)``. The register interface, the ports and the
outcome of every conflicting request are in the Berm-TXA interface document.
The floorplan, clocking and test scheme are in the Berm-TXA physical plan.

Levels
------

The top level is ``berm_txa``. The order partition ``txa_order`` is hardened
once and placed four times as ``u_order1``, ``u_order3``, ``u_order5`` and
``u_order7``. The copies are identical, and only the data that the top sends
them differs. The size is set by the package constant ``TAPS`` (3, accepted 2
to 5), and the partition takes no parameter override.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - tap
     - partition
     - Coefficient accumulator and one complex multiplier, used for
       prediction (P) in one cycle and update (U) in the next
   * - complex multiplier
     - partition
     - Two stages: Booth partial products compressed to carry-save, then the
       final adds with the conjugate folded in
   * - tap sum
     - partition
     - Sum of the TAPS products into the partial prediction p_k(n)
   * - basis buffer
     - partition
     - Two 512-sample ping-pong buffers, each two 256x32 SRAMs, with the read
       registers and the tap delay line
   * - order sequencer
     - partition
     - Pass schedule, in lockstep with the top's fit sequencer
   * - snapshot
     - partition
     - Copy of every coefficient and of their sum, taken at the end of a pass
   * - capture
     - top
     - Stream skid buffers, pairing, realignment, block and buffer control
   * - basis generator
     - top
     - phi_1, phi_3, phi_5 and phi_7 from x(n), with per-order shift
   * - fit sequencer
     - top
     - Starts each pass and reads y(n) back in step
   * - error path
     - top
     - e(n) = y(n) - (p1 + p3 + p5 + p7), saturated and broadcast
   * - power accumulators
     - top
     - Six 64-bit sums for the MER and distortion split
   * - model evaluator
     - top
     - Coefficient sums to AM/AM and AM/PM through a pipelined CORDIC
   * - register file
     - top
     - AXI4-Lite slave, interrupt and the bridge to core_clk
   * - result read-out
     - top
     - Selects and registers a counter or a power-sum half for the bridge
   * - pass-through
     - top
     - Two register stages of the front end's 128-bit bus on fe_clk

Number formats
--------------

Values are two's complement unless they are marked unsigned. A value written
Qm.f has m integer bits, sign included, and f fraction bits. "Floor" is an arithmetic right shift.
"Saturate to W bits symmetric" clamps to the range -(2^(W-1)-1) to
2^(W-1)-1, so that -2^(W-1) never occurs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width per component
     - Format
   * - x(n), y(n)
     - 16
     - Q1.15, taken as received, -32768 included, in m2, t_k, S_yy and y - p
   * - phi_k(n), e(n)
     - 16
     - Q1.15, symmetric
   * - coefficient register C(k,m)
     - 24
     - Q4.20, saturated symmetric
   * - coefficient operand A(k,m)
     - 16
     - C >> 8 (floor), Q4.12
   * - partial prediction p_k(n)
     - 20
     - Q5.15
   * - coefficient sum c_k
     - 27
     - Q7.20, sum of the TAPS coefficients of one order
   * - mu_k
     - 4
     - step exponent, 0 to 15
   * - s_k
     - 3
     - basis shift, 0 to 7

A stream beat holds I in tdata[31:16] and Q in tdata[15:0]. The basis and the
received buffers store I in bits 31:16 and Q in bits 15:0 as well.

Basis generator
---------------

The generator takes one x(n) a cycle. With xi and xq the I and Q parts:

1. ``m2 = min((xi*xi + xq*xq) >> 15, 65535)``, unsigned 16 bits, the
   squared magnitude with 15 fraction bits.
2. ``m4 = min((m2*m2) >> 15, 65535)`` and ``m6 = min((m4*m2) >> 15, 65535)``,
   unsigned 16 bits, the fourth and sixth powers of the magnitude with 15
   fraction bits. They saturate only where the squared magnitude exceeds
   about 1.26, outside any real signal.
3. ``t_k = (x * m_(k-1)) >> 15`` per component for k = 3, 5, 7 (signed, floor,
   18 bits), and ``t_1 = x``.
4. ``phi_k = sat16(t_k << s_k)`` per component, saturated symmetric to
   +-32767. For k = 1 the shift is applied as well.

The shift raises the small higher-order basis values into the range of the
16-bit multiplier operand. The evaluator undoes it by multiplying c_k by
2^(s_k).

The shifts s_k are sampled when capture starts a block, at address 0, and the
fit uses the values of the block that it runs on. The latency of the
generator is free, but phi_k(n) and y(n) are written to their buffers at the
same address.

Coefficient loop
----------------

Every tap multiplier alternates between prediction (P) and update (U). For
the sample n, with P(n) the cycle of its prediction's operand select:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work
     - Register at the end
   * - P(n)
     - partition
     - operand select A(k,m), phi_k(n-m); multiplier stage 1
     - carry-save rows
   * - P(n)+1
     - partition
     - multiplier stage 2
     - product
   * - P(n)+2
     - partition
     - sum of TAPS products, floor by 12, saturate to 20 bits
     - pp output register at the south pins
   * - P(n)+3
     - top
     - wire to the error path
     - partial-prediction input registers
   * - P(n)+4
     - top
     - y - p1 - p3 - p5 - p7, saturate symmetric to 16 bits
     - error broadcast register
   * - P(n)+5
     - top
     - wire to the partitions
     - err input register at the south pins
   * - P(n)+6
     - partition
     - fan-out to the TAPS multipliers
     - error operand register
   * - P(n)+7 (U)
     - partition
     - operand select e(n), phi_k(n-m); multiplier stage 1
     - carry-save rows
   * - P(n)+8
     - partition
     - multiplier stage 2 with the conjugate
     - product
   * - P(n)+9
     - partition
     - round by 10 + mu_k, saturating add
     - coefficient C(k,m)
   * - P(n)+10 = P(n+5)
     - partition
     - prediction of n+5 reads the new coefficient
     -

P(n+1) = P(n) + 2, so P and U cycles interleave. The prediction of n therefore
uses every update from the samples up to n-5 of the pass and of all earlier
passes, and none from n-4 onwards. The reference model applies the same rule.

Prediction, per tap and component::

    prod_re = A_re*phi_re - A_im*phi_im      (33 bits, Q6.27)
    prod_im = A_re*phi_im + A_im*phi_re
    p_k     = sat20( (sum over m of prod) >> 12 )   per component, floor, Q5.15, full range

Update, per tap::

    u_re = e_re*phi_re + e_im*phi_im         (e * conj(phi), 33 bits, Q2.30)
    u_im = e_im*phi_re - e_re*phi_im
    C    = sat24( C + ((u + 2^(9 + mu_k)) >> (10 + mu_k)) )   per component, symmetric

Error::

    e = sat16( y - p1 - p3 - p5 - p7 )       per component, symmetric

The update rounds half up rather than flooring, because a floor adds half an
LSB of downward drift at every update, which at large mu_k pulls weak
coefficients steadily negative. Update only runs when the pass's adapt bit is set. With it clear, the
coefficients stay and the predictions, errors and power sums still run.

Pass schedule and fit_cycles
----------------------------

A pass runs over one captured block of 512 samples, numbered j = 0 to 511.
Cycle 0 is the cycle in which the top's start register is high. The count
``fit_cycles`` runs from cycle 0 to the cycle in which the last coefficient
is written, both included. Every register on the way is listed:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - top start register (the seq_start port)
   * - 1
     - partition start input register
   * - 2 + j for j < TAPS
     - read address register for sample j (fill: one a cycle)
   * - 2j - TAPS + 3 for j >= TAPS-1
     - read address register for sample j (one every two cycles)
   * - read address cycle + 1
     - SRAM access, data captured in the read register at the macro pins
   * - read address cycle + 2
     - wire to the taps, captured at the head of the tap delay line
   * - P(n) = 2n - TAPS + 6
     - operand select for the prediction of sample n, n = TAPS-1 to 511
   * - P(511) + 9 = 1037 - TAPS
     - last coefficient write

So ``fit_cycles = 1038 - TAPS``: 1036 for TAPS 2, 1035 for 3, 1034 for 4 and
1033 for 5, within the limit of 1,040. The first TAPS-1 samples of a block
only fill the delay line, so 513 - TAPS samples are predicted a pass.

The top reads y(n) so that it stands in a register at the error path in cycle
P(n) + 4. The pass ends on the top's own count. In the cycle after the last
coefficient write (cycle 1038 - TAPS) the top pulses seq_snap, unless the
results are frozen, and every partition copies its coefficients and their
sums into its snapshot at the end of the cycle in which its seq_snap input
register is high. The next pass starts two cycles after the snapshot pulse
at the earliest, so a clear at its start never reaches the snapshot. At the
full input rate a pass therefore starts every 1040 - TAPS cycles. The latency
of basis writes, events, counters and core-register answers is free.

Each pass samples mu_k, the adapt bit and the clear-coefficients request in
cycle 0. A clear sets every coefficient of the pass to zero before its first
prediction.

Capture and blocks
------------------

Each stream has its own skid buffer of 5 beats (SKID_DEPTH) and its own
registered tready, which is high whenever the buffer will have room in the
next cycle for the beats it holds and the one in its boundary register, and
the core is out of reset. A lead of up to 4 beats is therefore never
throttled. Release 1.0 had 4 entries and throttled a lead of exactly 4 beats
once (see Changes).
Capture takes a pair when both buffers hold a beat, one pair a cycle at most.

A pair is written to the capture buffers (phi_k to partition k, y to the top's
received buffer) at the next address. When address 511 is written and the
fit is idle, the buffers swap and a pass starts on the full one. If the fit is
busy, capture waits with a full buffer, and the pairs that arrive meanwhile
are taken and counted as dropped. When the pass ends, the buffers swap and
the next pass starts. With ENABLE clear, pairs are taken and thrown away
without being counted, and capture starts a new block at address 0 when
ENABLE is set. Clearing ENABLE throws away a partly filled block in the same
way, while a full block that waits for the fit is still fitted.

Realignment
~~~~~~~~~~~

The demodulator marks the last beat of each of its frames with tlast on both
streams. The beats of one frame reach the two ports no more than 15 cycles
apart (the maximum stream skew), and a frame is at least 64 beats long.
Capture realigns after a core reset and after a pair whose tlast bits differ
(a mismatch). While it realigns it takes no pairs, and it keeps the
balance, the number of reference beats that it has discarded minus the
number of received beats since the realignment began:

1. After a core reset both streams discard beats up to and including their
   next tlast. After a mismatch, the stream whose beat had tlast set is armed
   at once, and only the other discards up to and including its next tlast.
2. A stream that discards a beat with tlast set is armed and discards
   nothing more. Its next beats wait in its skid buffer.
3. A stream that the other stream has passed by more than 31 beats (a
   balance below -31 for the reference stream, above 31 for the received
   stream) does not arm on its tlast and goes on discarding up to its next
   tlast. An armed stream disarms in the same way as soon as the other
   stream passes it by more than 31 beats.
4. When both streams are armed, pairing resumes with the next beat of each.

The balance counts beats, so the cycles that a stream spends armed, which
at the full input rate hold its source back, never move the streams apart
unseen. When realignment begins, one stream's frames may run ahead of the
other's by the skew and, after a mismatch, by the beats that one stream
lost. For an offset of up to 31 beats (the maximum stream skew and 16 lost
beats), the first stream to reach a frame end that both streams mark waits
there for the other, and pairing resumes with the next frame, whatever
tlasts were lost before. A stream that arms at a frame end that the other
stream did not mark is passed by more than 31 beats, and disarms, before
the other stream reaches its next tlast, because a frame is at least 64
beats long. For such offsets two frame ends that pair are at most 62 beats
apart, so frames a frame apart never pair. Beyond 31 beats the outcome is
free: capture may pair the streams a frame apart, with ALIGNED set, or go
on realigning until a core reset. The balance saturates at -127 and 127.

A tlast on a beat that ends no frame, up to 31 beats before the frame end,
can't be told from that many lost beats. Pairing then resumes that many
beats apart, and the mismatch at the frame end realigns the streams. Until
then those beats count toward the 31, with the skew and any beats lost.

A mismatch abandons the partly filled block. Capture restarts at address 0 of
the same buffer, and the abandoned pairs, the mismatched pair among them,
count as discarded on both streams. While a full block waits, a mismatched
pair counts as dropped and the full block is kept. The discard counters
count beats on each stream, abandoned pairs included.

Power sums
----------

For each predicted sample of a pass, in the cycle after its error, the power
unit adds to six accumulators of 64 bits, with pnl = p3 + p5 + p7:

.. list-table::
   :header-rows: 1

   * - Sum
     - Term per sample
   * - S_yy
     - y_re^2 + y_im^2
   * - S_p1
     - p1_re^2 + p1_im^2
   * - S_nl
     - pnl_re^2 + pnl_im^2
   * - S_ee
     - e_re^2 + e_im^2
   * - S_x_re
     - Re(pnl conj(p1)) = pnl_re*p1_re + pnl_im*p1_im
   * - S_x_im
     - Im(pnl conj(p1)) = pnl_im*p1_re - pnl_re*p1_im

The terms are exact integers in the formats above. The accumulators run over
all passes since the last CLEAR_POWER, with a count of the samples summed.
At each pass end, unless frozen, the result registers take the accumulators'
values. A CLEAR_POWER or CLEAR_COUNT that reaches the core while a pass runs
is held until the pass ends and acts in the second cycle after the pass's last
cycle, which is cycle 0 of the next pass if that pass starts at once. The
ended pass's sums and count are therefore still published, and PASS_COUNT then
reads 0. One that reaches the core while the fit is idle acts two cycles
later, unless a pass starts in the next cycle, in which case it is held until
that pass ends.

Software computes the split from the results. The nonlinear distortion is the
part of pnl that is not a multiple of p1, and the linear residual adds the
error to it::

    D      = S_nl - (S_x_re^2 + S_x_im^2) / S_p1
    R_lin  = D + S_ee
    MER    = 10 log10( S_yy / R_lin )  dB
    NL     = 10 log10( S_yy / D )      dB

The projection is onto p1 alone. That is exact for a memoryless transmitter,
and an estimate where the transmitter has memory.

Model evaluator
---------------

After each published snapshot the evaluator reads the four coefficient sums
c_k = (c_re, c_im), the shifts s_k of the pass and writes 64 curve points.

1. ``G_k = c_k << s_k`` per component (Q.20, 34 bits).
2. For point i = 0 to 63 the amplitude is ``a = (i + 1) * 512`` (unsigned 17 bits with 15 fraction bits, so
   A = (i+1)/64), ``a2 = (a*a) >> 15``, ``a4 = (a2*a2) >> 15``,
   ``a6 = (a4*a2) >> 15``.
3. ``H = G_1 + ((G_3*a2) >> 15) + ((G_5*a4) >> 15) + ((G_7*a6) >> 15)``,
   per component, floor, 40 bits.
4. ``Y = sat32( (H * a) >> 15 )`` per component, floor, full 32-bit range,
   units of 2^-20.
5. CORDIC in vectoring mode on (X, Z) = (Y_re, Y_im), 34-bit signed with the
   angle w, 32 bits modulo 2^32, where 2^31 stands for pi. If X < 0, then
   X = -X, Z = -Z and w = 2^31, else w = 0. For i = 0 to 15, with d = 1 when
   Z >= 0 and d = -1 otherwise, and the old values on the right::

       X = X + d*(Z >> i)
       Z = Z - d*(X >> i)
       w = w + d*atan_i

   where ``atan_i = round(atan(2^-i) / pi * 2^31)``.
6. The curve word is ``{w[31:0], X[32:1]}``: the phase in bits 63:32 and
   the magnitude, with the CORDIC gain of about 1.6468, in bits 31:0.

The evaluator finishes within 200 cycles of the snapshot. Its write of point
i goes to curve RAM address i.

Results and the hold bit
------------------------

A result set is the snapshots, the power results with POWER_SAMPLES,
FIT_CYCLES and the curves of one pass. PASS_COUNT, DROP_COUNT and the
discard counters are live and never frozen. With HOLD clear, every pass end publishes a new set. When
software sets HOLD, the next pass end publishes one more set, the evaluator
writes its curves, and the set is then frozen: STATUS.HELD rises and the HELD
interrupt is raised. The fit goes on, but no pass publishes until HOLD is
cleared. Clearing HOLD lets the next pass end publish. Clearing it before the
frozen set is complete cancels the freeze without raising HELD. A core reset
ends a freeze, and if HOLD is still set, the next pass end publishes a set and
freezes it.

Resets
------

Each clock domain has its own reset input. Each is synchronized in its
domain on assertion and on release by two flops without an asynchronous
clear, and the synchronized reset then drives the reset pins of every flop
of that domain. So every reset event in a domain happens at that domain's
clock edge, and all paths between axi_clk and core_clk stay timed. In scan
(test_mode high) the synchronizers are bypassed and the reset pins follow
the input ports.

A domain is in reset from the second rising edge of its clock after its
reset input falls. Both tready outputs and the AXI ready outputs rise again at
the third edge after their reset input rises, and fe_out_valid acts again from
that edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect when asserted alone
   * - core_rst_n
     - 8 core_clk cycles (4 axi_clk cycles)
     - Stops capture and the fit, clears coefficients, buffers, sums, curves
       state and counters of the core domain, and holds both tready outputs
       low. A PASS event that has not reached IRQ_STATUS when the reset acts
       is lost. The AXI side answers pending core accesses with SLVERR and
       holds new ones until the core is out of reset. Configuration
       registers, which live in the AXI domain, keep their values.
   * - axi_rst_n
     - 4 axi_clk cycles
     - Clears the AXI slave, the configuration registers and the interrupt
       state, and holds the AXI ready outputs low. An access in flight is
       forgotten and gets no response. A CMD request that has already reached
       the core takes effect. The core finishes its pass with the
       configuration it sampled, then sees ENABLE clear and stops capture.
   * - fe_rst_n
     - 4 fe_clk cycles
     - Clears both pass-through stages and fe_out_valid.

The lengths cover the two synchronizer stages and, for core_rst_n, the two
stages through which the AXI slave sees the core's reset state.

Changes
-------

Release 1.1 raises SKID_DEPTH from 4 to 5. The registered tready of a stream
falls when the beats in its buffer and in its boundary register could exceed
SKID_DEPTH in the next cycle, so a lead of n beats at full rate needs
SKID_DEPTH of at least n + 1. With 4 entries and a lead of exactly 4 beats,
tready fell in cycle 4 (r3 pushed while r4 entered the boundary register) and
r5 was refused in cycle 5. Five is the smallest depth that keeps the promise
of the interface, and the change is one constant, so the ECO touches only the
skid buffers and the logic that reads their heads. At a depth that is not a
power of two the pointers still wrap from 4 to 0 by their own compare, they
are 3 bits wide and never hold 5 to 7 (so the read multiplexer's value for
those codes is free), the fill count runs from 0 to 5 in 3 bits, and
realignment does not depend on the depth. A lead of
5 beats is throttled once, as a lead of 4 was in release 1.0.

Release 1.1 also states when CLEAR_POWER and CLEAR_COUNT act (section Power
sums). The RTL is unchanged in this respect; release 1.0 gave cycle 0 of the
next pass, which holds only when that pass starts at once.

Release 1.2 carries SKID_DEPTH = 5 in the RTL, where release 1.1 applied it
as a patch to a copy of the release 1.0 sources. Its function is that of
release 1.1.

Release 1.5 bounds realignment by the balance of discarded beats (section
Realignment) in place of the arming windows of the earlier releases, 16
cycles and 32 after a stream had disarmed.
