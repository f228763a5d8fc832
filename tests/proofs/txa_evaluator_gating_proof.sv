// Evaluator gating proof

`define SAME(signal) (u_gated.signal == u_release.signal)

// The evaluator with its point pipeline and CORDIC behind a clock gate
// against release 1.2, with any input. Both curve SRAMs return one word,
// which the proof script ties to curve_word, and the registers that take a
// product load the values below in place of their multipliers.
module txa_evaluator_gating_proof
  import berm_txa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   eval_start,
  input  logic [15:0]            eval_shift,
  input  logic [3:0][CSUM_W-1:0] co_sum_re,
  input  logic [3:0][CSUM_W-1:0] co_sum_im,
  input  logic                   curve_rd_req,
  input  logic [5:0]             curve_rd_addr,
  input  logic [63:0]            curve_word,

  // any next values of the registers that take a product
  input  logic [15:0]            a4_next,
  input  logic [15:0]            a4_other,
  input  logic [15:0]            a6_next,
  input  logic [15:0]            a6_other,
  input  logic [39:0]            product3_next,
  input  logic [39:0]            product3_other,
  input  logic [42:0]            product5_next,
  input  logic [42:0]            product5_other,
  input  logic [42:0]            product7_next,
  input  logic [42:0]            product7_other,
  input  logic [35:0]            floor_next,
  input  logic [35:0]            floor_other
);

  localparam int STAGES = CORDIC_STAGES / 2;

  logic        eval_done;
  logic        curve_rd_valid;
  logic [63:0] curve_rd_data;
  logic        eval_done_1_2;
  logic        curve_rd_valid_1_2;
  logic [63:0] curve_rd_data_1_2;
  logic        ram_agrees;
  logic        outputs_equal;
  logic        sequence_agrees;
  logic        stages_agree;
  logic        slots_paired;
  logic        cordic_agrees;
  logic        invariant;
  logic [15:0] a4_next_1_2;
  logic [15:0] a6_next_1_2;
  logic [39:0] product3_next_1_2;
  logic [42:0] product5_next_1_2;
  logic [42:0] product7_next_1_2;
  logic [35:0] floor_next_1_2;

  txa_evaluator u_gated (
    .core_clk       (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .eval_start     (eval_start),
    .eval_shift     (eval_shift),
    .co_sum_re      (co_sum_re),
    .co_sum_im      (co_sum_im),
    .eval_done      (eval_done),
    .curve_rd_req   (curve_rd_req),
    .curve_rd_addr  (curve_rd_addr),
    .curve_rd_valid (curve_rd_valid),
    .curve_rd_data  (curve_rd_data)
  );

  txa_evaluator_1_2 u_release (
    .core_clk       (clk),
    .rst_n          (rst_n),
    .eval_start     (eval_start),
    .eval_shift     (eval_shift),
    .co_sum_re      (co_sum_re),
    .co_sum_im      (co_sum_im),
    .eval_done      (eval_done_1_2),
    .curve_rd_req   (curve_rd_req),
    .curve_rd_addr  (curve_rd_addr),
    .curve_rd_valid (curve_rd_valid_1_2),
    .curve_rd_data  (curve_rd_data_1_2)
  );

  // The curve SRAMs see the same access, and the same data when they write.
  // This also keeps the shared read word sound.
  assign ram_agrees = `SAME(u_curve_ram.enable)
                   && (!u_gated.u_curve_ram.enable
                       || (`SAME(u_curve_ram.write) && `SAME(u_curve_ram.addr)
                           && (!u_gated.u_curve_ram.write || `SAME(u_curve_ram.wdata))));

  assign outputs_equal = (eval_done == eval_done_1_2) && (curve_rd_valid == curve_rd_valid_1_2)
                      && (curve_rd_data == curve_rd_data_1_2) && ram_agrees;

  // A register that takes a product loads any value in the gated copy, and
  // the same value in the release copy whenever the operands are equal.
  assign a4_next_1_2 = `SAME(stage1_square) ? a4_next : a4_other;
  assign a6_next_1_2 = (`SAME(stage2_a4) && `SAME(stage2_square)) ? a6_next : a6_other;
  assign product3_next_1_2 = (`SAME(stage3_coef3) && `SAME(stage3_square))
                           ? product3_next : product3_other;
  assign product5_next_1_2 = (`SAME(stage3_coef5) && `SAME(stage3_a4))
                           ? product5_next : product5_other;
  assign product7_next_1_2 = (`SAME(stage3_coef7) && `SAME(stage3_a6))
                           ? product7_next : product7_other;
  assign floor_next_1_2 = (`SAME(stage6_sum) && `SAME(stage6_point)) ? floor_next : floor_other;

  // stop on a cut value whose width differs from its register's
  if ($bits(a4_next) != $bits(u_gated.stage2_a4)
      || $bits(a4_next) != $bits(u_release.stage2_a4)
      || $bits(a6_next) != $bits(u_gated.stage3_a6)
      || $bits(a6_next) != $bits(u_release.stage3_a6)
      || $bits(product3_next) != $bits(u_gated.stage4_product3)
      || $bits(product3_next) != $bits(u_release.stage4_product3)
      || $bits(product5_next) != $bits(u_gated.stage4_product5)
      || $bits(product5_next) != $bits(u_release.stage4_product5)
      || $bits(product7_next) != $bits(u_gated.stage4_product7)
      || $bits(product7_next) != $bits(u_release.stage4_product7)
      || $bits(floor_next) != $bits(u_gated.stage7_floor)
      || $bits(floor_next) != $bits(u_release.stage7_floor)) begin : g_cut_width
    $error("a value in place of a product differs in width from its register");
  end

  // point sequence, valid bits and the first stage equal in every cycle
  assign sequence_agrees = `SAME(shift1) && `SAME(shift3) && `SAME(shift5) && `SAME(shift7)
                        && `SAME(running) && `SAME(point) && `SAME(imag_slot)
                        && `SAME(stage1_valid) && `SAME(stage2_valid) && `SAME(stage3_valid)
                        && `SAME(stage4_valid) && `SAME(stage5_valid) && `SAME(stage6_valid)
                        && `SAME(stage7_valid) && `SAME(y_valid)
                        && `SAME(stage1_imag) && `SAME(stage1_point) && `SAME(stage1_square);

  // data of a later stage equal while its valid bit is set
  assign stages_agree = (!u_gated.stage2_valid
                         || (`SAME(stage2_imag) && `SAME(stage2_point) && `SAME(stage2_square)
                             && `SAME(stage2_a4)))
                     && (!u_gated.stage3_valid
                         || (`SAME(stage3_imag) && `SAME(stage3_point) && `SAME(stage3_square)
                             && `SAME(stage3_a4) && `SAME(stage3_a6) && `SAME(stage3_coef3)
                             && `SAME(stage3_coef5) && `SAME(stage3_coef7)))
                     && (!u_gated.stage4_valid
                         || (`SAME(stage4_imag) && `SAME(stage4_point) && `SAME(stage4_product3)
                             && `SAME(stage4_product5) && `SAME(stage4_product7)))
                     && (!u_gated.stage5_valid
                         || (`SAME(stage5_imag) && `SAME(stage5_point) && `SAME(stage5_term1)
                             && `SAME(stage5_term3) && `SAME(stage5_term5) && `SAME(stage5_term7)))
                     && (!u_gated.stage6_valid
                         || (`SAME(stage6_imag) && `SAME(stage6_point) && `SAME(stage6_sum)))
                     && (!u_gated.stage7_valid || (`SAME(stage7_imag) && `SAME(stage7_floor)))
                     && (!(u_gated.stage7_valid && u_gated.stage7_imag) || `SAME(y_re))
                     && (!u_gated.y_valid || (`SAME(y_re) && `SAME(y_im)));

  // an imaginary slot directly follows its real slot
  assign slots_paired = (!(u_gated.running && u_gated.imag_slot)
                         || (u_gated.stage1_valid && !u_gated.stage1_imag))
                     && (!(u_gated.stage1_valid && u_gated.stage1_imag)
                         || (u_gated.stage2_valid && !u_gated.stage2_imag))
                     && (!(u_gated.stage2_valid && u_gated.stage2_imag)
                         || (u_gated.stage3_valid && !u_gated.stage3_imag))
                     && (!(u_gated.stage3_valid && u_gated.stage3_imag)
                         || (u_gated.stage4_valid && !u_gated.stage4_imag))
                     && (!(u_gated.stage4_valid && u_gated.stage4_imag)
                         || (u_gated.stage5_valid && !u_gated.stage5_imag))
                     && (!(u_gated.stage5_valid && u_gated.stage5_imag)
                         || (u_gated.stage6_valid && !u_gated.stage6_imag))
                     && (!(u_gated.stage6_valid && u_gated.stage6_imag)
                         || (u_gated.stage7_valid && !u_gated.stage7_imag));

  // CORDIC valid bits equal, and a stage's vector while it holds one
  always_comb begin
    cordic_agrees = `SAME(u_cordic.start_valid) && `SAME(u_cordic.stage_second)
                 && `SAME(u_cordic.stage_done)
                 && (!u_gated.u_cordic.start_valid
                     || (`SAME(u_cordic.start_x) && `SAME(u_cordic.start_z)
                         && `SAME(u_cordic.start_negated)));
    for (int j = 0; j < STAGES; j++) begin
      if (u_gated.u_cordic.stage_second[j] || u_gated.u_cordic.stage_done[j]) begin
        cordic_agrees &= `SAME(u_cordic.stage_x[j]) && `SAME(u_cordic.stage_z[j])
                      && `SAME(u_cordic.stage_w[j]);
      end
    end
  end

  // registers on the free clock, and the SRAM output
  assign invariant = sequence_agrees && stages_agree && slots_paired && cordic_agrees
                  && `SAME(write_addr) && `SAME(cleared) && `SAME(clear_addr)
                  && `SAME(read_waiting) && `SAME(read_issued) && `SAME(u_curve_ram.rdata);

`ifdef WITHOUT_RUNNING_TERM
  // the point gate's enable without running, for the bad design
  logic enable_without_running;

  assign enable_without_running = u_gated.eval_start | u_gated.stage1_valid | u_gated.stage2_valid
                                | u_gated.stage3_valid | u_gated.stage4_valid | u_gated.stage5_valid
                                | u_gated.stage6_valid | u_gated.stage7_valid | u_gated.y_valid
                                | u_gated.cordic_busy;
`endif

  txa_gating_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .inputs_agree  (1'b1),
    .outputs_equal (outputs_equal),
    .invariant     (invariant)
  );

endmodule
