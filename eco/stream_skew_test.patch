diff --git a/tb/README.rst b/tb/README.rst
index 18ba9f3..c5909bd 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,6 +26,9 @@ interface document, not from the RTL.
      - Drives the front-end bus and checks both register stages
    * - txa_model_pkg.sv
      - The bit-true reference model
+   * - txa_clear_probe.sv
+     - Probe of the clear registers for ``clear_timing``, bound into the
+       bench in RTL runs only
    * - txa_mu_proof.sv, txa_mu_proof.sby
      - Proof that the pass-start latch of mu in the order sequencer equals
        a load in every cycle, with the input that the fit sequencer gives it
@@ -103,6 +106,20 @@ table above, model first. A local build with Verilator looks like this::
 The PDK cells and SRAM macros that the wrappers instantiate need simulation
 models in files.f. The sign-off command supplies its own.
 
+The bench drives and reads the design at its ports only, except in
+``clear_timing`` with the probe. To check the exact cycle in which a clear
+acts, add ``tb/txa_clear_probe.sv`` after the bench files and give the run
+``+clear_probe``, which fails if the probe is missing. The probe reads
+registers of the fit sequencer, the register bridge and the power
+accumulators, so it compiles against the RTL alone. It is not in the bench's
+file list in the design description, and the sign-off command's runs and every
+netlist run go without it. ``clear_timing`` then checks what the ports show
+and prints a NOTE line that the exact cycles are not checked. With the probe,
+the commands of the sweep are aimed with the latencies that the probe
+measured on the first command and the first pass of the run, and the run
+fails if an offset of the sweep is not reached.
+``make eco-tests`` runs ``clear_timing`` on the RTL with the probe.
+
 Runs
 ----
 
@@ -185,6 +202,25 @@ The review IDs are those of the Berm-TXA design review.
        streams must resume at one frame start, and the first pass after it
        must match the model.
      - R8, S2
+   * - skew_full_rate
+     - Both streams paused with capture aligned and both skid buffers empty,
+       then one block at the full rate with the reference stream 4 beats
+       ahead, and one with the received stream 4 beats ahead. Any cycle in
+       which a stream offers a beat with tready low fails the run with the
+       cycle, the stream and the lead. The first pass after each case must
+       match the model.
+     - E1
+   * - clear_timing
+     - CLEAR_COUNT alone and CLEAR_POWER alone while the fit is idle, both
+       during a pass with the next block later, and both during a pass with
+       the next block waiting. PASS_COUNT must keep its value until the pass
+       ends and read 0 after it, the ended pass must publish every sum since
+       the last clear, and the next pass its own alone. With the probe, it
+       also sends commands that reach the core 2, 1 and 0 cycles before a
+       pass's cycle 0, 1 cycle before, in and 1 cycle after its last cycle,
+       and 1 cycle after it with the next pass starting at once, and checks
+       the exact cycle in which every command acts.
+     - E2
    * - regs
      - Reset values, unused addresses, byte strobes, read-only registers,
        writes with every bit set to the read-only core registers once the
@@ -215,6 +251,16 @@ The bench rests on these readings, where the documents leave a choice:
   at the earliest cycle allowed, two cycles after the snapshot pulse, and
   the pass period is FIT_CYCLES + 2. The check allows one more cycle for the
   AXI edge on which the PASS interrupt is seen.
+- A CLEAR_POWER or CLEAR_COUNT reaches the core in the cycle in which the
+  core side of the register bridge first holds the write. It counts as
+  written during a pass when the fit runs in the next cycle. It then acts in
+  the second cycle after the pass's last cycle, which is the cycle of the
+  snapshot pulse (cycle 1038 - TAPS). Otherwise it acts in the second cycle
+  after it reached the core. A clear acts in a cycle when its strobe is high
+  in that cycle and the sums or PASS_COUNT are 0 in the next. A command that
+  reaches the core in the last cycle before a pass's cycle 0 is therefore
+  held until that pass ends, although STATUS.BUSY is still low in that
+  cycle.
 
 A core access that meets a core reset is judged by cycles of core_clk. The
 reset acts at edge R, the second after core_rst_n falls, and the AXI side
@@ -285,6 +331,18 @@ testbench as described here, on a machine shared with other jobs.
    * - Proofs of the survivors
      - PASS, and each task that must fail fails
      - ``make proofs``, the six .sby files, as in Proofs
