// Product register proof

// After a reset, the tap sum and the coefficient add take a product only
// after a product load, so the reset value of a product register is never
// used. Each tap's product registers load with product_load.
module txa_product_reset_proof (
  input       clk,
  input       rst_n,
  input       start,
  input       start_bank,
  input       start_adapt,
  input       start_clear,
  input [3:0] start_mu,
  input       error_valid
);

  wire product_load;
  wire sum_load;
  wire coef_write;
  reg  loaded;
  reg  loaded_twice;
  reg  started = 1'b0;

  txa_order_seq u_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_bank   (start_bank),
    .start_adapt  (start_adapt),
    .start_clear  (start_clear),
    .start_mu     (start_mu),
    .error_valid  (error_valid),
    .product_load (product_load),
    .sum_load     (sum_load),
    .coef_write   (coef_write)
  );

  // count the product loads since reset, up to two
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      loaded_twice <= 1'b0;
    end else if (product_load) begin
      loaded <= 1'b1;
      loaded_twice <= loaded;
    end
  end

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // start from reset
  always @* begin
    if (!started) assume (!rst_n);
  end

  // The stricter form, two loads before the first use, must fail, because a
  // prediction's product is summed right after its own load.
  always @* begin
`ifdef TWO_LOADS
    if (rst_n && (sum_load || coef_write)) assert (loaded_twice);
`else
    if (rst_n && (sum_load || coef_write)) assert (loaded);
`endif
  end

endmodule
