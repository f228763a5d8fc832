// Reference model self-test

module txa_model_selftest;
  import txa_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam real SCALE = 32768.0;
  localparam real COEF_SCALE = 1048576.0;

  int failures = 0;
  int checks = 0;
  int unsigned random_state = 32'h1234_5678;

  // Report one check
  function automatic void report(input string name, input bit ok, input string detail);
    checks++;
    if (ok) begin
      $display("PASS %s %s", name, detail);
    end else begin
      failures++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  // Draw 32 random bits
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Draw from [0, 1)
  function automatic real uniform();
    return real'(next_random()) / 4294967296.0;
  endfunction

  // Round a real to a 16-bit sample, symmetric
  function automatic int to_sample(input real value);
    real scaled;
    scaled = $floor(value * SCALE + 0.5);
    if (scaled > 32767.0) scaled = 32767.0;
    if (scaled < -32767.0) scaled = -32767.0;
    return int'(scaled);
  endfunction

  // Absolute value of a real
  function automatic real magnitude_of(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // Clamp for the rule reference
  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // Draw x uniformly in a disc
  function automatic void random_disc(input real radius, output int x_re, output int x_im);
    real r;
    real angle;
    r = radius * $sqrt(uniform());
    angle = 2.0 * PI * uniform();
    x_re = to_sample(r * $cos(angle));
    x_im = to_sample(r * $sin(angle));
  endfunction

  // Fill one block from a third-order transmitter
  function automatic void cubic_block(input real radius, input int shift[4],
                                      output int phi_re[4][512], output int phi_im[4][512],
                                      output int y_re[512], output int y_im[512],
                                      output int x_re[512], output int x_im[512]);
    int p_re[4];
    int p_im[4];
    real xr;
    real xi;
    real mag2;

    for (int j = 0; j < BLOCK_LEN; j++) begin
      random_disc(radius, x_re[j], x_im[j]);
      model_basis(x_re[j], x_im[j], shift, p_re, p_im);
      for (int q = 0; q < ORDERS; q++) begin
        phi_re[q][j] = p_re[q];
        phi_im[q][j] = p_im[q];
      end
      xr = real'(x_re[j]) / SCALE;
      xi = real'(x_im[j]) / SCALE;
      mag2 = xr * xr + xi * xi;
      y_re[j] = to_sample(xr - 0.1 * xr * mag2);
      y_im[j] = to_sample(xi - 0.1 * xi * mag2);
    end
  endfunction

  // Fill one block with random basis and received samples
  function automatic void random_block(input int shift[4],
                                       output int phi_re[4][512], output int phi_im[4][512],
                                       output int y_re[512], output int y_im[512]);
    int x_re;
    int x_im;
    int p_re[4];
    int p_im[4];

    for (int j = 0; j < BLOCK_LEN; j++) begin
      random_disc(0.9, x_re, x_im);
      model_basis(x_re, x_im, shift, p_re, p_im);
      for (int q = 0; q < ORDERS; q++) begin
        phi_re[q][j] = p_re[q];
        phi_im[q][j] = p_im[q];
      end
      y_re[j] = int'(next_random() % 65535) - 32767;
      y_im[j] = int'(next_random() % 65535) - 32767;
    end
  endfunction

  // Delayed LMS by the sample rule alone, without a cycle schedule
  function automatic void rule_pass(input int taps, input int delay, inout int c_re[4][5],
                                    inout int c_im[4][5], input int phi_re[4][512],
                                    input int phi_im[4][512], input int y_re[512],
                                    input int y_im[512], input int mu[4], input bit adapt,
                                    output int e_re[512], output int e_im[512],
                                    inout longint unsigned sums[6]);
    longint pred_re[4];
    longint pred_im[4];
    longint sum_re;
    longint sum_im;
    longint d_re;
    longint d_im;
    longint u_re;
    longint u_im;
    longint nl_re;
    longint nl_im;
    int first;
    int k;

    first = taps - 1;
    for (int n = first; n < BLOCK_LEN + delay; n++) begin

      // apply the update of sample n - delay
      k = n - delay;
      if (adapt && k >= first) begin
        for (int q = 0; q < 4; q++) begin
          for (int m = 0; m < taps; m++) begin
            u_re = longint'(e_re[k]) * phi_re[q][k-m] + longint'(e_im[k]) * phi_im[q][k-m];
            u_im = longint'(e_im[k]) * phi_re[q][k-m] - longint'(e_re[k]) * phi_im[q][k-m];
            c_re[q][m] = int'(clamp(longint'(c_re[q][m]) + ((u_re + (longint'(1) <<< (9 + mu[q]))) >>> (10 + mu[q])), -8388607, 8388607));
            c_im[q][m] = int'(clamp(longint'(c_im[q][m]) + ((u_im + (longint'(1) <<< (9 + mu[q]))) >>> (10 + mu[q])), -8388607, 8388607));
          end
        end
      end
      if (n >= BLOCK_LEN) continue;

      // predict sample n
      for (int q = 0; q < 4; q++) begin
        sum_re = 0;
        sum_im = 0;
        for (int m = 0; m < taps; m++) begin
          sum_re += (longint'(c_re[q][m]) >>> 8) * phi_re[q][n-m] - (longint'(c_im[q][m]) >>> 8) * phi_im[q][n-m];
          sum_im += (longint'(c_re[q][m]) >>> 8) * phi_im[q][n-m] + (longint'(c_im[q][m]) >>> 8) * phi_re[q][n-m];
        end
        pred_re[q] = clamp(sum_re >>> 12, -524288, 524287);
        pred_im[q] = clamp(sum_im >>> 12, -524288, 524287);
      end

      // form the error
      d_re = longint'(y_re[n]) - pred_re[0] - pred_re[1] - pred_re[2] - pred_re[3];
      d_im = longint'(y_im[n]) - pred_im[0] - pred_im[1] - pred_im[2] - pred_im[3];
      e_re[n] = int'(clamp(d_re, -32767, 32767));
      e_im[n] = int'(clamp(d_im, -32767, 32767));

      // add the power terms
      nl_re = pred_re[1] + pred_re[2] + pred_re[3];
      nl_im = pred_im[1] + pred_im[2] + pred_im[3];
      sums[0] += longint'(longint'(y_re[n]) * y_re[n] + longint'(y_im[n]) * y_im[n]);
      sums[1] += longint'(pred_re[0] * pred_re[0] + pred_im[0] * pred_im[0]);
      sums[2] += longint'(nl_re * nl_re + nl_im * nl_im);
      sums[3] += longint'(longint'(e_re[n]) * e_re[n] + longint'(e_im[n]) * e_im[n]);
      sums[4] += longint'(nl_re * pred_re[0] + nl_im * pred_im[0]);
      sums[5] += longint'(nl_im * pred_re[0] - nl_re * pred_im[0]);
    end
  endfunction

  // Compare the model's coefficients with a reference set
  function automatic int coef_mismatches(input txa_model model, input int c_re[4][5],
                                         input int c_im[4][5]);
    int count;
    count = 0;
    for (int q = 0; q < 4; q++) begin
      for (int m = 0; m < model.taps; m++) begin
        if (model.c_re[q][m] != c_re[q][m] || model.c_im[q][m] != c_im[q][m]) count++;
      end
    end
    return count;
  endfunction

  // Scaled coefficient a_k from its sum
  function automatic real order_value(input longint sum, input int q, input int shift);
    return real'(sum) / COEF_SCALE * real'(longint'(1) <<< shift);
  endfunction

  // CORDIC gain over all stages
  function automatic real cordic_gain();
    real gain;
    gain = 1.0;
    for (int i = 0; i < CORDIC_STAGES; i++) gain = gain * $sqrt(1.0 + $pow(2.0, -2.0 * i));
    return gain;
  endfunction

  // Size of a complex coefficient
  function automatic real order_size(input real value_re, input real value_im);
    return $sqrt(value_re * value_re + value_im * value_im);
  endfunction

  // Angle of a curve word in radians
  function automatic real curve_phase(input bit [63:0] word);
    return real'(int'(word[63:32])) / 2147483648.0 * PI;
  endfunction

  // Magnitude of a curve word in model units
  function automatic real curve_magnitude(input bit [63:0] word);
    return real'(word[31:0]) * 2.0 / cordic_gain() / COEF_SCALE;
  endfunction

  // Wrap an angle into (-pi, pi]
  function automatic real wrap_angle(input real angle);
    real result;
    result = angle;
    while (result > PI) result -= 2.0 * PI;
    while (result <= -PI) result += 2.0 * PI;
    return result;
  endfunction

  // Curve word by the evaluator's steps, in sized arithmetic, with the angles from $atan
  function automatic bit [63:0] reference_curve_word(input int point, input longint sum_re[4],
                                                     input longint sum_im[4], input int shift[4]);
    logic signed [36:0] g_re[4];
    logic signed [36:0] g_im[4];
    logic signed [17:0] a;
    logic signed [17:0] a2;
    logic signed [17:0] a4;
    logic signed [17:0] a6;
    logic signed [39:0] h[2];
    logic signed [63:0] scaled;
    logic signed [33:0] x;
    logic signed [33:0] z;
    logic signed [33:0] x_next;
    logic signed [33:0] z_next;
    logic [31:0] w;
    logic [31:0] angle;
    int log2_gain[4];

    // scale the sums
    log2_gain = '{0, 0, 0, 0};
    for (int q = 0; q < 4; q++) begin
      g_re[q] = 37'(sum_re[q]) <<< (shift[q] + log2_gain[q]);
      g_im[q] = 37'(sum_im[q]) <<< (shift[q] + log2_gain[q]);
    end

    // form the amplitude powers
    a = 18'((point + 1) * 512);
    a2 = 18'((64'(a) * 64'(a)) >>> 15);
    a4 = 18'((64'(a2) * 64'(a2)) >>> 15);
    a6 = 18'((64'(a4) * 64'(a2)) >>> 15);

    // sum the orders and apply the amplitude, per component
    for (int part = 0; part < 2; part++) begin
      if (part == 0) begin
        h[part] = 40'(64'(g_re[0]) + ((64'(g_re[1]) * 64'(a2)) >>> 15) + ((64'(g_re[2]) * 64'(a4)) >>> 15)
                      + ((64'(g_re[3]) * 64'(a6)) >>> 15));
      end else begin
        h[part] = 40'(64'(g_im[0]) + ((64'(g_im[1]) * 64'(a2)) >>> 15) + ((64'(g_im[2]) * 64'(a4)) >>> 15)
                      + ((64'(g_im[3]) * 64'(a6)) >>> 15));
      end
    end

    // saturate Y to 32 bits
    scaled = (64'(h[0]) * 64'(a)) >>> 15;
    if (scaled > 64'sd2147483647) scaled = 64'sd2147483647;
    if (scaled < -64'sd2147483648) scaled = -64'sd2147483648;
    x = 34'(scaled);
    scaled = (64'(h[1]) * 64'(a)) >>> 15;
    if (scaled > 64'sd2147483647) scaled = 64'sd2147483647;
    if (scaled < -64'sd2147483648) scaled = -64'sd2147483648;
    z = 34'(scaled);

    // fold and rotate
    w = 32'h0;
    if (x < 0) begin
      x = -x;
      z = -z;
      w = 32'h8000_0000;
    end
    for (int i = 0; i < 16; i++) begin
      angle = 32'($rtoi($floor($atan($pow(2.0, -1.0 * i)) / PI * 2147483648.0 + 0.5)));
      if (z >= 0) begin
        x_next = x + (z >>> i);
        z_next = z - (x >>> i);
        w = w + angle;
      end else begin
        x_next = x - (z >>> i);
        z_next = z + (x >>> i);
        w = w - angle;
      end
      x = x_next;
      z = z_next;
    end
    return {w, x[32:1]};
  endfunction

  // Compare a model's curve with the reference words
  function automatic int curve_mismatches(input bit [63:0] curve[64], input longint sum_re[4],
                                          input longint sum_im[4], input int shift[4]);
    int count;
    count = 0;
    for (int i = 0; i < CURVE_POINTS; i++) begin
      if (curve[i] != reference_curve_word(i, sum_re, sum_im, shift)) count++;
    end
    return count;
  endfunction

  // Check the pass schedule against the specification's table
  task automatic check_schedule();
    int expected_cycles[6];
    int fit;
    int bad;
    int phi_re[4][512];
    int phi_im[4][512];
    int y_re[512];
    int y_im[512];
    int mu[4];
    int shift[4];
    txa_model model;

    $display("INFO schedule");
    expected_cycles[2] = 1036;
    expected_cycles[3] = 1035;
    expected_cycles[4] = 1034;
    expected_cycles[5] = 1033;
    shift = '{0, 2, 4, 6};
    mu = '{6, 6, 6, 6};

    for (int t = 2; t <= 5; t++) begin
      fit = model_fit_cycles(t);
      report("fit_cycles", fit == expected_cycles[t] && fit <= 1040,
             $sformatf("TAPS=%0d model %0d spec %0d limit 1040", t, fit, expected_cycles[t]));

      // check every prediction and write cycle of a loaded pass
      model = new(t);
      random_block(shift, phi_re, phi_im, y_re, y_im);
      model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b1);
      bad = 0;
      for (int n = 0; n < BLOCK_LEN; n++) begin
        if (n < t - 1) begin
          if (model.predicted[n] || model.predict_cycle[n] != -1) bad++;
        end else begin
          if (model.predict_cycle[n] != 2 * n - t + 6) bad++;
          if (model.write_cycle[n] != model.predict_cycle[n] + 9) bad++;
        end
      end
      report("schedule_cycles", bad == 0 && model.schedule_errors == 0,
             $sformatf("TAPS=%0d P(n) = 2n - TAPS + 6, write at P(n) + 9, %0d mismatches, %0d faults",
                       t, bad, model.schedule_errors));
      report("predicted_samples", model.samples == 513 - t,
             $sformatf("TAPS=%0d %0d samples, spec %0d", t, model.samples, 513 - t));
    end
  endtask

  // Check the CORDIC angle table
  task automatic check_atan_table();
    int bad;
    real expected;
    bad = 0;
    $display("INFO atan table");
    for (int i = 0; i < CORDIC_STAGES; i++) begin
      expected = $floor($atan($pow(2.0, -1.0 * i)) / PI * 2147483648.0 + 0.5);
      if (real'(ATAN_TABLE[i]) != expected) begin
        bad++;
        $display("INFO atan %0d table %0d expected %0.1f", i, ATAN_TABLE[i], expected);
      end
    end
    report("atan_table", bad == 0, $sformatf("%0d of %0d entries differ", bad, CORDIC_STAGES));
  endtask

  // Check the basis generator against floating point
  task automatic check_basis();
    int shift[4];
    int phi_re[4];
    int phi_im[4];
    int x_re;
    int x_im;
    int bad_value;
    int bad_range;
    int worst_q;
    real worst;
    real xr;
    real xi;
    real mag2;
    real ideal;
    real tolerance;
    real error;
    real gain[4];
    real power[4];
    real POWER_MAX = 65535.0 / 32768.0;

    $display("INFO basis generator");
    gain = '{1.0, 1.0, 1.0, 1.0};
    bad_value = 0;
    bad_range = 0;
    worst = 0.0;
    worst_q = 0;
    for (int trial = 0; trial < 4000; trial++) begin
      for (int q = 0; q < 4; q++) shift[q] = int'(next_random() % 8);
      if (trial < 4) begin
        x_re = (trial % 2 == 0) ? -32768 : 32767;
        x_im = (trial < 2) ? -32768 : 32767;
      end else begin
        random_disc(1.0, x_re, x_im);
      end
      model_basis(x_re, x_im, shift, phi_re, phi_im);
      xr = real'(x_re) / SCALE;
      xi = real'(x_im) / SCALE;
      mag2 = xr * xr + xi * xi;

      // saturate the powers as the generator does
      power[0] = 1.0;
      power[1] = (mag2 > POWER_MAX) ? POWER_MAX : mag2;
      power[2] = (power[1] * power[1] > POWER_MAX) ? POWER_MAX : power[1] * power[1];
      power[3] = (power[2] * power[1] > POWER_MAX) ? POWER_MAX : power[2] * power[1];
      for (int q = 0; q < 4; q++) begin
        if (phi_re[q] < -32767 || phi_re[q] > 32767 || phi_im[q] < -32767 || phi_im[q] > 32767)
          bad_range++;
        // allow one LSB for each of the floors in series, grown by the powers
        tolerance = 6.0 * real'(1 << shift[q]);
        for (int part = 0; part < 2; part++) begin
          ideal = ((part == 0) ? xr : xi) * power[q] * gain[q] * real'(1 << shift[q]) * SCALE;
          if (ideal > 32767.0) ideal = 32767.0;
          if (ideal < -32767.0) ideal = -32767.0;
          error = real'((part == 0) ? phi_re[q] : phi_im[q]) - ideal;
          if (error < 0.0) error = -error;
          if (error > tolerance) bad_value++;
          if (error / real'(1 << shift[q]) > worst) begin
            worst = error / real'(1 << shift[q]);
            worst_q = q;
          end
        end
      end
    end
    report("basis_float", bad_value == 0,
           $sformatf("4000 samples, %0d components off by more than 6 * 2^s LSB, worst %0.2f * 2^s LSB (order %0d)",
                     bad_value, worst, 2 * worst_q + 1));
    report("basis_symmetric", bad_range == 0,
           $sformatf("%0d components outside +-32767", bad_range));

    // check the corner x = -32768 - j32768 exactly
    shift = '{0, 0, 0, 0};
    model_basis(-32768, -32768, shift, phi_re, phi_im);
    report("basis_corner", phi_re[0] == -32767 && phi_im[0] == -32767 && phi_re[1] == -32767
                           && phi_re[2] == -32767 && phi_re[3] == -32767,
           $sformatf("x = -1 - j: phi = %0d %0d %0d %0d", phi_re[0], phi_re[1], phi_re[2], phi_re[3]));
  endtask

  // Check the cycle model against the sample rule, bit for bit
  task automatic check_rule();
    int shift[4];
    int mu[4];
    int phi_re[4][512];
    int phi_im[4][512];
    int y_re[512];
    int y_im[512];
    int e_re[512];
    int e_im[512];
    int rule_re[4][5];
    int rule_im[4][5];
    int delay5_re[4][5];
    int delay5_im[4][5];
    longint unsigned sums[6];
    int bad_error;
    int bad_coef;
    int bad_sum;
    int differ;
    txa_model model;

    $display("INFO delayed LMS against the sample rule");
    shift = '{0, 3, 5, 7};
    mu = '{4, 5, 6, 7};
    for (int t = 2; t <= 5; t++) begin
      for (int delay = 4; delay <= 6; delay++) begin
        model = new(t);
        for (int q = 0; q < 4; q++) begin
          for (int m = 0; m < 5; m++) begin
            rule_re[q][m] = 0;
            rule_im[q][m] = 0;
          end
        end
        for (int s = 0; s < 6; s++) sums[s] = 0;
        bad_error = 0;
        bad_sum = 0;

        // run three passes so that coefficients carry over
        for (int pass = 0; pass < 3; pass++) begin
          random_block(shift, phi_re, phi_im, y_re, y_im);
          model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b1, delay);
          rule_pass(t, delay, rule_re, rule_im, phi_re, phi_im, y_re, y_im, mu, 1'b1,
                    e_re, e_im, sums);
          for (int n = t - 1; n < BLOCK_LEN; n++) begin
            if (model.err_re[n] != e_re[n] || model.err_im[n] != e_im[n]) bad_error++;
          end
        end
        bad_coef = coef_mismatches(model, rule_re, rule_im);
        for (int s = 0; s < 6; s++) if (model.acc[s] != sums[s]) bad_sum++;
        report("rule_match", bad_error == 0 && bad_coef == 0 && bad_sum == 0
                             && model.schedule_errors == 0,
               $sformatf("TAPS=%0d delay %0d: %0d errors, %0d coefficients, %0d sums differ",
                         t, delay, bad_error, bad_coef, bad_sum));

        // keep the delay-5 result to show that 4 and 6 differ from it
        if (delay == 5) begin
          delay5_re = model.c_re;
          delay5_im = model.c_im;
        end
        if (delay == 6) begin
          differ = coef_mismatches(model, delay5_re, delay5_im);
          report("delay_visible", differ > 0,
                 $sformatf("TAPS=%0d delay 6 changes %0d coefficients against delay 5", t, differ));
        end
      end
    end

    // check that delay 4 differs as well, on fresh data
    model = new(4);
    random_block(shift, phi_re, phi_im, y_re, y_im);
    model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b1, 4);
    delay5_re = model.c_re;
    delay5_im = model.c_im;
    model.clear_coef();
    model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b1, 5);
    differ = coef_mismatches(model, delay5_re, delay5_im);
    report("delay_visible", differ > 0,
           $sformatf("TAPS=4 delay 4 changes %0d coefficients against delay 5", differ));
  endtask

  // Check the adapt bit and both saturations
  task automatic check_limits();
    int shift[4];
    int mu[4];
    int phi_re[4][512];
    int phi_im[4][512];
    int y_re[512];
    int y_im[512];
    int kept_re[4][5];
    int kept_im[4][5];
    int bad;
    longint unsigned yy_start;
    int low;
    int high;
    txa_model model;

    $display("INFO adapt bit and saturation");
    shift = '{0, 1, 2, 3};
    mu = '{0, 0, 0, 0};
    model = new(4);
    random_block(shift, phi_re, phi_im, y_re, y_im);
    model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b1);
    kept_re = model.c_re;
    kept_im = model.c_im;
    yy_start = model.acc[SUM_YY];
    model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b0);
    report("adapt_clear", coef_mismatches(model, kept_re, kept_im) == 0 && model.acc[SUM_YY] != yy_start
                          && model.samples == 2 * 509,
           $sformatf("coefficients kept, %0d samples summed", model.samples));

    // drive the coefficients into both limits with mu = 0
    bad = 0;
    for (int pass = 0; pass < 6; pass++) begin
      random_block(shift, phi_re, phi_im, y_re, y_im);
      model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b1);
      for (int q = 0; q < 4; q++) begin
        for (int m = 0; m < 4; m++) begin
          if (model.c_re[q][m] > 8388607 || model.c_re[q][m] < -8388607) bad++;
          if (model.c_im[q][m] > 8388607 || model.c_im[q][m] < -8388607) bad++;
        end
      end
    end
    report("coef_range", bad == 0,
           $sformatf("mu = 0 on random data: %0d coefficients beyond +-(2^23 - 1)", bad));

    // Hold p1 and p3 in saturation against each other, so the error keeps its sign and pushes
    // C(1,0) into the limit, then stop the basis so that the limit stays visible.
    begin
      txa_model limit_model;
      limit_model = new(4);
      for (int m = 0; m < 4; m++) begin
        limit_model.c_re[0][m] = 8283750;
        limit_model.c_im[0][m] = -8283750;
        limit_model.c_re[1][m] = -8283750;
        limit_model.c_im[1][m] = 8283750;
      end
      for (int j = 0; j < BLOCK_LEN; j++) begin
        y_re[j] = 32767;
        y_im[j] = -32767;
        for (int q = 0; q < 4; q++) begin
          phi_re[q][j] = (j < 8 && q < 2) ? 32767 : 0;
          phi_im[q][j] = 0;
        end
      end
      limit_model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b1);
      report("coef_saturation", limit_model.c_re[0][0] == 8388607 && limit_model.c_im[0][0] == -8388607,
             $sformatf("C(1,0) = %0d %0d, limit +-8388607", limit_model.c_re[0][0], limit_model.c_im[0][0]));
    end

    // drive the error path into both limits
    bad = 0;
    low = 0;
    high = 0;
    for (int n = 3; n < BLOCK_LEN; n++) begin
      if (model.err_re[n] < -32767 || model.err_im[n] < -32767) bad++;
      if (model.err_re[n] == -32767 || model.err_im[n] == -32767) low++;
      if (model.err_re[n] == 32767 || model.err_im[n] == 32767) high++;
    end
    report("error_saturation", bad == 0 && low > 0 && high > 0,
           $sformatf("%0d errors at -32768, %0d at -32767, %0d at +32767", bad, low, high));

    // check that y = -32768 with no prediction gives e = -32767
    model = new(2);
    for (int j = 0; j < BLOCK_LEN; j++) begin
      y_re[j] = -32768;
      y_im[j] = 32767;
      for (int q = 0; q < 4; q++) begin
        phi_re[q][j] = 0;
        phi_im[q][j] = 0;
      end
    end
    model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b0);
    report("error_symmetric", model.err_re[100] == -32767 && model.err_im[100] == 32767,
           $sformatf("y = -32768 + j32767 gives e = %0d %0d", model.err_re[100], model.err_im[100]));
  endtask

  // Check that the fit finds y = x - 0.1 x|x|^2 and that the power split meets the closed form
  task automatic check_convergence();
    int shift[4];
    int mu[4];
    int phi_re[4][512];
    int phi_im[4][512];
    int y_re[512];
    int y_im[512];
    int x_re[512];
    int x_im[512];
    longint s_re[4];
    longint s_im[4];
    real a[4];
    real a_im[4];
    real operand[2];
    real largest_tail;
    real value;
    real radius;
    real sums[6];
    real p_re[2];
    real p_im[2];
    real e_re;
    real e_im;
    real y_f_re;
    real y_f_im;
    real weight_re;
    real weight_im;
    real ideal[6];
    real ideal_distortion;
    real ideal_nl;
    real x_f_re;
    real x_f_im;
    real mag2;
    real float_distortion;
    real float_nl;
    real float_mer;
    real theory_nl;
    real model_nl;
    real model_mer;
    longint unsigned exact_yy;
    txa_model model;

    $display("INFO convergence on y = x - 0.1 x|x|^2");

    // Fit orders 1 and 3 alone, with the basis of orders 5 and 7 held at zero. At this amplitude
    // those two are nearly collinear with orders 1 and 3, and the fit along them takes far too
    // many passes. E|x|^2 = 0.1 for a uniform disc of radius sqrt(0.2).
    radius = $sqrt(0.2);
    shift = '{0, 3, 0, 0};
    mu = '{3, 2, 15, 15};
    model = new(4);
    for (int pass = 0; pass < 40; pass++) begin
      cubic_block(radius, shift, phi_re, phi_im, y_re, y_im, x_re, x_im);
      for (int j = 0; j < BLOCK_LEN; j++) begin
        for (int q = 2; q < 4; q++) begin
          phi_re[q][j] = 0;
          phi_im[q][j] = 0;
        end
      end
      model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b1);
      if (pass % 10 == 9) begin
        model.coef_sum(s_re, s_im);
        $display("INFO pass %0d a1 %0.5f a3 %0.5f", pass + 1,
                 order_value(s_re[0], 0, shift[0]), order_value(s_re[1], 1, shift[1]));
      end
    end

    // read the fitted orders with the shifts undone
    model.coef_sum(s_re, s_im);
    for (int q = 0; q < 4; q++) begin
      a[q] = order_value(s_re[q], q, shift[q]);
      a_im[q] = order_value(s_im[q], q, shift[q]);
    end
    largest_tail = 0.0;
    for (int q = 0; q < 2; q++) begin
      for (int m = 1; m < 4; m++) begin
        value = magnitude_of(real'(model.c_re[q][m]) / COEF_SCALE * real'(1 << shift[q]));
        if (value > largest_tail) largest_tail = value;
      end
    end
    for (int q = 0; q < 2; q++) begin
      operand[q] = 0.0;
      for (int m = 0; m < 4; m++) operand[q] += real'(model.c_re[q][m] >>> 8) / 4096.0 * real'(1 << shift[q]);
    end
    report("fit_a1", magnitude_of(a[0] - 1.0) < 0.002 && magnitude_of(a_im[0]) < 0.002,
           $sformatf("a1 = %0.5f j%0.5f, expected 1", a[0], a_im[0]));
    report("fit_a3", magnitude_of(a[1] + 0.1) < 0.01 && magnitude_of(a_im[1]) < 0.01,
           $sformatf("a3 = %0.5f j%0.5f, expected -0.1", a[1], a_im[1]));
    report("fit_operands", magnitude_of(operand[0] - 1.0) < 0.002 && magnitude_of(operand[1] + 0.1) < 0.002,
           $sformatf("operand sums of A = C >> 8: a1 %0.5f, a3 %0.5f", operand[0], operand[1]));
    report("fit_memory_taps", largest_tail < 0.005,
           $sformatf("largest scaled tap m > 0 is %0.5f", largest_tail));

    // measure the split with the fit frozen, and again in floating point from the same operands
    model.clear_power();
    for (int s = 0; s < 6; s++) begin
      sums[s] = 0.0;
      ideal[s] = 0.0;
    end
    exact_yy = 0;
    for (int pass = 0; pass < 4; pass++) begin
      cubic_block(radius, shift, phi_re, phi_im, y_re, y_im, x_re, x_im);
      for (int j = 0; j < BLOCK_LEN; j++) begin
        for (int q = 2; q < 4; q++) begin
          phi_re[q][j] = 0;
          phi_im[q][j] = 0;
        end
      end
      model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b0);
      for (int n = 3; n < BLOCK_LEN; n++) begin
        for (int q = 0; q < 2; q++) begin
          p_re[q] = 0.0;
          p_im[q] = 0.0;
          for (int m = 0; m < 4; m++) begin
            weight_re = real'(model.c_re[q][m] >>> 8) / 4096.0;
            weight_im = real'(model.c_im[q][m] >>> 8) / 4096.0;
            p_re[q] += (weight_re * real'(phi_re[q][n-m]) - weight_im * real'(phi_im[q][n-m])) / SCALE;
            p_im[q] += (weight_re * real'(phi_im[q][n-m]) + weight_im * real'(phi_re[q][n-m])) / SCALE;
          end
        end
        y_f_re = real'(y_re[n]) / SCALE;
        y_f_im = real'(y_im[n]) / SCALE;
        e_re = y_f_re - p_re[0] - p_re[1];
        e_im = y_f_im - p_im[0] - p_im[1];
        sums[SUM_YY] += y_f_re * y_f_re + y_f_im * y_f_im;
        sums[SUM_P1] += p_re[0] * p_re[0] + p_im[0] * p_im[0];
        sums[SUM_NL] += p_re[1] * p_re[1] + p_im[1] * p_im[1];
        sums[SUM_EE] += e_re * e_re + e_im * e_im;
        sums[SUM_X_RE] += p_re[1] * p_re[0] + p_im[1] * p_im[0];
        sums[SUM_X_IM] += p_im[1] * p_re[0] - p_re[1] * p_im[0];
        exact_yy += longint'(longint'(y_re[n]) * y_re[n] + longint'(y_im[n]) * y_im[n]);

        // sum the exact fit, p1 = x and pnl = -0.1 x|x|^2
        x_f_re = real'(x_re[n]) / SCALE;
        x_f_im = real'(x_im[n]) / SCALE;
        mag2 = x_f_re * x_f_re + x_f_im * x_f_im;
        ideal[SUM_P1] += mag2;
        ideal[SUM_NL] += 0.01 * mag2 * mag2 * mag2;
        ideal[SUM_X_RE] += -0.1 * mag2 * mag2;
      end
    end
    float_distortion = sums[SUM_NL] - (sums[SUM_X_RE] * sums[SUM_X_RE] + sums[SUM_X_IM] * sums[SUM_X_IM]) / sums[SUM_P1];
    float_nl = 10.0 * $log10(sums[SUM_YY] / float_distortion);
    float_mer = 10.0 * $log10(sums[SUM_YY] / (float_distortion + sums[SUM_EE]));
    model_nl = model_nl_db(model.acc);
    model_mer = model_mer_db(model.acc);
    report("power_samples", model.samples == 4 * 509 && model.acc[SUM_YY] == exact_yy,
           $sformatf("%0d samples, S_yy exact", model.samples));
    report("power_nl_float", magnitude_of(model_nl - float_nl) < 0.02,
           $sformatf("NL %0.3f dB, floating point on the same operands %0.3f dB", model_nl, float_nl));
    report("power_mer_float", magnitude_of(model_mer - float_mer) < 0.02 && model_mer <= model_nl,
           $sformatf("MER %0.3f dB, floating point on the same operands %0.3f dB", model_mer, float_mer));

    // Compare with the closed form of an exact fit, a1 = 1 and a3 = -0.1. The fitted a3 falls
    // short of -0.1 by the floors of the update and of A = C >> 8, so allow 1 dB.
    ideal_distortion = ideal[SUM_NL] - (ideal[SUM_X_RE] * ideal[SUM_X_RE] + ideal[SUM_X_IM] * ideal[SUM_X_IM]) / ideal[SUM_P1];
    ideal_nl = 10.0 * $log10(sums[SUM_YY] / ideal_distortion);
    theory_nl = 10.0 * $log10((0.1 - 0.2 * 0.04 / 3.0 + 0.01 * 0.008 / 4.0) / (0.01 * 0.008 / 36.0));
    report("power_nl_closed_form", magnitude_of(model_nl - ideal_nl) < 1.0,
           $sformatf("NL %0.2f dB, exact fit on the same samples %0.2f dB, on the disc's moments %0.2f dB",
                     model_nl, ideal_nl, theory_nl));
  endtask

  // Check the CORDIC against floating point
  task automatic check_cordic();
    bit [63:0] word;
    longint y_re;
    longint y_im;
    real gain;
    real angle_error;
    real magnitude_error;
    real worst_angle;
    real worst_magnitude;
    real size;
    real angle;
    int bad;

    $display("INFO CORDIC");
    gain = cordic_gain();
    bad = 0;
    worst_angle = 0.0;
    worst_magnitude = 0.0;
    for (int trial = 0; trial < 2000; trial++) begin
      if (trial < 8) begin
        y_re = (trial % 2 == 0) ? -(longint'(1) <<< 31) : (longint'(1) <<< 31) - 1;
        y_im = (trial % 4 < 2) ? -(longint'(1) <<< 31) : (longint'(1) <<< 31) - 1;
        if (trial >= 4) y_im = 0;
      end else begin
        size = $pow(2.0, 12.0 + 19.0 * uniform());
        angle = 2.0 * PI * uniform();
        y_re = longint'($floor(size * $cos(angle)));
        y_im = longint'($floor(size * $sin(angle)));
      end
      word = model_cordic(y_re, y_im);
      size = $sqrt(real'(y_re) * real'(y_re) + real'(y_im) * real'(y_im));
      angle_error = magnitude_of(wrap_angle(curve_phase(word) - $atan2(real'(y_im), real'(y_re))));
      magnitude_error = magnitude_of(real'(word[31:0]) * 2.0 / (gain * size) - 1.0);

      // allow the last stage's angle and one LSB of truncation per stage and component
      if (angle_error > 4.0e-5 + 40.0 / size || magnitude_error > 1.0e-5 + 40.0 / size) bad++;
      if (angle_error > worst_angle) worst_angle = angle_error;
      if (magnitude_error > worst_magnitude) worst_magnitude = magnitude_error;
    end
    report("cordic_float", bad == 0,
           $sformatf("2000 vectors, %0d off, worst angle %0.2e rad, worst relative magnitude %0.2e, gain %0.6f",
                     bad, worst_angle, worst_magnitude, gain));
  endtask

  // Check the evaluator against floating point
  task automatic check_evaluator();
    int shift[4];
    int phi_re[4];
    int phi_im[4];
    bit [63:0] curve[64];
    longint s_re[4];
    longint s_im[4];
    real a_re[4];
    real a_im[4];
    real amplitude;
    real power;
    real h_re;
    real h_im;
    real ideal;
    real gain_low;
    real gain_high;
    real phase_low;
    real phase_high;
    real ratio;
    real worst;
    real worst_phase;
    real compression;
    real p_re;
    real p_im;
    real limit;
    real low;
    real high;
    int checked;
    int bad;
    int exact_bad;
    txa_model model;

    $display("INFO model evaluator");
    exact_bad = 0;

    // check that a linear model gives a flat curve
    model = new(4);
    model.c_re[0][0] = int'($floor(0.6 * 0.8 * $cos(0.3) * COEF_SCALE + 0.5));
    model.c_im[0][0] = int'($floor(0.6 * 0.8 * $sin(0.3) * COEF_SCALE + 0.5));
    model.c_re[0][1] = int'($floor(0.4 * 0.8 * $cos(0.3) * COEF_SCALE + 0.5));
    model.c_im[0][1] = int'($floor(0.4 * 0.8 * $sin(0.3) * COEF_SCALE + 0.5));
    shift = '{2, 5, 5, 5};
    model.evaluate(shift, curve);
    gain_low = 1.0e9;
    gain_high = 0.0;
    phase_low = 1.0e9;
    phase_high = -1.0e9;
    for (int i = 0; i < CURVE_POINTS; i++) begin
      ratio = curve_magnitude(curve[i]) / (real'(i + 1) / 64.0);
      if (ratio < gain_low) gain_low = ratio;
      if (ratio > gain_high) gain_high = ratio;
      if (curve_phase(curve[i]) < phase_low) phase_low = curve_phase(curve[i]);
      if (curve_phase(curve[i]) > phase_high) phase_high = curve_phase(curve[i]);
    end
    model.coef_sum(s_re, s_im);
    exact_bad = curve_mismatches(curve, s_re, s_im, shift);

    report("curve_linear_flat", (gain_high - gain_low) / gain_high < 2.0e-4 && phase_high - phase_low < 1.0e-4
                                && magnitude_of(gain_high - 3.2) < 1.0e-3 && magnitude_of(phase_high - 0.3) < 1.0e-4,
           $sformatf("gain %0.6f to %0.6f (expected 3.2), phase %0.6f to %0.6f rad (expected 0.3)",
                     gain_low, gain_high, phase_low, phase_high));

    // check the compression of a1 = 1, a3 = -0.1 with s3 = 3 at A = 0.5
    model = new(4);
    model.c_re[0][0] = 1048576;
    model.c_re[1][0] = int'($floor(-0.1 / 8.0 * COEF_SCALE + 0.5));
    shift = '{0, 3, 0, 0};
    model.evaluate(shift, curve);
    model.coef_sum(s_re, s_im);
    exact_bad += curve_mismatches(curve, s_re, s_im, shift);
    compression = 20.0 * $log10(curve_magnitude(curve[31]) / 0.5);
    report("curve_compression", magnitude_of(compression - 20.0 * $log10(1.0 - 0.1 * 0.25)) < 0.002,
           $sformatf("%0.4f dB at A = 0.5, expected %0.4f dB", compression, 20.0 * $log10(1.0 - 0.1 * 0.25)));

    // check a full complex model with every order and shift
    checked = 0;
    bad = 0;
    worst = 0.0;
    worst_phase = 0.0;
    for (int trial = 0; trial < 20; trial++) begin
      model = new(2 + trial % 4);
      for (int q = 0; q < 4; q++) begin
        shift[q] = int'(next_random() % 8);
        for (int m = 0; m < model.taps; m++) begin
          model.c_re[q][m] = int'(next_random() % 1048577) - 524288;
          model.c_im[q][m] = int'(next_random() % 1048577) - 524288;
        end
      end
      model.evaluate(shift, curve);
      model.coef_sum(s_re, s_im);
      exact_bad += curve_mismatches(curve, s_re, s_im, shift);
      for (int q = 0; q < 4; q++) begin
        a_re[q] = order_value(s_re[q], q, shift[q]);
        a_im[q] = order_value(s_im[q], q, shift[q]);
      end
      for (int i = 0; i < CURVE_POINTS; i++) begin
        amplitude = real'(i + 1) / 64.0;
        h_re = 0.0;
        h_im = 0.0;
        for (int q = 0; q < 4; q++) begin
          power = $pow(amplitude, 2.0 * q + 1.0);
          h_re += a_re[q] * power;
          h_im += a_im[q] * power;
        end
        ideal = $sqrt(h_re * h_re + h_im * h_im);
        if (magnitude_of(h_re) > 2047.0 || magnitude_of(h_im) > 2047.0) continue;
        checked++;

        // bound the floors of a4, a6, the terms and Y, and the CORDIC truncation
        limit = amplitude * (order_size(a_re[2], a_im[2]) + 2.0 * order_size(a_re[3], a_im[3])) / SCALE
                + 1.0e-5 * ideal + 64.0 / COEF_SCALE;
        ratio = magnitude_of(curve_magnitude(curve[i]) - ideal);
        if (ratio > limit) bad++;
        if (ratio / limit > worst) worst = ratio / limit;
        if (ideal > 100.0 * limit) begin
          ratio = magnitude_of(wrap_angle(curve_phase(curve[i]) - $atan2(h_im, h_re)));
          if (ratio > 4.0e-5 + limit / ideal) bad++;
          if (ratio / (4.0e-5 + limit / ideal) > worst_phase) worst_phase = ratio / (4.0e-5 + limit / ideal);
        end
      end
    end
    // check real and imaginary axes, where Z = 0 picks the direction
    for (int trial = 0; trial < 8; trial++) begin
      model = new(2);
      shift = '{0, 0, 0, 0};
      model.c_re[0][0] = (trial % 2 == 0) ? 0 : ((trial % 4 == 1) ? 700000 : -700000);
      model.c_im[0][0] = (trial % 2 == 1) ? 0 : ((trial % 4 == 0) ? 700000 : -700000);
      model.c_re[1][0] = (trial >= 4) ? 1000 : 0;
      model.evaluate(shift, curve);
      model.coef_sum(s_re, s_im);
      exact_bad += curve_mismatches(curve, s_re, s_im, shift);
    end
    report("curve_exact", exact_bad == 0,
           $sformatf("30 models by the evaluator's steps in sized arithmetic, %0d words differ", exact_bad));

    report("curve_float", bad == 0 && checked > 600,
           $sformatf("20 random models, %0d points checked, %0d off, worst magnitude %0.2f and phase %0.2f of the bound",
                     checked, bad, worst, worst_phase));

    // check order by order that the curve matches the prediction of a constant input
    for (int q = 0; q < 4; q++) begin
      bad = 0;
      low = 1.0e9;
      high = 0.0;
      for (int trial = 0; trial < 5; trial++) begin
        model = new(4);
        shift = '{0, 0, 0, 0};
        shift[q] = trial;
        model.c_re[q][0] = 314573;
        model.c_im[q][0] = 104858;
        model.evaluate(shift, curve);
        model.coef_sum(s_re, s_im);
        for (int i = 15; i < 63; i += 16) begin
          model_basis((i + 1) * 512, 0, shift, phi_re, phi_im);
          if (phi_re[q] == 32767 || phi_re[q] < 64) continue;
          p_re = real'(s_re[q]) * real'(phi_re[q]) / (COEF_SCALE * SCALE);
          p_im = real'(s_im[q]) * real'(phi_re[q]) / (COEF_SCALE * SCALE);
          ideal = $sqrt(p_re * p_re + p_im * p_im);
          ratio = curve_magnitude(curve[i]) / ideal;
          if (ratio < low) low = ratio;
          if (ratio > high) high = ratio;

          // allow four LSB of the basis sample
          if (magnitude_of(ratio - 1.0) > 4.0 / real'(phi_re[q]) + 1.0e-4) bad++;
        end
      end
      report("curve_basis_scale", bad == 0 && high > 0.0,
             $sformatf("order %0d: curve over prediction of a constant input %0.4f to %0.4f, %0d points off",
                       2 * q + 1, low, high, bad));
    end
  endtask

  initial begin
    $display("INFO reference model self-test");
    check_schedule();
    check_atan_table();
    check_basis();
    check_cordic();
    check_evaluator();
    check_rule();
    check_limits();
    check_convergence();
    if (failures == 0) begin
      $display("SELFTEST PASS %0d checks", checks);
    end else begin
      $display("SELFTEST FAIL %0d of %0d checks", failures, checks);
      $fatal(1, "reference model self-test failed");
    end
    $finish;
  end

endmodule