+   * - ``skew_full_rate`` on the release 1.0 RTL in the four-state
+       simulator
+     - BENCH FAIL on the tready check alone, one refused beat in each case,
+       in cycle 5 of the case
+     - ``make eco-test-fault``
+   * - ``skew_full_rate``, and ``clear_timing`` with the probe, on the RTL
+       of release 1.1 in the four-state simulator
+     - BENCH PASS with seed 1
+     - ``make eco-tests``
+   * - All twelve runs on the RTL of release 1.1 in the four-state simulator
+     - BENCH PASS with seed 1
+     - ``make eco-tests`` with every run named in ``ECO_TESTS_RUNS``
 
 The branches left out are the saturation of the discard counters, the
 32-bit clamp of the evaluator and the test-mode bypass of the reset
@@ -296,6 +354,11 @@ timeout (DISCARD_REF about 4,480 after 4,939 cycles). ``regs`` catches a bridge
 core write act as CLEAR_COUNT. ``saturate`` fails its stimulus check when one
 aimed value lies outside the 20-bit range (16 of 18 reached), as seen in the
 four-state simulator with that value changed in a copy of the bench.
+``clear_timing`` with the probe was seen to fail on two changed copies of the
+fit sequencer. In one, a clear written during a pass acts at once, and the
+port checks fail as well. In the other, CLEAR_POWER written while the fit is
+idle acts one cycle late, which only the probe shows, so the run without the
+probe passes.
 
 Surviving mutants
 -----------------
@@ -518,4 +581,10 @@ What the bench does not check
   clock gates no falling edge. The sign-off's gate-level check runs the
   bench from random starts.
 - Where the core part of a core access ends, as explained above.
+- The exact cycle of a clear, in the sign-off command's runs and in netlist
+  runs, which go without the probe. There ``clear_timing`` checks only what
+  the ports show, and a clear that acts one cycle late passes.
+- That a skew of more than 4 beats holds only the leading stream's tready
+  low. ``align`` offsets the streams by SKID_DEPTH + 1 beats, which follows
+  the package constant, and does not look at tready.
 - Sign-off runs seed 1 only.
diff --git a/tb/berm_txa_tb.sv b/tb/berm_txa_tb.sv
index b9df83e..184addf 100644
--- a/tb/berm_txa_tb.sv
+++ b/tb/berm_txa_tb.sv
@@ -521,6 +521,33 @@ module berm_txa_tb;
     return count;
   endfunction
 
