// Berm-TXA testbench package

package txa_tb_pkg;

  // bus timing, in ns after the rising edge
  localparam realtime MONITOR_POINT = 0.5;
  localparam realtime DRIVE_POINT = 1.0;
  localparam realtime CONTROL_POINT = 1.5;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_CMD = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_MU = 12'h020;
  localparam logic [11:0] REG_SHIFT = 12'h024;
  localparam logic [11:0] REG_PASS_COUNT = 12'h030;
  localparam logic [11:0] REG_DROP_COUNT = 12'h034;
  localparam logic [11:0] REG_DISCARD_REF = 12'h038;
  localparam logic [11:0] REG_DISCARD_RX = 12'h03C;
  localparam logic [11:0] REG_FIT_CYCLES = 12'h040;
  localparam logic [11:0] REG_POWER_SAMPLES = 12'h044;
  localparam logic [11:0] REG_POWER_BASE = 12'h080;
  localparam logic [11:0] REG_COEF_BASE = 12'h100;
  localparam logic [11:0] REG_CURVE_BASE = 12'h400;

  // register fields
  localparam logic [31:0] ID_VALUE = 32'h4254_5841;
  localparam logic [31:0] MU_RESET = 32'h0000_8888;
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_HOLD = 1;
  localparam int CTRL_ADAPT = 2;
  localparam int CMD_CLEAR_COEF = 0;
  localparam int CMD_CLEAR_POWER = 1;
  localparam int CMD_CLEAR_COUNT = 2;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_HELD = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_ALIGNED = 3;
  localparam int IRQ_PASS = 0;
  localparam int IRQ_HELD = 1;
  localparam int IRQ_DROP = 2;
  localparam int IRQ_REALIGN = 3;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // pass and block
  localparam int BLOCK = 512;
  localparam int POINTS = 64;
  localparam int SUMS = 6;

  // reset minimum lengths, in cycles of the reset's own clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int FE_RESET_CYCLES = 4;

  // Records of the clear timing probe, in core cycles of the bench. Only RTL
  // runs that compile txa_clear_probe.sv fill them.
  bit clear_probe_present = 1'b0;
  longint probe_pass_start[$];
  longint probe_pass_last[$];
  longint probe_write_cycle[$];
  logic [2:0] probe_write_bits[$];
  longint probe_power_clear[$];
  longint probe_count_clear[$];
  int probe_effect_errors = 0;

  typedef struct packed {
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    bit aborted;
    bit timeout;
    longint issued;
    longint accepted;
    longint responded;
    longint answered;
  } axil_result_t;

  function automatic logic [11:0] power_lo_addr(input int sum);
    return REG_POWER_BASE + 12'(8 * sum);
  endfunction

  function automatic logic [11:0] power_hi_addr(input int sum);
    return REG_POWER_BASE + 12'(8 * sum + 4);
  endfunction

  function automatic logic [11:0] coef_addr(input int order, input int tap, input bit imag);
    return REG_COEF_BASE + 12'('h40 * order + 8 * tap + (imag ? 4 : 0));
  endfunction

  function automatic logic [11:0] curve_mag_addr(input int point);
    return REG_CURVE_BASE + 12'(8 * point);
  endfunction

  function automatic logic [11:0] curve_phase_addr(input int point);
    return REG_CURVE_BASE + 12'(8 * point + 4);
  endfunction

  function automatic logic [31:0] pack_mu(input int mu[4]);
    return {16'h0, 4'(mu[3]), 4'(mu[2]), 4'(mu[1]), 4'(mu[0])};
  endfunction

  function automatic logic [31:0] pack_shift(input int shift[4]);
    return {17'h0, 3'(shift[3]), 1'b0, 3'(shift[2]), 1'b0, 3'(shift[1]), 1'b0, 3'(shift[0])};
  endfunction

  function automatic int sign_extend(input logic [31:0] word, input int width);
    longint value;
    value = longint'(word) & ((longint'(1) <<< width) - 1);
    if (value >= (longint'(1) <<< (width - 1))) value -= longint'(1) <<< width;
    return int'(value);
  endfunction

  // Seeded generator, xorshift64*
  class txa_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(input int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = uniform();
      if (u1 < 1.0e-300) u1 = 1.0e-300;
      u2 = uniform();
      return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction
  endclass

  // Reference and received signal, with frame marks
  class txa_signal;
    txa_rng rng;

    // source: filtered QAM symbols, or white complex Gaussian when gaussian is set
    bit gaussian;
    real peak_limit;
    int levels;
    real rms;
    real filter[$];
    real symbol_re[$];
    real symbol_im[$];

    // transmitter, b[order][tap]
    real b_re[4][4];
    real b_im[4][4];
    real noise_rms;
    real y_gain;
    bit allow_min;

    // frames: a preamble frame, then frames of frame_length
    int preamble;
    int frame_length;

    // samples
    int x_re[$];
    int x_im[$];
    int y_re[$];
    int y_im[$];
    real xr_re[$];
    real xr_im[$];

    // full-scale injection: every spike_every-th sample is set to -32768 on both streams
    int spike_every;

    function new(longint unsigned seed);
      rng = new(seed);
      gaussian = 1'b0;
      peak_limit = 0.0;
      levels = 4;
      rms = 0.25;
      noise_rms = 0.0;
      y_gain = 1.0;
      allow_min = 1'b0;
      preamble = 24;
      frame_length = 160;
      spike_every = 0;
      for (int k = 0; k < 4; k++) begin
        for (int m = 0; m < 4; m++) begin
          b_re[k][m] = 0.0;
          b_im[k][m] = 0.0;
        end
      end
      b_re[0][0] = 1.0;
      make_filter(0.35, 4);
    endfunction

    // Raised-cosine pulse at two samples per symbol, scaled to unit output power
    function void make_filter(input real rolloff, input int span);
      real t;
      real value;
      real energy;
      filter.delete();
      energy = 0.0;
      for (int n = -2 * span; n <= 2 * span; n++) begin
        t = real'(n) / 2.0;
        if (n == 0) value = 1.0;
        else value = $sin(3.141592653589793 * t) / (3.141592653589793 * t);
        value = value * $cos(3.141592653589793 * rolloff * t) /
                (1.0 - 4.0 * rolloff * rolloff * t * t);
        filter.push_back(value);
        energy += value * value;
      end
      for (int i = 0; i < filter.size(); i++) filter[i] = filter[i] * $sqrt(2.0 / energy);
    endfunction

    function int quantize(input real value);
      real scaled;
      int limit_low;
      scaled = value * 32768.0;
      limit_low = allow_min ? -32768 : -32767;
      if (scaled >= 32767.0) return 32767;
      if (scaled <= real'(limit_low)) return limit_low;
      if (scaled >= 0.0) return int'($floor(scaled + 0.5));
      return -int'($floor(-scaled + 0.5));
    endfunction

    function real symbol_level();
      int level;
      level = 2 * below_levels() - (levels - 1);
      return real'(level);
    endfunction

    function int below_levels();
      return rng.below(levels);
    endfunction

    // Symbol power is normalized so that x has the chosen RMS
    function void next_symbol();
      real norm;
      norm = $sqrt(2.0 * real'(levels * levels - 1) / 3.0);
      symbol_re.push_back(symbol_level() / norm);
      symbol_im.push_back(symbol_level() / norm);
    endfunction

    function int frame_end(input int index);
      if (index < preamble) return index == preamble - 1;
      return ((index - preamble + 1) % frame_length) == 0;
    endfunction

    function real basis_real(input int order, input real value_re, input real value_im,
                             output real out_im);
      real power;
      real scale;
      power = value_re * value_re + value_im * value_im;
      scale = 1.0;
      for (int k = 0; k < order; k++) scale = scale * power;
      out_im = value_im * scale;
      return value_re * scale;
    endfunction

    // Extend the sample arrays up to and including index
    function void extend(input int index);
      int n;
      int half;
      real acc_re;
      real acc_im;
      real tx_re;
      real tx_im;
      real part_re;
      real part_im;
      real sample_re;
      real sample_im;
      half = filter.size() / 2;
      while (x_re.size() <= index) begin
        n = x_re.size();

        // upsample by two and filter
        acc_re = 0.0;
        acc_im = 0.0;
        if (gaussian) begin
          acc_re = rng.gauss() * $sqrt(0.5);
          acc_im = rng.gauss() * $sqrt(0.5);

          // limit the magnitude so that a shifted basis never saturates
          if (peak_limit > 0.0 && rms * rms * (acc_re * acc_re + acc_im * acc_im) > peak_limit * peak_limit) begin
            real scale;
            scale = peak_limit / (rms * $sqrt(acc_re * acc_re + acc_im * acc_im));
            acc_re = acc_re * scale;
            acc_im = acc_im * scale;
          end
        end else begin
          while (symbol_re.size() <= n / 2 + half) next_symbol();
          for (int i = 0; i < filter.size(); i++) begin
            int position;
            position = n + half - i;
            if (position >= 0 && position % 2 == 0) begin
              acc_re += filter[i] * symbol_re[position / 2];
              acc_im += filter[i] * symbol_im[position / 2];
            end
          end
        end
        x_re.push_back(quantize(acc_re * rms));
        x_im.push_back(quantize(acc_im * rms));
        if (spike_every > 0 && n % spike_every == spike_every - 1) begin
          x_re[n] = -32768;
          x_im[n] = (n / spike_every) % 2 ? -32768 : x_im[n];
        end
        xr_re.push_back(real'(x_re[n]) / 32768.0);
        xr_im.push_back(real'(x_im[n]) / 32768.0);

        // memory polynomial transmitter
        tx_re = 0.0;
        tx_im = 0.0;
        for (int m = 0; m < 4; m++) begin
          if (n - m >= 0) begin
            for (int k = 0; k < 4; k++) begin
              part_re = basis_real(k, xr_re[n-m], xr_im[n-m], part_im);
              tx_re += b_re[k][m] * part_re - b_im[k][m] * part_im;
              tx_im += b_re[k][m] * part_im + b_im[k][m] * part_re;
            end
          end
        end
        sample_re = y_gain * tx_re + noise_rms * rng.gauss();
        sample_im = y_gain * tx_im + noise_rms * rng.gauss();
        y_re.push_back(quantize(sample_re));
        y_im.push_back(quantize(sample_im));
        if (spike_every > 0 && n % spike_every == spike_every / 2) begin
          y_im[n] = -32768;
          y_re[n] = (n / spike_every) % 2 ? -32768 : y_re[n];
        end
      end
    endfunction

    function logic [31:0] ref_word(input int index);
      extend(index);
      return {16'(x_re[index]), 16'(x_im[index])};
    endfunction

    function logic [31:0] rx_word(input int index);
      extend(index);
      return {16'(y_re[index]), 16'(y_im[index])};
    endfunction
  endclass

  // Expected results of one pass
  class txa_pass_record;
    int number;
    int start;
    int shift[4];
    int mu[4];
    bit adapt;
    int c_re[4][5];
    int c_im[4][5];
    longint s_re[4];
    longint s_im[4];
    longint unsigned acc[6];
    int unsigned samples;
    bit [63:0] curve[64];
    txa_model_pkg::txa_model state;
  endclass

  // Results as read over the register interface
  class txa_result_set;
    int c_re[4][8];
    int c_im[4][8];
    logic [31:0] power_lo[6];
    logic [31:0] power_hi[6];
    logic [31:0] samples;
    logic [31:0] fit_cycles;
    logic [31:0] magnitude[64];
    logic [31:0] phase[64];
    bit has_curve;
    int read_errors;
  endclass

  // Copy a model's coefficient and power state
  function automatic txa_model_pkg::txa_model copy_model(input txa_model_pkg::txa_model source);
    txa_model_pkg::txa_model copy;
    copy = new(source.taps);
    copy.c_re = source.c_re;
    copy.c_im = source.c_im;
    copy.acc = source.acc;
    copy.samples = source.samples;
    return copy;
  endfunction

  // Run one pass of a model on the block that starts at start
  function automatic txa_pass_record model_pass(input txa_model_pkg::txa_model model,
                                                input txa_signal signal, input int start,
                                                input int shift[4], input int mu[4],
                                                input bit adapt, input int delay = 5);
    txa_pass_record record;
    int phi_re[4][512];
    int phi_im[4][512];
    int y_re[512];
    int y_im[512];
    int basis_re[4];
    int basis_im[4];

    signal.extend(start + BLOCK - 1);
    for (int j = 0; j < BLOCK; j++) begin
      txa_model_pkg::model_basis(signal.x_re[start + j], signal.x_im[start + j], shift,
                                 basis_re, basis_im);
      for (int q = 0; q < 4; q++) begin
        phi_re[q][j] = basis_re[q];
        phi_im[q][j] = basis_im[q];
      end
      y_re[j] = signal.y_re[start + j];
      y_im[j] = signal.y_im[start + j];
    end
    model.run_pass(phi_re, phi_im, y_re, y_im, mu, adapt, delay);

    record = new;
    record.start = start;
    record.shift = shift;
    record.mu = mu;
    record.adapt = adapt;
    record.c_re = model.c_re;
    record.c_im = model.c_im;
    model.coef_sum(record.s_re, record.s_im);
    record.acc = model.acc;
    record.samples = model.samples;
    model.evaluate(shift, record.curve);
    record.state = copy_model(model);
    return record;
  endfunction

  // Passes expected on consecutive blocks with one configuration
  class txa_chain;
    string name;
    int start;
    int shift[4];
    int mu[4];
    bit adapt;
    txa_model_pkg::txa_model model;
    txa_model_pkg::txa_model origin;
    txa_signal signal;
    txa_pass_record records[$];

    function new(input string name, input txa_model_pkg::txa_model origin, input txa_signal signal,
                 input int start, input int shift[4], input int mu[4], input bit adapt);
      this.name = name;
      this.model = copy_model(origin);
      this.origin = copy_model(origin);
      this.signal = signal;
      this.start = start;
      this.shift = shift;
      this.mu = mu;
      this.adapt = adapt;
    endfunction

    function txa_pass_record get(input int number);
      txa_pass_record record;
      while (records.size() <= number) begin
        record = model_pass(model, signal, start + BLOCK * records.size(), shift, mu, adapt);
        record.number = records.size();
        records.push_back(record);
      end
      return records[number];
    endfunction
  endclass

endpackage
