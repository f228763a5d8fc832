// Berm-TXA reference model

package txa_model_pkg;

  // sizes
  localparam int ORDERS = 4;
  localparam int MAX_TAPS = 5;
  localparam int MIN_TAPS = 2;
  localparam int BLOCK_LEN = 512;
  localparam int CURVE_POINTS = 64;
  localparam int CORDIC_STAGES = 16;
  localparam int POWER_SUMS = 6;

  // word widths
  localparam int SAMPLE_W = 16;
  localparam int COEF_W = 24;
  localparam int PP_W = 20;
  localparam int CSUM_W = 27;
  localparam int CURVE_Y_W = 32;
  localparam int CORDIC_W = 34;

  // loop stages, counted from the prediction's operand select
  localparam int STAGE_ERROR = 4;
  localparam int STAGE_POWER = 5;
  localparam int STAGE_UPDATE_SELECT = 7;
  localparam int LOOP_DEPTH = 16;

  // Keep room in the delay line for the three samples that arrive between P(n) and U(n).
  localparam int UPDATE_LAG = 3;
  localparam int LINE_LEN = MAX_TAPS + UPDATE_LAG;

  // The read cadence keeps running past the block with empty slots, so the delay line still
  // shifts while the last updates select their basis operands.
  localparam int LAST_SLOT = BLOCK_LEN - 1 + UPDATE_LAG + 1;
  localparam int CYCLE_LIMIT = 4096;

  // power sum index
  localparam int SUM_YY = 0;
  localparam int SUM_P1 = 1;
  localparam int SUM_NL = 2;
  localparam int SUM_EE = 3;
  localparam int SUM_X_RE = 4;
  localparam int SUM_X_IM = 5;

  // evaluator scale, log2 g_k

  // CORDIC angles, round(atan(2^-i) / pi * 2^31)
  localparam int ATAN_TABLE[CORDIC_STAGES] = '{
    536870912, 316933406, 167458907, 85004756,
    42667331, 21354465, 10679838, 5340245,
    2670163, 1335087, 667544, 333772,
    166886, 83443, 41722, 20861
  };

  // Clamp to +-(2^(width-1) - 1)
  function automatic longint sat_symmetric(input longint value, input int width);
    longint limit;
    limit = (longint'(1) <<< (width - 1)) - 1;
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  // Clamp to the full two's complement range
  function automatic longint sat_full(input longint value, input int width);
    longint limit;
    limit = (longint'(1) <<< (width - 1)) - 1;
    if (value > limit) return limit;
    if (value < -limit - 1) return -limit - 1;
    return value;
  endfunction

  // Keep the low bits, sign extended
  function automatic longint wrap_signed(input longint value, input int width);
    longint unsigned mask;
    longint unsigned low;
    mask = (longint'(1) <<< width) - 1;
    low = longint'(value) & mask;
    if (low[width-1]) return longint'(low | ~mask);
    return longint'(low);
  endfunction

  // Check a sample word
  function automatic void check_sample(input int value, input string name);
    if (value > 32767 || value < -32768)
      $fatal(1, "txa_model: %s = %0d is not a 16-bit sample", name, value);
  endfunction

  // Basis generator
  function automatic void model_basis(input int x_re, x_im, input int shift[4],
                                      output int phi_re[4], output int phi_im[4]);
    longint m2;
    longint m4;
    longint m6;
    longint magnitude[ORDERS];
    longint t_re;
    longint t_im;

    check_sample(x_re, "x_re");
    check_sample(x_im, "x_im");

    // form |x|^2, |x|^4 and |x|^6, saturated to 16 bits
    m2 = (longint'(x_re) * longint'(x_re) + longint'(x_im) * longint'(x_im)) >>> 15;
    m2 = (m2 > 65535) ? 65535 : m2;
    m4 = (m2 * m2) >>> 15;
    m4 = (m4 > 65535) ? 65535 : m4;
    m6 = (m4 * m2) >>> 15;
    m6 = (m6 > 65535) ? 65535 : m6;
    magnitude[0] = 0;
    magnitude[1] = m2;
    magnitude[2] = m4;
    magnitude[3] = m6;

    // scale x per order, shift and saturate
    for (int q = 0; q < ORDERS; q++) begin
      if (shift[q] < 0 || shift[q] > 7)
        $fatal(1, "txa_model: basis shift %0d out of range", shift[q]);
      if (q == 0) begin
        t_re = longint'(x_re);
        t_im = longint'(x_im);
      end else begin
        t_re = (longint'(x_re) * magnitude[q]) >>> 15;
        t_im = (longint'(x_im) * magnitude[q]) >>> 15;
      end
      phi_re[q] = int'(sat_symmetric(t_re <<< shift[q], SAMPLE_W));
      phi_im[q] = int'(sat_symmetric(t_im <<< shift[q], SAMPLE_W));
    end
  endfunction

  // Vectoring CORDIC, result as {phase, magnitude}
  function automatic bit [63:0] model_cordic(input longint y_re, input longint y_im);
    longint x;
    longint z;
    longint x_old;
    longint z_old;
    bit [31:0] angle;
    bit [31:0] magnitude;

    // fold the left half plane
    x = y_re;
    z = y_im;
    angle = 32'h0;
    if (x < 0) begin
      x = -x;
      z = -z;
      angle = 32'h8000_0000;
    end

    // rotate towards the real axis
    for (int i = 0; i < CORDIC_STAGES; i++) begin
      x_old = x;
      z_old = z;
      if (z_old >= 0) begin
        x = x_old + (z_old >>> i);
        z = z_old - (x_old >>> i);
        angle = angle + 32'(ATAN_TABLE[i]);
      end else begin
        x = x_old - (z_old >>> i);
        z = z_old + (x_old >>> i);
        angle = angle - 32'(ATAN_TABLE[i]);
      end
      x = wrap_signed(x, CORDIC_W);
      z = wrap_signed(z, CORDIC_W);
    end

    // X is never negative here, so bits 32:1 are X / 2
    magnitude = 32'(x >>> 1);
    return {angle, magnitude};
  endfunction

  // Curve point i of a model given by its scaled sums G_k
  function automatic bit [63:0] model_curve_point(input int point, input longint g_re[4],
                                                  input longint g_im[4]);
    longint amplitude;
    longint a2;
    longint a4;
    longint a6;
    longint h_re;
    longint h_im;
    longint y_re;
    longint y_im;

    amplitude = (longint'(point) + 1) * 512;
    a2 = (amplitude * amplitude) >>> 15;
    a4 = (a2 * a2) >>> 15;
    a6 = (a4 * a2) >>> 15;

    h_re = g_re[0] + ((g_re[1] * a2) >>> 15) + ((g_re[2] * a4) >>> 15) + ((g_re[3] * a6) >>> 15);
    h_im = g_im[0] + ((g_im[1] * a2) >>> 15) + ((g_im[2] * a4) >>> 15) + ((g_im[3] * a6) >>> 15);
    h_re = wrap_signed(h_re, 40);
    h_im = wrap_signed(h_im, 40);

    y_re = sat_full((h_re * amplitude) >>> 15, CURVE_Y_W);
    y_im = sat_full((h_im * amplitude) >>> 15, CURVE_Y_W);
    return model_cordic(y_re, y_im);
  endfunction

  // Power sum as a real number
  function automatic real model_sum_value(input longint unsigned sum, input bit is_signed);
    if (is_signed) return real'(longint'(sum));
    return real'(sum);
  endfunction

  // Nonlinear distortion D
  function automatic real model_distortion(input longint unsigned acc[6]);
    real s_p1;
    real s_nl;
    real s_x_re;
    real s_x_im;

    s_p1 = model_sum_value(acc[SUM_P1], 1'b0);
    s_nl = model_sum_value(acc[SUM_NL], 1'b0);
    s_x_re = model_sum_value(acc[SUM_X_RE], 1'b1);
    s_x_im = model_sum_value(acc[SUM_X_IM], 1'b1);
    if (s_p1 == 0.0) return s_nl;
    return s_nl - (s_x_re * s_x_re + s_x_im * s_x_im) / s_p1;
  endfunction

  // Linear residual R_lin
  function automatic real model_linear_residual(input longint unsigned acc[6]);
    return model_distortion(acc) + model_sum_value(acc[SUM_EE], 1'b0);
  endfunction

  // Linear MER in dB
  function automatic real model_mer_db(input longint unsigned acc[6]);
    return 10.0 * $log10(model_sum_value(acc[SUM_YY], 1'b0) / model_linear_residual(acc));
  endfunction

  // Nonlinear distortion ratio in dB
  function automatic real model_nl_db(input longint unsigned acc[6]);
    return 10.0 * $log10(model_sum_value(acc[SUM_YY], 1'b0) / model_distortion(acc));
  endfunction

  class txa_model;
    int taps;
    int c_re[4][5];
    int c_im[4][5];
    longint unsigned acc[6];
    int unsigned samples;

    // schedule of the last pass
    int fit_cycles;
    int last_write_cycle;
    int predict_cycle[BLOCK_LEN];
    int write_cycle[BLOCK_LEN];
    int schedule_errors;

    // loop values of the last pass
    int pp_re[4][BLOCK_LEN];
    int pp_im[4][BLOCK_LEN];
    int err_re[BLOCK_LEN];
    int err_im[BLOCK_LEN];
    bit predicted[BLOCK_LEN];

    function new(int taps);
      if (taps < MIN_TAPS || taps > MAX_TAPS)
        $fatal(1, "txa_model: TAPS = %0d is outside 2 to 5", taps);
      this.taps = taps;
      clear_coef();
      clear_power();
      fit_cycles = 0;
      last_write_cycle = -1;
      schedule_errors = 0;
    endfunction

    function void clear_coef();
      for (int q = 0; q < ORDERS; q++) begin
        for (int m = 0; m < MAX_TAPS; m++) begin
          c_re[q][m] = 0;
          c_im[q][m] = 0;
        end
      end
    endfunction

    function void clear_power();
      for (int s = 0; s < POWER_SUMS; s++) acc[s] = 0;
      samples = 0;
    endfunction

    // Report a schedule fault
    function void schedule_fault(input int cycle, input string what);
      schedule_errors++;
      $error("txa_model: cycle %0d: %s", cycle, what);
    endfunction

    // Prediction of sample n with the coefficients of this cycle
    function void predict(input int n, input int phi_re[4][512], input int phi_im[4][512]);
      longint sum_re;
      longint sum_im;
      longint a_re;
      longint a_im;
      longint f_re;
      longint f_im;

      for (int q = 0; q < ORDERS; q++) begin
        sum_re = 0;
        sum_im = 0;
        for (int m = 0; m < taps; m++) begin
          a_re = longint'(c_re[q][m]) >>> 8;
          a_im = longint'(c_im[q][m]) >>> 8;
          f_re = longint'(phi_re[q][n-m]);
          f_im = longint'(phi_im[q][n-m]);
          sum_re += a_re * f_re - a_im * f_im;
          sum_im += a_re * f_im + a_im * f_re;
        end
        pp_re[q][n] = int'(sat_full(sum_re >>> 12, PP_W));
        pp_im[q][n] = int'(sat_full(sum_im >>> 12, PP_W));
      end
    endfunction

    // Error of sample n
    function void form_error(input int n, input int y_re[512], input int y_im[512]);
      longint diff_re;
      longint diff_im;

      diff_re = longint'(y_re[n]);
      diff_im = longint'(y_im[n]);
      for (int q = 0; q < ORDERS; q++) begin
        diff_re -= longint'(pp_re[q][n]);
        diff_im -= longint'(pp_im[q][n]);
      end
      err_re[n] = int'(sat_symmetric(diff_re, SAMPLE_W));
      err_im[n] = int'(sat_symmetric(diff_im, SAMPLE_W));
    endfunction

    // Power terms of sample n
    function void add_power(input int n, input int y_re[512], input int y_im[512]);
      longint p1_re;
      longint p1_im;
      longint nl_re;
      longint nl_im;
      longint term[6];

      p1_re = longint'(pp_re[0][n]);
      p1_im = longint'(pp_im[0][n]);
      nl_re = longint'(pp_re[1][n]) + longint'(pp_re[2][n]) + longint'(pp_re[3][n]);
      nl_im = longint'(pp_im[1][n]) + longint'(pp_im[2][n]) + longint'(pp_im[3][n]);

      term[SUM_YY] = longint'(y_re[n]) * longint'(y_re[n]) + longint'(y_im[n]) * longint'(y_im[n]);
      term[SUM_P1] = p1_re * p1_re + p1_im * p1_im;
      term[SUM_NL] = nl_re * nl_re + nl_im * nl_im;
      term[SUM_EE] = longint'(err_re[n]) * longint'(err_re[n]) + longint'(err_im[n]) * longint'(err_im[n]);
      term[SUM_X_RE] = nl_re * p1_re + nl_im * p1_im;
      term[SUM_X_IM] = nl_im * p1_re - nl_re * p1_im;

      for (int s = 0; s < POWER_SUMS; s++) acc[s] = acc[s] + longint'(term[s]);
      samples++;
    endfunction

    // Coefficient write of sample n
    function void update(input int n, input int phi_re[4][512], input int phi_im[4][512],
                         input int mu[4]);
      longint e_re;
      longint e_im;
      longint f_re;
      longint f_im;
      longint u_re;
      longint u_im;

      e_re = longint'(err_re[n]);
      e_im = longint'(err_im[n]);
      for (int q = 0; q < ORDERS; q++) begin
        for (int m = 0; m < taps; m++) begin
          f_re = longint'(phi_re[q][n-m]);
          f_im = longint'(phi_im[q][n-m]);
          u_re = e_re * f_re + e_im * f_im;
          u_im = e_im * f_re - e_re * f_im;
          c_re[q][m] = int'(sat_symmetric(longint'(c_re[q][m]) + ((u_re + (longint'(1) <<< (9 + mu[q]))) >>> (10 + mu[q])), COEF_W));
          c_im[q][m] = int'(sat_symmetric(longint'(c_im[q][m]) + ((u_im + (longint'(1) <<< (9 + mu[q]))) >>> (10 + mu[q])), COEF_W));
        end
      end
    endfunction

    // One pass, cycle by cycle from the top's start register
    function void run_pass(input int phi_re[4][512], input int phi_im[4][512],
                           input int y_re[512], input int y_im[512], input int mu[4],
                           input bit adapt, input int update_delay = 5);
      int pass_mu[ORDERS];
      bit pass_adapt;
      int write_stage;
      bit start_top;
      bit start_partition;
      bit address_valid;
      int address_slot;
      int next_slot;
      bit access_valid;
      int access_slot;
      bit read_valid;
      int read_slot;
      int line_slot[LINE_LEN];
      bit line_valid[LINE_LEN];
      bit head_new;
      bit loop_valid[LOOP_DEPTH];
      int loop_sample[LOOP_DEPTH];
      bit multiplier_busy;
      bit pass_done;
      int n;
      int cycle;

      if (update_delay < 4 || 2 * update_delay - 1 >= LOOP_DEPTH)
        $fatal(1, "txa_model: update delay %0d is not supported", update_delay);
      for (int q = 0; q < ORDERS; q++) begin
        if (mu[q] < 0 || mu[q] > 15)
          $fatal(1, "txa_model: mu %0d out of range", mu[q]);
        for (int j = 0; j < BLOCK_LEN; j++) begin
          check_sample(phi_re[q][j], "phi_re");
          check_sample(phi_im[q][j], "phi_im");
          if (phi_re[q][j] == -32768 || phi_im[q][j] == -32768)
            $fatal(1, "txa_model: basis sample %0d of order %0d is -32768", j, 2 * q + 1);
        end
      end
      for (int j = 0; j < BLOCK_LEN; j++) begin
        check_sample(y_re[j], "y_re");
        check_sample(y_im[j], "y_im");
      end

      // The delay only moves the coefficient write; U(n) stays at P(n) + 7.
      write_stage = 2 * update_delay - 1;
      if (write_stage < STAGE_UPDATE_SELECT) write_stage = STAGE_UPDATE_SELECT;

      // clear the pass state
      start_top = 1'b1;
      start_partition = 1'b0;
      address_valid = 1'b0;
      address_slot = 0;
      next_slot = 0;
      access_valid = 1'b0;
      access_slot = 0;
      read_valid = 1'b0;
      read_slot = 0;
      head_new = 1'b0;
      for (int i = 0; i < LINE_LEN; i++) begin
        line_slot[i] = -1;
        line_valid[i] = 1'b0;
      end
      for (int s = 0; s < LOOP_DEPTH; s++) begin
        loop_valid[s] = 1'b0;
        loop_sample[s] = -1;
      end
      for (int j = 0; j < BLOCK_LEN; j++) begin
        predict_cycle[j] = -1;
        write_cycle[j] = -1;
        predicted[j] = 1'b0;
        err_re[j] = 0;
        err_im[j] = 0;
        for (int q = 0; q < ORDERS; q++) begin
          pp_re[q][j] = 0;
          pp_im[q][j] = 0;
        end
      end
      last_write_cycle = -1;
      fit_cycles = 0;
      schedule_errors = 0;
      pass_done = 1'b0;
      pass_adapt = 1'b0;

      for (cycle = 0; !pass_done; cycle++) begin
        if (cycle >= CYCLE_LIMIT) begin
          schedule_fault(cycle, "pass did not end");
          break;
        end

        // sample the configuration with the start register
        if (start_top) begin
          pass_adapt = adapt;
          for (int q = 0; q < ORDERS; q++) pass_mu[q] = mu[q];
        end

        // enter a prediction when a fitted sample reaches the head
        loop_valid[0] = 1'b0;
        if (head_new && line_valid[0] && line_slot[0] >= taps - 1 && line_slot[0] < BLOCK_LEN) begin
          loop_valid[0] = 1'b1;
          loop_sample[0] = line_slot[0];
        end

        // prediction, P(n)
        multiplier_busy = 1'b0;
        if (loop_valid[0]) begin
          n = loop_sample[0];
          multiplier_busy = 1'b1;
          for (int m = 0; m < taps; m++) begin
            if (!line_valid[m] || line_slot[m] != n - m)
              schedule_fault(cycle, $sformatf("P(%0d) tap %0d finds sample %0d", n, m, line_slot[m]));
          end
          predict(n, phi_re, phi_im);
          predict_cycle[n] = cycle;
          predicted[n] = 1'b1;
        end

        // error, P(n) + 4
        if (loop_valid[STAGE_ERROR]) form_error(loop_sample[STAGE_ERROR], y_re, y_im);

        // power sums, the cycle after the error
        if (loop_valid[STAGE_POWER]) add_power(loop_sample[STAGE_POWER], y_re, y_im);

        // update operand select, P(n) + 7
        if (loop_valid[STAGE_UPDATE_SELECT]) begin
          n = loop_sample[STAGE_UPDATE_SELECT];
          if (multiplier_busy)
            schedule_fault(cycle, $sformatf("U(%0d) meets a prediction in the multiplier", n));
          for (int m = 0; m < taps; m++) begin
            if (!line_valid[m + UPDATE_LAG] || line_slot[m + UPDATE_LAG] != n - m)
              schedule_fault(cycle, $sformatf("U(%0d) tap %0d finds sample %0d", n, m,
                                              line_slot[m + UPDATE_LAG]));
          end
        end

        // coefficient write at the end of the cycle
        if (loop_valid[write_stage]) begin
          n = loop_sample[write_stage];
          if (pass_adapt) update(n, phi_re, phi_im, pass_mu);
          write_cycle[n] = cycle;
          last_write_cycle = cycle;
          if (n == BLOCK_LEN - 1) pass_done = 1'b1;
        end

        // advance the loop pipeline
        for (int s = LOOP_DEPTH - 1; s > 0; s--) begin
          loop_valid[s] = loop_valid[s-1];
          loop_sample[s] = loop_sample[s-1];
        end

        // capture the SRAM read at the head of the delay line
        head_new = read_valid;
        if (read_valid) begin
          for (int i = LINE_LEN - 1; i > 0; i--) begin
            line_slot[i] = line_slot[i-1];
            line_valid[i] = line_valid[i-1];
          end
          line_slot[0] = read_slot;
          line_valid[0] = 1'b1;
        end

        // SRAM read register at the macro pins
        read_valid = access_valid;
        read_slot = access_slot;

        // SRAM access
        access_valid = address_valid;
        access_slot = address_slot;

        // read address, one a cycle for the fill and then one every two cycles
        if (start_partition) begin
          address_valid = 1'b1;
          address_slot = 0;
          next_slot = 1;
        end else if (next_slot <= LAST_SLOT) begin
          if (address_valid && next_slot >= taps) begin
            address_valid = 1'b0;
          end else begin
            address_valid = 1'b1;
            address_slot = next_slot;
            next_slot++;
          end
        end else begin
          address_valid = 1'b0;
        end

        // start registers
        start_partition = start_top;
        start_top = 1'b0;
      end

      fit_cycles = last_write_cycle + 1;
    endfunction

    // Coefficient sums c_k
    function void coef_sum(output longint s_re[4], output longint s_im[4]);
      for (int q = 0; q < ORDERS; q++) begin
        s_re[q] = 0;
        s_im[q] = 0;
        for (int m = 0; m < taps; m++) begin
          s_re[q] += longint'(c_re[q][m]);
          s_im[q] += longint'(c_im[q][m]);
        end
        s_re[q] = wrap_signed(s_re[q], CSUM_W);
        s_im[q] = wrap_signed(s_im[q], CSUM_W);
      end
    endfunction

    // Model evaluator on the current coefficient sums
    function void evaluate(input int shift[4], output bit [63:0] curve[64]);
      longint s_re[ORDERS];
      longint s_im[ORDERS];
      longint g_re[ORDERS];
      longint g_im[ORDERS];

      coef_sum(s_re, s_im);
      for (int q = 0; q < ORDERS; q++) begin
        if (shift[q] < 0 || shift[q] > 7)
          $fatal(1, "txa_model: basis shift %0d out of range", shift[q]);
        g_re[q] = s_re[q] <<< shift[q];
        g_im[q] = s_im[q] <<< shift[q];
      end
      for (int i = 0; i < CURVE_POINTS; i++) curve[i] = model_curve_point(i, g_re, g_im);
    endfunction
  endclass

  // Pass length on the model's own schedule
  function automatic int model_fit_cycles(input int taps);
    txa_model model;
    int phi_re[4][512];
    int phi_im[4][512];
    int y_re[512];
    int y_im[512];
    int mu[4];

    for (int q = 0; q < ORDERS; q++) begin
      mu[q] = 8;
      for (int j = 0; j < BLOCK_LEN; j++) begin
        phi_re[q][j] = 0;
        phi_im[q][j] = 0;
      end
    end
    for (int j = 0; j < BLOCK_LEN; j++) begin
      y_re[j] = 0;
      y_im[j] = 0;
    end

    model = new(taps);
    model.run_pass(phi_re, phi_im, y_re, y_im, mu, 1'b1);
    if (model.schedule_errors != 0)
      $error("txa_model: TAPS = %0d schedule has %0d faults", taps, model.schedule_errors);
    return model.fit_cycles;
  endfunction

  // Print the pass length for every accepted size
  function automatic void model_print_fit_cycles();
    for (int t = MIN_TAPS; t <= MAX_TAPS; t++)
      $display("MODEL fit_cycles TAPS=%0d %0d", t, model_fit_cycles(t));
  endfunction

endpackage