+  // Skew cases. The interface promises that within a skew of 4 beats neither
+  // stream is ever throttled.
+  localparam int PROMISED_SKEW = 4;
+  bit skew_armed = 1'b0;
+  bit skew_rx_leads = 1'b0;
+  longint skew_start = 0;
+  int skew_ref_base = 0;
+  int skew_rx_base = 0;
+  int skew_refused[2] = '{0, 0};
+
+  // report a stream that offers a beat while its tready is low
+  function automatic void skew_refuse(input bit rx);
+    skew_refused[rx]++;
+    if (skew_refused[0] + skew_refused[1] <= 20)
+      $display("FAIL skew_tready: %s tvalid high and tready low in core cycle %0d (cycle %0d of the case), %s leading by %0d beats, %0d ref and %0d rx beats taken",
+               stream_name[rx], core_cycle, core_cycle - skew_start, stream_name[skew_rx_leads],
+               PROMISED_SKEW, ref_source.taken - skew_ref_base, rx_source.taken - skew_rx_base);
+  endfunction
+
+  always @(posedge core_clk) begin
+    #(CONTROL_POINT);
+    if (skew_armed) begin
+      if (s_ref_tvalid === 1'b1 && s_ref_tready !== 1'b1) skew_refuse(1'b0);
+      if (s_rx_tvalid === 1'b1 && s_rx_tready !== 1'b1) skew_refuse(1'b1);
+    end
+  end
+
   // ------------------------------------------------------------------
   // Passes and results
   // ------------------------------------------------------------------
@@ -2539,6 +2566,413 @@ module berm_txa_tb;
     core_wait(40);
   endtask
 
+  // ------------------------------------------------------------------
+  // skew_full_rate: each stream leading by the promised skew at the full rate
+  // ------------------------------------------------------------------
+
+  task automatic test_skew_full_rate();
+    int mu[4] = '{3, 4, 5, 6};
+    int shift[4] = '{0, 1, 3, 5};
+    txa_pass_record expected;
+    logic [31:0] status;
+    string name;
+
+    signal.levels = 4;
+    signal.rms = 0.25;
+    signal.noise_rms = 0.003;
+    signal.b_re[0][0] = 0.92;
+    signal.b_im[0][0] = 0.04;
+    signal.b_re[0][1] = 0.05;
+    signal.b_re[1][0] = -0.12;
+    start_up(64);
+    watchdog_cycles = 20000;
+    configure(mu, shift, 1'b1, 1'b1);
+    set_irq_enable(32'h1 << IRQ_PASS);
+    align_on_preamble("skew_alignment");
+
+    for (int turn = 0; turn < 2; turn++) begin
+      skew_rx_leads = turn;
+      name = $sformatf("skew_%s_leading", stream_name[turn]);
+      step($sformatf("%s leading by %0d beats at the full rate, both streams paused before", stream_name[turn],
+                     PROMISED_SKEW));
+
+      // start aligned, with both streams paused and every beat paired
+      core_wait(8);
+      reg_read(REG_STATUS, status);
+      check(status[STATUS_ALIGNED] === 1'b1 && ref_source.pending() == 0 && rx_source.pending() == 0 &&
+            ref_source.taken == rx_source.taken && s_ref_tready === 1'b1 && s_rx_tready === 1'b1,
+            {name, "_start"}, $sformatf("STATUS 0x%08h, %0d ref and %0d rx beats taken, tready %b %b", status,
+                                        ref_source.taken, rx_source.taken, s_ref_tready, s_rx_tready));
+
+      // one block, the leading stream from cycle 0 and the other from cycle 4
+      skew_refused = '{0, 0};
+      skew_ref_base = ref_source.taken;
+      skew_rx_base = rx_source.taken;
+      skew_start = core_cycle + 1;
+      skew_armed = 1'b1;
+      rx_offset = turn ? -PROMISED_SKEW : PROMISED_SKEW;
+      begin_block(expected);
+      for (int i = 0; i < 2 * BLOCK && (ref_source.pending() > 0 || rx_source.pending() > 0); i++) core_wait(1);
+      core_wait(4);
+      skew_armed = 1'b0;
+      check(ref_source.pending() == 0 && rx_source.pending() == 0, {name, "_drained"},
+            $sformatf("%0d ref and %0d rx beats still queued", ref_source.pending(), rx_source.pending()));
+      check(skew_refused[0] == 0 && skew_refused[1] == 0, {name, "_tready"},
+            $sformatf("%0d ref and %0d rx cycles with tvalid high and tready low over %0d beats a stream",
+                      skew_refused[0], skew_refused[1], BLOCK));
+
+      // the first pass after the skew
+      finish_block(name, expected, 1'b1);
+    end
+    rx_offset = 0;
+  endtask
+
+  // ------------------------------------------------------------------
+  // clear_timing: the cycle in which CLEAR_POWER and CLEAR_COUNT act
+  // ------------------------------------------------------------------
+
+  bit clear_probe_wanted = 1'b0;
+  longint block_queued[$];
+  longint command_issued[$];
+  int expected_pass_count = 0;
+
+  // Queue one block at the full rate and remember its first cycle
+  task automatic clear_block(output txa_pass_record expected);
+    block_queued.push_back(core_cycle + 1);
+    begin_block(expected);
+  endtask
+
+  // Write CMD and remember the cycle of the AXI edge that issued it
+  task automatic clear_command(input logic [2:0] bits);
+    axil_result_t result;
+    axil.write(REG_CMD, 32'(bits), 4'hF, result);
+    command_issued.push_back(result.issued);
+    if (!result.done || result.resp !== RESP_OKAY) begin
+      access_errors++;
+      $display("FAIL register_write: CMD <= 0x%0h: done %0b resp %b", bits, result.done, result.resp);
+    end
+  endtask
+
+  // Compare the published power sums and POWER_SAMPLES with a pass record
+  task automatic check_power(input string name, input txa_pass_record expected);
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] samples;
+    int bad;
+    bad = 0;
+    for (int s = 0; s < SUMS; s++) begin
+      reg_read(power_lo_addr(s), low);
+      reg_read(power_hi_addr(s), high);
+      if ({high, low} !== expected.acc[s]) begin
+        bad++;
+        if (bad <= 3)
+          $display("  %s: power sum %0d reads 0x%08h_%08h, model 0x%016h", name, s, high, low, expected.acc[s]);
+      end
+    end
+    reg_read(REG_POWER_SAMPLES, samples);
+    check(bad == 0 && samples === expected.samples, name,
+          $sformatf("POWER_SAMPLES %0d, model %0d from %0d of its passes, %0d power sums differ", samples,
+                    expected.samples, expected.samples / (BLOCK - TAPS + 1), bad));
+  endtask
+
+  task automatic expect_pass_count(input string name);
+    reg_expect(REG_PASS_COUNT, 32'(expected_pass_count), 32'hFFFF_FFFF, name);
+  endtask
+
+  // Wait until STATUS shows the fit busy
+  task automatic wait_busy(input string name);
+    logic [31:0] status;
+    for (int i = 0; i < 400; i++) begin
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_BUSY] === 1'b1) break;
+    end
+    check(status[STATUS_BUSY] === 1'b1, name, $sformatf("STATUS 0x%08h", status));
+  endtask
+
+  // The cycle in which a command that reached the core in cycle reached
+  // must act: the second cycle after it if the fit is idle in the cycle after
+  // it, else the second cycle after that pass's last cycle, or -1 while that
+  // pass runs
+  function automatic longint clear_due(input longint reached);
+    foreach (probe_pass_start[p]) begin
+      if (probe_pass_start[p] <= reached + 1 && (p >= probe_pass_last.size() || reached + 1 <= probe_pass_last[p]))
+        return p < probe_pass_last.size() ? probe_pass_last[p] + 2 : -1;
+    end
+    return reached + 2;
+  endfunction
+
+  // Where a cycle lies against the passes, in words
+  function automatic string pass_place(input longint cycle);
+    string place;
+    place = "";
+    foreach (probe_pass_start[p]) begin
+      if (cycle >= probe_pass_start[p] && (p >= probe_pass_last.size() || cycle <= probe_pass_last[p]))
+        return p >= probe_pass_last.size() || cycle + 3 <= probe_pass_last[p] ?
+               $sformatf("cycle %0d of pass %0d", cycle - probe_pass_start[p], p + 1) :
+               cycle == probe_pass_last[p] ? $sformatf("the last cycle of pass %0d", p + 1) :
+               $sformatf("%0d before the last cycle of pass %0d", probe_pass_last[p] - cycle, p + 1);
+      if (p < probe_pass_last.size() && cycle > probe_pass_last[p] && cycle <= probe_pass_last[p] + 3)
+        place = $sformatf(", %0d after the last cycle of pass %0d", cycle - probe_pass_last[p], p + 1);
+      if (cycle >= probe_pass_start[p] - 3 && cycle < probe_pass_start[p])
+        place = {place, $sformatf(", %0d before cycle 0 of pass %0d", probe_pass_start[p] - cycle, p + 1)};
+    end
+    return {"idle", place};
+  endfunction
+
+  // First strobe after a cycle, or -1
+  function automatic longint strobe_after(input longint strobes[$], input longint cycle);
+    foreach (strobes[i])
+      if (strobes[i] > cycle) return strobes[i];
+    return -1;
+  endfunction
+
+  // Judge every recorded command against the rule, and every strobe against the commands
+  task automatic check_clear_cycles();
+    longint due;
+    longint power_at;
+    longint count_at;
+    longint due_power[$];
+    longint due_count[$];
+    bit power_ok;
+    bit count_ok;
+    string what;
+
+    foreach (probe_pass_start[p])
+      if (p < probe_pass_last.size())
+        check(probe_pass_last[p] - probe_pass_start[p] == EXPECTED_FIT_CYCLES, $sformatf("clear_pass_%0d_window", p + 1),
+              $sformatf("cycle 0 in core cycle %0d, last cycle %0d, %0d cycles after it", probe_pass_start[p],
+                        probe_pass_last[p], probe_pass_last[p] - probe_pass_start[p]));
+    check(probe_write_cycle.size() == command_issued.size(), "clear_commands_seen",
+          $sformatf("%0d CMD writes reached the core, %0d were written", probe_write_cycle.size(),
+                    command_issued.size()));
+
+    foreach (probe_write_cycle[k]) begin
+      due = clear_due(probe_write_cycle[k]);
+      power_at = strobe_after(probe_power_clear, probe_write_cycle[k]);
+      count_at = strobe_after(probe_count_clear, probe_write_cycle[k]);
+      power_ok = !probe_write_bits[k][CMD_CLEAR_POWER] || (due >= 0 && power_at == due);
+      count_ok = !probe_write_bits[k][CMD_CLEAR_COUNT] || (due >= 0 && count_at == due);
+      if (probe_write_bits[k][CMD_CLEAR_POWER]) due_power.push_back(due);
+      if (probe_write_bits[k][CMD_CLEAR_COUNT]) due_count.push_back(due);
+      what = probe_write_bits[k][CMD_CLEAR_POWER] && probe_write_bits[k][CMD_CLEAR_COUNT] ? "CLEAR_POWER and CLEAR_COUNT" :
+             probe_write_bits[k][CMD_CLEAR_POWER] ? "CLEAR_POWER" : "CLEAR_COUNT";
+      check(power_ok && count_ok, $sformatf("clear_cycle_%0d", k + 1),
+            $sformatf("%s reached the core in core cycle %0d (%s), acted in %0d and %0d, due %0d", what,
+                      probe_write_cycle[k], pass_place(probe_write_cycle[k]),
+                      probe_write_bits[k][CMD_CLEAR_POWER] ? power_at : -1,
+                      probe_write_bits[k][CMD_CLEAR_COUNT] ? count_at : -1, due));
+    end
+
+    // no strobe without a command, one strobe for commands that meet
+    due_power = due_power.unique();
+    due_count = due_count.unique();
+    check(due_power.size() == probe_power_clear.size() && due_count.size() == probe_count_clear.size(),
+          "clear_strobes", $sformatf("%0d CLEAR_POWER and %0d CLEAR_COUNT strobes for %0d and %0d due cycles",
+                                     probe_power_clear.size(), probe_count_clear.size(), due_power.size(),
+                                     due_count.size()));
+    check(probe_effect_errors == 0, "clear_effect",
+          $sformatf("%0d strobes left sums or the pass count other than zero", probe_effect_errors));
+  endtask
+
+  // Issue a command so that it reaches the core in cycle target, which must
+  // suit the phase of the AXI edges
+  task automatic clear_command_at(input logic [2:0] bits, input longint target, input int latency);
+    while (next_axi_edge(core_cycle) + latency < target) core_wait(1);
+    clear_command(bits);
+  endtask
+
+  // Start the next block a cycle later where needed, so that a command can
+  // reach the core at offset from its pass's cycle 0. A command leaves at an
+  // AXI edge, and those fall on odd core cycles.
+  task automatic align_block_phase(input longint offset, input int latency, input int start_delay);
+    if ((core_cycle + 1 + start_delay + offset - latency) % 2 == 0) core_wait(1);
+  endtask
+
+  task automatic test_clear_timing();
+    int mu[4] = '{3, 4, 5, 6};
+    int shift[4] = '{0, 1, 3, 5};
+    txa_pass_record expected;
+    txa_pass_record following;
+    logic [31:0] status;
+    longint target;
+    longint offset;
+    int latency;
+    int start_delay;
+    int sweep_first;
+    int start_offsets[$];
+    int end_offsets[$];
+    string name;
+
+    signal.levels = 4;
+    signal.rms = 0.25;
+    signal.noise_rms = 0.003;
+    signal.b_re[0][0] = 0.92;
+    signal.b_im[0][0] = 0.04;
+    signal.b_re[0][1] = 0.05;
+    signal.b_re[1][0] = -0.12;
+    clear_probe_wanted = $test$plusargs("clear_probe");
+    start_up(64);
+    watchdog_cycles = 40000;
+    configure(mu, shift, 1'b1, 1'b1);
+    set_irq_enable(32'h1 << IRQ_PASS);
+    align_on_preamble("clear_alignment");
+    if (clear_probe_wanted)
+      check(clear_probe_present, "clear_probe", "the run asks for the probe of the design's clear registers");
+
+    step("pass 1, then CLEAR_COUNT alone while the fit is idle");
+    clear_block(expected);
+    wait_pass("clear_pass_1_end");
+    check_power("clear_pass_1_power", expected);
+    expected_pass_count = 1;
+    expect_pass_count("clear_pass_1_count");
+    clear_command(3'b1 << CMD_CLEAR_COUNT);
+    expected_pass_count = 0;
+    expect_pass_count("clear_count_idle");
+
+    step("pass 2 adds to the sums, then CLEAR_POWER alone while the fit is idle");
+    clear_block(expected);
+    wait_pass("clear_pass_2_end");
+    check_power("clear_count_keeps_power", expected);
+    clear_command(3'b1 << CMD_CLEAR_POWER);
+    pending_clear_power = 1'b1;
+    expected_pass_count = 1;
+    expect_pass_count("clear_power_keeps_count");
+
+    step("pass 3 sums its own samples");
+    clear_block(expected);
+    wait_pass("clear_pass_3_end");
+    check_power("clear_power_idle", expected);
+    expected_pass_count = 2;
+    expect_pass_count("clear_pass_3_count");
+
+    step("pass 4: both clears written during the pass, the next block later");
+    clear_block(expected);
+    wait_busy("clear_pass_4_busy");
+    core_wait(200);
+    clear_command((3'b1 << CMD_CLEAR_POWER) | (3'b1 << CMD_CLEAR_COUNT));
+    expect_pass_count("clear_count_held_in_pass");
+    pending_clear_power = 1'b1;
+    wait_pass("clear_pass_4_end");
+    check_power("clear_pass_4_published", expected);
+    expected_pass_count = 0;
+    expect_pass_count("clear_count_after_pass");
+
+    step("pass 5 sums its own samples");
+    clear_block(expected);
+    wait_pass("clear_pass_5_end");
+    check_power("clear_power_after_pass", expected);
+    expected_pass_count = 1;
+    expect_pass_count("clear_pass_5_count");
+
+    step("passes 6 and 7 back to back, both clears written during pass 6");
+    clear_block(expected);
+    pending_clear_power = 1'b1;
+    clear_block(following);
+    wait_busy("clear_pass_6_busy");
+    core_wait(200);
+    clear_command((3'b1 << CMD_CLEAR_POWER) | (3'b1 << CMD_CLEAR_COUNT));
+    expect_pass_count("clear_count_held_before_next");
+    wait_pass("clear_pass_6_end");
+    reg_read(REG_STATUS, status);
+    check(status[STATUS_BUSY] === 1'b1, "clear_pass_7_at_once", $sformatf("STATUS 0x%08h after pass 6", status));
+    check_power("clear_pass_6_published", expected);
+    expected_pass_count = 0;
+    expect_pass_count("clear_count_before_next");
+    wait_pass("clear_pass_7_end");
+    check_power("clear_power_next_pass", following);
+    expected_pass_count = 1;
+    expect_pass_count("clear_pass_7_count");
+
+    if (!clear_probe_present) begin
+      $display("NOTE clear_timing: the exact cycles are not checked in this build, which has no probe of the design's clear registers");
+      return;
+    end
+
+    // Aim the next commands with the latencies seen so far: from the issuing
+    // AXI edge to the core, and from a block's first beat to its pass
+    latency = int'(probe_write_cycle[0] - command_issued[0]);
+    start_delay = int'(probe_pass_start[0] - block_queued[0]);
+    $display("  a command reaches the core %0d cycles after its AXI edge, a pass starts %0d cycles after its block",
+             latency, start_delay);
+    sweep_first = probe_write_cycle.size();
+
+    step("commands that reach the core 2, 1 and 0 cycles before a pass's cycle 0");
+    start_offsets = '{-2, -1, 0};
+    foreach (start_offsets[i]) begin
+      align_block_phase(start_offsets[i], latency, start_delay);
+      if (start_offsets[i] == -2) pending_clear_power = 1'b1;
+      clear_block(expected);
+      target = block_queued[block_queued.size() - 1] + start_delay + start_offsets[i];
+      clear_command_at((3'b1 << CMD_CLEAR_POWER) | (3'b1 << CMD_CLEAR_COUNT), target, latency);
+      if (start_offsets[i] != -2) pending_clear_power = 1'b1;
+      wait_pass($sformatf("clear_start_%0d_end", start_offsets[i]));
+      name = $sformatf("clear_start_%0d", start_offsets[i]);
+      check_power({name, "_power"}, expected);
+      expected_pass_count = start_offsets[i] == -2 ? 1 : 0;
+      expect_pass_count({name, "_count"});
+    end
+
+    step("commands that reach the core 1 before, in and 1 after a pass's last cycle");
+    end_offsets = '{-1, 0, 1};
+    foreach (end_offsets[i]) begin
+      offset = EXPECTED_FIT_CYCLES + end_offsets[i];
+      align_block_phase(offset, latency, start_delay);
+      clear_block(expected);
+      while (probe_pass_start.size() <= probe_pass_last.size()) core_wait(1);
+      target = probe_pass_start[probe_pass_start.size() - 1] + offset;
+      clear_command_at((3'b1 << CMD_CLEAR_POWER) | (3'b1 << CMD_CLEAR_COUNT), target, latency);
+      pending_clear_power = 1'b1;
+      wait_pass($sformatf("clear_end_%0d_end", end_offsets[i]));
+      core_wait(4);
+      name = $sformatf("clear_end_%0d", end_offsets[i]);
+      check_power({name, "_power"}, expected);
+      expected_pass_count = 0;
+      expect_pass_count({name, "_count"});
+    end
+
+    step("a command that reaches the core 1 after a pass's last cycle, the next pass starting at once");
+    offset = EXPECTED_FIT_CYCLES + 1;
+    align_block_phase(offset, latency, start_delay);
+    clear_block(expected);
+    clear_block(following);
+    while (probe_pass_start.size() <= probe_pass_last.size()) core_wait(1);
+    target = probe_pass_start[probe_pass_start.size() - 1] + offset;
+    clear_command_at((3'b1 << CMD_CLEAR_POWER) | (3'b1 << CMD_CLEAR_COUNT), target, latency);
+    pending_clear_power = 1'b1;
+    wait_pass("clear_next_first_end");
+    check_power("clear_next_first_power", expected);
+    expected_pass_count++;
+    expect_pass_count("clear_next_held_count");
+    wait_pass("clear_next_second_end");
+    core_wait(4);
+    check_power("clear_next_held_power", following);
+    expected_pass_count = 0;
+    expect_pass_count("clear_next_count");
+
+    // every aimed offset must have been reached
+    begin
+      int reached_start[$];
+      int reached_end[$];
+      for (int k = sweep_first; k < probe_write_cycle.size(); k++) begin
+        foreach (probe_pass_start[p]) begin
+          if (probe_write_cycle[k] - probe_pass_start[p] >= -2 && probe_write_cycle[k] - probe_pass_start[p] <= 0)
+            reached_start.push_back(int'(probe_write_cycle[k] - probe_pass_start[p]));
+          if (p < probe_pass_last.size() && probe_write_cycle[k] - probe_pass_last[p] >= -1 &&
+              probe_write_cycle[k] - probe_pass_last[p] <= 1)
+            reached_end.push_back(int'(probe_write_cycle[k] - probe_pass_last[p]));
+        end
+      end
+      reached_start = reached_start.unique();
+      reached_end = reached_end.unique();
+      check(reached_start.size() == 3 && reached_end.size() == 3, "clear_sweep_stimulus",
+            $sformatf("%0d of 3 offsets from cycle 0 and %0d of 3 offsets from the last cycle reached",
+                      reached_start.size(), reached_end.size()));
+    end
+
+    step("the cycle in which every command acted");
+    check_clear_cycles();
+  endtask
+
   bit setup_done = 1'b0;
 
   initial begin
@@ -2551,7 +2985,8 @@ module berm_txa_tb;
     $display("RUN test=%s seed=%0d core period %.2f ns, fe phase %.2f ns, TAPS %0d", test_name,
              seed, core_period, 0.37 + real'((seed * 2731) % 7000) / 1000.0, TAPS);
     setup_done = 1'b1;
-    if (test_name != "workload" && test_name != "paced" && test_name != "mer" && test_name != "hold" && test_name != "saturate" && test_name != "reset_core" && test_name != "reset_axi" && test_name != "align" && test_name != "align_full_rate" && test_name != "regs") begin
+    if (test_name != "workload" && test_name != "paced" && test_name != "mer" && test_name != "hold" && test_name != "saturate" && test_name != "reset_core" && test_name != "reset_axi" && test_name != "align" && test_name != "align_full_rate" && test_name != "regs" &&
+        test_name != "skew_full_rate" && test_name != "clear_timing") begin
       check(1'b0, "test_name", $sformatf("unknown test '%s'", test_name));
       finish_bench();
     end
@@ -2647,4 +3082,22 @@ module berm_txa_tb;
     end
   end
 
+  // run skew_full_rate
+  initial begin
+    wait (setup_done);
+    if (test_name == "skew_full_rate") begin
+      test_skew_full_rate();
+      finish_bench();
+    end
+  end
+
+  // run clear_timing
+  initial begin
+    wait (setup_done);
+    if (test_name == "clear_timing") begin
+      test_clear_timing();
+      finish_bench();
+    end
+  end
+
 endmodule
diff --git a/tb/txa_clear_probe.sv b/tb/txa_clear_probe.sv
new file mode 100644
index 0000000..4c2c8b8
--- /dev/null
+++ b/tb/txa_clear_probe.sv
@@ -0,0 +1,54 @@
+// Clear timing probe
+
+`timescale 1ns/1ps
+
+module txa_clear_probe;
+  import txa_tb_pkg::*;
+
+  bit busy_before = 1'b0;
+  bit power_clear_before = 1'b0;
+  bit count_clear_before = 1'b0;
+  longint cycle;
+
+  initial clear_probe_present = 1'b1;
+
+  // Sample the fit sequencer, the core side of the register bridge and the
+  // power accumulators once a core cycle, after the edge
+  always @(posedge berm_txa_tb.core_clk) begin
+    #(MONITOR_POINT);
+    cycle = berm_txa_tb.core_cycle;
+
+    // pass window, cycle 0 to the last busy cycle
+    if (berm_txa_tb.dut.u_fit_seq.seq_start === 1'b1) probe_pass_start.push_back(cycle);
+    if (busy_before && berm_txa_tb.dut.u_fit_seq.busy !== 1'b1) probe_pass_last.push_back(cycle - 1);
+    busy_before = berm_txa_tb.dut.u_fit_seq.busy === 1'b1;
+
+    // CMD writes as they reach the core
+    if (berm_txa_tb.dut.u_core_bridge.start === 1'b1 && berm_txa_tb.dut.u_core_bridge.br_write === 1'b1 &&
+        berm_txa_tb.dut.u_core_bridge.is_cmd === 1'b1) begin
+      probe_write_cycle.push_back(cycle);
+      probe_write_bits.push_back(berm_txa_tb.dut.u_core_bridge.br_wdata);
+    end
+
+    // a strobe must leave its sums or counter at zero in the next cycle
+    if (power_clear_before && (berm_txa_tb.dut.u_power_acc.samples !== '0 ||
+                               berm_txa_tb.dut.u_power_acc.first_acc !== '0 ||
+                               berm_txa_tb.dut.u_power_acc.second_acc !== '0)) begin
+      probe_effect_errors++;
+      $display("FAIL clear_probe: power sums not zero in core cycle %0d, after the clear strobe", cycle);
+    end
+    if (count_clear_before && berm_txa_tb.dut.u_fit_seq.pass_count !== '0) begin
+      probe_effect_errors++;
+      $display("FAIL clear_probe: pass count not zero in core cycle %0d, after the clear strobe", cycle);
+    end
+
+    // clear strobes
+    power_clear_before = berm_txa_tb.dut.u_fit_seq.power_clear === 1'b1;
+    count_clear_before = berm_txa_tb.dut.u_fit_seq.count_clear === 1'b1;
+    if (power_clear_before) probe_power_clear.push_back(cycle);
+    if (count_clear_before) probe_count_clear.push_back(cycle);
+  end
+
+endmodule
+
+bind berm_txa_tb txa_clear_probe u_clear_probe ();
diff --git a/tb/txa_tb_pkg.sv b/tb/txa_tb_pkg.sv
index 9892ddf..58a28c3 100644
--- a/tb/txa_tb_pkg.sv
+++ b/tb/txa_tb_pkg.sv
@@ -57,6 +57,17 @@ package txa_tb_pkg;
   localparam int AXI_RESET_CYCLES = 4;
   localparam int FE_RESET_CYCLES = 4;
 
+  // Records of the clear timing probe, in core cycles of the bench. Only RTL
+  // runs that compile txa_clear_probe.sv fill them.
+  bit clear_probe_present = 1'b0;
+  longint probe_pass_start[$];
+  longint probe_pass_last[$];
+  longint probe_write_cycle[$];
+  logic [2:0] probe_write_bits[$];
+  longint probe_power_clear[$];
+  longint probe_count_clear[$];
+  int probe_effect_errors = 0;
+
   typedef struct packed {
     logic [31:0] data;
     logic [1:0] resp;
